.. ============================================================================
.. interface.rst : ports, registers and access rules of solano_lvp
.. ============================================================================

==========================
Solano-LVP interface
==========================

1. Ports
========

The block has the ports below. Every port is synchronous to the clock given, and its pin stands on the edge given. Times are the external budgets of the specification (section 8).

=====  ================  ===  =====  ==========  ============================================
Edge   Port              Dir  Width  Clock       Meaning
=====  ================  ===  =====  ==========  ============================================
West   s_axis_tdata      in   32     clk_core    16 pixels, pixel 16n in bits 1:0
West   s_axis_tvalid     in   1      clk_core    beat valid
West   s_axis_tlast      in   1      clk_core    last beat of a line
West   s_axis_tuser      in   1      clk_core    first beat of a page
West   s_axis_tready     out  1      clk_core    beat accepted at this edge when high
East   ldi_strobe        out  4      clk_core    pixel strobe, one bit per beam
East   ldi_phase         out  20     clk_core    5-bit sub-cycle phase per beam
East   ldi_code          out  32     clk_core    8-bit pulse code per beam
East   beam_detect       in   4      async       beam-detect, one per beam
North  s_axil_awaddr     in   12     clk_cfg     write address
North  s_axil_awvalid    in   1      clk_cfg
North  s_axil_awready    out  1      clk_cfg     register, high for one cycle per write
North  s_axil_wdata      in   32     clk_cfg
North  s_axil_wstrb      in   4      clk_cfg     ignored, every write is a full word
North  s_axil_wvalid     in   1      clk_cfg
North  s_axil_wready     out  1      clk_cfg     register, high with s_axil_awready
North  s_axil_bresp      out  2      clk_cfg     OKAY (0) or SLVERR (2)
North  s_axil_bvalid     out  1      clk_cfg
North  s_axil_bready     in   1      clk_cfg
North  s_axil_araddr     in   12     clk_cfg     read address
North  s_axil_arvalid    in   1      clk_cfg
North  s_axil_arready    out  1      clk_cfg     register, high for one cycle per read
North  s_axil_rdata      out  32     clk_cfg
North  s_axil_rresp      out  2      clk_cfg     OKAY (0) or SLVERR (2)
North  s_axil_rvalid     out  1      clk_cfg
North  s_axil_rready     in   1      clk_cfg
North  irq               out  1      clk_cfg     interrupt, active high, level
North  clk_core          in   1                  85 MHz core clock
North  clk_cfg           in   1                  42.5 MHz, rising edges aligned with clk_core
North  rst_core_n        in   1      async       core domain reset, active low
North  rst_cfg_n         in   1      async       configuration domain reset, active low
South  scan_en           in   1                  scan shift enable
South  scan_in           in   16                 scan chain inputs
South  scan_out          out  16                 scan chain outputs
South  test_mode         in   1                  bypasses the reset synchronisers
=====  ================  ===  =====  ==========  ============================================

In functional mode scan_en and test_mode are held at 0. A beam_detect pulse must stay high for at least two clk_core cycles. Pixel codes are 2 bits, and code 0 is white.

2. Stream input
===============

A beat is accepted at a rising edge of clk_core where s_axis_tvalid and s_axis_tready are both high. s_axis_tready is a register output and depends on no input of the same cycle. It is low while the core domain is in reset, while CTRL.RUN is 0, and while the line writer cannot take a word (section 3 of the specification). Since RUN is itself a register, tready falls one clk_core cycle after RUN falls, and a beat can still be accepted in that cycle. A word reaches its SRAM four rising edges after it is accepted.

The stream carries pages. A beat with s_axis_tuser high opens a page and is word 0 of its line 0. A beat with s_axis_tlast high is the last word of a line. Page size and line length are taken from PAGE_LINES and LINE_PIXELS when the page opens, so later writes of these registers apply to the next page.

The line writer checks every line against its length. The cases below set their own flag in ERROR.

==========================================  ============================================  ==============
Case                                        Outcome                                       Flag
==========================================  ============================================  ==============
Line with exactly LINE_PIXELS/16 beats      stored                                        none
Beats past the line length                  dropped up to and including s_axis_tlast,     STREAM_LONG
                                            and beats after the page has ended count
                                            as STREAM_NOPAGE
