.. ============================================================================
.. hold_need_release_1_3_85.rst : hold need, the strip's clock and route, 1.3-85
.. ============================================================================

=================================================================
Hold need, the strip's clock tree and its route at release 1.3-85
=================================================================

Release 1.3-85 runs clk_core at 11.764 ns and clk_cfg at 23.528 ns from two pins at the north edge, with rising edges aligned and every path between the clocks timed. Each clock has a tree of its own, and the constraints derate every cell and net by 5% (0.95 early, 1.05 late). The release's layouts are those of run 85 (``make signoff`` at commit 4bfcca3, with the GDS merge mended at b1da66d), and sign-off's parasitics are those of run 86. The base carries 1,610 hold cells and the strip 1,489, the strip's clk_core reaches its registers at 6.35 ns at ss against the base's 4.06 ns, and the strip's route stage leaves 2,401 gcell edges short of tracks at global route. This record finds which endpoints still need hold delay, when the hold cells were added, where the strip's extra insertion lies and where its global route is short. Nothing in the layouts was changed.

1. Method
=========

Run 87 is the set of sessions below, all at commit e250e23 except the first, on run 85's databases and run 86's parasitics.

- ``make hold-origin`` (flow/hold_origin.tcl) times each revision at ss_100C_1v60 and ff_n40C_1v95 on sign-off's SPEF. The functional sessions came with the release build, and a rerun at 17c9700 gave the same reports byte for byte. ``HOLD_MODE=shift`` reads the shift constraints instead.
- ``make hold-need`` counts, from those sessions, the endpoints left under the repair's 0.10 ns margin once every hold cell's arc has zero delay, and the hold cells by the first stage netlist that holds them. ``make hold-need-fails`` shows the stage count failing when a layout hold cell is in none of the netlists given.
- ``make clock-levels`` walks each tree from its pin, level by level, on the final layout with sign-off's ss parasitics and on the tree stage's database with its own estimates (flow/clock_levels.tcl).
- ``make route-congestion`` runs the route stage's first global route again on the tree stage's database with the stage's settings and 4 threads, and writes the congestion report and each layer's capacity and use in every gcell (flow/route_congestion.tcl, scripts/congestion_regions.py). The route stage itself rewrites its report at the end of its incremental route, so run 85's report holds the later route.
- ``make congestion REVISION=strip`` routes the placement alone, with a trial file that set 4 threads, and scripts/congestion_regions.py sorted its report's edges by region. The stamps and dates showed that it rebuilt no stage first.

The sessions agree with sign-off. They give +0.461 ns (base) and +0.267 ns (strip) of setup slack at ss and +0.098 and +0.085 ns of hold slack at ff, against sign-off's +0.463, +0.269, +0.097 and +0.085 ns. The repeated global route gives the strip 2,401 edges short of tracks, 13,270 tracks over 115% and its worst spot at 203% near (1656.0, 520.3) um, and the base 0 edges and 1,976 tracks, the figures of run 85's route logs.

An endpoint is counted once, by the worst hold path into it. A path between the clocks launches at one clock and captures at the other. A path from a port counts its input delay from the clock pin of the register that the constraints refer it to, and gets no reconvergence credit. A path within one clock is placed by where its launch and capture clock paths part, counted as the clock cells on the capture side between the last common pin and the register, or as the root where they part at the tree's first branch.

2. Endpoints that need hold delay
=================================

The table gives the endpoints under the 0.10 ns margin once every hold cell has zero delay, and after the slash those below zero, by the kind of their worst hold path. No endpoint's worst path is a loop of one register.

========  ======  ============  =======  =========  =============  ===========  ===============  ==============
Revision  Corner  Under margin  Failing  Worst, ns  Across clocks  From a port  Within clk_core  Within clk_cfg
========  ======  ============  =======  =========  =============  ===========  ===============  ==============
base      ff      170           67       -0.160     14 / 0         119 / 67     11 / 0           26 / 0
base      ss      66            6        -0.311     0 / 0          66 / 6       0 / 0            0 / 0
strip     ff      254           119      -0.247     25 / 2         173 / 113    23 / 4           33 / 0
strip     ss      107           94       -0.526     0 / 0          102 / 90     5 / 4            0 / 0
========  ======  ============  =======  =========  =============  ===========  ===============  ==============

