.. ============================================================================
.. specification.rst : Solano-LVP block specification
.. ============================================================================

=========================
Solano-LVP specification
=========================

1. Design
=========

Solano-LVP is the video path of one color station of a laser printer controller. It stores halftoned lines from the raster pipeline in a ring of eight SRAM banks, corrects each of four laser beams for bow and skew by choosing, pixel by pixel, between two adjacent stored lines, and times each beam's pixels with a facet-locked NCO. It is one flat level, ``solano_lvp``, in sky130hd at 85 MHz, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. Two revisions are built from one netlist: ``base``, and ``strip``, whose outline loses a strip along the south edge. In this grade clk_core runs at 11.764 ns and clk_cfg at 23.528 ns. The function, registers, pins, outline and every latency in cycles are those of release 1.3, which ran at 75 MHz.

Ports, registers and their access rules are in the interface document (Solano-LVP interface). This document gives the behaviour behind them.

1.1 Key figures
---------------

The figures below bind the design.

============================  ==============================================================
Item                          Value
============================  ==============================================================
clk_core                      11.764 ns (85 MHz) at ss_100C_1v60
clk_cfg                       23.528 ns (42.5 MHz), rising edges aligned with clk_core
Scan shift                    40 ns on both clock ports
Pixel                         2 bits, 16 per 32-bit word, up to 5,120 per line
Line store                    12 line slots of 320 words in 8 banks of 512 x 32
Sub-scan offset               0 to 4 lines less 2^-16, dithered on its top 8 fraction bits
Output                        one pixel per beam per cycle, 4 beams
NCO decision to east pin      5 cycles, fixed
Profile segments              SEGMENTS, 16 to 48 (default set after the first synthesis)
Utilization                   42% base, 48% strip
============================  ==============================================================

1.2 Units
---------

The block is divided into the units below, one module per file.

==================  ============================================================  =========
Unit                Function                                                      Clock
==================  ============================================================  =========
lvp_regs            AXI4-Lite slave, control, status, error flags, event counts   both
lvp_tables          configuration tables and their read ports                     both
lvp_line_writer     stream to ring, page and line counts, write bus               clk_core
lvp_bank (x8)       write stage, SRAM, read address and capture registers         clk_core
lvp_read_sched      bank arbitration for the four beams, response tags            clk_core
lvp_read_xbar       8 banks to 4 beams                                            clk_core
lvp_beam (x4)       walker, fetch, prefetch, merge, output FIFO, pixel timer,     clk_core
                    pulse-code pipeline
lvp_sram            SRAM macro wrapper
lvp_clock_gate      sdlclkp clock gate wrapper
lvp_sync            two-flop synchroniser
lvp_reset_sync      reset synchroniser with test bypass
lvp_revision        tie cells of the ID register's metal revision (section 15)
==================  ============================================================  =========

2. Clocks, resets and modes
===========================

clk_core and clk_cfg enter on their own ports. The controller divides clk_cfg by two from the same root and delivers both with rising edges aligned at the pins, so every path between them is timed as synchronous. Both clock trees are built to the same insertion delay.

Each domain has its own reset port, which enters a two-flop reset synchroniser clocked by that domain. Assertion and release both pass the synchroniser, so a domain's reset changes only at a rising edge of its own clock, and the clock must run for a reset to take effect. The port may change at any time. It must stay low for at least two periods of its domain's clock (23.5 ns for rst_core_n, 47.1 ns for rst_cfg_n). In test mode the synchronisers are bypassed and the reset ports drive the registers directly.

The table below gives the reset timing in rising edges of the domain's own clock, counted from edge 1, the first edge at which the port has its new level. An edge inside the first flop's setup or hold window may see either level, so every figure can be one edge later.

=========  ====  =====================================================================
Port       Edge  Effect
=========  ====  =====================================================================
falls      1     the domain still runs normally
falls      2     the synchronised reset falls, and registers with an asynchronous
                 clear take their reset values after this edge
falls      3     registers that drive or are read by the other domain take their reset
                 values
rises      2     the synchronised reset rises, and the domain leaves reset
rises      3     the first edge at which the domain's registers load new values
=========  ====  =====================================================================

A domain is in reset while its synchronised reset is low. Registers read by the other domain or driving it (the configuration registers and tables, the command levels, the page flags, LINES_WRITTEN, LINE_ACTIVE, the facet counters, the error flags and the event counts) are reset synchronously through their data inputs, with their clock gates open during reset. Every other register is cleared asynchronously by the synchronised reset, which itself changes only at a clock edge. A reset of one domain is therefore seen by the other as an ordinary synchronous change on timed paths, and no register of the running domain can be caught by an asynchronous clear.

A reset of the core domain alone clears the line writer, the page state, every beam (walker, prefetch, FIFO, pixel timer and facet counter), the error flags and the event counts. s_axis_tready is low during it, and the beams drive no strobe. The configuration registers and tables keep their values, so the block resumes with the next page, whose first beat must carry s_axis_tuser. An access to a core register answers SLVERR when it is accepted at a clk_cfg edge at which the synchronised core reset is low, which is from clk_core edge 3 after rst_core_n falls up to and including clk_core edge 2 after it rises. A read, which is decoded in the cycle after its accept, also answers SLVERR when accepted at edge 1 or 2 after rst_core_n falls. A beat accepted at clk_core edge 1 or 2 after rst_core_n falls is lost with its page.

A reset of the configuration domain alone clears every configuration register and table to its reset value. A register transaction whose response has not been taken by clk_cfg edge 2 after rst_cfg_n falls ends without a response, and a configuration register written before that edge is still reset. CTRL.RUN returns to 0, so the writer takes no further beat and no beam starts a new scan. A line being printed ends normally with the tables as they now read. The core state, the open page and the counts are kept, and the page continues once RUN is set again.

Commands from the configuration domain into the core domain are levels that stay valid for a whole clk_cfg cycle (RUN, a FACET_COUNT write, an ERROR clear), so a reset of either domain can neither create nor lose a command. RUN is a setting, which the core reads at every edge. A FACET_COUNT write or an ERROR clear takes effect once, at the first clk_core edge of its cycle (Solano-LVP interface, section 4), because a second application would undo an event or a facet step of that edge. Events are counted in the core domain, and the configuration domain reads the counts as a synchronous bus, so no event is merged or lost.

beam_detect passes a two-flop synchroniser per beam.

There are two modes. In ``func`` scan_en and test_mode are 0. In ``shift`` both are 1 and both clocks run at 40 ns. Clock gates are sky130_fd_sc_hd__sdlclkp cells with their test enable on scan_en. There are 16 scan chains, each of one clock domain, and none ends on a synchroniser's first stage.

3. Line store and pages
=======================

3.1 Ring
--------

A line of up to 5,120 pixels is at most 320 words. Word w of a line in slot s goes to bank w mod 8 at address 40s + floor(w / 8). Line i of a page is stored in slot i mod 12. Port 0 of each SRAM only writes and port 1 only reads.

3.2 Pages
---------

A beat with s_axis_tuser opens a page when no page is open. The page's line count P and words per line W = LINE_PIXELS / 16 are latched then. The writer keeps a flag, set a cycle ahead, that the next word stored ends its line. Every beat after the page's opening beat takes its line end, drop, fill and s_axis_tready decisions from that flag rather than from a comparison with W, and the opening beat takes them from LINE_PIXELS. The page is open from then until its last scan has ended in every beam (STATUS.PAGE_OPEN).