s_axis_tlast before the line length         rest of the line filled with white            STREAM_SHORT
s_axis_tuser before the last word of the    the page keeps the lines started, a line in   STREAM_TUSER
page's last line is taken                   progress is filled with white, and the beat
                                            opens the next page
Beat with no page open, or past the page's  dropped                                       STREAM_NOPAGE
last line
==========================================  ============================================  ==============

A beat with s_axis_tuser high that arrives while a page is open is accepted and held. The writer then takes no further beat until the open page has ended, and the held beat opens the next page. When the beat comes after the last word of the open page's last line, it sets no flag. When it comes earlier, in mid-line or between lines, the open page keeps only the lines started and prints as a page of that many lines.

3. Pixel outputs
================

Each beam b drives ldi_strobe[b], ldi_phase[5b+4:5b] and ldi_code[8b+7:8b] from registers next to the east pins. In a cycle with ldi_strobe[b] high, the phase and code belong to one pixel. In every other cycle the beam's phase and code are 0.

The strobe, phase and code of a pixel are seen at the pins 5 clk_core rising edges after the edge at which the NCO decided the strobe. If E0 is the first rising edge at which beam_detect[b] is sampled high, the first strobe of a line with an increment of 1.0 is seen at rising edge E(8 + D), where D is the line's start delay, at least 8 (specification, section 6).

4. Register access
==================

The AXI4-Lite slave serves one transaction at a time. Its ready outputs are registers, which change only at rising edges of clk_cfg and depend on no input of the same cycle.

A write needs its address and data together. The table gives the edges of a write and of a read offered to an idle slave. Edge E is the first clk_cfg edge at which the valids are sampled high. A ready is high for one cycle, and the master holds its valids, address and data until the edge that ends it.

=====  =============================================  =============================================
Edge   Write                                          Read
=====  =============================================  =============================================
E      awready and wready rise                        arready rises
E + 1  write accepted, awready and wready fall,       read accepted, arready falls
       bvalid rises
E + 2  bvalid falls if bready is high, else is held   rvalid rises with rdata and rresp
=====  =============================================  =============================================

The write response and the read data are held until taken, and the slave is idle again from the edge after that (specification, section 13). When a write (address and data) and a read are both valid in the same idle cycle, the write is served first, so a read of the same address returns the new value. All ready outputs are low while the configuration domain is in reset and for two cycles after it.

A write accepted at A sets a configuration register at A and commits a table entry at A + 2, counted in clk_core edges, and the core uses either from the next clk_core edge. So a write of CTRL.RUN accepted at A applies to a beam-detect edge seen at E2 = A or later. An ERROR clear or a FACET_COUNT write accepted at A takes effect once, at clk_core edge A + 1. An event that reaches ERROR at that edge, or a facet step due at it, meets the command as section 6 gives.

Registers are owned by one of the two clock domains. A register of the core domain answers SLVERR, and a write to it changes nothing, when the access is accepted while the synchronised core reset is low. Its read data is not defined. The specification (section 2) gives that window in clk_core edges. Registers of the configuration domain answer normally at all times. An address that holds no register answers SLVERR, and reads return 0 with SLVERR.

Write strobes are ignored. Bits that a register does not define read as 0 and are ignored on writes. A write to a read-only register changes nothing and answers OKAY, or SLVERR where a core register is in reset.

5. Register map
===============

The table below lists the registers. The owner column gives the domain whose reset clears the register.

