# Sinope-XCOR

Sinope-XCOR is the two-channel differential-Doppler burst cross-correlator of a
LEO satellite positioning receiver. It captures a burst of 2,048 sample pairs,
transforms channel A once, and for each hypothesis of a programmed Doppler grid
rotates channel B with a second-order NCO, transforms it in four 512-point
blocks, multiplies by the conjugate A spectra, accumulates coherently,
transforms back and reports the correlation peak and its leading edge. It is a
flat block in IHP SG13G2 at 118 MHz with eight SRAM macros, controlled through
an AHB-Lite slave with one interrupt. Revision A is the block as frozen.
Revision B adds early exit as a functional ECO on revision A's layout. The
compact derivative `xcor_compact` is revision A's function in a die 15.3%
smaller (`make LEVEL=xcor_compact`, specification section 14).

![Routed layout, run 31](doc/layout.png)

The picture is the routed layout of revision A in release 1.4 (made by
`make image` on run 30's final database, which run 31 rebuilt byte for
byte): the burst store tower on the west edge, the FFT and accumulator
tower on the east edge, and the logic between them. Fill cells and the
supply grid are hidden.

## Status

Release 1.4 puts an antenna diode in front of every macro input that logic
drives. Run 31 is `make signoff THREADS=8` from a clean checkout of the
release commit. The sign-off command gives SIGNOFF PASS for revision A
(`signoff/xcor.toml`), revision B (`signoff/xcor_eco.toml`) and the compact
derivative (`signoff/xcor_compact.toml`), also with `--release`, and
`signoff/pending` is empty. Every project check of the run passed except
the new layer-by-layer antenna check (`make antenna-strict`), whose three
steps could not save their report and failed. The run as a whole therefore
did not pass. The check's script was corrected after the release, and run
on the release's GDS files it lists no gate over the limit at any level
(`runs/r31_release.rst`).

## Targets and results

Figures are from run 31, built by `make signoff THREADS=8` from a clean
checkout of commit `a8bc3cd`, at the slow corner (1.08 V, 125 C) with 5% OCV
unless stated. Every level's final database is byte for byte that of run
30's trial build.

| Target | Specification | Revision A (run 31) | Revision B (run 31) | Compact derivative (run 31) | Source |
|---|---|---|---|---|---|
| Core clock, setup | 118 MHz (8.474 ns) | met, WNS +0.412 ns | met, WNS +0.413 ns | met, WNS +0.234 ns | sign-off `slack` |
| Hold, slow and fast | met | met in both modes at every corner, WNS +0.080 ns (fast) | met in both modes at every corner, WNS +0.080 ns (fast) | met in both modes at every corner, WNS +0.048 ns (fast) | sign-off `slack` |
| Sample and AHB budgets | 10 ns in, 11 ns in and out | met, port registers within the skew limit | met | met | sign-off `sdc`, `clocks` |
| Hypothesis | at most 16,000 cycles | 13,908 cycles at `WINDOW` 24, 14,024 at `WINDOW` 255 | as revision A with early exit off | as revision A | bench run `workload`, specification section 5 |
| 32-point grid | 590,000 cycles (5 ms) | `CYCLES_REF` 11,509 + 32 x 13,908 = 456,565 cycles (3.87 ms) at `WINDOW` 24, 460,277 (3.90 ms) at `WINDOW` 255 | as revision A with early exit off; an exit ends the grid early | as revision A | bench run `workload` of each level, specification section 5 |
| Standard cells | about 41,000 logic cells (corrected from 32,000) | 41,611 logic cells at `FFT_WIDTH` 14 | 61 cells added (57 of the patch, 4 fanout buffers), 36 spare cells taken over, none moved | revision A's netlist | synthesis, `eco_summary.txt` |
| Outline and utilization | 1.5:1; 56% at RTL freeze and die at most 3,261,000 um2 (A, B); die at most 2,800,000 um2 (derivative) | die 2,206.1 x 1,478.0 um (3,260,542 um2); 55.9% at floorplan, 57.2% placed, 59.8% routed | same outline | die 2,030.4 x 1,360.8 um (2,762,968 um2); 66.1% at floorplan, 67.6% placed, 70.4% routed, a departure from 56% for die cost | sign-off `goals`, `make check-floorplan`, `make density` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; 0 rule violations, 0 opens and shorts | met; 0 rule violations | met; 0 rule violations | sign-off `routing` |
| Macro clock lead | 0.5 to 0.9 ns at the slow corner, at least 0.27 ns at the fast corner | 0.638 to 0.793 ns slow, 0.294 to 0.321 ns fast | clock tree of revision A, 0.639 to 0.794 ns slow, 0.294 to 0.321 ns fast | 0.637 to 0.857 ns slow, 0.300 to 0.346 ns fast, every lead at least 20 ps inside | `make clock-report`, each corner on its own scaled capacitance |
| Hold network slack | at least 0.5 ns at the slow corner | 1.660 ns | 1.380 ns | 1.282 ns | `final_summary.txt`, `eco_summary.txt` |
| Static IR drop | 3% per rail, fed at TopMetal2 crossings | 0.073% (VSS), 0.061% (VDD) at 35.4 mW of the workload run | 0.073% (VSS), 0.061% (VDD) at 35.4 mW | 0.111% (VSS), 0.052% (VDD) at 34.6 mW | sign-off `power`, `ir` |
| Slew, capacitance, fanout | Liberty limits, at least 5% inside | met at every corner; worst slew 0.516 of 0.595 ns, worst capacitance 43.0 of 64 fF | met at every corner | met at every corner; worst slew 0.509 of 0.595 ns, worst capacitance 53.1 of 64 fF | sign-off `electrical` |
| Full scan, 25 MHz shift | eight chains | 6 x 696 or 697, 467 and 107 flops, shift simulation passes | same chains, shift simulation passes | eight chains, shift simulation passes | `make scan-sim` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC that chip integration reads | built and read back; slow and fast SPEF and Liberty on 1.12 and 0.88 of the nominal capacitance; SDC of each mode and corner standing alone, every port's slack within 2 ps of the project's constraints | as revision A | as revision A | `make views` |
| DRC, LVS, antennas | clean | clean (862 deck rules); antenna deck counted layer by layer lists no gate | clean; layer by layer no gate | clean (862 deck rules); layer by layer one gate at 201.0, which stands | sign-off `drc`, `lvs`, `antenna`; `make antenna-strict` on the release GDS with the corrected script |
| Resets of one domain | no asynchronous change in a running domain | no flop cleared by another domain's reset | as revision A | as revision A | `make reset-domains` |
| Early exit (revision B) | ECO of at most 200 cells, equivalent to the changed RTL | n/a | 61 cells added and none moved by sign-off's count; equivalent to the changed RTL; frozen items unchanged | n/a | sign-off `frozen`, `goals`, `equiv` |