A line is complete once all W words are in its slot, counting white fill. Lines complete in order, and STATUS.LINES_WRITTEN counts them. The page starts printing at the first accepted beam-detect edge of beam 0 at which CTRL.RUN is 1 and lines 0 to min(7, P - 1) are complete, which is the edge where beam 0 starts its scan 0. Until then every beam's scans are idle, so an earlier edge of any beam starts no scan, counts nothing and loses no line. An edge of another beam in the cycle that starts the page starts that beam's scan 0 too. In each facet the edges of beams 1 to 3 must come in the cycle of beam 0's edge or after it.

A beat with s_axis_tuser that arrives while a page is open belongs to the next page. The writer holds it and takes no further beat until the open page has ended, and the held beat then opens the next page. Lines of the two pages therefore never share the ring. If the beat comes before the last word of the page's last line, its stream ends there and ERROR.STREAM_TUSER is set. A line in progress, the last one too, is completed with white, and P becomes the number of lines started, so that the page's last scan and the white lines past it follow the new P.

When the page ends while a line is still being written, as after blanked scans, that line is dropped and its remaining beats count as STREAM_NOPAGE. Each dropped beat of the long and no-page cases raises its event once.

3.3 Scans
---------

Once the page prints, each accepted beam-detect edge or timeout of beam b starts the beam's next scan. Scan k of beam b prints page line 4k + b and reads lines 4k + b to 4k + b + 4. The page has K = ceil(P / 4) scans. A beam that has ended K scans idles until the page ends. A beam can have ended more than K scans when P was reduced (section 3.2), and it idles too.

Whether scan k prints is decided once for all four beams. The first beam to start scan k, by an edge or a timeout, checks that lines 4k to min(4k + 7, P - 1) are complete. If they are, scan k prints in every beam. Otherwise every beam blanks it, even when the lines complete before another beam's edge. Beams that start scan k in the same cycle decide alike. A line counts as complete for a decision at E2 when its last word, white fill included, has reached its SRAM at E2 or earlier, where E2 of a timeout is the edge BD_MAX cycles after the last accepted edge or timeout. Each beam that blanks a scan counts it in LINE_UNDERRUNS[b] and sets ERROR.LINE_UNDERRUN[b]. A blanked scan issues no strobes and its lines are not printed, so the scans that follow print their own lines and the image keeps its place against the other color stations. A timeout while the page prints also ends a scan with no strobes. A timeout counts no underrun and sets no LINE_UNDERRUN, also when its scan is blanked. Page lines at or past P read as white and are never fetched.

Only the decisions of scans e and e + 1 are kept, where e is the least number of scans ended by a beam (a beam that has ended the page counts as K). The first start of a scan is always at e or later. Until the page is all written, the slot rule (section 3.4) lets no line past 4e + 11 be complete, so a scan from e + 2 on prints only if it was first started after the page became all written.

A scan ends when its last strobe is issued, when the next accepted edge or a timeout cuts it, or at once when it is blanked or timed out. A scan whose printed line is P or more prints N white pixels.

3.4 Slot release
----------------

When every beam has ended scan k, the slots of lines 4k to 4k + 3 are free. So the writer may start line i (i at least 12) once every beam has ended scan floor(i / 4) - 3. The writer holds s_axis_tready low while the next line's slot is in use. A blanked scan frees its slots like a printed one, and lines later written to them are not read. The page ends up to 8 clk_core edges after every beam has ended K or more scans, and every slot is then free. A register access or a beat that meets the page end in that time finds the page open or ended. Either way a beat without s_axis_tuser is not printed, and a beat with it opens the next page.

4. Correction
=============

4.1 Profile
-----------

The profile gives the sub-scan offset of each column c = 0 to N - 1 of a line, N = LINE_PIXELS. Entry k holds a start column col_k, a start offset off_k and a slope s_k. The offset prof(c) is computed column by column:

- At column 0, prof(0) = off_0, and the active slope is s_0. The next entry is 1.
- At column c > 0, if the next entry k is below SEGMENTS and col_k = c, then prof(c) = off_k, the active slope becomes s_k and the next entry is k + 1.
- Otherwise prof(c) = sat22(prof(c - 1) + slope), where sat22 limits a value to -2^21 to 2^21 - 1.

Entry 0 takes effect at column 0, and its start column is not used. An entry whose start column is not above the column at which the previous entry took effect is never reached, and nor is any entry after it.

4.2 Beam offset
---------------

For beam b, the 23-bit sum o(c) = prof(c) + BEAM_CONSTANT[b] is saturated to 0 to 2^18 - 1 (0 to 4 lines less one LSB). A column where the sum is saturated sets ERROR.CLIP[b]. The line part is n(c) = o(c)[17:16] and the fraction is f(c) = o(c)[15:8].

4.3 Dither and pixel value
--------------------------

Beam b in scan k prints output line l = 4k + b. With T the threshold matrix, the pixel at column c is taken from page line l + n(c) + d(c), where d(c) = 1 if f(c) > T[l mod 16][c mod 16] and 0 otherwise. If that page line is P or more, the pixel is white (0). Otherwise it is pixel c of that line as written: bits 2(c mod 16) + 1 : 2(c mod 16) of word floor(c / 16).

5. Fetch path
=============

5.1 Walker
----------

Each beam's walker starts at the beginning of a printed scan and runs ahead of the pixel timer. It evaluates two columns per cycle, or one where a new segment starts at the second column. It copies the beam's threshold row at the start of the scan and keeps the next profile entry read ahead from the shared profile port. For each word column j (columns 16j to 16j + 15) it produces a record of the 16 line selects r(c) = n(c) + d(c), in the range 0 to 4, and the lowest and highest select.

5.2 Requests and scheduling
---------------------------

For each record the beam requests, one per cycle, the words of lines l + r for r from the lowest to the highest select, skipping lines at or past P, whose words are white. A request names a bank (j mod 8) and an address (40 x slot + floor(j / 8)).

lvp_read_sched grants each bank one read per cycle. Among the beams asking for one bank it picks in round-robin order, and it serves every other beam asking for the same address with the same read. A beam presents one request at a time and may present its next in the cycle after a grant.

The read pipeline is: grant (cycle t), address register next to the bank (edge t + 1), SRAM access (edge t + 2, data after the falling edge), capture register next to dout1 (edge t + 3), crossbar, and the beam's prefetch buffer (edge t + 4). Each response carries the tag of its request, which names the record slot and the select.

5.3 Prefetch and merge
----------------------

The prefetch buffer holds the records of the next 4 word columns, with a word for each select 0 to 4. The merge takes the oldest record once all of its words are present, builds the corrected 16-pixel word in one cycle and pushes it into the output FIFO of 4 words. So the fetch side can deliver up to 16 pixels a cycle, well above the 2 pixels a cycle that the walker gives, and the FIFO refills after a bank conflict.

The sustained rate holds with the four beams at the same column and a slope of 1/64, because a word column then needs at most 12 reads of one bank within the 16 cycles that the beams take to print it. The reference model (model/) sizes the lookahead and the FIFO and shows no underrun at that slope.

A line cut or a scan end flushes the beam's fetch path. Responses of the old scan that are still in flight are dropped.

6. Pixel timer and output
=========================

6.1 Beam-detect
---------------

