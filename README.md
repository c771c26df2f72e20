# Suleja-JD

Suleja-JD is the joint detector of a TD-SCDMA handset modem: a blockwise decision-feedback equalizer that turns one
timeslot of two-antenna chip samples and the channel estimates of up to 16 codes into soft symbols. It is one flat
block, `suleja_jd`, with ten single-port SRAM macros, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz.

![Routed layout, run R5](runs/final-r5.png)

The picture is the routed and filled layout of run R5: the west column holds the sample, response and generator
memories, the east column the feedback-tap and feedforward-tap memories. The logic fills the centre band and the
channels along the macros' pin edges, and fill cells cover the remaining rows.

## Releases

Release 1.3 is in progress on main and is not signed off. It raises the Schur step cap from 2 to 3, so that the
16-code slot of case `twopath` is decided without error (37 wrong decision components at two steps, none at three), and
pays for the third step in the engine (specification, section Three Schur steps): the workload slot takes 29,782
cycles against the goal of 30,000. Its trial run R6 (commit 48b1ae5, clean checkout, `make signoff
SIGNOFF_FLAGS=--record`) ended in SIGNOFF FAIL on one check, `slack`, with every other check passing, the bench,
netlist simulations, coverage and mutants among them (run record "Full pass R6 (release 1.3 trial)"). Commit 406df3c
moves R6's failing path, the write queue's destination address in the lane array, a pipeline stage earlier. No run of
that commit has passed sign-off yet, so release 1.2 stays the signed-off release, and main's RTL differs from it.

Release 1.2 is commit f32c23f (RTL, constraints and flow of commit c6e98a6), signed off by run R5 with **SIGNOFF
PASS**. R5 built it from a clean checkout with an empty build folder (`make signoff SIGNOFF_FLAGS=--record`): 29
checks of the sign-off command passed and five were not applicable (lock, frozen, levels, faults, record), and every
project script passed, the timing script among them, which shows setup and hold met in both modes at every corner on
both Liberty revisions, with no data transition over 1.0 ns (run record "Full pass R5 (release 1.2)"). It is the
signed-off release.

Release 1.1 is commit 21f6989 (RTL, constraints and flow of commit f9da876), signed off by run F8 with SIGNOFF PASS
on Liberty revision 0.1.3; it misses setup on revision 0.1.4 by 0.107 ns. Attempts at 1.2 before R5: R1 (commit
b5ecd26) failed clocks and electrical on one pin each, R2 (commit 228f2e5) stopped in the ECO stage, R3 (commit
bf2c2b7) was stopped, R4 (commit c40b2f6) failed electrical on one SRAM output bit (64.32 fF against 64 fF), and trial
E1 ran the ECO stage of commit c6e98a6 on R4's routed database. Release 1.0 (commit 3b33d9e, run F7) was not signed
off. No release is tagged; each is found by its commit.

## Targets and results

Figures come from run R5 on commit f32c23f, measured by `make signoff SIGNOFF_FLAGS=--record` on its routed database
(run record "Full pass R5 (release 1.2)"), unless a row says otherwise. Timing on Liberty revision 0.1.4 comes from the
project's `make own-timing-revisions`, which times the block on the sign-off command's parasitics. The sign-off command
itself reads revision 0.1.3.

