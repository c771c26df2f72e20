# Suleja-JD

Suleja-JD is the joint detector of a TD-SCDMA handset modem: a blockwise decision-feedback equalizer that turns one
timeslot of two-antenna chip samples and the channel estimates of up to 16 codes into soft symbols. It is one flat
block, `suleja_jd`, with ten single-port SRAM macros, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz.

![Placed layout, run P4](runs/place-p4.png)

The picture is the placed design of run P4 (commit 08bdf3a): the west column holds the sample, response and
generator memories, the east column the feedback-tap and feedforward-tap memories, and the logic fills the centre
band and the channels between macros.

## Targets and results

Figures come from commit 08bdf3a unless a row says otherwise. "Bench" is `signoff run signoff/suleja_jd.toml --only
lock,design,bench`, "mutants" is `--only mutants`, and P4 is a placement run in the table of runs.

| Target | Required | Measured | Source |
|---|---|---|---|
| core_clk | 8.70 ns (115 MHz) | placed WNS -0.134 ns, TNS -0.29 ns at slow, func, ideal clocks | run P4 |
| Placed slack for this stage | no worse than -0.44 ns | -0.134 ns | run P4 |
| Full-load slot, four lanes | at most 30,000 cycles | 29,734 cycles (`bench_slot_cycles`) | bench, workload run |
| Decision loop | at most 5 cycles | 3 cycles | `tests/unit/jd_feedback/run.sh` |
| Bench runs | all pass | 12 of 12 | bench |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | mutants |
| Starting utilization | 52% | 52.1% at floorplan, 57.4% placed | run P4 |
| Aspect ratio | about 1.6 | 1.60 (core 2,615.5 by 1,636.7 um) | run P4 |
| Cells | planned 32,000 | about 65,000 logic cells (70,160 with buffers) at synthesis | run P4 |
| Cells outside the approved list | zero in the routed netlist | zero in the synthesized netlist; not routed yet | run P4 |
| Setup and hold at slow and fast, every mode | no violation | not run (no clock tree yet) | |
| Static IR drop | within 2% per rail | not run | |
| DRC and LVS | clean | not run | |
| Scan | eight balanced chains | 8,954 scan flip-flops in place, chains not stitched | run P4 |
| Early sign-off on the placed database | sdc, constrained, exceptions pass | 23 of 23, 19 of 19, 3 of 3 | `make early` on P4 |

## Status

The design is not signed off. The specification, interface, review table, reference model and vectors, the full RTL
with all ten macros, the self-checking bench and both SDCs are in place, and the flow takes the full design through
detailed placement on the designed floorplan. CI (`make ci`, called by `.ci/run`) runs the bench, the mutant check,
the unit tests, the flow through placement with its floorplan and scan check, and the early sign-off run.

Open, with their figures in `signoff/pending`:

- A trial global route overflows 3,572 times, mostly over the east macro column (run record "Global route trial after placement").
- The 16-code two-path slot has 37 wrong decision components at two Schur steps, which the cycle budget allows.
- The midamble case meets its 1-LSB bound only in the first decided block of each field.
- Scan chains are not stitched, and clock tree, routing, hold, power, IR drop, DRC and LVS have not run.
- The design is about twice its planned cell count (specification, section Size), and RTL freeze is not declared.

The job table `rtl/jd_job_table.sv` is the one generated RTL file: `model/make_job_table.py` writes it from the
reference model's job program, and `make cases` checks that it is current. The reference model needs Python 3 with NumPy, which this machine provides. Icarus Verilog cannot read the kit's full
cell library, so unit tests that run in Icarus copy the clock gate cell's model into `build/` at run time.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run` calls it) |
| `make bench` | `signoff run signoff/suleja_jd.toml --only lock,design,bench` |
| `make unit` | Unit tests of the RTL units |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | The physical flow, stage by stage, into `build/suleja_jd/` |
| `make flow-check` | The floorplan and scan target check on the placed database |
| `make picture` | The layout picture of the placed database |
| `make mutants` | `signoff run signoff/suleja_jd.toml --only mutants` |
| `make early` | `signoff run --early` on the placed database |

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a scratch folder before long runs.

## Documents

- `doc/specification.rst`: the specification, with the detection algorithm, job program, floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the table of runs and the records of runs that decided something
