Full pass R4 (release 1.2 attempt)
==================================

Run R4 built commit c40b2f6 from a clean checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, on the default thread counts (6 for placement, clock trees and global routing, 12 for
routing and the ECO stage). Against run R1 it adds the placement pull of trial PL8 (commit bf2c2b7), the ECO stage's
buffers on slow register clock pins and its capacitance margin (commits f702c12 and d55b09d), and the fix of their
naming in a second round (commit c40b2f6). It ended in **SIGNOFF FAIL** on one SRAM output bit, with every other
check of the command and every project script passing.

Runs R2 and R3
--------------

Run R2 built commit 228f2e5 the same way. Its stages through detailed routing equal R1's figure for figure. Its ECO
stage buffered the clock pins of ``u_feedback.push_last`` (155 ps at slow) and ``u_sample_writer.wr_wdata[62]`` (229
ps) in its first round and stopped in its second:

.. code-block:: text

   flow: ECO round 2
   eco: incremental    cells  91160  time     5 s
   Error: eco.tcl, 353 invalid command name "NULL"

The second round named its first clock buffer ``eco_clock_0`` again, which existed, so ``odb::dbInst_create``
returned NULL. Commit c40b2f6 names each buffer after those of earlier rounds and fails the stage if one cannot be
created. The ECO stage of c40b2f6, rerun on R2's routed database on 8 threads outside the committed flow, passed its
second round, where ``u_sample_writer.wr_wdata[62]`` still slewed 181 ps at slow behind its first buffer and got a
second; it was stopped in its third round once R4 had started. Run R3 built commit bf2c2b7 and was stopped during
detailed routing, since its ECO stage had R2's fault.

Stages
------

Setup slack is the worst over both revisions at slow, from the flow's own estimates or extraction.

.. code-block:: text

   stage floorplan  cells  75897  utilization  56.9%
   stage place      cells  86106  utilization  59.3%  WNS -1.107 ns  TNS -26.23 ns
   stage tree       cells  89239  utilization  61.9%  WNS -1.673 ns  TNS -462.32 ns
   stage cts        cells  89737  utilization  62.1%  WNS -0.111 ns  TNS -1.79 ns
   stage grt        cells  90205  utilization  62.2%  WNS -0.340 ns  TNS -3.34 ns
   eco: extracted      slow setup  -0.416 ns  slew 265  cap 3  fanout 4
   eco: final (round 1) slow setup  -1.696 ns TNS -9.64 ns (8 ends)  slew 14
   eco: final (round 2) slow       setup 0.033 ns  hold 0.253 ns  slew 0  cap 0  fanout 0
   eco: final (round 2) fast       setup 1.750 ns  hold 0.084 ns
   eco: final (round 2) slow_r013  setup 0.155 ns  hold 0.300 ns
   eco: final (round 2) fast_r013  setup 1.825 ns  hold 0.112 ns
   stage eco        cells  91218  utilization  62.4%

