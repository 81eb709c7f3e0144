.. ============================================================================
.. integration.rst : notes for integrating solano_lvp into the controller
.. ============================================================================

=============================
Solano-LVP integration notes
=============================

1. Block
========

The controller carries four instances of ``solano_lvp``, one for each color station. Each instance is a hard block with its own GDS, LEF abstract, Liberty timing model and netlist, built from one netlist in two revisions. The ``base`` revision serves the current stepping. The ``strip`` revision gives a strip along the south edge to the band decompressor, and keeps every north, west and east pin at the same coordinates.

Measured figures in these notes come from run 39, ``make signoff`` from an empty build folder at commit 2ec4bed, which signed off both revisions at 75 MHz, where no later run is named. Those of the 85 MHz grade name runs 85 and 86, release 1.3-85's build and sign-off.

2. Clocks and resets
====================

2.1 Clocks
----------

clk_core runs at 11.764 ns (85 MHz) and clk_cfg at 23.528 ns (42.5 MHz). clk_cfg must be clk_core divided by two from the same root, with rising edges aligned at the block's pins. The block times every path between the two clocks as synchronous, so a skew between the two pins at the block's edge eats directly into those paths.

Both trees inside the block are built to the same insertion delay. The table below gives the mean clock arrival at the block's registers, counted from the clock pin, as the clock report of the release build measured it on sign-off's parasitics (run 85), together with the range of clock-to-output times that the hand-off check of that run read from the timing models. Times are in ns. Shift mode has the same arrivals. The strip's trees are longer than the base's, by up to 2.45 ns at ss.

================  ==========  ==========  ===============  ==========  ==========  ================
Corner            Base        Base        Base model       Strip       Strip       Strip model
                  clk_core    clk_cfg     clock to output  clk_core    clk_cfg     clock to output
================  ==========  ==========  ===============  ==========  ==========  ================
ss_100C_1v60      4.057       4.115       4.747 to 7.308   6.353       6.562       7.035 to 9.756
tt_025C_1v80      2.365       2.360       2.680 to 4.176   3.657       3.775       3.982 to 5.506
ff_n40C_1v95      1.641       1.623       1.821 to 2.882   2.506       2.600       2.708 to 3.735
================  ==========  ==========  ===============  ==========  ==========  ================

The timing models count their arcs from the clock pin. Their clock-to-output times therefore include the insertion delay, and their input setup and hold times are shifted by it. At ss the inputs show hold times of several nanoseconds at the pin. Each model also gives the spread of the insertion delay over the block's registers as a minimum and a maximum clock tree path at each clock pin. The chip's clock tree must bring clk_core and clk_cfg to the two pins with aligned rising edges, and it balances the chip's registers that talk to the block against these insertion delays. The two revisions differ here, and the tree is balanced again for the strip's stepping.

2.2 Resets
----------

rst_core_n and rst_cfg_n are active low and asynchronous, so either may be driven from any source and may change at any time. Each enters a two-flop synchroniser clocked by its own domain, and assertion and release both pass it. A domain's reset therefore changes only at a rising edge of its own clock, and the clock must run for a reset to act. In test mode the synchronisers are bypassed and the reset ports drive the registers directly. The specification (section 2) gives the timing edge by edge.

Either domain may be reset alone at any time. The table below gives what each reset does.

==========  ========  ==========  ==========================================  ==============================
Port        Domain    Low for     Cleared                                     Kept
==========  ========  ==========  ==========================================  ==============================
rst_core_n  clk_core  23.5 ns     line writer, page state, every beam         configuration registers and
                                  (walker, prefetch, FIFO, pixel timer and    tables
                                  facet counter), error flags, event counts
rst_cfg_n   clk_cfg   47.1 ns     every configuration register and table,     core state, the open page,
                                  CTRL.RUN included                           event counts
==========  ========  ==========  ==========================================  ==============================

During a core reset s_axis_tready is low and the beams drive no strobe. An access to a core register answers SLVERR when it is accepted from clk_core edge 3 after rst_core_n falls up to edge 2 after it rises. A read, which is decoded in the cycle after its accept, also answers SLVERR when accepted at edge 1 or 2 after rst_core_n falls. A beat accepted at clk_core edge 1 or 2 after rst_core_n falls is lost with its page. After a core reset, the next page must start with a beat carrying s_axis_tuser, and software must read RESET_STATUS.CORE_RESET as 0 before it uses the core registers.

