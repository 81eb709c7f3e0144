.. ============================================================================
.. second_layout_85.rst : second layout of the 85 MHz grade, not released
.. ============================================================================

===========================================
Second layout of the 85 MHz grade
===========================================

Release 1.3-85 signs off at 85 MHz in both revisions (run 86), with the tree builder's clock trees and a hold repair of 1,601 and 1,472 cells. A second layout of the grade was to replace them with a clock distribution designed from the data flow and a hold repair sized to the need, with the RTL changed where a cause lies in it, and was to be released only if it signed off no worse than run 86 on setup and hold at every corner. The RTL change, the sized hold repair and the strip's new placement seed were made and both revisions were laid out again from an empty build folder, but no designed distribution beat the tree builder's, and the new layouts sign off worse than run 86. They are not released, and release 1.3-85 stays the grade's release.

1. Runs
=======

The runs below were made at the commits named, with 8 threads unless a trial says otherwise. Sign-off figures come from ``signoff run`` with the configuration of each revision.

====  =======  ======================================================================================
Run   Commit   What it was
====  =======  ======================================================================================
95    a9e1869  the tree builder's trees and the sized hold repair on run 85's placements, 4 threads,
               through the ECO stage, sign-off's slack, electrical and clocks groups alone
96    bec43e6  ``make signoff`` from an empty build folder, with the RTL of the clock-crossing changes
97    38b7e6d  planned trees at the tree stage on run 85's placements (Planned upper levels of the
               clocks, section 5)
98    09e4620  distributions at the tree stage and the first global route on run 96's placements, and
               seed 1 in both revisions (the same record, section 5)
99    35d74b9  ``make signoff`` from an empty folder with the route and ECO stages on sign-off's reading
               of timing, stopped at the route stage
100   6972ec5  ``make signoff`` from an empty build folder, the strip placed with seed 1
101   c4ebe70  the scan chains stitched again by leaf after the trees, on run 100's placements, to the
               route stage's first global route (section 3)
====  =======  ======================================================================================

Run 100's base is run 96's: its placement is the same byte for byte, and no setting that the base's stages read changed between the two commits. Its strip is the placement of seed 1 that the trials of run 98 used.

2. RTL change
=============

Many clk_core registers took a clk_cfg value through one or two gates whose select came late in the cycle, so the hold repair padded their D pins and the padding sat on the worst setup paths: the base's ten worst setup paths of run 86 all ended at the timers' facet_delay_q with hold cells on them, and u_writer.line_words_q had been padded since release 1.1. Three changes (commits 24b612f, e8c7d6a and 7848a88, merged at fe39e56) move the late decision off those D pins and keep every cycle at the ports. The pixel timer copies the facet entry's start delay and the beam start delay at every clk_core edge and reads the copies only in the cycle after a printed edge, and it takes the facet trim at every accepted edge. The line writer keeps a flag, set a cycle ahead, that the word at its position ends the line, in place of the comparison of the next word with line_words_q. The specification's sections 3.2 and 6.2 give the new behaviour.

A reviewer who had no part in the changes worked the cases through the RTL before and after them and simulated both tops side by side for 96 million clk_core cycles without a difference at any port (Solano-LVP plan review, section 8). The review's one finding, on the wording of section 3.2, is closed. The locked testbench passes on the new RTL (16 of 16 items, coverage and mutants, run 96's sign-off). No netlist was simulated for the review.

The table gives the changed registers' worst paths into their D pins on run 100's base, timed at ss with sign-off's parasitics in a session of their own, against run 86.

=============================  ======================================  ==============================================
Registers                      Run 86 (release 1.3-85)                 Run 100, base
=============================  ======================================  ==============================================
timers' facet_delay_q          ends of all 10 of the base's 20 worst   +4.820 ns, from facet_count; hold cells on 14
                               setup paths that carry hold cells       D pins, none on a path under +4 ns
timers' start_delay_q          with facet_delay_q                      +8.638 ns; every D pin padded, hold need
                                                                       only
