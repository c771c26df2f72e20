# Suleja-JD

Suleja-JD is the joint detector of a TD-SCDMA handset modem: a blockwise decision-feedback equalizer that turns one
timeslot of two-antenna chip samples and the channel estimates of up to 16 codes into soft symbols. It is one flat
block, `suleja_jd`, with ten single-port SRAM macros, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz.

![Routed layout, run R7](runs/final-r7.png)

The picture is the routed and filled layout of run R7: the west column holds the sample, response and generator
memories, the east column the feedback-tap and feedforward-tap memories. The logic fills the centre band and the
channels along the macros' pin edges, and fill cells cover the remaining rows.

## Releases

Release 1.3 is commit 9c6bf16, signed off by run R7 with **SIGNOFF PASS**. R7 built it from a clean checkout with an
empty build folder (`make signoff SIGNOFF_FLAGS=--record`): 29 checks of the sign-off command passed and five were not
applicable (lock, frozen, levels, faults, record). Every project script passed except the timing script, which
misses setup at slow in mode func on Liberty revision 0.1.4 by 0.028 ns; the sign-off command times revision 0.1.3,
where setup is met by +0.083 ns (run record "Full pass R7 (release 1.3)"). Release 1.3 raises the Schur step cap from
2 to 3, so that the 16-code slot of case `twopath` is decided without error (37 wrong decision components at two
steps, none at three), at 29,782 cycles for the workload slot against the goal of 30,000 (specification, section Three
Schur steps). It also mends the scheduler so that a complete slot whose set never comes cannot stop the block: a
start that finds fewer than two free places drops such a slot when it heads the slot order (interface, section Sample
stream). Commits after 9c6bf16 change documents, run records and the pending list, and commit c84b3e2 gives the ECO stage a
setup margin of 0.1 ns (below), so main's flow differs from release 1.3's in that one setting.

Release 1.2 is commit f32c23f (RTL, constraints and flow of commit c6e98a6), signed off by run R5 with SIGNOFF PASS,
with setup and hold met on both Liberty revisions (run record "Full pass R5 (release 1.2)"). It has two Schur steps
and the scheduler stop that release 1.3 mends.

Release 1.1 is commit 21f6989 (RTL, constraints and flow of commit f9da876), signed off by run F8 with SIGNOFF PASS
on Liberty revision 0.1.3; it misses setup on revision 0.1.4 by 0.107 ns. Release 1.0 (commit 3b33d9e, run F7) was not
signed off. Attempts at 1.2 before R5 were R1 to R4 and trial E1, and at 1.3 before R7 run R6 (commit 48b1ae5, SIGNOFF
FAIL on slack alone) and trial R8 (below). No release is tagged; each is found by its commit.

## Targets and results

Figures come from run R7 on commit 9c6bf16, measured by `make signoff SIGNOFF_FLAGS=--record` on its routed database
(run record "Full pass R7 (release 1.3)"), unless a row says otherwise. Timing on Liberty revision 0.1.4 comes from the
project's `make own-timing-revisions`, which times the block on the sign-off command's parasitics. The sign-off command
itself reads revision 0.1.3.

