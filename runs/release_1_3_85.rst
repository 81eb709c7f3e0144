.. ============================================================================
.. release_1_3_85.rst : both revisions re-implemented at 85 MHz
.. ============================================================================

==================================
Release 1.3-85: the 85 MHz grade
==================================

Release 1.3-85 re-implements both revisions of release 1.3 from RTL to GDS with clk_core at 11.764 ns and clk_cfg at 23.528 ns. Function, register map, pins, outline and every cycle at the ports are release 1.3's, and the locked testbench, which passed release 1.3, judges the RTL unchanged. The port delays stay 6.0, 7.3 and 10.7 ns, so the whole of the shorter period comes out of the block (specification, section 8).

Runs 76 to 84 were made in a working build folder. Their sign-off figures come from ``signoff run --only slack,electrical,clocks``, the flow's own figures are marked so. Runs 85 and 86 are the release's own (section 8).

1. Runs
=======

The table gives each run with what it changed and what it showed. Slacks are at ss_100C_1v60 in the func mode.

====  ==============================================  ==============================================  ==============================================
Run   Change                                          Base                                            Strip
====  ==============================================  ==============================================  ==============================================
76    release 1.3's RTL placed at 85 MHz              placement at -0.254 ns (clk_cfg),               -
                                                      clk_core at +0.91 ns
77    RTL of commit f68b40c (section 2)               placement at +3.82 ns (clk_cfg),                -
                                                      clk_core at +0.81 ns
78    whole flow, release 1.3's settings              clk_core 17 levels, 8.23 ns at routing;         routed -0.317 ns (flow)
                                                      global route 608 edges short; sign-off
                                                      setup at -0.435 ns, 329 pins over the slew
                                                      limit
79    planned clock trunk, tree stage only (trials)   taps at 4.4 to 7.3 ns before padding            -
80    planned trunk, 142 taps, whole flow             insertion 5.60 ns at the tree stage, 1,640      -
                                                      hold ends under the margin, global route
                                                      at -0.889 ns with 1,079 edges short, stopped
                                                      in the ECO stage
81    planned trunk, 64 and 16 taps, clock-buffer     631 pads, 6.50 ns, 1,272 hold buffers at the    874 pads, 7.05 ns, 1,132 hold buffers
      pads; stopped at routing                        tree stage
82    synthesis at 90%, placement kept to its second  clk_core in 10 levels, 3.89 ns at the tree      global route at -0.407 ns with 2,401 edges
      repair pass, trees by the tree builder          stage, global route at +0.295 ns with no        short, sign-off setup and hold met, 1 clock
      (sections 3 to 5)                               edge short, sign-off setup and hold met, 3      pin over the slew limit
                                                      pins over the slew limit on a kept reset net
83    kept reset nets and one-load clock wires over   1 pin over the slew limit (0.77 ns)             sign-off slack and electrical passed
      the limit mended in the ECO stage
84    kept reset nets released from 0.8 times the     sign-off slack and electrical passed            -
      stage's slew limit
====  ==============================================  ==============================================  ==============================================

Run 78's worst path ran inside one walker, g_beam[3].u_beam.u_walker.sum_first_q[4] to ev_clip, with the launch clock at 8.55 ns and the capture clock 0.57 ns earlier: the tree had parted the two registers at its second level, so the reconvergence credit was 0.25 ns. The last net of the path carried 961 fF over a detoured wire and reached the D pin at 1.68 ns of slew, which took the register's setup to 1.30 ns. Its 329 slew misses were wires of 2.4 to 7.6 mm that the router had led round the crowded channels, and the ECO stage's repair, short of room there, left 407 pins over its limit.

Run 80's ECO stage stopped on a delay cell that the balance of the two clocks could not take out again, since the trunk's first cell was kept and its pin could not be moved. The balance now takes such a cell out by hand (commit 979b5c5).

2. RTL changes
==============

Three paths of release 1.3 were cut in the RTL (commit f68b40c), each keeping every cycle at the ports. A reviewer who had no part in them worked the cases through the old and the new RTL and simulated both side by side (plan review, section 7), and found no fault. The locked testbench passes on the new RTL at 11.764 ns. The table gives each path in release 1.3's sign-off and at placement with ideal clocks before and after the change (runs 76 and 77).

=========================================================  =======================  =======================  =======================
Path                                                       Release 1.3, run 75      Run 76 (placement)       Run 77 (placement)
=========================================================  =======================  =======================  =======================
g_beam[0].u_beam.u_timer.facet_count[2] to wait_q[16]      +0.564 ns at 13.333 ns   +1.11 ns (wait_q[16])    not among the 400
                                                                                                             worst ends
s_axil_awaddr to u_regs.s_axil_rdata (38 cells)            +0.634 ns at 26.666 ns   -                        +6.32 ns, read_addr_q
                                                                                                             to s_axil_rdata
