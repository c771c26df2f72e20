Suleja-JD integration
=====================

Suleja-JD is the joint detector of the TD-SCDMA handset modem, a hard block of its own (``suleja_jd``) in IHP SG13G2
with ten SRAM macros. It takes chip samples and channel estimates at its west edge, returns soft symbols at its east
edge and is set up over APB at its north edge. ``core_clk`` runs at 115 MHz and ``apb_clk`` at 40 MHz. This guide
tells you how to place it, supply it, clock it and time it at the chip top. Every measured figure in it comes from
one run and stands in the table under Figures, which names the run. The signed-off release is 1.3, commit 9c6bf16
(run R7), and section What is signed off gives its verdict and its timing on both Liberty revisions.

Views
-----

``make views`` writes the hand-off views from the routed database into ``build/suleja_jd/views/``, and ``make
check-views`` compares them with that database. Both read the build folder from ``FLOW_BUILD``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``suleja_jd.gds``
     - Routed and filled layout with the kit's cell and SRAM layouts merged
   * - ``suleja_jd.v``, ``suleja_jd_pg.v``
     - Routed netlist, without and with supply connections
   * - ``suleja_jd.lef``
     - Abstract: outline, pins and obstructions
   * - ``suleja_jd_slow_1p08V_125C.lib``, ``suleja_jd_typ_1p20V_25C.lib``, ``suleja_jd_fast_1p32V_m40C.lib``
     - Timing models of mode ``func``, one for each corner
   * - ``suleja_jd_CORNER.clocks``
     - Earliest, mean and latest register clock arrival of each clock at that corner
   * - ``suleja_jd_CORNER.spef``
     - Parasitics of the routed block at that corner
   * - ``suleja_jd_func.sdc``, ``suleja_jd_shift.sdc``
     - The block's constraints of each mode, as signed off
   * - ``suleja_jd_views_func.sdc``
     - The constraints that the timing models were written from
   * - ``suleja_jd_scan_chains.txt``
     - The flip-flops of each scan chain, in order from ``scan_in`` to ``scan_out``

The parasitics are those of the sign-off command when its folder holds them (``make signoff`` writes them), and
otherwise the views extract them with the kit's rule file. That rule file is nominal, so extracted views have the
same wire RC at every corner, where sign-off scales the wire capacitance by 1.12 at slow and 0.88 at fast.

Outline and placement
---------------------

The outline is a rectangle of 2,619.68 by 1,649.18 um with its origin at the lower left corner. The core is 10 um
inside it on every side. Place the block in R0, north up. Its ports face its neighbours, so a mirrored or rotated
block would put the sample and symbol ports on the wrong sides.

Pins
----

Every signal pin is a rectangle of 0.20 by 0.72 um that touches the outline, on Metal3 at the east and west edges and
on Metal2 at the north and south edges. The spans below are measured along the edge from the outline's lower left
corner, as placed in run F8.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``smp_valid``, ``smp_first``, ``smp_slot[7:0]``, ``smp_data[31:0]``
     - 42
     - West
     - Metal3
     - y 1,255.38 to 1,341.48
   * - ``est_valid``, ``est_ready``, ``est_first``, ``est_last``, ``est_data[63:0]``
     - 68
     - West
     - Metal3
     - y 843.78 to 984.48
   * - ``sym_valid``, ``sym_ready``, ``sym_last``, ``sym_data[31:0]``
     - 35
     - East
     - Metal3
     - y 85.68 to 157.08
   * - ``apb_clk``, ``apb_rst_n`` and the other ``apb_*`` ports
     - 84
     - North
     - Metal2
     - x 1,305.12 to 1,782.72
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 20
     - South
     - Metal2
     - x 834.72 to 1,312.32

The symbol pins sit on the east edge south of the east macro column, beside the block's symbol buffer.
The ports and their meaning are given in the Suleja-JD interface, section Ports.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its grid runs Metal1 rails along the rows, Metal5 straps east
to west, TopMetal1 straps north to south and TopMetal2 straps east to west, and the SRAMs' array supply joins
``VDD`` inside the block. The TopMetal2 straps are the supply pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Layer
     - Width
     - Lower edges
     - Extent in x
   * - ``VSS``
     - 22
     - TopMetal2
     - 4.0 um
     - y = 29.34 + 75.6 k um, k = 0 to 21
     - 10.08 to 2,609.28 um
   * - ``VDD``
     - 22
     - TopMetal2
     - 4.0 um
     - y = 37.34 + 75.6 k um, k = 0 to 21
     - 10.08 to 2,609.28 um