The synchronised beam_detect of beam b is watched for rising edges. An interval counter counts cycles since the last accepted edge or timeout. An edge is accepted when the counter has reached the lower limit, or when no edge has yet been accepted since reset. An earlier edge is ignored and sets ERROR.BD_EARLY[b]. When the counter is at or above BD_MAX with no accepted edge, and an edge has been accepted before, a timeout occurs: ERROR.BD_TIMEOUT[b] is set and the counter restarts.

The lower limit is BD_MIN less, for each timeout since the last accepted edge, the difference BD_MAX - BD_MIN as it stood at that timeout, and never less than 0. Where BD_MAX is not above BD_MIN, the difference counts as 0. After m timeouts in a row an edge is therefore accepted from (m + 1) x BD_MIN to (m + 1) x BD_MAX cycles after the last accepted edge, until the lower limit reaches 0, and a missed edge costs one line. For example, with facets 6,000 cycles apart, BD_MIN at 5,950 and BD_MAX at 6,100, a missed edge gives a timeout 6,100 cycles after the last accepted edge, and the next edge, 5,900 cycles after the timeout, meets a lower limit of 5,800 and is accepted. Where BD_MAX is below BD_MIN, the counter never reaches the lower limit, so every edge after the first is early and a timeout occurs every BD_MAX cycles.

At each accepted edge and each timeout the facet counter advances by one, modulo CTRL.FACETS + 1. A counter above FACETS returns to 0 at its next step. The line that the edge starts uses the facet entry of the counter's value before the advance. A write of FACET_COUNT[b] sets the counter, and so the facet of the next line.

6.2 NCO
-------

The line's start delay is D = max(8, FACET[f].start_delay + BEAM_START_DELAY[b]). The timer copies both terms at every clk_core edge. In the cycle after the accepted edge that starts a printed scan it adds the copies taken at that edge and loads its counter from the sum, so the facet table's read and the adder lie in different cycles, and that cycle counts as part of D. If beam_detect[b] is first sampled high at rising edge E0, the synchronised edge is seen in the cycle that ends at E2, and the NCO takes its first accumulation at rising edge E(3 + D). It keeps a 24-bit accumulator, cleared at the accepted edge, and a registered increment

  inc = min(2^24, max(0, NCO_INCREMENT + FACET[f].trim + LINEARITY[z]))

where z = min(31, floor(s / ZONE_PIXELS)) and s is the number of strobes issued in the line before the cycle. FACET[f].trim is taken at every accepted edge and holds for the line that the edge starts. At each running edge a = acc + inc is formed. If a is 2^24 or more, the edge is an NCO decision with a strobe, acc becomes a - 2^24 and the strobe's phase is bits 23:19 of that new value. Otherwise acc becomes a. A new zone's increment is used from the edge after the strobe that ends the previous zone. After N strobes the NCO stops until the next edge. A start delay of at least 64 cycles (D of 8 is the least that the timer takes) lets the fetch path fill before the first strobe.

6.3 Pulse codes
---------------

Strobe c of a line, counted from 0, takes pixel p(c) from the output FIFO, with its left neighbour p(c - 1) and its right neighbour p(c + 1), read from the FIFO without being taken. Both neighbours are white at the ends of the line. The index {p(c - 1), p(c), p(c + 1)} (left in bits 5:4) selects the 8-bit code in PULSE_CODE. If p(c) or p(c + 1) has not yet reached the FIFO, the strobe's code is 0, the pixel is lost, UNDERRUN_PIXELS[b] counts one and ERROR.UNDERRUN[b] is set. The next strobe's left neighbour is then either white or the lost pixel, and its code is not defined further.

A loss moves no other pixel. Strobe c + 1 takes p(c + 1) all the same, and a pixel that reaches the FIFO after its strobe is never printed. The FIFO is emptied at the start of each printed scan, so no pixel of one line is printed in another.

A strobe decided at rising edge E is driven from the register next to the east pins at E + 4 and seen at E + 5, so the latency from NCO decision to pin is 5 cycles. The index travels through the first three stages, held in the third as two one-hot halves (bits 5:3 and 2:0), and the code is looked up in the fourth, beside the table and the east pins, by an AND-OR over the halves. A PULSE_CODE write accepted at clk_cfg edge A (Solano-LVP interface, section 4) is committed at edge A + 2, and the code of a strobe decided at E is read at E + 4, so strobes decided at A - 1 or later carry the new code and strobes decided at A - 2 or earlier the old one. A configuration reset clears the table in the same way, from the strobe decided three clk_core edges before the clk_cfg edge that clears it. Up to release 1.3-85 the code was read at E + 2, and a write took effect from the strobe decided at A + 1. With an increment of 1.0 the first strobe of a line is therefore seen at E(8 + D). The strobe is copied into each stage, so no single net fans out over the beam.

6.4 Line cut
------------

An accepted edge or a timeout that comes before the line's last strobe ends the line. A strobe decided at the same edge still stands. The pixels not yet strobed are discarded and added to DISCARDED_PIXELS[b], and ERROR.LINE_CUT[b] is set. The edge then starts the beam's next scan. With CTRL.RUN at 0 an accepted edge still cuts a line but starts no scan.

7. Tables
=========

Tables are clk_cfg registers written over AXI4-Lite, with one clock gate for each 32-bit word in place of enable multiplexers. The core reads them through the ports below. Each shared port serves one beam per clk_core cycle in round-robin order and answers in the next cycle.

================  ===========  =====================  ========================================
Table             Entries      Bits                   Read port
================  ===========  =====================  ========================================
Threshold         16 x 16      8                      one shared row port, a row at line start
Profile           SEGMENTS     13 + 22 + 16           one shared port, next entry ahead
Beam constant     4            22                     direct
Beam start delay  4            16                     direct
Linearity         32           16                     one shared port, next zone ahead
Facet             8            16 + 24                one port per beam, at each edge
Pulse code        64           8                      one port per beam, every cycle
================  ===========  =====================  ========================================

8. Timing budgets
=================

Budgets count from the mean clock arrival at the registers, with 0.4 ns of setup uncertainty and 5% OCV at ss_100C_1v60. The delays outside the block are absolute: 6.0 ns on the west ports, 7.3 ns on the east ports and 10.7 ns on the north ports. The raster pipeline, the laser driver interface and the interconnect do not get faster with this block's clock, so the whole of the shorter period is taken from the time inside the block. Releases 1.0 to 1.3 used periods of 13.333 and 26.666 ns.

The table below gives each budget at 85 MHz and the data delay that it leaves. Because a port budget counts from the mean arrival, the 5% derates act on the whole insertion of the register's clock path (5.3 ns at ss in release 1.3, run 75) and take about 0.57 ns. A path into a register also loses that register's setup, about 0.33 ns at ss. A path to an output does not, since the output delay stands for the neighbour's setup.

======================================  ====================================  ================================
Path                                    Budget                                Data delay left
======================================  ====================================  ================================
West input to first register            11.764 - 6.0 - 0.4 = 5.36 ns          5.36 - 0.57 - 0.33 = 4.46 ns
Last register to east output            11.764 - 7.3 - 0.4 = 4.06 ns          4.06 - 0.57 = 3.5 ns
North port to or from a register        23.528 - 10.7 - 0.4 = 12.43 ns        12.43 - 0.57 - 0.33 = 11.5 ns
SRAM dout1 to capture register          5.88 - 0.4 ns less the read delay     about 4.7 ns (estimate)
                                        and setup
Capture register to prefetch buffer     one cycle
NCO accumulate and carry                one cycle
======================================  ====================================  ================================