| Target | Required | Measured | Source |
|---|---|---|---|
| core_clk, revision 0.1.3 | 8.70 ns (115 MHz) | setup WNS +0.083 ns at slow in func, +1.254 ns at typical, +1.862 ns at fast; shift +2.929, +5.047, +6.250 ns | R7, `slack` |
| core_clk, revision 0.1.4 | 8.70 ns (115 MHz) | **missed at slow in func: -0.028 ns** (two endpoints, TNS -0.029 ns), open (signoff/pending `flow_liberty_revision`); +1.178 ns at typical, +1.801 ns at fast; shift +2.877, +4.999, +6.213 ns | R7, `make own-timing-revisions` |
| Hold, revision 0.1.3 | no violation | func +0.355 ns at slow, +0.209 ns at typical, +0.110 ns at fast; shift +0.350, +0.209, +0.110 ns | R7, `slack` |
| Hold, revision 0.1.4 | no violation | func +0.326 ns at slow, +0.180 ns at typical, +0.090 ns at fast; shift +0.289, +0.180, +0.090 ns | R7, `make own-timing-revisions` |
| Data transitions | at most 1.0 ns at slow (specification, section Data transitions) | worst 0.994 ns on 0.1.3 and 1.000 ns (0.9996) on 0.1.4, no data pin over | R7, `make own-timing-revisions` |
| Port skew and clock slew | within the command's limits | port skew 0.314 ns (limit 0.5 ns), worst register clock slew 84.9 ps (limit 150 ps) | R7, `clocks` |
| Slew, capacitance, fanout | within Liberty's and the constraints' limits | no miss; worst SRAM output load 60.23 fF at slow against 64 fF, worst data transition 0.994 ns against 1.0 ns | R7, `electrical` |
| Full-load slot, four lanes | at most 30,000 cycles | 29,782 cycles (`bench_slot_cycles`) | R7, `bench` |
| Two-path 16-code slot | decided without error | 0 wrong decision components of 1,408 on the RTL, and on the synthesized and routed netlists | R7, `bench`, `gatesim` |
| Decision loop | at most 5 cycles | 3 cycles at all 42 block boundaries | R7, `make own-loop` |
| Bench runs | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and routed netlists | R7, `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.03% of lines, 98.26% of branches | R7, `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; survivors 2, 13, 29 and 108 (signoff/pending `surviving_mutants`) | R7, `mutants` |
| RTL against the routed netlist | equivalent | pass | R7, `rtl` |
| Synthesized against routed netlist | equivalent | pass (6 of 6) | R7, `equiv` |
| Starting utilization | 52% | 52.0% at freeze (core 2,599.68 by 1,629.18 um); 63.5% routed with fill excluded | R7 |
| Die area | at most 4,320,400 um2 | 4,320,324 um2 (2,619.68 by 1,649.18 um) | R7, `goals` |
| Cells | planned 32,000 | 68,241 at synthesis, which holds no buffer (specification, section Size); 94,515 routed | R7, `size` |
| Cells outside the approved list | zero in the routed netlist | zero in the routed netlist and database; the approved list holds 61 cells | R7, `make own-cells` |
| Global route | no overflow | 0 on every layer | R7 |
| Routing | no violation | pass, 0 router violations | R7, `routing` |
| Antennas | no violation | pass | R7, `antenna` |
| Power | reported | 80.87 mW at typical over the workload, 30.24 mW of it in the clock network | R7, `power` |
| Static IR drop | within 2% per rail | 0.154% (1.85 mV) on the worse rail, fed over the TopMetal2 pin straps | R7, `ir` |
| DRC | clean | 0 violations; density not checked by the command | R7, `drc` |
| LVS | clean | pass | R7, `lvs` |
| Crossings and structure | pass | 11 of 11 and 7 of 7 | R7 |
| Generated files | equal to a fresh build | job table and 42 case files, 43 of 43 | R7, `rebuilt` |
| SRAM clock lead | about 1.1 ns at slow | **1.908 ns at slow**, open (signoff/pending `sram_clock_lead`): SRAM pins 0.509 to 1.073 ns against 2.787 ns mean register, 0.825 ns at fast; SRAM input hold at least +0.463 ns at slow and +0.165 ns at fast | R7, `make own-clock-tree` |
| Clock trees | within the fanout limit | no clock net over 8 loads; core_clk registers 2.457 to 3.340 ns at slow, apb_clk 2.664 to 2.759 ns | R7, `make own-clock-tree` |
| Scan | eight balanced chains | 8 chains of 1,189 to 1,190 flip-flops; the shift simulation passes on the routed netlist | R7, `make scan-sim` |
| Hand-off views | checked against the database | `make check-views` passes on R7's views, built after its run: abstract, copies, and models at three corners within 0.08 ns of the block (largest -0.048 ns) | R7, `make check-views` |

## Status

