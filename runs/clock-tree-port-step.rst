Port-register step on routed clock wires
========================================

The clock-tree stage moves a register on a port path that arrives more than 0.3 ns after the mean register, at slow,
to a new buffer on an earlier level of its tree (commit 4b67cbd). It was written after run F9 failed the clocks check
at ``u_response_builder.ring[628]``, 0.767 ns after the mean against the limit of 0.5 ns. It has never changed a
released tree: in runs R4 and R5 it read a spread of 0.326 ns as built and 0.386 ns with its buffers, and kept the
tree. This record shows why it cannot catch F9's register, and moves the step to the global-route stage as well.

Cause
-----

The step reads the clock wires from placement estimates. These see the tree's branches as Steiner trees, while the
routes of the ``ring_clk`` tree, which spans channel W2, detour around the macros. The figures below come from
``scripts/report_clock_tree.tcl`` at slow, which now also reports every register on a port path against its clock's
mean arrival, each register taken midway between its early and late arrival as the constraints and sign-off take it.
The script reads the kit's Liberty (revision 0.1.4), so it gives 0.763 ns where the sign-off command gave 0.767 ns on
revision 0.1.3. On R5's routed database with the sign-off parasitics it gives the sign-off command's port skew of
0.273 ns exactly.

.. code-block:: text

   report_clock_tree: slow core_clk registers on port paths 160, from -0.222 ns at u_lane_array.g_lane[1].u_lane.base_im[11]$_DFF_P_/CLK to +0.763 ns at u_response_builder.ring[628]$_DFF_P_/CLK of the mean 2.530 ns
   report_clock_tree: slow core_clk registers on port paths 160, from -0.148 ns at u_response_builder.mid_data[29]$_DFFE_PP_/CLK to +0.273 ns at u_lane_array.inv_mant[132]$_DFF_P_/CLK of the mean 2.605 ns

The first line is F9's routed database, the second R5's, both on the sign-off parasitics. On F9's clock-tree database
the same register reads +0.117 ns, and the latest port register +0.330 ns, under the step's threshold. F9's routed
database gives the same figures on placement estimates, so no later stage changed the tree, and the whole 0.646 ns
lies in the wires. The clock path to ``ring[628]`` shows where:

.. list-table::
   :header-rows: 1

   * - Stage of the clock path to ``ring[628]``, slow
     - Placement estimate, load (pF) and delay (ns)
     - Global route, load and delay
     - Sign-off extraction, load and delay
   * - ``clkbuf_3_6_0_u_response_builder.ring_clk``
     - 0.079, 0.223
     - 0.252, 0.430
     - 0.282, 0.431
   * - ``clkbuf_4_12__f_u_response_builder.ring_clk``
     - 0.181, 0.156
     - 0.364, 0.354
     - 0.378, 0.393
   * - ``clkbuf_leaf_16_u_response_builder.ring_clk``
     - 0.032, 0.150
     - 0.031, 0.365
     - 0.034, 0.375
   * - Clock at ``ring[628]/CLK``
     - 2.541
     - 3.077
     - 3.090

The global routes of F9's ``grt.odb`` see the detours: ``estimate_parasitics -global_routing`` reads the register's
clock within 0.013 ns of the extraction. Rerunning the committed clock-tree stage on F9's placement (trial PT1,
``place.odb`` of F9, four threads) confirms that the step is blind to it there. It moved 35 registers to five buffers
and left ``ring[628]`` at +0.117 ns on placement estimates:

.. code-block:: text

   flow: core_clk registers on port paths from -0.188 to +0.341 ns of the mean at slow
   flow: 386 registers on port paths, 5 new buffers on earlier levels, 0 delay buffers
   flow: core_clk registers on port paths from -0.188 to +0.299 ns of the mean at slow
   flow: spread 0.299 ns against 0.341 ns before

Fix
---

The step is now a procedure of the flow library, ``move_port_registers``, which the clock-tree stage calls on
placement estimates as before (buffers ``clkport_N``), and the global-route stage calls again after its first global
route, on global-route parasitics, before any repair (buffers ``grtport_N``). After a change the global-route stage
legalizes, routes globally again and reads the parasitics from the new routes. The change is kept only where the
spread narrows, as before. ``port_path_registers``, the search for registers on port paths, moved to the flow library
too, so that the clock-tree report can use it.