Every endpoint under the margin at ss is also under it at ff, so 170 endpoints of the base and 254 of the strip need hold delay, against 1,610 and 1,489 hold cells. Paths from ports make up 70% and 68% of them. The base's come from s_axis_tdata (62), s_axil_wdata (41) and s_axil_araddr (7), the strip's from s_axil_wdata (78), s_axis_tdata (64), s_axil_araddr (10) and s_axil_awaddr (8). Their minimum input delay of 0.0 ns counts from a register's clock pin with the early derate, and the capture clock carries the late one, so such a path needs about a tenth of the insertion delay in hold. The strip's longer trees raise that need. Its worst path at ss, from s_axil_wdata[31] into u_tables.commit_data_q[31], has 0.762 ns of skew, 0.655 ns of it derate, where the base's worst has 0.490 and 0.415 ns. That is why 90 of the strip's port endpoints fail at ss and 6 of the base's do. The failing ones are mostly u_writer.bus_data_q and held_data_q (32 each in the strip) and u_tables.commit_data_q. The session reads the strip's worst path as below.

::

   Startpoint: s_axil_wdata[31] (input port clocked by clk_cfg)
                       0.1222    0.0015    6.1671 ^ u_tables.g_profile[5].u_entry.q[39]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0000    6.1671 ^ input external delay
        1    3.2025    0.0979    0.0013    6.2710 ^ hold26618/X (sky130_fd_sc_hd__dlygate4sd3_1)
        1    2.4097    0.0603    0.0001    6.2711 ^ hold28316/X (sky130_fd_sc_hd__dlygate4sd1_1)
                       0.2090    0.0028    6.9287 ^ u_tables.commit_data_q[31]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.1812    6.7975   library hold time
                                          -0.5263   slack (VIOLATED)

Paths between the clocks leave 14 (base) and 25 (strip) endpoints under the margin at ff and none at ss, and only 2 of the strip's fail.

The next table gives the same endpoints by their pin. The D pins carry the functional paths, the scan data pins the scan chains and the SRAM pins the write data of the banks.

========  ======  ==========  ==========  ========
Revision  Corner  D           Scan data   SRAM din
========  ======  ==========  ==========  ========
base      ff      131 / 66    34 / 1      5 / 0
base      ss      65 / 5      1 / 1       0 / 0
strip     ff      194 / 114   48 / 1      12 / 4
strip     ss      101 / 89    1 / 1       5 / 4
========  ======  ==========  ==========  ========

The shift mode gives exactly the same endpoints and counts. The scan multiplexer lies inside each flop and the scan enable's constant disables neither of its checks, so both modes time the D and the scan data pins alike, and the shift sessions differ from the functional ones only in a few picoseconds of slew. The endpoints that only the shift mode uses are the scan data pins, 34 in the base and 48 in the strip at ff. Of them 3 and 4 come from scan_in, one failing in each, which also fails at ss. The rest come from scan flops of the same clock (5 and 11 of clk_core, 26 and 33 of clk_cfg) and meet hold without hold cells.

Paths within one clock end at scan data pins and SRAM write data pins, except one D pin of the base's clk_core. The table gives them at ff by where their clock paths part, as clock cells on the capture side below the last common pin. The root is the tree's first branch: clkbuf_1_0_0 in the base's clk_core, clkbuf_2_0_0 in the strip's, and clkbuf_1_0_0 in each clk_cfg.

