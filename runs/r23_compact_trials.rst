.. ---------------------------------------------------------------------------
.. r23_compact_trials.rst  Outline trials of the compact derivative
.. ---------------------------------------------------------------------------

=======================================================
Runs 23 to 25: outline trials of the compact derivative
=======================================================

1 Trials
========

The compact derivative was placed and routed globally in three trials
before any detailed route, each from revision A's RTL and synthesis
settings (41,611 cells, 681,217 um2 after synthesis) with the flow of
commit ``1e1395a`` and the outline and settings listed below. Run 23 is the
smallest outline that the tower stacks allow. Run 24 is the largest outline
at 1.5:1 within the die goal of 2,800,000 um2, with 11.5 um more middle
column. Run 25 is run 23's outline with the first form of the two changes
for the worst path of revision A (design review, RV-13): every register
took the gate clone of the region where most of its loads lay, and repair
after placement split every net longer than 400 um.

=====  ======================  ==================  =====================  =======
Run    Core (rows x sites)     Die (um)            Settings               Threads
=====  ======================  ==================  =====================  =======
23     354 x 4,182             2,030.4 x 1,360.8   revision A's           8
24     356 x 4,206             2,041.9 x 1,368.4   revision A's           6
25     354 x 4,182             2,030.4 x 1,360.8   clones by load, split  6
=====  ======================  ==================  =====================  =======

2 Results
=========

The figures are from each stage's summary and from ``make density``, which
measures the standard cells (fill excluded) between and above the tower
halos over the full core height. Utilization counts cells plus macros over
the core. Slack is at the slow corner, from the placement estimate with
ideal clocks at placement and from the global-route estimate after repair
at global route. Revision A's placement, rebuilt from the same commit, is
given for comparison.

===============================  ================  ================  ================  ================
Figure                           Revision A        Run 23            Run 24            Run 25
===============================  ================  ================  ================  ================
Die area (um2)                   3,260,542         2,762,968         2,794,082         2,762,968
Middle column (um)               675.4             499.7             511.2             499.7
North band, west tower (um)      309.0             191.8             199.3             191.8
Utilization, placed              0.572             0.676             0.668             0.682
Utilization, global route        n/a               0.703             0.694             n/a
Middle column density, placed    42.1%             51.3%             50.3%             52.1%
Middle column, global route      n/a               56.4%             55.0%             n/a
North band density, placed       25.4%             47.4%             44.7%             47.7%
North band, global route         n/a               52.3%             49.5%             n/a
Placement WNS / TNS (ns)         +0.176 / 0        -0.006 / -0.006   -0.960 / -34.1    -0.053 / -0.053
Global route overflow            n/a               0                 0                 failed
Global route WNS / TNS (ns)      n/a               -0.009 / -0.022   +0.027 / 0        n/a
Hold at global route (fast)      n/a               +0.080            +0.080            n/a
Hold network slack (ns)          n/a               0.642             0.872             n/a
===============================  ================  ================  ================  ================

Both outlines routed globally without overflow, at 44% of Metal2 and 48% of
Metal3 in run 23 and 44% and 48% in run 24:

.. code-block:: text

   Run 23
   Metal2          245841        108922           44.31%             0 /  0 /  0
   Metal3          352218        169514           48.13%             0 /  0 /  0
   Total          1465126        367593           25.09%             0 /  0 /  0

The congestion map of run 23 (``make congestion``, a fresh global route of
``6_grt.odb``) is ``r23_congestion.png``, and that of run 24 is
``r24_congestion.png``. The towers show as full. The busiest gcells lie at
the mouths of the two burst store channels and in the strip of the middle
column beside ``u_bs1`` and ``u_bs2``, where the nets between the two west
channels pass round the pair, at 80% to 100% of their tracks but without
overflow. The rest of the middle column, which holds the combiner, stays
near 60%, and the north band is lighter. The density of the middle column
at placement is 51% and not the 58% that the plan estimated, because the
tower channels took more of the cells than in revision A.

Setup at placement varies from run to run more than the outline does: run
24, with the larger outline, read -0.960 ns at placement, from a
``sg13g2_o21ai_1`` of the burst store read multiplexer in a west channel
driving 95 fF out of it, and met after the clock tree. At global route both
outlines are limited by the same path as revision A, from
``u_combiner.delay_block[0][6]`` into the combiner's partial products. In run
23 its launch clock arrives at 2.694 ns from the combiner's gate clone in
the ``bs2_bs3`` channel, which holds six registers, while the capturing
registers on the combiner's main tree see 2.195 ns, so the path starts 0.5
ns late:

.. code-block:: text

   2.416 ^ u_combiner.u_clock_gate.u_cell_bs2_bs3/GCLK (sg13g2_slgcp_1)
   2.694 ^ u_combiner.delay_block[0][6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   5.231 ^ _106963_/Y (sg13g2_o21ai_1)         1.465 ns slew, 97 fF
  10.114 v u_combiner.partial_im[13]$_DFF_P_/D
  10.669 ^ u_combiner.partial_im[13]$_DFF_P_/CLK  (8.474 + 2.195)
  -0.009   slack (VIOLATED)

3 Run 25
========

Run 25 failed at global route. Its placement held 15,600 um2 more cells than
run 23's, from the split nets. Hold repair at global route then took 35
minutes for 149 buffers, each of which rerouted its nets, where run 23's
whole global-route stage took 11 minutes with 110, and the incremental
global route after it stopped on congestion:

.. code-block:: text

   [INFO RSZ-0032] Inserted 149 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The rule by loads was the cause of the hold misses. It moved registers of
the west channels whose loads lie elsewhere onto other trees, while their
neighbours in the scan chains and in the delay lines stayed on the
channel's tree. The loads of the combiner's delay registers are the burst
store read multiplexer, spread over both west channels, so
``u_combiner.delay_block[0][6]``, placed in the ``bs2_bs3`` channel, took
the gate clone of the ``bs0_bs1`` channel, whose tree had to reach round
``u_bs1`` and ``u_bs2``, and the registers before and after it in the delay
line stayed on two other trees. Hold repair started from -0.324 ns at the
scan input of ``u_burst_store.macro_data[125]``, and its buffers went into
the channels that were already the busiest.

4 Choice
========

The smallest outline, that of runs 23 and 25, is kept, since it routes
globally without overflow and its middle column is no busier than the larger
outline's. The die is 2,762,968 um2, 1.3% below the goal.

The change for the worst path was narrowed from run 25's. A region with
fewer than 16 registers of a unit gets no clone. Each of its registers joins
the region where most of its loads lie among those that keep a gate, and
otherwise the unit's largest region, whose tree is the one that the
capturing registers of the unit share. Nets are not split by length, since
timing repair already buffers the long multiplexer nets at global route and
the split added area in the busiest regions. Run 26 builds the derivative
with these settings (``r26_compact.rst``).

5 Not done
==========

The first start of run 23 stopped in scan stitching and was cut off after
20 minutes. Two first stages of synchronizers ended one chain next to each
other, and the loop that moves a first stage away from the chain end swapped
the two for ever. The script now trades the last flop with the nearest
earlier flop that is no first stage, and run 23 was placed again. No
detailed route was made in these runs, and no sign-off check was run on
them. The outline between runs 23 and 24 was not tried, since the smallest
already routed.