Join every strap from the chip grid on TopMetal2. Your own TopMetal2 straps can run over the block in line with the
pins and overlap them, or meet the straps at their east and west ends, 10.08 um inside the outline. The block's IR
drop was measured with each strap held at the supply along its whole length, so the drop in the chip grid and along
the straps comes on top of it. The static IR drop limit of 2% per rail is shared between the block and the chip, and
the figures table gives the block's part.

What you may route over the block
---------------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, because the block's signals use Metal1 to Metal5
and its grid uses Metal5 and TopMetal1. TopMetal2 holds only the supply pins, so you may route on TopMetal2 over the
block, clear of the pins by the kit's spacing, for your grid or for chip signals. Every other layer must stay out of
the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Setup and hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 8.70 ns (115 MHz)
     - 40 ns, tester clock
     - 0.26 ns and 0.05 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 25 ns (40 MHz), asynchronous to ``core_clk``
     - 40 ns, the same tester clock in phase with ``core_clk``
     - 0.75 ns and 0.05 ns

Each clock pin feeds a tree inside the block. The timing models give the insertion delay from the pin as a minimum
and a maximum clock tree path over every sink, and ``suleja_jd_CORNER.clocks`` gives the earliest, mean and latest
arrival at the registers. The earliest ``core_clk`` sinks are the SRAM clock pins, which hang on an early branch of
the tree. The mean register arrival is the reference of every port budget, so balance the chip's tree to it. The
neighbours' registers on a port path must be clocked at the block's clock pin arrival plus that mean, within the
clock skew that your own budget allows.

The views are written with an ideal edge at the clock pin. The driver that you put on ``core_clk`` adds its own
delay ahead of the pin, as the sign-off command's ``sg13g2_buf_4`` did (figures table).

Port budgets
------------

A budget counts from the mean clock arrival at the block's registers. For an input it is the time that the
neighbour may take from its clock edge to the block's pin, clock-to-output and wire included. For an output it is the
time that the neighbour needs from the block's pin to its own clock edge, wire and setup included. Every minimum is
0 ns, so no input may change before that edge and every output holds until it. The block was signed off with each
input driven by ``sg13g2_buf_4`` and each port loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Clock
     - Input budget
     - Output budget
   * - ``smp_*``
     - Receive decimator, west
     - ``core_clk``
     - 3.5 ns
     -
   * - ``est_*`` (``est_ready`` out)
     - Midamble channel estimator, west
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
   * - ``sym_*`` (``sym_ready`` in)
     - Demapper and HARQ combiner, east across the die
     - ``core_clk``
     - 5.65 ns
     - 5.65 ns
   * - ``apb_*``
     - APB bridge, north
     - ``apb_clk``
     - 12.5 ns
     - 12.5 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - Tester access
     - ``core_clk``
     - 3.5 ns (16 ns in shift)
     - 3.5 ns (16 ns in shift)

The symbol port's budgets are wide because the demapper registers on its own side, across the turbo decoder's
memories. This leaves ``sym_ready`` a short path inside the block, which run R7 meets at the slow corner by 0.177 ns
(R5: 0.166 ns; figures table). The estimate inputs are the tightest port paths in R7: ``est_valid`` has 0.046 ns of
setup slack at slow with the constraints' derates. An APB output never depends on an APB input in the same cycle, so every access takes one wait
state (interface, section APB access).

In chip terms, an input may arrive at the block's pin up to its budget plus the mean register arrival after the
clock edge at the block's clock pin. An output is valid at the pin no later than the period, less the setup
uncertainty and its budget, plus the mean register arrival after that edge.

The resets are asynchronous. Inside the block each is bounded by 8.7 ns from its pin to the synchronizers, and its
release is retimed there, so you need only meet the lengths under Resets.

