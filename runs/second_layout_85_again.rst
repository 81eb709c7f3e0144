.. ============================================================================
.. second_layout_85_again.rst : second layout of the 85 MHz grade, again
.. ============================================================================

=====================================================
Second layout of the 85 MHz grade, laid out again
=====================================================

Both revisions were laid out again at 85 MHz from RTL that looks each beam's pulse code up in the last stage of its pipe, on two one-hot halves of the index, and clears the register block's counts from a reset bypass of their own. Every routed stage of the flow now times its wires on each corner's parasitics as sign-off extracts them. Function, register map, pins, outline, ID (0x4C56_0130) and every cycle at the ports with static tables are those of release 1.3-85 (specification, sections 6.3 and 15). The strip signs off with the release bars, and the base fails them on one clock pin by 0.7 ps, so the layouts are not released and release 1.3-85 stays the grade's release. Released, they would be 1.3-85.2.

1. Runs
=======

Runs 102 to 108 were made in working build folders. Run 110 is ``make signoff`` from an empty build folder, and runs 111 to 113 and 115 take its route stage through later versions of the ECO stage in build folders of their own (section 5). Runs 114 and 116 apply the release bars. The table gives each run with what it changed and what it showed. Slacks are at ss_100C_1v60 in the func mode, sign-off's unless marked as the flow's.

====  ==============================================  ==============================================  ==============================================
Run   Change                                          Base                                            Strip
====  ==============================================  ==============================================  ==============================================
102   run 100's commit built again on a new machine   setup +0.002, hold +0.099 ns, as run 100        setup -0.593, hold +0.069 ns, as run 100
      (Flow and sign-off timing of the routed
      layouts)
103   lookup in the last stage on a binary index,     1,536 gcell edges short at the route stage;     2,669 edges short; stopped
      counts' bypass, corner extraction               stopped
104   estimates scaled by corner in every stage       clk_core 7.6 ns at routing, -0.931 ns (flow);   4,408 edges short; stopped
                                                      stopped
105   seeds compared at placement (section 4); base   sign-off +0.504 ns, hold +0.087 ns, DRC and     -0.391 ns (flow); s_axis_tvalid to
      seed 5, strip seed 8; estimates scaled at the   LVS clean                                       u_writer.line_words_q -0.429 ns
      route stage only
106   synchronous clears off the reset trees, port    +0.313 ns; DRC and LVS not run                  +0.068 ns (flow); sign-off slew 0.88 ns on a
      registers aligned after routing, area price                                                     scan_en net rerouted by the closing round
      for ECO repairs
107   lookup on one-hot halves, strip seed 1,         slack met; slew 0.91 ns on the core reset's     every sign-off check but rebuilt passed
      closing round before the test controls          root net, clock-pin slew 171 ps at tt
108   second clock balance on routed parasitics,      -                                               clocks 0.247 to 0.116 ns apart at ss; not
      strip ECO on run 107 (trial)                                                                    kept for lack of time to sign it off
110   ``make signoff`` from an empty folder at        slew 0.87 ns on a scan_en net, clock-pin slew   SIGNOFF PASS (``--record`` at ca17aa8),
      commit f7e34a4; sign-off then run by hand       171 ps at tt; every project check but the       setup +0.327 ns, hold +0.077 ns
                                                      models' failing case passed
111   ECO stage of 473f1ac on run 110's route stage   SIGNOFF FAIL on clock-pin slew alone (161 ps    the same ECO stage gave a DEF identical to
                                                      at tt on five pins), setup +0.202 ns; every     run 110's
                                                      project check passed
112   ECO stage of d6c30c6 on run 110's route stage   SIGNOFF FAIL with the release bars on one       the same ECO stage gave a DEF identical to
                                                      clock pin at 152.6 ps at tt                     run 110's
113   ECO stage of 88c2505 on run 110's route stage   setup +0.177 ns, hold +0.094 ns; 796 hold       the same ECO stage gave a DEF identical to
                                                      cells                                           run 110's
114   ``signoff run --release`` at a969a50 on run     SIGNOFF FAIL on one scan_en net (1.01 ns of     SIGNOFF PASS
      113's base and run 110's strip                  slew) that the last antenna repair loaded
115   ECO stage of e7b9ee0 on run 110's route stage   setup +0.174 ns, hold +0.094 ns (flow); every    the same ECO stage gave a DEF identical to
                                                      project check passed                            run 110's
116   ``signoff run --release`` at a5a8ecb on run     SIGNOFF FAIL on one clock pin at 150.7 ps at    SIGNOFF PASS
      115's base and run 110's strip                  tt and on the record; setup +0.177 ns, hold
                                                      +0.094 ns, DRC 0, LVS passed
