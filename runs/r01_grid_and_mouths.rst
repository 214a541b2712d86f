.. ---------------------------------------------------------------------------
.. r01_grid_and_mouths.rst  Grid connection and channel mouth blockages
.. ---------------------------------------------------------------------------

=============================================
Run 01: grid connection and channel mouths
=============================================

1 Setting
=========

The floorplan, grid and placement scripts were first run on a bring-up
netlist that had the real ports, the eight macro wrappers and about 37,000
cells of stand-in logic, before the unit RTL was complete. The netlist is not
part of the project. Three settings of the flow were decided on it, and none
depends on the logic.

2 Rails against Metal5 straps
=============================

pdngen stopped with every Metal1 rail reported unconnected:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (11.5200, 207.6800) - (2109.6000, 332.8600) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails and the Metal5 straps are both horizontal, so they never cross and
no via stack can join them. The rails now drop straight from the TopMetal1
straps, and Metal5 joins TopMetal1 only. The next run still left every tenth
VDD rail unconnected:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (11.5200, 211.4600) - (2109.6000, 227.0200) on Metal1 for nets: VDD

Those rails lay under a Metal5 strap, which the stack from Metal1 to
TopMetal1 cannot pass. The strap offset was set to 5.5 rows (20.79 um), so
that every Metal5 strap lies between two rails. The grid then passed
check_power_grid on both nets.

3 Partial blockages at the channel mouths
=========================================

The mouths were first covered by placement blockages with a maximum density
of 70%. Both the global and the detailed placer took them as full
blockages, and the mouths stayed empty while the channel behind them was
filled to 61%. The mouths are now held to the density by blocking three rows
in every ten across each mouth, 60 um either side of the tower edge. The
densities measured by scripts/check_floorplan.py are given below.

=================  ==================  ==================
Mouth              Partial blockage    Blocked rows
=================  ==================  ==================
BS0 and BS1        0.0 %               34.7 %
BS2 and BS3        0.0 %               37.2 %
FFT0 and FFT1      0.0 %               37.2 %
ACC_RE and ACC_IM  0.0 %               39.3 %
=================  ==================  ==================

4 Macro origins
===============

place_macro moved every macro by up to 0.42 um to put some of its pins on
the routing tracks (MPL-0002, 11 of 346 pins aligned on the 512x64 macro),
which left the west tower off the core edge. The macro pins have no common
pitch, so the macros are now placed with -exact on the site and row grid.

5 Not checked
=============

Timing figures of this run describe the stand-in logic and are not recorded.