========  ========  ======  ======  =====  =====  =====  =====
Revision  Clock     Root    8       7      6      5      4
========  ========  ======  ======  =====  =====  =====  =====
base      clk_core  5 / 0   -       -      -      1 / 0  5 / 0
base      clk_cfg   -       12 / 0  -      8 / 0  6 / 0  -
strip     clk_core  14 / 4  -       9 / 0  -      -      -
strip     clk_cfg   25 / 0  -       2 / 0  3 / 0  3 / 0  -
========  ========  ======  ======  =====  =====  =====  =====

The four failing endpoints of the strip's clk_core are din0 pins of bank 2 fed from g_bank[2].u_bank.write_data_q, whose clock path parts from the SRAM's at the root. These paths have 0.22 ns of skew at ff (0.09 ns nominal) and 0.73 ns at ss (0.36 ns nominal), and the same four fail at ss. The base's five SRAM endpoints, at bank 0, part four cells above the leaf with 0.10 ns of skew at ff.

3. Hold cells by stage
======================

A hold cell belongs to the first stage whose netlist holds it: 5_cts.v after the tree stage, 6_route.def after global and detailed routing, 6_test_nets.def after the test nets and the final netlist after the routed ECO. Cells named hold_branch_* come from the project's repair on the short path's own branch, cells named hold followed by a number from the resizer's repair, and the resized cells are buffers of the setup repair that the hold repair turned into delay cells, which count from the first stage that holds them as delay cells. Spare cells are left out. The table gives the cells of the final layouts.

==============  ===========  =========  ============  ==========  ============  ==========  =============  ===========
Stage           Base branch  Base hold  Base resized  Base total  Strip branch  Strip hold  Strip resized  Strip total
==============  ===========  =========  ============  ==========  ============  ==========  =============  ===========
tree stage      188          178        0             366         95            227         0              322
route stage     34           1,201      9             1,244       213           937         17             1,167
test-net stage  0            0          0             0           0             0           0              0
routed ECO      0            0          0             0           0             0           0              0
layout          222          1,379      9             1,610       308           1,164       17             1,489
==============  ===========  =========  ============  ==========  ============  ==========  =============  ===========

Every cell that the tree stage added is still in the layout, and the route stage's netlist already holds every named hold cell of the final one. The route stage's resizer repair inserted 1,202 cells in the base and 937 in the strip, nearly all in its second pass, which found 91 and 117 endpoints under its margin, and its branch repair 34 and 213 cells over four rounds. The ECO stage pads only endpoints under 0.05 ns and found none in either revision.

The next table gives the cells by master and stage.

===============  ==========  ===========  ===========  ============
Master           Base, tree  Base, route  Strip, tree  Strip, route
===============  ==========  ===========  ===========  ============
clkbuf_1         64          867          41           374
buf_1            95          73           35           225
buf_2            47          93           23           87
dlygate4sd1_1    45          73           2            103
dlygate4sd3_1    71          19           152          227
clkbuf_2         5           77           0            26
dlygate4sd2_1    3           24           7            42
clkdlybuf4s50_1  21          4            46           39
clkbuf_4         8           8            3            24
buf_4            6           1            9            1
clkdlybuf4s25_1  0           4            0            18
clkdlybuf4s25_2  1           1            4            1
===============  ==========  ===========  ===========  ============

A chain is a run of hold cells each driving the next as its only load. The table gives the chains by length.

==========  ===========  ============
Length      Base chains  Strip chains
==========  ===========  ============
1           779          973
2           211          211
3           110          26
4           16           4
5 and more  3            0
==========  ===========  ============

The next table gives the endpoints that hold cells serve by the number of hold cells in their fan-in.

==========  =========  ==========
Cells       Base ends  Strip ends
==========  =========  ==========
1           615        673
2           194        301
3           126        77
4           65         49
5           24         13
6 and more  154        156
==========  =========  ==========

The base's cells serve 1,178 endpoints, 2.52 cells on the paths into each on average, and the strip's 1,269 endpoints, 2.87 cells each. The 154 and 156 endpoints behind six cells or more are u_regs registers (irq_enable_q, nco_increment, bd_min, bd_max, page_lines and others), whose write data passes cells that serve other endpoints too. Against the endpoints that need hold delay, the base holds 9.5 hold cells for each and the strip 5.9.