| Target | Required | Measured | Source |
|---|---|---|---|
| core_clk, revision 0.1.3 | 8.70 ns (115 MHz) | setup WNS +0.182 ns at slow in func, +1.244 ns at typical, +1.850 ns at fast; shift +2.680, +4.904, +6.182 ns | R5, `slack` |
| core_clk, revision 0.1.4 | 8.70 ns (115 MHz) | setup WNS +0.034 ns at slow in func, +1.175 ns at typical, +1.777 ns at fast; shift +2.623, +4.860, +6.148 ns | R5, `make own-timing-revisions` |
| Hold, revision 0.1.3 | no violation | func and shift +0.299 ns at slow, +0.191 ns at typical, +0.112 ns at fast | R5, `slack` |
| Hold, revision 0.1.4 | no violation | func and shift +0.253 ns at slow, +0.153 ns at typical, +0.085 ns at fast | R5, `make own-timing-revisions` |
| Data transitions | at most 1.0 ns at slow (specification, section Data transitions) | worst 0.990 ns on 0.1.3 and 0.997 ns on 0.1.4, no data pin over | R5, `make own-timing-revisions` |
| Port skew and clock slew | within the command's limits | port skew 0.273 ns (limit 0.5 ns), register skew 0.715 ns, worst register clock slew 104.2 ps (limit 150 ps) | R5, `clocks` |
| Slew, capacitance, fanout | within Liberty's and the constraints' limits | no miss; worst SRAM output load 58.87 fF at slow against 64 fF, worst data transition 0.99 ns against 1.0 ns | R5, `electrical` |
| Full-load slot, four lanes | at most 30,000 cycles | 29,734 cycles (`bench_slot_cycles`) | R5, `bench` |
| Decision loop | at most 5 cycles | 3 cycles at all 42 block boundaries | R5, `make own-loop` |
| Bench runs | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and routed netlists | R5, `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.03% of lines, 98.64% of branches | R5, `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | R5, `mutants` |
| RTL against the routed netlist | equivalent | pass | R5, `rtl` |
| Synthesized against routed netlist | equivalent | pass (6 of 6) | R5, `equiv` |
| Starting utilization | 52% | 52.0% at freeze (core 2,599.68 by 1,629.18 um); 51.9% on the synthesized netlist of R1, R4 and R5 (floorplan check), 62.4% routed with fill excluded | R5 |
| Die area | at most 4,320,400 um2 | 4,320,324 um2 (2,619.68 by 1,649.18 um) | R5, `goals` |
| Cells | planned 32,000 | 65,355 at synthesis, which holds no buffer (specification, section Size); 91,230 routed | R5, `size` |
| Cells outside the approved list | zero in the routed netlist | zero in the routed netlist and database; the approved list holds 61 cells | R5, `make own-cells` |
| Global route | no overflow | 0 on every layer | R5 |
| Routing | no violation | pass, 0 router violations | R5, `routing` |
| Antennas | no violation | pass | R5, `antenna` |
| Power | reported | 78.14 mW at typical over the workload, 29.68 mW of it in the clock network | R5, `power` |
| Static IR drop | within 2% per rail | 0.117% (1.40 mV) on the worse rail, fed over the TopMetal2 pin straps | R5, `ir` |
| DRC | clean | 0 violations; density not checked by the command | R5, `drc` |
| LVS | clean | pass | R5, `lvs` |
| Crossings and structure | pass | 11 of 11 and 7 of 7 | R5 |
| Generated files | equal to a fresh build | job table and 40 case files, 41 of 41 | R5, `rebuilt` |
| SRAM clock lead | about 1.1 ns at slow | **1.888 ns at slow**, open (signoff/pending `sram_clock_lead`): SRAM pins 0.491 to 1.146 ns against 2.770 ns mean register on the sign-off extraction, 0.814 ns at fast; SRAM input hold at least +0.393 ns at slow and +0.125 ns at fast | R5, `make own-clock-tree` |
| Clock trees | within the fanout limit | no clock net over 8 loads; core_clk registers 2.478 to 3.244 ns at slow, apb_clk 2.472 to 2.557 ns | R5, `make own-clock-tree` |
| Scan | eight balanced chains | 8 chains of 1,149 to 1,150 flip-flops; the shift simulation passes on the routed netlist | R5, `make scan-sim` |
| Hand-off views | checked against the database | `make check-views` passes on R5's views, built after its run: abstract, copies, and models at three corners within 0.08 ns of the block (largest -0.050 ns) | R5, `make check-views` |

## Status