The SRAM drives dout1 after the falling edge of clk1 (section 5.2), so the capture register has half a cycle, 5.88 ns. The kit has a typical Liberty view of the SRAM only (sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C). Its clk1 to dout1 arc is the same for every clock slew and grows with the load: 0.383, 0.412 and 0.529 ns at 1.7, 6.9 and 27.6 fF. A dout1 bit drives one capture register (D pin 1.5 fF) over a short wire, so the 6.9 fF point is taken, 0.412 ns, or 0.453 ns with the 10% derate that the constraints put on the SRAM. This leaves 5.88 - 0.453 - 0.4 - 0.33 = 4.70 ns for the wire and for the derates on the clock paths that the SRAM and the register do not share. The figure is an estimate, since the typical view stands in for the SRAM at every corner.

8.1 Routed timing and its margins
---------------------------------

Every stage of the flow that times routed wires reads parasitics extracted as sign-off extracts them: each corner with the kit's OpenRCX rules of that corner (max RC at ss_100C_1v60, nominal at tt_025C_1v80, min RC at ff_n40C_1v95) and with the kit's resistance of each contact and via (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), by the open timer's extractor on the layout written as DEF, each scene reading its own corner's file. The test-net and ECO stages, the clock and reset reports and the hand-off views all take them. On run 100's layouts these readings stood within 0.016 ns of sign-off at each of the 80 worst setup and hold ends of both revisions, where the flow kit's nominal rules had read the base's worst setup path 0.448 ns better than sign-off (Flow and sign-off timing of the routed layouts, sections 2 and 3). The route stage's global-route estimates scale the kit's layer values of each corner by that corner's rules over the nominal ones (resistance 1.33 to 1.36 times at ss and 0.74 to 0.76 times at ff, capacitance 1.01 to 1.12 and 0.86 to 0.95 times by layer). The placement and tree stages keep the nominal values, since the tree builder made slower trees from the scaled ones (run 104).

The ECO stage's repair rounds extract inside the layout tool, which takes one set of rules for every corner. They take the ss rules, and on run 100's layouts their reading stood from 0.196 ns better to 0.139 ns worse than sign-off's at the 20 worst setup ends of each revision, and up to 0.062 ns better at the worst hold ends at ff. The margins follow from that.

=========================================  =========  ======================================================
Margin                                     Value      Derivation
=========================================  =========  ======================================================
Setup aim of the repair rounds             0.40 ns    the setup aim of 0.25 ns at sign-off, less the rounds'
                                                      mean gap of 0.11 ns on the worst ends, with 0.26 ns
                                                      for the 0.196 ns they can read too well
Hold aim of the routed repair              0.12 ns    the 0.062 ns that the rounds read hold too well, and
                                                      0.05 ns kept above the sign-off bar
Closing round, setup and hold              0.27 ns,   sign-off's aim of 0.25 ns and its bar of 0, with
                                           0.02 ns    0.02 ns for the 0.016 ns of residual gap
Clock-pin slew aim of the routed trees     0.22 ns,   sign-off's 150 ps at tt; one leaf read 0.281 ns at ss
at ss, and of their routed splits          0.20 ns    here and 171 ps at tt, and after two splits under
                                                      0.22 ns here and 152.6 ps at tt (runs 110 and 112)
Slew limit of the repairs                  0.64 ns    the constraints' 0.75 ns less the 14% by which the
                                                      nominal extraction read routed nets faster than
                                                      sign-off's in runs 37 and 47, not measured again
                                                      with the ss rules
=========================================  =========  ======================================================

After its rounds the ECO stage reads each corner's own parasitics, and where an end stands under the closing targets it repairs setup and then hold once more on them and routes the touched nets again (the closing round). After the closing round the test controls' trees are rebuilt with their case analysis lifted, read again on the routed parasitics, and repaired once more where a pin stands over the constraints' 0.75 ns.

9. Floorplan
============

9.1 Outline
-----------

The outline is derived from the synthesized netlist at SEGMENTS = 16. Utilization is the area of the placed standard cells (taps included, fill excluded) over the core area less the macro area, measured after global placement, before the placer's timing and electrical repair. Taps take about 1.6% of the free area, so for 42% the free area is the placed cell area less taps over 0.404. Placement adds buffers for slew, load and fanout. Run 31 placed 737,590 um2 of cells (taps left out, repair included) from a scan netlist of 640,151 um2, a growth of 1.152, so the free area is taken as the scan netlist's cell area x 1.152 / 0.404, and the core as that plus the 2,276,300 um2 of the eight macros. The core height is a whole number of rows and the core width a whole number of sites. The die is 1.5 times as wide as it is tall, with the core 5.52 um inside it in x and 5.44 um in y.

The outline first froze with the RTL (commit bdd5dae) at 2509.30 x 1672.80 um. The RTL changes of the second plan review then shrank the scan netlist, and the floorplan check of run 27 measured 40.95% at that outline, under the band of 42 +- 1. On that report the outline was derived again from the netlist of commit b52baa7 and frozen at the figures below (commit e2e8a44, run 33).

======================  ======================
Figure                  Value
======================  ======================
Die                     2496.88 x 1664.64 um
Core                    2485.84 x 1653.76 um
Scan netlist cell area  642,222 um2
Placement growth        1.152
Strip depth D           92.48 um
======================  ======================

D is the base's free area (1,834,675 um2) over 8, divided by the core width and rounded up to a whole number of row pairs (17 pairs of 5.44 um), so that rails and tracks stay in place. D is fixed with this outline, and the band decompressor's strip is 92.48 um deep. The ``strip`` revision takes the same die less D at the south edge, 2496.88 x 1572.16 um, and keeps the base's coordinates: its die spans y = 92.48 to 1664.64 um. In the chip its lower-left corner lies 92.48 um higher than the base's, so that the kept pins meet. The die's width over its height is 1.49995, the nearest to 1.5 on the site and row grids. The floorplan check holds utilization to 42 +- 1% in the base and 48 +- 1% in the strip. The point of tolerance covers the spread of the placer's repair buffers between placements, which moved the growth by up to 2% of the cell area (1.167 planned against 1.146 measured at SEGMENTS = 32), about 0.8 points.

9.2 SRAM stack
--------------

The eight SRAMs (683.1 by 416.54 um) stand in three rows of three, and the centre slot of the middle row is the logic hub. The stack is fixed from the north edge. In the base each row's top edge lies 0.8 um above a multiple of 6.9 um, the router's grid step, so that the router reaches the read data pins. The margins and channels are given below, from north to south.

======================  ============  ============  ==========================================================
Space                   Base (um)     Strip (um)    Rule
======================  ============  ============  ==========================================================
North margin            30.00         34.12         33 um, to the nearest top edge on the router's grid
North row                                           banks in MX
CH2                     114.76        114.76        60 um plus half the height the outline leaves spare
Middle row                                          west bank MX, east bank R0, hub between them
CH1                     128.56        128.56        75 um plus the other half
South row                                           banks in R0
South margin            130.82        34.22         what the core height leaves, at least D plus 33 um in the base
======================  ============  ============  ==========================================================

The router's grid starts at the die's south edge, which the ``strip`` revision raises by D. Since 92.48 um is not a multiple of 6.9 um, the strip's rows move down together by 4.12 um, less than one grid step, and every top edge again lies 0.8 um above a line of the strip's own grid. The strip's north margin grows and its south margin shrinks by the same amount.

