.. ============================================================================
.. release_1_3.rst : all-layer stepping with the review's findings fixed
.. ============================================================================

==========================================
Release 1.3: all layers, findings fixed
==========================================

Release 1.3 re-spins every layer of both revisions. Release 1.2's registered ready outputs are ordinary logic of the RTL and the testbench (commit ae7d332), the ID register reads 0x4C56_0130 with a metal revision field from tie cells (52ac442), and the layout flow plans the reset distribution, places each synchroniser's stages side by side and pads hold on the short path's own branch. The synthesized netlist (same script and settings as every release) holds 44,275 cells, 13,836 registers and 2,831,989 um2, against 44,135 cells of release 1.2's.

Runs 60 to 71 were made in a working build folder, and their sign-off figures come from ``signoff run --only slack,electrical``. Runs 72 to 75 are the release's own (section 8).

1. Runs
=======

The table gives each layout run with what it changed and what it showed. The reset figures are those of the flow's reset report (``make reset-report``): cells and slack of the worst core-reset recovery path at ss.

====  ==============================================  ======================  ======================  ==========================================
Run   Change                                          Base                    Strip                   Result
====  ==============================================  ======================  ======================  ==========================================
60    trunk with 400 um steps, buf_8 nodes, level-2   24 cells, +1.809 ns     -                       nodes 0.83 ns and a level-2 net 1.09 ns
      groups of 700 um; base seed 1                                                                   of slew at ss
61    300 um steps, buf_12 repeaters, buf_16 nodes,   -                       28 cells, +3.582 ns     slew 1.437 ns on a node moved off an SRAM
      level-2 groups of 500 um                                                                        after its wire was planned; setup -0.181 ns
                                                                                                      on the cfg read path
62    the same on the base; 0.40 ns in hand at the    27 cells, +1.702 ns     -                       3,962 gcell edges short at global route,
      routed repair                                                                                   23 pins over the slew limit, setup -0.050
63    base seeds 2, 3 and 4 at global route           section 6               -                       seed 4 kept
64    seed 4, nodes placed before their wires         23 cells, +5.358 ns     -                       setup -0.022 ns on the reset's path into
                                                                                                      u_regs's write logic through the trunk
65    inverter of the inverted loads on the mux's     24 cells, +5.232 ns     -                       base passed (+0.588, +0.069 ns); strip:
      net                                                                                             1.154 ns on a trunk wire across an SRAM
66    long trunk wires left to repair at global       27 cells, +4.818 ns     35 cells, +1.751 ns     base passed; strip 0.771 ns on a trunk
      route; synchroniser leaves shared at every                                                      wire, and repair chains on its worst path
      tree step
67    trunk wires round the SRAMs                     28 cells, +4.548 ns     37 cells, +2.034 ns     both passed; a 13-buffer chain on a leaf
                                                                                                      that legalisation split
68    spread leaves split after legalisation          27 cells, +4.705 ns     37 cells, +2.146 ns     both passed; strip's worst path held a
                                                                                                      6-buffer chain at the mux
69    core reset's mux beside its synchroniser,       27 cells, +4.781 ns     32 cells, +2.859 ns     strip passed; base 1.047 ns on the scan_en
      stretched trunk wires mended                                                                    tree
70    test controls repaired again after the ECO      27 cells, +4.781 ns     32 cells, +2.859 ns     both passed: setup +0.565 and +0.562 ns,
      rounds                                                                                          hold +0.103 and +0.068 ns
71    hold padded on branches for every end (trial)   -                       -                       setup +0.387 and +0.380 ns, more hold cells
                                                                                                      on the worst paths; not kept
====  ==============================================  ======================  ======================  ==========================================

