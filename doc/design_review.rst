.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

======================
Solano-LVP plan review
======================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. Each finding below carries its failing case, its severity, the fix that the specification took, and the testbench run (by its plusargs) or flow run that covers it. Runs of the flow are recorded in runs/.

====  ===========================================================  ========  ==========================================================  ======================================================================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ======================================================================================================
1     A page of 6,600 lines ends with the scan at L = 6,596,       serious   Lines per page and an open page. Lines past the last read   bench run ``test=pages``: two pages back to back with line counts not a multiple of 4 and a gap
      whose beam 3 may read line 6,603. The start rule waits for             as white and are never fetched. A scan starts when lines L  between them
      lines that never arrive, the next page prints in its place,            to min(L + 7, P - 1) are complete. Scans with no page open
      and every scan between pages counts an underrun.                       count nothing (specification, section 3).
2     A missing s_axis_tlast writes word 320 into the next slot,   serious   The writer counts words. Beats past the line length are     bench run ``test=stream``: a short line, a long line, a missing tlast and a mid-line tuser, pixel by
      which may hold a line still printing. A short line or a                dropped until tlast, and an early tlast or a mid-line       pixel
      mid-line tuser leaves the old line's tail in the slot.                 tuser fills the rest with white, each with its flag.
3     A 51-bit profile entry needs two writes. A walker that       serious   Staging register, with the entry committed whole by its     bench run ``test=tables``: every wide table written during a line, and the SLVERR answers
      loads it between them gets the new offset with the old                 last word. PROFILE and BEAM_CONSTANT writes while a page
      slope.                                                                 is open answer SLVERR.
4     A start offset of 0.1 with slope -1/64 passes below 0 after  serious   23-bit sum saturated to 0 to 4 lines less one LSB, with a   bench run ``test=clip``: profiles below 0 and above 4 lines, beam constants at their limits
      seven columns and wraps to 3.99 in 22 bits.                            clip flag, and a saturating profile accumulator.
5     The last pixel of a 5,120-pixel line needs a 5,121st strobe  minor     Right neighbour read from the FIFO head, white at both      bench run ``test=workload``: every line's last pixel checked, and underrun_pixels is 0
      for its window, so every line counts an underrun.                      ends, and the NCO stops after the line's pixel count.
6     A missing beam-detect edge leaves a beam's slots in use and  serious   Acceptance window, timeout that blanks the line and frees   bench run ``test=beam_detect``: a bounce, an early edge and a missing edge on one beam while the
      stalls the stream. A bounce shifts the facet count for                 its slots, writable facet counter, two-cycle least pulse.   others print
      good.
7     A toggle command is replayed when one side resets alone,     serious   Commands from clk_cfg are idempotent levels, events are     bench runs ``test=core_reset`` and ``test=cfg_reset``: each reset alone in mid-traffic, an access in
      and an event held for clk_cfg merges the events of                     counted in clk_core, and core registers answer SLVERR       the first cycle after it, counts checked exactly
      successive core cycles.                                                during the core reset.
8     With 90 um channels the strip leaves 10.6 um margins, and    serious   One macro stack fixed from the north edge for both          floorplan check (scripts/check_floorplan.py) on the base, and the strip revision placed at the frozen
      north pins over the hub force about 150 wires into the                 revisions, north pins over the east strip.                  outline with the base's pins (runs/place_strip.rst)
      north margin, so the base's pins cannot be kept.
9     Three abutting columns of 683.1 um leave 76 side pins        serious   25 um column channels, a corrected pin table, each read     early sign-off run on the placed base (runs/); the global route of the first floorplan is not yet run
      facing another macro, and addr1[8:7] lie on the write face.            address register at its bank's port 1 corner.
10    About 425,000 um2 of cells planned into 510,000 um2 of east  serious   Hub in the centre slot, at most two banks a channel         density by region at the first placement (runs/)
      hub and strip, while the west channels held 35,000 um2.                segment, tables along the channels, no region planned
                                                                             above 65% (specification, section 9).
11    The outline left out taps, and retuning SEGMENTS after it    minor     SEGMENTS set first, free area taken as cell area over       utilization measured by the floorplan check after the first global placement
      moves utilization by 2.5 points per 16 segments.                       0.404.
====  ===========================================================  ========  ==========================================================  ======================================================================================================

2. Review of the changed floorplan
==================================

The floorplan changed after the first placements (specification, section 9): the spare height went into CH1 and CH2, the column channels widened to 50.6 um, the east strip took width from the west strip, and soft blockages covered the channel mouths. A reviewer with only the requirements, the plan and the new section 9 worked cases through it. The table gives the findings and what became of each.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
12    The strip's die starts 97.92 um higher and 97.92 mod 6.9 =   serious   The strip's rows move down by less than one grid step       run 32 routed the strip globally: peak 318% in the gcell
      1.32, so every SRAM top edge sits 6.38 um above a router               (4.12 um at the new outline), so each top edge lies 0.8 um  over the middle row's top edge; at the new outline the
      grid line, not 0.8: 140 read-side pins fall in tiles 92%               above a line of the strip's own grid (section 9.2).         gcells at that edge hold 20.7 tracks against 8.0 without
      covered by the macro.                                                                                                              the shift (runs/outline_42.rst)
13    The met5 strap ends on the west and east edges are supply    serious   Straps counted from the north edge, and no feed pin within  floorplan check: both revisions' supply pins equal (230
      pins of kept edges. Referenced from the south-west corner,             D of the base's south edge (section 10).                    each), and make kept-pins-fails shows it failing on one
      each moves by 97.92 mod pitch in the strip.                                                                                        moved strap end
14    The outline takes placement growth as 1.167, but every       minor     Outline re-derived with the growth measured in run 31       utilization check after global placement: 42.23% base,
      trial measured 41.1%, a growth of 1.146; the strip then                (1.152), after the RTL changes of section 3.                48.53% strip (run 39)
      comes to 47.0%.
15    The stated margin rules do not give the stated values        minor     Rules restated as applied in the specification.             specification, section 9
      (north 31.26 for 33, south 137.72 for D + 33 on the row
      grid).
16    The beams, scheduler and crossbar need about 446,000 um2;    minor     None yet: the spill along CH1 and CH2 is where the          density by region in the routable placement record
      the hub with the channel segments beside it holds 312,000              placement puts it, and the base routes.
      um2 at 65%, so 30% spills into the tables' space.
17    Trial l's 2,664 tracks of overflow and 120% peak do not      minor     Detailed route of the chosen placement, with its DRC
      show that it routes.                                                   count. routing run in runs/
18    The budget for SRAM dout1 to the capture register leaves     minor     Budget row corrected, and marked as an estimate.            specification, section 8
      out the 0.4 ns uncertainty and the setup time.
====  ===========================================================  ========  ==========================================================  ========================================================

3. Second review of the plan
============================

