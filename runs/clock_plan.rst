.. ============================================================================
.. clock_plan.rst : planned upper clock levels on the 85 MHz placement
.. ============================================================================

===================================
Planned upper levels of the clocks
===================================

The trees of release 1.3-85 are the tree builder's, built whole from each clock pin. Runs 89 to 94 tried a distribution planned by script (``flow/clock_plan.tcl``, commit of this record) on run 85's placements of both revisions, at the tree stage only, with 4 threads. The script finds each clock's sinks on its pin's net, runs a trunk of clkbuf_16 repeaters from the pin round the SRAMs to the centre slot (1191.2, 889.6 um in the base), and splits the sinks from there into quarters of alike count along the longer side, level by level, with a clkbuf_16 node at each quarter's centre and a tap at each last quarter. Each SRAM clock pin joins the quarter of its own bank's sixteen nearest registers. Every wire of one level carries, in both clocks, as many repeaters as the longest wire of that level needs, so that each tap is the same number of like stages from its pin. The tree builder then builds below the taps and below every clock gate only (its ``-clk_nets`` list), and the planned cells and nets are kept from repair. Both clocks share the trunk's route and the tree's depth.

1. Trials at the tree stage
===========================

The table gives each clock's mean insertion and spread at ss on placement parasitics (``reports/tree_cts.rpt``), after the stage's balance of the two clocks, the ends under the 0.10 ns hold margin before any hold repair and the worst setup slack after the stage's repair. Run 85's row is the tree builder's whole tree on the same placement.

=====  =====================================  ========  =====================  =====================  =========  ===========
Run    Distribution                           Revision  clk_core mean, spread  clk_cfg mean, spread   Hold ends  Setup (ns)
=====  =====================================  ========  =====================  =====================  =========  ===========
85     tree builder from the pins             base      3.887, 0.140 ns        3.726, 0.205 ns        568        +1.233
85     tree builder from the pins             strip     4.751, 0.091 ns        4.779, 0.252 ns        466        +0.901
89     3 levels, 64 taps, repeaters 800 um    base      5.610, 1.081 ns        5.696, 2.451 ns        3,656      -0.067
89     3 levels, 64 taps, repeaters 800 um    strip     5.446, 2.035 ns        5.558, 2.614 ns        3,578      -0.784
90     2 levels, 16 taps, repeaters at 1200   base      4.959, 1.182 ns        4.930, 2.516 ns        3,152      +0.049
90     2 levels, 16 taps, repeaters at 1200   strip     4.843, 2.010 ns        4.918, 2.503 ns        3,190      -0.016
91     trunk to the centre, tree builder      base      6.304, 0.088 ns        6.255, 2.044 ns        2,230      -0.060
91     trunk to the centre, tree builder      strip     5.953, 0.138 ns        5.950, 1.572 ns        1,650      +0.213
=====  =====================================  ========  =====================  =====================  =========  ===========

2. Where the time went
======================

