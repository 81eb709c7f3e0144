.. ============================================================================
.. routability_seeds.rst : global route of the 85 MHz netlist by seed
.. ============================================================================

=====================================
Routability of the placement seeds
=====================================

The netlist of the 85 MHz grade (commit f68b40c, 44,655 cells and 13,968 registers from ``make synth``) was placed and routed globally with placement seeds 1 and 4 in the base and with the strip's seed 2. Release 1.3 moved the base from seed 1 to seed 4 because seed 1 left 2,562 gcell edges short of tracks in the south row's column channels. Every run below is ``make place`` followed by ``make congestion`` at f68b40c, with a trial file that set 4 threads and the seed, and each seed in a build folder of its own. The trials of section 3 also set their blockage through a temporary floorplan hook that was not committed.

1. Figures at global route
==========================

The table gives the committed floorplan's figures. The worst slack is that of the congestion stage on global-route parasitics, and the utilization is the floorplan check's, after global placement and with the spares.

==============  ===========  ================  ==============================  =========  ===========
Revision, seed  Edges short  Tracks over 115%  Worst spot                      WNS (ns)   Utilization
==============  ===========  ================  ==============================  =========  ===========
base, 1         42           4,613             145% at (1573.2, 165.6) um      +0.073     43.08%
base, 4         372          7,224             167% at (2235.6, 1614.6) um     -0.272     42.97%
strip, 2        3,925        16,077            246% at (2235.6, 1596.7) um     -0.688     49.39%
==============  ===========  ================  ==============================  =========  ===========

Seed 1's worst spot is the south end of the column channel between banks 1 and 2. Seed 4's is the corner of bank 4 and the east strip in the north margin, and its congestion map also shows both south channels crowded over their whole length. The runs repeat exactly: the base with the committed seed 4 in the default build folder gave the same figures as the seed-4 trial.

.. image:: ../doc/images/solano_lvp_congestion_seed1.png
   :width: 640

.. image:: ../doc/images/solano_lvp_congestion_seed4.png
   :width: 640

The maps are those of ``make congestion`` on the base with seed 1 and seed 4. The strip's map is doc/images/solano_lvp_strip_congestion_seed2.png.

2. Cause
========

The column channels hold almost no logic. Their soft blockages work, and the cells in them are taps and a few buffers. The traffic comes from the base's 130.82 um south margin, which holds the strip's depth D and which the placer fills to its target density under banks 1 and 2 (0.50 to 0.64 by 125 um of width). Logic there reaches the hub, CH1 and the east strip only through the two 50.6 um channels or round the strips, because the SRAMs block met1 to met4.

The table gives the figures of the placement and of the congestion report (``reports/congestion.rpt``), with each net traced back through buffers and inverters to its driving register. The east channel lies between banks 1 and 2 (x = 1532.72 to 1583.32 um) and the west channel between banks 0 and 1.

===============================================  ====================  ====================
Figure                                           Seed 1                Seed 4
===============================================  ====================  ====================
Cells in the south margin                        138,460 um2           129,120 um2
Cell density, west and east south channel        3.4%, 3.8%            4.0%, 5.9%
Crowded gcell edges, west and east channel       62, 420 of 420        420, 420 of 420
East channel, vertical tracks free and used      126, 157              126, 167
Nets in the east channel                         216                   274
Of them the write bus                            73                    87
Of them to an SRAM pin                           9                     14
Nets in the west channel                         -                     238
Of them read address and walker selects          -                     35 and 26
===============================================  ====================  ====================

The write bus is the largest group in the east channel: u_writer.wr_data and wr_addr and the banks' write_addr_q and write_en_q (45, 9, 30 and 3 nets with seed 4). The writer broadcasts its data to every bank's write_data_q. The registers of banks 1 and 2 stand in the south margin beside their write pins, and the repair's buffer trees feed bank 3's registers at the north end of the channel from the same branch, for example:

::

   net4407: rebuffer4407/Y (1138, 122) -> g_bank[1].u_bank.write_data_q[29] (1136, 120)
                                       -> g_bank[2].u_bank.write_data_q[29] (1414, 120)
                                       -> g_bank[3].u_bank.write_data_q[29] (1558, 694)

The write-control pins of banks 1 and 2 face the same channel, so their address registers add pin traffic to it. The west channel carries the read address of the south banks and the walkers' select registers of the beams, whose logic spreads over the south margin, CH1 and the hub. The two gcell columns under the power grid's strap pair in the channel offer 13 and 14 vertical tracks against 19 to 20 in the others. With seed 4 the east channel is asked for a third more tracks than it has, which no width within the floorplan check's 48 to 53 um provides.

