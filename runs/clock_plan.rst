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
89     3 levels, 64 taps, repeaters at 800 um base      5.610, 1.081 ns        5.696, 2.451 ns        3,656      -0.067
89     3 levels, 64 taps, repeaters at 800 um strip     5.446, 2.035 ns        5.558, 2.614 ns        3,578      -0.784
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
