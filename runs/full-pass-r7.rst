Full pass R7 (release 1.3)
==========================

Run R7 built commit 9c6bf16 from a clean checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, on the default thread counts (6 for placement, clock trees and global routing, 12 for routing
and the ECO stage). The commit carries release 1.3's three Schur steps, the write-queue address of commit 406df3c, and
the scheduler's drop of a complete slot that waits for its set at the head of the slot order (interface, section Sample stream,
rule 2). It ran from 10:38 for 189 minutes, beside CI's run, the unit tests and trial R8 on the same machine: 134
minutes to the final database, 42 minutes of sign-off and 12 of the project's scripts. It ended in **SIGNOFF PASS**
with 29 checks passed and five not applicable (lock, frozen, levels, faults, record). Of the project's scripts, the
timing script misses setup at slow in func on Liberty revision 0.1.4 by 0.028 ns, and every other script passes.
The record it wrote (``runs/signoff.csv``) is the project's record from this run on.

Stages
------

.. code-block:: text

   stage floorplan  cells  79096  utilization  58.0%
   stage place      cells  89067  utilization  60.3%  WNS -1.774 ns  TNS -2.07 ns
   stage tree       cells  92196  utilization  63.0%  WNS -2.291 ns  TNS -516.19 ns
   stage cts        cells  92889  utilization  63.2%  WNS -0.171 ns  TNS -3.36 ns
   stage grt_first  cells  92889  utilization  63.2%  WNS -0.395 ns  TNS -7.58 ns
   stage grt        cells  93376  utilization  63.3%  WNS -0.130 ns  TNS -0.94 ns
   stage route      cells  93403  utilization  63.3%  time 1869 s
   eco: extracted      slow setup  -0.014 ns TNS -0.01 ns (1 ends)  hold -0.071 ns  slew 304  cap 11  fanout 5
   eco: extracted      slow_r013 setup  0.234 ns
   eco: final          slow setup  -0.072 ns TNS -0.38 ns (9 ends)  slew 27   (round 1, rerouted)
   eco: final          slow setup  -0.066 ns TNS -0.27 ns (8 ends)  slew 0    (round 2)
   eco: final          slow setup  -0.001 ns TNS -0.00 ns (1 ends)  hold 0.289 ns  slew 0  cap 0  fanout 0 (round 3)
   eco: final          slow_r013 setup  0.158 ns  hold 0.349 ns
   stage eco        cells  94515  utilization  63.5%  WNS -0.001 ns  TNS -0.00 ns  time 3683 s

Global route had no overflow. The ECO stage's own extraction read 0.075 ns better at slow than the sign-off command's
on revision 0.1.3 (+0.158 ns against +0.083 ns), so its last round, at -0.001 ns on revision 0.1.4, left the 0.028 ns
that the timing script reads. Each round's repair reached +0.029 to +0.047 ns before rerouting, and rerouting took
back 0.05 to 0.10 ns, as in R6.

The port-register step ran in the clock-tree stage (registers from -0.111 to +0.398 ns of the mean; the trial
regrouping widened it to 0.606 ns, so the tree stayed as built) and again in the global-route stage, which read -0.134
to +0.296 ns and added no buffer. Sign-off reads a port skew of 0.314 ns at slow (limit 0.5 ns; R6 0.345 ns, R5 0.273
ns).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt 43 of 43, design 14 of 14, size 2 of 2, placement 3 of 3, bench 16 of 16, structure 7 of 7,
         grid 7 of 7, antenna 1 of 1, parasitics 3 of 3, electrical 19 of 19, corners 12 of 12, slack 39 of 39,
         macros 11 of 11, crossings 11 of 11, equiv 6 of 6, coverage 3 of 3, constrained 19 of 19, clocks 16 of 16,
         exceptions 3 of 3, sdc 23 of 23, power 4 of 4, routing 6 of 6, rtl 6 of 6, mutants 2 of 2, ir 2 of 2,
         gatesim 24 of 24, lvs 11 of 11, drc 3 of 3 (2520 s), goals 2 of 2
   SIGNOFF PASS suleja_jd: 29 passed; not applicable: lock, frozen, levels, faults, record

Figures of the sign-off command on revision 0.1.3:

* Setup in func: +0.083 ns at slow (``est_valid`` to ``u_response_builder.mid_data[54]``), +1.254 ns at typical,
  +1.862 ns at fast; in shift +2.929, +5.047 and +6.250 ns.
