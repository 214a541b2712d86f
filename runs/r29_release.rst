.. ---------------------------------------------------------------------------
.. r29_release.rst  Release 1.3, make signoff from a clean clone
.. ---------------------------------------------------------------------------

====================
Run 29: release 1.3
====================

1 Run
=====

Run 29 is ``make signoff THREADS=8`` in a fresh clone of commit ``8668d52``
with an empty build folder. The clone stayed at that commit for the whole
run. The locked limits were present for that clone, so the ``lock`` check
compared it. ``make signoff`` built revision A (8 threads) and the compact
derivative (``COMPACT_THREADS`` 6) from synthesis to GDS side by side, then
ran lane A and lane B (revision B's ECO and its checks) on revision A's
database and lane C on the derivative's. Each lane now ends by building and
reading back its level's hand-off views. It ended as follows:

.. code-block:: text

   signoff: 23 passed, 0 failed of 23 steps (logs in build/signoff)
   real    112m52.673s

The three sign-off runs of the lanes ended:

.. code-block:: text

   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level was also signed off with ``--release`` in the same clone, each
run started by hand once its lane's sign-off run had ended
(``build/signoff/xcor_release``, ``xcor_eco_release`` and
``xcor_compact_release``, 3 jobs each). Their verdicts are:

.. code-block:: text

   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty home folder) on a clean clone of the commit
that first recorded this run, ``2820a71``, ended ``ci: 8 passed, 0 failed``
in 11 minutes, the derivative's placement and early sign-off run included.

2 Stage times
=============

The stage times below, in minutes, are from the time stamps of the
databases and lane results.

========================================  ==========  ==========
Stage                                     Revision A  Derivative
========================================  ==========  ==========
Synthesis, floorplan, grid, placement     6           6
Clock tree                                8           9
Global routing and repair                 8           8
Detailed routing and antenna repair       25          35
Timing ECO stage                          11          21
Final and GDS                             2           2
Flow, synthesis to GDS                    60          81
Lane, sign-off, own checks and views      35          32
========================================  ==========  ==========

Lane B took 44 minutes, of which 7 for revision B's ECO stage. Each
level's views took about 4 minutes.

3 Databases
===========

Every final database is its release's byte for byte:

.. code-block:: text

   a51f0bdefc9b1e250300dc7f2c8a4554  build/xcor/8_final.odb          (run 22)
   bd38a1eed1f519e9234447483b9f490d  build/xcor_eco/8_final.odb      (run 22)
   da8ebab0fe1b3ca8fc0310afb35a4549  build/xcor_compact/8_final.odb  (run 27)

The sign-off figures therefore equal those of runs 22 and 27: setup
+0.235 ns, +0.235 ns and +0.278 ns, hold +0.058 ns, +0.058 ns and +0.072 ns,
and 35.4, 35.4 and 34.6 mW for revision A, revision B and the derivative.
The ``record`` check of each level passed against ``runs/signoff.csv``.

4 Clock report
==============

The clock report now measures each corner on that corner's scaled
capacitance. It passed on every level, with the leads below (slow / fast,
ns). Revision B's leads are revision A's within 1 ps.

.. code-block:: text

   revision A   bs0 0.796 / 0.354   bs1 0.692 / 0.285   bs2 0.647 / 0.320   bs3 0.648 / 0.321
                fft0 0.856 / 0.335  fft1 0.865 / 0.340  acc_re 0.734 / 0.278  acc_im 0.621 / 0.286
   derivative   bs0 0.715 / 0.306   bs1 0.858 / 0.338   bs2 0.783 / 0.343   bs3 0.800 / 0.355
                fft0 0.738 / 0.319  fft1 0.739 / 0.320  acc_re 0.739 / 0.327  acc_im 0.734 / 0.322

The least margin of revision A is ``u_acc_re`` at the fast corner, 8 ps,
and of the derivative 36 ps (``u_bs0``, fast) against its 20 ps margin. The
mean ``clk_core`` register arrival at the slow corner is 2.180 ns in
revisions A and B and 2.099 ns in the derivative. The sign-off command's
own ``clock_latency_ns`` figure reads 2.180, 2.180 and 2.099 ns.

5 Views
=======

The views of every level were built on each corner's parasitics and read
back (``views_check: PASS`` in each lane):

.. code-block:: text

   revision A   spef slow 56016 nets, 501.4 pF, 1.1200 of nominal   spef fast 394.0 pF, 0.8800
                hclk to hrdata[0] 1.87089 / 1.17140 / 0.77062 ns at slow / typ / fast
   revision B   spef slow 56067 nets, 504.9 pF, 1.1200 of nominal   spef fast 396.7 pF, 0.8800
                hclk to hrdata[0] 1.87056 / 1.17121 / 0.77053 ns
   derivative   spef slow 55105 nets, 511.4 pF, 1.1200 of nominal   spef fast 401.8 pF, 0.8800
                hclk to hrdata[0] 1.68457 / 1.06403 / 0.70659 ns

The SDC of each mode and corner read in sta from the views alone gave every
port's setup and hold slack within 0.6 ps of the project's constraints on
the final database, on every level.

6 Not done
==========

The kit's stricter antenna deck was not run. The macro clock trim of the
timing ECO stage still chooses its moves on leads at nominal capacitance
(``r28_corner_views.rst``, section 3).