## Release 1.4

Release 1.4 is commit `a8bc3cd`, and its figures are recorded in commit
`3e3260f`, which changes only records and documents, with its own name added
after it. It places an antenna diode in front of every macro input that
logic drives, before global routing and again wherever global routing or
the timing ECO stage has split an input from its diode (specification,
section 10.4). Release 1.3's GDS of revisions A and B broke the kit's
cumulative antenna ratio of 200 at `u_acc_im`'s `B_ADDR[7]` (244.6 counted
layer by layer), which the sign-off command, the flow's check and the kit's
own deck pass. `make antenna-strict` now runs the kit's deck with each
diode or driver counted from the layer that joins it, and every lane of
`make signoff` ends with it. Run 31 was `make signoff THREADS=8` in a clean
clone of `a8bc3cd`, which stayed at that commit for the whole run. The
locked limits were present for that clone, so `lock` was compared. It ended
with `signoff: 23 passed, 3 failed of 26 steps` after 122 minutes, and its
sign-off runs ended as follows.

- Revision A: `SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the same with `--release`
- Revision B: `SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults`, the same with `--release`
- Derivative: `SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the same with `--release`

The three failed steps are the new antenna check, which ran its deck and
could not save the report, since KLayout reads a relative report path from
the layout's folder. Commit `8dd0a08`, after the release, passes absolute
paths. With it, the check on the release's GDS files lists no gate at
revisions A and B and one gate of the derivative at 201.0, which stands
(`runs/r31_release.rst`). It leaves open the following.

- `make signoff` of the release did not pass as a whole, and the antenna
  check's result rests on a run outside it with the corrected script.
- The layer-by-layer antenna check lets a metal ratio from 200 to 220
  stand. The derivative has one such gate, an input of an `sg13g2_and3_2`
  at 201.0.
- Four byte mask inputs of revisions A and B, and five of the derivative,
  share a net with other byte mask pins and have their nearest diode 40 to
  48 um away, beyond the 40 um that the final summary counts.
- The timing ECO stage's macro clock trim still picks its moves on leads at
  nominal capacitance.
- RV-13 stays open in part. The derivative's worst setup path (+0.234 ns)
  starts again at `u_combiner.delay_block[0][6]`, as revision A's did in
  release 1.3. It was not analysed further.

## Release 1.3