A second reading of the requirements and the plan, after the RTL freeze, gave five cases. Each was turned into a directed test and run on the design as it stood before any change. The table gives the case, what that run showed, the fix and the run that now covers it.

====  ===========================================================  ===============  =====================================================  =====================================================
No.   Failing case                                                 Outcome          Fix                                                    Covered by
====  ===========================================================  ===============  =====================================================  =====================================================
19    One missed beam-detect edge: the timeout restarts the        fixed            At each timeout the lower limit falls by BD_MAX -      bench run ``test=beam_detect``: one and two missed
      interval with the same lower limit, so the next real edge                     BD_MIN (not below 0), so after m timeouts an edge is   edges at interval 600, BD_MIN 595, BD_MAX 610; the
      comes early against it and every timeout moves the window                     accepted (m + 1) x BD_MIN to (m + 1) x BD_MAX after    unchanged design missed 640 strobes and set BD_EARLY
      by BD_MAX - BD_MIN. The first edge after reset was already                    the last accepted edge (specification, section 6.1).
      accepted at any time.
20    Strobes that find the FIFO empty pop nothing, so late        already handled  None. The pulse window follows the strobe count and    bench run ``test=beams``: lines at a start delay of 8
      pixels would shift the rest of the line and the next one.                     drops a word that arrives after its strobes, and each  lose their first strobes, every later pixel is
                                                                                    printed scan empties the FIFO. The rule is now         checked at its own column and the next line loses
                                                                                    written out (specification, section 6.3).              nothing
21    A next-page beat during the last scans of a page, or in      fixed (early     The held beat was already kept until the page ended.   bench run ``test=scans``: a page cut in line 13 of 24
      mid-page, takes over the page state or leaves the page       next page)       A next-page beat that arrives while the page still     and one cut between lines; the unchanged design lost
      waiting for lines that never come.                                            expects lines now ends its stream: the line in         lines 8 to 13 and hung on the second
                                                                                    progress is filled with white, P becomes the lines
                                                                                    started and STREAM_TUSER is set (section 3.2).
22    Whether a blanked scan consumes its lines, and scans that    fixed (one       Edges before the page starts were already idle, and a  bench run ``test=scans``: beam 0 blanks scan 2 and
      beams start at separate edges decide apart, so beam 0 can    decision a       blanked scan already advanced the scan. The first      beams 1 to 3 must follow after line 15 completes; the
      blank a scan that beams 1 to 3 print.                        scan)            beam to start a scan now decides for all four          unchanged design printed it in beams 1 to 3
                                                                                    (section 3.3).
23    An asynchronous reset of one domain changes registers that   fixed            Reset assertion passes the synchroniser too, and       check of the project's own (make reset-crossings),
      the other, running domain samples, outside any timed path.                    every register read across domains is reset through    which named 4,883 registers on the unchanged netlist
                                                                                    its data input with its gate open (section 2).         and none now
====  ===========================================================  ===============  =====================================================  =====================================================

4. Review of the outline at 42%
===============================

The outline was derived again (specification, section 9.1), the strip's rows moved onto its router grid, the met4 pitch changed and the met5 straps were counted from the north edge. A reviewer with only the requirements and the new sections 1.1, 9 and 10 worked cases through them. The table gives the findings and what became of each.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
24    The base had seven feed points on each of its west and east  serious   Straps whose shape reaches below D carry no pin in the      floorplan check, kept supply pins: 116 VDD and 114 VSS
      edges below the strip's south edge (VDD 24.48 to 78.88 um,             base (section 10).                                          in both revisions
      VSS 10.88 to 92.48 um), which the strip cannot have, so the
      kept edges' pins differed.
25    The strip depth changed after the RTL freeze: the first      serious   The outline and D were frozen again on run 27's report,     specification, section 9.1; the locked die-area limits
      outline gave D = 97.92 um, the new one 92.48 um, and the               and D is stated for the chip's band decompressor (section   of both revisions
      neighbour's strip is fixed with the outline.                           9.1).
26    The last met4 pair before the east core edge feeds 146 um    minor     None: the via1 array under a strap has five cuts (1.45 mA)  sign-off drop analysis of both revisions (run 39)
      of rail, 0.24 mA, 82% of one via1 cut's limit.                         and the via2 and via3 arrays four (1.92 mA).
27    The frame of the strip's coordinates was not stated: in its  minor     The strip keeps the base's coordinates, its die spanning y  floorplan check, which compares the two DEFs in one
      own frame every kept pin lies 92.48 um lower.                          = 92.48 to 1664.64 um, and the chip places it 92.48 um      frame; the strip's abstract carries the offset as its
                                                                             higher (section 9.1).                                       origin
28    One VSS strap is centred exactly on D, so whether it keeps   minor     The rule names straps whose shape reaches below D.          floorplan check, kept supply pins
      a pin depends on how the rule is read.
29    The die's width over its height is 1.49995, not 1.5.         minor     None: it is the nearest on the site and row grids.          specification, section 9.1
====  ===========================================================  ========  ==========================================================  ========================================================

5. Findings on release 1.0
==========================

Release 1.0 was signed off without spare cells, and six findings were raised on it. Four are fixed in release 1.1. Finding 33 is fixed for the trees' balance but not for the worst input paths, and finding 35 stays open, each with its cause. The table gives them with their fixes.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
30    The layout scripts called two of the router's own commands   minor     Every command of the team's tools is called through a       tools/README.rst, layout procedures
      (routed repair rounds and marker repair).                              procedure of tools/layout.tcl.
31    Nothing compared the strip abstract's ORIGIN and FOREIGN     serious   The hand-off check compares the GDS top cell's box with     make handoff (both revisions), make handoff-gds-fails
      with its GDS. FOREIGN carried ORIGIN's sign, so a merge                the abstract's SIZE, ORIGIN and FOREIGN and one pin on
      placed the strip's GDS 184.96 um above its abstract.                   each edge; FOREIGN now names the die's corner.
32    No record named the release's worst paths and what limits    minor     make path-excerpts writes the worst setup and hold paths    runs/paths_release_1_1_base.rst and _strip.rst
      them.                                                                  of each revision with their class.
33    Hold cells sat at endpoints that setup-critical paths        serious   In part: the trees are evened out and balanced before       runs/trees_release_1_1.rst, runs/release_1_1.rst
      share, most of them padding the gap between the two trees              each hold repair, hold at registers with little setup
      that the ECO later closed, and the trees were deep.                    slack is padded on the short path's branch, port
                                                                             registers are held to the mean arrival (specification,
                                                                             section 11). The worst input paths still end in a pad.
34    The layout pictures showed routing only, at 640 x 440.       minor     Pictures at 2,800 px of the routed layout and of the        doc/images
                                                                             placement with the spare clusters marked.
35    The core reset reached bank 0 through about 35 repair        serious   Open: reset trees planned at their two lower levels         sign-off recovery paths, runs/trees_release_1_1.rst
      buffers in series (10.8 ns recovery path).                             (specification, section 11.3); repair still strings the     section 5
                                                                             upper levels into a chain of 43 to 45 cells.