4. The strip's clock insertion
==============================

The table gives the mean insertion at ss of each tree after each stage, from the tree reports on the parasitics of that stage, with the levels of clk_core in brackets.

=================================  =============  ============  ==============  =============
Report, ns                         Base clk_core  Base clk_cfg  Strip clk_core  Strip clk_cfg
=================================  =============  ============  ==============  =============
tree stage                         3.887 (10)     3.726         4.751 (11)      4.779
global route, as built             4.577          4.434         5.971           6.233
global route, evened and balanced  4.688          4.550         6.413 (13)      6.398
routed                             4.035          4.095         5.718           6.124
final                              4.035          4.095         6.341 (14)      6.551
=================================  =============  ============  ==============  =============

The strip's clk_core was 0.86 ns later than the base's already at the tree stage, with one level more, and it kept the tree builder's shape to the end. Its clk_cfg then took 0.94 ns of balance cells at the pin (clkbuf_4 and clkdlybuf4s25_2), since the balance only adds delay to the earlier clock. After global routing clk_cfg was the later one, so clk_core took two clkbuf_4 at its pin in the route stage and a third in the ECO stage. The stages' logs read:

::

   cts balance: clk_core - clk_cfg 0.787 ns before
   cts balance: 2 delay cells, clk_core 4.751 ns, clk_cfg 4.779 ns
   route balance: clk_core - clk_cfg -0.427 ns before
   route balance: 2 delay cells, clk_core 6.413 ns, clk_cfg 6.398 ns
   eco balance: clk_core - clk_cfg -0.293 ns before
   eco balance: 1 delay cells, clk_core 6.310 ns, clk_cfg 6.396 ns

The base's balance found 0.161, 0.137 and -0.060 ns between its trees and added no cell.

The next table gives clk_core level by level in the final layouts, from ``make clock-levels`` on sign-off's ss parasitics. Arrivals are the mean late arrivals at the level's outputs and include the 1.05 derate, so the registers' mean reads 4.333 and 6.667 ns where the clock report reads 4.06 and 6.35 ns. Wire is the routed length of the nets that feed the level, with their pins' half perimeter in brackets.

=====  ===========================  ================  =======  ===========================  ================  =======
Level  Base cells                   Wire, um          Arrival  Strip cells                  Wire, um          Arrival
=====  ===========================  ================  =======  ===========================  ================  =======
1      1 clkbuf_16 (clkbuf_0)       115 (118)         0.516    1 clkbuf_4 (ECO balance)     15 (14)           0.246
2      1 clkbuf_16                  702 (691)         1.046    1 clkbuf_4 (route balance)   9 (9)             0.461
3      2 clkbuf_16                  1,185 (1,162)     1.648    1 clkbuf_4 (route balance)   7 (7)             0.839
4      4, clkbuf_16 and _8          1,646 (1,638)     2.195    1 clkbuf_16 (clkbuf_0)       187 (191)         1.374
5      8, clkbuf_16 and _8          2,709 (2,479)     2.724    1 clkbuf_16                  855 (823)         1.990
6      20, mostly clkbuf_16         4,732 (4,610)     3.278    1 clkbuf_16                  878 (826)         2.629
7      58, mostly clkbuf_16         12,420 (11,394)   3.864    2, clkbuf_16 and _8          923 (915)         3.242
8      1,283, mostly clkbuf_4       37,293 (19,945)   4.319    5, clkbuf_4 to _16           1,321 (1,270)     3.741
9      59, mostly clkbuf_4          3,581 (1,930)     4.370    7, clkbuf_4 and _8           1,758 (1,630)     4.261
10     118, mostly clkbuf_4         2,947 (1,540)     4.424    7, clkbuf_4 to _16           1,977 (1,946)     4.701
11     -                            -                 -        10, clkbuf_4 to _16          1,736 (1,622)     5.201
12     -                            -                 -        21, clkbuf_16 and _8         5,619 (5,342)     5.775
13     -                            -                 -        87, mostly clkbuf_16         12,215 (10,701)   6.274
14     -                            -                 -        1,110, mostly clkbuf_4       32,953 (21,294)   6.660
sinks  9,317 clock pins             68,760            4.333    9,317 clock pins             68,946            6.667
=====  ===========================  ================  =======  ===========================  ================  =======

