.. ============================================================================
.. strap_channels.rst : met4 strap pairs out of the column channels
.. ============================================================================

==========================================
met4 strap pairs and the column channels
==========================================

The core grid lays its met4 straps in VDD and VSS pairs, 1.6 um wide and 3.0 um apart, at a pitch of 104.88 um, seven to the SRAM column pitch of 733.7 um. The pattern is set so that one pair stands at the centre of each column channel (x = 822.02 and 826.62 um, 1556.18 and 1560.78 um). The channel rows beside the SRAMs, 624 rows of 45.08 um in each revision, reach no other strap. In the strip's placement of run 85 they hold 916 taps and 269 other cells.

Release 1.3-85 left the strip's global route at the route stage with 2,401 gcell edges short of tracks (run 85), and the record of the seeds named the channel pairs as the last untried source of tracks in the channels (Routability of the placement seeds, sections 2 and 5). This record takes the pairs out of the channels on the release's netlist of 45,359 cells.

Every figure of run 88 below comes from ``make pdn place congestion floorplan-check`` at commit 1485b70, with a trial file that set 4 threads and the seed, and with each seed and grid in a build folder of its own. The trial grid came from a copy of the grid script (section 2). With the committed grid and seeds the placements are cell for cell those of run 85.

1. Where the strip is short
===========================

The router gives only the number of edges short of tracks. Its congestion report lists every crowded gcell edge with its capacity and use, and the table sorts these edges by place. Each cell gives the crowded edges and, in brackets, the tracks over capacity.

========================  ===========================  ======================  =====================
Place                     Strip, route stage (run 85)  Strip, seed 2 (run 88)  Base, seed 4 (run 88)
========================  ===========================  ======================  =====================
CH1 and CH2, horizontal   4,608 (18,695)               5,070 (19,349)          1,726 (3,804)
Inside the SRAM outlines  1,429 (2,183)                1,976 (2,447)           153 (361)
Column channels           112 (132)                    421 (1,167)             829 (3,304)
Elsewhere                 1,247 (2,773)                1,598 (4,072)           1,625 (2,529)
All                       7,396 (23,783)               9,065 (27,035)          4,333 (9,998)
Edges short of tracks     2,401                        3,769                   0
========================  ===========================  ======================  =====================

The column channels hold 112 of the 7,396 crowded edges of run 85's route stage and 421 of the 9,065 with seed 2 at global route of placement, so at most that many of the 2,401 and 3,769 short edges lie there. The strip's crowded edges are horizontal ones in CH1 and CH2, most of all in CH1 east of the hub between banks 2 and 3, and the peak stands at bank 2's top edge (205% at (1642.2, 520.3) um with seed 2). The router's final table puts 11,671 and 11,741 tracks over capacity on met1 and met3, against 1,805 and 1,818 on met2 and met4 (seed 2, run 88). The edges inside the SRAM outlines have no tracks at all, and most belong to straight vertical runs a whole SRAM tall.

Of the column channels only the west one beside the north row is crowded (414 vertical edges), by one to five tracks an edge. The strip keeps its south margin free of cells, so its south channels carry almost nothing. In the base the south channels are crowded over their whole length (420 of 420 edges in the east one), yet no edge is short. At the pair's gcell column the report gives 10 to 11 vertical tracks in the west channel and 13 to 14 in the east one, against 19 to 21 in the channel's other gcells.

2. Trial grid
=============

A grid with no met4 in the channels cannot be built while the channel rows keep their rails. Two attempts on the strip's grid stage showed this. With the strap pattern moved by half a pitch, the grid builder's channel repair laid a pair beside the SRAMs again in each channel, within 0.92 um of the committed places. With a met4 blockage over each channel during the build, it reported the channel rails of VDD and VSS as unfed and stopped.

The trial therefore builds the committed grid and then takes the pair and its via stacks out of the four boxes between SRAMs in the south and north rows (x = 799.02 to 849.62 um and 1532.72 to 1583.32 um). It cuts the 4 straps over these boxes and removes 1,960 vias in the strip (1,964 in the base), and the pair stays in the margins, CH1, the hub and CH2. The channel rails are left unfed, so the trial grid could not pass sign-off. It bounds what the freed tracks are worth, and with it the pair's gcell column offers 15 to 17 tracks.

3. Results
==========

The table gives each revision and seed with the committed grid and with the trial grid. Short edges, tracks over 115% and the peak are those of the congestion stage. Utilization is the floorplan check's after global placement, and the slacks are the worst setup slack at placement and on global-route parasitics. The static drop is known only for the committed grid at the committed seeds, from sign-off of run 86.

==============  =========  ===========  ================  ====  ===========  ==============  ===========  ==============
Revision, seed  Grid       Short edges  Tracks over 115%  Peak  Utilization  WNS place (ns)  WNS GR (ns)  Drop
==============  =========  ===========  ================  ====  ===========  ==============  ===========  ==============
base, 4         committed  0            3,283             145%  42.35%       +1.278          +0.084       0.28% (run 86)
base, 4         trial      0            2,164             137%  42.35%       +1.522          +0.119       not run
base, 1         committed  0            3,330             141%  42.36%       +1.444          +0.050       not run
base, 1         trial      1            3,801             145%  42.36%       +1.272          -0.462       not run
strip, 2        committed  3,769        15,964            205%  48.64%       +1.171          -0.572       0.26% (run 86)
strip, 2        trial      4,005        16,469            211%  48.64%       +1.097          -1.210       not run
strip, 1        committed  2,862        16,366            207%  48.60%       +0.910          -0.286       not run
strip, 1        trial      2,950        16,336            227%  48.60%       +0.562          -0.650       not run
==============  =========  ===========  ================  ====  ===========  ==============  ===========  ==============

The trial did not help the strip. With both seeds it left more short edges than the committed grid, a higher peak and less slack, and its crowded edges in CH1 and CH2 stayed as they were (5,106 and 4,987 against 5,070 and 4,940). In the base the east south channel stayed crowded over its whole length with both seeds (1,643 and 1,961 tracks over, against 2,100 and 1,945). Seed 4 gained and seed 1 lost. Global placement reads the grid when it estimates the routes, so the trial moves every cell, and its effect is no larger than the spread between seeds. Utilization after global placement did not move in any case, and every run passed its floorplan check.

The grid stays as committed. The strip's overflow lies in CH1 and CH2 on met1 and met3, away from the lengths of the pairs that the trial removed.

4. Not checked
==============

No final layout was built with the trial grid, since it was not kept and leaves the channel rails unfed, so its static drop was not measured. The feed-point comparison behind ``make power-sources-grid`` matched the committed feed points on all four trial grids, because only met4 changed, and ``make power-sources-grid`` passed on the committed grids of run 85.

A grid that feeds the channel rows in another way, for example with narrow straps at the channel edges or on met2, was not built, since the bound showed no gain for the strip. The route stage after the clock tree and detailed routing were not run on the trial, and only seed 1 was tried besides the committed seeds. The router does not place its short edges, so the table of section 1 counts crowded edges instead. The trial's grid script and settings files stayed in the build folder and are not committed.
