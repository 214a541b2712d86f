.. ---------------------------------------------------------------------------
.. r27_release.rst  Release 1.2, make signoff from a clean clone
.. ---------------------------------------------------------------------------

====================
Run 27: release 1.2
====================

1 Run
=====

Run 27 is ``make signoff THREADS=8`` in a fresh clone of commit ``4cc86e3``
with an empty build folder. The clone stayed at that commit for the whole
run and for the views built after it. The locked limits were present for
that clone, so the ``lock`` check compared it. ``make signoff`` built
revision A (8 threads) and the compact derivative (``COMPACT_THREADS`` 6)
from synthesis to GDS side by side, then ran lane A and lane B (revision
B's ECO and its checks) on revision A's database and lane C on the
derivative's. It ended as follows:

.. code-block:: text

   signoff: 20 passed, 0 failed of 20 steps (logs in build/signoff)
   real    123m32.766s

The three sign-off runs of the lanes ended:

.. code-block:: text

   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level was also signed off with ``--release`` in the same clone, each
run started by hand once its lane's sign-off run had ended
(``build/signoff/xcor_release``, ``xcor_eco_release`` and
``xcor_compact_release``, 3 or 4 jobs each, beside the lanes). Each gave
the same verdict as its lane's run:

.. code-block:: text

   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty home folder) on a clean clone of the commit
that first recorded this run, ``86cfc8a``, ended ``ci: 8 passed, 0 failed``
in 11 minutes, the derivative's placement and early sign-off run included.

2 Stage times
=============

The stage times below are from the time stamps of the databases and lane
results. Both flows ran at once, with 14 threads on 15 cores.

========================================  ==========  ==========
Stage                                     Revision A  Derivative
========================================  ==========  ==========
Synthesis, floorplan, grid, placement     4           4
Clock tree                                8           8
Global routing and repair                 8           9
Detailed routing and antenna repair       25          36
Timing ECO stage                          13          27
Final and GDS                             2           2
Flow, synthesis to GDS                    59          87
Lane, sign-off and own checks             42          37
========================================  ==========  ==========

Lane B took 55 minutes, of which 10 for revision B's ECO stage. The
derivative's timing ECO stage ran two rounds.

3 Revisions A and B
===================

Both final databases are run 22's byte for byte:

.. code-block:: text

   a51f0bdefc9b1e250300dc7f2c8a4554  build/xcor/8_final.odb
   fingerprint e20bd686461792920f6bc5af0a184ce52258a47e6794a40ccb2050dbf8db41e7
   bd38a1eed1f519e9234447483b9f490d  build/xcor_eco/8_final.odb
   fingerprint 1015d45031ce69e501a175d8b5464deb27972e559242e2de2e970f8914307359

Their sign-off figures therefore equal run 22's (``r22_release.rst``), and
their released views stay true. Every project check of lanes A and B
passed.

4 Derivative
============

The derivative's final database has MD5 ``da8ebab0fe1b3ca8fc0310afb35a4549``
and content fingerprint ``e85babeb...``. It differs from run 26's, since
the scan stitching changed after run 26 (``r26_compact.rst``, section 1):
chain 5 now ends on ``u_ahb_bridge.response_rdata[29]`` and chain 7 on
``u_ahb_bridge.bus_addr[0]``, and the crossings check passes. The ``record``
check compared run 27's figures with run 26's in ``runs/signoff.csv`` and
passed. The figures are listed below against run 26 and revision A.

===============================  ====================  ====================  ====================
Figure                           Revision A (run 27)   Run 26                Run 27
===============================  ====================  ====================  ====================
Die                              3,260,542 um2         2,762,968 um2         2,762,968 um2
Utilization, routed              0.596                 0.703                 0.703
Cell area, routed                799,477 um2           793,510 um2           792,902 um2
Wire length                      2,675,410 um          2,693,278 um          2,694,587 um
Setup, slow corner               +0.235 ns             +0.197 ns             +0.278 ns
Hold, fast corner                +0.058 ns             +0.049 ns             +0.072 ns
Hold network slack, flow         1.649 ns              0.835 ns              0.969 ns
Worst slew, slow                 0.503 of 0.595 ns     0.507 of 0.595 ns     0.512 of 0.595 ns
Worst capacitance, slow          52.1 of 64 fF         48.9 of 64 fF         53.4 of 64 fF
Power, workload run              35.45 mW              34.63 mW              34.63 mW
IR drop VSS / VDD                0.081% / 0.061%       0.102% / 0.052%       0.108% / 0.051%
Crossings                        pass                  fail (chain end)      pass
===============================  ====================  ====================  ====================

In the final database the middle column is 56.2% full and the north band
over the west tower 52.3%. The clock insertion delay of ``clk_core`` is
2.045 ns at the slow corner (1.809 to 2.295 ns over the registers) and
0.940 ns at the fast corner. The macro clock leads, judged with the
derivative's 20 ps margin, passed:

.. code-block:: text

   bs0   0.712 / 0.306    bs1   0.857 / 0.332    bs2   0.772 / 0.347    bs3   0.789 / 0.361
   fft0  0.731 / 0.321    fft1  0.733 / 0.322    acc_re 0.734 / 0.329   acc_im 0.729 / 0.324
   (slow / fast ns; smallest margins: bs1 0.043 ns slow, bs0 0.036 ns fast)

The own checks of lane C passed: ``PASS scan_shift: 8 chains``, ``PASS
reset_check``, ``reset_domains`` with no foreign reset, ``clock_report:
PASS`` and ``check_floorplan: 0 failed``. The layout is
``r27_compact_final.png``.

5 Worst paths of the derivative
===============================

The three worst setup paths at the slow corner and hold paths at the fast
corner in both modes (``scripts/worst_paths.py build/signoff/xcor_compact``):

.. code-block:: text

   func setup at slow_1p08V_125C
       0.2780  u_burst_store.bs_rdata[182]$_DFF_P_ -> u_combiner.partial_im[9]$_DFF_P_
       0.2787  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_re[19]$_DFF_P_
       0.2791  u_combiner.delay_block[0][6]$_DFF_P_ -> u_combiner.partial_re[14]$_DFF_P_
   func hold at fast_1p32V_m40C
       0.0721  u_combiner.src_x1[22]$_DFF_PN0_ -> u_fft.dout1_q[21]$_DFF_P_
       0.0773  u_regs.irq_status[4]$_DFF_PN0_ -> u_capture.burst_count[7]$_DFFE_PN0P_
       0.0790  u_combiner.delay_value[0][36]$_DFF_P_ -> u_detector.swap_pipe[3]$_DFF_P_
   shift setup at slow_1p08V_125C
      25.7973  htrans[1] (input port clocked by hclk) -> u_ahb_bridge.bus_addr[2]$_DFFE_PN0P_
      25.8039  htrans[1] (input port clocked by hclk) -> u_ahb_bridge.bus_addr[9]$_DFFE_PN0P_
      25.8146  htrans[1] (input port clocked by hclk) -> u_ahb_bridge.bus_addr[1]$_DFFE_PN0P_
   shift hold at fast_1p32V_m40C
       0.0721  u_combiner.src_x1[22]$_DFF_PN0_ -> u_fft.dout1_q[21]$_DFF_P_
       0.0773  u_regs.irq_status[4]$_DFF_PN0_ -> u_capture.burst_count[7]$_DFFE_PN0P_
       0.0790  u_combiner.delay_value[0][36]$_DFF_P_ -> u_detector.swap_pipe[3]$_DFF_P_

Setup is limited by the burst store read multiplexer in front of the
combiner's product. Both the read data registers and the delay register
that selects the block feed a ``sg13g2_o21ai_1``, which has no stronger
size, driving 112 fF out of the west channel in 1.39 to 1.56 ns. The path
of revision A's worst register before and after the change of the gate
clones (design review, RV-13) is listed below.

.. code-block:: text

   Revision A, run 22 (r21_closure.rst): launch about 0.2 ns late from the
   combiner's gate clone of the u_bs2 and u_bs3 channel, place17710
   (sg13g2_buf_2) driving 216 fF in 0.60 ns, slack +0.235 ns

   Derivative, run 27:
   2.0840 ^ u_combiner.delay_block[0][6]$_DFF_P_/CLK   (clkbuf_leaf_9_u_combiner.gclk)
   2.6650 v place19224/X (sg13g2_buf_16)     263.4 fF
   3.4292 v place19207/X (sg13g2_buf_2)       59.8 fF
   4.8224 ^ _116320_/Y (sg13g2_o21ai_1)      112.3 fF, 1.689 ns slew
   slack +0.2787 ns

The register now hangs on the combiner's main tree, and its first buffer
was sized to ``sg13g2_buf_16`` by repair. The read multiplexer's gate is the
limit that remains, and its net is not split. Hold is limited by short
paths between registers of one tree at the fast corner, at the repair's
margin, and shift mode's setup paths run from the AHB ports, as in revision
A.

6 Views and not done
====================

The derivative's hand-off views (``make views LEVEL=xcor_compact``: LEF,
Liberty at the slow, typical and fast corners, each written in a session
of its own, netlist, SPEF of the slow and fast corners, and SDC by mode)
were built in the clone after the lanes and read back (``views_check:
PASS``). The views of revisions A and B were not built again, since their
databases are run 22's, whose views were built and read back then. The
stricter antenna deck of the kit was not run. The derivative's setup slack
differs by 81 ps between runs 26 and 27, a build with a different scan
order, so a figure of one build carries about that uncertainty.
