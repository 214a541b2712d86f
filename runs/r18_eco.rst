.. ---------------------------------------------------------------------------
.. r18_eco.rst  Revision B: early exit as an ECO on run 18
.. ---------------------------------------------------------------------------

=============================================
Revision B: early exit as an ECO on run 18
=============================================

1 Change
========

Revision B adds early exit (specification, section 13) to run 18's final
database by ``make eco`` (``flow/eco.tcl``). No tool computes a functional
patch, so the change is written by hand as a small module of patch logic
(``eco/xcor_revb_eco.v``). Its inputs are existing register outputs and the
present D nets of the registers whose next state changes, its outputs the
new D values and the new stop term. Yosys maps it to the kit's cells, and
the stage places the cells into the database beside the logic they serve,
taking spare cells of the same kind within 150 um first. Every anchor is
found by its register name, and the stage stops when one is missing.

The ten new flops (``EARLY_EXIT`` ENABLE and THRESHOLD, and the exit stop)
are spare flops that revision A already holds on clock leaves and in the
scan chains, with spare muxes as their load enables. The read data terms are
ORed into the D nets of ``u_ahb_bridge.response_rdata``, the state register
goes to FINISH and the hypothesis index holds on an exit, and ``seq_stop`` is
``stop`` ORed with the exit stop for the three loads of the stop net that
lead only into the issue stage.

Every cell of revision A is locked while the new cells are legalized, so
none moves, and only the nets whose pins changed lose their wires. The
router then routed every net again from the guides, because the database
it read had lost its minimum-area patches in the timing ECO stage
(``r19_patches.rst``, section 4).

2 Figures
=========

The figures of the ECO stage on run 18's final database are listed below,
from ``reports/eco_summary.txt`` of the ECO folder, timed on extracted
parasitics scaled as sign-off scales them.

===================================  ==========  ==========
Figure                               Revision A  Revision B
===================================  ==========  ==========
Patch cells new                      n/a         57
Fanout buffers                       n/a         4
Antenna diodes                       n/a         9
Spare cells taken over               n/a         36
Cells moved                          n/a         0
Nets rerouted                        n/a         162
Nets unread by the router, rerouted  n/a         44
Router violations                    0           0
Setup WNS, slow (ns)                 0.138       0.134
Hold WNS, fast (ns)                  0.073       0.076
Hold network slack, slow (ns)        1.608       1.336
Patch paths, slow setup / fast hold  n/a         0.847 / 0.211
===================================  ==========  ==========

The changed area is shown in ``r18_eco_area.png``: new cells in red, spare
cells taken over in orange, spare cells left in green, over the register
block and the sequencer. The few red cells further away are the OR gate of
the stop beside the issue stage and the diodes.

The stage's reroute met DRT-1010 on 44 macro-pin nets, as the timing ECO
stage of revision A did, and routed them again. Revision A's final database
carries that stage's loss of minimum-area patches (``r18_correlation.rst``).
The ECO's detailed route repaired them: the five nets examined there have
their patches again in revision B, and sign-off's routing check passes on
revision B (6 of 6 items) where it fails on revision A.

The trace comparison of revision B (``make trace-revb``) passes: 12 bench
runs, 83 searches, equal to the model cycle for cycle, with the exit
comparison and the first cycle of the exit stop checked in each, and the
issue monitor finds no butterfly issued after a stop. The scan shift
simulation passes through all eight chains of revision B's netlist, the
four-state reset check of the revision B RTL passes with the identifier
0x58430002 (``eco/xcor_revb_reset.patch``), and the reset-domain check of
its synthesized netlist passes. The clock report fails as revision A's does,
``u_bs0`` leading by 1.025 ns at the slow corner and ``u_acc_re`` by
0.222 ns at the fast corner. The hand-off views of revision B were built and
read back (``make views-eco``).

3 Sign-off
==========

The sign-off command ran on revision B with every check but the DRC deck,
which was started after it on its own (``r18_eco_signoff.txt``). Of the 33
checks run, 28 pass and 4 are not applicable. Among them: ``frozen`` (ports,
clock tree, placement, pins, pin order and outline unchanged against run
18's final database), ``equiv`` (4,742 of 4,742 registers, 35 outputs and
2,376 macro inputs proved equal to the resynthesized revision B RTL),
``goals`` (61 cells added or moved, at most 200), the bench (17 of 17),
gate-level runs (24 of 24), ``routing`` (0 violations on 56,208 nets),
``antenna``, ``lvs``, setup and hold at every corner in both modes (setup
WNS 0.134 ns, hold 0.076 ns) and IR drop (0.080% on VSS, 0.060% on VDD at
35.4 mW). The verdict was:

.. code-block:: text

   SIGNOFF FAIL xcor_eco (not signed off): 28 passed; failed: electrical;
   not applicable: rebuilt, levels, faults, record; not run: drc

``electrical`` failed on one slew pin and five capacitance pins, revision
A's nets, because the pending rows of revision B were written after the run
started. With them in place, a run of ``lock`` and ``electrical`` alone
reads OPEN (``SIGNOFF PARTIAL xcor_eco``, electrical open). The DRC deck on revision B's GDS, run on its own (``--only lock,drc``, 41 minutes), found no violation; its only failed item was a pending row written before it ended, which had nothing under it and is removed. With the rows as they now stand, revision B is open only on ``electrical``, one slew and five capacitance pins that it keeps from revision A.