The three columns are 50.6 um apart, and the centre column is mirrored (MY) so that like control edges face each other. The west strip is 110.4 um wide and holds the line writer. The east strip takes the rest of the core width (224.94 um) and holds lvp_regs, the output registers and the beam-detect synchronisers. The pulse-code table and its four lookups stand near the east pins, since each beam's code is looked up in the stage before its pin register, and each beam's pixel window stands beside its output FIFO, so the index crosses the die in the three stages between them. Looked up in the second stage, on a binary index that fanned out over the whole table, the lookup spanned the die in one cycle and the select nets crowded the east channels (run 105). Soft placement blockages 101.2 um wide cover CH1 and CH2 where each column channel meets them, because the placer otherwise fills these mouths, through which every wire between the hub and the side banks passes. East of the hub, CH1 and CH2 carry the east banks' read data and every wire between the hub and the east strip, and global placement holds them to 40% density. The strip's south margin, which carries the south row's write bus past their write pins, is kept free of cells.

9.3 Pins
--------

West and east pins are centred on the base's middle row (889.63 um above the base die's south edge), east pins grouped by beam, and neither moves with the strip's rows. North pins stand over the east strip, so the AXI4-Lite bus never runs in the north margin. South pins are the scan ports only. No west or east pin lies within 150 um of the south edge, so every north, west and east pin keeps its coordinates in the ``strip`` revision. Signals use met1 to met4.

10. Power
=========

The grid uses met1 rails, met4 straps where no macro is, and met5 straps across the whole block, which meet the SRAMs' met4 vccd1 and vssd1 pins. The controller feeds the block at the ends of the met5 straps on the west and east edges, and only those points are given to sign-off as sources. The static drop limit is 3% of the supply per rail, with 6.8 mW for each SRAM while it reads (6 mW at 75 MHz, scaled to 85 MHz). Power at the workload must not exceed 170 mW in either revision. Release 1.3's base measured 143.1 mW at 75 MHz (run 75), and the limit is that figure scaled to 85 MHz with 5% added.

The table below gives the straps.

=======  ======  ==========  =============================================================================
Layer    Width   Pitch       Placement
=======  ======  ==========  =============================================================================
met1     0.48    2.72        rails along the rows
met4     1.60    104.88      VDD and VSS pairs 3 um apart, one pair at the centre of each column channel
met5     3.20    27.20       counted from the north edge, the highest VSS strap 16.32 um under the core top
=======  ======  ==========  =============================================================================

The met4 pitch follows from the routing, which is short of tracks, and not from the supply. At a pitch of 27.14 um the drop was 0.21% (sign-off run 27) and the largest current through one met1 to met4 via stack 0.044 mA. A pitch of 733.7 / 7 um (the SRAM column pitch over seven, on the met4 track grid) puts one pair in each column channel, whose row segments no other strap reaches. The rails and via stacks then carry 3.9 times that current, 0.17 mA, and the last pair before the core's east edge, which feeds 146 um of rail, 0.24 mA. The via1 array under a strap has five cuts (1.45 mA) and the via2 and via3 arrays four (1.92 mA). The rails' share of the drop, which grows with the square of the pitch, rises to a few millivolts.

The met5 straps are counted from the north edge, which both revisions share, so every strap of the strip lies where the base has one. Straps whose shape reaches below D (the lowest VSS strap is centred exactly on it) reach the base's west and east edges but carry no pin, like the signal pins there, so both revisions have the same feed points: 116 on VDD and 114 on VSS, at the same coordinates. The floorplan check compares them.

11. Clock and reset distribution
================================

11.1 Clock trees
----------------

clk_core and clk_cfg enter at the north edge over the east strip (x = 2,328 um), about 1.1 mm from the hub. Each tree runs a trunk of clkbuf_16 from its pin to the middle of the die and branches from there to leaf buffers of clkbuf_4, clkbuf_8 or clkbuf_16. The leaves are sized by the tree builder's slew aim, 163 ps at ss, so that every clock pin keeps within the 150 ps limit at tt after routing. Clock gates whose registers spread over more than 450 um get a copy for each group of them (349 copies of 479 gates in release 1.0), so that every gated net stays short. The SRAMs' clk0 and clk1 pins are sinks of the clk_core tree like the registers. The trees are built without regard to the data paths. The plan for the trees is given below, against release 1.0.

==============================  =====================  =====================
Figure                          Release 1.0            Plan
==============================  =====================  =====================
Leaf size                       slew aim               slew aim
Cells from pin to sink          13 (clk_core)          14 at most
Clock pin slew at tt            114 and 139 ps         150 ps at most
Skew within a tree              0.15 ns target         0.15 ns target, each
                                at the tree stage      stage
Mean insertions apart           0.05 ns at the tree    0.05 ns at the tree
                                stage and at the ECO   stage, global route and
                                                       the ECO
Delay cells at a clock pin      2 to 4 per clock       as few as the balance
                                                       needs at each stage
Port registers from the mean    not held               0.05 ns at the tree
                                                       stage
==============================  =====================  =====================

Larger leaves would make the trees shallower and faster. Leaves of up to 64 sinks gave clk_core 8 to 11 levels and 4.2 ns of insertion at the tree stage, against 13 levels and 5.5 ns, but left most clock pins over the slew limit at tt (245 ps in sign-off). Every setting that held the leaves within the limit gave 5.5 to 5.9 ns again, so the insertion delay is bound by the slew limit and the trunk from the north pin, and is not planned lower.

Routed wires make the trees slower and spread them, since the trunks go round the SRAMs. Each tree is therefore evened out again on global-route parasitics and after detailed routing, and the two mean insertions are brought together at each stage by delay cells between the earlier clock's pin and its root, before hold is repaired. Since the clocks share no clock path, the 5% derates act on the whole insertion of a path between them, so a lower insertion needs less hold delay.

The registers behind the west inputs and in front of the east outputs count their budgets from the mean arrival (section 8). After the trees are built, a group of them on one leaf that is earlier than the mean by over 0.05 ns gets a buffer of its own in front of its clock pins.

At the 85 MHz grade the trees are still the tree builder's, with the settings above. On the grade's netlist and placement it built clk_core in 10 levels in the base, with 3.89 ns of mean insertion at the tree stage and 4.04 ns after routing (release build, run 85), against 17 levels and 6.56 ns on the first placement of the grade. A planned distribution was tried: each clock's sinks grouped by place into taps, a clkbuf_16 at each group's centre and a trunk of clkbuf_16 nodes from the pin. Its trunk reached the taps at 3.5 to 4.6 ns, but the trees below the taps differed by up to 1 ns, and padding the taps to the latest gave 6.3 to 6.6 ns with more hold repair than the tree builder's own tree, so it is not used (run record of release 1.3-85, section 4).

The farthest register stands about 4.0 mm from the pins along the axes (2,328 um to the west edge and 1,664 um to the south edge), and a clkbuf_16 stage carries 450 to 600 um of wire in 0.45 to 0.6 ns at ss, so no tree reaches every register in under about 3.7 ns at ss. For the grade's second layout, trees built wholly or partly by script were compared with the tree builder's on the grade's placements at the tree stage and at global route (Planned upper levels of the clocks, sections 5 and 6). The fully planned tree, a trunk from the pins to the middle slot, three levels of nodes of fanout 4 and leaves of at most 12 sinks within 60 um, reached the registers 0.6 ns earlier than the tree builder's at global route in the base, but spread over 1.7 ns, and a balance by cell sizes can only slow its early branches to the latest. Leaves grouped by unit with the tree builder above them gave trees of 9 to 18 levels. No distribution was both earlier and no wider than the tree builder's whole tree at global route in both revisions, so the tree builder's trees stay, and the aims of a distribution planned from the data flow are open (signoff/pending).

