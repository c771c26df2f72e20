# Suleja-JD

Suleja-JD is the joint detector of a TD-SCDMA handset modem: a blockwise decision-feedback equalizer that turns one
timeslot of two-antenna chip samples and the channel estimates of up to 16 codes into soft symbols. It is one flat
block, `suleja_jd`, with ten single-port SRAM macros, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz.

![Routed layout, run R1](runs/final-r1.png)

The picture is the routed and filled layout of run R1: the west column holds the sample, response and generator
memories, the east column the feedback-tap and feedforward-tap memories. The logic fills the centre band and the
channels along the macros' pin edges, and fill cells cover the remaining rows.

## Releases

Release 1.1 is commit 21f6989 (RTL, constraints and flow of commit f9da876), signed off by run F8 with **SIGNOFF
PASS**. It is still the signed-off release.

Release 1.2 is not signed off yet. Its run R1 built commit b5ecd26 from a clean checkout with an empty build folder
(`make signoff SIGNOFF_FLAGS=--record`) and ended in **SIGNOFF FAIL**: 27 checks passed and two failed on one pin each
(clocks and electrical, below). Every project script passed, the new timing script among them, which shows setup and
hold met in both modes at every corner on both Liberty revisions. Commits f702c12 and d55b09d change the ECO stage to repair both
pins. The first run of that stage on R1's routed database buffered every register clock pin, since f702c12 compared
slews in the wrong unit, and was stopped; d55b09d corrects it and is not yet run to sign-off. Release 1.0 (commit 3b33d9e, run F7) was not signed off.

## Targets and results

Figures come from run R1 on commit b5ecd26, measured by `make signoff SIGNOFF_FLAGS=--record` on its routed database
(run record "Full pass R1"), unless a row says otherwise. Timing on Liberty revision 0.1.4 comes from the project's
`make own-timing-revisions`, which times the block on the sign-off command's parasitics. The sign-off command itself
reads revision 0.1.3.

| Target | Required | Measured | Source |
|---|---|---|---|
| core_clk, revision 0.1.3 | 8.70 ns (115 MHz) | setup WNS +0.104 ns at slow in func, +1.311 ns at typical, +1.900 ns at fast; shift +2.142, +4.614, +6.027 ns | R1, `slack` |
| core_clk, revision 0.1.4 | 8.70 ns (115 MHz) | setup WNS +0.010 ns at slow in func, +1.242 ns at typical, +1.823 ns at fast; shift +2.079, +4.569, +5.988 ns | R1, `make own-timing-revisions` |
| Hold, revision 0.1.3 | no violation | func and shift +0.332 ns at slow, +0.209 ns at typical, +0.107 ns at fast | R1, `slack` |
| Hold, revision 0.1.4 | no violation | func and shift +0.287 ns at slow, +0.174 ns at typical, +0.094 ns at fast | R1, `make own-timing-revisions` |
| Data transitions | at most 1.0 ns at slow (specification, section Data transitions) | worst 0.998 ns on 0.1.3 and 0.999 ns on 0.1.4, no data pin over | R1, `make own-timing-revisions` |
| Port skew and clock slew | within the command's limits | **clock slew 190.5 ps at typical at one register (limit 150 ps), fails**; port skew 0.252 ns (limit 0.5 ns); register skew 0.678 ns | R1, `clocks` |
| Slew, capacitance, fanout | within Liberty's and the constraints' limits | **`u_fb2.u_macro/A_DOUT[34]` 64.57 fF at slow against 64 fF, fails**; no other miss | R1, `electrical` |
| Full-load slot, four lanes | at most 30,000 cycles | 29,734 cycles (`bench_slot_cycles`) | R1, `bench` |
| Decision loop | at most 5 cycles | 3 cycles at all 42 block boundaries | R1, `make own-loop` |
| Bench runs | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and routed netlists | R1, `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.03% of lines, 98.64% of branches | R1, `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | R1, `mutants` |
| RTL against the routed netlist | equivalent | pass | R1, `rtl` |
| Synthesized against routed netlist | equivalent | pass (6 of 6) | R1, `equiv` |
| Starting utilization | 52% | 52.0% at freeze (core 2,599.68 by 1,629.18 um); 51.9% on R1's synthesized netlist (`make flow-check`), 62.4% routed with fill excluded | R1 |
| Die area | at most 4,320,400 um2 | 4,320,324 um2 (2,619.68 by 1,649.18 um) | R1, `goals` |
| Cells | planned 32,000 | 65,355 at synthesis, without ABC's buffers, which the floorplan stage removes (specification, section Size); 91,178 routed | R1, `size` |
| Cells outside the approved list | zero in the routed netlist | zero in the routed netlist and database; the approved list holds 61 cells | R1, `make own-cells` |
| Global route | no overflow | 0 on every layer | R1 |
| Routing | no violation | pass, 0 router violations | R1, `routing` |
| Antennas | no violation | pass | R1, `antenna` |
| Power | reported | 78.15 mW at typical over the workload, 29.68 mW of it in the clock network | R1, `power` |
| Static IR drop | within 2% per rail | 0.119% (1.43 mV) on the worse rail, fed over the TopMetal2 pin straps | R1, `ir` |
| DRC | clean | 0 violations; density not checked by the command | R1, `drc` |
| LVS | clean | pass | R1, `lvs` |
| Crossings and structure | pass | 11 of 11 and 7 of 7 | R1 |
| Generated files | equal to a fresh build | job table and 40 case files, 41 of 41 | R1, `rebuilt` |
| SRAM clock lead | about 1.1 ns at slow | 1.885 ns at slow on the sign-off extraction (SRAM pins 0.496 to 1.171 ns against 2.776 ns mean register), 0.813 ns at fast; SRAM address hold at least +0.692 ns at slow | R1, `make own-clock-tree` |
| Clock trees | within the fanout limit | no clock net over 8 loads; core_clk registers 2.500 to 3.225 ns at slow, apb_clk 2.466 to 2.546 ns | R1, `make own-clock-tree` |
| Scan | eight balanced chains | 8 chains of 1,149 to 1,150 flip-flops; the shift simulation passes on the routed netlist | R1, `make scan-sim` |
| Hand-off views | checked against the database | `make check-views` passes: abstract, copies, and models at three corners within 0.08 ns of the block (largest -0.048 ns); not built from R1 | F8, `make check-views` |