The base's trunk runs from the pin along the north margin to clkbuf_1_0_0 at (1749.4, 1657.8) um, which already branches, and most of its registers hang six levels below. The strip's runs from clkbuf_0 at (2329.4, 1467.4) um in the east strip to clkbuf_1_0_0 in CH2 at (1870.8, 1103.0) um and on to clkbuf_2_0_0 in the hub at (1110.4, 1037.7) um, 1,920 um of wire and three clkbuf_16 stages without a branch. Its first branch sends one leg back east to (1602.6, 1132.9) um and one west to (804.8, 1015.9) um, and levels 8 to 11 hold only 5 to 10 cells each, most of them clkbuf_4 and clkbuf_8, which drive 250 to 560 um of wire each. The table splits the difference in arrival at ss, derated as above.

==========================================  ========  =========  ==========
Part of clk_core                            Base, ns  Strip, ns  Difference
==========================================  ========  =========  ==========
pin to clkbuf_0, with the balance cells     0.121     0.842      +0.721
clkbuf_0 to the output of the first branch  0.925     1.787      +0.862
first branch to the registers               3.287     4.038      +0.751
mean at the registers                       4.333     6.667      +2.334
==========================================  ========  =========  ==========

The trunk from the pin to the first branch carries 817 um of wire and two clkbuf_16 stages in the base, and 1,920 um and three clkbuf_16 stages in the strip.

The strip's clk_core carries less wire than the base's (129.4 mm against 136.1 mm), and above the leaves its nets are routed within 0.96 to 1.14 times their half perimeter. The channels do not lengthen it, since CH1, CH2 and the column channels are as wide in the strip as in the base (specification, section 9.2) and the strip loses only its south margin. At the tree stage, on the stage's estimates, the same shape already put the first branch at 1.586 ns and the registers at 4.748 ns (base 1.015 and 3.883 ns). Routed, the strip's levels each grew by about 0.1 ns against about 0.06 ns in the base, so its tree below the balance cells gained 1.08 ns from the tree stage to sign-off and the base's 0.45 ns. The strip's clk_cfg trunk detours instead. The wires into clock_mend_29604 and clkbuf_1_0_0_clk_cfg run 1.35 and 1.88 times their half perimeter, from the north margin round bank 4 into CH2 and from there round bank 3 into CH1.

5. The strip's global route
===========================

The route stage's first global route of the strip is short of tracks in CH1 east of the hub, between bank 2 and bank 3 (x = 1583.32 to 2266.42 um, y = 548.68 to 677.24 um), on the horizontal layers. The table gives the overflow of each layer by floorplan region, from the gcells' capacity and use, for the eight regions and layers with the most. Capacity and use are means per gcell in tracks.

=========================  =====  ==========  ==============  ===========  =====  ========  ====
Region                     Layer  Direction   Gcells over     Tracks over  Share  Capacity  Use
=========================  =====  ==========  ==============  ===========  =====  ========  ====
CH1, east column           met1   horizontal  1,748 of 1,881  5,355        23.6%  20.3      23.1
CH1, east column           met3   horizontal  1,854 of 1,881  5,086        22.4%  11.3      14.0
CH2, east column           met1   horizontal  1,210 of 1,683  2,539        11.2%  20.3      21.7
CH2, east column           met3   horizontal  1,384 of 1,683  2,515        11.1%  11.2      12.7
CH2, west column           met3   horizontal  508 of 1,683    725          3.2%   11.2      11.4
CH2, west column           met1   horizontal  380 of 1,683    554          2.4%   20.3      19.6
north margin, east column  met3   horizontal  233 of 495      510          2.2%   13.0      13.9
CH1, west column           met3   horizontal  404 of 1,881    482          2.1%   11.3      11.0
=========================  =====  ==========  ==============  ===========  =====  ========  ====

