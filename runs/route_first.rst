.. ============================================================================
.. route_first.rst : first detailed routes of the base revision
.. ============================================================================

=============================
First detailed routes
=============================

The route stage runs the global route, repairs design rules, setup and
hold (0.1 ns of margin at ff) on its parasitics, inserts antenna diodes,
and routes in detail on met1 to met4. Setup and hold figures below are at ss
and ff over both modes.

1. Routes
=========

The table gives every detailed route made so far. Violations are those the
router counts at the end of detailed routing, before the ECO stage.

===  ===============================  =============  =============  ===========  =========  ==============
Run  Netlist, placement and tree      GR overflow    WNS / hold GR  Violations   Time (s)   Outcome
===  ===============================  =============  =============  ===========  =========  ==============
1    first RTL, seed 1, skew on       4.0 %, 131 %   -0.651/+0.101  0            about 100  timing missed
     purpose, clocks met3 to met4
2    first RTL, seed 1, balanced,     5 %, 131 %     +0.016/+0.111  0            about 240  routed
     clocks met2 to met4
3    RTL of 23:57, seed 1             7.3 %, 175 %   not reached    34,473       stopped    overflowed
4    RTL of 23:57, seed 3             10 %, 200 %    +0.387/+0.125  68,332       stopped    overflowed
5    seed 3, no rule on clock nets    9.7 %, 188 %   +0.339/+0.109  579          876        not closed
===  ===============================  =============  =============  ===========  =========  ==============

Runs 3 and 4 were stopped by hand, after five rounds and one round of
detailed routing. Run 2 routed clean in four minutes, and its routed design had +0.485 ns of
setup and +0.101 ns of hold slack on extracted wires. Its ECO stage stopped
at the check after filler placement, since fill_1 had been placed in the
one-site gaps kept beside conb_1 (DPL-0011). The padding is now dropped
before filler placement.

The RTL then changed (the pixel timer and the beam, 214 more cells). On the
same settings the global route failed at its first pass (GRT-0116), so the
first global route now accepts overflow, and the repair, the incremental
route and detailed routing take it from there. Of five placement seeds
judged at global route, seed 3 left the fewest crowded gcells (7,427 tracks
over capacity and no gcell edge without a free track), but after the clock
trees and 965 hold buffers its global route was again 10 percent over.

2. Where the route fails
========================

In run 5 the router stopped at its time limit with 579 markers, 281 of them
in the 100 um square at (1600, 1100) um, and nearly all of the rest within
200 um of it.

.. code-block:: text

   DRT-9910 579 violations are left after 12 rounds; this call does not close the route.
   DRT-9984 Why: the count falls too slowly to reach 0 (904 to 951 in 16 passes).

   Short 374, Metal Spacing 142, DeadEnd 52, Min Hole 8, Cut Short 1, Min Area 1, Open 1

That square is the east end of CH2 where the column channel between the
centre and east columns meets it. Bank 3 (middle row, R0) and bank 4 (north
row, MX) both turn their port 1 read data into CH2 there, and both buses run
west through the mouth to the hub, beside the column channel's own traffic.
The global route's hot spot has sat at this mouth in every trial since the
strips were made unequal.

3. ECO stage
============

The ECO stage on run 5's routed database repairs timing and limits on
extracted wires in rounds that route the touched nets again, then mends the
router's markers, cures antennas and places filler. Its rounds of detailed
routing cleared the mouth: the markers fell from 579 to 7 in the first round
and to 0 in the second, and the antenna repair that followed left none.

.. code-block:: text

   routed:  worst slack max 0.524   worst slack min 0.112
   eco: 0 router markers left
   eco: 0 antenna violations
   final:   worst slack max 0.520   worst slack min 0.109   tns max 0.000

The route stage now stops detailed routing after 30 minutes, and the ECO
stage cures antennas itself when the route did not close. The channel mouth
at (1600, 1100) um stays the weak point of the floorplan: a wider CH2 east of
the hub, or read data of banks 3 and 4 that leave towards different mouths,
would give it room.