The signed-off release is 1.2 (commit f32c23f, run R5). RTL freeze is declared at commit 0b267f0, with the core of 2,599.68 by
1,629.18 um and the die of 2,619.68 by 1,649.18 um (4,320,324 um2) that 52% utilization gave on that netlist; the flow
keeps this outline (`frozen_core` in the block's setup), and the locked limits hold it as the `die_area_um2` goal. RTL
changes after freeze need a reason from a report, a review finding or a failing test: commit 98f38f5 gives the lane
array's segment reads a defined value at the unused index 3, commit 60d6edd takes the floor comparison of the
reciprocal square root off its seed path after run F7 missed setup there, and commit 2958058 builds the lane
accumulators from prefix adders that synthesis keeps, because lane 3's accumulator was the flow's worst path after
the ECO stage in run F8 (run record "Full pass F8 (release 1.1)", section The lane accumulator).

Closed in runs R1, R4 and R5, since run F8:

- Timing on both Liberty revisions. Every timing stage of the flow reads each corner on 0.1.4 and 0.1.3 and repairs to
  the worse, and `make own-timing-revisions` shows setup and hold met in both modes at every corner on both (F8: -0.107
  ns at slow on 0.1.4; R1 +0.010 ns, R4 and R5 +0.034 ns). The pending row `flow_liberty_revision` is removed.
- Data transitions at most 1.0 ns at slow (F8: 2,285 pins over it, up to 2.45 ns), set in both modes' constraints.
- The response bank's write-data select. The global placer had spilled 19 of its 64 selects into W1, on the far side
  of two macros from their registers in W2. After global placement such logic is now moved to its loads' channel. In
  R1 two selects stayed in W1, held there by a buffer of the placer's timing repair, and one of them was R1's worst
  path at sign-off (+0.104 ns). Commit bf2c2b7 lets the pull leave such a buffer in any channel (trial PL8): R4 has
  none of the selects in W1 (36 in W2 and 28 in the centre band on its routed database; R5 repeats R4 through
  routing), and none of their paths is among the worst on either revision in R4 or R5 (run record "Placement and
  clock-tree trials for release 1.2", section The select left in W1 in run R1).
- Register clock slew. R1 failed the clocks check on `u_sample_writer.wr_wdata[62]` (190.5 ps at typical against 150
  ps); the ECO stage now buffers each register clock pin over 150 ps at slow, and R4 and R5 pass clocks (R5: worst
  104.2 ps). The pending row `clocks` is removed.
- SRAM output load. R1 and R4 failed electrical on one SRAM output bit each (64.57 and 64.32 fF against 64 fF): the
  SRAMs give their capacitance limit on the output bus, and the flow's timer applies none to the bits. Commit c6e98a6
  buffers each SRAM output over 60.8 fF in the ECO stage (six in R5), and R5 passes electrical (worst 58.87 fF). The
  pending row `electrical` is removed.
- The approved list follows the qualification's five rules exactly (61 cells), and the block's own choice to leave
  `sg13g2_lgcp_1` unused stands in its don't-use list with its reason.

Release 1.3 on main (figures from the testbench on the commit that carries this README, and from run R6 on commit
48b1ae5):

- Three Schur steps decide the 16-code slot of case `twopath` with 0 wrong decision components of 1,408 on the RTL
  (bench run `twopath`, which judges every decision against the symbols sent) and on the synthesized and routed
  netlists of R6 (`gatesim`, eight runs). The pending row `twopath_decisions` is removed.
- `bench_slot_cycles` is 29,782 against 30,000, from workload slots that run all three steps and solves; the testbench
  fails a workload slot of any other length. The response builder now writes the pair copy `a` and gives `NSH`, and the
  lane array holds pivot groups while it issues and drains per group (specification, section Three Schur steps;
  design review rows V1 to V10).
- R6 failed only `slack`, on the write queue's address sum (-0.091 ns on 0.1.3 and -0.329 ns on 0.1.4 at slow).
  Commit 406df3c moves the sum a pipeline stage earlier. Trial T7 of it reached global route with 0 overflow and
  -0.290 ns before the later stages' repair, but it has not been routed or signed off.
- The cells by kind at every stage are in the specification's section Size (`make cells-by-kind`), with R6's netlist.
  The floorplan stage's 10,786 added cells are tie cells, one per tied pin, most of them on the resets of flip-flops
  without a reset in the RTL.
- The port-register step now also runs in the global-route stage, on routes that show the detours which placement
  estimates miss (trials PT1 and PT2 on F9's tree: the late register went from +0.664 to +0.255 ns of the mean). It
  has not yet been routed or signed off.
- The ECO stage's first-round loss in R5 was traced to a resized cell that the legalizer moved 54 um across the band
  gap into a channel mouth, whose input nets the router then detoured. Trials E2 to E5 fixed the first round on R5's
  database (-0.024 ns against -1.722 ns, and setup met after two rounds) and kept every data transition under 0.90 ns,
  but on R6's database the stage ended at -0.622 ns, behind release 1.2's stage (-0.329 ns). The changes, with the
  repair to 10% under the 1.0 ns transition limit, are therefore not on main (run record "ECO trials for release
  1.3", with the changes as `runs/eco-trials-1.3.patch`).

Open, with their figures in `signoff/pending`:

- The SRAM lead is 1.888 ns at slow in R5, above the planned 1.1 ns (figures table); SRAM input hold and setup are
  met.
- The midamble case meets its 1-LSB bound only in the first decided block of each field.
- Mutants 2, 13 and 104 survive the bench, since they change no port in any reachable state (2, 104) or only a
  macro's read enable (13). Each fails a unit test, which the mutants check does not run.
- The design is about twice its planned cell count (specification, section Size).

These rows are the project's own and do not name a check of the sign-off command, so its verdict on R5 is PASS with
them open. `signoff run --release` on R5's database, run afterwards in R5's clone, also ended in SIGNOFF PASS, with
`record` now compared with R5's record (17 of 17) and 30 checks passed (run record "Full pass R5 (release 1.2)",
section Release bars).

Weaknesses noticed and not changed:

- The clock-tree stage's step for registers on port paths cannot see late registers whose clock routes detour around
  the macros, since it judges placement estimates. In R4 and R5 it kept the tree as built, and sign-off read a port
  skew of 0.273 ns in R5 and 0.345 ns in R6. The repeat of the step in the global-route stage (above) is meant for
  this and is not yet proven through sign-off.
- Simulation checks inside the RTL stopped a run from random register values before the bench had reset the block
  (the signed-off release 1.2 has the same checks). They now start at the first core reset.
- R5's setup margin on revision 0.1.4 is +0.034 ns at slow (`u_feedback.read_select_q[1]` to
  `u_feedback.partial_im_q[10]`), and its worst data transition is 0.997 ns against the 1.0 ns limit.
- The ECO stage's first round in R5 read -1.722 ns at slow after rerouting, from -0.416 ns before it; its second round
  met setup and the third met every limit. A release run depends on those later rounds, and the stage took 42 minutes.
- The clock buffer that the ECO stage puts half way to a slow register clock pin can be legalized into another
  channel: on R2's routed database `u_sample_writer.wr_wdata[62]` still slewed 181 ps at slow behind its first buffer
  and needed a second.
- The lock check is not applicable in a clone outside the project folder, where R5 ran; `signoff run --only lock` in the
  project folder passes 2 of 2 on the commit that carries this README.

The flow runs from synthesis through scan stitching, the clock trees with the early SRAM branch and the APB delay,
global routing with antenna diodes, detailed routing, the ECO stage, fill and GDS. Placement, clock trees and global
routing run on 6 threads and routing on 12 (`PLACE_THREADS`, `FLOW_THREADS`). CI (`make ci`, called by `.ci/run`)
runs the function checks with coverage, the unit tests, the flow through placement with its floorplan and scan
check, and the early sign-off run.


The job table `rtl/jd_job_table.sv` is the one generated RTL file: `model/make_job_table.py` writes it from the
reference model's job program, and `make cases` checks that it is current. The reference model needs Python 3 with
NumPy, which this machine provides. Icarus Verilog cannot read the kit's full cell library, so the Icarus simulations
write a patched copy of the cells they use into `build/` at run time.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run` calls it) |
| `make bench` | `signoff run signoff/suleja_jd.toml --only lock,design,bench` |
| `make coverage`, `make mutants` | `signoff run` with `--only coverage` or `--only mutants` |
| `make unit` | Unit tests of the RTL units |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | The physical flow, stage by stage, into `build/suleja_jd/` |
| `make rebuilt` | Builds the job table and the test cases again into `build/rebuilt/` for the sign-off command's comparison |
| `make views`, `make check-views` | The hand-off views from the final database, and their check against it |
| `make flow-check` | The floorplan and scan target check on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | Every stage to the GDS, the sign-off command on it, and the project's own scripts |
| `make reset-sim`, `make scan-sim` | Four-state reset simulation (Icarus) and scan shift simulation on the newest netlist |
| `make own-timing-revisions` | Setup, hold and data transitions on both standard-cell Liberty revisions, from the sign-off parasitics |
| `make own-loop`, `make clock-tree` | Decision-loop length, and the clock-tree and SRAM hold report on the tree |
| `make picture` | The layout picture of the placed database |
| `make cells-by-kind CELLS_DB=PATH` | The cells of a database or synthesized netlist by kind |

Each stage of the flow keeps a stamp with the hashes of its inputs and reruns only when one of them changes. The
block's setup file is an input of every stage, so a change to any setting reruns the flow from synthesis.

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts' IHP
platform at `$FLOW_HOME` (for its standard-cell Liberty, revision 0.1.3), Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a scratch folder before long runs. `runs/signoff.csv` is written by `signoff run --record`
(run R5), and the record check compares later runs with it.

## Documents

- `doc/specification.rst`: the specification, with the detection algorithm, job program, floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: the integration guide for the chip top
- `runs/`: the table of runs and the records of runs that decided something
