ECO trials for release 1.3
==========================

Release 1.2 (commit f32c23f, run R5) left two findings in its ECO stage. Its first round read -0.416 ns of setup at
slow before rerouting and -1.722 ns after it, and two more rounds brought it back, in 42 minutes. Its worst data
transition, 0.997 ns at slow on revision 0.1.4, left no margin under the specification's 1.0 ns. These trials ran on
R5's routed database (``route.odb``) in a clone of commit 110a223 with the first form of the trial changes. Each ran the
ECO stage directly (``openroad -threads 6 -no_init -exit flow/lib/eco.tcl``), since two of the eight threads of the
machine went to the analysis sessions. A replay of R5's first round on 6 threads gave R5's lines exactly (-1.722 ns,
TNS -9.86 ns, 8 endpoints, 15 slew misses), so the thread count does not change these figures.

Cause of the first round's loss
-------------------------------

Every endpoint that missed after the first round lies on one path, lane 0's accumulator (``acc_im[36]`` to ``[39]``
and ``f_im[36]`` to ``[39]``). The replay's routed and extracted path at slow:

.. code-block:: text

     4    0.194    2.466    1.957   10.148 ^ _080858_/Y (sg13g2_a21oi_1)
                   2.468    0.066   10.214 ^ _080865_/A1 (sg13g2_a21oi_2)
     2    0.058    0.746    1.013   11.227 v _080865_/Y (sg13g2_a21oi_2)
                                    -1.722   slack (VIOLATED)

Setup repair had upsized ``_080865_`` from ``sg13g2_a21oi_1`` to ``sg13g2_a21oi_2``, timed it in its place, and found
-0.404 ns. The stage then locks every cell it did not change and legalizes the rest. The larger cell no longer fitted
among its locked neighbours, so the legalizer took it from (1783.7, 610.3) to (1837.4, 602.8) um, 54 um east, past the
band gap into the mouth of E3 under ``u_fb3``. The router then carried both of its input nets around that crowded mouth
on Metal5:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Routed before the ECO stage
     - Routed after the first round
     - Slew at slow after the first round
   * - ``_026143_`` (``_080858_``, ``sg13g2_a21oi_1``)
     - 241 um
     - 742 um (485 um on Metal5, out to x = 1611 um)
     - 2.47 ns
   * - ``_026149_`` (``_080864_``, ``sg13g2_o21ai_1``)
     - 197 um
     - 953 um (439 um on Metal5, out to x = 1516 um)
     - 3.01 ns

The pins of either net span about 250 um in half-perimeter at the new place, so a Steiner estimate could not have
shown the detour even after legalization. The other slew misses of the round were at most 1.02 ns. R5's second round put a
``sg13g2_buf_8`` after each of the two drivers, which is why it recovered.

The legalizer moved the round's other new cells as well, 36 um on average: the 71 driver buffers by a median of 16 um
and up to 95 um, 856 hold buffers by up to 138 um (across W1 from ``u_smp1``'s pins to ``u_smp0``'s), and one macro
output buffer 146 um from its pin. None of these moves cost setup in this round.

Fix
---

The ECO stage now repairs and legalizes in up to three passes a round. Before legalization, every resized cell whose
new footprint overlaps a locked cell, a hard blockage or the row end gets its old master back and is kept from
further repair for the rest of the stage. After legalization, the nets of every moved cell get new placement
estimates and the round's timing is reported on them. A further pass repairs again while a pass has restored a cell.

Trial E2 restored such cells after legalization, at their old place, and legalized again. Its second pass stopped on
an overlap that the second legalization left in place:

.. code-block:: text

   flow: _080858_ moved 34.0 um as sg13g2_a21oi_2, restored as sg13g2_a21oi_1 at its place
    place_channel_288 (sg13g2_buf_4) overlaps _080858_ (sg13g2_a21oi_1)
   FLOW FAIL: check_placement: DPL-0033

Trial E3 checks the fit before legalization, as described above:

.. code-block:: text

   flow: _080865_ as sg13g2_a21oi_2 does not fit in its place, restored as sg13g2_a21oi_1
   flow: legalization moved 1096 cells, 590 over 20 um, farthest eco_macro_out38755 (sg13g2_buf_8) by 145.6 um
   eco: final          slow setup  -0.174 ns TNS    -0.20 ns (2 ends)  hold   0.263 ns (0 ends)  slew 57
   flow: ECO round 2
   flow: place33811 as sg13g2_buf_2 does not fit in its place, restored as sg13g2_buf_1
   eco: legalized      slow setup   0.018 ns TNS     0.00 ns (0 ends)  hold   0.263 ns (0 ends)  slew 0
   eco: final          slow setup  -0.193 ns TNS    -0.26 ns (4 ends)  hold   0.267 ns (0 ends)  slew 0
   flow: ECO round 3
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_101194_/Y' and net '_045493_'
   Error: eco.tcl, 636 RSZ-0074