====  ==============================================  ==============================================  ==============================================

2. Flow and sign-off
====================

Every stage that times routed wires extracts each corner with the kit's rules of that corner in the open timer's extractor (specification, section 8.1). The table gives the gap between the flow's reading and sign-off's on the 20 worst ends of each revision, before the change on run 100's layouts and after it on run 100's and run 110's (Flow and sign-off timing of the routed layouts, for run 100).

==========================================  =======================  =======================  =======================
Gap                                         Run 100, nominal rules   Run 100, corner rules    Runs 113 and 110
==========================================  =======================  =======================  =======================
Base, worst setup slack, flow less          +0.370 ns                -0.004 ns                -0.003 ns
sign-off
Base, largest gap of the 20 worst setup     0.448 ns                 0.004 ns                 0.038 ns
ends
Base, worst hold slack at ff, flow less     +0.021 ns                +0.000 ns                +0.000 ns
sign-off
Base, largest gap of the 20 worst hold      0.037 ns                 0.000 ns                 0.005 ns
ends
Strip, worst setup slack, flow less         +0.265 ns                -0.002 ns                +0.003 ns
sign-off
Strip, largest gap of the 20 worst setup    0.417 ns                 0.016 ns                 0.044 ns
ends
Strip, worst hold slack at ff, flow less    +0.040 ns                +0.000 ns                +0.000 ns
sign-off
Strip, largest gap of the 20 worst hold     0.104 ns                 0.001 ns                 0.012 ns
ends
==========================================  =======================  =======================  =======================

3. Path classes
===============

The table gives the worst path of each class that the change took on, at ss. Run 100's figures are sign-off's, and those of runs 110 and 115 the flow's on each corner's parasitics, which stood within 0.044 ns of sign-off at the 20 worst setup ends (section 2). A dash marks a class that was not timed on its own in that run.

=============================================  ===============  ===============  ===============  ===============
Class                                          Base, run 100    Strip, run 100   Base, run 115    Strip, run 110
=============================================  ===============  ===============  ===============  ===============
Pulse-code lookup, index to code register      +0.002 ns        -0.593 ns        +2.017 ns        +2.506 ns
Core reset into u_regs.discarded_pixels_q      -                -0.524 ns        +1.454 ns        +0.577 ns
Core reset into the facet counters             -                -                +0.620 ns        +0.618 ns
s_axis_tvalid into the line writer             -                -                +0.233 ns        +0.408 ns
=============================================  ===============  ===============  ===============  ===============

In run 100 the lookup read its 64:1 multiplexer in the second stage, on a binary index, and in the strip it took 11.1 ns of data path through resizer buffers. In run 110 the index crosses the die in the first three stages and the code is read in the fourth on one-hot halves. The counts' clear takes the core reset from its own bypass beside the synchroniser, and the facet counters' clear leaves the reset tree's trunk for a net of its own.

4. Placement and routability
============================

Any change of the netlist placed anew, and the seeds of run 100 left 1,536 (base) and 2,669 (strip) gcell edges short at the route stage's global route with the binary lookup. Placed with the lookup of run 100 and the counts' bypass alone, the strip left 1,580 edges short; with the last-stage lookup and the reset of run 100, 7,597. The strip's seeds 1 to 8 left 247 to 4,182 edges short with the binary lookup in the last stage, and the select nets, which fanned out over the whole table east of the hub, crowded CH2's east channel. On one-hot halves the strip's seeds 1 to 6 left 0, 2, 381, 2, 2 and 173 edges short, and seed 1 was taken (48.77%). The base's seed 5 left none with both forms of the lookup.

Scaling each corner's layer values in every stage (run 104) made the tree builder's trees slower, since it builds on those values, and the estimates are now scaled at the route stage only. On run 100's route-stage database the scaled estimates put clk_core's mean insertion at 5.353 ns at ss and 1.799 ns at ff, against 5.373 and 1.772 ns on the routed wires, where the nominal ones gave 5.664 and 2.068 ns.

5. Release runs
===============

Run 110 is ``make signoff`` from an empty build folder at commit f7e34a4. Its sign-off step was given ``--record --release`` together, which sign-off refuses, so both revisions were signed off afterwards on the same build folder, ``--record`` first and ``--release`` after it, once the hand-off views of the run were committed. The strip gave SIGNOFF PASS with ``--record`` at commit ca17aa8 and with the release bars at commits 1199dff and c4599f1. The base failed on the slew of a scan_en net (0.87 ns against 0.75 ns) and on the clock-pin slew at tt (171 ps against 150 ps), and its project checks passed except the timing models' failing case, whose expected sign no longer held (commit d490e2d).