Of the 22,669 tracks over capacity, met1 holds 10,371 and met3 10,624, met2 642 and met4 1,032. The router's congestion report lists 7,172 crowded gcell edges, of which 1,901 lie in CH1 east of the hub (1,876 horizontal) and 1,571 in CH2 east of it. The worst spot, 203% at (1656.0, 520.3) um, is the edge of CH1 over bank 2's read pins. The column channels beside the banks stay within their vertical capacity on both met2 and met4 (15 and 11 to 12 tracks a gcell, 11 to 14 and 8 to 10 used), so the met4 strap pairs there are not where the strip's edges are short. The route of the placement alone (``make congestion``) finds the same places, 3,769 edges short and 15,964 tracks over 115% with the worst spot at 205% near (1642.2, 520.3) um, and 1,913 of its 9,065 crowded edges in CH1 east of the hub, so the crowding comes with the placement, not with the clock trees.

.. image:: ../doc/images/solano_lvp_strip_route_congestion.png
   :width: 640

The map is that of ``make route-congestion REVISION=strip``, with the banks outlined.

The crowded edges of CH1 east of the hub carry 2,130 nets. The table gives them by the register, SRAM or port that drives them through buffers, or, for a net driven by logic, by the first register it reaches.

=================================================  ====
Nets in CH1 east of the hub                        Nets
=================================================  ====
logic into g_beam[*].u_beam.u_pipe.code_2_q        833
u_tables.g_word16[*].u_pulse_code.q                330
logic into u_regs.s_axil_rdata                     270
logic reaching no register within 12 cells         179
u_tables.u_profile_port.data                       107
logic into u_tables.g_word16[*].u_pulse_code.q     79
clock trees                                        73
SRAM read data                                     61
g_bank[*].u_bank.write_data_q                      50
others                                             148
=================================================  ====

Most of the traffic is the pulse-code table's read multiplexer, from the 512 u_pulse_code words to the beams' code_2_q registers, with the register read-back on its way to the north edge. The beams' code registers stand in the east strip in both revisions. The base keeps the pulse-code words beside them, 232 in the east strip beside bank 2, 157 in CH1 east of the hub and 95 in the east strip beside bank 3, where the strip has 211 of them in the hub, 144 in CH1 east of the hub and 44 in the east strip. The strip's multiplexers therefore cross CH1 from the hub to the east strip, and the base's crowded edges there carry 1,107 nets against the strip's 2,130. In the base the same global route is crowded in the south margin and the south row's east channel instead, which the seeds record describes (Routability of the placement seeds, section 2), and it leaves no edge short. The strip keeps its south margin free of cells and places at 48.64% against the base's 42.35%. Which of the two moved the pulse-code words into the hub was not separated.

6. Not checked
==============

- The tt corner was not timed, and the stage databases were not timed for hold, so when each endpoint first needed delay is known only from the stages' logs.
- Zero delay keeps each hold cell's wires and input load, so a layout without them would be a little faster than counted here. The 9 and 17 resized buffers count as taken out although they were buffers before.
- The cause of the strip's tree shape, a three-stage trunk to the hub and little branching at levels 8 to 11, lies inside the tree builder and was not found. Only the base's tree stage log carries the builder's note that it joined distant cells in twos to fours, and the log does not say which clock it concerns.
- The router's own count of edges short of tracks (2,401) follows a rule of its own. The regions above count gcells and report edges over capacity instead, which are more, and they were not reconciled with it.
- A placement of the strip with the pulse-code words held near the beams, or with its south margin open, was not tried. No layout was changed, and the figures stand for the release as built.
