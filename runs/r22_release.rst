.. ---------------------------------------------------------------------------
.. r22_release.rst  Both revisions from a clean clone, release 1.1
.. ---------------------------------------------------------------------------

=================================================
Both revisions from a clean clone, release 1.1
=================================================

1 Run
=====

Run 22 is ``make signoff THREADS=8`` in a fresh clone of commit
``e820fc2`` with an empty build folder. The clone stayed at that commit
for the whole run and for the hand-off views built after it. The locked
limits were present for that clone, so the ``lock`` check compared it (2 of
2 items). ``make signoff`` built revision A from synthesis to GDS and then ran
two lanes side by side. Lane A ran ``signoff run signoff/xcor.toml`` and the
project's own checks on revision A. Lane B built revision B by the ECO stage
on revision A's final database, ran ``signoff run signoff/xcor_eco.toml``
and the same checks on it. As each lane's sign-off began, ``signoff run
--release`` of the same revision was started in the same clone at 4 jobs,
with its own output folder (``build/signoff/xcor_release`` and
``xcor_eco_release``). The run ended with:

.. code-block:: text

   signoff: 12 passed, 0 failed of 12 steps (logs in build/signoff/lane_a.log and lane_b.log)

Run 22 was built on a freshly set-up machine of the same kind (15 cores)
as the earlier runs. Its stage times are much shorter than run 20's at the
same thread count, also in stages that did not change, so they are not
read as a gain of the flow (section 2).

2 Stage times
=============

The stage times of run 22 are listed below, from the time stamps of the
stage logs, databases and lane results.

=========================================  ==========
Stage                                      Minutes
=========================================  ==========
Synthesis, floorplan, grid, placement      3
Clock tree                                 6
Global routing and repair                  6
Detailed routing and antenna repair        19
Timing ECO stage, one round                9
Final and GDS                              1.5
Flow, synthesis to GDS                     45
Lane A, sign-off and checks of A           29
Lane B, ECO, sign-off and checks of B      39
of which revision B's ECO stage            7.5
Whole run                                  84
=========================================  ==========

The timing ECO stage took 1.5 minutes for its first check and round,
6.5 minutes for routing the 308 changed nets, and 1 minute for the second
check. In run 20 it took 61 minutes, in a run whose detailed routing of the
whole design took 37 minutes against 19 here.

3 Repeating run 21
==================

Run 21 (``r21_closure.rst``) was the trial build of the same flow, whose
figures ``e820fc2`` records. Every stage of run 22 gave run 21's lines:
the global-route summaries before and after the repair that follows the
antenna repair (setup WNS -0.896 to +0.054 ns, TNS -1.775 to 0, fast hold
-0.080 to +0.080 ns, slew and capacitance pins 6 and 2 to 0), the detailed
route (17,018 violations at the first iteration, 0 at the last of six, 45
diodes in one antenna round), and the timing ECO stage's choices, counts and
router iterations. The databases compare as follows.

======================  ==========================================  ============================
Database                Run 22                                      Run 21
======================  ==========================================  ============================
``7_fix_routed1.odb``   MD5 ``1a3cab1905a455cfebea24bfae60bd4f``    the same (both builds)
A ``8_final.odb``       MD5 ``a51f0bdefc9b1e250300dc7f2c8a4554``    the same
B ``8_final.odb``       MD5 ``bd38a1eed1f519e9234447483b9f490d``    the same (both builds)
======================  ==========================================  ============================

The content fingerprints of the final databases (``make fingerprint``,
``scripts/db_fingerprint.py``) are:

.. code-block:: text

   fingerprint e20bd686461792920f6bc5af0a184ce52258a47e6794a40ccb2050dbf8db41e7  build/xcor/8_final.odb
   fingerprint 1015d45031ce69e501a175d8b5464deb27972e559242e2de2e970f8914307359  build/xcor_eco/8_final.odb

Both equal those of run 21's final databases. The build therefore repeats
byte for byte at 8 threads, from synthesis on a fresh machine, for both
revisions.

An earlier attempt at this run, from the same commit, was cut off with its
machine during detailed routing. Its ``6_grt.odb`` differed from run 21's
in 24 bytes, an order of instance terminals, while its content fingerprint
and its route guides were equal to run 21's. After run 22, the global
routing stage was run once more at 8 threads from run 22's ``5_cts.odb``,
in another folder. Its ``6_grt.odb`` again differed from run 22's in its
bytes (MD5 ``bd24ac0c...`` against ``52819b2a...``), with the same content
fingerprint (``6776b79d...``), the same guides and the same summary.
Detailed routing of that database, also in the other folder, gave
``7_route_first.odb`` and ``7_route.odb`` byte for byte equal to run 22's
(MD5 ``46ff24e0...`` and ``231a2928...``). The global routing stage thus
writes its database in an order that changes from run to run, and the
cause was not found, but the router reads it to the same result, and the
final databases repeat.