====  ===========================================================  ========  ==========================================================  ========================================================

6. Review of the release 1.2 change
===================================

The registered ready outputs change the AXI4-Lite interface, so the change was worked through the same way before its layout stage, and its layout runs raised two more faults. All five are fixed. The table gives them with their fixes.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
36    A read whose arready is set is refused when the master       serious   A read is refused only while a write is accepted, which     bench: registers run (reads offered ahead of a write)
      raises both write valids in that cycle, though the                     needs the write ready set; the two readies are never set
      protocol counts the read as handed over.                               together.
37    A ready left high for a second cycle shows a handshake       serious   A ready is set only while neither ready is set, so it       bench: ready timing check (held exactly one cycle)
      that the slave, busy with the first transaction, does                  falls at the edge that accepts.
      not take.
38    The release netlist's idle flag (nand4_1) and arvalid's      serious   The repeaters that the change frees from the old ready      sign-off electrical (run 57), runs/release_1_2.rst
      input buffer (buf_1) reached the nearest spare cluster,                outputs carry both nets to the cluster.
      80 um away, at 1.02 and 0.92 ns of slew against 0.75.
39    The router cured an antenna fault of the change with a       serious   The change's routes cure antennas with metal bridges        sign-off frozen (run 57), runs/release_1_2.rst
      diode, which replaced two fill cells and so changed the                alone.
      base layers.
40    The new registers load through their scan multiplexers,      minor     The change's configurations list the shift-mode reset       sign-off crossings (run 57)
      so shift mode no longer only shifts the chains, and its                crossings, which test_mode's bypass makes and the tester
      reset crossings are searched.                                          holds still during each shift.
====  ===========================================================  ========  ==========================================================  ========================================================

7. Review of the 85 MHz grade's RTL changes
===========================================

The three RTL changes of the 85 MHz grade (commit f68b40c, with the synthesis setting of commit e9c23ac) were reviewed by a reviewer who had only the requirements, the plan and the changed RTL, and who worked the cases below through the old and the new RTL cycle by cycle. No fault was found, so this review adds no row to the findings.

