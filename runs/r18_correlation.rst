.. ---------------------------------------------------------------------------
.. r18_correlation.rst  Run 18: flow against sign-off, rotator stage
.. ---------------------------------------------------------------------------

======================================================
Run 18: flow timing matched to sign-off, rotator stage
======================================================

1 Cause of the gap
==================

Run 17 read -0.484 ns at the slow corner in the flow's final report and
-0.681 ns in sign-off. The flow extracted with the nominal rules, while
sign-off multiplies the extracted capacitance by 1.12 at the slow corner
and by 0.88 at the fast one. With that scaling added to the flow
(``flow/extract.tcl``), run 17's database read -0.911 ns, now 0.23 ns worse
than sign-off. The rest of the gap was the Liberty: the flow read the cell
timing of the kit's ``libs.ref``, a later characterization (revision 0.1.4),
and sign-off reads the flow platform's copy (revision 0.1.3). Both sessions
of the table below timed run 17's worst path on the same database with one
corner loaded.

====================================  ==========  ==================
Timing of run 17's database, slow     WNS (ns)    Worst endpoint
====================================  ==========  ==================
Flow, nominal rules, kit Liberty      -0.484      ``partial_i[10]``
Flow, scaled rules, kit Liberty       -0.911      ``partial_i[10]``
Flow, sign-off SPEF, kit Liberty      -0.911      ``partial_i[10]``
Flow, sign-off SPEF, platform         -0.680      ``partial_i[10]``
Flow, scaled rules, platform          -0.680      ``partial_i[10]``
Sign-off                              -0.681      ``partial_i[10]``
====================================  ==========  ==================

The flow now reads the platform's Liberty (``flow/config.tcl``), scales the
placement and global-route estimates by corner as sign-off scales the
extraction (``flow/rc.tcl``), and times routed stages on extracted
parasitics scaled the same way. The repair margins of 10% on slew and 15%
on capacitance cover the difference between global and detailed routes and
the diodes added after the last electrical repair.

2 Changes of run 18
===================

Run 18 was built from commit ``0c3463d``, whose flow and RTL every stage
stamp of the run matches, with these changes against run 17:

- The rotator registers its word selects and the selected sample in front
  of the multiplier. Both stage-1 sources take 7 cycles, so a hypothesis
  takes 13,908 cycles at the ports instead of 13,904.
- The outline is fixed at 2,183.04 x 1,455.30 um (core).
- Four spare clusters (80 cells and 80 tie cells, 20 flops) are placed
  after global placement beside the registers, sequencer, detector and issue
  stage, in the chains and on clock leaves.
- Global route measures each macro's clock lead on the routed estimate and
  puts delay buffers in front of a macro that leads by more than 0.85 ns.
- The antenna repair at global route follows the last electrical repair,
  and detailed routing repeats antenna repair until the check is clean.
- The timing ECO stage (``make fix``) is in the chain. It locks every placed
  cell, so that only new and resized cells move, and reroutes only the nets
  whose pins changed. Its reroute of run 13 had stopped on DRT-1010, wires at
  off-grid macro pins that the router cannot read back. The stage now reads
  the names from the router's messages, removes those wires and routes them
  again (44 nets in run 18).

3 Stages
========

The figures of run 18 by stage are listed below (slow corner setup, fast
corner hold).

=======================  ==========  ==========  ==========  ===========
Stage                    Setup WNS   Setup TNS   Hold WNS    Hold network
                         (ns)        (ns)        (ns)        slack (ns)
=======================  ==========  ==========  ==========  ===========
Placement                0.176       0.000       n/a         n/a
Clock tree               0.077       0.000       0.080       n/a
Global route             -0.896      -1.775      -0.080      0.746
Detailed route           -0.388      -0.388      0.028       1.616
Timing ECO (fix)         0.138       0.000       0.073       1.608
Sign-off                 0.138       0.000       0.073       n/a
=======================  ==========  ==========  ==========  ===========

