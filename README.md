# Sinope-XCOR

Sinope-XCOR is the two-channel differential-Doppler burst cross-correlator of a
LEO satellite positioning receiver. It captures a burst of 2,048 sample pairs,
transforms channel A once, and for each hypothesis of a programmed Doppler grid
rotates channel B with a second-order NCO, transforms it in four 512-point
blocks, multiplies by the conjugate A spectra, accumulates coherently,
transforms back and reports the correlation peak and its leading edge. It is a
flat block in IHP SG13G2 at 118 MHz with eight SRAM macros, controlled through
an AHB-Lite slave with one interrupt. Revision A is the block as frozen.
Revision B adds early exit as a functional ECO on revision A's layout.

![Routed layout, run 20](doc/layout.png)

The picture is the routed layout of run 20, revision A (made by `make
image`): the burst store tower on the west edge, the FFT and accumulator
tower on the east edge, and the logic between them. Fill cells and the
supply grid are hidden.

## Status

Run 20 is `make signoff` from a clean checkout. It built both revisions and
ran the sign-off command and the project's own checks on each. The sign-off
command gives SIGNOFF PASS for revision A
(`signoff/xcor.toml`) and for revision B (`signoff/xcor_eco.toml`, the
early-exit ECO on revision A's final database). The project's own checks
pass on both revisions except the clock tree report. Two macro clock leads
stay outside the report's targets: `u_bs0` leads the `clk_core` registers by
0.942 ns at the slow corner (window 0.5 to 0.9 ns), and `u_acc_re` by
0.221 ns at the fast corner (at least 0.27 ns asked). Sign-off hold passes
at every corner in both modes. Three attempts have missed this target, so
it stands in `signoff/pending` with its figures and cause, and the design
is therefore not signed off as a whole. `runs/r19_patches.rst` gives the
fix of the timing ECO stage that cleared run 18's routing, DRC and
electrical misses, and `runs/r20_release.rst` gives run 20.

## Targets and results

Figures are from run 20, built by `make signoff` from a clean checkout of
commit `3b8084a`, at the slow corner (1.08 V, 125 C) with 5% OCV unless
stated.

| Target | Specification | Revision A (run 20) | Revision B (run 20) | Source |
|---|---|---|---|---|
| Core clock, setup | 118 MHz (8.474 ns) | met, WNS +0.324 ns | met, WNS +0.326 ns | sign-off `slack` |
| Hold, slow and fast | met | met in both modes at every corner, WNS +0.080 ns (fast) | met in both modes at every corner, WNS +0.078 ns (fast) | sign-off `slack` |
| Sample and AHB budgets | 10 ns in, 11 ns in and out | met, port registers within the skew limit | met | sign-off `sdc`, `clocks` |
| Hypothesis | at most 16,000 cycles | 13,908 cycles | 13,908 cycles with early exit off | bench run `workload` |
| 32-point grid | 590,000 cycles (5 ms) | 11,517 + 32 x 13,908 = 456,573 cycles (3.87 ms) | as revision A; an exit ends the grid early | bench run `workload` |
| Standard cells | about 41,000 logic cells (corrected from 32,000) | 41,611 logic cells at `FFT_WIDTH` 14 | 62 cells added (57 of the patch, 4 fanout buffers, 1 diode), 36 spare cells taken over, none moved | synthesis, `eco_summary.txt` |
| Outline and utilization | 56% at RTL freeze, 1.5:1, die at most 3,261,000 um2 | die 2,206.1 x 1,478.0 um (3,260,544 um2); 57.2% placed, 59.6% routed | same outline | sign-off `goals`, `make clock-report` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; 0 rule violations, 0 opens and shorts | met; 0 rule violations | sign-off `routing` |
| Macro clock lead | 0.5 to 0.9 ns at the slow corner | 0.58 to 0.88 ns, `u_bs0` 0.94 ns (open); `u_acc_re` 0.22 ns at the fast corner (open) | clock tree of revision A | `make clock-report` |
| Hold network slack | at least 0.5 ns at the slow corner | 1.606 ns | 1.315 ns | `final_summary.txt`, `eco_summary.txt` |
| Static IR drop | 3% per rail, fed at TopMetal2 crossings | 0.080% (VSS), 0.060% (VDD) at 35.4 mW of the workload run | 0.080% (VSS), 0.060% (VDD) at 35.4 mW | sign-off `power`, `ir` |
| Slew, capacitance, fanout | Liberty limits | met at every corner | met at every corner | sign-off `electrical` |
| Full scan, 25 MHz shift | eight chains | 6 x 696 or 697, 467 and 107 flops, shift simulation passes | same chains, shift simulation passes | `make scan-sim` |
| DRC, LVS, antennas | clean | clean (862 deck rules) | clean | sign-off `drc`, `lvs`, `antenna` |
| Resets of one domain | no asynchronous change in a running domain | no flop cleared by another domain's reset | as revision A | `make reset-domains` |
| Early exit (revision B) | ECO of at most 200 cells, equivalent to the changed RTL | n/a | 61 cells added and none moved by sign-off's count, 411 nets rerouted; equivalent to the changed RTL; frozen items unchanged | sign-off `frozen`, `goals`, `equiv` |

## Release 1.0

Release 1.0 is commit `464ef2c`. Run 20 was `make signoff` in a clean clone
of commit `3b8084a`. That clone was moved to `464ef2c`, which changes only
the recorded sign-off figures in `runs/signoff.csv`, as its sign-off lanes
began, after the flow had finished, so every stage stamp is the same at both
commits (`runs/r20_release.rst`). The sign-off runs of run 20 ended as
follows. In the clone there is no `../shared/lock`, so `lock` reads not
applicable there; in the project's checkout it passes.

- Revision A, `signoff run signoff/xcor.toml`: `SIGNOFF PASS xcor: 29
  passed; not applicable: lock, frozen, rebuilt, levels, faults`
- Revision A, the same with `--release`: `SIGNOFF PASS xcor: 29 passed; not
  applicable: lock, frozen, rebuilt, levels, faults`
- Revision B, `signoff run signoff/xcor_eco.toml`: `SIGNOFF PASS xcor_eco: 30 passed; not applicable: lock, rebuilt,
  levels, faults`
- Revision B, the same with `--release`: `SIGNOFF PASS xcor_eco: 30 passed; not applicable: lock, rebuilt,
  levels, faults`

`make signoff` itself ended with `signoff: 10 passed, 2 failed of 12
steps`, the two failures being the clock tree report of each revision.
The design is therefore not signed off as a whole, and the two macro clock
leads stand in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit `740e53d`. It was changed after the freeze for
the four cases of the second design review (`doc/design_review.rst`, DR-15
to DR-17), each with a directed test that failed on the frozen RTL, and once
more for the setup miss of run 17 in the rotator (`runs/r14_channel_detours.rst`,
section 5): the selected burst store sample is now registered in front of the
multiplier, which adds one cycle to the stage-1 source latency. The RTL has
41,611 logic cells after synthesis and 4,752 scan flops with the spare
flops at `FFT_WIDTH` 14. The requirements planned about 32,000 cells. Trial
synthesis at every accepted width (run 08) shows that about 41,000 logic cells
is the size of the function as specified, so the planned count is corrected
to that figure (specification, section 2.4). The outline was fixed at the
freeze: a core of 2,183.04 x 1,455.30 um in a die of 2,206.08 x 1,477.98 um.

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

which builds revision A from synthesis to GDS (`synth floorplan pdn place
cts grt route fix final gds`) and then runs two lanes side by side. The
first runs `signoff run signoff/xcor.toml` on revision A and the project's
own checks (scan shift simulation, four-state reset check, reset-domain
check, clock tree report at every corner, trace comparison). The second
builds revision B by the ECO stage on revision A's final database (`make eco
eco-gds eco-synth`), runs `signoff run signoff/xcor_eco.toml` and the same
checks on it (`make trace-revb` for its trace). It ends with a line
`signoff: N passed, N failed of N steps`, and each lane's log is in
`build/signoff/`. `make views` and `make views-eco` build the hand-off
views. Run 20 took 7 minutes to placement, 12 for the clock tree, 12 for
global routing and repair, 37 for detailed routing, 61 for the timing ECO
stage and 2 for the final and GDS stages, on 8 threads (`make signoff
THREADS=8`). The lanes then took 68 minutes for revision A and 110 for
revision B (its ECO stage 27), and the whole run 4 hours. Each stage keeps its
database in `build/xcor/` (revision B in `build/xcor_eco/`) and is redone
only when the content of its inputs or of its own settings changes.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6) | the project's sign-off command; only its SIGNOFF PASS signs the design off |
| Yosys 0.69 with `read_slang` | synthesis, and the revision B patch logic |
| OpenROAD 26Q2 | floorplan, power grid, placement, scan stitching, clock tree, routing, timing ECO, revision B ECO, views |
| KLayout 0.30 (Python module in `$PYTHON_EXE`) | GDS stream-out |
| Verilator 5.046 | testbench, unit benches, trace |
| Icarus Verilog 13 | unit benches, four-state reset check, scan shift simulation |
| Python 3.11 with NumPy | reference model, case generator, scripts |
| GNU patch | the revision B sources, applied to a copy |
| IHP SG13G2 PDK 0.3.0 in `$PDK_ROOT` | cells, SRAM macros, technology |
| OpenROAD flow scripts in `$FLOW_HOME` | the platform's cell Liberty (which sign-off reads too), RC settings and extraction rules, read where they lie |
| ImageMagick `convert` | the README picture (`make image` only) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the macros, clock gates and synchronizers |
| `eco/` | revision B: the RTL, testbench and trace patches, the patch logic of the ECO, the design description of the patched copy |
| `model/` | Python reference model, bit-accurate, cycle-accurate for FFT issue and hold, with early exit |
| `tb/` | top-level testbench and the trace monitor |
| `tests/cases/` | generated stimulus and expected results, with `gen_cases.py` |
| `tests/unit/`, `tests/reset/`, `tests/scan/` | unit benches, the four-state reset bench, the scan shift bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points, pending items |
| `scripts/` | floorplan and scan check, clock report, scan and reset checks, trace comparison, feed points |
| `doc/` | specification, interface, microarchitecture, review table, integration notes, verification |
| `runs/` | run table and records |