Release 1.3 is commit `8668d52`, and its figures are recorded in commit
`2820a71`, which changes only records and documents, with the CI result
added after it. It rebuilds the
hand-off views and the clock report of every level on each corner's own
parasitics: the slow and fast SPEF and Liberty views of release 1.2 and
earlier carried nominal wire capacitance, and their SDC views read the
sign-off command's procedures and the layout's database. The views now hold
sign-off's capacitance scale (1.12 slow, 0.88 fast), and an SDC view of each
mode and corner stands alone with its port delays as numbers. The layouts
are unchanged. The interface and the specification now also state which
hypothesis enters `BEST_*` first, when `STATUS`, `CYCLES_REF` and
`CYCLES_HYP` change, what a late ABORT and a transfer after `hresetn` rises
do, and that the A pass has no gain, and the targets table gives the cycle
figures with their `WINDOW`. Run 29 was `make signoff THREADS=8` in a clean clone of
`8668d52`, which stayed at that commit for the whole run. The locked limits
were present for that clone, so `lock` was compared. `make signoff` ended
with `signoff: 23 passed, 0 failed of 23 steps` after 113 minutes, and its
sign-off runs ended as follows.

- Revision A: `SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the same with `--release`
- Revision B: `SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults`, the same with `--release`
- Derivative: `SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the same with `--release`

At each corner's scale every macro clock lead stays inside its window,
revision A's `u_acc_re` by 8 ps at the fast corner (2 ps on nominal wires),
and revision A's `clk_core` insertion delay is 2.180 ns at the slow corner
(2.116 ns on nominal wires). It leaves open the following.

- The timing ECO stage's macro clock trim still picks its moves on leads at
  nominal capacitance. On each corner's scale it chose another move for
  revision A and left two fast leads under the floor (run 28), while the
  released layouts meet every window at each corner's scale. The final clock
  report judges the leads at each corner's scale.
- RV-13 in part, as in release 1.2: the derivative's worst path still runs
  through a `sg13g2_o21ai_1` of the burst store read multiplexer that drives
  112 fF unsplit.
- The kit's stricter antenna deck was not run.

## Release 1.2