A register transaction whose response has not been taken by clk_cfg edge 2 after rst_cfg_n falls ends without a response. The AXI4-Lite ready outputs are low during the configuration reset and for two cycles after it. With CTRL.RUN at 0 the writer takes no beat and no beam starts a scan, while a line being printed ends normally. The page continues once RUN is set again.

Some outputs, s_axis_tready, ldi_strobe and irq among them, are unknown until their domain has been reset (four-state simulation of run 39). The chip must therefore assert both resets at power-up with both clocks running.

3. Interfaces
=============

3.1 Requirements
----------------

The table below gives each interface with what the neighbour must provide. Section 3.2 gives the timing budgets.

================  ==============================================================================
Interface         Requirement on the neighbour
================  ==============================================================================
West stream       AXI4-Stream on clk_core. s_axis_tready is a register output and does not
                  depend on s_axis_tvalid.
East driver       ldi_strobe, ldi_phase and ldi_code are register outputs on clk_core.
beam_detect       Asynchronous. Each pulse stays high for at least two clk_core cycles.
                  In each facet the edges of beams 1 to 3 must come in the cycle of beam 0's
                  edge or after it.
North AXI4-Lite   On clk_cfg, with no prot signals. Write strobes are ignored, and so are
                  address bits 1:0. The ready outputs are register outputs
                  (section 3.2).
irq               Level, active high, from a clk_cfg register.
Resets            As section 2.2 gives.
Scan              scan_en and test_mode held at 0 in functional use (section 3.3).
================  ==============================================================================

3.2 Port budgets
----------------

A port budget is the time outside the block, counted from the mean clock arrival at the block's registers, that is from the clock edge at the pin plus the insertion delay of section 2.1. A chip register clocked at that same instant has the whole budget for its path to or from the pin. Sign-off drives each input, clock ports included, from a sky130_fd_sc_hd__buf_4 and loads every output with 10 fF, with 0.4 ns of setup and 0.05 ns of hold uncertainty and 5% derates early and late. The minimum budget of each port is 0.0 ns.

The table gives the maximum budgets and the time they leave inside the block at 85 MHz, the period less the budget and the setup uncertainty. The outside budgets do not shrink with the block's clock, so the grade's shorter period comes out of the inside time alone. The specification (section 8) gives the data delay that remains after the derates and the register's setup.

=====================================  ====  ======  ==============  =======  =======
Ports                                  Dir   Mode    Clock           Outside  Inside
=====================================  ====  ======  ==============  =======  =======
s_axis_tdata, tvalid, tlast, tuser     in    func    clk_core        6.0 ns   5.36 ns
s_axis_tready                          out   func    clk_core        6.0 ns   5.36 ns
ldi_strobe, ldi_phase, ldi_code        out   func    clk_core        7.3 ns   4.06 ns
s_axil_* inputs                        in    func    clk_cfg         10.7 ns  12.43 ns
s_axil_* outputs, irq                  out   func    clk_cfg         10.7 ns  12.43 ns
scan_in, scan_en                       in    shift   both at 40 ns   16.0 ns  23.6 ns
scan_out                               out   shift   both at 40 ns   16.0 ns  23.6 ns
=====================================  ====  ======  ==============  =======  =======

In functional mode the scan ports are held to the west stream's budget. In shift mode the functional ports keep the budgets above against the 40 ns clock.

beam_detect, rst_core_n and rst_cfg_n have no budget. The block holds the path from each pin to its synchroniser within 3.0 ns and checks no hold on them. In shift mode each reset reaches all flops of its domain within 20 ns, and the tester changes the resets only between shifts. test_mode is static in both modes.

s_axil_awready, s_axil_wready and s_axil_arready come from registers (specification, section 13), as every other north output does, and the models give them clock-to-output arcs only. A ready rises one clk_cfg cycle after the valids are sampled. The chip's path to a valid pin and its path from a ready pin therefore lie in different cycles, and each has the full budget of the table.

3.3 Scan
--------

The block has 16 scan chains, each of one clock domain. Chain n enters at scan_in[n] and leaves at scan_out[n] without inversion. In shift mode scan_en and test_mode are 1, and both clock ports run at 40 ns (25 MHz) with rising edges aligned. scan_en is the clock gates' test enable, so every gate is open while it is 1. test_mode bypasses the reset synchronisers, and the tester holds both resets steady while it shifts.

The table gives each chain's domain and length, from the scan shift check of run 74, which shifted a pattern through all chains of each routed netlist. The two netlists differ, and test patterns are made for each revision.

