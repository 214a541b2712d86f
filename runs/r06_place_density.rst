.. ---------------------------------------------------------------------------
.. r06_place_density.rst  Global placement target density
.. ---------------------------------------------------------------------------

=======================================
Run 06: global placement target density
=======================================

1 Cause
=======

Run 05 met the placement goal with no margin. Its 51 failing endpoints all
hang on long select and operand nets, which the global placer had spread at
a target density of 0.60. Cells take only about 38% of the rows outside the
macros and halos, so a higher target still leaves the placer room, and the
concern was routing.

2 Trial
=======

Global placement was repeated on the power grid database of run 05 at a
target density of 0.70, and both placements were given a trial global route
on Metal1 to Metal5, with the capacity of Metal2 cut by 65%, Metal3 by 50% and
Metal4 and Metal5 by 15%. Neither overflowed:

.. code-block:: text

   density 0.60   Total   1731891   379840   21.93%   0 /  0 /  0
                  [INFO GRT-0018] Total wirelength: 3646072 um
   density 0.70   Total   1756806   345976   19.69%   0 /  0 /  0
                  [INFO GRT-0018] Total wirelength: 3368289 um

3 Figures
=========

The table compares the two placements of the same netlist.

=========================  ============  ============
Figure                     Density 0.60  Density 0.70
=========================  ============  ============
Setup WNS (ns)             -0.407        -0.364
Setup TNS (ns)             -5.449        -2.023
Failing endpoints          51            19
Hold WNS (ns)              -0.635        -0.640
Cell area (um2)            752,165       734,562
Utilization                0.578         0.573
Trial route overflow       0             0
Trial wirelength (um)      3,646,072     3,368,289
=========================  ============  ============

4 Outcome
=========

The target density is 0.70. The failing endpoints are still the first
product stage of ``xcor_rotator`` behind ``u_sequencer.pass_block``, so the
RTL change asked for in run 05 stands.

5 Not checked
=============

The trial route used no timing and no detailed router, so it shows only that
the channels and their mouths are not short of tracks at this density.