The first round now ends at -0.174 ns after routing, against -1.722 ns in R5, on the same path with both cells at
their first size. The second round did not improve on it. Its last pass restored ``place33811`` on the same path, and
the ``legalized`` line still read +0.018 ns, because the timer does not yet see a restored cell's nets until the next
repair command (after each earlier restore the following ``repair_design`` read 0.05 to 0.23 ns worse). The
third round stopped in its second pass on RSZ-0074, after the nets of a moved hold buffer had been re-estimated. So E3
did not finish the stage, and its database is not a candidate for release.

Transition margin
-----------------

The margin comes from the difference between the estimates that each repair works on and the extraction after
routing, on R5's databases at slow (a pin's worst over both revisions). The global-route figures come from a rerun of
R5's global-route stage from its ``cts.odb`` on 2 threads, whose route guides equal R5's byte for byte.

.. list-table::
   :header-rows: 1

   * - Estimate against R5's extraction
     - Pins estimated 0.85 to 1.0 ns
     - Extracted / estimated, median, 9 in 10, 99 in 100
     - Pins over 1.0 ns, estimated and extracted
   * - Global route, end of the global-route stage
     - 758
     - 1.026, 1.148, 1.238
     - 21 and 194 (every one of the 194 estimated at 0.770 ns or more)
   * - Placement estimate, on the routed database
     - 1,080
     - 0.943, 1.107, 1.246
     - 23 and 201

Global-route repair therefore works 15% under the limit (0.85 ns, enough for 1.148 on nine pins in ten), and the ECO
stage, whose changed nets are timed on placement estimates, 10% under it (0.90 ns, for 1.107). The ECO stage tightens
the design's transition limit to 0.90 ns in its own session, and it ends only when no pin is over that on its
extraction. The constraints keep ``set_max_transition 1.0``.

Trial G17 reran the global-route stage with the 15% margin from R5's ``cts.odb`` on 2 threads. It was not routed.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Slew misses found by repair_design
     - Resized, buffers
     - Pins over 0.85 / 0.9 / 1.0 ns on the final estimate
     - WNS, TNS at slow
     - Cells
   * - R5 (to 1.0 ns)
     - 77
     - 62, 40
     - 779 / 397 / 21
     - -0.340, -3.34 ns
     - 90,205
   * - G17 (to 0.85 ns)
     - 306
     - 202, 154
     - 66 / 36 / 12
     - -0.394, -3.10 ns
     - 90,286

The 12 pins still over 1.0 ns on G17's final estimate come from the setup repair and the two incremental reroutes that
follow ``repair_design`` in that stage.

Figures
-------