Runs 60 to 62 read the slews of the trunk where the wires ran round the SRAMs: a planned 300 to 400 um step became up to 1.4 mm of routed wire. Run 64's setup miss was the core reset's path into the write logic of u_regs, which left the inverted tree's inverter behind a leaf of the main tree and so passed the whole trunk. Run 69's base failed on nets of the scan_en tree that the ECO rounds had routed again: one net of 550 um span was routed over 1,431 um and read 1.04 ns in sign-off, 0.16 ns in the flow, since scan_en is constant under the case analysis of both modes. The ECO stage now repairs the test controls' trees once more with their case analysis lifted, as the test-net stage does.

Two builds of run 70 overlapped by mistake in the working folder (a second ``make gds`` started before the first had ended), and their sign-off results were discarded; run 70's figures are those of a rebuild from the placement in a cleared folder.

2. Reset distribution
=====================

The finding was that repair strung the upper levels of the reset trees into chains. Every level of the trees is now kept from repair, and a trunk of planned repeaters feeds the top level from the mux (specification, section 11.3). The table compares the worst recovery path at ss and removal path at ff of each reset with release 1.2's layouts (run 58), both measured by ``make reset-report``. The delay counts from the synchroniser's clock pin.

=====================================  ======================  ======================  ======================  ======================
Figure                                 Base, release 1.2       Base, run 70            Strip, release 1.2      Strip, run 70
=====================================  ======================  ======================  ======================  ======================
Core reset recovery, cells and delay   43 cells, 10.160 ns     27 cells, 7.640 ns      44 cells, 10.939 ns     32 cells, 9.482 ns
Core reset recovery slack, ss          +2.128 ns               +4.781 ns               +1.193 ns               +2.859 ns
Core reset removal slack, ff           +0.484 ns               +1.487 ns               +0.578 ns               +1.774 ns
Configuration reset recovery           13 cells, 3.996 ns,     25 cells, 6.561 ns,     16 cells, 4.487 ns,     17 cells, 4.884 ns,
                                       +21.404 ns              +19.091 ns              +21.170 ns              +20.806 ns
Configuration reset removal slack, ff  +0.995 ns               +1.937 ns               +0.875 ns               +1.159 ns
=====================================  ======================  ======================  ======================  ======================

The core reset's worst path in the strip still holds 8 repair buffers among its 32 cells (run 74). One leaf that legalisation split got a second buffer at the far group, and the level-1 net that now reaches it spread over twice its span, so global route left it to repair, which put 6 buffers on it; one trunk wire that stayed over 1.5 steps long took 2 more. Splitting a leaf does not yet regroup the level above it. The configuration reset's trees are small (375 loads) and now pass its trunk too, which lengthens their paths against release 1.2's with ample slack. The sign-off figures of the release are in section 8.

3. Synchronisers
================

The six synchronisers (four beam-detect and the two reset synchronisers) have their second stage moved beside the first after global placement and fixed, and share the first stage's clock leaf after every tree step (specification, section 11.4). The group check found the pairs in each final layout of run 70.

======================================  ======================  ======================
Figure                                  Base                    Strip
======================================  ======================  ======================
Worst stage distance, release 1.2       up to 600 um (strip)    up to 600 um
Worst stage distance, run 70            14.2 um                 12.3 um
Pairs on one clock leaf                 6 of 6                  6 of 6
Delay cells between the stages          0                       0
======================================  ======================  ======================

4. Hold cell on the worst setup path
====================================

Release 1.1's worst setup path ran from s_axis_tuser into u_writer.line_words_q[2] and ended in a dlygate4sd3_1 of 1.19 ns at the D pin. Timed on release 1.2's base layout at ff (``flow/hold_origin.tcl`` style session on the final database), the short path that needed it is:

::

   Startpoint: u_regs.line_pixels[6]$_DFFE_PP_ (clocked by clk_cfg)
   Endpoint: u_writer.line_words_q[2]$_DFFE_PP0P_ (clocked by clk_core)
      2.055 ^ clkbuf_leaf_68_clk_cfg/X            launch clock arrives at 2.057 ns
      2.320 ^ u_regs.line_pixels[6]$_DFFE_PP_/Q
      2.399 ^ _50108_/X (sky130_fd_sc_hd__a22o_1)
      2.758 ^ hold26335/X (sky130_fd_sc_hd__dlygate4sd3_1)
      2.269 ^ u_writer.line_words_q[2]$_DFFE_PP0P_/CLK   capture clock arrives at 2.269 ns
      0.494   slack (MET)