=======  ===================  ======  =====  ==============================================
Offset   Name                 Access  Owner  Reset value
=======  ===================  ======  =====  ==============================================
0x000    ID                   RO      cfg    0x4C56_0130
0x004    CTRL                 RW      cfg    0x0000_0000
0x008    STATUS               RO      core   0x0000_0000
0x00C    ERROR                W1C     core   0x0000_0000
0x010    IRQ_ENABLE           RW      cfg    0x0000_0000
0x014    RESET_STATUS         RO      cfg    (reflects the core reset)
0x018    PAGE_LINES           RW      cfg    0x0000_0001
0x01C    LINE_PIXELS          RW      cfg    0x0000_1400 (5,120)
0x020    NCO_INCREMENT        RW      cfg    0x0100_0000 (1.0)
0x024    BD_MIN               RW      cfg    0x0000_0000
0x028    BD_MAX               RW      cfg    0x000F_FFFF
0x02C    ZONE_PIXELS          RW      cfg    0x0000_00A0 (160)
0x030    FACET_COUNT[0..3]    RW      core   0, one word per beam at 0x030 + 4b
0x040    UNDERRUN_PIXELS[b]   RO      core   0, at 0x040 + 4b
0x050    LINE_UNDERRUNS[b]    RO      core   0, at 0x050 + 4b
0x060    DISCARDED_PIXELS[b]  RO      core   0, at 0x060 + 4b
0x080    BEAM_CONSTANT[b]     RW      cfg    0, at 0x080 + 4b
0x090    BEAM_START_DELAY[b]  RW      cfg    0, at 0x090 + 4b
0x100    PULSE_CODE           RW      cfg    0, 16 words
0x200    LINEARITY            RW      cfg    0, 16 words
0x280    FACET                RW      cfg    0, 8 entries of 2 words
0x400    THRESHOLD            RW      cfg    0, 64 words
0x800    PROFILE              RW      cfg    0, SEGMENTS entries of 2 words
=======  ===================  ======  =====  ==============================================

ID is a constant. It holds 'LV' (0x4C56) in bits 31:16, the release number of the function and register map in bits 15:8 (major) and 7:4 (minor), and the metal revision in bits 3:0, which is 0 as a layout is first released and counts each later metal-only stepping. It reads 0x4C56_0130 in release 1.3 and in its 85 MHz grade, release 1.3-85, which keeps release 1.3's function, register map and cycles at the ports. Software cannot tell the two grades apart by the ID (specification, section 15).

5.1 Control and status
----------------------

The fields of the control and status registers are given below.

=============  =======  ================  =============================================================
Register       Bits     Field             Meaning
=============  =======  ================  =============================================================
CTRL           0        RUN               1: the writer takes beats and beams start scans
CTRL           6:4      FACETS            number of polygon facets less one (0 to 7)
STATUS         0        PAGE_OPEN         a page has opened and not yet ended
STATUS         1        PRINTING          the open page has started its first scan
STATUS         7:4      LINE_ACTIVE[b]    beam b is in a printed scan
STATUS         31:16    LINES_WRITTEN     lines of the open page complete in the ring, 0 while no
                                          page is open
ERROR          0        STREAM_LONG       see section 2
ERROR          1        STREAM_SHORT      see section 2
ERROR          2        STREAM_TUSER      see section 2
ERROR          3        STREAM_NOPAGE     see section 2
ERROR          7:4      CLIP[b]           beam b's offset saturated at some column
ERROR          11:8     BD_EARLY[b]       beam-detect edge before the lower limit, ignored
ERROR          15:12    BD_TIMEOUT[b]     no beam-detect edge by BD_MAX
ERROR          19:16    UNDERRUN[b]       a strobe found its pixel missing
ERROR          23:20    LINE_UNDERRUN[b]  beam b blanked a scan whose lines were not complete when its
                                          first beam started it
ERROR          27:24    LINE_CUT[b]       an edge ended a line before its last pixel
IRQ_ENABLE     27:0     as ERROR          irq is high while (ERROR & IRQ_ENABLE) is not 0
RESET_STATUS   0        CORE_RESET        the synchronised core reset is low
=============  =======  ================  =============================================================

Writing 1 to an ERROR bit clears it. When a clear and a new event of the same bit meet in one cycle, the bit stays set. irq is a clk_cfg register and follows ERROR and IRQ_ENABLE one clk_cfg cycle later.

5.2 Line and timer settings
---------------------------

The settings below are read by the core domain directly, since the two clocks are synchronous.

===================  =======  =========================================================================
Register             Bits     Meaning
===================  =======  =========================================================================
PAGE_LINES           15:0     lines per page, 1 to 65,535; a write of 0 answers SLVERR
LINE_PIXELS          12:0     pixels per line, a multiple of 16 from 16 to 5,120; other values answer
                              SLVERR and change nothing