The signed-off release is 1.3 (commit 9c6bf16, run R7). RTL freeze is declared at commit 0b267f0, with the core of
2,599.68 by 1,629.18 um and the die of 2,619.68 by 1,649.18 um (4,320,324 um2) that 52% utilization gave on that
netlist; the flow keeps this outline (`frozen_core` in the block's setup), and the locked limits hold it as the
`die_area_um2` goal. RTL changes after freeze need a reason from a report, a review finding or a failing test: commit
98f38f5 gives the lane array's segment reads a defined value at the unused index 3, commit 60d6edd takes the floor
comparison of the reciprocal square root off its seed path after run F7 missed setup there, commit 2958058 builds the
lane accumulators from prefix adders after run F8, release 1.3 takes three Schur steps for the `twopath` decisions,
commit 406df3c moves the write queue's address sum a stage earlier after run R6 failed on it, and commit 9c6bf16
mends the scheduler stop below, which a bench phase shows.

Closed in release 1.3:

- The scheduler stop. Two complete slots without sets, with cut slots between them, took both sample buffers and
  seven places of the slot order. The next start was dropped for want of places and took the last place, and then
  nothing could drop the first waiting slot, so no trailer left and no slot was detected until a core reset; a header
  without a set that freed a buffer with seven places taken stopped it the same way. Release 1.2 has the same logic.
  A start (or a slot dropped at its `smp_first`) that finds fewer than two free places now drops the slot at the head
  of the order when that slot is complete and waits for its set, and the register file adds up to two drops a cycle
  to `DROP_COUNT` (interface, section Sample stream, rules 1 to 4 in the order applied). The last phase of bench run
  `drops` sends that input, fails on the previous scheduler (slot 0x60 gives no trailer) and passes now with
  `DROP_COUNT` 8; the scheduler unit test has that case and the free-buffer case, and the register file's unit test
  two drops a cycle, each seen failing on the previous RTL.
- Three Schur steps: the two-path 16-code slot is decided with 0 wrong decision components of 1,408 on the RTL (bench
  run `twopath`, which judges every decision against the symbols sent) and on both netlists of R7 (`gatesim`).
  `bench_slot_cycles` is 29,782, from workload slots that run all three steps and solves; the testbench fails a
  workload slot of any other length.
- R6's failing path, the write queue's address sum (-0.329 ns on 0.1.4), is gone: commit 406df3c forms it a stage
  earlier, setup is met on revision 0.1.3, and the two paths that miss on 0.1.4 (below) lie elsewhere.
- The port-register step of the global-route stage ran through sign-off in R7. It read the port registers from -0.134
  to +0.296 ns of the mean and added no buffer; sign-off reads a port skew of 0.314 ns (R6 0.345 ns).
- The interface states what the block does at several edges: the `COMMIT` bit 0 time in `apb_clk` edges, a set whose
  slot is dropped while it is built, when places of the slot order come free, the spreading codes in Walsh-Hadamard
  order, the builder's pauses, how event delays are counted, `est_last` on a header, two stored slots with the
  header's number, and trailer bit 5.

Open, with their figures in `signoff/pending`:

- Timing on Liberty revision 0.1.4 misses at slow in func by 0.028 ns (`flow_liberty_revision`): `est_valid` to
  `u_response_builder.mid_data[54]` (-0.028 ns), whose enable runs 2.2 ns through seven buffers from the estimate
  port to the register beside the sample buffers, and the header's slot compare into the sample writer's chip count
  (-0.001 ns). R7's ECO stage repaired to 0 ns on its own extraction, which read 0.075 ns better than the sign-off
  command's. Trial E6 reran that stage on R7's routed database with a setup margin of 0.1 ns: on the sign-off
  parasitics setup is +0.281 ns on 0.1.3 and +0.081 ns on 0.1.4, and the timing script meets both revisions. A full
  sign-off run on E6's database passed 28 checks, DRC and LVS among them, and failed only `rebuilt`, which was not
  built, and `record`, which that checkout compared with R5's record (run record "Full pass R7 (release 1.3)",
  section Trial E6). The margin is on main from commit c84b3e2, but no release
  run has built it from an empty build folder, so the row stays open.
- The SRAM lead is 1.908 ns at slow, above the planned 1.1 ns (figures table); SRAM input hold and setup are met.
- The midamble case meets its 1-LSB bound only in the first decided block of each field.
- Mutants 2, 13, 29 and 108 survive the bench. 2 and 108 change no output in any reachable state and 29 changes only
  a value that no later result keeps, each reasoned from the RTL or the program with no formal proof; 13 changes only
  a macro's read enable during writes. Hand-made copies of each fail a unit test, which the mutants check does not
  run.
- The design is about twice its planned cell count (specification, section Size).

These rows are the project's own and do not name a check of the sign-off command, so its verdict on R7 is PASS with
them open.

Weaknesses noticed and not changed:

- The ECO stage loses setup in each round when it reroutes, about 0.2 ns in R6 and 0.05 to 0.10 ns in R7, and far
  more in some first rounds: R5 lost 1.3 ns and trial R8 2.5 ns. In R5 the cause was a resized cell legalized across the band gap. The changes of
  the ECO trials, which fixed R5's first round but ended worse on R6's database, are kept as
  `runs/eco-trials-1.3.patch`, a diff against commit 110a223 to apply with `git apply` at that commit; they are
  outside the flow and CI.
- Trial R8 (commit 5261140, not on main) took the scheduler's `stop_fill` from the header side alone, since commit
  9c6bf16 added a select level to the path into the sample writer that can never stop it. R8 was stopped in its ECO
  stage after R7 passed (run record "Full pass R7 (release 1.3)", section Trial R8); the change is kept as
  `runs/stop-fill-r8.patch`, a diff against commit bab6b56 to apply with `git apply` at that commit, outside the flow
  and CI.
- The incremental global route of the ECO stage writes its congestion report to files with garbled names in the
  checkout's top folder, not to `reports/eco_congestion.rpt`.
- The clock-tree stage's step for registers on port paths judges placement estimates, and its regrouping widened the
  spread in R7 (0.398 to 0.606 ns), so the tree stayed as built; the global-route step then read 0.430 ns and changed
  nothing.
- The floorplan stage adds one tie cell per tied pin (10,786 in R6), and the clock trees add 783 dummy loads in R7.
- The lock check is not applicable in a clone outside the project folder, where R7 ran; `signoff run --only lock` in the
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
(run R7), and the record check compares later runs with it.

## Documents

- `doc/specification.rst`: the specification, with the detection algorithm, job program, floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: the integration guide for the chip top
- `runs/`: the table of runs and the records of runs that decided something
