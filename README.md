# Suleja-JD

Suleja-JD is the joint detector of a TD-SCDMA handset modem: a blockwise decision-feedback equalizer that turns one
timeslot of two-antenna chip samples and the channel estimates of up to 16 codes into soft symbols. It is one flat
block, `suleja_jd`, with ten single-port SRAM macros, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run` calls it) |
| `make bench` | `signoff run signoff/suleja_jd.toml --only lock,design,bench` |
| `make unit` | Unit tests of the RTL units |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | The physical flow, stage by stage, into `build/suleja_jd/` |
| `make early` | `signoff run --early` on the placed database |

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), Yosys 0.69 with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a scratch folder before long runs.

## Documents

- `doc/specification.rst`: the specification, with the detection algorithm, job program, floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the table of runs and the records of runs that decided something