timers' trim_q                 at the printed edge                     +4.124 ns
u_writer.line_words_q          padded at its D pins since release 1.1  +0.418 ns from s_axis_tvalid, no hold cell
                               (two among the strip's five worst
                               paths of run 74)
u_writer.last_word_q           -                                       +1.853 ns from s_axis_tuser, no hold cell
=============================  ======================================  ==============================================

The copies now load every cycle from the clk_cfg tables through no logic, so their hold need moved to short paths with several nanoseconds of setup slack: 82 of the base's ends between the clocks need hold delay against 14 in run 86 (section 3), and none of the 20 worst setup paths carries a hold cell.

3. Hold repair
==============

The tree stage no longer repairs hold. On the route stage's global-route parasitics each end under the 0.10 ns margin gets one delay cell whose fast delay covers its need, at the first pin of its worst hold path whose setup slack covers the cell's slow delay with 0.5 ns to spare, in two passes, and the ECO stage's routed repair pads only ends under 0.12 ns (specification, section 11.2). ``make hold-origin`` and ``make hold-need`` counted the cells on run 100's layouts with sign-off's parasitics (spare cells left out).

=================================  ===============================  ===============================
Figure                             Base, run 86 / run 100           Strip, run 86 / run 100
=================================  ===============================  ===============================
Hold cells in the layout           1,601 / 961                      1,472 / 1,379
Added at the tree stage            366 / 8                          322 / 5
Added at the route stage           1,244 / 648 (641 sized)          1,167 / 1,003 (986 sized)
Added by the routed ECO            0 / 305                          0 / 371
Most cells before one end          6 and more (154 ends) / 3 (14)   6 and more (156 ends) / 6 and more (30)
Of the 20 worst setup paths, with  10 / 0                           15 / 0
hold cells
=================================  ===============================  ===============================

The route stage's repair left the ends whose short paths had no pin with enough setup slack to the routed repair, which pads them with the resizer's chains of small cells: 305 of the base's 961 cells, 161 of them clkbuf_1, and the 14 ends with three cells. The tree stage's eight cells in the base come from its setup repair, which also padded nine ends that failed hold on placement parasitics.

The next table gives the ends that still need hold delay once every hold cell has zero delay, at ff, by the kind of their worst hold path (under the 0.10 ns margin / failing). The shift mode gives the same ends.

========  ===========  ============  =============  ===========  ===============  ==============
Revision  Run          Under margin  Across clocks  From a port  Within clk_core  Within clk_cfg
========  ===========  ============  =============  ===========  ===============  ==============
base      86 (run 87)  170 / 67      14 / 0         119 / 67     11 / 0           26 / 0
base      100          430 / 19      82 / 0         125 / 19     103 / 0          120 / 0
strip     86 (run 87)  254 / 119     25 / 2         173 / 113    23 / 4           33 / 0
strip     100          584 / 311     336 / 228      150 / 78     74 / 5           24 / 0
========  ===========  ============  =============  ===========  ===============  ==============

The need rose, against the aim of half of run 86's. Within clk_core, 103 of the base's ends are scan data pins whose chains join registers that the tree parts eight cells above the capture register, and within clk_cfg 102 part at the tree's first branch, since the scan chains are stitched by place before the tree. The ends from the ports are about as many as before, and fewer fail (19 against 67), since the sized cells cover each need in one step.

Run 101, a trial at commit c4ebe70 (4 threads, each revision in a folder of its own), stitched each chain again after the trees, leaf by leaf in the order in which the leaves first appear along it, with synchroniser pairs kept as one link. The chains' changes of leaf fell from 3,280 to 715 in the base and from 705 to 189 in the strip, but at the route stage's first global route, after the trees were evened out, 1,414 ends of the base stood under the 0.10 ns hold margin against 1,128 without it, and 1,730 of the strip against 1,739: a scan path between two flops of one leaf has almost no wire to delay it. The stitching was not kept.