The short path is not from the input port: it starts at the clk_cfg register u_regs.line_pixels, whose value the writer takes into line_words_q, through one a22o. The input's minimum delay (0 ns from the mean arrival) plays no part. Its launch clock (clk_cfg) arrives 0.21 ns before the capture clock at ff, so on global-route parasitics the end missed the 0.10 ns margin, and the hold branch rule left it to the endpoint repair because its setup slack was over the rule's bound. The bound now takes every end (specification, section 11.2), so the delay goes on the branch from u_regs.line_pixels, where only the short path passes. The table gives the hold cells on the five worst setup paths at ss before and after.

The table counts the hold cells (delay cells and the repair's hold buffers, by name) on the five worst func setup paths at ss of sign-off, release 1.2 (run 59) against release 1.3 (run 75). The paths themselves are in paths_release_1_1_base.rst and _strip.rst and in paths_release_1_3_base.rst and _strip.rst (generated by scripts/path_excerpt.py from the run's reports).

====  =========================================  =========================================
Path  Base, release 1.2 -> 1.3                   Strip, release 1.2 -> 1.3
====  =========================================  =========================================
1     2 (buf_2, dlygate4sd3_1 at line_words_q)   1 (dlygate4sd3_1 at line_words_q)
      -> 2 (two clkbuf_1), +0.137 -> +0.564 ns   -> 0, +0.166 -> +0.561 ns
2     0 -> 2 (two clkbuf_1)                      0 -> 1 (clkbuf_1)
3     0 -> 0                                     4 (two buf_2, two clkbuf_1) -> 1 (buf_2)
4     0 -> 2 (two clkbuf_1)                      1 (dlygate4sd3_1) -> 1 (dlygate4sd3_1 at
                                                 line_words_q[7], +0.957 ns)
5     0 -> 1 (clkbuf_1)                          2 (clkbuf_2, dlygate4sd2_1) -> 1 (dlygate4sd3_1
                                                 at line_words_q[5], +0.959 ns)
====  =========================================  =========================================

The worst setup path of both revisions no longer ends in a delay cell, and the worst slack at ss rose from +0.137 and +0.166 ns to +0.564 and +0.561 ns. The finding is not closed at its cause, though. The tree stage pads the branch from u_regs.line_pixels (hold_branch cells on it in both revisions), but on global-route parasitics the ends of u_writer.line_words_q still miss the 0.10 ns margin by a few ps, now through other short paths into the same gate, whose input pins carry the tuser path's small setup slack, and the endpoint repair pads them at the D pin again (five of the nine registers in the base and seven in the strip, run 74; two with a dlygate4sd3_1 are among the strip's five worst paths). A trial that took every end into the branch rule (run 71) lost about 0.18 ns of setup in both revisions and was not kept.

5. Identification, scan and equivalence
=======================================

The four tie cells of the ID register's metal revision stand as the group revision_ties in one row beside their loads in both revisions (group check). The ready registers are ordinary registers of lvp_regs and are swapped to scan flops and stitched like every other, so release 1.2's shift-mode crossing row is gone and the scan shift check covers them. The equivalence checker proves every final netlist against the RTL (``make final-equivalence``, with the clock gate copies mapped back after a check of their inputs), and shows a copy with one gate changed failing; the development runs on release 1.2's netlists are recorded in tools/equivalence_final.rst.

6. Placement
============

On release 1.3's netlist the base's placement seed 1 left 2,562 gcell edges short of tracks in the south row's column channels at the placement's global route, and 43.06% utilization, over its band of 42% +- 1. As for every new netlist, seeds were compared at global route (``make congestion`` with a trial seed, at 4 and at 8 threads with the same result):

