.. ============================================================================
.. integration.rst : notes for integrating solano_lvp into the controller
.. ============================================================================

=============================
Solano-LVP integration notes
=============================

1. Block
========

The controller carries four instances of ``solano_lvp``, one for each color station. Each instance is a hard block with its own GDS, LEF abstract, Liberty timing model and netlist, built from one netlist in two revisions. The ``base`` revision serves the current stepping. The ``strip`` revision gives a strip along the south edge to the band decompressor, and keeps every north, west and east pin at the same coordinates.

2. Clocks and resets
====================

clk_cfg must be clk_core divided by two from the same root, with rising edges aligned at the block's pins. The block times every path between the two clocks as synchronous, so a skew between the two pins at the block's edge eats directly into those paths. Both trees inside the block are built to the same insertion delay.

rst_core_n and rst_cfg_n are asserted asynchronously and released inside the block through two-flop synchronisers, so either may be driven from any source. Either domain may be reset alone at any time. The outcome is given in the specification (section 2). After a core reset, the next page must start with a beat carrying s_axis_tuser, and software must read RESET_STATUS.CORE_RESET as 0 before it uses the core registers.

3. Interfaces
=============

The table below gives each interface with what the neighbour must provide.

================  ==============================================================================
Interface         Requirement on the neighbour
================  ==============================================================================
West stream       AXI4-Stream with 6.0 ns of the 13.333 ns cycle outside the block, both ways;
                  s_axis_tready is a register output and never depends on s_axis_tvalid
East driver       ldi_* are register outputs with 7.3 ns left for the driver interface
beam_detect       asynchronous, each pulse high for at least two clk_core cycles
North AXI4-Lite   10.7 ns of the 26.666 ns cycle outside the block; no prot signals; wstrb ignored
irq               level, active high, a clk_cfg register output
Scan              scan_en and test_mode tied to 0 in functional use; 16 chains, 40 ns shift clock
================  ==============================================================================

4. Programming
==============

A typical start after reset is as follows.

1. Wait for RESET_STATUS.CORE_RESET to read 0.
2. Write PAGE_LINES, LINE_PIXELS, NCO_INCREMENT, BD_MIN, BD_MAX and ZONE_PIXELS.
3. Write the tables: THRESHOLD, PROFILE, LINEARITY, FACET and PULSE_CODE, and each beam's BEAM_CONSTANT and BEAM_START_DELAY (the sum of a facet's start delay and a beam's should be at least 64 cycles).
4. Write FACET_COUNT for each beam if the polygon's facet is known.
5. Write IRQ_ENABLE, then CTRL with RUN set and FACETS.
6. Send pages on the stream. PROFILE and BEAM_CONSTANT can be changed only between pages, while STATUS.PAGE_OPEN is 0.

5. Physical
===========

The block's signals use met1 to met4. Its power grid ends on met5 straps, and the controller must feed the block at the ends of those straps on the west and east edges only. The static drop budget inside the block is 3% of the supply per rail, with 6 mW taken by each SRAM while reading, so the controller's own drop must be budgeted on top. Pins stand on the edges given in the interface document (section 1), and no west or east pin lies within 150 um of the south edge.

The base revision's die is 2496.88 x 1664.64 um. The strip revision gives the band decompressor a strip 92.48 um deep along the south edge, so its die is 2496.88 x 1572.16 um and, in the chip, its lower-left corner stands 92.48 um higher than the base's. Every north, west and east pin then lies where the base has it. This holds for the feed points too: both revisions are fed at the same 116 VDD and 114 VSS strap ends, and the base has none within 92.48 um of its south edge.

6. Hand-off views
=================

Each revision hands off the views in the table below. ``make handoff REVISION=base`` or ``REVISION=strip`` writes them from the revision's routed database into ``build/flow/<revision>/handoff`` and checks them against the routed design.

====================================  ==========================================================  ==============================================
File                                  Content                                                     How it is made
====================================  ==========================================================  ==============================================
``solano_lvp.lef``                    Pin abstract with every signal pin, VDD and VSS at the      Written from the routed database
                                      met5 strap ends, the die size, and an obstruction over
                                      the whole die on every layer
``solano_lvp.v``                      Flat netlist of the routed block                            Written from the routed database
``solano_lvp_{ss,tt,ff}.lib``         Timing model of functional mode at ss_100C_1v60,            Timed on the extracted parasitics, one corner
                                      tt_025C_1v80 and ff_n40C_1v95                               loaded in each session
``solano_lvp_{ss,tt,ff}.spef``        Parasitics of every net with two or more pins               Extracted from the routed wires in the
                                                                                                  session of each corner
``solano_lvp_{func,shift}.sdc``       Constraints of functional and scan shift mode               Copied from the committed constraints
====================================  ==========================================================  ==============================================

The strip revision's die starts one strip depth (92.48 um) above the base's origin, so that its north, west and east pins keep the base's coordinates. Its abstract has the size of its own die and gives the offset as ORIGIN and FOREIGN.

Each model is written in a session that loads only its own corner, since with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the controller. The check holds every clock-to-output arc faster at ff than at tt, and at tt than at ss. The extraction rules hold one process model, so the three SPEF files carry the same parasitics to a few parts in a million. Each is the file that its corner's model was timed on.

The SRAMs have a typical Liberty view only, which serves every corner with the 10 percent derate of the constraints. Timing of the paths into and out of the SRAMs therefore rests on typical data at every corner, and its figures are estimates. No port reaches an SRAM without a register between them, so the port arcs of the models do not pass through an SRAM.

The constraints source the sign-off command's SDC helper, which places each port budget at the block's mean clock arrival. Timing the block flat from the netlist and SPEF therefore needs that helper at hand.