11.2 Hold repair
----------------

Hold is repaired once on global-route parasitics, after the trees are evened out and their mean insertions brought together, and again after routing only at ends under 0.12 ns at ff. The tree stage repairs no hold, so that no end is padded on two different estimates.

On global-route parasitics each end under the 0.10 ns margin gets one delay cell whose fast delay covers its need (the margin less its slack). The cell goes on the end's worst hold path, walking back from the end, at the first input pin whose setup slack covers the cell's slow delay with 0.5 ns to spare, so that it delays only the short branch where the long paths into the end can pay for it. A pin takes one cell a pass, and a second pass covers the ends that the first left under the margin. Ends with no such pin are left to the routed repair. The cells are the kit's (sky130_fd_sc_hd) below, with their delays at 5 fF and the corners' input slews (0.05 ns at ff, 0.15 ns at ss).

==========================  ==========  ==========
Cell                        ff (ns)     ss (ns)
==========================  ==========  ==========
buf_1                       0.069       0.213
clkdlybuf4s15_1             0.129       0.385
clkdlybuf4s25_1             0.175       0.522
clkdlybuf4s50_1             0.328       0.854
dlygate4sd3_1               0.388       1.105
==========================  ==========  ==========

The 0.5 ns guard is the setup slack that routing took from a padded path in release 1.1: a cell at u_writer.line_words_q's D pin (1.2 ns at ss) left the long path from s_axis_tuser 0.14 ns after routing. The routed repair's margin of 0.12 ns is derived in section 8.1.

