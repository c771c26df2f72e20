Full pass R5 (release 1.2)
==========================

Run R5 built commit f32c23f from a clean checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, on the default thread counts (6 for placement, clock trees and global routing, 12 for
routing and the ECO stage). Its RTL, constraints and flow are those of commit c6e98a6; the commits after it change
only records and documents. Against run R4 it adds the ECO stage's buffers on SRAM outputs over their bus capacitance
limit (commit c6e98a6). It ended in **SIGNOFF PASS**, with every project script passing. It is the release run of
release 1.2.

Stages
------

Setup slack is the worst over both revisions at slow, from the flow's own estimates or extraction.

.. code-block:: text

   stage floorplan  cells  75897  utilization  56.9%
   stage place      cells  86106  utilization  59.3%  WNS -1.107 ns  TNS -26.23 ns
   stage tree       cells  89239  utilization  61.9%  WNS -1.673 ns  TNS -462.32 ns
   stage cts        cells  89737  utilization  62.1%  WNS -0.111 ns  TNS -1.79 ns
   stage grt        cells  90205  utilization  62.2%  WNS -0.340 ns  TNS -3.34 ns
   stage route      cells  90248  utilization  62.2%  time 2053 s
   eco: extracted      slow setup  -0.416 ns TNS -1.55 ns (11 ends)  slew 265  cap 3  fanout 4
   flow: ECO round 1
   flow: buffered 1 register clock pins over 150 ps at slow
   flow: buffered 71 drivers with sg13g2_buf_8
   flow: buffered 5 macro outputs over their bus capacitance limit less 5%
   eco: final          slow setup  -1.722 ns TNS -9.86 ns (8 ends)  slew 15  cap 0  fanout 0
   flow: ECO round 2
   flow: buffered 4 drivers with sg13g2_buf_8
   flow: u_smp1.u_macro/A_DOUT[49] loads 62.40 fF at slow over 60.80 fF, buffered beside the pin
   flow: ECO round 3
   eco: final          slow       setup 0.034 ns  hold 0.253 ns  slew 0  cap 0  fanout 0
   eco: final          fast       setup 1.754 ns  hold 0.100 ns
   eco: final          slow_r013  setup 0.164 ns  hold 0.299 ns
   eco: final          fast_r013  setup 1.829 ns  hold 0.112 ns
   stage eco        cells  91230  utilization  62.4%  time 2535 s

Every stage through detailed routing gave R4's figures, as the pinned thread counts should. The ECO stage gave trial
E1's figures line for line: the first round buffered ``u_fb1.u_macro/A_DOUT[25]`` (63.05 fF), ``u_fb2.u_macro/A_DOUT[22]``
(63.40 fF), ``u_gen1.u_macro/A_DOUT[35]`` (62.84 fF), ``u_smp1.u_macro/A_DOUT[36]`` (63.86 fF) and
``u_smp1.u_macro/A_DOUT[26]`` (61.72 fF), each over the limit of 64 fF less 5%, and the second round buffered
``u_smp1.u_macro/A_DOUT[49]``. The port-register step read a spread of 0.386 ns against 0.326 ns as built and kept the
tree, as in R4.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        39 of 39 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 232 s
   PASS  lvs          11 of 11 items passed, 900 s
   PASS  drc          3 of 3 items passed, 2098 s
   SIGNOFF PASS suleja_jd: 29 passed; not applicable: lock, frozen, levels, faults, record

The command wrote 15 figures to ``runs/signoff.csv`` (``record`` not applicable under ``--record``); that file now
holds R5's record. Against R4's record, the figures that moved are setup slack (+0.179036 to +0.181932 ns), hold
slack (0.112492 to 0.11249 ns), power (78.1303 to 78.1367 mW), cell area (1.47619e+06 to 1.47638e+06 um2) and wire
length (5.92473e+06 to 5.92566e+06 um); excepted endpoints stay at 3,414. Lock is not applicable in the clone, which
lies outside the project folder; ``signoff run --only lock`` in the project folder passes 3 of 3 on the commit that
carries this record.

