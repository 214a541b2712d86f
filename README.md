# Sinope-XCOR

Sinope-XCOR is the two-channel differential-Doppler burst cross-correlator of a
LEO satellite positioning receiver. It captures a burst of 2,048 sample pairs,
transforms channel A once, and for each hypothesis of a programmed Doppler grid
rotates channel B with a second-order NCO, transforms it in four 512-point
blocks, multiplies by the conjugate A spectra, accumulates coherently,
transforms back and reports the correlation peak and its leading edge. It is a
flat block in IHP SG13G2 at 118 MHz with eight SRAM macros, controlled through
an AHB-Lite slave with one interrupt.

![Routed layout, run 17](doc/layout.png)

The picture is the routed layout of run 17 (made by `make image`): the burst
store tower on the west edge, the FFT and accumulator tower on the east edge,
and the logic between them. Fill cells and the supply grid are hidden.

## Targets and results

The design is not signed off. Run 17 is routed to GDS, and the sign-off
command was run on it in both modes (`runs/r17_signoff.txt`). Of its 34
checks, 26 pass, 5 are not applicable, and `slack`, `electrical` and
`antenna` fail: setup at the slow corner, a few slew and capacitance limits
and three antenna ratios. Every miss stands in `signoff/pending` with its figure.
Figures are from run 17, built with the flow of this commit, at the slow
corner (1.08 V, 125 C) with 5% OCV unless stated.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 118 MHz (8.474 ns) | WNS -0.681 ns, 91 of 9,996 endpoints (open) | sign-off `slack` |
| Hold, slow and fast | met | met in both modes at every corner | sign-off `slack` |
| Sample and AHB budgets | 10 ns in, 11 ns in and out | met, port registers within the skew limit | sign-off `sdc`, `clocks` |
| Hypothesis | at most 16,000 cycles | 13,904 cycles | bench run `workload` |
| 32-point grid | 590,000 cycles (5 ms) | 11,517 + 32 x 13,904 = 456,445 cycles (3.87 ms) | bench run `workload` |
| Standard cells | about 32,000 | 41,346 logic cells at `FFT_WIDTH` 14 (open) | synthesis |
| Starting utilization | 56%, 1.5:1, wider than tall | 55.8% at synthesis, 2,183.0 x 1,455.3 um core; 59.7% routed | run 17 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met, 0 router violations | sign-off `routing` |
| Macro clock lead | about 0.7 ns at the slow corner | 0.60 to 0.89 ns, `u_bs0` 1.13 ns (open) | `make clock-report` |
| Static IR drop | 3% per rail, fed at TopMetal2 crossings | 0.06% (0.77 mV) at 35.0 mW of the workload run | sign-off `power`, `ir` |
| Slew, capacitance, fanout | Liberty limits | 5 pins over slew, 40 over capacitance at the slow corner (open) | sign-off `electrical` |
| Full scan, 25 MHz shift | eight chains | 6 x 682 or 683, 467 and 107 flops, shift simulation passes | `make scan-sim` |
| DRC, LVS, antennas | clean | DRC (862 rules of the kit) and LVS clean; 3 nets over the antenna ratio (open) | sign-off `drc`, `lvs`, `antenna` |
| Resets of one domain | no asynchronous change in a running domain | no flop cleared by another domain's reset | `make reset-domains` |
| Early exit (revision B) | ECO of at most 200 cells | not started | open |

## RTL freeze

The RTL was frozen at commit `740e53d`. It was changed after the freeze for
the four cases of the second design review (`doc/design_review.rst`, DR-15
to DR-17): the reset flags that let a running domain see another domain's
reset only on its own edges, the bus-facing flops reset by `hresetn` so that
a transfer in the first cycle after the reset is recorded, and the burst
store rules that keep an unsearched burst. Each change came with a directed
test that failed on the frozen RTL. The RTL now has 41,346 logic cells after
synthesis and 4,667 scan flops at `FFT_WIDTH` 14, which give a core of
2,183.0 x 1,455.3 um and a die of 2,206.1 x 1,478.0 um. Later RTL changes
need a reason from a report, a review finding or a failing test.

## Closed and open

Closed: specification and review tables (`doc/`), reference model (`model/`,
including the burst store owner), full RTL, the self-checking testbench (nine
runs, all pass on the RTL and on the synthesized and routed netlists),
coverage of 98.9% of lines and 96.8% of branches, mutant bars, the issue and
hold trace equal to the model in every bench run, constraints for the `func`
and `shift` modes, the flow from synthesis to GDS with scan stitching, clock
trees with the early macro branch, two-corner repair, routing, antenna
repair and fill, the hand-off views, and the project's own checks.
`doc/verification.rst` lists the checks, the surviving mutants and the known
weaknesses.

Open, with figures in `signoff/pending`: setup at the slow corner, a few
slew and capacitance limits, three antenna ratios, the lead of `u_bs0`'s
clock, the cell count, and revision B. The timing ECO stage (`make fix`)
does not yet converge and is left out of the chain (`runs/r13_routed.rst`).

## Test

The landing checks run with

```
make ci
```

which runs the testbench, coverage and mutant checks (`make verify`), the
four-state reset check (`make reset-check`), the reset-domain check of the
synthesized netlist (`make reset-domains`), the trace comparison
(`make trace`), the unit benches (`make unit`), the flow through placement
with its checks (`make flow`) and the early sign-off run (`make early`), and
ends with a line `ci: N passed, N failed`. `.ci/run` calls it.

The full run is

```
make signoff
```

which builds every stage from synthesis to GDS (`synth floorplan pdn place
cts grt route final gds`), runs `signoff run signoff/xcor.toml` on it, and
then the project's own checks: the scan shift simulation, the four-state
reset check, the reset-domain check, the clock tree report at every corner
and the trace comparison. Run 17 took about 25 minutes from synthesis to the
clock tree, 35 minutes of global routing and repair, 50 minutes of detailed
routing and about 75 minutes of sign-off (most of it the DRC deck), on 6 to
12 threads. Each stage keeps its database in
`build/xcor/` and is redone only when the content of its inputs or of its
own settings changes.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6) | the project's sign-off command; only its SIGNOFF PASS signs the design off |
| Yosys 0.69 with `read_slang` | synthesis |
| OpenROAD 26Q2 | floorplan, power grid, placement, scan stitching, clock tree, routing, views |
| KLayout 0.30 (Python module in `$PYTHON_EXE`) | GDS stream-out |
| Verilator 5.046 | testbench, unit benches, trace |
| Icarus Verilog 13 | unit benches, four-state reset check, scan shift simulation |
| Python 3.11 with NumPy | reference model, case generator, scripts |
| IHP SG13G2 PDK 0.3.0 in `$PDK_ROOT` | cells, SRAM macros, technology |
| OpenROAD flow scripts in `$FLOW_HOME` | the platform's RC settings and extraction rules, read where they lie |
| ImageMagick `convert` | the README picture (`make image` only) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the macros, clock gates and synchronizers |
| `model/` | Python reference model, bit-accurate, cycle-accurate for FFT issue and hold |
| `tb/` | top-level testbench and the trace monitor |
| `tests/cases/` | generated stimulus and expected results, with `gen_cases.py` |
| `tests/unit/`, `tests/reset/`, `tests/scan/` | unit benches, the four-state reset bench, the scan shift bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `scripts/` | floorplan and scan check, clock report, scan and reset checks, trace comparison, feed points |
| `doc/` | specification, interface, microarchitecture, review table, integration notes |
| `runs/` | run table and records |