u_core_reset_sync.second_q to u_regs.facet_wr (20 trunk    -                        -0.254 ns                +3.82 ns (worst clk_cfg
buffers into the write logic)                                                                                end)
=========================================================  =======================  =======================  =======================

The pixel timer takes the facet entry and the beam's start delay at the edge that starts a printed scan and sums them in the next cycle, with wait_q holding a placeholder above zero in that cycle, so the table read and the adder no longer share a cycle. The register read-back and the table read-back are steered by the registered read address alone, so no path runs from the write address pins through the read multiplexer. The configuration side reads the core reset's state from a second test-bypass cell beside the synchroniser, which carries the same signal without passing the core reset's trunk.

The west stream paths into the line writer were not changed in the RTL. At placement (run 77) s_axis_tvalid reached u_writer.line_q[7] with +1.24 ns, and in the release they meet setup as section 8 gives.

3. Synthesis
============

Synthesis estimated release 1.3's settings at the new period as met with 0.006 ns to spare, with a clock tree of about 1.1 ns in its estimate, where the built trees reached the registers at 5 to 8 ns. It now aims at 90% of each period (tools/synth.tcl), which the table compares with the other settings tried on the RTL of commit f68b40c.

======================================  ======  ============  ======================
Layout estimate                         Cells   Area (um2)    Spare by the estimate
======================================  ======  ============  ======================
release 1.3's                           44,655  2,838,629.6   +0.006 ns
5% derate on register paths             45,594  2,840,179.8   +0.03 ns
aim at 92% of the period                45,202  2,840,102.2   +1.08 ns
aim at 90%, with a 5% derate            45,861  2,842,077.9   +1.22 ns
aim at 90% (kept)                       45,359  2,839,486.6   +1.22 ns
======================================  ======  ============  ======================

4. Clock distribution
=====================

Run 78 built clk_core in 17 levels with 1,459 buffers, 6.56 ns of mean insertion at the tree stage and 8.23 ns after routing: from the north pin the tree builder branched two ways at nearly every level, and leaves drove about 7 sinks each. A planned distribution was tried first (runs 79 to 81, commit 979b5c5). Each clock's sinks on its port net were halved by place into taps, a clkbuf_16 stood at each group's centre, and a trunk of clkbuf_16 nodes (binary, then of fanout 4) with repeaters at most 500 or 900 um apart carried the clock from the pin, while the tree builder built only below the taps and the clock gates. The table gives the trials on run 78's base placement at the tree stage.

=======================================  ==========  ==============================  ==============  ===============
Trunk                                    Taps        Tap arrivals before padding     After padding   Pad cells
=======================================  ==========  ==============================  ==============  ===============
binary, 500 um steps                     64          5.04 to 7.27 ns                 -               -
binary, 900 um steps                     16          4.92 to 6.72 ns                 -               -
fanout 4, 900 um steps                   64          4.44 to 6.58 ns                 6.26 to 6.57    154 delay cells
fanout 4, sinks within 450 um (run 80)   142         3.89 to 5.65 ns                 5.42 to 5.69    225 delay cells
=======================================  ==========  ==============================  ==============  ===============

The trunk reached its taps at 3.5 to 4.6 ns, with 0.4 to 0.6 ns a clkbuf_16 stage at ss, but the trees below the taps took 0.4 to 1.4 ns by their size and spread, and the padding that brought the taps together cost insertion and made hold worse. Run 80 had 1,640 hold ends under the margin at the tree stage against run 78's 750, and run 81, padded with clock buffers, which follow the trunk's delays from corner to corner, had 2,666 ends, 1,272 hold buffers and 6.50 ns of insertion in the base. The trunk was taken out (commit 39fad75).

On the placement of run 81 (section 5) the tree builder alone did better than on run 78's, with the same settings. The table gives its trials at the tree stage, on that placement.

=============================================  ======  ==================  ===========  ============  ==========
Tree builder settings                          Levels  Insertion clk_core  Hold ends    Hold buffers  Setup
=============================================  ======  ==================  ===========  ============  ==========
release 1.3's (kept, at 5 and at 8 threads)    10      3.887 ns            568          174           +1.233 ns
sink clusters of 24 within 60 um, clkbuf_8     11      5.141 ns            664          304           +1.028 ns
sink clusters of 16 within 80 um               16      5.729 ns            794          429           +0.686 ns
=============================================  ======  ==================  ===========  ============  ==========

The deep tree of run 78 therefore came with run 78's netlist and placement and not with the tree builder's settings. Which of the two made it, the synthesis at 100% of the period or global placement's first repair pass, was not separated. The designed distribution that review finding 2 asks for was not reached: the trunk trials above are its attempts, and the release keeps the tree builder's tree. Section 8 gives the release's trees.

5. Routability and utilization
==============================

