.. ---------------------------------------------------------------------------
.. r30_macro_diodes.rst  Antenna diodes at the macro inputs
.. ---------------------------------------------------------------------------

========================================
Run 30: antenna diodes at macro inputs
========================================

1 Cause
=======

The GDS of release 1.3 breaks the kit's cumulative antenna ratio of 200 on
one net, although the flow's ``check_antennas`` and the sign-off command's
``antenna`` check pass it. The kit's own antenna deck passes it too, because
it counts a diode or driver for a net on every layer once any layer joins
it. Counted from the layer that joins it, which ``make antenna-strict`` does
on a run-time copy of the deck, release 1.3's revision A (rebuilt from
commit ``9f46c01``, final database MD5 ``a51f0bde...``, the release's) lists
eight gate shapes:

.. code-block:: text

   antenna_strict: build/xcor/8_final.gds, top xcor, 31 rules, 8 gate shapes listed
     stands gate shape at (1730.915, 136.480) um, metal ratio 206.3, Ant.b_Metal3 and up
     FAIL   gate shape at (1825.885, 1170.898) um, metal ratio 244.6, Ant.b_Metal4 and up
     stands gate shape at (2131.435, 136.480) um, metal ratio 208.7, Ant.b_Metal2 and up
     stands gate shape at (2166.795, 136.480) um, metal ratio 211.0, Ant.b_Metal2 and up
   antenna_strict: FAIL  2 gate shapes over the limit, 6 standing

(one line of each pair of shapes shown). The failing gate lies inside
``u_combiner.u_acc_im``, at its ``B_ADDR[7]`` pin. The standing ones lie
inside ``u_fft.u_fft0`` under its pins. The macro's abstract gives
``B_ADDR[7]`` a gate area of 0.20085 um2 and 16.38 um2 of its own Metal2,
which is 41% of the limit before any routed metal. The net reaches its
driver only on Metal5, so all of its Metal2 to Metal4 counts against that
gate.

2 Fix
=====

``flow/diodes.tcl`` places an ``sg13g2_antennanp`` in the first row in
front of every macro input that logic drives, at the start of global
routing, and legalizes it. A tied input has its tie cell beside the pin and
gets none. Repair splits nets after that, and a buffer can leave a macro
pin on a net whose diode is elsewhere, so global routing places diodes
again after its last repair, and the timing ECO stage after each of its
repair rounds. An input counts as protected by a diode on its net within
40 um of the pin. The final and revision B summaries count the inputs left
without one.

3 Trial builds
==============

Run 30 is a set of builds in the project's checkout at ``THREADS=8``, from
revision A's clock tree database of commit ``9f46c01``. Placement and the
tree are unchanged by the fix.

The first build counted a diode within 30 um and placed none in the timing
ECO stage. Its final summary counted 98 macro inputs without a diode, most
of them byte mask pins of the burst store whose nets the stage had split.
The strict deck still listed no macro gate, and one buffer input in the
burst store channel (``fanout15790``, two gate shapes) at 200.5, which
stands.

The second build is the flow of the release candidate. Global routing
placed 549 diodes and 43 more after its repairs, and the timing ECO stage
78 and 20 in its two rounds, so 690 in all, some of them left on nets that
repair took away from a pin. The router's own antenna repair added 63 diodes
(97 in release 1.3). Four byte mask inputs of ``u_bs2`` and ``u_bs3``
share a net with five other pins, and legalization set their nearest diodes
40 to 48 um away, so the final summary counts them as without a diode. The
strict deck lists no item on revision A's GDS. The flow's own final summary
reads as follows.

.. code-block:: text

   slow max slack ns               0.412
   slow min slack ns               0.197
   fast max slack ns               5.146
   fast min slack ns                0.08
   tns ns                          0.000
   hold network slack ns            1.66
   fanout violations                  20
   macro inputs, no diode              4

The flow counts a diode as a fanout load, which sign-off does not, so its
fanout figure is not sign-off's.
