.. ============================================================================
.. place_routable.rst : floorplan changes that made the placement route
.. ============================================================================

===================================
Routable placement at SEGMENTS = 16
===================================

At SEGMENTS = 16 the derived outline is 2509.30 x 1672.80 um (core 2498.26 x
1661.92 um) with a strip depth D of 97.92 um. On the plan's channel sizes the
stack left a south margin of 248.12 um, and the placement again failed at
global route: a third of the logic stood in the south margin, which reaches
the hub only through the two column channels of the south row.

.. code-block:: text

   GRT-9012 14% of the die asks for more than detailed routing can fill, up to
            302% near (1076.4, 634.8) um ... 10958 gcell edges short of free tracks
   GRT-1285 1382 nets must cross the edge of the area from (876.3, 662.4) to
            (2509.3, 1672.8) um, but at these settings the router counts 1081 tracks

Each idea below was placed and routed globally from the same netlist
(``make congestion``, which writes the overflow map
``build/flow/base/congestion.png``), and judged by the overflow, the map and
the worst slack at ss on global-route parasitics with ideal clocks.

1. Trials
=========

The table gives each trial against the one it starts from. Utilization by
the plan's definition stayed at 41.1 percent in every trial, and the worst
slack at placement between +1.35 and +1.80 ns.

=====  ============================================  ===========  =========  ===========  ===========  ===========
Trial  Change                                        Die > 100 %  Peak       Overflow     Short edges  WNS GR (ns)
=====  ============================================  ===========  =========  ===========  ===========  ===========
0      plan's channels (CH2 60, CH1 75 um)           14 %         302 %      28,335       10,958       not reached
a      spare height into CH1 and CH2                 10 %         206 %      18,970       530          +0.365
b      a, column channels 50.6 um                    10 %         168 %      20,690       1,297        +0.645
c      b, density 0.50                               10 %         206 %      27,072       4,974        -0.086
d      b, layer adjustments 0.3/0.3/0.1/0.1          10 %         174 %      22,921       1,313        +0.647
e      a, density 0.50                               10 %         314 %      30,466       5,374        +0.145
f      b, density 0.70                               12 %         212 %      25,025       4,087        +0.081
g      a, density 0.70                               11 %         211 %      23,960       3,138        +0.234
h      b, west strip 110.4 um                        6 %          144 %      8,064        2            +0.394
i      h, density 0.70                               8 %          183 %      17,549       1,891        +0.086
j      h, routability-driven placement               6 %          144 %      8,064        2            +0.394
k      h, column channels 75.9 um                    9 %          161 %      17,190       396          +0.886
l      h, soft blockages 101.2 um wide at mouths     3.8 %        120 %      2,664        0            +0.808
m      h, soft blockages 151.8 um wide at mouths     7 %          149 %      11,965       17           +0.711
=====  ============================================  ===========  =========  ===========  ===========  ===========

Overflow counts tracks over capacity in the router's final report. Short
edges are gcell edges with no free track left.

2. Findings
===========

Moving the spare height into the channels (trial a) emptied the south margin
and brought the logic next to the hub, but the east strip, which holds
lvp_regs and the output registers beside the tables' read ports in CH1, then
became the hot spot. Wider column channels alone moved the hot spot into CH1
east of the hub. Lower density lengthened the wires and higher density
crowded the channels, so 0.60 stays. The layer adjustments of the notes
changed little, since the overflow lies on met3 and met2 in the channel
mouths, and routability-driven placement changed nothing.

What helped was width for the east strip, taken from the west strip, which
holds only the line writer (trial h), and soft blockages over the four places
where the column channels meet CH1 and CH2 (trial l). The placer had filled
these mouths, through which every wire between the hub and the side banks
passes. A wider blockage (trial m) pushed the same cells into the east strip
and the south-east corner.

3. Floorplan now
================

The floorplan takes trial l. The table gives its sizes, all derived in
``flow/floorplan.tcl`` from the settings in ``flow/config.tcl``.

=====================  ==========  ===================================================
Figure                 Value (um)  Rule
=====================  ==========  ===================================================
North margin           31.26       33 um, top edge on the 6.9 um grid
CH2                    114.76      60 um plus half the spare height
CH1                    128.56      75 um plus half the spare height
South margin           137.72      D (97.92) plus 33 um, rounded up to the grid
Column channels        50.60       from the side strips
West strip             110.40      line writer only
East strip             237.36      the rest of the core width
Mouth blockages        101.20      soft, over CH1 and CH2 at each column channel
=====================  ==========  ===================================================

The strip revision keeps the stack and loses D at the south edge, so its south
margin is 39.8 um. ``scripts/check_floorplan.py`` now holds the column
channels to 48 to 53 um, CH1 and CH2 to at least 72 and 57 um, and the south
margin beyond D to 33 to 50.25 um. It still fails on
``tests/cases/bad_floorplan.def``, whose 25.3 um column channels and
268.82 um south margin now fail too (``make floorplan-check-fails``).

The same check, once its chain walk followed the repair buffers at chain
heads, found that chain 12 left beam 3's beam-detect synchroniser after its
first stage: the placer had buffered the wire between the two stages, so the
stitcher no longer saw them as a pair. The stitcher now looks for the second
stage through buffers, and all 16 chains pass.

4. Not checked
==============

The strip revision was not placed again with these settings.