Besides the working by hand, both tops (release 1.3's RTL and the new RTL) were simulated side by side by a throwaway bench, which is not kept in the repository. It drove both with the same random stimulus (register traffic over every region, pages on the stream, beam_detect pulses of one to four cycles, core and configuration resets at random phases, and spans of test_mode with scan_en at 0 or 1) on edge-aligned clocks, and compared every output port and each beam's accumulation step in every clk_core cycle. 16 runs of 400,000 clk_core cycles gave no difference. The same bench found a difference within 100,000 cycles in each of four wrong variants of the new RTL (the timer's short-delay threshold, the copy's data input, the copy's select, and the read-back's table decode). The locked testbench passes on the new RTL (sign-off bench check, 16 of 16 items). Netlists were not simulated, and no equivalence proof was run for this review.

Pixel timer. The cases worked were an accepted edge that starts a printed scan, accepted edges two cycles apart (pulses of one cycle, which the interface does not allow), an edge and a timeout in the cycle after a printed edge, FACET_COUNT, facet entry and BEAM_START_DELAY writes landing at the printed edge and in the cycle after it, CTRL.RUN falling, start delays summing to 0 through 9 and to 0x1FFFE, and the core reset asserted in the cycle after a printed edge. Printed edges can never fall in consecutive cycles, because rise needs beam_detect low in the cycle before. The new counter equals the old one in every cycle except the one after a printed edge, where it holds 1 against the old D - 1 (at least 7), so the first accumulation falls at E(3 + D) in both with D = max(8, sum). The entry and the delay are taken at the same edge as before, so a write at the edge gives the old entry and a write after it does not reach the line. The simulation checked that counter relation in every cycle, with sums above 0x1FF00 and below 10 both reached.

Register read-back. The cases worked were a read of every region and of each core-owned register, a read accepted with a write offered in the same and in the next cycle, a read of a table entry whose write commits nearby, core register reads and writes around the core reset's assertion and release, and test and shift mode. The read data register loads only in the cycle after a read's accept, and in that cycle the old table address was already the registered read address, since no write is accepted while a read is pending. The new read multiplexer therefore selects the same word in every cycle that it is sampled. A table write commits one clk_cfg edge after its accept, and a later read is accepted two edges after that at the earliest, so no read meets a commit. Directed reads of ERROR accepted at clk_core edge 3, edge 4 and later edges after rst_core_n fell or rose answered as the specification's section 2 gives, alike in the old and new RTL.

Reset copy. The second bypass takes the second synchroniser stage on its 0 input, the reset port on its 1 input and test_mode on its select, the same function as the first bypass, so both carry one signal in func and in test mode, and the simulation saw no difference in either. The configuration reset synchroniser keeps its flops and bypass, and its new output is left open. The copy feeds only the data logic of the register slave (the SLVERR decision, the reset state kept at a read's accept and RESET_STATUS) and no reset pin. The kit cell stands inside the reset synchroniser's wrapper, so the requirements' rule on wrappers holds, and each domain's reset still passes its own two-flop synchroniser with test_mode's bypass, as the plan gives. The synthesis setting keeps every sky130_fd_sc_hd__mux2_1 from optimisation, and when it is applied the copy is the only such cell in the design, since spare cells are added after global placement. The specification (section 11.3) still speaks of two test-bypass muxes, and the copy is a third that drives no reset tree.

8. Review of the clock-crossing RTL changes
===========================================

Three RTL changes take the late clk_core decisions off the paths that bring clk_cfg values into clk_core registers. The pixel timer copies the facet entry's start delay and the beam start delay at every clk_core edge (commit 24b612f) and takes the facet trim at every accepted edge (commit e8c7d6a), and the line writer flags a cycle ahead that the word at its position ends the line (commit 7848a88). Sections 3.2 and 6.2 of the specification were changed with them. A reviewer who had only the requirements, the plan and the changed RTL worked the cases below through the RTL before the changes (commit a9e1869) and after them, cycle by cycle, and ran both side by side in simulation. No cycle was found in which a port of the new RTL differs from the old. One sentence of the specification does not match the RTL at the beat that opens a page, which gives finding 41.

Pixel timer. The cases worked were a printed edge, accepted edges two cycles apart, a timeout and an edge in the cycle after a printed edge, FACET and BEAM_START_DELAY writes committed at the edge before a printed edge, at it and after it, accepted edges that print nothing (CTRL.RUN at 0, no scan available, a blanked scan), a line cut by an accepted edge, and the core reset asserted around a printed edge. Let P be the rising edge that ends the cycle in which printed is high. The old RTL loaded facet_delay_q, start_delay_q and trim_q at P only. The new RTL loads the two delay copies at every edge and trim_q at the edge that ends each edge_q cycle, and P is one of both. delay_sum reaches wait_q only in the load_q cycle, which ends at P + 1, so both RTLs add the values sampled at P. A write that commits at P is therefore not seen by the line, and one that commits at the edge before P is, as before. trim_q is read only through inc_q, and inc_q only while step is set. No edge_q cycle has open_q set, because its accept, one cycle earlier, cuts any open line, and two accepts never fall in consecutive cycles (rise needs beam_detect low in the cycle before). A trim taken at an edge that prints nothing therefore lands while no line is open. The next printed edge loads the trim again, inc_q holds it from P + 1, and the first accumulation is at P + D with D at least 8. Edges two cycles apart need a synchronised pulse of one cycle, which the interface does not allow, and BD_MIN of 2 or less. The second accept then cuts the line in the load_q cycle and the rules above still hold. A timeout in the load_q cycle cuts the line and takes no trim in either RTL. The core reset clears the copies, trim_q, load_q and wait_q alike, and after it nothing reads the copies before the next printed edge.

Line writer. The cases worked were pages of lines of 1, 2, 3 and 320 words, a page end with and without a line in progress, a short line, a long line, a missing tlast, a mid-line tuser, tready held low for many cycles by the slot rule and by CTRL.RUN, LINE_PIXELS written while a page is open and while none is, and the core reset. The old step compared word_q + 1 with line_words_q. last_word_q must equal that comparison in every cycle, since the step reads it in the drop, fill and line-end decisions and, through them, in tready. Both are 0 after reset. At an opening word_q is 0, and line_words_q and the flag both take LINE_PIXELS of that cycle. A one-word line ends at the opening beat and leaves word 0 with the flag set, a two-word line leaves word 1 with the flag set, and a longer line leaves word 1 with it clear. A line end leaves word 0, with the flag set only for one-word lines. Any other advance, by a stored beat or by white fill, sets the flag where line_words_q = word_q + 2, modulo 512 like the old 9-bit sum. Held, dropped and refused beats move neither register. Both RTLs read LINE_PIXELS only at the opening, so a write while a page is open changes nothing and a write between pages takes effect at the next opening. The page-end term of the restart case has no effect at the ports, because after a page end no page is open, the flag is not read, and the next opening sets it again. The core reset clears word_q, line_words_q and the flag at the same edge.

Both tops, the old RTL with its modules renamed and the new RTL, were simulated side by side with the kit's functional cell models and SRAM model, by a throwaway bench that is not kept in the repository. The clocks were edge-aligned, clk_cfg at half the clk_core rate. Every output port of the two tops was compared in four states twice in every clk_core cycle, just before each rising edge and half a cycle after it. The bench also checked three internal relations in every cycle: last_word_q against word_q + 1 = line_words_q, each timer's wait_q and acc_q against the old RTL, and each timer's inc_q against the old RTL at every accumulation step. The stimulus common to all runs was the following:

- register traffic over every region, with refused values, reads of every region and of unused addresses, and random bready and rready
- LINE_PIXELS of 1, 2, 3, 4 to 80 and 320 words and PAGE_LINES of 1 to 40, both written at any time
- pages on the stream with 7% short lines, 7% long lines, 4% missing tlast, 3% of lines cut by the next page's tuser and stray beats between pages, one page in eight with lines of 1 to 6 words whatever LINE_PIXELS holds, and tvalid held high or offered at 10 to 95% per page
- beam_detect pulses at random phases, 2 to 4.5 cycles wide with 5% under one cycle, with early, missed and closely spaced edges, BD_MIN of 0 to 3 in a quarter of its writes and BD_MAX of 0 to 4 in a tenth
- FACET and BEAM_START_DELAY entries from 0 to 9, up to the setting's delay scale, and at 0xFF80 or above
- core resets every 2,000 to 40,000 cycles and configuration resets every 3,000 to 60,000 cycles at random phases, and test_mode spans of 100 to 3,000 cycles with scan_en at 0 or 1, half of them with a core reset inside

The seeds were run in four settings by seed modulo 4, given in the table below. An aimed write is a FACET trim or BEAM_START_DELAY[0] write offered 0 to 12 cycles before a beam 0 pulse, so that it commits near the printed edge. An aimed reset is a core reset asserted 0 to 3 cycles after a printed edge of beam 0.

=========  ===========================  ============  ===============  ======================  ==============
Seed mod   Register gap (clk_cfg        Beam period   Delay scale      Aimed writes, bursts    Aimed resets
4          cycles)                      (cycles)      (cycles)         of short pulses
=========  ===========================  ============  ===============  ======================  ==============
0          0 to 4                       600           40, 2.5% high    none, 10%               none
1          0                            600           40, 2.5% high    60%, 15%                5%
2          0 to 4                       300           400, 10% high    30%, 10%                none
3          0 to 1                       2,000         40, 2.5% high    30%, 30%                10%
=========  ===========================  ============  ===============  ======================  ==============

48 runs (seeds 1 to 48) of 2,000,000 clk_core cycles each, 96,000,000 cycles in all, gave no difference at any port and no break of the three internal relations. The table below gives what the runs reached, summed over the four beams where it applies.

====================================================================  ==================================
Case reached                                                          Count
====================================================================  ==================================
Printed edges                                                         152,863
Accepted edges that printed nothing                                   297,731
Lines cut by an accepted edge                                         49,361
Accepted edges 3 cycles or less after the previous edge or timeout    53,642
Accepted edges in the cycle after a printed edge                      5,727
Timeouts in a printed edge's cycle or the cycle after it              3,174
Facet entry read at a printed edge changed at the edge before it      2,672
Facet entry changed at the printed edge                               980
BEAM_START_DELAY changed at the edge before and at the printed edge   1,026 and 1,051
Start delay sums below 10 and above 0x1FF00 at a printed edge         7,345 and 635
Core resets asserted within 3 cycles after a printed edge             462
Beam cycles with trim_q unlike the old RTL                            230,542,437
Pixel strobes                                                         11,371,265
Pages opened with lines of 1, 2, 3 and 320 words                      10,507, 10,477, 5,272, 5,138
Page ends                                                             44,377
Short lines, long beats and mid-line tuser beats                      72,431, 2,039,673, 22,997
tready held low over 100 cycles with tvalid high                      64,089
LINE_PIXELS writes while a page was open and while none was           384,844 and 48,985
Core resets, configuration resets and test_mode spans                 6,683, 3,036, 1,117
Register writes (to tables) and reads                                 8,743,340 (4,659,659), 3,982,800
Beats accepted                                                        10,156,059
====================================================================  ==================================

To show that the bench finds such faults, seven wrong variants of the new RTL were made in copies outside the repository and run against the old RTL with seeds 1 to 8, each up to 1,000,000 cycles. The table gives the first cycle with a port difference. Six were found with every seed. The seventh, which leaves the page end out of the flag's restart case, gave no difference in 8,000,000 cycles, and it is equivalent at the ports for the reason given above.

================================================  =============  ======================  ==============================
Variant                                           Seeds found    First difference        Port
                                                                 (cycles)
================================================  =============  ======================  ==============================
Restart case of last_word_q tied to 0             8 of 8         9,605 to 150,371        s_axis_tready, s_axil_rdata
                                                                                         (STATUS.LINES_WRITTEN)
Opening case set only for two-word lines          8 of 8         1,316 to 74,278         s_axis_tready
Advance case compared with word_q + 1             8 of 8         107 to 4,131            s_axis_tready
Page end left out of the restart case             0 of 8         none                    none
trim_q loaded at the printed edge from a copy     8 of 8         10,260 to 373,792       ldi_strobe, ldi_phase
taken one edge earlier
trim_q loaded in the load_q cycle                 8 of 8         618 to 4,958            ldi_strobe, ldi_phase
delay_sum taken from the facet table in the       8 of 8         609 to 19,263           ldi_strobe
load_q cycle
================================================  =============  ======================  ==============================

The stale-copy variant differs only where the entry read at the printed edge differs from the one read a cycle earlier. In the case traced (a separate run, seed 11), a FACET trim write committed at the edge before the printed edge, so the old RTL took the new trim and the variant the old one, and the first port difference followed 44 cycles later.

Netlists were not simulated, and no equivalence proof was run for this review (the commits record unit-level proofs, which were not repeated). The locked testbench was not run again for this review. Its sign-off bench check passes on the new RTL (16 of 16 items). No timing or hold analysis of the new RTL was run, so the hold need of the new registers is not known. Note that last_word_q takes LINE_PIXELS (clk_cfg) through a comparison and the stream select, as tready_q already did through the opening case. Scan shift was not simulated, since the chains exist only in the netlist.

The table gives the finding.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
41    Section 3.2 of the specification says that s_axis_tready is  minor     Section 3.2 now says that every beat after the              side-by-side simulation of the old and new RTL (pages
      decided from the last-word flag rather than from a                     opening beat takes its line end, drop, fill and             opened at 1 and 2 words), and the opening-case variant
      comparison with W. A page opens with LINE_PIXELS = 16: the             tready from the flag, and the opening beat from             above
      opening beat ends line 0, and tready for the next cycle is             LINE_PIXELS.
      decided from LINE_PIXELS / 16 = 1, while the flag still
      holds the previous page's value. The flag also decides the
      drop, fill and line end, not tready alone.
====  ===========================================================  ========  ==========================================================  ========================================================

9. Review of the pulse-code lookup and counts reset changes
===========================================================

Two changes to the RTL of solano_lvp are reviewed here by a reviewer who had no part in them and had the requirements, the plan, the specification, the interface, the testbench and the RTL before and after the changes. The first moves the pulse-code lookup of each beam from the second to the last stage of the pulse-code pipeline in lvp_pulse_pipe. The 6-bit index and the lost flag are carried through two new stage pairs (index_2_q, lost_2_q, index_3_q, lost_3_q), and code_4_q takes the code from the PULSE_CODE table through code_index = index_3_q, gated by strobe_3_q and lost_3_q. The second gives the error flags and event counts of lvp_regs a reset of their own: lvp_reset_sync gains the parameter COUNTS and the output rst_n_counts, a sky130_fd_sc_hd__mux2_1 (u_core_reset_sync.g_counts.u_counts_bypass) with the same inputs as the existing status copy, and solano_lvp connects lvp_regs.rst_core_n to it. The comparison is between the RTL before and after the change. All other files are identical in the two versions.

The documents read were the Solano-LVP specification (sections 2, 6, 7 and 11.3), the Solano-LVP interface (sections 3, 4 and 6), the project testbench and its code window (function code_expect), and the cell models of the kit for the mux and the clock gate.

9.1 Pulse-code pipeline in normal operation
-------------------------------------------

The stages of a strobe decided by the NCO at clk_core edge E are given below for both versions. The strobe, phase and code are seen at the pins at E + 5 in both, as section 6.3 of the specification requires.

=======  =============================================  =============================================
Edge     Before the change                              After the change
=======  =============================================  =============================================
E        NCO decides the strobe                         NCO decides the strobe
E + 1    strobe_1_q, phase_1_q, index_1_q, lost_1_q     strobe_1_q, phase_1_q, index_1_q, lost_1_q
E + 2    code_2_q loads the table's code for            index_2_q, lost_2_q
         index_1_q, gated by strobe_1_q and lost_1_q
E + 3    code_3_q                                       index_3_q, lost_3_q
E + 4    code_4_q drives ldi_code                       code_4_q loads the table's code for index_3_q,
                                                        gated by strobe_3_q and lost_3_q
E + 5    seen at the pins                               seen at the pins
=======  =============================================  =============================================

index_1_q holds between strobes and the stage registers copy it every cycle, so index_3_q at E + 3 is the index of the strobe decided at E for strobes every cycle and for sparse ones. lost_3_q is lost_1_q two cycles later, so a lost pixel still gives code 0 and never reads the table, and ev_underrun stays on lost_1_q. With no table change between E + 2 and E + 4 the pins therefore keep every cycle. The phase and strobe stages are unchanged. Each beam has two registers fewer (14 stage bits in place of the 16 of code_2_q and code_3_q).

A line cut changes nothing in the pipeline, since the strobe decided at the cutting edge still stands and later strobes are simply not decided. A core reset clears every stage asynchronously through the synchronised core reset in both versions, so a strobe in flight is lost at the same edge in both, and in test mode the reset pin clears the same stages directly.

9.2 PULSE_CODE writes near a strobe
-----------------------------------

A write is accepted at clk_cfg edge A, the edge at which awready and wready are sampled high with the valids (Solano-LVP interface, section 4). At A, lvp_tables registers the write in commit_q, and the word's clock gate loads the new value at the next clk_cfg edge, A + 2. A read at the commit edge gets the old entry, every later read the new (interface, section 6). The old RTL reads the table at E + 2 and the new RTL at E + 4. A strobe therefore gets the new code in the old RTL when E + 2 > A + 2, and in the new RTL when E + 4 > A + 2. Since A is a clk_cfg edge, E runs over every clk_core edge on both sides of it.

=====================  ==============  ==============  ==========================
Decision edge E        Before change   After change    Project testbench accepts
=====================  ==============  ==============  ==========================
A - 4 or earlier       old code        old code        old code only
A - 3                  old code        old code        old or new
A - 2                  old code        old code        old or new
A - 1                  old code        new code        old or new
A                      old code        new code        old or new
A + 1 to A + 7         new code        new code        old or new
A + 8 or later         new code        new code        new code only
=====================  ==============  ==============  ==========================

The change moves the first strobe with the new code from A + 1 to A - 1. The two versions differ only for strobes decided at A - 1 and A that are not lost and whose index lies in the written word with a changed byte. Both transitions lie inside the testbench's window [A - 3, A + 8). The window would still hold if the first strobe with the new code moved two edges earlier, to A - 3. A strobe decided one edge before the write's acceptance now carries the new code, and no document states this yet (finding 1).

Every change of the table behaves alike. A configuration reset clears the table at clk_cfg edge C, edge 3 after rst_cfg_n falls (specification, section 2), or in test mode at the first clk_cfg edge after the pin falls, since the clear then comes from the pin. With scan_en high every word loads the staged write data at each clk_cfg edge. In general the two versions can differ only for a strobe decided at E with a table change at E + 2 or E + 3, that is E = C - 2 or E = C - 3 for a change at C. The project testbench places its window for a configuration reset at C - 1, so both transitions (C - 1 before the change, C - 3 after it) lie inside [C - 4, C + 7) there as well.

9.3 Counts reset
----------------

u_counts_bypass selects rst_core_n when test_mode is 1 and the second synchroniser stage otherwise, which is the function of the assign that drives core_rst_n. The kit's functional model of the mux gives the same result for every combination of 0 and 1, and for an unknown select with equal data inputs, as the conditional operator does. lvp_regs uses rst_core_n only as the synchronous clear of error_q and the three count arrays (348 registers), so the copy changes no port in any cycle, in functional mode or in test mode. A difference could only come from a high-impedance input, which the mux turns into an unknown and the assign passes on. In both cases the clear is not taken, so even that case gives the same registers.

9.4 Comparison bench
--------------------

A bench written for this review instantiates both versions side by side, the old one with its modules renamed, with the kit's cell and SRAM models. clk_core runs at 10 ns and clk_cfg at half its rate with rising edges aligned. Inputs change at the falling edge of clk_core. Resets and test_mode change at random offsets within the cycle that avoid the rising edges. Every output of both tops is compared four-state from time 0, just before each rising edge and again just before each falling edge.

Each run is a series of episodes. An episode writes a random configuration over AXI4-Lite (line length 16 to 1,920 pixels, 1 to 40 lines a page, NCO increments from 1.0 down to 0.03, start delays from 0 to 180 cycles, random tables, profile, linearity, facet entries and IRQ_ENABLE), streams pages of random, flat, striped or sparse pixels with random gaps, and drives beam_detect pulses of 2 to 6 cycles with early and missing pulses. Random AXI4-Lite traffic then reads every status and count register and writes PULSE_CODE words, ERROR clears, FACET_COUNT and IRQ_ENABLE. Some PULSE_CODE writes are aimed at the word that a printing beam's current index selects. Core and configuration resets, test_mode spans with resets and scan_en inside them, and core resets that overlap the start or end of a span are drawn at random times.

ldi_code is checked in two ways. A difference between the tops at a strobe is classified by the strobe's decision edge E and counts as a finding unless the table changed at E + 2 or E + 3 (section 9.2). Independently, each top's code is checked against the table as it read at E + 2 (before the change) or E + 4 (after it), with the index, strobe and lost flag taken from the unchanged top. Any other difference between the tops, and any code without a strobe, counts as a finding.

40 seeds of 1,000,000 clk_core cycles each were run, 40,004,718 compared cycles in 2,822 episodes. No finding was reported. The follow-up of section 9.8 found that this bench's pixel stream did not advance past the first beat of each page (finding 44), so these runs exercised the lookup almost only at entry 0 and reached no line underrun. The comparison was repeated there with the stream corrected. The cases reached are given below.

=====================================================================  ==============
Case                                                                   Count
=====================================================================  ==============
Strobes                                                                21,876,249
Strobes one cycle after the previous strobe of their beam              17,171,905
Strobes two or more cycles after the previous one, or first of a line  4,704,344
Lost pixels (code 0 for underrun)                                      27,210
Line cuts                                                              19,373
Line underruns (scans blanked)                                         0 (not reached)
PULSE_CODE writes accepted                                             981,510
PULSE_CODE writes aimed at a printing beam's word                      241,709
Writes with a non-lost strobe decided at A - 1 or A                    395,056
Writes of those that changed such a strobe's code                      171,421
Write and strobe pairs, at each offset E - A from -6 to +10            578,640 to 579,563
ldi_code differences between the tops                                  578,564
Differences at E - A of -1 or 0                                        575,504
Differences from a configuration reset or scan_en                      3,060
Differences outside the derived window                                 0
Strobes checked against the table at E + 2 and E + 4, failures         21,876,249, 0
Core resets                                                            7,114
Core resets with a strobe in the pipeline or a line active             4,408
Configuration resets                                                   1,930
Configuration resets with a strobe in the pipeline                     801
test_mode spans                                                        4,284
Resets inside test_mode spans                                          2,096
scan_en spans (inside test_mode spans)                                 699
Register reads, of which ERROR and count registers                     930,293, 356,556
Core register reads answered SLVERR during a core reset                2,331
irq rises                                                              29,119
Port differences other than ldi_code                                   0
=====================================================================  ==============

The differences outside E - A of -1 and 0 all come from table changes by a configuration reset or by scan_en, at E = C - 3 or C - 2 of that change.

9.5 Wrong variants
------------------

To show that the bench finds faults, six wrong variants of the new RTL were run in its place, each for two seeds of 1,000,000 cycles. Every variant was found in both seeds. The table gives the first cycle at which it was found and the check that found it.

==  =============================================================  =============  ===========================================
#   Variant                                                        First found    Found by
==  =============================================================  =============  ===========================================
1   code_4_q gated by strobe_2_q in place of strobe_3_q            2,127; 2,119   codes without a strobe, codes outside the
                                                                                  window, table check
2   index_3_q loaded from index_1_q                                2,128; 16,689  codes outside the window, table check
3   counts bypass A0 from first_q                                  9,697; 29,713  irq differs at a core reset assertion
4   counts bypass inputs swapped (select inverted)                 3; 3           unknown read data and irq after power-up,
                                                                                  later irq after core resets (cycle 4,971)
5   lookup in stage 3 from index_2_q, code_4_q from code_3_q       2,164; 2,228   table check only, since the strobes at
                                                                                  A - 1 keep the old code
6   lost_3_q loaded from lost_1_q                                  2,177; 91,853  codes outside the window, table check
==  =============================================================  =============  ===========================================

Variant 5 changes the first strobe with the new code from A - 1 to A, which is still inside the testbench's window and inside the window of section 9.2. The port comparison alone does not find it, and the check against the table at E + 4 does.

9.6 Findings
------------

The table gives the findings and what was done with them.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
42    Section 6.3 of the specification does not say from which     minor     Section 6.3 now gives the first strobe that carries a       side-by-side simulation (section 9.4) and the table
      strobe a PULSE_CODE write takes effect. After the change               written code, the one decided at A - 1, and the same rule   check of variant 5
      the first strobe with the new code is the one decided at A             for a configuration reset.
      - 1, one edge before the write's acceptance, where it was A
      + 1 before. The behaviour is within the project testbench's
      window.
43    Section 11.3 of the specification describes the status copy  minor     Section 11.3 now describes u_counts_bypass. The cell is a   synthesis and layout of run 105 (the netlist holds the
      of the core reset but not the new copy                                 kit cell, which synthesis keeps (dont_touch) like the       three muxes, and the reset trees' roots are the two
      u_core_reset_sync.g_counts.u_counts_bypass, which drives               other two, and its net drives no reset pin, so it gets no   first muxes)
      348 registers. Whether synthesis keeps it apart and whether            planned tree: repair buffers it as a data net.
      its net gets a reset tree was not checked.
====  ===========================================================  ========  ==========================================================  ========================================================

9.7 Limits of the review
------------------------

The review covers the RTL only. Netlists were not simulated, no equivalence proof was run, and no timing was analysed, so the figures in the new comments (11.1 ns through the table's multiplexer, 0.52 ns of setup missed at the counts) were not checked. The new path from the clk_cfg table registers through the multiplexer into code_4_q was not timed either. The scan chains, whose register count changes by two per beam, were not checked. Line underruns (blanked scans) were not reached by the bench, so the LINE_UNDERRUNS counts were compared only at their reset value and after core resets. Clock periods other than 10 ns, shift mode at 40 ns and resets that change exactly at a rising clock edge were not simulated. The project testbench was run once on the new RTL for this review, its workload test with seed 1, and passed. Its sign-off bench check, run separately on the new RTL, passes with all 16 items, coverage and mutants.

9.8 Follow-up: the lookup on one-hot halves
-------------------------------------------

A follow-up to the pulse-code change of section 9.1 is reviewed here by a reviewer who had no part in it. In lvp_pulse_pipe the third stage holds the 6-bit index as two one-hot halves, high_3_q = 1 << index_2_q[5:3] and low_3_q = 1 << index_2_q[2:0], in place of index_3_q. The port code_index of each beam (6 bits) becomes code_select (16 bits, with the high half in bits 15:8 and the low half in bits 7:0), and lvp_tables selects each beam's code with an AND-OR over the two halves in place of a 64:1 multiplexer on the binary index. lvp_beam and solano_lvp only carry the wider port. The intent is that every port of the block behaves as before the follow-up in every cycle. The RTL before and after the follow-up was compared. Besides these four files, one comment in lvp_reset_sync changed (finding 45). All other files are identical.

9.8.1 Analysis of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

code_4_q is the only register that takes the table's code, and code_select is read only by the lookup in lvp_tables. The register read path of PULSE_CODE and the other pipeline stages are unchanged. The table gives the value that code_4_q loads at a clk_core edge in both versions.

=======  ==============================================  ===============================  ===============================
Case     Condition at the edge                           Before the follow-up             After the follow-up
=======  ==============================================  ===============================  ===============================
1        Core reset, from the synchroniser or, in test   0                                0
         mode, from the pin
2        strobe_3_q low, including the edges just after  0                                0
         a reset
3        strobe_3_q high, lost_3_q high                  0                                0
4        strobe_3_q high, lost_3_q low                   Entry index_3_q of the table     Entry 8 h + l, where h and l
                                                                                          are the set bits of high_3_q
                                                                                          and low_3_q
=======  ==============================================  ===============================  ===============================

high_3_q, low_3_q and strobe_3_q are loaded in the same always_ff with the same asynchronous reset. When strobe_3_q is high, the last event of that block was therefore a clock edge outside reset, at which the halves took 8'd1 shifted left by index_2_q[5:3] and by index_2_q[2:0]. In the 8-bit context of the assignment both are one-hot. Before the follow-up, index_3_q took index_2_q at the same edge. With one-hot halves every term of the AND-OR is zero except the one for h = index_2_q[5:3] and l = index_2_q[2:0], whatever the other entries hold, and that term is pulse_code_table[8*(8*h + l) +: 8], the entry for the same index. In case 4 both versions therefore load the same entry. The table reaches code_4_q through a combinational path in both versions, so a table change is seen at the same edge and section 9.2 still applies.

After a reset both halves are zero, and the table's code port gives 0 where it gave entry 0 before the follow-up. strobe_3_q is low then, so code_4_q loads 0 in both versions. In test mode the pipeline is cleared through the same core reset net in both versions, and scan_en reaches neither the pipeline nor the lookup.

In four-state simulation the two forms treat an unknown index differently. The part-select returns an unknown code, while the AND-OR returns 0 in the bit positions that are 0 in every entry. index_1_q loads the head word's bits at every strobe, also for a lost pixel whose FIFO head holds no written word, so the index can carry unknown bits. lost_3_q is then high and code_4_q loads 0 in both versions. It was not shown by analysis that an unknown index never reaches stage 3 with a pixel that is not lost. In simulation it did not (section 9.8.2).

9.8.2 Runs
~~~~~~~~~~

Every bench compares all outputs of both tops four-state just before each rising edge of clk_core and again just before each falling edge, with the stimulus of section 9.4. The following benches were used:

* The comparison bench of section 9.4, unchanged, with the RTL after the follow-up in place of the RTL after the pulse-code change.
* A second bench, written for this follow-up, with the RTL before the follow-up (modules renamed) and after it side by side. Any difference at any output, ldi_code included, counts as a finding. In every cycle and beam the bench also checks that the halves equal the decoded index_3_q of the other top, or are both zero while that index is zero and strobe_3_q is low. It compares the table's code port of both tops whenever strobe_3_q is high and lost_3_q low, and checks each code at a strobe against the table as it read at E + 4.
* Copies of both benches in which the pixel stream offers each beat once (finding 44).

=====  ===============================  ================  ============  ==========  ======================================
Run    Tops                             Stimulus          Seeds         Cycles      Result
=====  ===============================  ================  ============  ==========  ======================================
1      Old RTL, after the follow-up     Section 9.4       1 to 40       40,004,718  No finding. Every result line equals
                                                                                    that of the same seed in section 9.4.
2      Before and after the follow-up   Section 9.4       1 to 40       40,004,718  No difference
3      Before and after the follow-up   Stream corrected  1 to 40       40,006,798  No difference
4      Old RTL, after the follow-up     Stream corrected  1 to 16, 40   17,002,036  One finding, caused by the stimulus
                                                                                    (finding 46)
=====  ===============================  ================  ============  ==========  ======================================

In run 4, ldi_code differed between the tops at 154,898 strobes. 153,449 of them were decided at E - A of -1 or 0, and the other 1,449 at E = C - 3 or C - 2 of a table change by a configuration reset or by scan_en, as in section 9.4. No strobe failed the check against the table at E + 2 or E + 4, and no other output differed. 8,171 line underruns were reached.

The project testbench was run on the RTL after the follow-up with its workload, tables, core_reset and cfg_reset tests, seed 1, and passed. Its four-state bench passed on the RTL before and after the follow-up, with 1,196 checks and no unknown output in each.

The cases reached in runs 2 and 3 are given below. Stage-3 samples are counted per beam and cycle.

==========================================================================  ==========================  ==========================
Case                                                                        Run 2                       Run 3
==========================================================================  ==========================  ==========================
Episodes                                                                    2,822                       2,830
Beats accepted, of which with s_axis_tuser                                  40,539, 40,539              3,229,027, 19,138
Strobes                                                                     21,876,249                  23,127,207
Strobes checked against the table at E + 4, failures in either top          21,876,249, 0               23,127,207, 0
Non-lost strobes, of which at index 0                                       21,849,047, 21,644,870      23,073,579, 7,283,076
Index values reached, fewest non-lost strobes at one value                  64, 707                     64, 71,056
Lost pixels                                                                 27,210                      53,660
Line cuts                                                                   19,373                      24,061
Line underruns (scans blanked)                                              0                           18,780
PULSE_CODE writes accepted, of which aimed at a printing beam's word        981,510, 241,709            978,637, 261,413
Core resets                                                                 7,114                       7,126
Pipeline resets, with a strobe in stage 1, 2 or 3                           28,296, 5,496               28,344, 5,972
Pipeline resets in test_mode                                                5,624                       5,668
First strobes after a pipeline reset, of which not lost                     20,784, 19,897              19,143, 17,971
Configuration resets                                                        1,930                       1,920
test_mode spans, resets inside them, scan_en spans                          4,284, 2,096, 699           4,279, 2,098, 687
Strobes at the pins in test_mode, of which with scan_en high                1,209,146, 3,762            1,314,420, 4,454
Stage-3 samples with the halves equal to the decoded reference index        159,296,628                 159,303,496
Stage-3 samples with both halves zero after a reset                         722,244                     723,696
Stage-3 samples with other halves                                           0                           0
Samples with strobe_3_q high and lost_3_q low, table's code differing       21,853,297, 0               23,078,113, 0
Samples with the code gated off, table's code differing                     701,472                     698,497
Samples with unknown bits in the reference index, with the code not gated   345, 0                      390, 0
Register reads, of which ERROR and count registers                          930,293, 356,556            932,971, 357,938
Output differences between the tops (rising and falling edge samples)       0                           0
==========================================================================  ==========================  ==========================

The table's code port differed only while the code was gated off, after a reset or with a lost or absent strobe, as derived in section 9.8.1.

9.8.3 Wrong variants
~~~~~~~~~~~~~~~~~~~~

To show that the benches find faults in the follow-up, five variants of the RTL after it were run in its place. Each was run in the second bench with the stimulus of section 9.4 and with the corrected stream, and in the bench of section 9.4, for seeds 101 and 102 of 1,000,000 cycles each. The table gives the first cycle with an output difference in the second bench and the first finding in the bench of section 9.4.

==  ============================================  ===============  ===============  ===============  ==================================
#   Variant                                       Second bench,    Second bench,    Bench of         Found by
                                                  section 9.4      stream           section 9.4
                                                  stimulus         corrected
==  ============================================  ===============  ===============  ===============  ==================================
1   low_3_q decoded from index_2_q[5:3]           2,127; 16,688    2,127; 2,214     2,128; 16,689    ldi_code, table check, stage-3
                                                                                                     check, codes outside the window
2   AND-OR takes code_select[16*b + 8 + low]      2,127; 16,688    2,127; 2,214     2,128; 16,689    ldi_code, table check, codes
    for the low half                                                                                 outside the window
3   Halves swapped on code_select                 2,127; 16,688    2,127; 2,214     2,128; 16,689    ldi_code, table check, codes
                                                                                                     outside the window
4   Rows of the AND-OR assigned instead of ORed   2,127; 2,119     2,127; 2,119     2,128; 2,120     ldi_code, table check, codes
    (only row 7 kept)                                                                                outside the window
5   Halves reset to all ones (no port effect      Not found        Not found        Not found        Stage-3 check only, at cycle 3
    expected)
==  ============================================  ===============  ===============  ===============  ==================================

Variants 1 and 2 both select entry 8 h + h and gave equal counts. Variants 1 to 4 were found in every run. With the stimulus of section 9.4, variant 1 changed ldi_code in 3,313 and 5,298 samples of the two seeds, and with the corrected stream in 213,549 and 164,729. Variant 5 changes only values that the gate of code_4_q hides. No output differed in any of its runs, which agrees with section 9.8.1, and only the check of the halves found it.

9.8.4 Findings
~~~~~~~~~~~~~~

The table gives the findings of the follow-up and what was done with them.

====  ===========================================================  ========  ==========================================================  ========================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  ========================================================
44    In the comparison bench of section 9.4 the pixel stream      serious   Sections 9.4 and 9.5 stand for that narrow stimulus only,   runs 3 and 4 above, with the stream corrected: every
      offers the first beat of each page again in every cycle,     (bench)   and section 9.4 says so. The comparison was repeated with   index value reached, 26,951 line underruns, no finding
      since its accept flag is never set. 40,539 beats were                  the stream corrected, against the RTL before the one-hot    on the RTL
      accepted in 40 million cycles, 99.1% of the non-lost                   follow-up and against the old RTL (runs 3 and 4).
      strobes had index 0, and no line underrun could be reached.
45    The comment on the counts' bypass in lvp_reset_sync gives    minor     The figure is sign-off's reading of run 100's strip         Flow and sign-off timing of the routed layouts, section
      0.52 ns of setup missed, where the reviewed version said               (u_regs.discarded_pixels_q[25] at -0.524 ns), which the     3 (strip, setup at ss)
      0.46 ns, and the change was not described.                             specification's section 11.3 also gives.
46    A PULSE_CODE write aimed at a printing beam's word takes     minor     None: the bench is not kept, and the one write it made      run 4 above
      its address from index_1_q, which can hold unknown bits      (bench)   wrote both tops alike.
      after a lost pixel, so one write went out with an unknown
      address.
====  ===========================================================  ========  ==========================================================  ========================================================

9.8.5 Limits of the review
~~~~~~~~~~~~~~~~~~~~~~~~~~

The review covers the RTL only. No equivalence proof was run, and netlists and scan chains were not simulated. The reason given in the new comment, that no select bit fans out over the whole table, was not checked by synthesis or timing analysis. The four always_comb blocks that each drive one byte of the table's code port were not checked with a lint or synthesis tool. It was not shown by analysis that an unknown index cannot reach stage 3 with a pixel that is not lost. The old RTL was compared with the corrected stream for 17 seeds only, and against the RTL after the follow-up rather than the RTL before it. The variants of section 9.5 were not rerun with the corrected stream. Of the project testbench only the workload, tables, core_reset and cfg_reset tests with seed 1 and the four-state bench were run. The limits of section 9.7 on clock periods, shift mode and reset timing apply here as well.
