.. ---------------------------------------------------------------------------
.. index.rst  Implementation runs of Sinope-XCOR
.. ---------------------------------------------------------------------------

=====================
Sinope-XCOR runs
=====================

1 Runs
======

Runs 01 to 10 went through synthesis, floorplan, power grid and placement,
at ``FFT_WIDTH`` 16 up to run 07 and 14 from run 08, timed at the slow
corner (1.08 V, 125 C) with 5% derates, 3% setup uncertainty and ideal
clocks. Their hold figure is measured before the clock tree, so it shows the
macro input hold that the early macro clock removes. Runs 05 to 07 were given
a trial global route without timing, whose overflow is shown. From run 11 the
chains are stitched and the clock tree is built, and slack is given at the
last stage reached, setup at the slow corner and hold at the fast corner,
with placement parasitics after the tree and global-route parasitics after
global routing. Cell area excludes the macros (1,094,243 um2).

The table gives the stage that each run reached, its figures there, and the
commit that recorded it. From run 17 on, the commit named holds every file
the run was built from. Earlier runs were entered after the fact, and runs
14 to 16 were built from flow states that no commit keeps.

=====  =====================  =========  ========  ========  ========  ==========  =====  =========  =====  =======
Run    Change                 Stage      Setup     Setup     Hold      Overflow    DRC    Cell area  Util.  Commit
                                         WNS (ns)  TNS (ns)  WNS (ns)                      (um2)
=====  =====================  =========  ========  ========  ========  ==========  =====  =========  =====  =======
01     grid and mouths        placement  n/a       n/a       n/a       not routed  n/a    n/a        n/a    9c4f7db
02     first full RTL         placement  -1.904    -150.390  -0.634    not routed  n/a    883,537    0.590  9c4f7db
03     second RTL             placement  -1.374    -616.248  -0.636    not routed  n/a    741,032    0.581  9c4f7db
04     no scan enable budget  placement  -0.384    -0.764    -0.633    not routed  n/a    740,763    0.581  9c4f7db
05     prefix adders          placement  -0.407    -5.449    -0.635    0 (trial)   n/a    752,165    0.578  9c4f7db
06     density 0.70           placement  -0.364    -2.023    -0.640    0 (trial)   n/a    734,562    0.573  9c4f7db
07     integrated top         placement  0.239     0.000     -0.641    0 (trial)   n/a    733,870    0.572  9c4f7db
08     FFT_WIDTH 14           placement  -0.307    -0.307    -0.641    not routed  n/a    717,717    0.573  cc624c6
09     negation registered    placement  -0.658    -2.095    -0.642    not routed  n/a    725,941    0.573  cc624c6
10     carry-free magnitude   placement  -0.142    -0.426    -0.642    not routed  n/a    711,640    0.571  cc624c6
11     scan, clock tree       glob. rt.  -0.020    -0.020    -0.100    not conv.   n/a    n/a        n/a    04f55fe
12     wider channels         glob. rt.  -3.602    -442.7    n/a       0           n/a    716,029    0.573  04f55fe
13     gate clones            routed     -1.984    -176.5    met       0           0 (r)  782,377    0.594  04f55fe
14     run 13 rebuilt         glob. rt.  -0.357    -7.938    0.062     0           n/a    n/a        n/a    4deb5c0
15     channel fences         glob. rt.  -1.023    -69.39    n/a       19          n/a    755,201    0.582  4deb5c0
16     Metal5 estimate        routed     -1.294    -27.18    met       0           0 (r)  n/a        n/a    4deb5c0
17     repair after diodes    routed     -0.681    -26.73    met       0           0 (r)  800,724    0.597  4deb5c0
18     sign-off correlation   routed     0.138     0.000     met       0           fail   799,791    0.596  0c3463d
19     patches kept           routed     0.324     0.000     met       0           0      799,898    0.596  3b8084a
20     clean checkout         routed     0.324     0.000     met       0           0      799,898    0.596  3b8084a
21     leads on extraction    routed     0.235     0.000     met       0           n/a    799,477    0.596  d017bdc
22     release 1.1            routed     0.235     0.000     met       0           0      799,477    0.596  e820fc2
23     compact, smallest      glob. rt.  -0.009    -0.022    0.080     0           n/a    793,105    0.703  2c32991
24     compact, goal size     glob. rt.  0.027     0.000     0.080     0           n/a    790,108    0.694  2c32991
25     clones by load, split  glob. rt.  n/a       n/a       n/a       failed      n/a    n/a        n/a    2c32991
26     compact derivative     routed     0.197     0.000     met       0           0      793,510    0.703  4cc86e3
27     release 1.2            routed     0.278     0.000     met       0           0      792,902    0.703  4cc86e3
28     views at each corner   routed     0.235     0.000     met       0           n/a    799,477    0.596  8668d52
29     release 1.3            routed     0.235     0.000     met       0           0      799,477    0.596  8668d52
30     macro input diodes     routed     0.412     0.000     met       0           0      804,084    0.598  4bb6301
31     release 1.4            routed     0.412     0.000     met       0           0      804,084    0.598  a8bc3cd
=====  =====================  =========  ========  ========  ========  ==========  =====  =========  =====  =======