A trial ran the step alone on F9's ``grt.odb`` with one global route after the move. It moved ``ring[628]`` to a
buffer on ``clknet_3_6_0_u_response_builder.ring_clk`` and 16 symbol-port registers to two buffers on
``clknet_5_21_0_core_clk_regs``. Global routing gave no overflow.

.. list-table::
   :header-rows: 1

   * - Tree and parasitics, slow
     - ``ring[628]`` (ns)
     - Port registers, earliest and latest (ns)
   * - F9 clock-tree stage, placement estimate (what the step saw)
     - +0.117
     - -0.185, +0.330
   * - F9 global route
     - +0.664
     - -0.216, +0.664
   * - F9 routed, sign-off extraction
     - +0.763
     - -0.222, +0.763
   * - Trial, step on F9's global route
     - +0.080
     - -0.211, +0.263

The committed global-route stage then ran on F9's clock-tree database (trial PT2, ``cts.odb`` of F9, four threads) and
gave the trial's moves. Before the step its first global route read the port registers as F9's own stage had routed
them (latest +0.664 ns), so the step's cost shows against F9's first report of the stage:

.. code-block:: text

   flow: core_clk registers on port paths from -0.216 to +0.664 ns of the mean at slow
   flow: grtport_0 takes 1 registers from clknet_3_6_0_u_response_builder.ring_clk
   flow: grtport_1 takes 8 registers from clknet_5_21_0_core_clk_regs
   flow: grtport_2 takes 8 registers from clknet_5_21_0_core_clk_regs
   flow: core_clk registers on port paths from -0.215 to +0.255 ns of the mean at slow
   flow: spread 0.255 ns against 0.664 ns before
   stage grt_first  cells  88719  cell area   1445228 um2  macros   1159493 um2  utilization  61.7%  WNS -2.135 ns  TNS -65.39 ns

.. list-table::
   :header-rows: 1

   * - Global-route stage on F9's clock trees
     - Port registers, latest (ns)
     - Cells after the first global route
     - WNS and TNS after the first global route (ns)
     - WNS and TNS at the end of the stage (ns)
   * - F9 (commit b4d4045, no port step)
     - +0.664
     - 88,716
     - -2.135, -62.73
     - -0.613, -2.49
   * - This commit
     - +0.255
     - 88,719
     - -2.135, -65.39
     - -0.050, -0.05

At the end of the stage, after its repair, the stage's ``grt.odb`` read on its global routes puts ``ring[628]`` at
+0.074 ns and the latest port register (``u_symbol_out.sym_data[17]``) at +0.264 ns, at slow.

Two behaviours of the tools had to be worked around. A second full ``global_route`` in one session left the pins that
legalization had moved without routes (``EST-0026 Missing route to pin``), so the stage routes the changed nets
incrementally. And after cells made directly in the database, ``repair_design`` stopped on ``EST-0104 inconsistent
parasitics state`` until a placement estimate ran before the global-route estimate. Three variants of the sequence on
F9's ``grt.odb`` stopped there, and the fourth, with the placement estimate, repaired. The clock-tree stage is
unchanged in effect: rerun on F9's placement with the step moved into the library, it gave every line of the run
before, down to ``stage cts cells 89803 ... WNS -0.568 ns TNS -11.92 ns``.

Not checked
-----------

Nothing after the global-route stage was run on the changed tree: no detailed route, extraction or sign-off, so the
figures after the step rest on global routes, which read F9's register 0.1 ns early. F9's own stage ran on F9's
constraints, without the data-transition limit of 1.0 ns and on one Liberty revision, so only the first report of the
stage compares like with like. The timing cost of the moved registers was not judged beyond the stage's reports. The
step measures at slow only, as before, while sign-off holds every corner. The search for registers on port paths
follows connectivity and may differ from the set that the sign-off command checks, although both give 0.273 ns on R5.
The clock-tree report's placement estimate failed on F9's clock-tree database before this change (``STA-0107``, ``slow
is not the name of a scene``), since its single-corner session took the flow's per-corner wire settings. It now sets
the one corner's values itself, and passes at all four corners on R5's ``cts.odb``. Until a full run confirms the
global-route step on the sign-off extraction, the port skew of a tree with long detours remains a weakness of the
flow.