4. Clock trees
==============

The trees are the tree builder's, with the settings of release 1.3-85. Every distribution built wholly or partly by script was slower or wider at global route in at least one revision (Planned upper levels of the clocks, sections 5 and 6). The table gives the trees of run 100 from ``make clock-report`` (mean insertion and spread at each corner, sign-off's parasitics) and ``make clock-levels`` (levels and cells at ss), against run 86.

====================================  ==========================  ==========================
Figure                                Base, run 86 / run 100      Strip, run 86 / run 100
====================================  ==========================  ==========================
clk_core mean insertion, ss           4.06 / 5.046 ns             6.35 / 6.960 ns
clk_core spread, ss                   0.52 / 0.508 ns             0.55 / 0.493 ns
clk_cfg against clk_core, ss          0.06 / 0.100 ns apart       0.21 / 0.170 ns apart
clk_cfg against clk_core, ff          not kept / 0.003 ns apart   not kept / 0.151 ns apart
clk_core mean insertion, ff           not kept / 2.034 ns         not kept / 2.755 ns
clk_core levels and cells             10 levels / 11 levels, 600  14 levels / 13 levels, 1,345
clk_cfg levels and cells              not kept / 12 levels,       not kept / 12 levels,
                                      1,627 with                  1,483 with
                                      413 clock gates             386 clock gates
Clock network power at the workload   22.5 / 23.6 mW              23.0 / 22.2 mW
====================================  ==========================  ==========================

The base's tree took 11 levels on run 100's placement, against 10 on run 85's, and its first three levels are a trunk of single clkbuf_16 cells from the pin to the middle of the die (1.68 ns at ss), from where the tree branches in twos with repeaters on most long wires. The worst setup paths are pairs within one unit: the base's worst, g_beam[3].u_beam.u_pipe.code_index[2] to code_2_q[7], parts at level 3, with the capture clock 0.48 ns before the launch clock, and the strip's walker paths of run 96 parted at level 5 with 0.61 ns between them. The strip's worst path of run 100, g_beam[1].u_beam.u_pipe.strobe_1_q to code_2_q[6], shares its tree down to two levels above the leaves and misses on its 11.13 ns of data path alone, a pulse-code lookup led through resizer buffers. The other paths among the 20 worst of each revision were not placed in the tree. Sign-off reads the base's clock buffers 5 to 10% slower than the flow's extraction, so the base's worst path read +0.463 ns in the flow and +0.002 ns in sign-off.

The clock figure of sign-off's power report is the tree's cells, gates and wires together. Its per-instance table splits it as the next table gives: the internal power of the clock buffers and of the clock gates, and the switching power of the nets that they drive, wires and clock pins. The gated nets hardly switch at the workload, since the tables are not written during it.

==============================  =======================  =======================
Part of the clock figure        Base, run 100            Strip, run 100
==============================  =======================  =======================
Clock buffers, internal         9.27 mW (1,814 cells)    7.10 mW (2,442 cells)
Clock gates, internal           0.47 mW (413 gates)      0.44 mW (386 gates)
Clock nets, switching           13.85 mW                 14.70 mW
Clock figure                    23.60 mW                 22.25 mW
==============================  =======================  =======================

5. Global route and utilization
===============================

With the RTL change, the strip's seed 2 placed at 49.06% of its free area after global placement, over its 47 to 49% band, and seed 1 at 48.67%. The strip moved to seed 1 (commit 35d74b9), whose route stage leaves no gcell edge short of tracks at its incremental global route (1 at the first), where seed 2 left 1,976. The table gives the route stage's edges short at its first global route for two seeds of each revision (runs 96, 98 and 100), and utilization after global placement (``make floorplan-check``), with the figure less the spare cells' 6,307 um2 in parentheses.