Timing models
-------------

Read one model for each corner and time the chip with propagated clocks. Each arc from the clock pin already holds
the block's insertion delay. With an ideal clock, OpenSTA takes the model's clock tree path off those arcs.

``write_timing_model`` sets the SDC's derates and port loads aside while it writes a model. The models therefore
carry no on-chip variation, and an output arc is a table over the load that you connect. Three limits of the models
follow, with their sizes in the figures table:

* An output arc holds the longest clock-to-output delay only, so hold at a chip input that a block output drives
  reads better than it is. Keep the model's output hold figure as margin there.
* When your 5% derates act on the model's arcs, the clock-to-output arcs come out as in the block, but the setup and
  hold margins at the block's inputs read better than the block's own, by 5% of the input path and of the clock
  insertion. Keep that figure as margin at the block's inputs.
* The resets and ``scan_in[0]`` (whose chain starts on ``apb_clk`` flip-flops, a crossing bounded by 8.7 ns) are
  bounded inside the block by ``set_max_delay -ignore_clock_latency``, which no Liberty check arc can hold. Their arcs
  in the model read too well by about the clock insertion delay and do not count.

The models come from ``suleja_jd_views_func.sdc``, which is the signed-off functional SDC without its
``set_driving_cell``. Written with it, every arc would also count the clock pin's driving cell.

Resets
------

Each domain has an active-low asynchronous reset. It asserts at once and releases through a two-flop synchronizer in
its own clock, which ``test_mode`` bypasses. A reset of one domain leaves the other running. Each reset must stay low
for its minimum length, and the two may be applied together and released in either order once each has met its
own length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - In mode ``func``
   * - ``core_rst_n``
     - ``core_clk``
     - 12 cycles of ``core_clk`` and 4 cycles of ``apb_clk``
     - 104.4 ns
   * - ``apb_rst_n``
     - ``apb_clk``
     - 9 cycles of ``core_clk`` and 3 cycles of ``apb_clk``
     - 78.3 ns

Both clocks must run during a reset, because each length counts cycles of both. After a core reset the first sample
word taken is the one at the third ``core_clk`` edge that sees ``core_rst_n`` high, and ``est_ready`` stays low until
that edge. After an APB reset a transfer whose setup phase ends at the third ``apb_clk`` edge or later has its usual
wait state. The Suleja-JD specification, section Clocks, resets and modes, gives the rules, and the interface,
section Requests that meet, gives the first cycles at each port.

Scan
----

The block is full scan with eight balanced chains, ``scan_in[i]`` to ``scan_out[i]``. To shift, hold ``test_mode``
and ``scan_en`` high and drive both ``core_clk`` and ``apb_clk`` from the tester clock, in phase, at 25 MHz.
``scan_en`` is also the test enable of every clock gate, so every flip-flop shifts. Chain 0 starts with the
``apb_clk`` flip-flops and passes into ``core_clk`` through a retiming flip-flop on the inverted ``apb_clk``, which
gives half a tester cycle of margin against skew between the two clock pins on the tester. The chain lengths are in
the figures table, and ``suleja_jd_scan_chains.txt`` gives the order. In mode ``func`` hold ``test_mode`` and
``scan_en`` low. The block is timed in modes ``func`` and ``shift`` only, so a capture cycle with ``test_mode`` high
is not timed.

Power and IR drop
-----------------

The sign-off command takes the power at the typical corner with the activity of the testbench's workload run,
which sends back-to-back full-load slots, and the static IR drop at that power. Both stand in the figures table.

Checking the views
------------------

``make check-views`` checks the views against the routed database and fails on any mismatch:

* The GDS, the netlists, the scan chain order and the SDCs equal their sources.
* The abstract has the routed outline and every port with the database's shapes, positions, direction and use.
  Signal pins touch the outline on their layers, supply pins are on TopMetal2 alone, and obstructions cover the
  outline on Metal1 to TopMetal1 and leave TopMetal2 free.
* Each model, read in a wrapper with the port budgets, gives every port the setup slack, and every input the hold
  slack, that the block itself has under the same constraints without derates, within 0.08 ns. Output hold must not
  read more than 0.08 ns worse than the block.

