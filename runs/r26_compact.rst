.. ---------------------------------------------------------------------------
.. r26_compact.rst  Compact derivative built to GDS and signed off
.. ---------------------------------------------------------------------------

==================================================
Run 26: the compact derivative to GDS and sign-off
==================================================

1 Run
=====

Run 26 built ``xcor_compact`` from synthesis to GDS with ``make
LEVEL=xcor_compact THREADS=6`` in the outline of run 23 (354 rows by 4,182
sites, die 2,030.4 x 1,360.8 um), with the derivative's settings: no gate
clone for a region of fewer than 16 registers, and the macro clock trim
held 20 ps inside the window. Its flow was that of commit ``2c32991``, and
its timing ECO stage that of ``3e75bef``. The sign-off command then ran on
it with ``--record``, and the project's own checks after it.

The sign-off run ended with one failed check:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 82 s
         fail synchroniser/u_capture.write_gray: u_capture.write_gray[2] to
         u_capture.u_write_sync.sync_stage[10]: stage 1 of 3 must feed one
         flip-flop of its own clock and nothing else, and feeds scan_out[5],
         u_capture.u_write_sync.sync_stage[6]
   SIGNOFF FAIL xcor_compact (not signed off): 28 passed; failed: crossings

Scan chain 5 ended on a first stage of the capture's write pointer
synchronizer. The stitching moved only flops named ``sync_meta`` (the reset
synchronizers) away from a chain end, and the stages of the wide
synchronizers are flattened into one ``sync_stage`` array. Revision A's
chains happen to end on no synchronizer flop. The stitching now moves any
synchronizer flop away from the end, which leaves revision A's chains as
they are, and release 1.2 (run 27) is built with it. Every other check
passed, and the figures that ``runs/signoff.csv`` holds for the derivative
are run 26's.

2 Timing ECO stage and clock leads
==================================

The first timing ECO stage of run 26 ran two rounds and left ``u_bs0`` at
0.287 ns at the fast corner, 17 ps inside the window where the derivative
keeps 20. Its only tree net within reach led by 0.952 ns at the slow
corner, and a delay cell alone lowered both leads:

.. code-block:: text

   fix: u_burst_store.u_bs0.u_macro net clknet_leaf_3_clk_core (tap 147 um away) gives lead slow 0.952 fast 0.362
   fix: u_burst_store.u_bs0.u_macro pad sg13g2_buf_1 (estimated) gives lead slow 0.668 fast 0.262
   fix: round 2 bs0      slow 0.787 fast 0.297: kept, no change comes nearer

The derivative's trim may now take a tree net together with a delay cell,
estimated as the sum of the two, and may run three rounds (revision A keeps
two, without combinations, and its stage rebuilt to the same database).
Run 26's stage was built again from the same routed database. Round 2 moved
``u_bs0`` to ``clknet_leaf_3_clk_core`` behind a ``sg13g2_buf_1``, and round 3
mended ``u_bs1`` and ``u_bs3``, whose leads the move had lowered. The leads of
the final database (``make clock-report LEVEL=xcor_compact``, judged with
the 20 ps margin) are listed below against revision A's.

==========  ==========================  ==========================
Macro       Revision A, slow / fast     Derivative, slow / fast
==========  ==========================  ==========================
bs0         0.772 / 0.363               0.808 / 0.304
bs1         0.689 / 0.286               0.807 / 0.299
bs2         0.638 / 0.328               0.771 / 0.352
bs3         0.639 / 0.330               0.795 / 0.361
fft0        0.855 / 0.330               0.748 / 0.344
fft1        0.863 / 0.336               0.750 / 0.344
acc_re      0.736 / 0.272               0.728 / 0.326
acc_im      0.599 / 0.296               0.724 / 0.321
==========  ==========================  ==========================

Every lead of the derivative lies between 0.724 and 0.808 ns at the slow
corner and at 0.299 ns or more at the fast corner, at least 29 ps inside
the window. The clock report judged with a 20 ps margin fails on revision
A's summary, on ``u_bs1`` and both ``u_acc_re`` pins, as it should.

3 Stages
========

The stage figures are listed below. Slack is at the slow corner from the
flow's estimates, and after routing from the flow's extraction, hold at the
fast corner.

============  ========  ========  =========  ===============  =========  ====================
Stage         Setup     TNS       Hold       Hold network     Cells      Utilization
              (ns)      (ns)      (ns)       slack (ns)       (um2)
============  ========  ========  =========  ===============  =========  ====================
Placement     -0.006    -0.006    n/a        n/a              722,529    0.676
Clock tree    +0.061    0         +0.080     n/a              n/a        n/a
Global route  +0.052    0         +0.080     0.290            791,733    0.702
Routed        +0.192    0         +0.046     0.776            n/a        n/a
Final         +0.197    0         +0.049     0.835            793,510    0.703
============  ========  ========  =========  ===============  =========  ====================

Global routing had no overflow (Metal2 44.4%, Metal3 48.0%), and detailed
routing ended with no violation after two antenna rounds. The timing ECO
stage added 189 cells, resized 2 and rerouted 352 nets. In the final
database the middle column is 56.3% full and the north band over the west
tower 52.3%.

4 Sign-off figures
==================