The electrical check's worst figures at slow: data transition 0.99 ns at ``place31860/A`` (limit 1.0 ns), SRAM output
load 58.87 fF at ``u_fb0.u_macro/A_DOUT[12]`` (limit 64 fF), fanout 8 (limit 8).

The project's scripts all passed: cells on the netlist and the database, floorplan, decision loop (3 cycles), clock
tree report, reset simulation, scan shift simulation, and the timing script on both revisions:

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
   timing_revisions: PASS  setup, hold and data transitions met on both revisions

Worst setup paths at slow in func, from the timing script's reports on the sign-off parasitics
(``build/checks/timing_revisions/*_func_slow.rpt``):

.. code-block:: text

   0.1.3  0.1819  sym_ready -> u_symbol_out.sym_data[24]
   0.1.3  0.2198  sym_ready -> u_symbol_out.sym_data[3]
   0.1.3  0.2356  sym_ready -> u_symbol_out.sym_data[22]
   0.1.4  0.0338  u_feedback.read_select_q[1] -> u_feedback.partial_im_q[10]
   0.1.4  0.0424  u_lane_array.g_lane[3].u_lane.neg_rr -> u_lane_array.g_lane[3].u_lane.m_carry_im[15]
   0.1.4  0.0837  u_feedback.read_select_q[1] -> u_feedback.partial_im_q[31]

Worst data transition at slow: 0.990 ns on 0.1.3 and 0.997 ns on 0.1.4 (``_080865_/A2``), none over 1.0 ns.

Release bars
------------

After the run, ``signoff run signoff/suleja_jd.toml --release --out /var/cache/suleja_jd/rel5`` ran in R5's clone on
the same build folder, on the ``runs/signoff.csv`` that R5 had just written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1068 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS suleja_jd: 30 passed; not applicable: lock, frozen, levels, faults

Every check passed again, and ``record`` compared the figures with R5's own record. Under ``--release`` the command
left the kit's extra DRC rules out for a block of this size; R5's own sign-off run ran them (six extra decks beside
the front, back and wells decks, all passing), and its ``drc`` took 2,098 s against 1,068 s here. The release verdict of 1.2 stands on R5's run; this run adds the release
bars' PASS.

Views
-----

``make views FLOW_THREADS=4`` and ``make check-views FLOW_THREADS=4`` ran in the clone after the sign-off command had
written its parasitics, on R5's routed database. The check passed:

.. code-block:: text

   check_views: slow: 402 port slacks compared, largest difference -0.050 ns (est_ready setup), tolerance 0.08 ns
   check_views: typ: 402 port slacks compared, largest difference -0.032 ns (est_ready setup), tolerance 0.08 ns
   check_views: fast: 402 port slacks compared, largest difference -0.020 ns (est_ready setup), tolerance 0.08 ns
   check_views: PASS  abstract, copies and timing models at slow, typ, fast match the routed database

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R5
   * - Cells at synthesis, routed
     - 65,355, 91,230 (62.4%)
   * - Power at typical over the workload
     - 78.14 mW, 29.68 mW in the clock network, 11.32 mW in the macros, 0.024 mW leakage
   * - Static IR drop, worse rail
     - 0.117% (1.40 mV)
   * - Port skew, register skew, worst register clock slew
     - 0.273 ns, 0.715 ns, 104.2 ps (``u_sample_writer.wr_wdata[62]``)
   * - SRAM clock lead at slow and fast
     - 1.888 ns (SRAM pins 0.491 to 1.146 ns against 2.770 ns mean register), 0.814 ns
   * - SRAM input hold at slow and fast
     - +0.393 ns (``A_DIN``) and +0.667 ns (``A_ADDR``) at slow, +0.125 ns (``A_DIN``) and +0.219 ns (``A_ADDR``) at fast
   * - Bench slot cycles, coverage, mutants
     - 29,734; 99.03% lines, 98.64% branches; 28 of 30 and 19 of 20
   * - DRC, LVS, antennas
     - 0 violations, pass, pass

The picture ``final-r5.png`` is R5's routed and filled layout, drawn from its DEF by ``scripts/layout_picture.py``.
