.. ---------------------------------------------------------------------------
.. r14_channel_detours.rst  Nets between tower channels, Metal5 estimate
.. ---------------------------------------------------------------------------

=====================================================
Runs 14 to 17: nets between channels and their wires
=====================================================

1 Cause
=======

Run 14 rebuilt the design of run 13 to global route on a new machine and
reached the same figures (-0.357 ns at the slow corner after repair, -2.126
ns before it). Its worst path starts at a combiner delay register in the
channel of ``u_bs2`` and ``u_bs3`` and passes a gate in the channel of
``u_bs0`` and ``u_bs1``. The net between the two gates is 472 um long as the
placer sees it, straight through ``u_bs1`` and ``u_bs2``. The global route
takes it out of the tower on Metal5, up the middle column on Metal4 and back
on Metal5, about 1.23 mm:

.. code-block:: text

   _111327_  sg13g2_o21ai_1   595.2  340.2
   _111329_  sg13g2_nand2_1   597.6  812.7
   guide Metal5 590 338 950 345
   guide Metal4 943 338 950 864
   guide Metal5 597 856 950 864

The estimate gave this net 0.158 pF and 2.35 ns of slew, just inside the
limit, and routing gave it 0.277 pF in run 13. The extraction rules hold
the same values for Metal2 to Metal5 at equal width and spacing, but the
platform's estimate gives Metal5 8.6e-5 pF/um against 1.8e-4 pF/um on
Metal3. Metal5 is the only layer across the macros, so every net that leaves
a channel for another one was estimated light by up to half.

2 Channel fences
================

Run 15 tried to keep foreign logic out of the burst store channels during
global placement: each channel was a fence region for the cells on its own
macros' pins (823 and 733 cells), and the fences were removed after global
placement. None of the four variants served:

==========================================  ==========================================
Variant                                     Result
==========================================  ==========================================
timing-driven and routability-driven        stopped in the placer's rebuffering of the
                                            core reset net (RSZ-2008)
routability-driven only                     no virtual repair: -10.4 ns after placement
nets above fanout 200 held, both modes      diverged (GPL-0307)
timing-driven only                          -1.02 ns after the tree, 19 overflows and
                                            4.30 m of wire at global route
==========================================  ==========================================

The fences were dropped, and placement is as in run 13.

3 Estimate
==========

Run 16 gives Metal4 and Metal5 Metal3's resistance and capacitance in the
flow's estimate (``flow/rc.tcl``). Global route then read -1.914 ns before
repair. The first attempt stopped in the incremental route of setup repair
(GRT-0232, at a Metal4 and Metal5 adjustment of 0.10), and 0.05 passed
with no overflow. Repair took setup to -0.818 ns at 137 endpoints, but the
diodes of the antenna repair and the rerouted nets left two nets between
the accumulator and butterfly channels at 3.8 and 4.1 ns of slew, and the
stage ended at -1.591 ns.

Run 17 runs the electrical repair once more after the antenna repair. The
stage ends with no slew, capacitance or fanout violation apart from diode
fanout, and at -1.044 ns. Every one of the twenty worst paths now starts at
``u_sequencer.pass_block[0]``, which selects the burst store word in front
of the rotator's multiplier, across the middle column from the sequencer.

=========================  ==========  ==========  ==========
Figure at global route     Run 14      Run 16      Run 17
=========================  ==========  ==========  ==========
Setup WNS before repair    -2.126      -1.914      -1.914
Setup WNS, stage end       -0.357      -1.591      -1.044
Setup TNS, stage end       -7.94       -67.30      -64.90
Hold WNS, fast             0.062       0.080       0.080
Overflow                   0           0           0
Electrical violations      n/a         2 slew      0
Wire length (m)            3.57        3.59        3.58
=========================  ==========  ==========  ==========

Runs 14 and 16 are shown with the estimate each was made with, so run 14's
figures are optimistic for the nets on Metal5.

4 Routed
========

Both runs were routed with no router violation. The flow's nominal
extraction after routing gives less than the global-route estimate, and the
sign-off command, which scales capacitance by 1.12 at the slow corner, gives
more:

================================  ==========  ==========
Figure, slow corner               Run 16      Run 17
================================  ==========  ==========
Setup WNS, flow extraction        -0.865      -0.484
Setup WNS, sign-off               -1.294      -0.681
Endpoints missing, sign-off       77          91
Setup TNS, sign-off               -27.18      -26.73
Slew pins over, sign-off          11          5
Capacitance pins over, sign-off   47          40
================================  ==========  ==========

Run 17's worst paths start at ``u_rotator.rotate_off`` and
``u_sequencer.pass_block``, the two selects of the burst store word in front
of the rotator's multiplier. A ``sg13g2_nand3_1`` of the select drives
0.101 pF with 1.37 ns of slew, and the multiplier's rows follow in the same
cycle:

.. code-block:: text

   0.744    2.811 v u_rotator.rotate_off$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.297    5.163 v _122585_/Y (sg13g2_nand3_1)
   0.768    5.932 ^ _122593_/Y (sg13g2_nand2_2)
                  ...
  -0.484   slack (VIOLATED)

The capacitance misses are on the capture write data nets to the burst
store macros and on nets loaded by antenna diodes. Three nets made by the
last electrical repair at global route, which runs after the antenna repair,
break the antenna ratio (204 to 212 against 200) in the sign-off check.

5 Next
======

The antenna repair at global route belongs after the last electrical
repair, and the electrical repair needs a margin for the 1.12 capacitance
factor of the slow corner.

The rotator's word comes from the capture flops of all four burst store
macros, in both channels of the west tower, and enters the multiplier's
Booth rows in the same cycle as the two selects. Registering the selected
sample breaks that path but adds a cycle to the rotator's latency, which
the model and the issue trace must then take as well. That is an RTL change
and needs a new run.

The word select can be registered in the rotator, since it changes only
between passes and every read of a pass comes several cycles after it. That
is an RTL change and needs a new run.
