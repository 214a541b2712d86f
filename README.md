# Sinope-XCOR

Sinope-XCOR is the two-channel differential-Doppler burst cross-correlator of a
LEO satellite positioning receiver. It captures a burst of 2,048 sample pairs,
transforms channel A once, and for each hypothesis of a programmed Doppler grid
rotates channel B with a second-order NCO, transforms it in four 512-point
blocks, multiplies by the conjugate A spectra, accumulates coherently,
transforms back and reports the correlation peak and its leading edge. It is a
flat block in IHP SG13G2 at 118 MHz with eight SRAM macros, controlled through
an AHB-Lite slave with one interrupt.

![Placed layout, run 10](doc/layout.png)

The picture is the placed layout of run 10 (made by `make image`): the burst
store tower on the west edge, the FFT and accumulator tower on the east edge,
and the logic between them.

## Targets and results

The design is not signed off. It has been taken through placement; clock
tree, routing and the full sign-off run come next. Figures are from commit
`cc624c6` unless stated, at the slow corner (1.08 V, 125 C) with 5% OCV and
3% setup uncertainty, and use ideal clocks before the clock tree.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) | placed WNS -0.142 ns, TNS -0.426 ns | run 10 |
| Hypothesis | at most 16,000 cycles | 13,904 cycles | bench run `workload` |
| 32-point grid | 590,000 cycles (5 ms) | 11,515 + 32 x 13,904 = 456,443 cycles (3.87 ms) | bench run `workload` |
| Standard cells | about 32,000 | 41,282 logic cells at `FFT_WIDTH` 14 (open) | run 08 |
| Starting utilization | 56%, 1.5:1, wider than tall | 55.8%, 2,177 x 1,452 um core | run 10 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by `scripts/check_floorplan.py` | run 10 |
| Hold, fast corner | met | not yet measured (needs the clock tree) | open |
| Static IR drop | 3% per rail | not yet measured | open |
| Full scan, 25 MHz shift | eight chains | scan flops mapped, chains not stitched | open |
| DRC, LVS, antennas | clean | not yet run | open |
| Early exit (revision B) | ECO of at most 200 cells | not started | open |

Hold at placement reads -0.642 ns, all at macro inputs, which the early macro
clock of the clock tree stage is to remove.

## Closed and open

Closed: specification and review table (`doc/`), reference model (`model/`),
full RTL with every unit, the self-checking testbench (eight runs, all pass on
the RTL and on the synthesized and placed netlists), mutant bars (29 of 30
overall, 16 of 20 in control logic), coverage of 99.1% of lines and 96.6% of
branches, issue and hold trace equal to the model in every bench run,
constraints for the `func` and `shift` modes, and the flow through placement
with the floorplan check and the early sign-off run. `doc/verification.rst`
lists the checks, the surviving mutants and the known weaknesses.

Open: the cell count (listed in `signoff/pending`), scan stitching, clock tree,
routing, GDS, the full sign-off run in both modes, and revision B.

## Test

The landing checks run with

```
make ci
```

which runs the mutant check with the testbench (`make mutants`), the trace
comparison (`make trace`), the unit benches (`make unit`), the flow through
placement with its checks (`make flow`) and the early sign-off run
(`make early`), and ends with a line `ci: N passed, N failed`. `.ci/run` calls
it. The flow alone is `make synth floorplan pdn place`; each stage keeps its
database in `build/xcor/` and is redone only when the content of its inputs
changes.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6) | the project's sign-off command; only its SIGNOFF PASS signs the design off |
| Yosys 0.69 with `read_slang` | synthesis |
| OpenROAD 26Q2 | floorplan, power grid, placement, timing |
| Verilator 5.046 | testbench, unit benches, trace |
| Icarus Verilog 13 | unit benches |
| Python 3.11 with NumPy | reference model, case generator, scripts |
| IHP SG13G2 PDK 0.3.0 in `$PDK_ROOT` | cells, SRAM macros, technology |
| ImageMagick `convert` | the README picture (`make image` only) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the macros, clock gates and synchronizers |
| `model/` | Python reference model, bit-accurate, cycle-accurate for FFT issue and hold |
| `tb/` | top-level testbench and the trace monitor |
| `tests/cases/` | generated stimulus and expected results, with `gen_cases.py` |
| `tests/unit/` | unit benches against the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | floorplan and scan check, trace comparison |
| `doc/` | specification, interface, microarchitecture, review table, integration notes |
| `runs/` | run table and records |
