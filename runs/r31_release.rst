.. ---------------------------------------------------------------------------
.. r31_release.rst  Release 1.4, make signoff from a clean clone
.. ---------------------------------------------------------------------------

====================
Run 31: release 1.4
====================

1 Run
=====

Run 31 is ``make signoff THREADS=8`` in a fresh clone of commit ``a8bc3cd``
with an empty build folder. The clone stayed at that commit for the whole
run, and the locked limits were present for it, so ``lock`` was compared.
It built revision A (8 threads) and the compact derivative
(``COMPACT_THREADS`` 6) from synthesis to GDS side by side, then ran lanes
A and B on revision A's database and lane C on the derivative's. Each lane
now ends with the layer-by-layer antenna check of its GDS. The run ended as
follows:

.. code-block:: text

   signoff: antenna-strict FAILED
   signoff: antenna-strict-eco FAILED
   signoff: antenna-strict FAILED
   signoff: 23 passed, 3 failed of 26 steps (logs in build/signoff)
   real    121m44.450s

The three sign-off runs of the lanes ended:

.. code-block:: text

   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xcor_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level was also signed off with ``--release`` in the same clone, each
run started by hand once its lane's sign-off run had ended (3 jobs each),
with the same three verdicts. The ``record`` check of each level passed
against ``runs/signoff.csv``, whose slack figures commit ``a8bc3cd`` had
taken from run 30. Revision A's sign-off summary is in ``r31_signoff.txt``,
and its layout (``make image``) in ``r31_final.png``.

2 The failed steps
==================

The three ``antenna-strict`` steps ran the whole deck (about eleven minutes
each) and then stopped without a report:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../xcor//build/xcor/antenna/antenna.lyrdb
     (errno=2) in ReportDatabase::save in Executable::cleanup
   antenna_strict: FAIL  no report build/xcor/antenna/antenna.lyrdb

KLayout reads a relative report path from the layout's folder, and make
passes the build folder as a relative path. The trial runs of run 30 had
passed absolute paths, so they did not show it. The script failed as a
check that cannot run must. Commit ``8dd0a08``, after the release, makes
both paths absolute. It is not part of release 1.4.

With that script, ``make antenna-strict`` was run in the project's checkout
on the GDS files of run 31's clone, after the run (3 threads each). The
paths below are the clone's.

.. code-block:: text

   antenna_strict: build/xcor/8_final.gds, top xcor, 31 rules, 0 gate shapes listed
   antenna_strict: PASS  0 gate shapes standing with a metal ratio from 200 to 220
   antenna_strict: build/xcor_eco/8_final.gds, top xcor, 31 rules, 0 gate shapes listed
   antenna_strict: PASS  0 gate shapes standing with a metal ratio from 200 to 220
   antenna_strict: build/xcor_compact/8_final.gds, top xcor, 31 rules, 2 gate shapes listed
     stands gate shape at (528.305, 938.445) um, metal ratio 201.0, Ant.b_Metal3 and up
     stands gate shape at (528.305, 940.100) um, metal ratio 201.0, Ant.b_Metal3 and up
   antenna_strict: PASS  2 gate shapes standing with a metal ratio from 200 to 220

The derivative's standing gate is an input of ``_162324_``
(``sg13g2_and3_2``) in the capture area, whose nets include one from a
``sg13g2_nor3_1`` 270 um away. No macro gate is listed at any level. The
fault of release 1.3, 244.6 at ``u_acc_im``'s ``B_ADDR[7]``, is gone.

3 Databases
===========

Every final database is run 30's trial build byte for byte:

.. code-block:: text

   41efe5803565c6aec4a7814b45727414  build/xcor/8_final.odb
   8dd233ecce9a13408a526e822ac0b699  build/xcor_eco/8_final.odb
   60062b60344b34593a1bc1dab81b0b10  build/xcor_compact/8_final.odb

The diodes move the layouts from release 1.3. The figures below are the
sign-off command's.

==========================  ==============  ==============  ==============
Figure                      Revision A      Revision B      Derivative
==========================  ==============  ==============  ==============
Setup WNS (ns)              +0.412          +0.413          +0.234
Hold WNS, fast (ns)         +0.080          +0.080          +0.048
Cell area (um2)             804,084         804,699         796,202
Utilization, routed         59.8%           59.8%           70.4%
Wire length (mm)            2,675.7         2,691.4         2,696.2
Power (mW)                  35.41           35.40           34.63
IR drop VSS / VDD           0.073 / 0.061%  0.073 / 0.061%  0.111 / 0.052%
==========================  ==============  ==============  ==============

Release 1.3 had setup +0.235, +0.235 and +0.278 ns and hold +0.058, +0.058
and +0.072 ns. Revision A's final summary counts four macro inputs, byte
mask pins of ``u_bs2`` and ``u_bs3``, whose nearest diode lies 40 to 48 um
away, and the derivative's five (``r30_macro_diodes.rst``).

4 Clock report and views
========================

The clock report passed on every level. Revision A's leads are 0.638 to
0.793 ns slow and 0.294 to 0.321 ns fast, with ``u_acc_re`` least inside
its window at the fast corner, by 24 ps. Revision B's are within 1 ps of
them. The derivative's are 0.637 to 0.857 ns slow and 0.300 to 0.346 ns
fast, each at least 20 ps inside. The views of every level were built on
each corner's parasitics and read back (``views_check: PASS``).

5 Stage times
=============

The stage times below, in minutes, are from the time stamps of the
databases. The machine ran other builds beside the run during its first
hour.

========================================  ==========  ==========
Stage                                     Revision A  Derivative
========================================  ==========  ==========
Synthesis, floorplan, grid, placement     4           4
Clock tree                                7           8
Global routing and repair                 13          12
Detailed routing and antenna repair       22          26
Timing ECO stage                          18          28
Final and GDS                             2           2
Flow, synthesis to GDS                    66          80
========================================  ==========  ==========

6 Not done
==========

``make signoff`` did not pass as a whole, because its antenna steps failed
to save their reports. Their result above comes from the corrected script
on the same files, run outside ``make signoff``. The macro clock trim of
the timing ECO stage still chooses its moves on leads at nominal
capacitance.