## Status

The signed-off release is 1.1 (run F8). RTL freeze is declared at commit 0b267f0, with the core of 2,599.68 by
1,629.18 um and the die of 2,619.68 by 1,649.18 um (4,320,324 um2) that 52% utilization gave on that netlist; the flow
keeps this outline (`frozen_core` in the block's setup), and the locked limits hold it as the `die_area_um2` goal. RTL
changes after freeze need a reason from a report, a review finding or a failing test: commit 98f38f5 gives the lane
array's segment reads a defined value at the unused index 3, commit 60d6edd takes the floor comparison of the
reciprocal square root off its seed path after run F7 missed setup there, and commit 2958058 builds the lane
accumulators from prefix adders that synthesis keeps, because lane 3's accumulator was the flow's worst path after
the ECO stage in run F8 (run record "Full pass F8 (release 1.1)", section The lane accumulator).

Closed in run R1, since run F8:

- Timing on both Liberty revisions. Every timing stage of the flow reads each corner on 0.1.4 and 0.1.3 and repairs to
  the worse, and `make own-timing-revisions` shows setup and hold met in both modes at every corner on both (F8: -0.107
  ns at slow on 0.1.4). The pending row `flow_liberty_revision` is removed.
- Data transitions at most 1.0 ns at slow (F8: 2,285 pins over it, up to 2.45 ns), set in both modes' constraints.
- The response bank's write-data select, in part. The global placer had spilled 19 of its 64 selects into W1, on the
  far side of two macros from their registers in W2. After global placement such logic is now moved to its loads'
  channel (run record "Placement and clock-tree trials for release 1.2"), which left one select there in trial PL7.
  R1's worst setup path at sign-off on 0.1.3 still runs from `u_lane_array.wd_upper_sel[2]` to
  `u_rsp.macro_wdata[15]` (+0.104 ns); where its cells stand in R1 was not read.
- The approved list follows the qualification's five rules exactly (61 cells), and the block's own choice to leave
  `sg13g2_lgcp_1` unused stands in its don't-use list with its reason.

Open, with their figures in `signoff/pending`:

- clocks: one register clock pin, `u_sample_writer.wr_wdata[62]`, slews 190.5 ps at typical against 150 ps. It hangs
  312 um from a level-six tree buffer. Commits f702c12 and d55b09d buffer such pins in the ECO stage and are not yet
  run to sign-off.
- electrical: `u_fb2.u_macro/A_DOUT[34]` loads 64.57 fF at slow against the macro's 64 fF. The ECO stage's own
  extraction read it within the limit. Commit f702c12 repairs capacitance to 5% under each limit and is not yet run
  to sign-off.
- The SRAM lead is above the planned 1.1 ns at slow (figures table); SRAM input hold and setup are met.
- The 16-code two-path slot has 37 wrong decision components at two Schur steps. Three steps decide it without error
  and would cost about 1,800 cycles a slot (specification, section Step count of the two-path slot).
- The midamble case meets its 1-LSB bound only in the first decided block of each field.
- Mutants 2, 13 and 104 survive the bench, since they change no port in any reachable state (2, 104) or only a
  macro's read enable (13). Each fails a unit test, which the mutants check does not run.
- The design is about twice its planned cell count (specification, section Size).

Weaknesses noticed and not changed:

- The clock-tree stage's step for registers on port paths has not yet changed a tree: in R1 its buffers widened the
  estimated spread (0.324 to 0.384 ns), so it kept the tree as built, and sign-off read a port skew of 0.252 ns.
- One of the response bank's selects stayed in W1 after the placement step in R1's placement trial PL7.
- R1's setup margin on revision 0.1.4 is +0.010 ns at slow, and its worst data transition is 0.999 ns.
- The hand-off views were not built from R1.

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

Each stage of the flow keeps a stamp with the hashes of its inputs and reruns only when one of them changes. The
block's setup file is an input of every stage, so a change to any setting reruns the flow from synthesis.

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts' IHP
platform at `$FLOW_HOME` (for its standard-cell Liberty, revision 0.1.3), Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a scratch folder before long runs. `runs/signoff.csv` is written by `signoff run --record`
(run R1), and the record check compares later runs with it.

## Documents

- `doc/specification.rst`: the specification, with the detection algorithm, job program, floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: the integration guide for the chip top
- `runs/`: the table of runs and the records of runs that decided something
