.. ---------------------------------------------------------------------------
.. r03_scan_enable_budget.rst  Scan enable budget in the placement session
.. ---------------------------------------------------------------------------

==============================================
Run 03: scan enable budget during placement
==============================================

1 Result
========

The second RTL version gave 41,399 cells without buffers and ties and a
core of 2,177.3 x 1,451.5 um. Its placement looked worse than run 02 in the
total:

.. code-block:: text

   wns ns                       -1.374
   tns ns                     -616.248
   hold wns ns                  -0.636

2 Diagnosis
===========

All 400 listed setup failures ended on ``SCE`` pins. The placement session
leaves ``scan_en`` and ``test_mode`` free, so that the scan enable net is
buffered, and it had also given both an input delay of 0 against
``clk_core``. repair_design then met the fanout limit of 8 with a chain of
22 small buffers, and the worst enable reached its flop after 9.1 ns:

.. code-block:: text

   0.000 ^ scan_en (in)
   9.111 ^ u_sequencer.ref_cycles[6]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
  -1.327   slack (VIOLATED)

No mode times that path. ``func`` holds ``scan_en`` at 0 and ``shift`` at 1,
so the budget only pulled the timing-driven placer towards the enable tree.
Timed again without it, the same database gave a worst slack of -0.25 ns and
a total of -0.76 ns.

3 Fix
=====

The placement session keeps both test controls free but gives them no input
delay. The scan enable tree is left to repair_design for slew, capacitance
and fanout, and gets its own timing when the chains are stitched.

4 Figures
=========

The table compares the placement of the same netlist with and without the
budget on the test controls.

=======================  ==============  ==============
Figure                   With budget     Without (r04)
=======================  ==============  ==============
Setup WNS (ns)           -1.374          -0.384
Setup TNS (ns)           -616.248        -0.764
Failing endpoints        over 400        5
Hold WNS (ns)            -0.636          -0.633
Cell area (um2)          741,032         740,763
Utilization              0.581           0.581
=======================  ==============  ==============

The five endpoints left in run 04 are the 32-bit accumulator adds of
``xcor_combiner`` (``acc_b_im``, ``acc_b_re``, ``product_re``), whose carry
chains synthesis had mapped as ripple adders of about 55 gates (run 05).
