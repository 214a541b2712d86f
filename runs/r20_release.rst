.. ---------------------------------------------------------------------------
.. r20_release.rst  Both revisions from a clean checkout, release 1.0
.. ---------------------------------------------------------------------------

=====================================================
Both revisions from a clean checkout, release 1.0
=====================================================

1 Run
=====

Run 20 is ``make signoff THREADS=8`` in a fresh clone of commit
``3b8084a`` with an empty build folder. It built revision A from synthesis
to GDS and then ran two lanes side by side. Lane A ran ``signoff run
signoff/xcor.toml`` and the project's own checks on revision A. Lane B built
revision B by the ECO stage on revision A's final database, ran ``signoff
run signoff/xcor_eco.toml`` and the same checks on it.

The sign-off command reads the recorded figures of ``runs/signoff.csv``
when its ``record`` check runs, at the end. Run 19 had moved the slack
figures, so commit ``464ef2c`` recorded them. The clone was fast-forwarded
to that commit less than a minute after its sign-off lanes had started, when the
flow had already finished. The commit changes only ``runs/signoff.csv``, so
every stage stamp of run 20 is the same at both commits. The locked limits
were absent from that clone, so the ``lock`` check had nothing to compare
there and reads not applicable. In the project's own checkout it passes (2 of 2
items).

Every stage of run 20 gave the same summary as run 19 (``r19_patches.rst``),
and the final database of revision A is byte for byte the same as run 19's
(MD5 ``b9277b1e7d4d03aced22fc6a05fbb658``). The guides of global routing are
the same as run 18's, so the flow repeats exactly at 6 and at 8 threads.

2 Stage times
=============

The stage times of run 20 are listed below, from the time stamps of the
logs and databases.

=========================================  ==========
Stage                                      Minutes
=========================================  ==========
Synthesis, floorplan, grid, placement      7
Clock tree                                 12
Global routing and repair                  12
Detailed routing and antenna repair        37
Timing ECO stage, two rounds               61
Final and GDS                              2
Lane A, sign-off and checks of A           68
Lane B, ECO, sign-off and checks of B      110
Whole run                                  240
=========================================  ==========

Detailed routing started at a global-route WNS of -0.896 ns. Only two
paths were worse than -0.1 ns, both into ``u_combiner.src_x0[5]`` and
``src_x0[6]``, whose nets the antenna repair had lengthened after the last
electrical repair (4.7 ns of slew). The next path was at -0.060 ns. The
timing ECO stage split those two nets in its first round.

3 Sign-off
==========

Revision A passed every check that applies:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 716 s
   PASS  drc          3 of 3 items passed, 3737 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its main figures are listed below, from ``report.json`` of the run.

====================================  ====================================
Figure                                Revision A, run 20
====================================  ====================================
Setup WNS, slow corner                0.324 ns
Hold WNS, fast corner                 0.080 ns
Worst slew, slow corner               0.555 ns against 0.595 ns
Worst capacitance, slow corner        296 fF against 300 fF
Routing rule violations, opens        0, 0 of 56,166 nets
DRC deck                              862 rules, 0 violations
Power, workload run (typical)         35.4 mW
Static IR drop                        0.080% (VSS), 0.060% (VDD)
Coverage                              98.9% of lines, 96.8% of branches
Mutants                               27 of 30, 16 of 20 in control
====================================  ====================================

Revision B passed every check that applies as well, with 61 cells added
and none moved by the sign-off count (goal at most 200), 411 nets rerouted,
equivalence to the changed RTL for all 4,742 registers, and every frozen
item unchanged:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 66 s
   PASS  frozen       6 of 6 items passed, 465 s
   PASS  drc          3 of 3 items passed, 4327 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xcor_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

After the lanes, ``signoff run --release`` was run on both levels in the
same clone, each with its own output folder. Both read SIGNOFF PASS with the
same lines as above, and their ``report.json`` marks the release. ``make
signoff`` ended with the line

.. code-block:: text

   signoff: 10 passed, 2 failed of 12 steps (logs in build/signoff/lane_a.log and lane_b.log)

where the two failed steps are ``clock-report`` and ``clock-report-eco``.

4 Project checks
================

The project's own checks of lane A on revision A:

.. code-block:: text

   PASS scan_shift: 8 chains
   PASS reset_check
   reset_domains: flops clk_core 4158, clk_smp 467, hclk 107; without reset 3616; catch flops allowed 8; foreign resets 0; untraced 0
   PASS reset_domains
   FAIL  bs0/A_CLK lead slow         0.942 ns  target 0.5 to 0.9 ns
   FAIL  acc_re/A_CLK lead fast      0.221 ns  target >= 0.27 ns
   trace comparison: 9 run(s), 62 search(es), 0 failure(s)

Lane B on revision B:

.. code-block:: text

   PASS scan_shift: 8 chains
   PASS reset_check
   reset_domains: flops clk_core 4168, clk_smp 467, hclk 107; without reset 3616; catch flops allowed 8; foreign resets 0; untraced 0
   PASS reset_domains
   FAIL  bs0/A_CLK lead slow         0.942 ns  target 0.5 to 0.9 ns
   FAIL  acc_re/A_CLK lead fast      0.222 ns  target >= 0.27 ns
   trace comparison: 12 run(s), 83 search(es), 0 failure(s)

The clock report fails on two macro clock leads, as in runs 18 and 19. The
tree stage hangs each macro on the tree net that gives the lead nearest
0.7 ns by placement estimates, and global routing adds delay buffers where
its estimate reads more than 0.85 ns. In run 18 that estimate differed from
the routed leads by -0.20 to +0.12 ns, which is as wide as the band of about
0.68 to 0.88 ns at the slow corner that the fast-corner target of 0.27 ns
leaves. A trim on extracted parasitics in the timing ECO stage would settle
both, and was not made in this run. Sign-off hold passes at every corner in
both modes, with the least hold slack at a macro input 0.144 ns at the slow
corner.

5 Revision B
============

The ECO stage of run 20 read a database that keeps its minimum-area
patches, so the router's single call routed only around the changed nets:
736 violations at its first iteration against 16,902 in run 18, no
DRT-1010, and 27 minutes for the stage against about 70. From
``eco_summary.txt`` of the ECO folder:

==================================  ==============  ==============
Figure                              Run 18 ECO      Run 20 ECO
==================================  ==============  ==============
Cells added                         70              62
of which antenna diodes             9               1
Spare cells taken over              36              36
Cells moved                         0               0
Nets whose pins changed             162             162
Nets unread by the router           44              0
Setup WNS, slow (ns)                0.134           0.326
Hold WNS, fast (ns)                 0.076           0.078
Hold network slack, slow (ns)       1.336           1.315
Patch paths, slow setup (ns)        0.847           1.017
Patch paths, fast hold (ns)         0.211           0.211
==================================  ==============  ==============

Sign-off counts 61 cells added and none moved (goal at most 200), and 411
nets rerouted. Run 19's ECO on the same
revision A database kept the wires of 55,887 of the 56,130 nets that both
revisions have, counted net by net. Run 19's and run 20's revision B differ
a little (patch setup slack 0.965 and 1.017 ns). Their router passes
already differed at the first iteration (744 and 736 violations at 6 and 8
threads), while every stage before the ECO gave the same result at both
thread counts. The changed area of
run 20 is shown in ``r20_eco_area.png``.

6 Views and what was not run
============================

The hand-off views of both revisions (``make views`` and ``make
views-eco``: LEF, Liberty at the slow, typical and fast corners, netlist,
SPEF and SDC by mode) were built in the same clone from run 20's databases
after the lanes, and read back (``views_check: PASS`` for each). They are
not steps of ``make signoff``. The clock leads were not trimmed in this run,
so the clock report's miss stands as listed.

7 Correction
============

Section 1 says that revision A's final database of run 20 is byte for byte
run 19's and that the flow repeats exactly at 6 and 8 threads. That held
for those two builds on one machine, but not in general. A later clean
build of commit ``1bd67c0`` at 8 threads gave every figure of run 20, but
an ``8_final.odb`` with MD5 ``d3c1304662c2b5da25c1a7b077a41c6c``, and its
revision B read +0.07745 ns of hold against run 20's +0.077999 ns. An
``.odb`` file holds no path or date, since run 20's database written again
in other sessions and folders kept its MD5. The timing ECO stage and the
ECO stage both sorted net handles, which follow memory addresses, and both
routed in the session that had edited the database, where the router's
result changed from run to run. Release 1.1 removes both causes
(``r21_closure.rst``, section 6).