====  ==============================  ========================  ===================  ===========
Seed  Gcell edges short of tracks     Tracks over 115%          Worst slack (ns)     Utilization
====  ==============================  ========================  ===================  ===========
1     2,562                           6,528                     -0.286               43.06%
2     2,441                           6,214                     -0.267               -
3     0                               1,985                     -0.534               42.67%
4     0                               1,237                     -0.088               42.95%
====  ==============================  ========================  ===================  ===========

Seed 4 was kept. The strip keeps seed 2 (48.64% after global placement, 0 edges short at global route).

7. Mutant draws
===============

The verification summary (Solano-LVP verification, section 2.1) gives the three draws. The default draw catches 28 of 30 and 18 of 20 in control logic, --seed 7 25 of 30 and 17 of 20 (one under the 85% bar over all modules, with the reasons of its five survivors), and --seed 11 30 of 30 and 19 of 20.

8. Release runs
===============

Run 72 was ``make signoff`` from an empty build folder at commit 60f6457. Every check of the base passed but the comparison of the committed views with the rebuilt ones (release 1.1's views were still committed), and the strip also failed its antenna check on one net:

::

   fail nets: 1 nets break an antenna rule: net4309 on met3 at u_writer.bus_bank_q[8]$_DFF_PP0_/D (ratio 400.00, at most 400.00)

The ECO stage's own antenna check had read none, since its second repair rounds and the test controls' repair routed nets after it; the stage now applies the antenna margin once more on the finished route (commit 3c0395d). The run's project checks were stopped when the checkout moved on, and ran to the end in the same folder at 60f6457 without a rebuild (run 73): every one passed, the final netlists' equivalence proofs among them (EQUIVALENT in 12 s).

Run 74 was ``make signoff`` from an empty build folder at commit 3c0395d. Both configurations passed every check but ``rebuilt``, every project check passed, and the rebuilt views, pictures and recorded figures were committed as 24cabf7. Run 75 was ``signoff run --release`` on both configurations in the same folder at commit 24cabf7:

::

   SIGNOFF PASS solano_lvp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS solano_lvp_strip: 31 passed; not applicable: frozen, levels, faults

The table gives the release's figures by revision (sign-off of run 75 unless named).

=========================================  ================================  ================================
Figure                                     Base                              Strip
=========================================  ================================  ================================
Setup, func, ss / tt / ff                  +0.564 / +2.196 / +2.483 ns       +0.561 / +2.298 / +2.563 ns
Setup, shift, ss / tt / ff                 +1.353 / +2.204 / +2.507 ns       +1.585 / +2.298 / +2.563 ns
Hold, both modes, ss / tt / ff             +0.209 / +0.143 / +0.103 ns       +0.333 / +0.150 / +0.067 ns
Logic cells                                44,040                            44,040
Utilization after global placement        42.95% (42.61% without spares)    48.64% (48.25% without spares)
Clock insertion and skew at ss (clk_core)  5.32 ns, 0.41 ns                  4.90 ns, 0.37 ns
Core reset recovery, ss (run 74 report)    27 cells, 7.640 ns, +4.778 ns     32 cells, 9.488 ns, +2.852 ns
Core reset removal, ff                     +1.488 ns                         +1.774 ns
Configuration reset recovery, ss           25 cells, 6.563 ns, +19.088 ns    17 cells, 4.884 ns, +20.806 ns
Configuration reset removal, ff            +1.939 ns                         +1.159 ns
Worst synchroniser stage distance          14.2 um, wire 0.1 ps, hold        12.3 um, wire 0.1 ps, hold
                                           between stages +0.74 ns at ss     between stages +0.74 ns at ss
Router violations, DRC, LVS                0, 0 markers, passed              0, 0 markers, passed
Static IR drop, power                      0.23%, 143.1 mW                   0.23%, 141.6 mW
=========================================  ================================  ================================

The synchroniser wire delay and the hold between stages come from a timer session on each final database at ss with the flow's extraction; the reset figures from ``make reset-report`` in run 74; the utilization from the floorplan check of run 74, with the spares' 6,307 um2 taken off.
