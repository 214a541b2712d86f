.. ---------------------------------------------------------------------------
.. r12_gate_clones.rst  Wider channels, gate clones by channel
.. ---------------------------------------------------------------------------

================================================
Runs 12 and 13: wider channels and gate clones
================================================

1 Global route
==============

Run 12 placed the design with 180 um burst store channels, a 200 um
accumulator channel and routability-driven placement, and routed it
globally with adjustments of 0.40, 0.30, 0.10 and 0.10. Global routing
converged in 71 s with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          315294        114697           36.38%             0 /  0 /  0
   Metal3          453518        172418           38.02%             0 /  0 /  0
   Total          1805889        388354           21.50%             0 /  0 /  0

2 Cause
=======

Timing on the routed estimate then read -3.6 ns, against +0.05 ns after the
tree. The clock, not the logic, had moved. The burst store's gate lay in the
upper channel (421.9, 786.2) and its first tree buffer in the lower one
(421.0, 370.4), with ``u_bs1`` and ``u_bs2`` between them. The tree builder
estimates wires without the macros, so it saw 416 um where the route went
round through the middle column:

.. code-block:: text

   1.232    2.073 ^ u_burst_store.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.877    2.950 ^ clkbuf_0_u_burst_store.clk_gated/X (sg13g2_buf_16)
   0.753    3.879 ^ clkbuf_2_0_0_u_burst_store.clk_gated/X (sg13g2_buf_16)
   0.985    5.843 ^ clkbuf_leaf_78_u_burst_store.clk_gated/X (sg13g2_buf_16)

``clk_core`` arrivals spread from 1.52 to 5.86 ns. Placement had also put
registers of the combiner, the rotator and capture in channels of the
other tower.

3 Fix
=====

Run 13 clones every unit gate whose registers lie in more than one channel,
one gate for each channel, placed among its registers, before the tree is
built. Nine clones were made:

.. code-block:: text

   cts: u_burst_store.u_gate.u_cell cloned for 233 sinks in bs0_bs1
   cts: u_combiner.u_clock_gate.u_cell cloned for 366 sinks in acc_re_acc_im
   cts: u_fft.u_clock_gate.u_cell cloned for 320 sinks in open

The tree buffers are also legalized before the macro branch is chosen and
before repair, since legalizing them after hold repair had moved leaf
buffers and reopened 0.43 ns of hold.

=================================  ==========  ==========
Figure                             Run 12      Run 13
=================================  ==========  ==========
``clk_core`` spread, routed est.   4.34 ns     1.44 ns
Hold buffers after the tree        2,763       879
Setup WNS after the tree           -0.044 ns   0.050 ns
Setup WNS, routed est., repaired   n/a         -0.357 ns
Macro clock lead, slow             0.48-0.81   0.74-0.87
=================================  ==========  ==========

The remaining setup misses at global route are long nets of weakly driven
control signals, such as the rotator's bypass select, whose loads were
spread into distant channels. Repair at global route took them from -2.13
to -0.36 ns.