NCO_INCREMENT        24:0     base pixel increment per cycle, 1.0 = 0x100_0000; values over 1.0 answer
                              SLVERR
BD_MIN               19:0     least cycles between accepted beam-detect edges
BD_MAX               19:0     most cycles between accepted edges before a timeout
ZONE_PIXELS          12:0     pixels per linearity zone, 16 or more; smaller values answer SLVERR
FACET_COUNT[b]       2:0      facet of beam b's next line; a write sets it
UNDERRUN_PIXELS[b]   31:0     strobes of beam b that found their pixel missing; wraps
LINE_UNDERRUNS[b]    15:0     scans of beam b blanked for incomplete lines; wraps
DISCARDED_PIXELS[b]  31:0     pixels of beam b discarded by a line cut; wraps
BEAM_CONSTANT[b]     21:0     beam b's sub-scan offset, two's complement, 2^-16 line
BEAM_START_DELAY[b]  15:0     beam b's start delay in cycles
===================  =======  =========================================================================

Writes of BEAM_CONSTANT answer SLVERR and change nothing while STATUS.PAGE_OPEN is 1.

5.3 Tables
----------

Each table is packed into 32-bit words as given below.

==========  =============================  ===================================================================
Table       Word address                   Contents
==========  =============================  ===================================================================
PULSE_CODE  0x100 + 4i, i = 0 to 15        code of index 4i + j in bits 8j+7:8j
LINEARITY   0x200 + 4i, i = 0 to 15        correction of zone 2i + j in bits 16j+15:16j, two's complement,
                                           2^-24 of a pixel per cycle
FACET       0x280 + 8i, i = 0 to 7         word 0: start delay in cycles, bits 15:0
FACET       0x284 + 8i, i = 0 to 7         word 1: increment trim, bits 23:0, two's complement, 2^-24
THRESHOLD   0x400 + 16r + 4i               threshold of row r, column 4i + j in bits 8j+7:8j
PROFILE     0x800 + 8k, k < SEGMENTS       word 0: start offset, bits 21:0, two's complement, 2^-16 line
PROFILE     0x804 + 8k, k < SEGMENTS       word 1: slope in bits 15:0 (two's complement, 2^-16 line per
                                           column) and start column in bits 28:16
==========  =============================  ===================================================================

FACET and PROFILE entries are wider than one word. Word 0 goes into the table's staging register, and word 1 writes the whole entry from the staging register and its own data in one cycle. A read of word 0 returns the entry's committed field, never the staging register. Writes to PROFILE answer SLVERR and change nothing while STATUS.PAGE_OPEN is 1. Profile addresses at or above 0x800 + 8 x SEGMENTS answer SLVERR.

6. Meeting requests
===================

Where two requests meet on one address or resource, the outcome is fixed as below.

=====================================================  ===========================================================================
Requests                                               Outcome
=====================================================  ===========================================================================
Stream beat and assertion of rst_core_n                a beat accepted at the first two clk_core edges with rst_core_n low is lost
                                                       with its page; tready falls after the second edge
Register access and assertion of rst_cfg_n             a response not taken by the second clk_cfg edge with rst_cfg_n low is
                                                       dropped; a configuration register written before it is reset
Stream beat in the first cycle after the core reset    not accepted: tready rises at the earliest one cycle after the domain
                                                       leaves reset, and only with CTRL.RUN at 1
Register write and read valid in the same cycle        the write is served first
Table write and a core read of the same entry          a read at the commit edge gets the old entry, every later read the new; a
                                                       reader never sees part of an entry
Threshold write during a line                          takes effect at the next line, since each beam copies its row at line start
ERROR clear and a new event of the same bit            the bit stays set
FACET_COUNT write and a beam-detect edge               the write wins; the written value is the facet of the next line
Line writer and a beam on one ring slot                cannot meet: a slot is written only after every beam has released it
Write port and read port of one SRAM on one address    cannot meet, for the same reason
Access to a core register during the core reset        SLVERR, nothing written
=====================================================  ===========================================================================