Runs 23 to 26 are the compact derivative ``xcor_compact``
(``r23_compact_trials.rst``, ``r26_compact.rst``). Runs 23 to 25 are outline
trials to global route, built from flow states that no commit keeps, and
their cell area and utilization are at global route. Run 25 stopped with
congestion at the incremental global route after timing repair. Run 26's
slack is the sign-off command's, and its sign-off failed only on
``crossings``. Run 27 is release 1.2, ``make signoff`` from a clean
checkout, and its row gives the derivative; revisions A and B rebuilt to
run 22's databases byte for byte (``r27_release.rst``). Run 28 rebuilt
revision A and the derivative in the project's checkout while the views and
the clock report moved to each corner's parasitics, and found that the
macro clock trim on scaled leads changes both layouts
(``r28_corner_views.rst``). Its row gives revision A's final database,
run 22's, with run 22's sign-off slack. Run 29 is release 1.3, ``make
signoff`` from a clean checkout with the views of every level, and its row
gives revision A; every level rebuilt to its released database byte for
byte (``r29_release.rst``). Run 30 rebuilt revision A from its clock tree
database in the project's checkout with a diode in front of every driven
macro input, then revision B and the derivative, and its row gives revision
A's sign-off run (``r30_macro_diodes.rst``). Its flow is that of commit
``4bb6301`` up to the wording of one comment. Run 31 is release 1.4, ``make
signoff`` from a clean checkout, which gave run 30's final databases byte
for byte at every level (``r31_release.rst``).

Run 01 placed a bring-up netlist with stand-in logic, so its figures are not
recorded. Run 11 shows its figures after the tree, since its global route was
stopped with overflow. Run 12 shows the first repair pass at global route,
with the tree that crossed the burst store pair. Cell area of runs 11 and 12
is at placement, and that of run 13 routed, with the tree, hold buffers and
diodes. Run 13's slack is the sign-off command's, with its own extraction,
and its DRC count is the router's (r); the KLayout deck's result is in
``r13_routed.rst``. Run 07 is the integrated RTL with the settings of
run 06. Run 14 is run 13's RTL and flow rebuilt to global route on a new
machine. From run 15 the RTL has the reset flags, the first-cycle bus
transfer and the protected burst of the second review. Run 15 shows its
best fence variant (setup after the tree, overflow at global route), with
placed cell area. Runs 16 and 17 show the sign-off command's slack, run 16
from a sign-off run without DRC and LVS. Run 18 shows the sign-off
command's slack, and its routing check failed on 9,609 minimum-area and
spacing violations that the timing ECO stage left (``r18_correlation.rst``).
Its routed database before that stage passes the routing check. Run 19 is
the timing ECO stage of commit ``3b8084a`` on run 18's routed database, with
the final stages and both sign-off lanes after it (``r19_patches.rst``).
Run 20 is ``make signoff`` from a clean checkout of the same commit, which
built both revisions from synthesis. Its final database is byte for byte
the same as run 19's. Run 20 is release 1.0, and revision B is the ECO on its final database
(``r20_release.rst``). The DRC column of runs 19 and 20 is the sign-off
deck's count. Run 21 rebuilt run 20 from its clock tree database with the
changes of ``r21_closure.rst``, and its figures are the sign-off command's
without DRC and LVS. Run 22 is ``make signoff`` from a clean clone
of commit ``e820fc2``, which built both revisions from synthesis and gave
run 21's final databases byte for byte. It is release 1.1, and its DRC
column is the sign-off deck's count (``r22_release.rst``).