An output arc adds your load as if it sat at the block's output buffer, which reads a little slow (figures table).
A check that cannot run fails.

On run F8's database the check passed: 402 port slacks compared at each corner, the largest difference -0.048 ns at
slow (``est_ready`` setup). On run F4's views it failed, as it should, on an abstract with ``sym_ready`` moved 10 um
north (``every pin has the database's shapes and positions, differing: sym_ready``) and on a slow model whose
``sym_ready`` setup arc was raised by 0.2 ns (``slow sym_ready: setup slack -0.147 ns in the model, 0.052 ns in the
block``). It also failed on an empty views folder. On the databases of runs R4 and R5 it passed too: 402 port slacks
compared at each corner, the largest difference -0.050 ns at slow (``est_ready`` setup) on both. On R7's database it
passed, the largest difference -0.048 ns at slow (``sym_data[25]`` setup).

What is signed off
------------------

Release 1.3 (commit 9c6bf16, run R7) ends in SIGNOFF PASS: setup, hold, clocks, slew, capacitance, fanout, power, IR
drop, DRC and LVS pass in both modes at every corner. The sign-off command times with the standard-cell Liberty of the
flow platform, revision 0.1.3. The kit installed with the block ships revision 0.1.4, and eleven cells differ in their
tables. The block's own timing script times R7's routed database on both revisions with the sign-off command's
parasitics. Hold is met in both modes at every corner on each, and setup everywhere except at slow in mode ``func`` on
revision 0.1.4:

.. list-table::
   :header-rows: 1

   * - Run R7, mode ``func``
     - Revision 0.1.3 (sign-off)
     - Revision 0.1.4 (kit)
   * - Setup slack at slow, typical, fast (ns)
     - +0.083, +1.254, +1.862
     - **-0.028**, +1.178, +1.801
   * - Hold slack at slow, typical, fast (ns)
     - +0.355, +0.209, +0.110
     - +0.326, +0.180, +0.090
   * - Worst data transition at slow (ns, limit 1.0)
     - 0.994
     - 1.000 (0.9996)

Mode ``shift`` has setup slack from +2.87 ns and hold slack from +0.090 ns on each revision. On 0.1.4 two paths miss
at slow: ``est_valid`` to ``u_response_builder.mid_data[54]`` by 0.028 ns and ``u_response_builder.hdr_slot[4]`` to
``u_sample_writer.chip[1]`` by 0.001 ns. The first starts at the ``est_valid`` pin, so an ``est_valid`` that arrives
0.03 ns inside its budget at the slow corner closes it; the second lies inside the block. Time the chip on revision
0.1.3, or on 0.1.4 with that allowance on ``est_valid``. The timing models of ``make views`` are written on 0.1.4.

One item of the plan stands on the pending list as a note: the SRAM clock lead is 1.908 ns at slow against the planned
1.1 ns, and SRAM input hold is met (+0.463 ns at slow, +0.165 ns at fast).

Release 1.2 (commit f32c23f, run R5) met setup and hold on both revisions (0.1.4: +0.034 ns at slow), but has two Schur
steps and a scheduler that a complete slot without a set can stop (interface, section Sample stream, rule 2). Release
1.1 (commit 21f6989, run F8) was signed off on revision 0.1.3 alone and misses setup on 0.1.4 by 0.107 ns.

Figures
-------

The figures below come from run R5 (routed database of commit f32c23f, the release run of release 1.2) and run R7
(routed database of commit 9c6bf16, the release run of release 1.3). Sign-off figures come from ``make signoff
SIGNOFF_FLAGS=--record``, and view figures from the scripts of ``make views`` and ``make check-views`` on the same
database with the sign-off parasitics; R5's and R7's views were built and checked after their runs, and the checks
passed. Times are in ns, at slow, typical and fast unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R5
     - Run R7
     - Source
   * - ``core_clk`` insertion at the clock pin, minimum and maximum over every sink
     - 0.337 and 2.960, 0.223 and 1.995, 0.160 and 1.444
     - 0.351 and 3.047, 0.232 and 2.058, 0.167 and 1.487
     - timing models
   * - ``core_clk`` register arrival, earliest, mean and latest
     - 2.213, 2.481 and 2.927; 1.410, 1.608 and 1.968; 0.973, 1.116 and 1.417
     - 2.179, 2.492 and 3.013; 1.408, 1.612 and 2.030; 0.976, 1.120 and 1.464
     - ``suleja_jd_CORNER.clocks``
   * - ``apb_clk`` insertion at the clock pin, minimum and maximum
     - 2.231 and 2.432, 1.385 and 1.551, 0.927 and 1.044
     - 2.441 and 2.588, 1.514 and 1.638, 1.015 and 1.094
     - timing models
   * - ``apb_clk`` mean register arrival
     - 2.344, 1.464, 0.987
     - 2.478, 1.545, 1.040
     - ``suleja_jd_CORNER.clocks``
   * - Mean register arrival with ``sg13g2_buf_4`` on the clock pin, ``core_clk`` and ``apb_clk``
     - 2.607 and 2.391, 1.689 and 1.492, 1.167 and 1.003
     - 2.623 and 2.529, 1.695 and 1.574, 1.171 and 1.057
     - sign-off, ``clocks``
   * - Port skew at the registers, ``core_clk``, at slow
     - 0.273
     - 0.314
     - sign-off, ``clocks``
   * - Worst port setup slack at slow, samples, estimates, ``est_ready``, ``sym_ready``, symbol outputs, APB in and
       out, scan in and out
     - 2.716, 0.540, 3.510, 0.166, 1.603, 5.174 and 10.070, 1.525 and 2.391
     - 1.994, 0.046, 2.518, 0.177, 1.560, 5.668 and 10.242, 1.355 and 3.358
     - ``make check-views``, block with the constraints' derates
   * - Worst port hold slack at fast, same order
     - 0.081, 0.077, 0.244, 0.102, 0.279, 0.085 and 0.121, 0.088 and 0.249
     - 0.148, 0.149, 0.634, 0.145, 0.325, 0.085 and 0.139, 0.157 and 0.178
     - ``make check-views``, block with the constraints' derates
   * - Setup slack, mode ``func``
     - +0.182, +1.244, +1.850
     - +0.083, +1.254, +1.862
     - sign-off, ``slack``
   * - Hold slack, mode ``func`` and mode ``shift``
     - +0.299 and +0.299, +0.191 and +0.191, +0.112 and +0.112
     - +0.355 and +0.350, +0.209 and +0.209, +0.110 and +0.110
     - sign-off, ``slack``
   * - Model against block, largest port slack difference
     - -0.050, -0.032, -0.020 (``est_ready`` setup)
     - -0.048, -0.030, -0.020 (``sym_data[25]`` setup)
     - ``make check-views``
   * - Model against block, output hold reading better in the model
     - up to 0.432, 0.266, 0.174
     - up to 0.473, 0.289, 0.186
     - ``make check-views``
   * - With 5% derates on the model, input setup and input hold reading better than in the block
     - up to 0.401 and 0.213, 0.246 and 0.136, 0.158 and 0.093
     - up to 0.360 and 0.251, 0.222 and 0.157, 0.144 and 0.107
     - ``make check-views``
   * - Scan chains
     - 8 chains of 1,149 to 1,150 flip-flops
     - 8 chains of 1,189 to 1,190 flip-flops
     - ``reports/scan_chains.txt``
   * - Power at typical over the workload
     - 78.14 mW, of it 29.68 mW in the clock network and 11.32 mW in the macros, leakage 0.024 mW
     - 80.87 mW, of it 30.24 mW in the clock network and 12.19 mW in the macros, leakage 0.025 mW
     - sign-off, ``power``
   * - Static IR drop, worse rail
     - 0.117% (1.40 mV), so the block uses 5.8% of the 2% limit
     - 0.154% (1.85 mV), so the block uses 7.7% of the 2% limit
     - sign-off, ``ir``
   * - Cells and utilization
     - 91,230 cells at 62.4%, none outside the approved list
     - 94,515 cells at 63.5%, none outside the approved list
     - sign-off, ``size``, and ``make own-cells``
