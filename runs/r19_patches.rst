.. ---------------------------------------------------------------------------
.. r19_patches.rst  Minimum-area patches kept through the timing ECO stage
.. ---------------------------------------------------------------------------

=======================================================
Minimum-area patches kept through the timing ECO stage
=======================================================

1 Cause
=======

Run 18 failed sign-off's routing and DRC checks on 9,609 and 45,346
minimum-area violations that its timing ECO stage left (``r18_correlation.rst``).
That record traced the loss to the stage's first detailed route, which had
stopped on DRT-1010. That explanation is withdrawn. The router writes each
minimum-area patch as a rectangle in the net's wire, and parasitic
extraction orders every wire again before it reads it, which drops the
rectangles. Counted over the first 3,001 nets of run 18's routed database
(``7_route.odb``) in one OpenROAD session:

.. code-block:: text

   wire codes      paths   points  vias    patches  junctions
   as routed       46,270  66,997  20,727  4,483    0
   after extract    3,001  29,181  20,727  0        4,402

The timing ECO stage extracted the database before it repaired, and again
before it wrote ``7_fix.odb``. The final and ECO stages write their
databases before they extract, so revision B's reroute of run 18 had its
patches, as its routing check showed.

2 Fix
=====

``flow/fix.tcl`` now extracts a copy of the database in an OpenROAD session
of its own (``flow/extract_copy.tcl``) and reads back only the SPEF of each
corner, so the session that writes ``7_fix.odb`` never extracts.

Two further changes went in with it:

- The router's first call in a session routes every net again from the
  guides. Run 18's route, timing ECO and revision B ECO stages each began
  with about 16,900 violations at iteration 0. The stage therefore takes
  every signal wire off before that call, so that no wire that the router
  cannot read back (DRT-1010, 44 nets at off-grid macro pins in run 18)
  stops it, and the cost is the same.
- The stage repairs in rounds. After each detailed route it extracts,
  and if a pin is still over a slew or capacitance limit, or a slack is
  negative, it repairs and routes the changed nets again in the same
  session, for up to two rounds. A net still over its limit on routed
  wires is split by a ``sg13g2_buf_4`` half-way between the driver and its
  loads more than 100 um away. Run 18's misses were such nets. A
  ``sg13g2_nor2_2`` drove the D pin of ``u_combiner.src_x0[5]`` 490 um away
  (0.336 pF, 4.55 ns of slew when the stage started), and a ``sg13g2_buf_1``
  fanout buffer drove ``B_DIN[31]`` of ``u_acc_im`` 500 um away. Repair by
  the placement estimate saw neither net as over its limit.

3 Run 19
========

Run 19 is the timing ECO stage of commit ``3b8084a`` on run 18's routed
database (``make signoff`` in a build folder holding run 18's stages up to
detailed routing, whose stamps match that commit), followed by the final and
GDS stages, both sign-off lanes and revision B's ECO on it. From the stage
summaries (``fix_before.txt``, ``fix_round1.txt``, ``fix_summary.txt``):

.. code-block:: text

   fix: round 1, 7 pins over slew or capacitance
   fix: net _021080_ split, 2 far loads on fix_split_2 at (2054.0365, 768.3115)
   fix: 55641 signal nets lose their wires before the first detailed route
   fix: round 2, 2 pins over slew or capacitance
   fix: net net22081 split, 3 far loads on fix_split_5 at (1976.899, 1075.069)

The table compares the stage in run 18 with run 19, on the flow's scaled
extraction at the slow corner (hold at the fast corner).

================================  ==============  ==============
Figure                            Run 18          Run 19
================================  ==============  ==============
Setup WNS before the stage (ns)   -0.388          -0.388
Setup WNS after (ns)              0.138           0.324
Hold WNS after, fast (ns)         0.073           0.080
Pins over slew after              1               0
Pins over capacitance after       4               0
Repair rounds                     1               2
Nets split                        0               5
Cells added                       244             253
Router violations                 0               0
Patches, first 3,001 nets         0               4,534
================================  ==============  ==============

Sign-off of run 19's revision A (``make signoff`` lane A, output in the
build folder) passed 29 checks, routing (0 rule violations) and the DRC deck
(862 rules, 0 violations) among them, as well as electrical at every corner
(worst slew 0.555 ns against 0.595 ns at a macro input, worst capacitance
296 fF against 300 fF). Its verdict read

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.32382, recorded as 0.13842 (within 0.169)
   SIGNOFF FAIL xcor (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

because the recorded figures were still run 18's. The slack figures of both
revisions were then recorded from run 19 (``signoff run --only lock,slack
--record``), and the file was committed.

4 Revision B's reroute
======================

The ECO stage of revision B calls the router once in a fresh session as
well, so it routes every net again from the guides rather than only the
nets whose pins changed, as ``r18_eco.rst`` states. Compared net by net,
revision B of run 18 has the same wires as run 18's routed database on
36,044 of 55,877 nets. Sign-off's ``frozen`` check holds the placement,
pins, clock tree and outline, and does not compare wires.
