Full pass R6 (release 1.3 trial)
================================

Run R6 built commit 48b1ae5, the first commit with release 1.3's three Schur steps, from a clean checkout with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``, on the default thread counts (6 for placement, clock
trees and global routing, 12 for routing and the ECO stage). It ran from 22:23 for 167 minutes, beside other work on
the machine. It ended in **SIGNOFF FAIL** on one check, ``slack``, by 0.091 ns on one endpoint, with every other check
passing. The project's timing script also misses setup at slow on revision 0.1.4 by 0.329 ns. The record it wrote stays
in its clone and is not the project's record.

Stages
------

.. code-block:: text

   stage floorplan  cells  79163  utilization  57.9%
   stage place      cells  89492  utilization  60.3%  WNS -1.280 ns  TNS -33.08 ns
   stage tree       cells  92636  utilization  63.0%  WNS -1.686 ns  TNS -449.78 ns
   stage cts        cells  93304  utilization  63.2%  WNS -0.290 ns  TNS -1.21 ns
   stage grt        cells  93761  utilization  63.2%  WNS -0.347 ns  TNS -0.76 ns
   stage route      cells  93785  utilization  63.2%  time 1450 s
   eco: extracted      slow setup  -0.858 ns TNS -3.63 ns (6 ends)  hold -0.007 ns  slew 180  cap 10  fanout 3
   eco: extracted      slow_r013 setup  -0.604 ns TNS -2.15 ns (6 ends)
   eco: repair_setup   slow setup  -0.193 ns   (round 1, before rerouting)
   eco: final          slow setup  -0.376 ns   (round 1, rerouted)
   eco: final          slow setup  -0.339 ns   (round 2)
   eco: final          slow setup  -0.329 ns TNS -0.74 ns (4 ends)  hold 0.332 ns  slew 0  cap 0  fanout 0
   eco: final          slow_r013 setup  -0.091 ns TNS -0.09 ns (1 ends)  hold 0.351 ns
   stage eco        cells  94758  utilization  63.4%  WNS -0.329 ns  TNS -0.74 ns  time 2336 s

Every ECO round improved setup this time, but not enough: setup repair reached about -0.12 ns before rerouting in each
round and the rerouted wires took back about 0.2 ns.

The failing path
----------------

Every endpoint that missed after routing was a bit of the write queue's pair address in the lane array. The sign-off
command names ``u_lane_array.fields[118]`` to ``u_lane_array.wq_paddr[8]``. On R6's routed database with its own
extraction at slow on revision 0.1.4, the path runs 8.4 ns from the clock pin of the field register through the strided
terms, the carry-save sum and a ripple of ``a21oi``, ``nand2`` and ``o21ai`` cells into the queue's entry select.

.. code-block:: text

   u_lane_array.wq_paddr[8]$_DFF_P_/D    10.54   11.39   -0.86 (VIOLATED)
   u_lane_array.wq_paddr[7]$_DFF_P_/D    10.57   11.31   -0.74 (VIOLATED)
   u_lane_array.wq_paddr[17]$_DFF_P_/D   10.48   11.09   -0.62 (VIOLATED)
   u_lane_array.wq_paddr[16]$_DFF_P_/D   10.45   11.04   -0.59 (VIOLATED)
   u_lane_array.wq_paddr[6]$_DFF_P_/D    10.58   11.08   -0.50 (VIOLATED)
   u_lane_array.wq_paddr[15]$_DFF_P_/D   10.45   10.79   -0.33 (VIOLATED)
   u_sample_writer.chip[2]$_DFFE_PN0P_/D 10.69   10.49    0.20 (MET)
   u_feedback.partial_im_q[36]$_DFF_P_/D 10.48   10.19    0.30 (MET)

