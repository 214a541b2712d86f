.. ---------------------------------------------------------------------------
.. r21_closure.rst  Macro clock leads trimmed on extracted parasitics
.. ---------------------------------------------------------------------------

=================================================
Macro clock leads trimmed on extracted parasitics
=================================================

1 Run
=====

Run 21 rebuilt revision A from run 20's clock tree database
(``5_cts.odb``, unchanged) through global routing, detailed routing, the
timing ECO stage, the final stage and GDS, at 8 threads, and then built
revision B on it. The changes are those of commits ``64b8e23`` and
``d017bdc``. Global routing repairs again after its antenna repair, the
timing ECO stage reroutes only the nets it changed, repairs pins near their
electrical limits and trims the macro clock leads, and both ECO stages route
in a session of their own. Sign-off was run on revision A with the checks
that give the recorded figures (``--only``, no DRC, LVS, equivalence or
gate-level simulation), and on revision B likewise.

2 Global routing
================

In run 20, antenna repair inserted 68 jumpers and 49 diodes after the last
electrical repair, and two combiner source nets from ``u_combiner.nrm[0]``
were left at 4.7 ns of slew. Run 21 estimates again after the antenna
repair, repairs slew, capacitance, setup and hold, routes the changes
incrementally and checks the antennas once more. The repair found little:

.. code-block:: text

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

