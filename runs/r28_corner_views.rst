.. ---------------------------------------------------------------------------
.. r28_corner_views.rst  Views and clock report on each corner's parasitics
.. ---------------------------------------------------------------------------

===================================================
Run 28: views and clock report at each corner
===================================================

1 Cause
=======

Sign-off times the block with the extracted capacitance scaled by 1.12 at
the slow corner and by 0.88 at the fast corner. The hand-off views of
release 1.2 were extracted once at the nominal process corner of the
extraction rules, and that SPEF was written unscaled as both the slow and
the fast view. The slow and fast Liberty views were built on it, and the
clock report measured every corner on it as well. The SDC views were copies
of the project's constraints, which source the sign-off command's procedure
file and read the layout's database for every port delay.

Run 28 is a set of builds in the project's checkout at the flow of commit
``8668d52`` and the states before it, at ``THREADS=8`` for revision A and
6 for the derivative, with revision A's and the derivative's flows from
synthesis. The routed databases of both equal those of run 27.

2 The clock report on scaled capacitance
========================================

``flow/corner.tcl`` now reads one corner's Liberty and writes that corner's
SPEF as the nominal extraction with the scale in its ``*C_UNIT`` line, the
way ``flow/extract.tcl`` feeds the timing ECO stage. On revision A's
released final database (release 1.2's flow rebuilt it here, MD5
``a51f0bde...``) the clock report then gives the figures below, against the
nominal figures that the integration notes gave.

==========================  =====================  =====================
Figure                      Nominal wires (ns)     Each corner's (ns)
==========================  =====================  =====================
``clk_core`` mean, slow     2.116                  2.180
``clk_core`` mean, fast     0.977                  0.947
``clk_smp`` mean, slow      1.141                  1.161
``hclk`` mean, slow         1.048                  1.063
``u_bs0`` lead, slow        0.772                  0.796
``u_bs1`` lead, fast        0.286                  0.285
``u_acc_re`` B_CLK, fast    0.272                  0.278
``u_acc_im`` lead, fast     0.296                  0.286
``u_fft1`` lead, slow       0.863                  0.865
==========================  =====================  =====================

Every lead of the released revision A stays inside its window at each
corner's scale (``clock_report: PASS``). The least margin is ``u_acc_re``
at the fast corner, 8 ps where the nominal figure gave 2 ps.

3 The trim on scaled leads
==========================

The timing ECO stage runs the clock report on a copy of the routed database
and trims the macros whose leads leave the band. With the report on each
corner's scale, the first build of run 28 read other routed leads
(``u_bs0`` 1.012 / 0.426 ns and ``u_acc_re`` 0.567 / 0.229 ns, slow / fast,
against 0.990 / 0.433 and 0.576 / 0.221 on nominal wires) and chose
another move for ``u_bs0``:

.. code-block:: text

   fix: round 1 bs0      slow 1.012 fast 0.426: macro_clock_buffer_u_burst_store_u_bs0_u_macro moved
        from delaynet_37_clk_core to delaynet_31_clk_core (tap 146 um away), leads expected slow 0.770 fast 0.316
   (release 1.2: round 1 bs0 slow 0.990 fast 0.433: ..._pad_fix122151 sg13g2_dlygate4sd1_1 added)

After its two rounds revision A ended with two fast leads under the floor,
``u_bs0`` at 0.263 ns and ``u_bs1`` at 0.266 ns, with setup +0.25 ns and
hold +0.054 ns in the stage's own check. The derivative converged in two
rounds with every lead in its band (0.715 to 0.858 ns slow, 0.306 ns and
up fast), but at a layout other than release 1.2's. The trim therefore
keeps reading the leads on nominal capacitance (``FLOW_RC_NOMINAL`` in the
stage's clock report), as it did for the released layouts, and the clock
report of the final database judges them at each corner's scale. With
commit ``8668d52`` revision A rebuilt to the released final database
byte for byte (MD5 ``a51f0bdefc9b1e250300dc7f2c8a4554``).

4 Views
=======

``make views`` now builds each corner's Liberty on that corner's SPEF and
writes the SDC of each mode and corner with ``scripts/handoff_sdc.py``. On
run 28's routed revision A the slow view's ``hclk`` to ``hrdata[0]``
clock-to-output is 1.873 ns (1.836 ns on nominal wires) and the fast view's
0.773 ns (0.789 ns). The views check gave:

.. code-block:: text

   PASS  spef slow                55842 nets, 501.5 pF, 1.1200 of nominal, sign-off scale 1.12
   PASS  xcor_func_slow.sdc alone 0 lines read the flow
   PASS  xcor_func_slow.sdc slack 166 rows, largest difference 0.0004 ns, 0 differ
   PASS  xcor_shift_fast.sdc slack 166 rows, largest difference 0.0005 ns, 0 differ
   views_check: PASS

In the first trial the output delays took the early arrival for ``-max``
and the late one for ``-min``, and every output port's slack in sta was
0.107 ns below the project's constraints. The project's constraints count an
output delay from the reference register's arrival on the path's own side,
so the SDC views now hold the late arrival in every ``-max`` delay and the
early one in every ``-min`` delay.

The extended check was seen to fail on bad views:

.. code-block:: text

   views of release 1.2's flow on the same database:
   FAIL  spef slow                55842 nets, 447.7 pF, 1.0000 of nominal, sign-off scale 1.12
   FAIL  spef fast                55842 nets, 447.7 pF, 1.0000 of nominal, sign-off scale 0.88
   FAIL  xcor_func_slow.sdc       missing
   views_check: 8 checks failed

   an input delay 0.1 ns off, and a source line added:
   FAIL  xcor_func_slow.sdc slack 166 rows, largest difference 0.1002 ns, 51 differ
   FAIL  xcor_shift_fast.sdc alone 1 lines read the flow {source /opt/signoff/sdc.tcl}

   a slow clock report on nominal capacitance:
   FAIL  capacitance at slow: x1.0, sign-off scales it by x1.12

5 Not done
==========

The trim's band is still judged on nominal capacitance, so a lead that the
trim leaves just inside its band can lie a few picoseconds outside it at a
corner's scale. The final clock report catches that, and none does in the
released layouts. The typical corner's SPEF is not a view.