========  ====  ===============  ============================
Revision  Seed  Edges short      Utilization (without spares)
========  ====  ===============  ============================
base      4     0                42.37% (42.03%)
base      1     607 (trial)      42.47%
strip     2     1,976            49.06%, over the band
strip     1     1                48.67% (48.28%)
========  ====  ===============  ============================

The base's seed 4 leaves 298 edges short at the incremental route after the hold repair (171 with the trial of run 99), which detailed routing cleared.

6. Sign-off
===========

The table gives sign-off's figures of run 100 against run 86.

=========================================  ==============================  ==============================
Figure                                     Base, run 86 / run 100          Strip, run 86 / run 100
=========================================  ==============================  ==============================
Verdict                                    SIGNOFF PASS / FAIL (drc,       SIGNOFF PASS / FAIL (slack,
                                           rebuilt)                        electrical, rebuilt)
Setup, func, ss / tt / ff                  +0.463 / +1.894 / +2.280 ns,    +0.269 / +1.873 / +2.265 ns,
                                           +0.002 / +2.010 / +2.363 ns     -0.593 / +1.923 / +2.299 ns
Setup, shift, ss / tt / ff                 +1.262 / +2.142 / +2.471 ns,    +1.303 / +2.184 / +2.499 ns,
                                           +1.404 / +2.232 / +2.529 ns     +0.952 / +1.990 / +2.381 ns
Hold, both modes, ss / tt / ff             +0.300 / +0.173 / +0.097 ns,    +0.236 / +0.128 / +0.085 ns,
                                           +0.336 / +0.172 / +0.099 ns     +0.253 / +0.127 / +0.069 ns
Power at the workload                      161.9 / 162.9 mW                162.8 / 163.0 mW
Static IR drop                             0.28% / 0.26%                   0.26% / 0.26%
Router violations, DRC markers             0, 0 / 0, 2 (ct.1_b)            0, 0 / 0, 0
LVS                                        passed / passed                 passed / passed
Clock pin slew, tt                         144.4 / 112.1 ps                145.6 / 134.9 ps
=========================================  ==============================  ==============================

Both revisions of run 100 sign off worse than run 86 on setup at ss, the base's hold at tt is 1 ps under run 86's, and the strip's hold at tt and ff is under run 86's too. The base's two DRC markers are one mcon at (1240.27, 572.82) um longer than the 0.17 um that ct.1_b allows, left by the router. The committed hand-off views are release 1.3-85's, so 'rebuilt' fails on both, as it must. The strip misses setup at ss at 201 of 33,299 endpoints, by 56.78 ns in all, on the pulse pipes' code lookups (-0.593 ns) and on the core reset's synchronous paths to u_regs.discarded_pixels_q (-0.527 ns), and one pin (rebuffer21294/A) reads 0.792 ns of slew against 0.75 ns at ss. The project's checks of run 100 all passed: floorplan (42.37% and 48.67%), spare cells, synchroniser pairs (at most 12.8 and 13.8 um apart) and revision ties, clock and reset reports, scan shift, four-state reset, latency, timing models, both final netlists proved equal to the RTL (17 and 13 s), the final equivalence's failing case ending NOT-EQUIVALENT in both revisions with its planted gate named, kept pins and the pins against release 1.2's and release 1.3's abstracts.

7. Not done
===========

- No designed clock distribution was found that beats the tree builder's at global route in both revisions, so the aims on insertion, the two clocks' match at ss, clock power and unit pairs sharing the tree stay open (signoff/pending).
- Hold need rose, and the routed repair still adds chains of small cells before some ends. Stitching the scan chains again by leaf did not lower the need (section 3).
- The base's seed 4 and the strip's seed 1 were not compared with other seeds on the new netlist beyond seed 1 in the base.
- The base's DRC markers were not mended by an ECO stage, and no routed ECO was tried on setup, since the layouts would not be released.
- Run 99 showed that the router's reading of timing as sign-off's cannot be used with the hold margin of the flow: at global route it put 2,624 ends under the margin and 2,162 cells on them, which left -7.1 ns of setup in the base.
