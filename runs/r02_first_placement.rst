.. ---------------------------------------------------------------------------
.. r02_first_placement.rst  First placement of the full RTL
.. ---------------------------------------------------------------------------

=========================================
Run 02: first placement of the full RTL
=========================================

1 Result
========

The complete RTL was synthesized at ``FFT_WIDTH`` 16 and placed through the
whole flow. Synthesis gave 48,359 cells without buffers and ties (100,266
with the 51,907 buffers of the delay mapping, which the floorplan removes).
At 56% the core came out at 2,239.7 x 1,493.1 um. The placed design missed
the setup goal:

.. code-block:: text

   wns ns                       -1.904
   tns ns                     -150.390
   hold wns ns                  -0.634

2 Diagnosis
===========

Every failing endpoint was the first stage of a multiplier. The worst path
started at ``u_sequencer.pass_block[0]``, which selects the burst store word
in the same cycle as the first partial products of the rotator and the
combiner. The select fans out to every operand bit, and its buffer tree
alone took 2.6 ns before the multiplier began:

.. code-block:: text

   0.453 ^ u_sequencer.pass_block[0]$_DFFE_PN0P_/Q
   2.605 ^ place33823/X (sg13g2_buf_1)
   9.757 v u_combiner.qq_low_m1[22]$_DFF_P_/D
  -1.904   slack (VIOLATED)

The detector squares failed the same way, behind ``u_detector.searching``,
which chooses between the sink and the read banks. Hold failed only at the
macro inputs, where the clocks are still ideal and the macro clock is not yet
early.

A ``repair_timing -setup`` pass on this database was tried as well. It took
140 s and reached -0.846 ns, and detailed placement afterwards put the worst
path at -2.12 ns, so repair cannot replace the pipeline stage.

3 Fix
=====

The select had to leave the first multiplier stage, or the stage had to
become shorter. The next RTL version forms each product in
``xcor_rotator``, ``xcor_combiner`` and ``xcor_detector`` as Booth rows
compressed to a carry-save pair in the first stage and adds the pair in the
second, so the stage now fits behind the select (run 03).

4 Not checked
=============

Hold with a clock tree, routing and parasitics were not run at this stage.