Setup and hold at slow are on revision 0.1.4, the worse one. Hold at fast is the worse of both revisions. Slew misses
count pins over the repair target, which is 1.0 ns in R5 and 0.9 ns in E3. Times are on 12 threads for R5 and on 6
threads for E3 (R5's first round took 2,376 s in the replay on 6 threads).

.. list-table::
   :header-rows: 1

   * - Point
     - R5 setup / hold slow / hold fast (ns)
     - R5 slew misses, time
     - E3 setup / hold slow / hold fast (ns)
     - E3 slew misses, time
   * - Extracted before the stage
     - -0.416 / +0.030 / -0.178
     - 265
     - -0.416 / +0.030 / -0.178
     - 862
   * - Round 1 routed
     - -1.722 / +0.253 / +0.077
     - 15, 1,186 s
     - -0.174 / +0.263 / +0.073
     - 57, 2,006 s
   * - Round 2 routed
     - -0.001 / +0.253 / +0.100
     - 0, 527 s
     - -0.193 / +0.267 / +0.056
     - 0, 961 s
   * - Round 3 routed
     - +0.034 / +0.253 / +0.100
     - 0, 563 s
     - stopped (RSZ-0074)
     - 74 s to the stop

The worst data transition at slow on the flow's extraction, every pin outside the clock network:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst transition
     - Pins over 0.9 ns
     - Pins over 1.0 ns
   * - R5 after the ECO stage
     - 0.997 ns (``_080865_/A2``)
     - 586
     - 0
   * - E3 after its second round
     - 0.900 ns (``_073838_/A``)
     - 0
     - 0

E3's second round thus meets the 0.90 ns target and the 1.0 ns limit, but at -0.193 ns of setup. These are the
flow's extraction, not the sign-off command's parasitics.

Open and not checked
--------------------

- The stage in the first form of the changes does not finish on R5's database: E3 stopped on RSZ-0074 in round 3.
  The re-estimation of moved nets (``est::estimate_parasitic_net``) is the likely trigger, but it was not isolated.
- A restored cell's nets are not re-estimated, so the ``legalized`` line after a restore is optimistic, and the last
  pass of a round can send a worse placement to the router than it reports.
- Lane 0's accumulator path is where repair keeps choosing cells that do not fit. Once restored, they stay untouched
  for the whole stage, and E3 found no other repair for the path (-0.174 and -0.193 ns after routing).
- Driver and macro output buffers still legalize up to 149 um from the pin that they serve.
- E3's first round left ``u_smp1.u_macro/A_DOUT[58]`` at 64.05 fF, which round 2 buffered.
- G17's global route was not detail-routed, so the effect of the 15% margin on the routed slews and on the ECO stage's
  work was not measured. The placement and clock-tree stages still repair to the limit itself.
- No sign-off run, own-timing-revisions or hand-off views were run on any trial.

Trials E4 and E5
----------------

Trials E4 and E5 ran the ECO stage with the final form of the changes directly on copies of two routed databases, E4 on R5's
(release 1.2's netlist, the database of E3) and E5 on run R6's (release 1.3's netlist, commit 48b1ae5). They ran side
by side on 4 threads each (``openroad -threads 4``, ``FLOW_THREADS=4``), so their times are not those of a release
run, whose ECO stage runs on 12 threads.

Cause of RSZ-0074
~~~~~~~~~~~~~~~~~

The stage times the nets that it changes on placement estimates (``est::set_parasitics_src placement``). The
installed ``repair_timing`` command, however, sets the parasitics source to detailed routing whenever
``design_is_routed`` holds, that is whenever every net has a wire. That is the case in a pass that adds no cell before
setup repair, which E3 met first in its third round, where neither driver buffers nor ``repair_design`` added a cell.
From then on ``repair_design`` builds the buffer tree of a net that it repairs from the incremental router's routes of
the routed wires, instead of a Steiner tree. After the legalizer had moved ``hold39665`` 52.7 um, ``repair_design``
found a violation and stopped on the first net whose route does not reach all of its pins:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_101194_/Y' and net '_045493_' at grid
   (507600, 874800): found route to 1 pins, expected 2

A session on R5's routed database repeats it: after ``repair_timing -setup`` on the unchanged routed design, a
``repair_design`` that has one moved load to repair stops on the same line for the same net, and with the source set
back to placement the same ``repair_design`` finishes. In that mode ``repair_timing`` also leaves the nets that it
changes on their routed parasitics, and new hold buffers without any. The re-estimation of moved nets was not the
trigger.

Changes
~~~~~~~

- Setup and hold repair run through ``repair_timing_estimated``, which sets the source back to placement after the
  command and estimates the nets of every cell that the command added, resized or moved.
- The nets of a restored cell are estimated again with the nets of every cell that legalization moved, so the
  ``legalized`` line now reads the placement that goes to the router. In E4's first round it read -0.207 ns after
  the first pass, where E3 had read +0.026 ns for the same pass.
- Before legalization, each resized cell takes free sites of its own row within 10 um (``eco_room``), and the cells in
  its way are pushed along the row by at most 10 um. Clock buffers and gates, fixed cells, macros and hard blockages
  are never pushed, and no push leaves a one-site gap. Only a resized cell that still finds no room is restored. In
  a session on R5's database with E3's eight resizes, six found room with 25 cells pushed and the placement was legal.
  The other two had a wall on both sides: ``_080865_`` has the band gap's blockage on its right and a clock buffer
  on its left, so no reach would do.
- New driver, macro output and hold buffers are still placed by the legalizer with every other cell locked. A first
  form that also pushed cells for them left overlaps and cells outside the rows, and was not pursued.

Figures
~~~~~~~

Setup and hold are the flow's extraction after each round's routing, at slow and fast on revision 0.1.4 and 0.1.3.
Slew misses count pins over the 0.90 ns repair target at slow on 0.1.4 and 0.1.3. Times are the sum of the round's
steps on 4 threads, with the two trials side by side.

.. list-table:: E4, R5's routed database
   :header-rows: 1

   * - Point
     - Setup slow 0.1.4 / 0.1.3 (ns)
     - Hold slow 0.1.4 / 0.1.3 (ns)
     - Hold fast 0.1.4 / 0.1.3 (ns)
     - Slew misses
     - Time
   * - Extracted before the stage
     - -0.416 / -0.167
     - +0.030 / +0.058
     - -0.178 / -0.159
     - 862 / 765
     - 87 s
   * - Round 1 routed
     - -0.024 / +0.163
     - +0.268 / +0.322
     - +0.073 / +0.106
     - 64 / 51
     - 2,711 s
   * - Round 2 routed
     - +0.031 / +0.161
     - +0.264 / +0.321
     - +0.052 / +0.097
     - 3 / 0
     - 2,176 s
   * - Round 3 routed
     - +0.030 / +0.161
     - +0.267 / +0.321
     - +0.100 / +0.112
     - 0 / 0
     - 1,206 s

.. list-table:: E5, R6's routed database, against R6's own ECO stage (old flow, 12 threads)
   :header-rows: 1

   * - Point
     - E5 setup slow 0.1.4 / 0.1.3 (ns)
     - E5 hold slow / fast, worse revision (ns)
     - E5 slew misses, time
     - R6 setup slow 0.1.4 / 0.1.3 (ns)
     - R6 hold fast, slew misses over 1.0 ns
   * - Extracted before the stage
     - -0.858 / -0.604
     - -0.007 / -0.138
     - 715 / 626, 95 s
     - -0.858 / -0.604
     - -0.138, 180 / 160
   * - Round 1 routed
     - -0.655 / -0.387
     - +0.311 / +0.080
     - 65 / 39, 3,503 s
     - -0.376 / -0.132
     - +0.076, 31 / 26
   * - Round 2 routed
     - -0.754 / -0.503
     - +0.326 / +0.080
     - 2 / 2, 1,253 s
     - -0.339 / -0.097
     - +0.076, 3 / 1
   * - Round 3 routed
     - -0.622 / -0.353
     - +0.326 / +0.080
     - 0 / 0, 1,226 s
     - -0.329 / -0.091
     - +0.076, 0 / 0

E4 meets setup and hold after its second round, which R5's release stage reached only in its third, but three pins
still slewed over 0.90 ns, so a third round ran. That round cleared them and read +0.030 ns on 0.1.4, 1 ps less than
round 2, so not every round improved setup, though every round after the first met it. Its first round
lost 0.05 ns from the last ``legalized`` line (+0.026 ns) to routing (-0.024 ns), against 0.20 ns in E3 (+0.022 to
-0.174 ns). The three restores of E3's first round became one (``_080865_``), and the second pass's upsize found room
with 7 cells pushed by at most 1.0 um.

E5 does not converge. Its first round improved setup by 0.20 ns but ended 0.28 ns behind R6's own first round, its
second round lost 0.10 ns and its third gained 0.13 ns, to -0.622 ns against R6's -0.329 ns. In the first round's first pass setup read -0.187 ns after repair and -0.481 ns (20
endpoints) once the legalizer had placed the 805 new hold buffers and 206 driver buffers, 463 cells by over 20 um and
one hold buffer by 107.7 um. The second pass repaired to -0.447 ns and restored nothing, so the round went to the
router with that figure. In the second round setup repair only swapped pins (8 cells) and read -0.423 ns, and routing
gave -0.754 ns. That loss was not traced to a path.

Both stages ended without error. The worst data transition at slow after the stage, every pin outside the clock
network on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst transition
     - Pins over 0.90 ns
     - Pins over 1.0 ns
   * - E4
     - 0.900 ns (``_073838_/A``)
     - 0
     - 0
   * - E5
     - 0.899 ns (``_071247_/A2``)
     - 0
     - 0

Open and not checked
~~~~~~~~~~~~~~~~~~~~

- No sign-off run, own-timing-revisions or hand-off views were run on E4's or E5's ``eco.odb``.
- On R6's database the stage ends at -0.622 ns, makes setup worse in its second round and trails the old flow. The
  pass loop stops as soon as no cell is restored, even with setup failing on the estimates, and new buffers are
  still legalized up to 149 um from their pins with every other cell locked. Both are the next candidates, with the
  new buffers' displacement first, since their legalization cost 0.29 ns in E5's first pass.
- A pin swap changes a routed net's pins without changing a cell, so ``repair_timing_estimated`` does not estimate
  that net again. It is rerouted, since its pins changed.
- Registers pushed by the room search move their clock pins, and their leaf clock nets are rerouted. The effect on
  skew was not measured apart from the hold figures above.
- Each round's ``global_route -end_incremental`` wrote its congestion report into the working folder under a
  garbled name instead of ``reports/eco_congestion.rpt``. The cause was not looked into.
- Determinism at a fixed thread count was not checked by a repeat. The trials ran on 4 threads, not on the 12 threads
  of a release run.
- The stage is not ready for a release run.

The trial changes are not on main, since neither E4 nor E5 improves in every round and E5 ends behind the flow of
release 1.2. Their final form, the one of E4 and E5, is kept as ``runs/eco-trials-1.3.patch`` against commit 110a223
(flow scripts and one sentence of the specification), so that the next attempt starts from it.
