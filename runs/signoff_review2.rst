.. ============================================================================
.. signoff_review2.rst : layout and sign-off after the second plan review
.. ============================================================================

=============================================
Layout and sign-off after the second review
=============================================

The five cases of the second plan review changed the RTL after its freeze
(design review, section 3): a wider beam-detect window after timeouts, one
page rule for a next-page beat, one print decision a scan, and reset
assertion at clock edges with synchronous resets on every register read
across domains. Synthesis also began to name array bits over the whole
array, as sign-off's RTL reader does. This record covers the layout of that
netlist at the frozen outline and its sign-off runs.

1. Netlist
==========

The table gives the synthesized netlist against the one of the first
sign-off (run 16).

==========================  ============  ============
Figure                      Run 16        Run 25
==========================  ============  ============
Synthesized cells           41,817        43,974
Registers                   13,708        13,834
Scan netlist cell area      646,734 um2   640,151 um2
==========================  ============  ============

The beam-detect window added about 1,000 cells over the four beams, the
page and scan rule about 800 and the reset change about 380. The table
registers lost their asynchronous reset, and a plain flip-flop is 5 um2
smaller than one with a clear, so the area fell while the count rose. At
the frozen outline the utilization fell from 41.15% to 40.95%, 0.05 points
under the band of 42 +- 1 that the floorplan check holds. It stands there
as a listed miss.

2. Placement seeds
==================

Seed 3, chosen on the earlier netlist, overflowed global routing (run 20,
stopped in detailed routing): 12% of the die above what detailed routing
can fill with the first clock-gate copies, 10% without them, and 538% at
the top-right corner of the south-east bank, where its read pins meet the
east strip. The other seeds were placed and routed globally on the same
netlist without a clock tree (``make congestion`` in trial folders, runs
21 to 23).

====  ====  ===========  =======  =================  ===========  ============
Run   Seed  Die > 100 %  Peak     Tracks over 115 %  Short edges  WNS GR (ns)
====  ====  ===========  =======  =================  ===========  ============
21    1     9 %          133 %    1,766              0            +0.686
22    2     9 %          409 %    16,186             3,145        +0.353
20    3     10 %         538 %    14,496             3,942        not kept
23    5     9 %          537 %    18,110             4,977        +0.170
====  ====  ===========  =======  =================  ===========  ============

Seed 1 took the hot spot away and was kept.

3. Clock gates
==============

The first sign-off had 68 pins over the 0.75 ns slew limit at ss. About 30
were clock nets of threshold words: the placer spreads the 32 registers of
a word over up to 700 um of a channel (91 of 130 gates spread over 500 um),
and the router led one such net to 2,742 um round crowded gcells, for a
slew of 0.87 ns in the flow and 1.109 ns in sign-off. Before the tree, each
gate whose registers spread over 450 um now gets a copy for each group of
them within 350 um, placed among them (452 copies), so the main tree
carries the clock across the channel. The other pins, scan enables at
0.84 ns, lay just under the limit by the flow's extraction, and the
test-net repair now keeps a fifth of each limit in hand.

With seed 1 and the copies (run 24), global routing left 8% of the die
above 100%, peak 181% and 741 short edges, and detailed routing ended with
0 violations in 10 minutes.

4. Run 25
=========

``make signoff SIGNOFF_FLAGS=--record`` (commit 2451314) built the ECO
stage, the GDS and the picture on the routed database and ran the whole
sign-off. It ended SIGNOFF FAIL, with 26 checks passed.

.. code-block:: text

   FAIL  crossings    reset/rst_core_n: u_core_reset_sync.second_q: matches no crossing
   FAIL  rtl          nothing fails under the pending row solano_lvp:rtl:outputs: remove the row
   FAIL  record       nothing fails under the pending row solano_lvp:record: remove the row
   OPEN  electrical   2 pins over; worst load_slew25305/A 0.7655 ns (at most 0.75)

The RTL check passed every item: the flat array names left no register
without a partner. With assertion at clock edges the raw resets reach only
the synchronisers' first stages, so the crossing entries were narrowed to
them (crossings then passed 5 of 5 on the same layout). The two slow pins
had been repaired exactly to the limit by the flow's extraction, which
reads about 2% under sign-off's, and the ECO stage was given a tenth in
hand. The project's clock report failed at ss: the trees, balanced on
placement estimates, ended 0.394 ns apart on routed wires (limit 0.25),
0.174 at tt and 0.099 at ff.

==============================  ============  ============
Figure                          Run 16        Run 25
==============================  ============  ============
Setup, func, ss                 +0.566 ns     +0.395 ns
Setup, shift, ss                +2.103 ns     +1.545 ns
Hold, ff                        +0.110 ns     +0.109 ns
Router violations, DRC markers  0, 0          0, 0
LVS                             passed        passed
Static IR drop                  0.21%         0.21%
Power                           138.2 mW      139.3 mW
Cell area                       787,565 um2   797,912 um2
==============================  ============  ============

5. Runs 26 and 27
=================

The ECO stage now balances the two trees again on routed wires, with a
delay cell on the early tree's root and no overshoot; the project's clock
report then gave 0.163 ns at ss. Run 26 (commit dcb4cbf) failed on the
same two pins as run 25, although the ECO's slew repair kept a tenth of the
limit in hand: both loads hung on one tie net that fed the constant
response bits s_axil_bresp[0] and s_axil_rresp[0], and the repair leaves
constant nets alone. The run was stopped. The ECO stage now removes
buffers on tie nets and gives every tie load its own tie cell, and a
sign-off run of the electrical check alone on that layout passed 19 of 19.

``make signoff SIGNOFF_FLAGS=--record`` at commit 845d84c (run 27) ended
SIGNOFF PASS, with 29 checks passed and none pending, and the project's own
checks failed no step. The floorplan check reports the utilization of
40.95% as its listed miss.

==============================  ============  ============
Figure                          Run 25        Run 27
==============================  ============  ============
Setup, func, ss                 +0.395 ns     +0.408 ns
Setup, shift, ss                +1.545 ns     +1.545 ns
Setup, func, tt / ff            -             +2.276 / +2.553 ns
Hold, ss / tt / ff              -             +0.433 / +0.185 / +0.103 ns
Router violations, DRC markers  0, 0          0, 0
LVS                             passed        passed
Static IR drop VDD / VSS        0.21%         0.21% / 0.20%
Power                           139.3 mW      139.3 mW
Cell area                       797,912 um2   797,910 um2
Trees apart, ss / tt / ff       0.394 ns      0.164 / 0.051 / 0.017 ns
Clock latency, skew             -             4.68 ns, 0.746 ns
==============================  ============  ============

The run's ``--record`` wrote signoff.csv in this folder.

6. Rebuilds on a new machine
============================

The build machine was replaced after run 27, with the same tool versions
(tools/README.rst). ``make signoff`` at commit 221dc49 (run 28) rebuilt
synthesis, layout, GDS and picture from the committed files into an empty
build folder and ended SIGNOFF PASS with 30 checks passed (the record check
included, since its figures matched the committed signoff.csv), and the
project's own checks failed no step. Every figure of run 27 above came out
the same, and placement matched CI's +1.319 ns.

Run 31 is ``make signoff`` at commit 4e94dfb, whose placement keeps each
synchroniser's two stages on one untouched wire (runs/place_strip.rst,
section 2). Its placed DEF, final DEF and final netlist are identical to
run 28's, and it ended SIGNOFF PASS with every figure equal to run 28's
(only the simulator's own run time differed). It ran in a second checkout,
where the lock check found no lock to compare and gave N/A, so 29 checks
passed there; the checkout on main compares it.