Release 1.2 is commit `4cc86e3`, and its figures are recorded in commit
`86cfc8a`, which changes only records and documents, with the `--release`
results added after it. It adds the compact
derivative `xcor_compact`: revision A's function, pins, clocks, modes and
targets in a die of 2,030.4 x 1,360.8 um (2,762,968 um2, 15.3% less than
revision A's and 1.3% under the goal of 2,800,000 um2), chosen from
placement and global-route trials (runs 23 to 25). Run 27 was `make signoff
THREADS=8` in a clean clone of `4cc86e3`, which stayed at that commit for
the whole run. The locked limits were present for that clone, so `lock` was
compared. `make signoff` ended with `signoff: 20 passed, 0 failed of 20
steps` after 124 minutes, and its sign-off runs ended as follows.

- Revision A: `SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the same with `--release`
- Revision B: `SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults`, the same with `--release`
- Derivative: `SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults`, the same with `--release`

Both revisions' final databases have run 22's MD5 and content fingerprint.
The derivative's hand-off views were
built in the same clone and read back (`views_check: PASS`). The release
also closes the review findings RV-11 and RV-12 (`doc/design_review.rst`,
section 6): the records no longer name a folder outside the repository, the
integration notes give every macro clock pin's margin, and the derivative
keeps every lead at least 20 ps inside its window. It leaves open the
following.

- RV-13 in part: the derivative's worst path no longer starts late, and its
  setup slack (+0.278 ns) exceeds revision A's, but the path is still set by
  a `sg13g2_o21ai_1` of the burst store read multiplexer, which has no
  stronger size, driving 112 fF out of its channel. Its net is not split.
- Revision A keeps `u_acc_re`'s fast-corner margin of 2 ps, since it stays
  as released.
- The derivative's setup slack moved from +0.197 ns in its trial build (run
  26) to +0.278 ns in run 27 after a change to the scan stitching, within
  the sign-off command's tolerance of its recorded figures.

## Release 1.1

Release 1.1 is commit `e820fc2`, and its figures are recorded in commit
`e5ae330`, which changes only records and documents. Run 22 was `make signoff THREADS=8` in a clean clone of
`e820fc2`, which stayed at that commit for the whole run. The locked
limits were present for that clone, so `lock` was compared. Its sign-off runs
ended as follows.

- Revision A, `signoff run signoff/xcor.toml`: `SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt,
  levels, faults`
- Revision A, the same with `--release`: `SIGNOFF PASS xcor: 30 passed; not applicable: frozen,
  rebuilt, levels, faults`
- Revision B, `signoff run signoff/xcor_eco.toml`: `SIGNOFF PASS xcor_eco: 31 passed; not applicable:
  rebuilt, levels, faults`
- Revision B, the same with `--release`: `SIGNOFF PASS xcor_eco: 31 passed; not applicable:
  rebuilt, levels, faults`

`make signoff` ended with `signoff: 12 passed, 0 failed of 12 steps`, and
the hand-off views of both revisions were built in the same clone after it
and read back. Both final databases have the same MD5 and content
fingerprint as those of run 21, the trial build whose figures the release
commit records.
The release closes the two macro clock leads that release 1.0 left open,
by a trim on the clock report's own figures after routing, and the review
findings RV-04 to RV-10 (`doc/design_review.rst`, section 5): the timing
ECO stage reroutes only the nets it changes, sign-off reads every slew and
capacitance at least 5% inside its limit, global routing repairs after its
antenna repair, a bench run with `test_mode` set, revision B's reference
cycles equal to revision A's, and revision B rebuilt exactly, with content
fingerprints of both final databases in `runs/r22_release.rst`. It leaves
open that `u_acc_re` meets its fast-corner lead by 2 ps, the smallest
margin of the clock report.

## Release 1.0

Release 1.0 is commit `464ef2c`. Run 20 was `make signoff` in a clean clone
of commit `3b8084a`. That clone was moved to `464ef2c`, which changes only
the recorded sign-off figures in `runs/signoff.csv`, as its sign-off lanes
began, after the flow had finished, so every stage stamp is the same at both
commits (`runs/r20_release.rst`). The sign-off runs of run 20 ended as
follows. The locked limits were absent from that clone, so `lock` reads not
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
Release 1.0 was therefore not signed off as a whole, and its two macro
clock leads stood in `signoff/pending` until release 1.1. A later build of
the same commit from a clean checkout gave the same figures but another
revision A database, and another revision B (`runs/r20_release.rst`,
section 7).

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
with its checks (`make flow`) and the early sign-off run (`make early`). Beside
these it places the compact derivative and runs its floorplan check and early
sign-off run (`make flow early LEVEL=xcor_compact`), and it ends with a line
`ci: N passed, N failed`. `.ci/run` calls it.

The full run is

```
make signoff
```

which builds revision A and the compact derivative from synthesis to GDS
(`synth floorplan pdn place cts grt route fix final gds`) side by side, and
then runs three lanes. Once revision A is built, the first lane runs
`signoff run signoff/xcor.toml` on it and the project's own checks (scan
shift simulation, four-state reset check, reset-domain check, clock tree
report at every corner, trace comparison), builds and reads back its
hand-off views (`make views`) and runs the kit's antenna deck on its GDS with
each diode or driver counted from the layer that joins it
(`make antenna-strict`). The second builds revision B by
the ECO stage on revision A's final database (`make eco eco-gds
eco-synth`), runs `signoff run signoff/xcor_eco.toml` and the same checks on
it (`make trace-revb` for its trace, `make views-eco` for its views,
`make antenna-strict-eco` for its antennas). Once the derivative is built, the
third runs `signoff run signoff/xcor_compact.toml` and its own checks (scan
shift, four-state reset, reset domains, the clock report with every lead 20
ps inside its window, the floorplan check, its views and its antennas). It ends with a line
`signoff: N passed, N failed of N steps`, counting both flows, and each
lane's log is in `build/signoff/`. The derivative's flow runs at
`COMPACT_THREADS` (6). `make fingerprint` prints
a content fingerprint of both revisions' final databases. Each stage keeps
its database in `build/xcor/` (revision B in `build/xcor_eco/`, the
derivative in `build/xcor_compact/`) and is redone only when the content of its inputs or of
its own settings changes. At a given thread count the routed and final
databases of both revisions repeat byte for byte, and the global-route
database repeats in content but not in byte order (`runs/r22_release.rst`,
section 3), so the count is given on the command line (`THREADS=8` for the
releases).

The timing ECO stage (`fix`) checks the routed design on a copy that it
extracts, together with the clock report of the slow and fast corners. A
round then repairs timing and electrical misses, pins within 7% of a
Liberty limit and macro clock leads outside their window, and the next
session routes only the nets that changed. The stage ends when a check
finds nothing, or after two rounds. Revision B's ECO stage routes likewise
in a session of its own. Run 22's stage times are in
`runs/r22_release.rst`.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6) | the project's sign-off command; only its SIGNOFF PASS signs the design off |
| Yosys 0.69 with `read_slang` | synthesis, and the revision B patch logic |
| OpenROAD 26Q2 | floorplan, power grid, placement, scan stitching, clock tree, routing, timing ECO, revision B ECO, views |
| KLayout 0.30 (Python module in `$PYTHON_EXE`) | GDS stream-out, the kit's antenna deck (`make antenna-strict`) |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings; `flow/levels/` holds the compact derivative's changes to them |
| `signoff/` | sign-off configurations of both revisions and the derivative, the settings they share, locked limits, feed points, pending items |
| `scripts/` | floorplan and scan check, clock report, scan and reset checks, trace comparison, layer-by-layer antenna check, feed points, worst sign-off paths, database fingerprint, region density, pin spans |
| `doc/` | specification, interface, microarchitecture, review table, integration notes, verification |
| `runs/` | run table and records |