==========  ========  ===============  ===============
Chains      Clock     Flops, base      Flops, strip
==========  ========  ===============  ===============
0 to 3      clk_cfg   934 each         934 each
4           clk_cfg   931              931
5 to 13     clk_core  834 each         834 each
14          clk_core  835              839
15          clk_core  828              824
==========  ========  ===============  ===============

Each revision has 13,836 scan flops, the two AXI4-Lite ready registers among them, all on chains. The longest chain sets a full load at 934 shift cycles, 37.36 us at 40 ns.

4. Programming
==============

A typical start after reset is as follows.

1. Wait for RESET_STATUS.CORE_RESET to read 0.
2. Write PAGE_LINES, LINE_PIXELS, NCO_INCREMENT, BD_MIN, BD_MAX and ZONE_PIXELS.
3. Write the tables: THRESHOLD, PROFILE, LINEARITY, FACET and PULSE_CODE, and each beam's BEAM_CONSTANT and BEAM_START_DELAY (the sum of a facet's start delay and a beam's should be at least 64 cycles).
4. Write FACET_COUNT for each beam if the polygon's facet is known.
5. Write IRQ_ENABLE, then CTRL with RUN set and FACETS.
6. Send pages on the stream. PROFILE and BEAM_CONSTANT can be changed only between pages, while STATUS.PAGE_OPEN is 0, so the raster pipeline must hold back the next page's first beat until they are written.

5. Physical
===========

5.1 Outline and placement
-------------------------

Both revisions are described in base coordinates, in um, with the origin at the lower-left corner of the base die. The strip revision gives the band decompressor a strip 92.48 um deep along the south edge. The table gives the outlines and how the abstracts carry them.

=========================  ================================  ================================
Figure                     Base                              Strip
=========================  ================================  ================================
Die in base coordinates    (0, 0) to (2496.88, 1664.64)      (0, 92.48) to (2496.88, 1664.64)
Die size                   2496.88 x 1664.64 um              2496.88 x 1572.16 um
Die area                   4,156,406 um2                     3,925,495 um2
Abstract SIZE              2496.880 BY 1664.640              2496.880 BY 1572.160
Abstract ORIGIN            0.000 0.000                       0.000 -92.480
Abstract FOREIGN           0.000 0.000                       0.000 92.480
=========================  ================================  ================================

The strip's abstract states its pins and obstructions in base coordinates, and its ORIGIN moves them onto the macro's box. Its GDS uses the same coordinates, and FOREIGN names the die's corner as the GDS point that lands on the placement point. The hand-off check compares the GDS with the abstract (section 6.1). In the chip, its lower-left corner therefore stands 92.48 um higher than the base's, at the same x and in the same orientation. This holds for the orientations N and FN. In an orientation flipped top to bottom (FS or S) the strip lies along the top, and its placement point is the base's own. Each north, west and east pin and each supply feed point then lies at the same chip coordinate in both steppings. The routed layouts of run 39 agree on all 207 of these signal pins and all 230 supply pins. Only the south edge, which carries the scan ports, moves up by 92.48 um. The band decompressor takes the area that the base covers from y = 0 to 92.48.

The block's signals use met1 to met4, and its power grid ends on met5. Each abstract obstructs the whole die on all layers from nwell to met5, and the chip routes nothing over the block. Signal pins stand on the edges that the interface document gives (section 1), and no west or east pin lies within 150 um of the south edge.

5.2 Pins
--------

The tables below give the signal pins by edge, from the base's routed layout of run 39. Coordinates are pin centres along the edge in base coordinates, and bit 0 of each bus lies at the lower coordinate. North and south pins are 0.14 um wide and 0.49 um deep on met2, and west and east pins 0.30 um wide and 0.80 um deep on met3.

The north pins stand on the edge at y = 1664.64, at a pitch of 0.92 um, all over the east strip.