In run 89 every clkbuf_16 stage of the planned levels took 0.29 to 0.63 ns at ss (0.48 ns for the trunk's 1,100 um steps), so thirteen stages reached the taps at 4.39 to 4.88 ns, and the tree builder's root buffer and one or two levels below each tap added another 0.9 to 1.6 ns. Run 90 cut the planned stages to six (one trunk repeater, the root, one repeater and a node at the first level, the tap), and its clk_core taps were reached within 0.13 ns of each other (3.14 to 3.27 ns, after two balance cells of 0.8 ns). Its trees below the taps, however, took from 1.4 ns (a compact group of the west strip) to 2.5 ns (the south margin and CH1 east, groups over 1,000 um long), so the spread of clk_core was 1.2 ns in the base and 2.0 ns in the strip. Equal counts gave groups of unequal spread, and the tree below follows the spread.

clk_cfg fared worse in every trial, with 1.6 to 2.6 ns of spread. Most of its 4,667 registers stand behind 130 clock gates, and with a ``-clk_nets`` list the tree builder builds each gated net apart and does not balance it against the free branches, so a tap of ten free registers was reached at 4.5 ns and a tap of gates at 5.8 ns. Built whole from the pin, the tree builder balances gated and free branches together (0.205 ns of spread in run 85).

Run 91 kept the planned trunk to the centre and left the tree below the centre to the tree builder. clk_core then spread by 0.09 ns, but the tree builder built two more levels from the centre than from the pin, and the insertion rose to 6.3 ns in the base.

3. Leaves planned too
=====================

Runs 92 to 94 planned the leaves as well, so that the tree builder built nothing. The free sinks of each clock were halved into leaves of at most 20 sinks within 100 um (half perimeter), each driven by a clkbuf_8 at its centre, and each clock gate drove its own registers as a leaf, resized to sdlclkp_4, with its registers split among copies until each group spread no more than 150 um (run 94 also at most 20 registers). The quarters were cut over the leaf drivers, three levels deep, so every sink of either clock stood seven like stages from its pin. Run 93 moved each node to the middle of the box round what it drives and added a balance: every planned cell below the root took the slowest size of its ladder (clkbuf_16, 8 or 4 for nodes, clkbuf_8 or 4 for leaves, sdlclkp_4 or 2 for gates) that kept each leaf driver below it no later than the latest of both clocks. Run 94 dropped the first level's repeater.

=====  ===================================  ========  =====================  =====================  ==========  ==========
Run    Distribution                         Revision  clk_core mean, spread  clk_cfg mean, spread   Worst hold  Setup (ns)
=====  ===================================  ========  =====================  =====================  ==========  ==========
92     planned leaves, centroid nodes       base      4.079, 0.971 ns        3.929, 1.796 ns        -0.653      +0.625
92     planned leaves, centroid nodes       strip     4.438, 0.939 ns        4.335, 1.738 ns        -0.651      +0.822
93     box-centre nodes, sizes balanced     base      4.909, 0.480 ns        4.808, 1.119 ns        -0.519      +1.027
93     box-centre nodes, sizes balanced     strip     5.426, 0.514 ns        5.275, 1.095 ns        -0.492      +0.623
94     as 93, no first-level repeater       base      4.927, 0.460 ns        4.821, 0.990 ns        -0.716      +1.055
=====  ===================================  ========  =====================  =====================  ==========  ==========

Every sink was then at one depth (seven stages), and clk_core's taps came within 0.75 ns of each other without balance. The planned stages are slow, however: the trunk and the root alone took 2.13 to 2.17 ns (a clkbuf_16 driving four wires of up to 2 mm takes 0.6 to 0.9 ns at ss), each level below added 0.4 to 0.7 ns, and the balance, which can only slow the early branches, brought every sink to the latest, about 5.1 ns in the base. clk_cfg kept about 1 ns of spread, since a gate driving up to 32 registers stays later than a leaf buffer even at its largest size. The strip's row of run 94 equals run 93's, since its first level needed no repeater in either.

4. Outcome
==========

No planned distribution came near the tree builder's whole tree at the tree stage: each gave 0.2 to 2.4 ns more insertion and 3 to 15 times the spread of clk_core, and clk_cfg spread by 1 to 2.6 ns against 0.2 to 0.25 ns. Since the hold need from the ports grows with a tenth of the insertion (hold_need_release_1_3_85.rst), a later tree also costs hold delay. The release keeps the tree builder's trees (``clock_plan_levels`` empty in ``flow/config.tcl``; the script stays for further work), and the aims of a designed distribution stay open in the pending list. Not tried, for lack of time: taps cut by spread as well as count, binary nodes in place of fanout 4 above the taps, a trunk along the north margin with the root nearer the pins, and clk_cfg's gates hung one planned level higher than the leaf buffers. No trial was routed, and no figure here is sign-off's.

5. Further trials
=================

Run 97 took the planned leaves further on run 85's placements, at the tree stage with 4 threads. The root moved above the middle slot, halfway between the middle row's top and the north row's bottom, where the trunk from the north pins arrives without going round a bank, and the first trunk buffer stood at the pin. A binary split over six levels gave about 5.8 ns in the base and 5.5 ns in the strip. Fanout 4 over three levels with leaves of at most 12 sinks within 60 um, gate copies of at most 12 registers within 150 um (100 um for a group) and the balance ladders extended to clkbuf_2 and sdlclkp_1 gave 4.54 ns (clk_core) and 4.47 ns (clk_cfg) in the strip with the balance. In the base that run stopped at the port registers' alignment, whose search for the inserted buffer by name failed on the planned nets (mended in the commit of this record). The same settings without the balance gave the figures below. Their spreads were not kept for the six-level and the balanced runs.

=====  ===================================  ========  =====================  =====================
Run    Distribution                         Revision  clk_core mean, spread  clk_cfg mean, spread
=====  ===================================  ========  =====================  =====================
97     fanout 4, 3 levels, leaves 12/60 um  base      4.11, 1.17 ns          3.95, 1.60 ns
97     fanout 4, 3 levels, leaves 12/60 um  strip     4.08, 0.79 ns          4.03, 1.57 ns
=====  ===================================  ========  =====================  =====================

The tree stage flatters every tree, since its wires are estimated. Run 98 therefore judged each idea on the placements of run 96 (the RTL of the clock-crossing changes, commit bec43e6) at the tree stage and again at the route stage's first global route, before any balance or repair, with 4 threads and each trial in a folder of its own (the placements are byte for byte those of run 96). Four distributions were tried: the tree builder's whole tree as committed, run 97's planned tree without balance, and leaves planned by unit with the tree builder above them. In the last, each clock's free sinks were grouped by unit (the instance path cut to three names, each SRAM with its bank's registers) and each unit halved into leaves of at most 20 sinks within 100 um, driven by a clkbuf_8 (12 sinks or more) or a clkbuf_4 at its centre on the pin's net, and the tree builder built the levels above the leaf buffers. The first such trial (P9) gave every leftover sink a leaf of its own, 286 leaves of one sink in the base. P9b and P9c kept groups of fewer than six sinks on the pin's net and allowed leaves over 150 um, and P9b had a fault by which the size list overwrote that bound after the first leaf, so it still made 66 leaves of one sink in the base. The table gives each clock's mean and spread at ss, the tree cells of each clock, the gcell edges short of tracks and the worst setup and hold slack at global route.

==========  ========  =================  =================  =================  =================  ============  =====  ===============
Trial       Revision  clk_core, tree     clk_cfg, tree      clk_core, route    clk_cfg, route     Tree cells    Short  Setup, hold
==========  ========  =================  =================  =================  =================  ============  =====  ===============
stock       base      4.772, 0.103 ns    4.695, 0.160 ns    5.678, 0.385 ns    5.610, 0.414 ns    600, 1,627    0      -1.494, -0.336
stock       strip     4.280, 0.141 ns    4.276, 0.187 ns    5.580, 0.642 ns    5.433, 0.383 ns    824, 1,574    1,976  -0.527, -0.457
planned     base      4.131, 0.957 ns    3.976, 1.251 ns    5.086, 1.719 ns    4.871, 2.134 ns    1,592, 1,420  0      -1.250, -0.963
planned     strip     4.062, 1.020 ns    4.008, 1.597 ns    5.337, 1.700 ns    5.111, 2.633 ns    1,567, 1,474  2,703  -0.466, -2.063
P9          base      4.732, 0.191 ns    4.666, 0.247 ns    5.690, 0.587 ns    5.410, 0.513 ns    2,804, 1,438  0      -2.983, -0.367
P9          strip     3.913, 0.236 ns    3.915, 0.264 ns    4.813, 0.824 ns    4.820, 0.739 ns    2,258, 1,207  2,632  -1.250, -0.283
P9b         base      7.041, 0.289 ns    7.067, 0.270 ns    8.185, 1.113 ns    8.239, 0.485 ns    1,863, 1,610  0      -1.047, -0.580
P9b         strip     5.408, 0.281 ns    5.389, 0.246 ns    6.788, 0.722 ns    6.729, 0.489 ns    1,874, 1,557  2,273  -1.070, -0.460
P9c         base      5.106, 0.268 ns    5.076, 0.212 ns    6.148, 0.787 ns    6.255, 0.430 ns    1,724, 1,149  0      -0.265, -0.641
P9c         strip     5.872, 0.249 ns    5.871, 0.311 ns    7.220, 0.929 ns    6.921, 0.566 ns    1,694, 1,162  2,521  -1.070, -0.504
seed 1      base      5.514, 0.111 ns    5.361, 0.168 ns    6.590, 0.505 ns    6.124, 0.313 ns    870, 1,659    607    -0.014, -0.551
seed 1      strip     5.606, 0.236 ns    5.564, 0.216 ns    6.994, 0.586 ns    6.798, 0.438 ns    1,345, 1,482  1      -1.464, -0.624
==========  ========  =================  =================  =================  =================  ============  =====  ===============

Every tree grew slower and wider at global route: the tree builder's trees by 0.9 to 1.4 ns of mean and to three to five times their spread, the planned tree by about 1 ns with its spread nearly doubled. The planned tree kept the lowest mean in the base (5.09 against 5.68 ns) but spread by 1.7 ns in clk_core and 2.1 to 2.6 ns in clk_cfg: its taps drive about 23 leaf drivers each over long wires (1,482 leaves of about six sinks in the base), and the 1,272 gate copies of clk_cfg each drive a leaf of their own. With the tree builder above planned leaves, its depth followed the leaves' count and placement rather than any plan: 3.9 to 7.0 ns at the tree stage for small changes of the leaves. P9 gave the strip its lowest mean (4.81 ns) but a wider spread, a worse setup slack and nearly three times the tree cells. The seed-1 rows are the tree builder's whole tree on placements with seed 1 in both revisions: the strip then leaves one edge short of tracks against 1,976, but its tree is 1.4 ns later at global route, and the base leaves 607 edges short.

Three more ideas were tried the same way after the strip moved to seed 1 (run 99's placement of the strip, the seed-1 rows above being that placement at 3 threads). P11 hung each unit's leaves of P9 on unit nodes (a clkbuf_16 over at most 12 leaves within 400 um), so that a unit's registers part at most two levels above them. Without clkbuf_4 among the tree's cells, the tree builder's leaves drove twice as many sinks (442 leaves against 1,218 in the strip). P12 was run 97's planned tree evened out by the tree builder's own repair at the tree stage and at global route, without the planned cells kept from it. The table gives them as above.

============  ===================  =================  =================  =================  =================  ============  =====  ===============
Trial         Revision, placement  clk_core, tree     clk_cfg, tree      clk_core, route    clk_cfg, route     Tree cells    Short  Setup, hold
============  ===================  =================  =================  =================  =================  ============  =====  ===============
P11           base, seed 4         6.369, 0.235 ns    6.291, 0.193 ns    7.433, 1.151 ns    7.327, 0.401 ns    1,857, 1,681  0      -0.567, -0.546
P11           strip, seed 2        5.040, 0.349 ns    5.025, 0.268 ns    6.368, 0.653 ns    5.933, 0.503 ns    1,951, 1,658  2,755  -0.826, -0.483
no clkbuf_4   base, seed 4         4.945, 0.090 ns    4.862, 0.198 ns    5.857, 0.556 ns    5.833, 0.407 ns    964, 1,603    0      -0.854, -0.384
no clkbuf_4   strip, seed 1        5.285, 0.123 ns    5.271, 0.216 ns    6.529, 0.484 ns    6.214, 0.489 ns    606, 1,464    0      -1.205, -0.485
P12           base, seed 4         4.131, 0.957 ns    3.976, 1.251 ns    5.153, 1.684 ns    4.877, 1.888 ns    1,592, 1,420  0      -0.436, -0.884
P12           strip, seed 1        4.059, 0.754 ns    4.005, 1.782 ns    5.242, 1.270 ns    4.869, 2.400 ns    1,567, 1,474  0      -1.084, -1.291
============  ===================  =================  =================  =================  =================  ============  =====  ===============

With unit nodes the tree builder built 18 levels in the base. Without clkbuf_4 it still built 14 levels in the strip, since its upper levels branch in twos with a repeater on most long wires (1, 1, 1, 2, 2, 4, 5, 8, 10, 11 and 20 cells on levels 1 to 11), and only 1.5 ns of the strip's seed-1 tree came off at global route. The tree builder's repair left P12's trees exactly as built at both stages, so P12's rows are run 97's tree on these placements.

The leaf outputs of the tree builder's strip tree at global route (stock, 739 leaves) arrive at 5.35 to 5.99 ns, and the late ones lie east of x = 1,660 um (5.8 to 5.9 ns, in CH1 and CH2 east of the hub, where the strip's route is short of tracks), while the hub's arrive at 5.47 to 5.5 ns. The pins stand in the north-east, but the tree reaches its east sinks by way of the middle of the die.

6. Outcome of the further trials
================================

No trial gave a tree that was both earlier and no wider than the tree builder's whole tree at global route in both revisions, so the tree builder's trees stay (``clock_plan_levels`` empty and ``clock_plan_leaves_by_unit`` 0 in ``flow/config.tcl``). The leaves-by-unit script stays with the planned distribution for further work. The unit nodes of P11 and the tree builder's evening of P12 stay out of the scripts. Not tried: a tree that reaches the east from the pins directly rather than by way of the middle, and a balance by buffer sizes on global-route parasitics that slows the early branches only to the mean.