The placement pull moved 522 cells in 234 groups (R1: 491 in 221), as in trial PL8. Global routing read -0.340 ns
(R1: -0.180 ns), on ``u_feedback.read_select_q[1]`` to ``u_feedback.partial_im_q[10]``. The ECO stage's first round
buffered one clock pin (``u_sample_writer.wr_wdata[62]``, 159 ps at slow) and 71 drivers; its rerouted wires read
-1.696 ns at slow with 14 slew misses, which the second round's four driver buffers repaired. The port-register step
read a spread of 0.386 ns against 0.326 ns as built and kept the tree.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 105 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_smp1.u_macro/A_DOUT[36] 64.32 fF (at most 64)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_smp1.u_macro/A_DOUT[36] 64.32 fF (at most 64)
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  drc          3 of 3 items passed, 2395 s
   SIGNOFF FAIL suleja_jd (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, levels, faults, record

The project's scripts all passed: cells on the netlist and the database, floorplan, decision loop (3 cycles), clock
tree report, reset simulation, scan shift simulation, and the timing script on both revisions:

.. code-block:: text

   revision  mode   corner  setup_wns  setup_tns   hold_wns data_slew_ns over_limit  verdict
   0.1.3     func   slow       0.1790     0.0000     0.2995       0.9940         0  met
   0.1.3     func   typ        1.2428     0.0000     0.1909            -         -  met
   0.1.3     func   fast       1.8493     0.0000     0.1125            -         -  met
   0.1.3     shift  slow       2.6795     0.0000     0.2996       0.9940         0  met
   0.1.3     shift  typ        4.9035     0.0000     0.1909            -         -  met
   0.1.3     shift  fast       6.1823     0.0000     0.1125            -         -  met
   0.1.4     func   slow       0.0335     0.0000     0.2533       0.9964         0  met
   0.1.4     func   typ        1.1736     0.0000     0.1532            -         -  met
   0.1.4     func   fast       1.7755     0.0000     0.0839            -         -  met
   0.1.4     shift  slow       2.6223     0.0000     0.2534       0.9964         0  met
   0.1.4     shift  typ        4.8603     0.0000     0.1531            -         -  met
   0.1.4     shift  fast       6.1475     0.0000     0.0839            -         -  met
   timing_revisions: PASS  setup, hold and data transitions met on both revisions

Worst setup paths at slow in func, from the timing script's reports on the sign-off parasitics:

.. code-block:: text

   0.1.3  0.1790  sym_ready -> u_symbol_out.sym_data[24]
   0.1.3  0.2169  sym_ready -> u_symbol_out.sym_data[3]
   0.1.4  0.0335  u_feedback.read_select_q[1] -> u_feedback.partial_im_q[10]
   0.1.4  0.0421  u_lane_array.g_lane[3].u_lane.neg_rr -> u_lane_array.g_lane[3].u_lane.m_carry_im[15]
   0.1.4  0.0715  u_response_builder.hdr_slot[1] -> u_scheduler.order_badset[6]

The response bank's write-data selects no longer stand among the worst paths on either revision (R1: +0.104 ns on
0.1.3, the worst).

The miss
--------

``u_smp1.u_macro/A_DOUT[36]`` drives 64.32 fF at slow against 64 fF, as ``u_fb2.u_macro/A_DOUT[34]`` did in R1
(64.57 fF). The timer of the flow reads the net at 63.79 to 64.48 fF on the sign-off parasitics, but reports no
violation even with a limit set on the pin: the SRAMs' Liberty gives ``max_capacitance : 0.064`` on the bus
``A_DOUT``, not on its bits, and the timer applies no limit to the bits, so neither ``repair_design`` nor the stage's
checks ever saw these nets. The 5% capacitance margin of commit f702c12 therefore changed nothing here.

Commit c6e98a6 reads each macro output bus's limit from the macros' Liberty, buffers every output whose net loads it
over the limit less the 5% margin at slow on either revision, with the buffer beside the pin, and starts another
round while one remains. On R4's database with the sign-off parasitics its list held five outputs between 61.45 and
64.48 fF. Trial E1 runs the ECO stage of c6e98a6 on R4's routed database (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R4
   * - Cells at synthesis, routed
     - 65,355, 91,218 (62.4%)
   * - Power at typical over the workload
     - 78.13 mW, 29.67 mW in the clock network, 11.32 mW in the macros, 0.024 mW leakage
   * - Static IR drop, worse rail
     - 0.117% (1.40 mV)
   * - Port skew, register skew, worst register clock slew
     - 0.275 ns, 0.720 ns, 101.1 ps
   * - SRAM clock lead at slow and fast
     - 1.887 ns, 0.813 ns
   * - SRAM input hold at slow and fast
     - +0.393 ns (``A_DIN``) and +0.667 ns (``A_ADDR``) at slow, +0.125 ns at fast
   * - Bench slot cycles, coverage, mutants
     - 29,734; 99.03% lines, 98.64% branches; 28 of 30 and 19 of 20