2 Records
=========

The runs that decided something have a record of their own:

- ``r01_grid_and_mouths.rst``: rails joined from TopMetal1, Metal5 strap
  offset, channel mouths held by blocked rows, exact macro origins.
- ``r02_first_placement.rst``: multiplier stages behind the burst store
  word select.
- ``r03_scan_enable_budget.rst``: no clk_core budget on the test controls
  during placement (run 04 is its result).
- ``r05_prefix_adders.rst``: Kogge-Stone carry chains in synthesis.
- ``r08_fft_width.rst``: cell counts at ``FFT_WIDTH`` 14, 16 and 18, the
  choice of 14 and the butterfly channel of 400 um.
- ``r10_magnitude_and_channel.rst``: the combiner magnitude path, runs 08 to
  10.
- ``r06_place_density.rst``: global placement at a target density of 0.70.
- ``r11_scan_tree_congestion.rst``: scan stitching, the early macro branch,
  and the global route that overflowed at the channel mouths.
- ``r12_gate_clones.rst``: wider channels, and unit clock gates cloned per
  channel after the tree crossed the burst store pair (runs 12 and 13).
- ``r13_routed.rst``: the first routed design, its timing misses, the timing
  ECO that did not converge, and the sign-off run. Its layout is shown in
  ``r13_final.png``.
- ``r14_channel_detours.rst``: nets between tower channels routed round the
  macros, the channel fences that did not serve, Metal4 and Metal5 in the
  estimate, the electrical repair after the diodes, and the routed runs 16
  and 17. Run 17's layout is shown in ``r17_final.png`` and its sign-off run
  in ``r17_signoff.txt``.

- ``r18_correlation.rst``: the flow's timing matched to sign-off (Liberty
  and capacitance scaling), the rotator's registered sample, spare clusters,
  the macro clock trim, the timing ECO stage in the chain, and run 18's
  sign-off. Its layout is shown in ``r18_final.png`` and its sign-off run in
  ``r18_signoff.txt``.
- ``r18_eco.rst``: revision B, the early-exit ECO on run 18's final
  database, with its sign-off run in ``r18_eco_signoff.txt`` and the changed
  area in ``r18_eco_area.png``.

- ``r19_patches.rst``: the router's minimum-area patches lost to parasitic
  extraction in the timing ECO stage, extraction on a database copy, repair
  rounds and the split of long nets.
- ``r20_release.rst``: ``make signoff`` of both revisions from a clean
  checkout, release 1.0. Its layout is shown in ``r20_final.png``, the
  area of revision B's change in ``r20_eco_area.png``, and its sign-off runs
  in ``r20_signoff.txt`` and ``r20_eco_signoff.txt``.

- ``r21_closure.rst``: repair after antenna repair at global route, the
  timing ECO stage rerouting only changed nets in sessions of their own,
  electrical margin, the macro clock leads trimmed on the clock report's
  figures, and repeatable ECO builds.
- ``r22_release.rst``: ``make signoff`` of both revisions from a clean
  clone, release 1.1, repeating run 21 byte for byte. Its layout is shown in
  ``r22_final.png``, the area of revision B's change in ``r22_eco_area.png``,
  and its sign-off runs in ``r22_signoff.txt`` and ``r22_eco_signoff.txt``.

- ``r30_macro_diodes.rst``: release 1.3's antenna fault at a macro address
  pin, the diodes in front of the macro inputs, and the layer-by-layer
  antenna check.
- ``r31_release.rst``: ``make signoff`` of every level from a clean clone,
  release 1.4, with its failed antenna steps and their result from the
  corrected script. Revision A's layout is shown in ``r31_final.png`` and
  its sign-off run in ``r31_signoff.txt``.

The placed layout of run 10 is shown in ``r10_place.png``.