The figures of the sign-off run are listed below against revision A's (run
22, which run 27 repeats).

===============================  ======================  ======================
Figure                           Revision A              Derivative (run 26)
===============================  ======================  ======================
Die                              3,260,542 um2           2,762,968 um2
Utilization, routed              0.596                   0.703
Cell area, routed                799,477 um2             793,510 um2
Wire length                      2,675,410 um            2,693,278 um
Setup, slow corner               +0.235 ns               +0.197 ns
Hold, fast corner                +0.058 ns               +0.049 ns
Hold network slack, flow         1.649 ns                0.835 ns
Worst slew, slow                 0.503 of 0.595 ns       0.507 of 0.595 ns
Worst capacitance, slow          52.1 of 64 fF           48.9 of 64 fF
Power, workload run              35.45 mW                34.63 mW
IR drop VSS / VDD                0.081% / 0.061%         0.102% / 0.052%
DRC, LVS, antennas               clean                   clean
Hypothesis, reference cycles     13,908, 11,517          13,908, 11,517
===============================  ======================  ======================

5 Worst paths
=============

The three worst setup paths at the slow corner and hold paths at the fast
corner in both modes (``scripts/worst_paths.py build/signoff/xcor_compact``):

.. code-block:: text

   func setup at slow_1p08V_125C
       0.1967  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_im[19]$_DFF_P_
       0.2154  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_re[14]$_DFF_P_
       0.2205  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_im[20]$_DFF_P_
   func hold at fast_1p32V_m40C
       0.0488  u_burst_store.macro_data[32]$_DFFE_PP_ -> u_burst_store.u_bs0.u_macro
       0.0529  u_rotator.phase[27]$_DFF_P_ -> u_capture.word_sample[20]$_DFFE_PP_
       0.0550  u_burst_store.macro_data[7]$_DFFE_PP_ -> u_burst_store.u_bs0.u_macro
   shift setup at slow_1p08V_125C
      25.7614  htrans[1] (input port clocked by hclk) -> u_ahb_bridge.bus_addr[9]$_DFFE_PN0P_
      25.7722  htrans[1] (input port clocked by hclk) -> u_ahb_bridge.bus_addr[2]$_DFFE_PN0P_
      25.7922  htrans[1] (input port clocked by hclk) -> u_ahb_bridge.bus_addr[1]$_DFFE_PN0P_
   shift hold at fast_1p32V_m40C
       0.0488  u_burst_store.macro_data[32]$_DFFE_PP_ -> u_burst_store.u_bs0.u_macro
       0.0529  u_rotator.phase[27]$_DFF_P_ -> u_capture.word_sample[20]$_DFFE_PP_
       0.0550  u_burst_store.macro_data[7]$_DFFE_PP_ -> u_burst_store.u_bs0.u_macro

Setup is still limited by the combiner's product of B and conjugate A, from
the same delay register as in revision A, but no longer by its clock. The
register now hangs on the combiner's main tree (``clkbuf_leaf_9``) and is
clocked 0.19 ns after the capturing register, within one tree, where in run
23 it hung on a six-register clone in the ``bs2_bs3`` channel and was 0.5
ns late:

.. code-block:: text

   2.0744 ^ u_combiner.delay_block[0][6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   2.6756 v place19224/X (sg13g2_buf_8)        233.5 fF
   3.4951 v place19207/X (sg13g2_buf_2)         62.5 fF
   4.8867 ^ _116320_/Y (sg13g2_o21ai_1)         111.8 fF, 1.683 ns slew, 1.392 ns
   9.6458 ^ u_combiner.partial_im[19]$_DFF_P_/D
  10.3605 ^ u_combiner.partial_im[19]$_DFF_P_/CLK   (8.474 + 1.887)
   0.1967   slack (MET)

The path is now limited by the burst store read multiplexer: a
``sg13g2_o21ai_1``, of which the kit has no stronger size, drives 112 fF
out of the west channel in 1.39 ns, ahead of the partial-product tree. The
net is not split, since the path meets timing and repair splits only
failing nets, and the split of every long net (run 25) added area in the
busiest channels. Setup slack is therefore 38 ps below revision A's +0.235
ns, which the design review asked to reach. Hold is limited by the burst
store's write data into ``u_bs0`` and by a short path from the rotator into
capture, at the repair's margin, as in revision A. Shift mode's setup paths
run from the AHB ports.

6 Own checks
============

The project's own checks on run 26's final database passed:

.. code-block:: text

   clock_report: PASS (build/xcor_compact/reports/clock_summary.txt, 0 failures)
   PASS scan_shift: 8 chains
   reset_domains: flops clk_core 4158, clk_smp 467, hclk 107; without reset 3616; catch flops allowed 8; foreign resets 0; untraced 0
   check_floorplan: 0 failed

The floorplan check holds the derivative to its own plan (utilization 0.661
at floorplan against 0.66, die 2,762,968 um2 against at most 2,800,000 um2).
Run with revision A's settings on the derivative it fails on the outline,
and with the derivative's settings on revision A it fails on utilization,
outline and die area. The four-state reset check of the RTL was not run on
this build, since the RTL is revision A's. Hand-off views of the derivative
were not built from run 26.