The same sum ended at the same registers in release 1.2, where R5's routed database gave it +1.078 ns from the result
tag. The path now starts at the operation's fields and its cells are spread wider, and gate sizing in the ECO stage
cannot recover it. Commit 406df3c forms the strided terms from the tag two stages ahead of the result and the sums one
stage ahead, each in a register of its own, so the sum no longer shares a cycle with the queue's select. Words and
cycles do not change (``jd_lane_array`` unit test, ``make bench``). Trial T7 of that commit (below) is the first
placement of the change.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 33 s
   PASS  electrical   19 of 19 items passed, 131 s
   FAIL  slack        38 of 39 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  routing      6 of 6 items passed, 1029 s
   PASS  rtl          6 of 6 items passed, 1082 s
   PASS  gatesim      24 of 24 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1224 s
   PASS  lvs          11 of 11 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 2893 s
   SIGNOFF FAIL suleja_jd (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, levels, faults, record

The netlist simulations ran case ``twopath`` on the synthesized and the routed netlist, from three random starts and
from all ones, and each of the eight runs judged the 16-code slot at 0 wrong decision components of 1,408 against the
symbols sent, and each of the two code-0 slots at 0 of 88.

Project scripts: the cell lists of the netlist and the database, the floorplan, the decision loop (3 cycles), the clock
trees at four corners, the reset simulation and the scan shift simulation (8 chains of 1,182 to 1,183 flip-flops)
passed. The timing script failed on the two sessions at slow in mode ``func``.

.. code-block:: text

   revision  mode   corner  setup_wns  setup_tns   hold_wns data_slew_ns over_limit  verdict
   0.1.3     func   slow      -0.0914    -0.0914     0.3506       0.9929         0  MISS (setup)
   0.1.3     func   typ        1.2173     0.0000     0.2062            -         -  met
   0.1.3     func   fast       1.8203     0.0000     0.1124            -         -  met
   0.1.3     shift  slow       3.2460     0.0000     0.3506       0.9929         0  met
   0.1.4     func   slow      -0.3286    -0.7398     0.3318       0.9965         0  MISS (setup)
   0.1.4     func   typ        1.1321     0.0000     0.1824            -         -  met
   0.1.4     func   fast       1.7492     0.0000     0.0764            -         -  met
   0.1.4     shift  slow       3.1995     0.0000     0.3319       0.9965         0  met

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.2)
     - R6
   * - ``bench_slot_cycles``
     - 29,734 (two steps)
     - 29,782 (three steps)
   * - Cells at synthesis, routed
     - 65,355, 91,230
     - 68,377, 94,758
   * - Utilization
     - 62.4%
     - 63.4%
   * - Setup at slow, 0.1.3 and 0.1.4
     - +0.182, +0.034 ns
     - -0.091, -0.329 ns
   * - Hold, worst
     - +0.112 ns
     - +0.112 ns on 0.1.3, +0.076 ns on 0.1.4
   * - Worst data transition at slow
     - 0.990, 0.997 ns
     - 0.993, 0.997 ns
   * - Port skew, register clock slew
     - 0.273 ns, 104.2 ps
     - 0.345 ns, 93.1 ps
   * - Power at typical, clock network
     - 78.14, 29.68 mW
     - 80.72, 30.35 mW
   * - IR drop
     - 0.117% (1.40 mV)
     - 0.144% (1.73 mV)
   * - Coverage, lines and branches
     - 99.03%, 98.64%
     - 99.03%, 98.36%
   * - Mutants
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20

The mutants check of R6's commit left 23 and 95 alive, beside 2, 13, 29 and 108. Commit c512474 holds every workload
slot to the specification's 29,782 cycles, which catches both (27 of 30 and 19 of 20 in a run of ``make mutants`` on
it). The picture ``final-r6.png`` is R6's routed and filled layout, drawn from its DEF by ``scripts/layout_picture.py``.

Not run: the hand-off views, since the run failed.

Trial T7
--------

Trial T7 ran ``make grt`` from a clean checkout of commit 406df3c, which also carries the port-register step of the
global-route stage. R6 showed the failing sum only on extracted wires, so T7, which stops at global route, does not
yet measure the fix. The new step moved one group of port registers and narrowed their spread.

.. code-block:: text

   stage place      cells  89608  utilization  60.4%  WNS -1.115 ns  TNS -36.57 ns
   stage cts        cells  93543  utilization  63.4%  WNS -0.284 ns  TNS -3.65 ns
   stage grt_first  cells  93544  utilization  63.4%  WNS -0.959 ns  TNS -21.88 ns
   flow: core_clk registers on port paths from -0.170 to +0.332 ns of the mean at slow
   flow: spread 0.332 ns against 0.363 ns before
   stage grt        cells  94039  utilization  63.5%  WNS -0.290 ns  TNS -3.09 ns

The worst path of T7's first global route is the response builder's tap accumulator (``sum_im[62]``, -1.051 ns before
repair, 0.000 after). It sits in channel W2 beside ``u_rsp``, where the builder grew by about 1,300 cells in release
1.3. The stage's repair met it, but it is the path to watch in the release run.