4 Sign-off
==========

Revision A passed every check that applies, in the lane and with
``--release``:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 347 s
   PASS  lvs          12 of 12 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B passed every check that applies as well, in the lane and with
``--release``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 149 s
   PASS  frozen       6 of 6 items passed, 346 s
   PASS  gatesim      24 of 24 items passed, 512 s
   PASS  drc          3 of 3 items passed, 1613 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``--release`` runs printed the same verdicts (``SIGNOFF PASS xcor: 30
passed`` and ``SIGNOFF PASS xcor_eco: 31 passed``), and their
``report.json`` marks the release. They add the note that the kit's extra
DRC rules were not run, since the design has over 10,000 cells. The lanes'
summaries as printed are in ``r22_signoff.txt`` and ``r22_eco_signoff.txt``.

The figures of both revisions equal those that ``runs/signoff.csv`` holds
from run 21, and the ``record`` check passed on each.

=====================================  ==============================  ==============================
Figure                                 Revision A, run 22              Revision B, run 22
=====================================  ==============================  ==============================
Setup WNS, slow corner                 0.23519 ns                      0.23503 ns
Hold WNS, fast corner                  0.058085 ns                     0.057907 ns
Hold WNS, slow corner                  0.159 ns (macro input)          0.159 ns (macro input)
Worst slew, slow corner                0.503 of 0.595 ns (15.5%)       the same pin and figure
Worst capacitance, slow corner         52.13 of 64 fF (18.5%)          the same pin and figure
Fanout, every corner                   4 of 8 at most                  4 of 8 at most
Routing opens, rule violations         0 of 56,120 nets, 0             0 of 56,171 nets, 0
DRC deck                               862 rules, 0 violations         862 rules, 0 violations
LVS                                    167,018 instances, 56,503 nets  167,043 instances, 56,564 nets
Power, workload run (typical)          35.45 mW                        35.44 mW
Static IR drop                         0.0806% (VSS), 0.0613% (VDD)    0.0806% (VSS), 0.0613% (VDD)
Coverage, lines and branches           98.9%, 96.9%                    98.9%, 97.0%
Mutants, all and control               28 of 30, 16 of 20              28 of 30, 16 of 20
Equivalence to the changed RTL         n/a                             4,742 of 4,742 registers
Cells added, removed, moved            n/a                             61, 36, 0 (goal at most 200)
Nets rerouted (sign-off count)         n/a                             365
=====================================  ==============================  ==============================

The worst slew is at ``u_combiner.u_acc_im.u_macro/B_DIN[27]`` and the
worst capacitance at ``u_fft.u_fft0.u_macro/A_DOUT[26]``, both at least 5%
inside their Liberty limits at every corner (typical 0.296 of 0.476 ns and
47.0 of 64 fF, fast 0.178 of 0.38 ns and 41.9 of 64 fF). The flow's own
summary (``final_summary.txt``) counts one fanout pin over its limit,
``clkbuf_leaf_4_clk_core/X`` with 9 loads against 8: four of them are
clock loads (the two FFT macro clock buffers, ``delaybuf_19_clk_core`` and
the FFT clock gate) and five are antenna diodes (``ANTENNA_66`` to
``ANTENNA_70``), which sign-off counts as capacitance and not as fanout.
Sign-off reads 4 of 8 on that pin.

5 Worst paths
=============

The three worst setup paths at the slow corner and hold paths at the fast
corner of revision A, from the sign-off timing reports of lane A
(``scripts/worst_paths.py build/signoff/xcor``), are the same as run 21's:

.. code-block:: text

   func setup at slow_1p08V_125C
       0.2352  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_re[42]$_DFF_P_
       0.2504  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_im[17]$_DFF_P_
       0.3051  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_im[16]$_DFF_P_
   func hold at fast_1p32V_m40C
       0.0581  u_rotator.partial_i[22]$_DFF_P_ -> u_rotator.src_x1[24]$_DFF_PN0_
       0.0648  u_rotator.partial_i[22]$_DFF_P_ -> u_rotator.low_result[24]$_DFFE_PP_
       0.0675  u_burst_store.macro_data[229]$_DFFE_PP_ -> u_burst_store.u_bs3.u_macro
   shift setup at slow_1p08V_125C
      25.6933  hready (input port clocked by hclk) -> u_ahb_bridge.bus_addr[6]$_DFFE_PN0P_
      25.6977  hready (input port clocked by hclk) -> u_ahb_bridge.bus_addr[0]$_DFFE_PN0P_
      25.6986  hready (input port clocked by hclk) -> u_ahb_bridge.bus_addr[3]$_DFFE_PN0P_
   shift hold at fast_1p32V_m40C
       0.0581  u_rotator.partial_i[22]$_DFF_P_ -> u_rotator.src_x1[24]$_DFF_PN0_
       0.0648  u_rotator.partial_i[22]$_DFF_P_ -> u_rotator.low_result[24]$_DFFE_PP_
       0.0675  u_burst_store.macro_data[229]$_DFFE_PP_ -> u_burst_store.u_bs3.u_macro

Revision B has the same paths in the same order, with slacks that differ by
at most 0.4 ps (setup 0.2350 ns, hold 0.0579 ns). What limits them is as
run 21's record gives (section 5 there): setup by the combiner's product
of B and conjugate A behind a late source register and a weak driver, hold
by short paths between registers of one leaf at the fast corner, and shift
mode's setup by the AHB port budget.

6 Project checks
================

Lane A on revision A:

.. code-block:: text

   PASS scan_shift: 8 chains
   PASS reset_check
   reset_domains: flops clk_core 4158, clk_smp 467, hclk 107; without reset 3616; catch flops allowed 8; foreign resets 0; untraced 0
   PASS reset_domains
   clock_report: PASS (build/xcor/reports/clock_summary.txt, 0 failures)
   trace comparison: 10 run(s), 63 search(es), 0 failure(s)

Lane B on revision B:

.. code-block:: text

   PASS scan_shift: 8 chains
   PASS reset_check
   reset_domains: flops clk_core 4168, clk_smp 467, hclk 107; without reset 3616; catch flops allowed 8; foreign resets 0; untraced 0
   PASS reset_domains
   clock_report: PASS (build/xcor_eco/reports/clock_summary.txt, 0 failures)
   trace comparison: 12 run(s), 83 search(es), 0 failure(s)

7 Macro clock leads
===================

The leads in ns, routed before the trim from the first check of the timing
ECO stage (``fix_check1.txt``) and after it from ``make clock-report`` on
the final database. They equal run 21's, whose record also gives the
global-route estimate and the trim's choices.

========  ===============  ===============
Macro     Routed, before   After trim
          slow / fast      slow / fast
========  ===============  ===============
bs0       0.990 / 0.433    0.772 / 0.363
bs1       0.686 / 0.283    0.689 / 0.286
bs2       0.634 / 0.325    0.638 / 0.328
bs3       0.634 / 0.326    0.639 / 0.330
fft0      0.853 / 0.328    0.855 / 0.330
fft1      0.861 / 0.333    0.863 / 0.336
acc_re    0.576 / 0.221    0.736 / 0.272
acc_im    0.586 / 0.280    0.599 / 0.296
========  ===============  ===============

The trim added ``macro_clock_buffer_u_burst_store_u_bs0_u_macro_pad_fix122151``
(``sg13g2_dlygate4sd1_1``) in front of ``u_bs0`` and moved the clock buffer
of ``u_acc_re`` from ``delaynet_12_clk_core`` to ``delaynet_11_clk_core``.
The ``B_CLK`` pin of ``u_acc_re`` meets the fast-corner target of 0.27 ns
by 2 ps in revision A (``A_CLK`` 0.273 ns) and by 3 ps in revision B
(0.273 ns on both pins). That is the smallest margin of the report, and a
change at integration that slows the registers' tree against the macro
branch by a few picoseconds at the fast corner would break it. Sign-off hold
at the macro inputs stays met with 0.159 ns at the slow corner and 0.0675
ns at the fast corner (``u_bs3``).

8 Views
=======

The hand-off views of both revisions (``make views`` and ``make
views-eco``: LEF, Liberty at the slow, typical and fast corners, each
written in a session of its own, netlist, SPEF of the slow and fast
corners, and SDC by mode) were built in the same clone from run 22's
databases after the lanes, and read back (``views_check: PASS`` for each).
They are not steps of ``make signoff``. The layout picture of revision A
is ``r22_final.png`` (``make image``), and the area that revision B
changed is ``r22_eco_area.png`` (``make eco-image``: 61 new cells, 36
spare cells taken over, 44 spare cells left).