The ECO stage was then changed four times (section 6), and each version was run on run 110's route stage in a build folder of its own: commit 473f1ac in run 111, d6c30c6 in run 112, 88c2505 in run 113 and e7b9ee0 in run 115. Each version, run on the strip's route stage, gave a final DEF identical to run 110's byte for byte, since none of its new steps found anything to change there. A ``make signoff`` from an empty folder at the release commit therefore builds run 110's strip and run 115's base, which was not run again. Run 111's base failed sign-off on clock-pin slew alone (161 ps on five pins), and its figures were recorded with ``--record`` at 53ed9c5, against which the later bases were held. Run 112's base failed with the release bars on one pin at 152.6 ps, and run 113's base on the slew of a scan_en net to which the last antenna repair had added a diode (run 114). The strip passed with the release bars at 1199dff, c4599f1 and a969a50 (run 114), whose sign-off inputs for the strip are the same. Run 115's base was signed off with the release bars at commit a5a8ecb in run 116, with the strip, and failed on one register clock pin at 150.7 ps at tt against 150 ps (u_tables.g_facet[2].u_entry.q[18], the farthest register of the split leaf), with every other group passed, DRC and LVS included, but the record: its excepted endpoints were 19,974 against run 111's recorded 19,964, and the base was not recorded again. Run 116's strip gave SIGNOFF PASS at the same commit.

6. ECO changes after run 110
============================

Four misses of runs 110 to 113's bases came from steps after the last timing of the flow. The test controls' trees are repaired with the case analysis lifted on estimates of their new buffers' nets, and detailed routing then made one scan_en net long enough for 0.87 ns of slew, which the flow never read again. They are now read on each corner's routed parasitics after their route and repaired once more where a pin stands over 0.75 ns (5 pins in run 111's base, none after, none in the strip). One leaf of a gated table branch carried ten registers over 0.15 pF of wire. The routed trees are evened out with a slew aim of 0.22 ns at ss, a net whose register pins still stand over it gets a second driver for its far half, and a net still over 0.20 ns once routed is split again, up to three times. The net from the core reset's mux to the trunk's first repeater, 270 um long, was kept from repair under no reset_tree_* name and read 0.91 ns in run 107, and it may now be repaired like the trunk's other nets. The last antenna repair hung a diode on a scan_en net after its check, and the test controls are now read once more after it.

7. Open points
==============

The table gives the aims of the change against what was reached, and signoff/pending keeps those that were not met, with their best figures.

=========================================  ========================  ==============================  ==============================
Aim                                        Run 100 (base / strip)    Base, run 115                   Strip, run 110
=========================================  ========================  ==============================  ==============================
Verdict with the release bars              FAIL / FAIL               FAIL on one clock pin, 150.7    SIGNOFF PASS (run 114)
                                                                     ps at tt (run 116)
Flow against sign-off, 20 worst ends       0.448 and 0.037 / 0.417   0.038 and 0.005 ns (run 113)    0.044 and 0.012 ns
(setup, hold), within 0.05 ns              and 0.104 ns
Setup, func, ss, at least +0.25 ns         +0.002 / -0.593 ns        +0.177 ns (run 113)             +0.327 ns
Pulse-code lookup at ss, at least +1.0 ns  +0.002 / -0.593 ns        +2.017 ns (flow)                +2.506 ns (flow)
Clocks apart at ss and ff, within 0.05 ns  0.100, 0.003 / 0.170,     0.036, 0.022 ns (run 111)       0.102, 0.076 ns
                                           0.151 ns
Hold cells, at most run 100's and 1,000    961 / 1,379               796 (run 113)                   509
in the strip
DRC markers, router violations, slew and   2, 0, none / 0, 0, one    router 0, DRC 0, no slew or            0, 0, none
capacitance                                pin                       capacitance miss (run 116),
                                                                     DRC in section 5
=========================================  ========================  ==============================  ==============================

Runs 113 and 115's bases lost setup to their six further splits of routed clock leaves, which moved registers of five table branches later: the closing round read -0.404 ns before it and +0.172 ns after. Clock insertion grew with the netlists of runs 105 to 110, from 5.05 (base) and 6.96 ns (strip) in run 100 to 7.30 (run 111) and 7.16 ns, and the balance of the two clocks still rests on estimates of its own cells' nets. The strip's failing case of the final-netlist proof ends NOT-EQUIVALENT without naming its suspect. The base's two DRC markers of run 100 came from an mcon that the router placed 0.085 um off its track beside a cell's own mcon, so that the two merged past the 0.17 um length of ct.1_b. No later run showed them, and no scripted repair was added.