At global route the macro leads were 0.576 to 0.946 ns before the trim and
0.575 to 0.826 ns after six delay buffers. Four endpoints missed setup at the
end of global route. Two of them were ``u_combiner.src_x0`` bits behind a
``sg13g2_nor2_1`` that drove 0.364 pF with 4.65 ns of slew, a net that the
antenna repair had extended with a jumper after the last electrical repair:

.. code-block:: text

        2    0.364    4.650    3.277   10.820 ^ _101642_/Y (sg13g2_nor2_1)
                      4.738    0.539   11.360 ^ u_combiner.src_x0[6]$_DFF_PN0_/D
                                       -0.896   slack (VIOLATED)

Detailed routing was started at that figure, since the miss was confined to
two nets that the routed timing ECO repairs, and a second global route would
not have fitted the run into the time available. This departs from the rule
of starting detailed routing within about 0.1 ns. Routing ended with no
violation and a clean antenna check after one repair round.

The timing ECO stage found one setup endpoint at -0.388 ns, six slew, three
capacitance and four fanout violations on the routed database. It added 244
cells and resized 3, rerouted 406 nets and, after the router's DRT-1010 on
its first read, 44 more at macro pins, and ended with no router violation
and one antenna round:

.. code-block:: text

   fix: 244 cells added, 3 resized
   fix: 406 nets rerouted
   reroute: attempt 0, 44 nets unread by the router lose their wires
   slow max slack ns               0.138
   fast min slack ns               0.073

The spare gates are dont_touch, which ``global_connect`` passes over, so
their supply pins were on no net in the first final database. Sign-off's
``grid`` check failed on 120 pins. The final stage now clears the flag for a
moment around ``global_connect`` (``flow/final.tcl``), and the run was signed
off on that database.

4 Flow against sign-off
=======================

The flow's final report and the sign-off command agree on run 18 at the
slow corner, as listed below.

==================================  ==========  ==========
Figure, slow corner                 Flow        Sign-off
==================================  ==========  ==========
Setup WNS (ns)                      0.138       0.138
Hold WNS, fast corner (ns)          0.073       0.073
Slew pins over                      1           1
Capacitance pins over               4           4
==================================  ==========  ==========

5 Sign-off
==========

The sign-off command ran on run 18's final database and GDS in both modes
(``r18_signoff.txt``). Of its 34 checks, 26 pass and 5 are not applicable:
setup and hold at every corner in both modes (WNS 0.138 ns, hold 0.073 ns),
antennas, LVS, IR drop (0.080% on VSS, 0.060% on VDD at 35.4 mW), the bench
(14 of 14), gate-level runs (18 of 18), coverage (98.9% of lines, 96.8% of
branches), mutants (27 of 30, 16 of 20), equivalence, crossings, clocks,
grid, placement and goals. The verdict is SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  routing      5 of 10 items passed, 700 s
           fail rules/Min_Area/Metal2: 8437 in .../routing/violations.txt
   FAIL  drc          3 of 8 items passed, 2977 s
           fail rule/M2.d: 40914 of 'Min. Metal2 area (um2) = 0.144'
   OPEN  electrical   13 of 19 items passed, 230 s

The minimum-area violations come from the timing ECO stage. The wires of
the nets it did not reroute came back from its detailed route without the
router's min-area patches: net ``_003534_`` had 20 paths and one patch in
the routed database and a single path and no patch after the stage. The
routed database before the stage passes the sign-off routing check (6 of 6
items), as run 17's did. A plain detailed route of the routed database in a
session of its own, with no change, kept every patch of five such nets, so
the loss was taken to follow the stage's first detailed route, which
stopped on DRT-1010 while reading the design. Run 19 found the actual cause,
the stage's own parasitic extraction (``r19_patches.rst``). Electrical
is open on one slew pin at a macro input and four capacitance pins of
0.31 to 0.34 pF.

The project's own checks on run 18: the scan shift simulation passes through
all eight chains, the four-state reset check, the reset-domain check (no
flop cleared by another domain's reset) and the trace comparison (9 runs, 62
searches) pass, and the clock report fails on the ``u_bs0`` lead (0.939 ns
against 0.9 ns at the slow corner) and ``u_acc_re`` (0.230 ns against
0.27 ns at the fast corner). The hand-off views were built and read back.
