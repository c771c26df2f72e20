# Suleja-JD

Suleja-JD is the joint detector of a TD-SCDMA handset modem: a blockwise decision-feedback equalizer that turns one
timeslot of two-antenna chip samples and the channel estimates of up to 16 codes into soft symbols. It is one flat
block, `suleja_jd`, with ten single-port SRAM macros, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz.

![Routed layout, run F8](runs/final-f8.png)

The picture is the routed and filled layout of run F8, the release run: the west column holds the sample, response
and generator memories, the east column the feedback-tap and feedforward-tap memories. The logic fills the centre
band and the channels along the macros' pin edges, and fill cells cover the remaining rows.

## Release 1.1

Release 1.1 is tag v1.1, and it is signed off. Its RTL, constraints and flow are those of commit f9da876; the tagged
commit adds the pending list without the slack and clocks rows that run F8 closed, `runs/signoff.csv` recorded by
F8, and these documents. Run F8 built the design from a clean checkout (`make place` on commit 60d6edd, then `make
final` on f9da876, whose only change is the clock-tree stage's script, so the earlier stages did not run again), and
`make signoff SIGNOFF_FLAGS=--record` on its database, with the release's pending list, ended in **SIGNOFF PASS**.
The hand-off views were built from that database by `make views`, and `make check-views` passed on them. Release
1.0 (commit 3b33d9e, run F7) was not signed off.

## Targets and results

Figures come from run F8 on commit f9da876, measured by `make signoff SIGNOFF_FLAGS=--record` on its routed database
(run record "Full pass F8 (release 1.1)"), unless a row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| core_clk | 8.70 ns (115 MHz) | setup WNS +0.187 ns at slow in func, +1.244 ns at typical, +1.831 ns at fast; shift met (+2.584 ns at slow) | F8, `slack` |
| Hold, every mode and corner | no violation | met; least +0.111 ns at fast in func and in shift | F8, `slack` |
| Port skew and clock slew | within the command's limits | clock slew 134 ps at typical (limit 150 ps); port skew 0.359 ns at slow (limit 0.5 ns); register skew 0.749 ns | F8, `clocks` |
| Slew, capacitance, fanout | within Liberty's limits | no miss at any corner in either mode | F8, `electrical` |
| Full-load slot, four lanes | at most 30,000 cycles | 29,734 cycles (`bench_slot_cycles`) | F8, `bench` |
| Decision loop | at most 5 cycles | 3 cycles at all 42 block boundaries | F8, `make own-loop` |
| Bench runs | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and routed netlists | F8, `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.04% of lines, 98.64% of branches | F8, `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | F8, `mutants` |
| RTL against the routed netlist | equivalent | pass | F8, `rtl` |
| Synthesized against routed netlist | equivalent | pass (6 of 6) | F8, `equiv` |
| Starting utilization | 52% | 52.0% at freeze (core 2,599.68 by 1,629.18 um), 61.6% routed with fill excluded | F8 |
| Die area | at most 4,320,400 um2 | 4,320,324 um2 (2,619.68 by 1,649.18 um) | F8, `goals` |
| Cells | planned 32,000 | 69,043 at synthesis, about twice the plan (specification, section Size); 89,227 routed | F8, `size` |
| Cells outside the approved list | zero in the routed netlist | zero in the routed netlist and database | F8, `make own-cells` |
| Global route | no overflow | 0 on every layer | F8 |
| Routing | no violation | pass, 0 router violations | F8, `routing` |
| Antennas | no violation | pass | F8, `antenna` |
| Power | reported | 77.86 mW at typical over the workload, 30.18 mW of it in the clock network | F8, `power` |
| Static IR drop | within 2% per rail | 0.147% (1.76 mV) on the worse rail, fed over the TopMetal2 pin straps | F8, `ir` |
| DRC | clean | 0 violations; density not checked by the command | F8, `drc` |
| LVS | clean | pass | F8, `lvs` |
| Crossings and structure | pass | 11 of 11 and 7 of 7 | F8 |
| Generated files | equal to a fresh build | job table and 40 case files, 41 of 41 | F8, `rebuilt` |
| SRAM clock lead | about 1.1 ns at slow | 1.643 ns at slow on the sign-off extraction (SRAM pins 0.486 to 1.117 ns against 2.525 ns mean register), 0.706 ns at fast; SRAM input hold +0.383 ns at slow, +0.124 ns at fast | F8, `make own-clock-tree` |
| Clock trees | within the fanout limit | no clock net over 8 loads; core_clk registers 2.157 to 2.951 ns at slow, apb_clk 2.278 to 2.341 ns | F8, `make own-clock-tree` |
| Scan | eight balanced chains | 8 chains of 1,149 to 1,150 flip-flops; the shift simulation passes on the routed netlist | F8, `make scan-sim` |
| Hand-off views | checked against the database | `make check-views` passes: abstract, copies, and models at three corners within 0.08 ns of the block (largest -0.048 ns) | F8, `make check-views` |

## Status

The design is signed off at release 1.1 (run F8). RTL freeze is declared at commit 0b267f0, with the core of
2,599.68 by 1,629.18 um and the die of 2,619.68 by 1,649.18 um (4,320,324 um2) that 52% utilization gave on that
netlist; the flow keeps this outline (`frozen_core` in the block's setup), and the locked limits hold it as the
`die_area_um2` goal. RTL changes after freeze need a reason from a report, a review finding or a failing test: commit
98f38f5 gives the lane array's segment reads a defined value at the unused index 3, commit 60d6edd takes the
floor comparison of the reciprocal square root off its seed path after run F7 missed setup there, and this change
builds the lane accumulators from prefix adders that synthesis keeps, because lane 3's accumulator was the flow's
worst path after routing in run F8 (run record "Full pass F8 (release 1.1)", section The lane accumulator).

Closed in run F8, since run F7:

- Setup: +0.187 ns at slow (F7: -0.114 ns on 7 endpoints in the reciprocal square root's seed logic). The unit now
  normalizes its input and the floor side by side and chooses after the comparison (commit 60d6edd, proven
  equivalent to the previous RTL).
- Hold in mode shift: +0.111 ns at fast (F7: -0.012 ns on the APB set-up transfer). The clock-tree and ECO stages
  time the crossings' hold as mode shift does (commit 60d6edd).
- Clock slew: 134 ps at typical (F7: 273 ps at `u_gen1.read_capture`, 760 um from its tree buffer). Register clock
  pins over 500 um from their driver get a buffer half way (commit f9da876).

Closed in runs F6 and F7 and still closed: electrical (no slew, capacitance or fanout miss), clock nets within the
fanout limit, port skew, global-route overflow 0, router violations 0, DRC 0, LVS, antennas and the rtl check.

Open, with their figures in `signoff/pending` (none of them is a check of the sign-off command):

- The SRAM lead is above the planned 1.1 ns at slow (figures table); SRAM input hold and setup are met.
- The flow times with the kit's standard-cell Liberty (0.1.4) and the sign-off command with the flow platform's copy
  (0.1.3); eleven cells differ, and the flow read F8's worst setup path 0.29 ns worse than sign-off (-0.107 against
  +0.187 ns).
- The 16-code two-path slot has 37 wrong decision components at two Schur steps. Three steps decide it without error
  and would cost about 1,800 cycles a slot (specification, section Step count of the two-path slot).
- The midamble case meets its 1-LSB bound only in the first decided block of each field.
- Mutants 2, 12 and 104 survive the bench, since they change no port in any reachable state (2, 104) or only a
  macro's read enable (12). Each fails a unit test, which the mutants check does not run.
- The design is about twice its planned cell count (specification, section Size).

Weaknesses noticed and not changed in this release:

- The lane accumulators' parallel-prefix adder comes out of synthesis as a ripple of about 42 `sg13g2_nand2b_2`.
  After routing, lane 3's accumulator was the flow's worst path (-0.10 ns on the flow's Liberty) and it meets sign-off
  by the Liberty difference above. Branch `lane-prefix-adders` keeps the prefix network (accumulator arrival 4.03
  instead of 6.90 ns on the synthesized netlist with no wires, +1.9% area, trial S6); it is not released.
- The write-data select of the response bank (`u_lane_array.wd_upper_sel` to `u_rsp.macro_wdata`) crosses W2 on a
  long wire. It is the worst path after placement (-1.415 ns) and at sign-off (+0.187 ns), where one
  `sg13g2_o21ai_1` of the select mux drives 161 fF with 1.93 ns of delay.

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
| `make own-loop`, `make clock-tree` | Decision-loop length, and the clock-tree and SRAM hold report on the tree |
| `make picture` | The layout picture of the placed database |

Each stage of the flow keeps a stamp with the hashes of its inputs and reruns only when one of them changes. The
block's setup file is an input of every stage, so a change to any setting reruns the flow from synthesis.

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a scratch folder before long runs. `runs/signoff.csv` is written by `signoff run --record`
(run F8), and the record check compares later runs with it.

## Documents

- `doc/specification.rst`: the specification, with the detection algorithm, job program, floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: the integration guide for the chip top
- `runs/`: the table of runs and the records of runs that decided something