====================  ===  ======================  =====
Pin                   Dir  x (um)                  Layer
====================  ===  ======================  =====
clk_core              in   2328.29                 met2
clk_cfg               in   2329.21                 met2
rst_core_n            in   2330.13                 met2
rst_cfg_n             in   2331.05                 met2
irq                   out  2331.97                 met2
s_axil_awaddr[11:0]   in   2332.89 to 2343.01      met2
s_axil_awready        out  2343.93                 met2
s_axil_awvalid        in   2344.85                 met2
s_axil_bready         in   2345.77                 met2
s_axil_bresp[1:0]     out  2346.69 to 2347.61      met2
s_axil_bvalid         out  2348.53                 met2
s_axil_wdata[31:0]    in   2349.45 to 2377.97      met2
s_axil_wready         out  2378.89                 met2
s_axil_wstrb[3:0]     in   2379.81 to 2382.57      met2
s_axil_wvalid         in   2383.49                 met2
s_axil_araddr[11:0]   in   2384.41 to 2394.53      met2
s_axil_arready        out  2395.45                 met2
s_axil_arvalid        in   2396.37                 met2
s_axil_rdata[31:0]    out  2397.29 to 2425.81      met2
s_axil_rready         in   2426.73                 met2
s_axil_rresp[1:0]     out  2427.65 to 2428.57      met2
s_axil_rvalid         out  2429.49                 met2
====================  ===  ======================  =====

The west pins stand on the edge at x = 0, at a pitch of 2.72 um.

====================  ===  ======================  =====
Pin                   Dir  y (um)                  Layer
====================  ===  ======================  =====
s_axis_tdata[31:0]    in   842.18 to 926.50        met3
s_axis_tlast          in   929.22                  met3
s_axis_tready         out  931.94                  met3
s_axis_tuser          in   934.66                  met3
s_axis_tvalid         in   937.38                  met3
====================  ===  ======================  =====

The east pins stand on the edge at x = 2496.88, at a pitch of 2.72 um, in four groups of 15 pins, one for each beam.

====================  ===  ======================  =====
Pin                   Dir  y (um)                  Layer
====================  ===  ======================  =====
ldi_strobe[0]         out  809.54                  met3
ldi_phase[4:0]        out  812.26 to 823.14        met3
ldi_code[7:0]         out  825.86 to 844.90        met3
beam_detect[0]        in   847.62                  met3
ldi_strobe[1]         out  850.34                  met3
ldi_phase[9:5]        out  853.06 to 863.94        met3
ldi_code[15:8]        out  866.66 to 885.70        met3
beam_detect[1]        in   888.42                  met3
ldi_strobe[2]         out  891.14                  met3
ldi_phase[14:10]      out  893.86 to 904.74        met3
ldi_code[23:16]       out  907.46 to 926.50        met3
beam_detect[2]        in   929.22                  met3
ldi_strobe[3]         out  931.94                  met3
ldi_phase[19:15]      out  934.66 to 945.54        met3
ldi_code[31:24]       out  948.26 to 967.30        met3
beam_detect[3]        in   970.02                  met3
====================  ===  ======================  =====

The south pins are the scan ports, at a pitch of 2.76 um. They keep their x coordinates in both revisions and stand on each revision's own south edge.

====================  ===  ======================  ==========  ==========  =====
Pin                   Dir  x (um)                  y, base     y, strip    Layer
====================  ===  ======================  ==========  ==========  =====
scan_en               in   1145.63                 0           92.48       met2
test_mode             in   1148.39                 0           92.48       met2
scan_in[15:0]         in   1151.15 to 1192.55      0           92.48       met2
scan_out[15:0]        out  1195.31 to 1236.71      0           92.48       met2
====================  ===  ======================  ==========  ==========  =====

5.3 Supply
----------

The grid's met5 straps are 3.20 um wide and run across the whole die. VDD and VSS straps alternate 13.60 um apart, and each net repeats at a pitch of 27.20 um. The controller feeds the block at the strap ends on the west and east edges only, and only those points are given to sign-off as sources. The routed layout and the abstract give each strap end as a met5 pin 4.00 um long and 3.20 um wide, from x = 0 to 4.00 on the west edge and from x = 2492.88 to 2496.88 on the east edge.

The table gives the feed points, which are the same in both revisions.

=====  ============  ===========  ===========  ===========  ========
Net    Feed points   Each edge    First y      Last y       Pitch
=====  ============  ===========  ===========  ===========  ========
VDD    116           58           106.08 um    1656.48 um   27.20 um
VSS    114           57           119.68 um    1642.88 um   27.20 um
=====  ============  ===========  ===========  ===========  ========

No feed point lies within 92.48 um of the base's south edge. The base's straps below that line reach its west and east edges but carry no pin there.

