.. ============================================================================
.. model.rst : reference model of Solano-LVP and fetch path sizing
.. ============================================================================

==========================
Solano-LVP reference model
==========================

1. Model
========

The reference model is one Python 3 file that needs only the standard library and NumPy. It has two parts. The exact part gives, for each beam, the cycle at which every strobe is seen at the east pins, with its phase and pulse code, from the register and table settings, the stream of pages and the beam_detect edges. The cycle-approximate part models the fetch path of the four beams through one scan and is used to size the record slots, the output FIFO and the start delay.

The model is run as below.

=========================================  ====================================================
Command                                    Result
=========================================  ====================================================
``python3 model/lvp_model.py selftest``    runs the hand-worked cases and exits 1 on a mismatch
``python3 model/lvp_model.py sizing``      prints the sweep of section 4 and exits 1 if the
                                           chosen sizes underrun at slope 1/64, beams aligned
=========================================  ====================================================

The sizing command takes ``--slots``, ``--fifo`` and ``--delay`` to check other sizes against the same workload.

2. Exact model
==============

2.1 Units
---------

Each unit of the specification is one function or class of the model, as listed below.

=====================================  ===========================  ========================
Behaviour                              Model                        Specification section
=====================================  ===========================  ========================
Profile walk, sat22                    ``profile_walk``             4.1
Beam offset, saturation, n and f       ``beam_offset``              4.2
Dither and selects                     ``line_selects``             4.3
Pixel value, white past the page       ``corrected_pixels``         4.3
Beam-detect window, facet counter      ``BeamDetect``               6.1
NCO with trim, zones and limits        ``Nco``                      6.2
Pulse index and code                   ``pulse_codes``              6.3
Strobe columns after a lost pixel      ``strobe_codes``             6.3
Ring, pages, writer stall, stream      ``LineWriter``, ``Page``     3, interface 2
Scans, blanking, line cut              ``Beam``                     3.3, 6.4
Page start and end, slot release       ``Solano.run``               3.2, 3.4
=====================================  ===========================  ========================

``Solano(settings).run(beats, edges, cycles)`` returns the strobes of each beam as (pin cycle, phase, code), the scan events, the event counts, the ERROR bits, the cycle of every accepted beat and the start and end cycle of each page. ``Settings.from_registers`` builds the settings from a map of register offsets to written words, and ``page_beats`` turns lines of 2-bit pixels into stream beats. The model takes the settings as already written and has no AXI4-Lite timing. The testbench checks the handshake itself (specification, section 13).

2.2 Timing conventions
----------------------

Cycles are numbered by rising edge of clk_core. An edge of beam_detect[b] is given as E0, the first rising edge at which it is sampled high. The model decides at E2 and, where the specification leaves the order within one edge open, it reads it as given below.

=============================================  ================================================================
Case                                           Reading in the model
=============================================  ================================================================
Interval counter                               an edge at E2 is accepted when E2 less the last accepted edge or
                                               timeout is the lower limit or more; a timeout falls exactly BD_MAX
                                               cycles after the last accepted edge or timeout
Line complete for a scan start                 its last word, white fill included, was accepted at E2 - 4 or
                                               earlier and so reached its SRAM at E2 or earlier
Edge of beams 1 to 3 in the cycle in which     starts that beam's scan 0
beam 0 starts the page
Several beams start one scan in one cycle      the beam of lowest index decides, the others follow
NCO decision at the edge of a line cut         belongs to the old line; the pixels after it are discarded
Timeout while a line is still strobing         ends the line as a cut does (DISCARDED_PIXELS, LINE_CUT)
Scan whose printed line is P or more           prints N white pixels
s_axis_tready                                  follows the slot and page state after the previous edge
White fill after a short line or a mid-line    one word per cycle, with s_axis_tready low
s_axis_tuser
Held s_axis_tuser beat                         opens the next page at the edge after the page ends
=============================================  ================================================================

The exact model takes every pixel as present at its strobe, so UNDERRUN_PIXELS stays 0. Underruns are a matter of fetch timing and are covered by the fetch model of section 3. ``strobe_codes`` gives the codes of one line's strobes from the number of words that have reached the FIFO at each, with 0 for a lost pixel and no value for the strobe after it. FACET_COUNT and the tables are taken as written before the run.

