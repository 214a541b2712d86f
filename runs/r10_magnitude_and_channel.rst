.. ---------------------------------------------------------------------------
.. r10_magnitude_and_channel.rst  Combiner magnitude path and butterfly channel
.. ---------------------------------------------------------------------------

==================================================
Runs 09 and 10: combiner magnitude and channel
==================================================

1 Cause
=======

Run 08 placed the design at ``FFT_WIDTH`` 14 with one failing endpoint, the
magnitude register of ``xcor_combiner``:

.. code-block:: text

   Startpoint: u_combiner.acc_b_im[0]$_DFF_P_
   Endpoint: u_combiner.magnitude[31]$_SDFFE_PP0P_
                                    -0.307   slack (VIOLATED)

The path runs from the port B write register through a 32-bit negation and
the OR that collects the magnitudes of the sums for the inverse
normalization. Synthesis maps the negation as a carry chain of about 30
gates.

2 First fix
===========

Run 09 gave the negation a cycle of its own and moved the OR into the cycle
that forms the bit length. The negation alone still failed, at -0.658 ns,
because the carry chain is the long part:

.. code-block:: text

   Startpoint: u_combiner.acc_b_re[0]$_DFF_P_
   Endpoint: u_combiner.magnitude_re[31]$_SDFFCE_PN0P_
                                    -0.658   slack (VIOLATED)

3 Second fix
============

Only the bit length of the largest magnitude is used. For a negative sum x,
``~x`` is ``|x| - 1`` and has the bit length of ``|x|`` unless it is a run of
low ones, which happens only for ``x = -2^k``; then ``~x`` shifted up with a
one below has it. Run 10 ORs that value in the original cycle, with no carry
chain and no extra flop. The rule was checked on every power of two and on
200,000 random values, and the combiner unit bench, the testbench and the
trace still match the model.

Run 10 also widened the butterfly channel from 320 to 400 um, as run 08
derived from the engine at ``FFT_WIDTH`` 18.

4 Figures
=========

The table compares the three placements, all at ``FFT_WIDTH`` 14.

======================  ========  ========  ========
Figure                  Run 08    Run 09    Run 10
======================  ========  ========  ========
Setup WNS (ns)          -0.307    -0.658    -0.142
Setup TNS (ns)          -0.307    -2.095    -0.426
Hold WNS (ns)           -0.641    -0.642    -0.642
Cell area (um2)         717,717   725,941   711,640
Utilization             0.573     0.573     0.571
======================  ========  ========  ========

The five endpoints that still fail in run 10 are the first carry-save stage
of the detector's power units, behind the select between the inverse sink
and the leading-edge reads (``u_detector.searching``). The goal for this
stage, -0.42 ns, is met.

5 Not checked
=============

No global route was run on runs 08 to 10. Hold is before the clock tree, so
it shows only the macro input hold that the early macro clock is to remove.