The picture ``final-r4.png`` is R4's routed and filled layout, drawn from its DEF by ``scripts/layout_picture.py``.

Trial E1
--------

Trial E1 ran ``make signoff`` in a clone of commit c6e98a6 whose build folder held R4's stages through detailed
routing (copied from R4, with the ECO stage's and later files removed). The stamps found every input through routing
unchanged, so the flow reran only the ECO stage, fill and GDS, then the sign-off command and the project's scripts.
E1 is not a release run: its build folder was not empty.

.. code-block:: text

   flow: ECO round 1
   flow: buffered 5 macro outputs over their bus capacitance limit less 5%
   eco: final          slow setup  -1.722 ns TNS    -9.86 ns (8 ends)  slew 15  cap 0  fanout 0
   flow: ECO round 2
   flow: u_smp1.u_macro/A_DOUT[49] loads 62.40 fF at slow over 60.80 fF, buffered beside the pin
   eco: final          slow setup  -0.001 ns TNS    -0.00 ns (1 ends)  slew 0  cap 0  fanout 0
   flow: ECO round 3
   flow: buffered 0 macro outputs over their bus capacitance limit less 5%
   eco: final          slow       setup 0.034 ns  hold 0.253 ns  slew 0  cap 0  fanout 0
   eco: final          fast       setup 1.754 ns  hold 0.100 ns
   eco: final          slow_r013  setup 0.164 ns  hold 0.299 ns
   eco: final          fast_r013  setup 1.829 ns  hold 0.112 ns
   stage eco        cells  91230  utilization  62.4%  time 3128 s

The first round buffered the five outputs of the list above; after rerouting, ``u_smp1.u_macro/A_DOUT[49]`` read 62.40
fF and the second round buffered it. The stage took three rounds and 52 minutes, against two and 32 minutes in R4.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 310 s
   PASS  drc          3 of 3 items passed, 2399 s
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 3414, recorded as 3420 (within 0.02)
   SIGNOFF FAIL suleja_jd (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

Every check of the command passed but ``record``, which compared E1 with the ``runs/signoff.csv`` of its clone,
recorded by R1 (3,420 excepted endpoints). R4 has 3,414 too, and its record now stands in ``runs/signoff.csv``; E1
was not compared with it. The project's scripts passed as in R4; the timing script on both revisions:

.. code-block:: text

   revision  mode   corner  setup_wns  setup_tns   hold_wns data_slew_ns over_limit  verdict
   0.1.3     func   slow       0.1819     0.0000     0.2993       0.9900         0  met
   0.1.3     func   typ        1.2444     0.0000     0.1908            -         -  met
   0.1.3     func   fast       1.8500     0.0000     0.1125            -         -  met
   0.1.3     shift  slow       2.6797     0.0000     0.2994       0.9900         0  met
   0.1.3     shift  typ        4.9035     0.0000     0.1907            -         -  met
   0.1.3     shift  fast       6.1823     0.0000     0.1125            -         -  met
   0.1.4     func   slow       0.0338     0.0000     0.2532       0.9969         0  met
   0.1.4     func   typ        1.1745     0.0000     0.1530            -         -  met
   0.1.4     func   fast       1.7771     0.0000     0.0846            -         -  met
   0.1.4     shift  slow       2.6226     0.0000     0.2532       0.9969         0  met
   0.1.4     shift  typ        4.8597     0.0000     0.1530            -         -  met
   0.1.4     shift  fast       6.1483     0.0000     0.0846            -         -  met

E1's other figures: 91,230 cells at 62.4%, 78.14 mW at typical (29.68 mW in the clock network), IR drop 0.117%
(1.40 mV), port skew 0.273 ns, register skew 0.715 ns, worst register clock slew 104.2 ps. Its hand-off views were not
built. A clean-checkout run of commit c6e98a6 is the release run that remains; since every stage through routing
repeats exactly at the pinned thread counts, it should reproduce E1, but that is not yet shown.
