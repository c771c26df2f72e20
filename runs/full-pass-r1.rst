Full pass R1 (release 1.2 attempt)
==================================

Run R1 built commit b5ecd26 from a clean checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, on the default thread counts (6 for placement, clock trees and global routing, 12 for
routing). It is the first full pass with the prefix adders in the lanes, both Liberty revisions in every timing stage,
the 1.0 ns data-transition limit, the placement step that pulls spilled logic back to its loads' channel, and
synthesis without ABC's buffering.

Three earlier starts were stopped. On commit 54d6f39 the repair inside timing-driven global placement had not finished
one pass over the nets after 20 minutes with the new data limit (commit a6c9779 leaves it to the repair after
global placement). On commits a6c9779 and d2057bb the clock-tree stage failed at its timing reports (STA-0134), since
the port-register step and then the SRAM branch's script overwrote the variable that holds the corner list (commits
d2057bb and b5ecd26). The CI floorplan check also failed on commit a6c9779 (synthesized utilization 53.1%), which
commit d2057bb answers by leaving out ABC's buffers.

Stages
------

Setup slack is the worst over both revisions at slow, from the flow's own estimates or extraction.

.. code-block:: text

   stage floorplan  cells  75897  utilization  56.9%
   stage place      cells  86144  utilization  59.3%  WNS -1.107 ns  TNS -27.84 ns
   stage tree       cells  89278  utilization  61.9%  WNS -1.677 ns  TNS -467.23 ns
   stage cts        cells  89792  utilization  62.1%  WNS -0.111 ns  TNS -2.49 ns
   stage grt        cells  90224  utilization  62.2%  WNS -0.180 ns  TNS -1.24 ns
   eco: final  (round 1) slow  setup -0.007 ns  slew 4
   eco: final  slow       setup 0.010 ns  hold 0.287 ns  slew 0  cap 0  fanout 0
   eco: final  fast       setup 1.815 ns  hold 0.096 ns
   eco: final  slow_r013  setup 0.104 ns  hold 0.332 ns
   eco: final  fast_r013  setup 1.891 ns  hold 0.107 ns
   stage eco        cells  91178  utilization  62.4%

Against run F8 the clock-tree stage reads -0.111 ns instead of -1.130 ns and global routing -0.180 ns instead of
-0.455 ns, while timing the worse of two revisions. The ECO stage ran two rounds: after the first its extraction read
-0.007 ns at slow on 0.1.4 and four slew misses, and after the second every limit was met. The port-register step found registers on port paths from -0.103 to +0.324 ns of the mean at slow,
moved 32 of them to four buffers, read a spread of 0.384 ns and put them back.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fb2.u_macro/A_DOUT[34] 64.57 fF (at most 64)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 190.52 ps (at most 150), u_sample_writer.wr_wdata[62]$_DFFE_PP_/CLK; 1 of 9197 pins over
   PASS  drc          3 of 3 items passed, 1831 s
   SIGNOFF FAIL suleja_jd (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, levels, faults, record

The project's scripts all passed: cells on the netlist and the database, floorplan, decision loop (3 cycles), clock
tree report, reset simulation, scan shift simulation, and the timing script on both revisions:

.. code-block:: text

   revision  mode   corner  setup_wns  setup_tns   hold_wns data_slew_ns over_limit  verdict
   0.1.3     func   slow       0.1044     0.0000     0.3320       0.9975         0  met
   0.1.3     func   typ        1.3109     0.0000     0.2090            -         -  met
   0.1.3     func   fast       1.9001     0.0000     0.1068            -         -  met
   0.1.3     shift  slow       2.1424     0.0000     0.3320       0.9975         0  met
   0.1.3     shift  typ        4.6140     0.0000     0.2090            -         -  met
   0.1.3     shift  fast       6.0275     0.0000     0.1068            -         -  met
   0.1.4     func   slow       0.0100     0.0000     0.2867       0.9992         0  met
   0.1.4     func   typ        1.2420     0.0000     0.1737            -         -  met
   0.1.4     func   fast       1.8228     0.0000     0.0936            -         -  met
   0.1.4     shift  slow       2.0791     0.0000     0.2868       0.9992         0  met
   0.1.4     shift  typ        4.5687     0.0000     0.1737            -         -  met
   0.1.4     shift  fast       5.9883     0.0000     0.0936            -         -  met
   timing_revisions: PASS  setup, hold and data transitions met on both revisions

The worst setup path at slow on 0.1.3 runs from ``u_lane_array.wd_upper_sel[2]`` to ``u_rsp.macro_wdata[15]``
(+0.104 ns). The lane accumulators no longer appear among the worst paths.

The two misses
--------------

``u_sample_writer.wr_wdata[62]`` hangs on a level-six net of the ``core_clk`` tree, 312 um from its driver
``clkbuf_6_3__f_core_clk_regs``, which also drives two leaf buffers 270 um away. Its clock pin slews 190.5 ps at
typical and 231.5 ps at slow on the sign-off extraction; the next worst pin slews 117 ps at typical. The register is
under the clock-tree stage's 500 um threshold for a buffer of its own. ``u_fb2.u_macro/A_DOUT[34]`` drives 64.57 fF at
slow against the macro's 64 fF, which the ECO stage's extraction read within the limit.

Commit f702c12 makes the ECO stage buffer every register clock pin over 150 ps at slow, where slews exceed those at
typical, and repair capacitance to 5% under each limit, with a further round while either remains. Its run on R1's
routed database (the ECO stage and everything after it) buffered all 9,207 register clock pins, since the commit
compared slews in ns with a limit in seconds, and was stopped. Commit d55b09d corrects the unit and fails the stage if
over 100 pins would need a buffer. On R1's database with the sign-off extraction at slow its list holds two pins,
``u_sample_writer.wr_wdata[62]`` (235 ps) and ``u_feedback.push_last`` (155 ps). It is not yet run to sign-off.

Not done for R1: the hand-off views and their check, and a layout look beyond the picture ``final-r1.png``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R1
   * - Cells at synthesis, routed
     - 65,355, 91,178 (62.4%)
   * - Power at typical over the workload
     - 78.15 mW, 29.68 mW in the clock network, 11.32 mW in the macros
   * - Static IR drop, worse rail
     - 0.119% (1.43 mV)
   * - Port skew, register skew
     - 0.252 ns, 0.678 ns
   * - SRAM clock lead at slow and fast
     - 1.885 ns, 0.813 ns
   * - Bench slot cycles, coverage, mutants
     - 29,734; 99.03% lines, 98.64% branches; 28 of 30 and 19 of 20
