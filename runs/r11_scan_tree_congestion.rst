.. ---------------------------------------------------------------------------
.. r11_scan_tree_congestion.rst  Scan stitching, first tree, mouth congestion
.. ---------------------------------------------------------------------------

===========================================================
Run 11: scan chains, first clock tree and mouth congestion
===========================================================

1 Scan and clock tree
=====================

Run 11 took the placement of run 10 further. The chains were stitched after
global placement along a serpentine of 40 um bands, six parts on
``clk_core`` and one each on ``clk_smp`` and ``hclk``:

.. code-block:: text

   scan: chain 0 on clk_core   680 flops
   scan: chain 5 on clk_core   681 flops
   scan: chain 6 on clk_smp    459 flops
   scan: chain 7 on hclk        91 flops

The tree was built with the macro clock pins held back, and each macro was
then hung on a buffer of its own, fed from the tree net that brought it
nearest 0.7 ns ahead of the mean register arrival (2.518 ns at the slow
corner, placement parasitics). The leads came out between 0.674 and
0.787 ns. Repair after the tree left a slow-corner setup TNS of -0.020 ns
and needed 2,293 hold buffers, nearly all on scan paths between flops of
different gated branches, not at the macros.

2 Global route
==============

Global routing with layer adjustments of 0.65, 0.50, 0.15 and 0.15 on
Metal2 to Metal5 did not converge: after 55 extra iterations it still had
overflow, and the run was stopped. A trial of three iterations gave 7,445
vertical and 122 horizontal overflows, all over the two towers and none in
the middle column. Typical entries lie inside ``u_bs1`` and ``u_bs2``:

.. code-block:: text

   Vertical 302.4 453.6 capacity:0 usage:3 overflow:3 net:_075410_ net:bs_rdata\[24\]
   Vertical 432.0 496.8 capacity:0 usage:2 overflow:2 net:bs_rdata\[18\] net:bs_rdata\[91\]

The macros block Metal1 to Metal4, so nets of a shared channel (read data
captured at the macro pins, write data and masks) can leave it only
through its mouth, on Metal3 and Metal5. A 130 um mouth at an adjustment of
0.5 on Metal3 was full, and the router pushed the rest across the macros.
The same held for the 150 um accumulator channel.

3 Fix
=====

Run 12 widens the burst store channels from 130 to 180 um and the
accumulator channel from 150 to 200 um (both towers still fit the core
height), lowers the adjustments to 0.40, 0.30, 0.10 and 0.10, and places
with routability-driven global placement.

======================  ==========  ==========
Figure                  Run 11      Run 12
======================  ==========  ==========
Burst store channels    130 um      180 um
Accumulator channel     150 um      200 um
Metal2 / Metal3 cut     0.65 / 0.5  0.40 / 0.30
Global route            overflow    see index
======================  ==========  ==========