The strip placed at 49.23 to 49.24% after global placement with seeds 1, 2 and 3, over its band of 47 to 49%. Global placement, when timing-driven, repairs the netlist at an overflow of 0.3 and again at 0.18, and kept to the second pass it placed the strip at 48.64% and the base at 42.35%. The same setting removed the base's global-route overflow with both seeds. The record of the seeds (Routability of the placement seeds, sections 1 to 6) gives the cause that was found, the trials that failed and the figures of both seeds before and after.

6. Electrical misses after routing
==================================

Run 82 met setup and hold in sign-off in both revisions. Its electrical misses were kept nets, which the ECO stage's repair may not touch: in the base the configuration reset's inverted trunk (0.99 and 0.83 ns at two buffer inputs), in the strip the wire from clkbuf_0_clk_cfg to clkbuf_1_0_0_clk_cfg (0.81 ns). The ECO stage now leaves a kept reset net to the repair once its routed wires come within a fifth of the repair's slew limit, and gives a one-load clock net over the limit a clkbuf_16 halfway, which moves the whole branch behind it alike (commits b6c1298 and 4bfcca3). Sign-off read a leaf input at 0.77 ns in run 83 that the stage's extraction had held under 0.64 ns, which set the fifth.

7. Review findings of release 1.3
=================================

The table gives the state of each finding of the review of release 1.3 in the release (runs 85 and 86). Hold cells are those of ``make hold-origin`` on sign-off's parasitics of run 86, named hold cells and resized buffers of the hold repair, spare cells left out.

=========================================  ==============================  ==============================  ==============================
Figure                                     Release 1.3 (run 74/75)         Base, run 86                    Strip, run 86
=========================================  ==============================  ==============================  ==============================
Hold cells in the layout                   1,022 and 38 pads (base),       1,601 and 9 resized             1,472 and 17 resized
                                           1,069 and 71 (strip)
Of them serving paths between the clocks   -                               997                             856
Worst 20 setup paths with hold cells       -                               10                              15
Mean clock insertion at ss                 5.32 (base), 4.90 ns (strip)    4.06 and 4.12 ns (clk_core,     6.35 and 6.56 ns
                                                                           clk_cfg)
Clock skew at ss (sign-off)                0.41 (base), 0.37 ns (strip)    0.52 ns                         0.55 ns
Clock power (sign-off)                     not split                       22.5 of 161.9 mW                23.0 of 162.8 mW
Base seeds at global route                 seed 1: 2,562 edges short       seeds 1 and 4: 0 edges short    -
=========================================  ==============================  ==============================  ==============================

Finding 1, hold cells on the critical paths, is not closed. Hold cells rose, and 10 and 15 of the worst 20 setup paths carry them. In the base those ten end at the pixel timers' new facet_delay_q registers, whose enable comes late from the writer's scan_ready and whose data comes from the facet table (clk_cfg) through one multiplexer: the hold path from u_tables.g_facet[3].u_entry.q[4] has 0.53 ns of data against a capture clock 0.16 ns later than the launch at ff and 0.15 ns of the 5% derates, since the two clocks share no clock path, and 0.23 to 0.93 ns of pads stand at those D pins. Of all hold cells 997 (base) serve paths between the two clocks, whose derates act on their whole insertion; within clk_core the hold paths part at levels 1 to 4 of the tree (78, 194, 64 and 39 cells). The fetch units' registers were not grouped on shared leaves.

Finding 2, the clock distribution, was attempted and not reached (section 4): the planned trunk gave more insertion and more hold repair than the tree builder's tree on the new placement, and the release keeps the latter, with 10 levels and 4.06 ns in the base.

Finding 3, routability that rested on one seed, is closed by keeping global placement to its second repair pass (section 5): both base seeds route globally with no edge short of tracks.

Finding 4, the D-pin pads of u_writer.line_words_q, is not closed at its cause. The west path into line_words_q[1] is the strip's worst west path at +0.267 ns (below), and the hold repair's pads on that register were not counted separately.

The table gives the worst path of each family named by the grade's plan, timed in a session of the project's own on sign-off's ss parasitics of run 86 (setup, func mode).

=========================================  ============  ============  ==========================================================
Family                                     Base          Strip         Worst path (strip where they differ)
=========================================  ============  ============  ==========================================================
Pixel timer into wait_q                    +1.276 ns     +1.368 ns     u_writer.scan_line to wait_q (base), start_delay_q to
                                                                       wait_q[16] (strip)
Pixel timer into facet_delay_q             +0.546 ns     +0.414 ns     u_writer.scan_line[19] to g_beam[1] facet_delay_q[4]
West inputs                                +0.565 ns     +0.267 ns     s_axis_tuser to held_data_q[22]; s_axis_tvalid to
                                                                       line_words_q[1]