2.3 Self-test
-------------

The self-test runs the cases below, whose expected values were worked by hand from the equations of the specification. Each case is a JSON file in tests/cases.

====  ========================================================================
Case  Checks
====  ========================================================================
01    segment starts, an entry that is never reached, sat22 at the top
02    sat22 at the bottom, an entry past SEGMENTS
03    beam constant added, saturation at both ends, ERROR.CLIP
04    offsets at the ends of the range without a clip
05    dither against row 5, white past the last line, end-of-line codes
06    increment 0.75, strobe edges and phases
07    trim saturated to 1.0, zone 1 taken after the 16th strobe
08    increment limited to 0
09    early edges ignored, timeouts, facet counter modulo FACETS + 1
10    first strobe at E(8 + D) for four start delays, codes at the pins
11    line cut after the strobe of the cutting edge
12    line 12 held until every beam has ended scan 0
13    scan 2 of every beam blanked while line 12 is missing
14    timeouts end the last scan of each beam and the page
15    short line filled with white before the next line is taken
16    all four beams start scan 0 at the edge that starts the page
17    one, then two missed edges at BD_MIN 595 and BD_MAX 610, one line each
18    lower limit down to 0 after three timeouts, back to BD_MIN at an edge
19    BD_MAX below BD_MIN, every edge after the first early
20    strobes after lost pixels keep their columns, a late word is not printed
21    next page's first beat in mid-line, page kept at the lines started
22    next page's first beat between lines, beams already past the last scan
23    beam 0 blanks scan 2 and beams 1 to 3 follow it
24    edges before lines 0 to 7 are complete start and count nothing
====  ========================================================================

3. Fetch path model
===================

3.1 Structure
-------------

The fetch model runs the four beams through one 5,120-pixel scan, with the NCO at an increment of 1.0 taking one pixel a cycle from the start delay on. Its parts follow section 5 of the specification.

- The walker starts 4 cycles after the load, for the threshold row and the first profile entry, and evaluates two columns a cycle, or one where a segment starts at the second. It works only on a word column that has a record slot, so at most R records are built or waiting.
- A record holds the selects of one word column. The beam requests lines l + r for r from the lowest to the highest select, one request at a time, and the next in the cycle after a grant.
- Each bank grants one read a cycle, picks among the beams in round-robin order and serves every beam asking for the same address. A word reaches the prefetch buffer 4 cycles after its grant.
- The merge takes the oldest complete record, one a cycle, into an output FIFO of F words, and frees its slot.
- A strobe of pixel c needs the words of pixels c and c + 1 in the FIFO. Otherwise the pixel is lost and counted as an underrun. A word leaves the FIFO with its last pixel.

The model leaves out the wait for the shared profile port within a line and the flush at a line cut.

3.2 Workloads
-------------

The threshold matrix is the 16 x 16 ordered-dither matrix (values 0 to 255), so both selects of a column occur in every word column. The workloads are listed below. None of them clips.

=====================  =====================================================================
Workload               Setting
=====================  =====================================================================
aligned                profile rising and falling between 0.01 and 3.99 lines at the slope
                       given, beam constants 0, all beams loaded at the same edge
constants apart        profile between 0.5 and 3.5 lines, beam constants -0.5, -0.17,
                       +0.17 and +0.5 lines
edges 0/5/10/15        as aligned, with beams 1 to 3 loaded 5, 10 and 15 cycles later
2-line steps           flat segments of 160 columns alternating between 0.75 and 2.75 lines
aligned, unshared      as aligned, with a scheduler that never shares a read (for comparison)
=====================  =====================================================================

At slope 1/64 the profile uses 21 segments (27 when the beams are apart), and the steps use 32. The aligned beams at slope 1/32 need 41. Every steeper workload needs more than the 48 that the table can hold (54 to 854), so those rows measure the cost per word column rather than a line that can be programmed.

4. Sizing results
=================

4.1 Sweep
---------

The sweep below was printed by ``python3 model/lvp_model.py sizing``. Underruns are summed over the four beams, pixels per cycle is that of the worst beam over its active line, margin is the least lead in cycles of a merged word over the strobe that first needs it, and reads are per word column for all four beams.