* Hold: +0.355 ns at slow, +0.209 ns at typical, +0.110 ns at fast in func; +0.350, +0.209 and +0.110 ns in shift.
* Worst data transition 0.994 ns at slow (limit 1.0 ns), worst SRAM output load 60.23 fF (limit 64 fF), fanout at
  most 8.
* Port skew 0.314 ns at slow (``u_response_builder.est_ready``), clock slew 84.9 ps at typical (limit 150 ps).
* Cells: 68,241 at synthesis, 94,515 placed; utilization 63.5%; die 4,320,324 um2.
* Power 80.87 mW at typical over the workload, 30.24 mW of it in the clock network and 12.19 mW in the macros. Static
  IR drop 0.154% (1.85 mV) on VDD and 0.147% on VSS.
* Coverage 99.03% of lines and 98.26% of branches. Mutants 27 of 30 and 19 of 20, survivors 2, 13, 29 and 108 (the
  pending row ``surviving_mutants``).
* Bench 16 of 16 on the RTL, with ``bench_slot_cycles`` 29,782; gatesim 24 of 24 on the synthesized and routed
  netlists, bench run ``drops`` among them, whose last phase is the input that stopped the block before commit
  9c6bf16.

The project's scripts
---------------------

.. code-block:: text

   check_netlist_cells: PASS  no instance outside the approved list
   check_db_cells: PASS  no instance outside the approved list
   check_floorplan: PASS
   check_decision_loop: PASS  decision loop 3 cycles, limit 5
   report_clock_tree: PASS  clock trees and SRAM input hold reported at slow and fast and slow_r013 and fast_r013
   timing_revisions: FAIL  1 of 12 sessions miss setup, hold or the data transition limit
   reset_sim: PASS, no control output unknown after reset
   scan_sim: PASS, all 8 chains shift as reports/scan_chains.txt gives

``make own-timing-revisions`` on the sign-off parasitics:

.. code-block:: text

   revision  mode   corner  setup_wns  setup_tns   hold_wns data_slew_ns over_limit  verdict
   0.1.3     func   slow       0.0828     0.0000     0.3547       0.9937         0  met
   0.1.3     func   typ        1.2541     0.0000     0.2087            -         -  met
   0.1.3     func   fast       1.8618     0.0000     0.1104            -         -  met
   0.1.3     shift  slow       2.9289     0.0000     0.3495       0.9937         0  met
   0.1.3     shift  typ        5.0474     0.0000     0.2087            -         -  met
   0.1.3     shift  fast       6.2502     0.0000     0.1104            -         -  met
   0.1.4     func   slow      -0.0276    -0.0289     0.3255       0.9996         0  MISS (setup)
   0.1.4     func   typ        1.1783     0.0000     0.1804            -         -  met
   0.1.4     func   fast       1.8009     0.0000     0.0902            -         -  met
   0.1.4     shift  slow       2.8769     0.0000     0.2893       0.9996         0  met
   0.1.4     shift  typ        4.9986     0.0000     0.1803            -         -  met
   0.1.4     shift  fast       6.2133     0.0000     0.0902            -         -  met

Two endpoints miss on revision 0.1.4:

* ``est_valid`` to ``u_response_builder.mid_data[54]``, -0.028 ns. The input arrives at 3.9 ns (its port budget), and
  the enable of the midamble data register leaves an ``o21ai_1`` near the estimate port and runs through seven
  buffers, 2.2 ns of the path, to the register beside the sample buffers.
* ``u_response_builder.hdr_slot[4]`` to ``u_sample_writer.chip[1]``, -0.001 ns: the header's slot compare, the drop
  select and ``stop_fill`` into the sample writer's chip count. Commit 9c6bf16 added a select level to this path for
  the drop at a start, which can never stop the writer (trial R8, below).

The clock-tree report gives the SRAM clock lead as 1.908 ns at slow and 0.825 ns at fast (pending row
``sram_clock_lead``), with SRAM input hold at least +0.463 ns at slow.

Trial R8
--------

Trial R8 ran ``make signoff`` from a clean checkout of commit 5261140, not on main, which takes ``stop_fill`` from the
header side's drop alone, as before commit 9c6bf16; the change is kept as ``runs/stop-fill-r8.patch`` (a diff against
commit bab6b56, applied there with ``git apply``). It was started as a fallback while R7 ran and was stopped in its
ECO stage once R7 had passed sign-off and R8 had fallen behind it:

.. code-block:: text

   stage place      cells  89576  utilization  60.4%  WNS -2.174 ns  TNS -33.47 ns
   stage cts        cells  93748  utilization  63.4%  WNS -0.739 ns  TNS -7.37 ns
   stage grt_first  cells  93748  utilization  63.4%  WNS -1.313 ns  TNS -50.60 ns
   stage grt        cells  94288  utilization  63.5%  WNS -0.230 ns  TNS -0.28 ns
   eco: extracted      slow setup  -0.302 ns    slow_r013 setup -0.084 ns
   eco: final          slow setup  -2.805 ns TNS -17.38 ns (16 ends)  (round 1, rerouted)

Its first ECO round lost 2.5 ns on rerouting, as R5's first round lost 1.3 ns (-0.416 to -1.722 ns). The cause in R8
was not read; in R5 the ECO trials of release 1.3 traced it to a resized cell legalized across the band gap (run
record "ECO trials for release 1.3").

Trial E6
--------

Trial E6 reran the ECO stage (``make eco``, 12 threads) on a copy of R7's build folder in a checkout of commit bab6b56
with one setting changed, ``eco_setup_margin`` from 0.0 to 0.1 ns, since the stage's own extraction had read 0.075 ns
better than the sign-off command's in R7. Every earlier stage kept R7's database, as its inputs were unchanged. The
stage ended after two rounds with every limit met:

.. code-block:: text

   eco: repair_setup   slow setup   0.102 ns   (round 1, before rerouting; R7 +0.029 ns)
   eco: final          slow setup  -0.005 ns TNS -0.01 ns (1 ends)  slew 14   (round 1, rerouted; R7 -0.072 ns)
   eco: repair_setup   slow setup   0.152 ns   (round 2, before rerouting)
   eco: final          slow setup   0.081 ns  hold 0.250 ns  slew 0  cap 0  fanout 0   (round 2)
   eco: final          slow_r013 setup   0.322 ns  hold 0.325 ns
   stage eco        cells  94506  utilization  63.5%  time 2257 s

``make final``, then ``signoff run --only parasitics,slack,electrical,clocks`` on its final database: all four checks
passed, setup +0.281 ns at slow on revision 0.1.3 (R7 +0.083 ns), hold +0.113 ns. ``make own-timing-revisions`` on
those parasitics met setup, hold and data transitions on both revisions:

.. code-block:: text

   revision  mode   corner  setup_wns  setup_tns   hold_wns data_slew_ns over_limit  verdict
   0.1.3     func   slow       0.2811     0.0000     0.3532       0.9955         0  met
   0.1.3     func   typ        1.3106     0.0000     0.2081            -         -  met
   0.1.3     func   fast       1.9005     0.0000     0.1130            -         -  met
   0.1.3     shift  slow       2.4156     0.0000     0.3491       0.9955         0  met
   0.1.3     shift  typ        4.7813     0.0000     0.2081            -         -  met
   0.1.3     shift  fast       6.1213     0.0000     0.1130            -         -  met
   0.1.4     func   slow       0.0806     0.0000     0.3233       0.9987         0  met
   0.1.4     func   typ        1.2357     0.0000     0.1796            -         -  met
   0.1.4     func   fast       1.8417     0.0000     0.0927            -         -  met
   0.1.4     shift  slow       2.3490     0.0000     0.2888       0.9987         0  met
   0.1.4     shift  typ        4.7302     0.0000     0.1796            -         -  met
   0.1.4     shift  fast       6.0841     0.0000     0.0927            -         -  met

A full ``signoff run`` on E6's final database (every check, no ``--record``, called directly rather than through
``make signoff``) passed 28 checks, ``drc`` (2278 s), ``lvs``, ``gatesim`` 24 of 24, ``slack``, ``electrical``,
``clocks``, ``power`` (80.87 mW) and ``ir`` among them. Two failed for reasons outside the layout: ``rebuilt`` could
not run, since the command was called without ``make rebuilt`` before it, and ``record`` compared the figures with
the record of that checkout (commit bab6b56), which was still R5's, so release 1.3's cells, power, endpoint counts
and midamble figure differ from it.

The setting is on main from commit c84b3e2. E6 is a trial: its database did not come from an empty build folder,
so it is not a release run.

Noticed
-------

* The incremental global route of ECO rounds 1 and 2 wrote its congestion report, one horizontal congestion entry on
  a net each time, to files with garbled names in the checkout's top folder instead of
  ``reports/eco_congestion.rpt``. The files are left out of the repository.

The picture ``final-r7.png`` is R7's routed and filled layout, drawn from its DEF by ``scripts/layout_picture.py``.