3. Trials
=========

Three trials moved logic out of the margins, each with both seeds. The table gives their figures at global route.

==========================================  ====  ===========  ================  ==============================  =========  ===========
Trial                                       Seed  Edges short  Tracks over 115%  Worst spot                      WNS (ns)   Utilization
==========================================  ====  ===========  ================  ==============================  =========  ===========
South margin held to 20% density            1     22           2,861             137% at (759.0, 1614.6) um      -0.392     43.37%
South margin held to 20% density            4     2,660        13,976            203% at (1600.8, 1587.0) um     -1.815     43.64%
South margin kept free, as in the strip     1     4,079        14,189            229% at (1656.0, 524.4) um      -0.282     43.39%
South margin kept free, as in the strip     4     5,842        19,927            223% at (2235.6, 1214.4) um     -0.630     43.31%
Both margins held to 20% density            1     1,715        7,590             214% at (1642.2, 524.4) um      -0.228     43.26%
Both margins held to 20% density            4     1,693        10,389            176% at (1642.2, 1076.4) um     -1.479     43.40%
==========================================  ====  ===========  ================  ==============================  =========  ===========

The caps relieved the south channels (with seed 4 the east channel's use fell from 167 to about 141 tracks under the 20% cap on the south margin), and the kept-free margin emptied them (at most 6 crowded edges). The logic moved, though, first into the 30 um north margin (34,000 to 42,000 um2 against 12,600 to 15,900 um2), whose wires overflow along it, and with both margins capped into CH1 and CH2 east of the hub, which carry every wire between the hub and the east strip. Every trial also took the utilization over its band, since the placer's repair added more buffers. None was kept, and the floorplan is unchanged.

4. Seed
=======

Neither seed is free of edges short of tracks. Seed 1 leaves fewer (42) and more slack, but fails the utilization band at 43.08%. Seed 4 stays in the configuration, at 42.97%, and the comment above place_seed gives these figures. The checks of the base with seed 4 pass: ``make floorplan-check``, ``spares-check``, ``groups-check`` and ``stage-checks``. Without the spares' 6,307 um2 its utilization is 42.63%.

The strip, placed after the base, fails its floorplan check on the new netlist:

::

   FAIL  utilization            49.39% of 1604784 um2 free (target 48 +- 1), 50.88% after repair

5. Not checked
==============

The route stage was not run, so its own global route after the clock tree was not compared with the congestion stage's. In every run the router reported that it had moved met3 and met4 off their tracks to carry the wires, so the figures may read better than detailed routing would find. Moving the power grid's strap pairs out of the channels, the only remaining source of tracks in them, was not tried. No seed other than 1 and 4 was placed in the base, and the strip was placed only with seed 2.

6. Global placement's first repair pass
=======================================

The strip's utilization led to the fix. With the synthesis of commit cb2e929, the strip placed at 49.23 to 49.24% after global placement with seeds 1, 2 and 3 (51.20 to 51.54% after repair), over its band. Global placement repairs the netlist twice when it is timing-driven, at an overflow of 0.3 and of 0.18, and a placement with no repair at all measured 37.39% in the base and 42.50% in the strip, so the two passes added 5.6 and 6.7 points of cells. Kept to the second pass (``-keep_resize_below_overflow 0.2``, commit 979b5c5), the strip's seed 2 placed at 48.64% (50.35% after repair) with +1.046 ns of setup at placement, against +0.913 ns. The first pass sizes and buffers on places that are still rough, and the second, on the settled places, needs much of it no more.

The table gives the base's two seeds again with that setting, at the congestion stage's global route, on the same netlist.

==============  ===========  ================  ==============================  =========  ===========
Revision, seed  Edges short  Tracks over 115%  Worst spot                      WNS (ns)   Utilization
==============  ===========  ================  ==============================  =========  ===========
base, 1         0            3,330             141% at (2235.6, 1628.4) um     +0.050     42.36%
base, 4         0            3,283             145% at (1573.2, 165.6) um      +0.084     42.35%
==============  ===========  ================  ==============================  =========  ===========

Both seeds now route globally with no gcell edge short of tracks, so the base's routability no longer rests on its seed, and seed 4 stays. The route stage's own global route of the base (flow run 82, after the clock tree and its repair) left 0 edges short and 1,976 tracks over 115%, where run 78, with both repair passes, left 608 and 8,183. The strip's route stage still left 2,401 edges short and 13,270 tracks over 115%, worst 203% at (1656.0, 520.3) um on the south row's read-pin edge, and detailed routing cleared them (0 violations in run 82 and in the release build). The south channels' traffic that section 2 describes was not moved, so the strip's global route stays crowded.