Sign-off holds the static drop inside the block to 3% of the supply per rail (54 mV at 1.80 V), at the typical corner (tt_025C_1v80), with the feed points as ideal sources and 6.8 mW for each SRAM, the 6 mW taken for a reading SRAM at 75 MHz scaled to 85 MHz. The table gives the drop that run 39 measured at 75 MHz with 6 mW for each SRAM, and the grade's sign-off measures it again. It is an estimate, since the SRAM power is an assumed figure.

=====  ======================  ======================  =====
Rail   Base                    Strip                   Limit
=====  ======================  ======================  =====
VDD    0.24% (4.39 mV)         0.22% (4.02 mV)         3%
VSS    0.27% (4.80 mV)         0.23% (4.07 mV)         3%
=====  ======================  ======================  =====

Power at the workload was 140.0 mW in the base and 139.9 mW in the strip in run 39, about 78 mA on each rail at 1.80 V, and release 1.3 measured 143.1 mW and 141.6 mW (run 75), both at 75 MHz. At this grade sign-off holds power at the workload to 170 mW in each revision (about 94 mA on each rail), which is release 1.3's base figure scaled to 85 MHz with 5% added, and release 1.3-85 measured 161.9 mW in the base and 162.8 mW in the strip, of which the clock trees take 22.5 and 23.0 mW, with a static drop of 0.28% and 0.26% of the supply (run 86). Every power figure is an estimate on the same account.

The block's share of the static drop is its own limit, 3% per rail, counted from its feed points. The controller's grid drop up to the feed points comes on top of it and is budgeted by the controller. The measured drop of under 0.3% does not hand any part of the block's 3% to the controller, since it rests on the assumed SRAM power.

5.4 Spare cells
---------------

Both revisions carry 48 clusters of spare cells for a change made in metal alone (specification, section 12). Each cluster holds two sdfrtp_1 registers, two each of nand2_1, nor2_1 and inv_2, one each of mux2_1, xor2_1, a21oi_1, buf_4 and dlygate4sd3_1, and a conb_1 that ties every input of the cluster low. The cells are named spare_NN_KIND_K and placed FIXED, and their outputs are open. The register block's clusters stand at the north end of the east strip. A spare register taken into use joins no scan chain, and its clock pin must be joined to a leaf of its domain's tree.

6. Hand-off views
=================

6.1 Files
---------

Each revision hands off the views in the table below. ``make handoff REVISION=base`` or ``REVISION=strip`` writes them from the revision's routed database into ``build/handoff/<revision>`` and checks them against the routed design. The abstract and the models name on their first line the synthesized netlist they come from, by hash, and both revisions must name the same one. The abstracts and models are also committed under views/, and sign-off compares them with the rebuilt ones. Release 1.2's abstracts are kept under views/release_1_2, and ``make release-pins``, a step of ``make signoff``, holds each revision's north, west and east pins, supply pins included, where those abstracts have them.

====================================  ==========================================================  ==============================================
File                                  Content                                                     How it is made
====================================  ==========================================================  ==============================================
``solano_lvp.gds``                    Merged GDS of the routed block                              Copied from the final GDS of the flow
``solano_lvp.lef``                    Pin abstract with every signal pin, VDD and VSS at the      Written from the routed database
                                      met5 strap ends, the die size, and an obstruction over the
                                      whole die on every layer from the wells to met5
``solano_lvp.v``                      Flat netlist of the routed block, without supply pins       Written from the routed database
``solano_lvp_power.v``                The same netlist with VDD and VSS on every cell             Written from the routed database
``solano_lvp_{ss,tt,ff}.lib``         Timing model of functional mode at ss_100C_1v60,            Timed on the extracted parasitics from the
                                      tt_025C_1v80 and ff_n40C_1v95                               constraints without set_driving_cell, one
                                                                                                  corner loaded in each session
``solano_lvp_{ss,tt,ff}.spef``        Parasitics of every net with two or more pins, with max     Extracted from the routed wires in the session
                                      RC in the ss file, nominal in tt and min in ff              of each corner, with that corner's rules
``solano_lvp_{func,shift}.sdc``       Constraints of functional and scan shift mode               Copied from the committed constraints
====================================  ==========================================================  ==============================================

The hand-off check of run 39 found 241 signal pins and met5 supply pins in each abstract and 241 ports in each netlist, and it failed no check in either revision.