=================  ============  ===  ===  ===  =========  ==========  ======  ==========
Workload           Slope         R    F    D    Underrun   Px/cycle    Margin  Reads/col
=================  ============  ===  ===  ===  =========  ==========  ======  ==========
aligned            1/64          1    4    64   0          1.0000      43      4.56
aligned            1/64          2    4    64   0          1.0000      44      4.54
aligned            1/64          4    4    64   0          1.0000      44      4.54
aligned            1/64          6    4    64   0          1.0000      44      4.54
aligned            1/64          4    1    64   2552       0.8754      -2      4.54
aligned            1/64          4    2    64   0          1.0000      14      4.54
aligned            1/64          4    4    8    62         0.9965      -12     4.54
aligned            1/64          4    4    16   12         0.9992      -4      4.54
aligned            1/64          4    4    24   0          1.0000      4       4.54
constants apart    1/64          4    4    64   0          1.0000      43      5.74
edges 0/5/10/15    1/64          4    4    64   0          1.0000      46      7.23
aligned            2-line steps  4    4    64   0          1.0000      44      4.00
aligned            1/32          4    4    64   0          1.0000      43      4.65
constants apart    1/32          4    4    64   0          1.0000      42      6.25
aligned            1/16          4    4    64   0          1.0000      43      5.67
constants apart    1/16          4    4    64   0          1.0000      42      6.50
aligned            1/8           4    4    64   0          1.0000      42      5.87
constants apart    1/8           4    4    64   0          1.0000      40      7.33
aligned            1/4           4    4    64   0          1.0000      39      6.94
constants apart    1/4           4    4    64   0          1.0000      38      9.33
aligned            1/2           4    4    64   0          1.0000      39      8.00
constants apart    1/2           4    4    64   0          1.0000      38      10.00
aligned, unshared  1/64          4    4    64   0          1.0000      42      7.23
aligned, unshared  1/2           4    4    64   18180      0.1076      -276    19.01
aligned            1/16          1    4    64   0          1.0000      28      5.75
aligned            1/8           1    4    64   11475      0.3463      -81     9.62
aligned            1/2           2    2    64   0          1.0000      14      8.00
constants apart    1/2           2    2    64   0          1.0000      14      10.02
=================  ============  ===  ===  ===  =========  ==========  ======  ==========

4.2 Start delay
---------------

The least start delay without an underrun, with R = 4 and F = 4, is given below. The unshared aligned beams at slope 1/2 underrun at any delay.

=================  ============  ========
Workload           Slope         Least D
=================  ============  ========
aligned            1/64          20
constants apart    1/64          21
edges 0/5/10/15    1/64          18
aligned            2-line steps  20
aligned            1/32          21
constants apart    1/32          22
aligned            1/16          21
constants apart    1/16          22
aligned            1/8           22
constants apart    1/8           24
aligned            1/4           25
constants apart    1/4           26
aligned            1/2           25
constants apart    1/2           26
aligned, unshared  1/64          22
aligned, unshared  1/2           none
=================  ============  ========

4.3 Chosen sizes
----------------

The sizes of the specification hold. With 4 record slots, a FIFO of 4 words and a start delay of 64 cycles, no workload underruns, and at slope 1/64 with the beams aligned every word is merged at least 44 cycles before it is needed. The results below bound the sizes.

- F must be 2 or more, because the strobe of the last pixel of a word needs the next word in the FIFO as its right neighbour. With one word, 2 pixels are lost at every word boundary.
- R of 1 holds at slope 1/64 but loses 11,475 pixels at slope 1/8, because a record then waits for its reads before the walker can start the next. R of 2 holds up to slope 1/2.
- The least start delay is 20 cycles at slope 1/64 with the beams aligned and 26 at the steepest workloads. A start delay of 64 leaves at least 38 cycles of margin in every workload.
- A steeper slope costs bank reads rather than pixels. At slope 1/64 the aligned beams need 4.5 reads per word column against 8 at slope 1/2, and a beam that reads alone needs up to 5 per word column. Shared reads are what carry the aligned beams at the steepest slopes. Without them, aligned beams at slope 1/2 need 19 reads of one bank per 16 cycles, and the output collapses.