North inputs                               +3.964 ns     +3.146 ns     s_axil_awaddr to u_regs.bd_max
Register read multiplexer                  +1.075 ns     +0.292 ns     u_regs.read_addr_q[6] to s_axil_rdata
East outputs                               +1.236 ns     +0.725 ns     ldi_strobe
=========================================  ============  ============  ==========================================================

8. Release build and sign-off
=============================

Run 85 is ``make signoff`` from an empty build folder. Its first invocation at 4bfcca3 built both revisions, but the base's hand-off check found the GDS 8.01 um past the die's west edge: the build folder was a link one level deeper than before, so the GDS merge's relative LEF paths reached no cell LEF, and KLayout placed each of the 24,369 mirrored cells (FN and S) one cell width off. The merge was mended (b1da66d) and ``make signoff`` run again in the same folder, which redid the GDS, the hand-off views, both sign-off runs and the project's checks. Both sign-off runs passed every check but 'rebuilt', since the committed views were release 1.3's. Every project check passed but one: the failing case of the strip's final equivalence, in which a nand2_1 changed to a nor2_1 on the cone of g_beam[2].u_beam.u_pipe.code_index[4] ended INCONCLUSIVE (exit 2, no trace found in 70 s) where the case expects NOT-EQUIVALENT. The check failed on the changed netlist, as it must, but not with the verdict that the case names, so the case stays a listed miss (signoff/pending). The base's case ended NOT-EQUIVALENT.

The rebuilt views were committed (54455e8), and ``signoff run --release`` on both configurations in run 85's folder gave SIGNOFF PASS for both, 31 checks each (run 86). The table gives the figures of run 86.

=========================================  ==============================  ==============================
Figure                                     Base                            Strip
=========================================  ==============================  ==============================
Verdict                                    SIGNOFF PASS                    SIGNOFF PASS
Setup, func, ss / tt / ff                  +0.463 / +1.894 / +2.280 ns     +0.269 / +1.873 / +2.265 ns
Setup, shift, ss / tt / ff                 +1.262 / +2.142 / +2.471 ns     +1.303 / +2.184 / +2.499 ns
Hold, both modes, ss / tt / ff             +0.300 / +0.173 / +0.097 ns     +0.236 / +0.128 / +0.085 ns
Clock latency and skew, ss                 4.13 ns, 0.52 ns                6.49 ns, 0.55 ns
Clock pin slew, tt                         144.4 ps                        145.6 ps
Logic cells                                45,100                          45,100
Cell area                                  831,814 um2                     849,715 um2
Power at the workload                      161.9 mW                        162.8 mW
By kind: internal, switching, SRAM adder   86.7, 20.7, 54.4 mW             87.1, 21.2, 54.4 mW
Static IR drop                             0.28% (5.09 mV)                 0.26% (4.64 mV)
Router violations, DRC                     0, 0                            0, 0
Line and branch coverage                   99.70%, 99.31%                  99.70%, 99.31%
Mutants, all and control                   93.3%, 90%                      93.3%, 90%
=========================================  ==============================  ==============================

Power by kind adds up to the total with 0.1 mW of leakage. Internal and switching power are the cells' and the SRAMs' own, from their Liberty views, and the SRAM adder is the 6.8 mW for each of the eight SRAMs that sign-off adds from the configuration. The clock network's 22.5 and 23.0 mW are part of internal and switching power, not a further share.

The project's checks of run 85 give the rest. Utilization after global placement is 42.35% in the base (42.01% without spares) and 48.64% in the strip (48.25%). The six synchroniser pairs stand at most 14.2 and 14.3 um apart, each on one clock leaf, and the revision ties form one row beside their loads. The worst core-reset recovery path at ss passes 23 cells in the base (+3.813 ns) and 30 in the strip (+1.685 ns), and removal at ff has +1.445 and +1.395 ns. The scan shift passed on all 16 chains, the four-state check found every control output known after each reset, the latency check saw the first strobe at E(8 + D) with 5 cycles from decision to pin, and both final netlists were proved equal to the RTL (7 s and 9 s). The 209 north, west and east pins of both abstracts equal release 1.2's and release 1.3's committed abstracts and each other, with the 230 supply pins.

9. Not done
===========

- The planned clock distribution of finding 2 was tried and not kept, so the trees are still the tree builder's.
- Hold cells rose against release 1.3 and stand on half or more of the worst setup paths (finding 1), and line_words_q's pads were not closed at their cause (finding 4).
- The strip's route stage still reads 2,401 gcell edges short of tracks at global route, though detailed routing clears them.
- The --seed 7 mutant draw catches 24 of 30 on the grade's RTL, one fewer than release 1.3, with a new survivor in the configuration side's reset bypass (verification, section 2.2). The bench is locked, so no run was added.
- The failing case of the strip's final equivalence ends INCONCLUSIVE, not NOT-EQUIVALENT (section 8).
