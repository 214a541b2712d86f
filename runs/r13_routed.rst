.. ---------------------------------------------------------------------------
.. r13_routed.rst  First routed design and sign-off run
.. ---------------------------------------------------------------------------

=============================================
Run 13: first routed design and sign-off run
=============================================

1 Routing
=========

Run 13 is the design of ``r12_gate_clones.rst`` taken through detailed
routing. The router converged in five passes, and the 10 antenna violations
left after it were mended by diodes and one more routing pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17420.
   [INFO DRT-0199]   Number of violations = 7659.
   [INFO DRT-0199]   Number of violations = 6595.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2731106 um.

The first attempt of this run stopped after routing, because the diodes
found no room among the fill cells (DPL-0036) and the routed database had
not been written. The stage now writes ``7_route_first.odb`` after routing
and removes the fill cells around the antenna repair.

2 Routed timing
===============

Extracted with the flow's nominal rules, the routed design misses setup at
the slow corner by 1.61 ns, against -0.36 ns on the global-route estimate.
The sign-off command's own extraction gives -1.98 ns at 216 endpoints. Hold
is met at every corner. The misses are in the combiner, and the worst path
starts at a delay register that placement put in the channel of
``u_bs2`` and ``u_bs3``, about 1.3 mm from its logic:

.. code-block:: text

   0.457    2.637 v u_combiner.delay_block[0][6]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   3.101    6.262 ^ _111327_/Y (sg13g2_o21ai_1)          0.277 pF, slew 4.085 ns
   0.856    7.118 v _111329_/Y (sg13g2_nand2_1)
                  ...
  -1.608   slack (VIOLATED)

A single ``o21ai_1`` drives 0.277 pF across the middle column. The same nets
break the slew and capacitance limits (105 pins over 2.5 ns, 92 pins over
300 fF at the slow corner). The placement and global-route estimates did not
see these wires at their routed length.

3 Timing ECO
============

``flow/fix.tcl`` reads the routed database with extracted parasitics,
repairs on it and reroutes the touched nets. On run 13 it made the
following changes: 23 buffers and 12 resized gates from ``repair_design``,
130 resized gates from setup repair (the slow-corner WNS went from -1.61 to
-1.29 ns), and 344 hold buffers. The setup repair's rebuffering stopped on a
net whose global route it could not rebuild (RSZ-0074). Rerouting then
failed twice. Routing only the 1,446 touched nets stopped on wires of the
first routing pass that the router cannot read back (DRT-1010, off-grid
accesses to macro pins). Rerouting every macro-pin net as well gave 331,132
violations after the first pass, and the run was stopped. The stage is
therefore left out of the chain, and the sign-off run used the routed
database of section 1.

4 Sign-off run
==============

The sign-off command ran on the routed database and its GDS in both modes
(``r13_signoff.txt``). Of 34 checks, 26 passed, among them the testbench on
the routed netlist (16 of 16), equivalence with the synthesized netlist,
crossings (11 of 11), hold at every corner, antennas, routing, IR drop, LVS
and DRC with the kit's main and extra rules (68 minutes). Four failed:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.9842 ns (at least 0), u_combiner.delay_block[0][6]$_DFF_P_/Q
           to u_combiner.partial_re[17]$_DFF_P_/D; 216 of 9929 endpoints miss, by 176.5 ns in all
   FAIL  rtl          5 of 6 items passed
   ERROR record       0 of 1 items passed
   figures: power_mw=35.042 setup_slack_ns=-1.9842 hold_slack_ns=0.047398

``record`` had no figures to compare against yet, and a run with ``--record``
then wrote the first five (``runs/signoff.csv``). The static drop was 0.06%
(0.73 mV) with the feed points of the integration notes. The project's own
checks passed on the same database: the scan shift simulation through all
eight chains, the four-state reset check and the trace comparison (25
searches). The clock report failed on ``u_acc_im``, whose clock pins lead the
registers by 1.065 ns at the slow corner. The hand-off views (``make
views``) were built from the routed database and read back.

5 Next
======

The delay registers and the other combiner registers that placement
scattered into the burst store channels must stay beside their logic, or
their long nets must be buffered before routing with the macros seen as
blockages. Both are for the next run, together with the register
mismatches of the ``rtl`` check (``signoff/pending``).

==============================  ============  ============
Figure                          Global route  Routed
==============================  ============  ============
Setup WNS, slow (ns)            -0.357        -1.608
Hold WNS, fast (ns)             0.062         0.023
Overflow / router violations    0             0
Antenna violations              n/a           0
Wire length (um)                3,574,641     2,731,106
==============================  ============  ============
