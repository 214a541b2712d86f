.. ---------------------------------------------------------------------------
.. r05_prefix_adders.rst  Prefix adders in synthesis
.. ---------------------------------------------------------------------------

==================================
Run 05: prefix adders in synthesis
==================================

1 Cause
=======

After run 04 the last failing endpoints were the 32-bit accumulator adds of
``xcor_combiner``. Yosys had mapped their carry chains as ripple adders, and
the delay mapping kept that form, so the path from
``u_combiner.acc_im_shifted[1]`` to ``u_combiner.acc_b_im[30]`` ran through
about 55 gates and arrived at 8.27 ns.

2 Fix
=====

Synthesis now maps every carry chain onto the Kogge-Stone prefix tree that
Yosys ships (``+/choices/kogge-stone.v``, given to the fine synthesis step).
The netlist grew by 1,498 cells and 2.1% of cell area.

3 Figures
=========

The table compares the placed design of run 04 with this run. Both use the
same RTL.

=========================  ============  ============
Figure                     Run 04        Run 05
=========================  ============  ============
Cells, no buffers or ties  41,399        42,897
Core (um)                  2177 x 1452   2189 x 1459
Setup WNS (ns)             -0.384        -0.407
Setup TNS (ns)             -0.764        -5.449
Failing endpoints          5             51
Hold WNS (ns)              -0.633        -0.635
Cell area (um2)            740,763       752,165
Utilization                0.581         0.578
=========================  ============  ============

The accumulator adds now pass with margin:

.. code-block:: text

   u_combiner.acc_b_re[31]$_DFF_P_/D    7.85    7.15    0.70 (MET)
   u_combiner.acc_b_im[30]$_DFF_P_/D    7.70    6.82    0.87 (MET)

The 51 endpoints that fail instead are all in the first product stage of
``xcor_rotator`` (``partial_i``, ``partial_q``). They start at
``u_sequencer.pass_block[0]``, whose buffer tree takes 2.8 ns to reach the
burst store word select in front of the Booth rows. In run 04 the same path
passed by 0.36 ns, so it moves with the placement of the sequencer.

4 Outcome
=========

The prefix adders stay. The rotator path is left to the RTL, where the
select of the burst store word by ``pass_block`` must not share a cycle with
the first Booth stage, for example through a copy of ``pass_block``
registered inside ``xcor_rotator`` and ``xcor_combiner``. The worst slack of
-0.407 ns is within the placement goal of -0.42 ns, with no margin.

5 Not checked
=============

Hold is not repaired before the clock tree, and the macro inputs fail it by
0.635 ns with ideal clocks until their clock is made early. Routing,
parasitics and the fast corner were not run.