Up to release 1.3-85 hold was repaired at the tree stage and twice at global route by chains of small cells at each end under the margin, which left 1,601 cells in the base and 1,472 in the strip against 170 and 254 ends that needed hold delay (Hold need, the strip's clock tree and its route at release 1.3-85, sections 2 and 3).

11.3 Reset trees
----------------

Each synchronised reset (the outputs of the two test-bypass muxes behind the reset synchronisers) is distributed by a tree built from the global placement and kept from repair at every level. Global placement's own buffers on the reset nets are taken out, and loads that took an inverted reset are moved to one inverter beside the mux. Each of the resulting nets gets the three levels given below, leaf level first. A level groups its loads by halving them at the median of the longer side until a group holds no more than the count within the span (half perimeter), and a buffer is placed at each group's centre.

=====  =====  =========  ==============
Level  Loads  Span (um)  Cell
=====  =====  =========  ==============
0      16     200        buf_8
1      4      350        buf_16
2      4      500        buf_16
=====  =====  =========  ==============

The other loads of a reset net are synchronous clears of registers that the other domain reads (section 2), a data path of one cycle. They move to a net of their own, fed by a buf_8 that is placed beside the mux and left to repair with that net. The tree then takes the buf_8's input as one of its leaf loads, so the clears still come after the trunk, and only their own net is left to repair. Through the trunk and the leaf buffers the clear of the strip's facet counters took 9.5 ns at ss and missed setup by 0.33 ns (run 105), and +0.618 ns of slack remains on it in run 110. A trunk then feeds the level-2 buffers from the mux. A mux that the second synchroniser stage drives directly (that of the core reset) is placed beside it after global placement. The trunk is a binary tree of buf_16 nodes: the root stands at the centre of all level-2 buffers, near the middle of the die, and each node stands at the centre of the buffers below it and feeds the two halves, split at the median of the longer side. Each wire of the trunk, from the mux to the root included, runs along an L (across, then up or down, or the reverse, whichever is shorter), and where it would cross an SRAM it goes round it along the channel on the nearer side. A buf_12 repeater stands at equal steps of at most 300 um along that way, and a node that would fall on an SRAM moves 3 um outside it before its wires are planned.

Every buffer, repeater and net of the tree and the trunk is kept from repair (dont_touch), since repair otherwise strings the long upper nets and scattered leaves into chains. Legalisation moves registers that global placement left over the SRAMs to either edge, so after it a leaf whose loads spread beyond its span is grouped again from where they stand, with a buffer of its own for each further group on the same parent, and a trunk wire whose ends stand over 1.5 steps apart gets one more repeater halfway. At global route a kept net that still spreads over twice its level's span, or a trunk wire still over 1.5 steps long, is left to repair.

The configuration side reads the core reset's state (the SLVERR of core registers and RESET_STATUS) from a second test-bypass cell of its own beside the core reset synchroniser, a sky130_fd_sc_hd__mux2_1 named u_core_reset_sync.g_status.u_status_bypass. It takes the same second stage, reset port and test_mode as the first mux and so carries the same signal, but it drives only the read logic of lvp_regs and is no part of the tree. That path therefore starts beside the synchroniser and does not pass the core reset's trunk. The cell is instantiated in the RTL and kept by synthesis, which would otherwise merge it with the first mux.

The register block's core-domain error flags and event counts (ERROR, UNDERRUN_PIXELS, LINE_UNDERRUNS and DISCARDED_PIXELS) clear synchronously through their data inputs, where the clear meets the counters' adders. They take the core reset from a third cell of the same kind, u_core_reset_sync.g_counts.u_counts_bypass, which carries the same signal as the first mux and is no part of the tree, so that the clear starts beside the synchroniser. Taken from the end of the tree, the clear reached the strip's DISCARDED_PIXELS counters after 9.3 ns of trunk at ss and missed setup by up to 0.524 ns (run 100). The counts still clear at the same edge as every other register of the core domain.

Up to release 1.2 the two upper levels were left to repair, which strung them into chains: the worst recovery path of release 1.1 passed 45 cells in the base and 43 in the strip (11.1 and 12.1 ns at ss from the synchroniser's clock pin, slack +1.91 and +0.81 ns).

11.4 Synchroniser placement
---------------------------

The two stages of every synchroniser (the beam-detect synchroniser of each beam and the two reset synchronisers) stand side by side: after global placement the second stage is moved beside the first, in its row, and both are fixed once legalised. Their centres must lie within 30 um of each other. After the clock tree is built, a second stage whose clock pin is on another leaf than its first stage's is moved to that leaf, so that no clock skew stands between them. The wire between the stages is kept from repair, so hold between them is met without a delay cell.

The group check finds every first stage by name (``*_sync.first_q``), follows its Q net to the one second stage that it must drive alone, and holds the pair to the distance and to one clock net, on the placement in CI and on each final layout at sign-off.

12. Spare cells
===============

Both revisions carry the same 48 clusters of spare cells, so that a late fix can be made in metal alone. Each cluster holds what a small control fix needs: a register, the common gates, a buffer and a delay cell for a hold or slew repair, and a tie cell of its own. The cluster is given below.

=================================  =====  ==================================================
Cell                               Count  Use
=================================  =====  ==================================================
sky130_fd_sc_hd__sdfrtp_1          2      register with reset, as the design's own
sky130_fd_sc_hd__nand2_1           2      gate
sky130_fd_sc_hd__nor2_1            2      gate
sky130_fd_sc_hd__inv_2             2      inverter
sky130_fd_sc_hd__mux2_1            1      select
sky130_fd_sc_hd__xor2_1            1      compare, parity
sky130_fd_sc_hd__a21oi_1           1      and-or-invert
sky130_fd_sc_hd__buf_4             1      slew and load repair
sky130_fd_sc_hd__dlygate4sd3_1     1      hold repair
sky130_fd_sc_hd__conb_1            1      tie cell of the cluster
=================================  =====  ==================================================

The 48 clusters hold 672 cells (96 registers), 1.5% of release 1.0's 43,892 logic cells, and 6,307 um2. A cluster's cells are named spare_NN_KIND_K (spare_07_nand2_0), with NN the cluster and KIND the first column of the plan's list. They are created after global placement and scan stitching, so they are on no scan chain. Every input, the registers' clock, reset and scan pins included, is tied low by the cluster's tie cell, and every output is left open. Spares are placed FIXED. The gates, the tie cell and the tie nets are kept from repair (dont_touch), and the registers are left free of it, because the tree builder stops on a register under dont_touch.

12.1 Placement
--------------

The clusters are spread over the standard-cell regions in proportion to the logic cells that release 1.0 placed in each (run 41), with at least one in each region that holds logic. The strip's south margin is kept free of cells and gets none. The table below gives the share of logic and the clusters by region.

====================  ===============  ========  ===============  ========
Region                Base logic       Base      Strip logic      Strip
====================  ===============  ========  ===============  ========
North margin          0.7%             1         4.5%             2
CH2                   14.4%            7         15.6%            7
CH1                   15.5%            8         16.0%            8
South margin          15.4%            7         0.3%             0
Hub                   22.4%            11        26.6%            13
West strip            5.0%             2         8.9%             4
East strip            23.6%            11        24.8%            12
Column channels       2.8%             1         3.3%             2
====================  ===============  ========  ===============  ========

A region of one rectangle (the margins, CH1, CH2 and the hub) takes its clusters on a grid of equal steps. A region of several pieces (the west and east strips beside the three SRAM rows, and the column channels) shares them by length, the middle row's pieces first, and spaces them evenly along each piece. Clusters are numbered in the order of the table, region by region. Each cluster stands in the row that holds its window's centre and the row below, on the sites and clear of the taps, with a free site on either side of its tie cell, and is fixed there before the placement is legalised. Its window is 64.40 x 21.76 um (eight rows), narrowed to 45.08 um in a column channel. scripts/spare_plan.py computes the windows from the SRAM stack of each revision, and the same instances are placed in both layouts.

The layout is flat, so the units spread further than the plan's regions suggest. The east strip holds the register block (lvp_regs, y = 1,229 to 1,480 um in the base) at its north end and the pixel timers along its length (y = 617 to 1,542 um), so its clusters stand beside both. The line writer, the scheduler and the fetch units spread over the west half of the die and the west strip, and the tables and walkers over the hub and the east half of CH1 and CH2, where those regions' clusters stand.

12.2 Figures
------------

Utilization counts the spares, which add 0.34 points in the base and 0.39 in the strip. The scan chains hold every functional register and no spare register, so the scan figures (16 chains, their lengths and the shift check) are those of the functional design. A spare register that a fix takes into use joins no chain and is not tested by scan. The spare-cell check compares the final layout of each revision with this plan: cluster count and mix, clusters per region, each cluster within its window, every input on its own cluster's tie cell and every output open.

13. AXI4-Lite handshake
=======================

lvp_regs serves one AXI4-Lite transaction at a time in the clk_cfg domain. Its ready outputs come from registers, as every other north output does. A write ready register drives both s_axil_awready and s_axil_wready, and a read ready register drives s_axil_arready, so no input reaches a ready output within a cycle. The interface document (Solano-LVP interface, section 4) gives the handshake at the ports edge by edge.

The slave is idle when it is out of reset and no response is due or held. A write keeps it busy from its accept until bready is sampled high with bvalid. A read keeps it busy from its accept, through the cycle in which its address is decoded, until rready is sampled high with rvalid. At an edge at which the slave is idle and neither ready register is set, the write ready is set if awvalid and wvalid are both sampled high, and otherwise the read ready is set if arvalid is sampled high. A write offered with a read in the same cycle is therefore served first. A read offered while only one of awvalid and wvalid is high, or a cycle before the write's valids, is served first instead.

A ready register is set for exactly one cycle and is cleared at the next edge, which accepts the transaction. The master holds its valids, address and data until that edge, as the protocol requires. If it drops them earlier, the slave accepts nothing and waits for the next offer. bvalid rises at the accept edge, and rvalid rises with the read data at the edge after it.

The read address is registered at the accept edge, and in the following cycle that register alone selects the read data, both among the registers of lvp_regs and in the tables' read-back. The read multiplexer therefore runs from registers only, and no path passes from the address pins through it. The read is decoded in the cycle that the handshake above already gives it, so the edges at the ports are those of the table in the interface document.

Both ready registers are cleared by the synchronised configuration reset. The slave counts as out of reset from edge 3 after rst_cfg_n rises, the first edge at which the domain's registers load new values (section 2). A ready can therefore first rise at edge 4, for valids sampled high at that edge. The two registers are scan flops on the configuration domain's chains, like the other registers of lvp_regs.

14. Verification
================

The reference model (model/) and the testbench (tb/) are written from this document. The testbench's runs, coverage and mutant results and the project's own netlist checks are summarized in the verification summary (Solano-LVP verification).

15. Identification
==================

The ID register (offset 0x000) names the design, the release of its function and register map (major and minor number) and its metal revision. It reads 0x4C56_0130 as release 1.3 is laid out. The table below gives its fields.

=======  ==============  =======  ==========================================================
Bits     Field           Value    Meaning
=======  ==============  =======  ==========================================================
31:16    design          0x4C56   'LV'
15:8     major           0x01     major release number
7:4      minor           0x3      minor release number
3:0      metal revision  0x0      metal-only steppings since the release was laid out
=======  ==============  =======  ==========================================================

The design, major and minor fields are constants of lvp_regs. The major or minor number changes with a release that changes the function or the register map, and such a release re-spins every layer. The metal revision is 0 as a layout is first released, and each later metal-only stepping increments it, so software tells the steppings of one release apart by bits 3:0 alone.

The 85 MHz grade keeps release 1.3's function, register map and every cycle at the ports, so its ID reads 0x4C56_0130 like release 1.3's. Software cannot tell the two grades apart by the ID, and it has no need to. Integration tells them apart by the hand-off views, whose timing models carry the grade's clocks, and by the release name. The grade is therefore released as 1.3-85, release 1.3 at the 85 MHz grade. A new major or minor number would contradict the ID. A grade laid out again from RTL that keeps the function, the register map and every cycle at the ports keeps the ID too, and takes the grade's name with the number of its layout after a point, so the second layout of the 85 MHz grade is released as 1.3-85.2. Its RTL looks the pulse code up two cycles later in the pipe, so a PULSE_CODE write reaches the strobe decided at A - 1 where 1.3-85's reached A + 1 (section 6.3). The ID does not tell the two layouts apart, so software that writes PULSE_CODE while a line prints must allow either.

15.1 Metal revision
-------------------

Each bit b of the metal revision comes from a tie cell of its own, a sky130_fd_sc_hd__conb_1 named u_regs.u_revision.g_bit[b].u_tie in the wrapper module lvp_revision. The wrapper's parameter VALUE connects the bit to the cell's LO output for 0 or to its HI output for 1. Synthesis keeps the four cells with both outputs (dont_touch), so the layout always holds both levels of every bit.

A metal-only stepping sets bit b by moving its connection from the LO pin to the HI pin of the bit's tie cell, and clears it by the reverse move. Only the mcon and met1 shapes over that cell and the short wire to its load change. li1 and every layer below stay as they are, and no cell is added or moved. VALUE in lvp_regs is changed to the new revision with the layout, so that the RTL and the changed netlist stay equivalent.

15.2 Placement and check
------------------------

The four tie cells are placed as a group named ``revision_ties``, FIXED, in one row with two free sites between neighbours and one at each end, so that no other cell abuts a tie cell. The group stands beside the register block's read logic, at the centre of the gates that read the tie outputs, so that the wire that a change moves stays short.

The group check finds the group in the placement in CI and in the final layout of each revision at sign-off, and holds it to the rules below.

=================  ===================================================================
Rule               Requirement
=================  ===================================================================
Cells              four sky130_fd_sc_hd__conb_1 named u_regs.u_revision.*
Placement          every cell FIXED
Row                all four in one row, within 20 um
Position           the group's centre within 50 um of the centre of the pins that the
                   tie outputs drive
=================  ===================================================================

16. Release history
===================

Releases 1.0 to 1.3, 1.3-85 and 1.3-85.2 each gave SIGNOFF PASS in both revisions with the release bars. The table below gives each release against the one before it.

========  =======  ========  ========================================================================
Release   Commit   Sign-off  Changes
========  =======  ========  ========================================================================
1.0       d6f7a84  run 41    First release of both revisions. ID read 0x4C56_0100. The ready outputs
                             were raised in the cycle in which their valids were high, and the
                             models carried combinational arcs from s_axil_awvalid and s_axil_wvalid
                             to the three ready outputs. The chip's paths to the valid pins and from
                             the ready pins then took 10.7 ns each of one clk_cfg cycle, and the
                             block's arc had the remaining 4.87 ns. The ready outputs were low for one
                             cycle after the configuration reset. The strip abstract's FOREIGN had
                             the sign of ORIGIN, so a merge by KLayout placed its GDS 184.96 um above
                             the abstract.
1.1       9dbaf95  run 50    Release 1.0's netlist (34394f989edd504b), constraints, outline and
                             pins. 48 spare-cell clusters in each revision (section 12), reset trees
                             planned at their two lower levels, clock trees evened out and balanced
                             at each stage, and hold padded on the short path's branch. The strip
                             abstract's FOREIGN was corrected, and the hand-off check compares the
                             GDS with the abstract.
1.2       d347924  run 59    Ready outputs from registers, so each access is accepted one clk_cfg
                             cycle later and the models have no valid-to-ready arc. Made in metal on
                             release 1.1's layouts (section 16.1), with the netlist 141f80f6c6f5674d.
                             ID unchanged. The release is rebuilt from its commit, and its abstracts
                             are kept under views/release_1_2 for the comparison of the kept pins.
1.3       24cabf7  run 75    All layers re-spun. Ready outputs registered in the RTL (section 13),
                             on scan chains like every register. ID 0x4C56_0130 with the metal
                             revision field (section 15). Reset trees kept from repair at every
                             level and fed by trunks of planned repeaters (section 11.3),
                             synchroniser stages side by side on one clock leaf (section 11.4), hold
                             padded on branches below 4.0 ns of setup slack (section 11.2), and the
                             final netlists proved by the equivalence checker.
1.3-85    54455e8  run 86    The 85 MHz grade of release 1.3 (section 15), with its function,
                             register map, pins, outline and cycles at the ports. The timer sums the
                             start delay a cycle after the edge (section 6.2), the read multiplexer
                             runs from the registered read address (section 13), and the
                             configuration side reads the core reset through a bypass of its own
                             (section 11.3). Synthesis aims at 90% of the period, global placement
                             keeps only its second repair pass, and both revisions are laid out
                             again. Release 1.3 stays the 75 MHz release.
1.3-85.2  3c05e1e  run 122   The second layout of the 85 MHz grade (section 15), with release
                             1.3-85's register map, pins and outline. Fewer clk_core registers take
                             clk_cfg values through late decisions, the pulse code is looked up in
                             the pipe's last stage (section 6.3), and the register block's counts
                             clear from a reset bypass of their own. Four faults of 1.3-85 are
                             mended: a scan ended by a blank or a timeout is counted in the cycle of
                             its take (section 3.3), an ERROR clear or FACET_COUNT write acts once
                             (section 2), the page starts only with CTRL.RUN at 1 (section 3.2), and
                             every scan end flushes the walker and the fetch (section 5.3). Hold is
                             repaired on global-route parasitics (section 11.2), and slow routed
                             clock leaves get a larger driver. ID unchanged.
========  =======  ========  ========================================================================

16.1 Release 1.2 metal change
-----------------------------

Release 1.2 registered the ready outputs in metal on release 1.1's routed layouts, whose cells stayed where they were. A patch on a copy of the RTL was synthesized with the release's script and settings, and a layout stage on each revision's final database found the handshake by query: the valid nets that the input buffers hand on, the write accept (an and3b of the idle flag's complement and both valids) and the port buffers of the three ready outputs. The stage built the patch's logic from spare cells of the cluster nearest the accept logic, about 80 um south of the AXI4-Lite pins.

Two spare registers held the write ready and the read ready. They were clocked from the clk_cfg leaf of the nearest configuration register, and each loaded its next state through its scan multiplexer, with SCD on the cluster's low tie. The port buffers of the ready outputs took the registers' outputs. The idle flag's driver (a nand4_1) and arvalid's input buffer (a buf_1) could not drive the 80 um to the cluster within the slew limit, and one cluster held too few gates to make the flag again. The two repeaters nearest those drivers, freed from the old ready outputs, took the idle flag and arvalid to the cluster instead. No cell was added, moved or resized, the touched nets were routed again with antenna faults cured by metal bridges alone, and a new register input short of the 0.10 ns hold margin at ff took the cluster's delay cell or buffer. The table below gives what each revision used.

==================================  ======================================  ======================================
Item                                Base                                    Strip
==================================  ======================================  ======================================
Cluster                             43                                      41
Spare cells used                    12: 2 sdfrtp_1, 2 nor2_1, 2 nand2_1,    10: 2 sdfrtp_1, 2 nor2_1, 2 nand2_1,
                                    2 inv_2, mux2_1, a21oi_1,               2 inv_2, mux2_1, a21oi_1
                                    dlygate4sd3_1 and buf_4 for hold
Freed repeaters taken               hold26453 and rebuffer5933              _61296_ (buf_1) and rebuffer6034
                                    (clkdlybuf4s50_1)                       (clkbuf_1)
Release cells reconnected           3 port buffers, 3 gates of the accept   3 port buffers, 3 gates of the accept
                                    logic, 2 repeaters                      logic, 2 repeaters
Cells left without loads            _61296_, and hold26513 that feeds only  hold29421
                                    it
==================================  ======================================  ======================================

Sign-off checked the new netlist for equivalence with the patched RTL and held each final layout's base layers, ports, pins and outline to release 1.1's. The masks mcon, met1, via, met2, via2, met3, via3 and met4 changed in both revisions, and met5, via4, li1 and every layer below did not (release 1.2 record, mask comparison of run 58).

The two ready registers were spare registers on no scan chain, so scan did not test them, and since they loaded through their scan multiplexers, shift mode no longer only shifted the chains. Release 1.2's sign-off therefore searched shift mode for reset crossings and listed those through test_mode's bypass under scheme other. In release 1.3 the ready registers are ordinary scan flops on a chain, and that entry is not needed.
