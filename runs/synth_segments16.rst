.. ============================================================================
.. synth_segments16.rst : synthesis at SEGMENTS = 16 and cells by unit
.. ============================================================================

=================================
Synthesis at SEGMENTS = 16
=================================

With SEGMENTS at 16 in the RTL and the Makefile, the flat build came to
41,825 cells (13,708 flops) and 561,935 um2 without the SRAMs, or
647,735 um2 once every flop is counted at its scan twin's area. Its estimate
of the layout met clk_core with 0.21 ns to spare.

.. code-block:: text

   cells 41825
   registers 13708
   FLOW-040 41825 cells, 13708 of them registers, area 2838235.4; the clock of
            13.33 ns is met with 0.21 ns to spare, by an estimate of the layout

1. Cells by unit
================

The build that keeps every module apart (``make units``) gives the counts
below, next to those at SEGMENTS = 32 and the planning estimate of the
architecture.

=================  ==========  ==========  ====================  =======  =======
Unit               Cells (32)  Cells (16)  Area with scan (um2)  Flops    Planned
=================  ==========  ==========  ====================  =======  =======
lvp_beam (x4)      22,752      22,840      355,711               7,320    18,000
lvp_tables         8,956       7,486       167,601               4,654    10,000
lvp_regs           5,961       5,352       53,090                570      1,500
top level          4,341       4,467       28,869                0        1,200
lvp_line_writer    1,260       1,266       16,425                344      1,500
lvp_bank (x8)      1,129       1,145       25,130                680      1,000
lvp_read_sched     167         168         4,415                 136      2,000
reset syncs        4           4           126                   4        -
total              44,570      42,728      651,366               13,708   35,200
=================  ==========  ==========  ====================  =======  =======

Only the tables shrink with the profile (1,470 cells, of which 816 flops are
profile entries at 16 segments). The flat build is 903 cells smaller than
the kept one, and 16.2 percent over the plan's 36,000.

2. Why the design stays over the plan
=====================================

Three units hold the excess, about 12,000 cells over their estimates, while
the tables, the scheduler and the writer come in 4,600 under theirs.

The beams are 4,840 cells over. Each beam keeps a prefetch array of 20 words
of 32 bits (640 flops) with a 192-flop record of the line and select of each
word, so the fetch unit alone is 1,614 cells a beam. The output FIFO adds
128 entry flops and 759 cells of read multiplexer, the pixel timer 1,385
cells for the NCO with its linearity interpolation, and the walker 1,422.

lvp_regs is 3,852 cells over. Of its 5,352 cells only 570 are flops: the
rest is the read-back multiplexer over every register and the tables' read
data, and the incrementers of the event counters (underrun and discarded
pixels, 32 bits a beam, and 16-bit line underruns, 320 flops in all).

The top level is 3,267 cells over. It holds the read crossbar from 8 banks
to 4 beams of 32 bits, whose module has no flops and so joins its parent,
and the buffers at the ports.

Within the tables, the read ports of the threshold matrices (1,643 cells over
2,048 entry flops), the profile (608) and the linearity tables (460) are the
tables' read-back multiplexer, which the plan did not count.
