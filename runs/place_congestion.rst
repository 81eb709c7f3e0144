.. ============================================================================
.. place_congestion.rst : global route of the first placement
.. ============================================================================

=================================
Congestion of the first placement
=================================

A global route of the placed base revision (run 3), made outside the flow to
judge the floorplan, finished with congestion. The worst slack on global-route
parasitics was -0.325 ns.

.. code-block:: text

   GRT-9012 19% of the die asks for more than detailed routing can fill, up to 249%
            near (1587.0, 303.6) um. With 24769 tracks over 115% and 15271 gcell
            edges short of free tracks (1.5 tracks a crowded gcell) ...
   GRT-1285 1496 nets must cross the edge of the area from (897.0, 276.0) to
            (2311.5, 1694.6) um, but at these settings the router counts 908
            tracks across it

1. Where the cells stand
========================

The placed cell area by region shows where the logic went. The hub is the
centre slot of the middle row.

================  ===========  ========
Region            Cells (um2)  Density
================  ===========  ========
south margin      271,290      0.40
hub               191,022      0.67
east strip        142,757      0.48
west strip        80,417       0.27
CH1               60,628       0.39
CH2               42,911       0.34
column channels   9,321        0.13
north margin      8,633        0.11
================  ===========  ========

2. Diagnosis
============

The RTL is 44,106 cells where the plan counted about 36,000, so the outline
grew to 2542 x 1695 um. The stack is fixed from the north edge and the die is
1.5 times as wide as tall, so the extra area lands in a 269 um south margin and
in strips of about 210 um west and east of the SRAM array. A third of the
logic (beam and table registers and their gates) was placed in the south
margin, which reaches the hub and CH1 only through the two 25 um column
channels of the south row. The hot spots lie at the mouths of those channels,
under bank 2's write pins and along CH1 at bank 2's read data pins, and in CH2
above bank 3.

Routability-driven global placement changed nothing (same slack, same
overflow). The fix is for the floorplan and the RTL together: fewer cells (the
beams, lvp_regs and the crossbar are 12,000 cells over the plan), or wider
column channels, which the plan fixed at about 25 um for the side pins. Until
then the placement meets timing but does not route.

3. Not checked
==============

No detailed route was tried. The global route used the router's default layer
adjustments.