The global-route summary before that repair (``grt_antenna_summary.txt``,
equal to run 20's final one) and after it (``grt_summary.txt``) is listed
below.

==============================  ==============  ==============
Global route, estimated         After antennas  After repair
==============================  ==============  ==============
Setup WNS, slow (ns)            -0.896          +0.054
Setup TNS (ns)                  -1.775          0.000
Hold WNS, fast (ns)             -0.080          +0.080
Slew / capacitance pins over    6 / 2           0 / 0
Fanout pins over                1               0
Hold network slack, slow (ns)   0.746           0.746
==============================  ==============  ==============

Detailed routing therefore started with setup and hold met on the estimate.
It took 38 minutes, 17,018 violations at its first iteration and none at its
fifth, and one antenna round with 45 diodes.

3 Timing ECO stage
==================

The stage used to take the wires off every signal net before its first
detailed route, so each round was a full reroute (61 minutes in run 20).
Its comment gave DRT-1010 as the reason, which the run 19 record had
withdrawn. Run 21 reroutes only the nets whose pins changed. Each round
checks and repairs in one OpenROAD session, which writes the edited
database and its guides, and routes in the next, which reads them. The
check of a round extracts a copy of the database and runs the clock report
of the slow and fast corners on the same copy, side by side.

The first check found one capacitance pin over its limit, two pins within
7% of a limit and two macros outside the trim band. Round 1 then repaired
and routed:

.. code-block:: text

   fix: check 1, 4 violations, slew and capacitance margin and clock leads included
   fix: round 1, 1 pins over slew or capacitance, 2 within the margin
   fix: net _077111_ split, 1 far loads on fix_split_1 at (524.375, 587.706)
   fix: net net17546 split, 2 far loads on fix_split_2 at (478.114, 600.12225)
   [INFO RSZ-0032] Inserted 168 hold buffers.
   fix: round 1, 174 cells added, 1 resized so far
   fix: round 1, 308 nets rerouted

The router's iterations read 755, 341, 326, 2 and 0 violations, with no
DRT-1010. One antenna round inserted 3 diodes and needed 87, 1, 1 and 0.
The second check found nothing left, and the stage wrote its database:

.. code-block:: text

   fix: check 2, 0 violations, slew and capacitance margin and clock leads included

The stage's first session took 2 minutes, its routing session 18 minutes
while another build shared the machine, and the second check 1.5 minutes,
about 22 minutes against 61 in run 20.

==============================  ===============  ===============
Timing ECO stage                Run 20           Run 21
==============================  ===============  ===============
Nets rerouted                   56,166 (all)     308
Router, first iteration         17,041           755
Rounds                          2                1
Cells added                     253              177 (3 diodes)
Setup WNS, slow (ns), flow      0.324            0.235
Hold WNS, fast (ns), flow       0.080            0.058
==============================  ===============  ===============

Run 21 was stopped once during its second round, which had been about to
resize a macro clock buffer to a size that its own timing showed no better.
The choice now keeps a macro as it is when no change comes nearer to the
target, and the fast trim point was set to the report's own target of
0.27 ns. Round 1 was not repeated. Its routed database, which two separate
builds had made byte for byte the same (section 6), was checked again with
the corrected script, the counts of round 1 were entered from its log, and
the check found nothing to repair. A clean build gives the same sessions in
one pass.

4 Macro clock leads
===================

The trim works on the leads that the clock report gives (mean
``clk_core`` register arrival less the macro pin arrival, from extracted
parasitics, one corner a session). A macro whose slow lead is over 0.88 ns,
or whose fast lead is under 0.27 ns, is moved towards a slow lead of
0.78 ns, or higher for a macro whose fast lead falls faster, so that its
fast lead keeps 0.03 ns over the floor. Each way of moving it is timed:
the three sizes of its clock buffer, removing a delay cell of its branch,
and feeding the branch from another tree net within 400 um whose driver
keeps its fanout limit, on the extracted parasitics. A delay cell in front
of the buffer (``sg13g2_buf_1``, ``sg13g2_buf_2`` or
``sg13g2_dlygate4sd1_1``) is timed on placement estimates, since it makes
new nets. Round 1 chose:

.. code-block:: text

   fix: round 1 bs0      slow 0.990 fast 0.433: macro_clock_buffer_u_burst_store_u_bs0_u_macro_pad_fix122151
        sg13g2_dlygate4sd1_1 added (estimated), leads expected slow 0.776 fast 0.385
   fix: round 1 acc_re   slow 0.576 fast 0.221: macro_clock_buffer_u_combiner_u_acc_re_u_macro moved from
        delaynet_12_clk_core to delaynet_11_clk_core (tap 63 um away), leads expected slow 0.799 fast 0.309

The leads are listed below in ns. The global-route estimate is the clock
report on ``6_grt.odb``. Its fast column is pessimistic, because a session
with one corner takes the slow corner's capacitance scale for its estimate.
The last columns are ``make clock-report`` on the final database.

========  ===============  ===============  ===============
Macro     Global route     Routed, before   After trim
          slow / fast      slow / fast      slow / fast
========  ===============  ===============  ===============
bs0       0.783 / 0.277    0.990 / 0.433    0.772 / 0.363
bs1       0.698 / 0.283    0.686 / 0.283    0.689 / 0.286
bs2       0.783 / 0.428    0.634 / 0.325    0.638 / 0.328
bs3       0.789 / 0.434    0.634 / 0.326    0.639 / 0.330
fft0      0.720 / 0.209    0.853 / 0.328    0.855 / 0.330
fft1      0.761 / 0.242    0.861 / 0.333    0.863 / 0.336
acc_re    0.549 / 0.177    0.576 / 0.221    0.736 / 0.272
acc_im    0.703 / 0.405    0.586 / 0.280    0.599 / 0.296
========  ===============  ===============  ===============

The clock report passes on both revisions:

.. code-block:: text

   PASS  bs0/A_CLK lead slow         0.772 ns  target 0.5 to 0.9 ns
   PASS  acc_re/A_CLK lead fast      0.273 ns  target >= 0.27 ns
   PASS  acc_re/B_CLK lead fast      0.272 ns  target >= 0.27 ns
   clock_report: PASS (build/xcor/reports/clock_summary.txt, 0 failures)

The delay cell of ``u_bs0`` came within 4 ps of its placement estimate at
the slow corner. The move of ``u_acc_re`` gave 0.736 ns where 0.799 was
expected, because the new branch wire is longer than the distance to the
nearest tap. Its fast lead of 0.272 ns meets the target by 2 ps, which is
the smallest margin of the report. The ratio of fast to slow lead of
``u_acc_re`` is 0.37, against 0.42 to 0.51 for the other macros, since its
branch has more wire and less cell delay. No tree net within reach gives it
more, and a delay cell or a smaller clock buffer gives less.

5 Sign-off figures
==================

Sign-off of revision A with the checks that give the recorded figures
passed 17 checks (``lock design bench size placement routing power slack
corners parasitics sdc constrained exceptions electrical clocks goals
record``). Its figures are entered in ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_hypothesis_cycles=13908 bench_reference_cycles=11517 synth_cells=86545
   die_area_um2=3.2605e+06 core_area_um2=3.177e+06 cell_area_um2=7.9948e+05
   wire_length_um=2.6754e+06 power_mw=35.446 period_ns=8.474 setup_slack_ns=0.23519
   hold_slack_ns=0.058085 timed_endpoints=21494 exceptions=26 excepted_endpoints=596
   max_delays_ns=67.948 grid_cycles=4.5657e+05

Every slew and capacitance is now well inside its limit. The worst pins at
the slow corner are listed below, from the ``electrical`` check.

=============  ==========================================  ==========================================
Limit          Run 20                                      Run 21
=============  ==========================================  ==========================================
Slew           ``u_fft1`` A_REN 0.555 of 0.595 ns (6.8%)   ``u_acc_im`` B_DIN[27] 0.503 of 0.595 ns
                                                           (15.5%)
Capacitance    ``_159828_/Y`` 296.2 of 300 fF (1.3%)       ``u_fft0`` A_DOUT[26] 52.1 of 64 fF (18.5%)
=============  ==========================================  ==========================================

The typical and fast corners are further inside (slew 0.296 of 0.476 ns and
0.178 of 0.38 ns, capacitance 47.0 and 41.9 of 64 fF).

The three worst setup paths at the slow corner and hold paths at the fast
corner, from the sign-off timing reports (``scripts/worst_paths.py``):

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

Setup is limited by the combiner's product of B and conjugate A: the
source register is clocked 0.2 ns late from the gated branch of the
``u_bs2`` and ``u_bs3`` clones, and a ``sg13g2_buf_2`` (``place17710``)
drives 216 fF across the combiner in 0.60 ns, ahead of 23 levels of the
partial-product tree. In run 20 the same source register set the worst
path, at 0.324 ns. Hold is limited by short paths between registers of one
leaf at the fast corner, which the repair holds at the flow's 0.08 ns margin
and sign-off's extraction reads 0.022 ns less. Shift mode's setup paths run
from the AHB ports, whose budget is held in that mode too, and its hold
paths are those of the functional mode.

6 Repeating a build
===================

A second build of the timing ECO stage, from the same ``7_route.odb`` at 8
threads in another folder, wrote the same round 1 routed database
(``7_fix_routed1.odb``, MD5 ``1a3cab1905a455cfebea24bfae60bd4f`` in both,
content fingerprint ``cba69b84...``), and every router line of the two logs
was equal. Revision B was built twice on run 21's final database at 8
threads, in ``build/xcor_eco`` and in another folder, and the two
``8_final.odb`` have the same MD5 (``bd38a1eed1f519e9234447483b9f490d``).

Before the change, two revision B builds at 3 threads from run 20's
database differed first at the track assignment
(``DRT-0186 Done with 32525 vertical wires`` against 32522) and then by one
antenna diode. The ECO stage sorted net handles, which follow memory
addresses, so its fanout buffers took other names with another thread
count, and it routed in the session that had made the edits, where the
router's result changed from run to run. Four detailed routes from the
edited database read afresh, at 1 and 3 threads, were equal. Both ECO
stages now take nets in name order and route in a session that reads the
edited database. The timing ECO stage of revision A sorted net handles in
the same way when it split nets.

An ``.odb`` file holds no path or date: run 20's final database written
again in two sessions, to other folders and names, kept its MD5.
``scripts/db_fingerprint.py`` (``make fingerprint``) hashes the content of a
database, instance by instance and net by net, independent of the order of
creation, and was seen to change when one instance moved by one site.

7 Not run
=========

DRC, LVS, equivalence, gate-level simulation, coverage, mutants, IR drop and
the scan and reset checks were not run on run 21 before its figures were
recorded. They are part of the release run, ``make signoff`` from a clean
checkout (``r22_release.rst``).