The hand-off check also holds the GDS to the abstract. The GDS top cell must be the cell that FOREIGN names, its bounding box must be the routed die, and its width and height must be the abstract's SIZE. A macro placed at a point covers that point up to the point plus SIZE. ORIGIN moves the abstract's shapes onto that box, and the FOREIGN point is the point of the GDS cell that lands on the placement point, which is how KLayout places a FOREIGN cell. The GDS bounding box less the FOREIGN point must therefore be 0 0 to SIZE. At one signal pin on each edge (s_axil_awaddr[5], ldi_strobe[0], s_axis_tdata[0] and scan_en), the abstract's pin rectangle moved by ORIGIN and FOREIGN must match, within 1 nm, the GDS pin shape (datatype 16) under the pin's label (datatype 5).

6.2 Timing models
-----------------

Each model is written in a session that loads only its own corner, since with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the controller. The constraints it is timed from leave out set_driving_cell, which the model would otherwise count into every arc, so the chip's own drivers are counted once. The hand-off check holds each of the 452 clock-to-output arcs faster at ff than at tt, and at tt than at ss. Each corner's wires are extracted with the kit's rules of that corner, as sign-off extracts them: max RC for ss_100C_1v60, nominal for tt_025C_1v80 and min RC for ff_n40C_1v95, with the kit's resistance for each contact and via. Each SPEF file is the one that its corner's model was timed on, so a chip timed flat must read solano_lvp_ss.spef at its slow corner and solano_lvp_ff.spef at its fast one. Up to release 1.3-85 the three files held the same nominal parasitics.

Each model also gives each clock a minimum period and a minimum pulse width. At ss the minimum period of clk_core is 11.219 ns in the base and 11.384 ns in the strip, and that of clk_cfg 22.481 ns and 23.231 ns, within the grade's 11.764 and 23.528 ns (models of run 85). The models carry no power data, and their area attribute is not the die area, so the chip takes the die size from the abstract and the power from section 5.3.

The constraints source the sign-off command's SDC procedures, which place each port budget at the block's mean clock arrival. Timing the block flat from the netlist and SPEF therefore needs those procedures at hand.

6.3 What the models leave out
-----------------------------

The table lists what the models leave out or show only in part.

======================================  ==================================================================
Item                                    In the models
======================================  ==================================================================
Paths inside the block                  Left out. Sign-off of run 39 closed them with setup slack at ss of
                                        +0.354 ns (base) and +0.067 ns (strip), and worst hold slack of
                                        +0.146 ns and +0.125 ns.
Paths into and out of the SRAMs         Left out with the other paths inside the block. No port arc
                                        passes through an SRAM.
Early and late derates                  In part. The clock tree paths have a minimum and a maximum. In run
                                        39 the early and late clock-to-output times agreed within 1% on all
                                        arcs but those of the three AXI4-Lite ready outputs, which were not
                                        yet registered.
AXI4-Lite valid to ready                None. The ready outputs have clock arcs only, and the hand-off
                                        check fails a model with any other arc to them (section 3.2).
beam_detect, rst_core_n, rst_cfg_n      Setup arcs only, with no hold.
scan_en, test_mode                      No arcs, since both are 0 in functional mode.
s_axil_awaddr[1:0], s_axil_araddr[1:0]  No arcs, since the block does not read them.
and s_axil_wstrb
s_axil_bresp[0], s_axil_rresp[0]        No arcs, since both are constant 0.
set_max_delay bounds of the             Not expressible. The block bounds beam_detect and the resets to
asynchronous inputs                     their synchronisers' first registers from the ideal clock edge,
                                        and the model's setup arcs hold those registers' clock arrival, so
                                        its slack reads high by that arrival (5.2 ns at ss in the base).
                                        The chip keeps the block's own bounds, which sign-off closed.
Clock reconvergence at the outputs      Not given. The block's flat output slack counts back the clock tree
                                        that its reference register shares with the launching registers,
                                        79 to 512 ps, which logic outside does not share, so the model's
                                        output slack is the lower and the one the budgets describe.
Shift mode                              Left out. In functional mode the scan ports have arcs against
                                        clk_core and clk_cfg like data ports.
======================================  ==================================================================

The SRAMs have a typical Liberty view only, which serves all three corners with the 10 percent derate of the constraints. Timing of the paths into and out of the SRAMs therefore rests on typical data at each corner, and its figures are estimates, as is the internal slack wherever such a path sets it. At 85 MHz the read from dout1 to the capture register has half a cycle, 5.88 ns, and keeps about 4.7 ns of it after the typical view's clk1 to dout1 delay with that derate, the uncertainty and the register's setup (specification, section 8). The power and IR drop figures are estimates too, since they take an assumed power for each SRAM, 6.8 mW at this grade.
