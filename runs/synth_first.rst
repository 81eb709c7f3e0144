.. ============================================================================
.. synth_first.rst : first synthesis and the choice of SEGMENTS
.. ============================================================================

==================================
First synthesis at SEGMENTS = 32
==================================

The RTL of every unit was synthesized flat at the slow corner, with registers
kept by name and polarity, against the functional constraints. It came to
44,106 cells (14,519 flops, 146 clock gates kept) and 594,263 um2 without the
SRAMs, or 685,126 um2 once every flop is counted at its scan twin's area. The
estimate of the layout met clk_core with 0.06 ns to spare.

1. Cells by unit
================

The count by unit comes from a second build that keeps every module apart
(``make units``), which gives 44,570 cells. The table compares it with the
planning estimate of the architecture.

=================  ========  ====================  =======  =========
Unit               Cells     Area with scan (um2)  Flops    Planned
=================  ========  ====================  =======  =========
lvp_beam (x4)      22,752    354,560               7,316    18,000
lvp_tables         8,956     197,593               5,470    10,000
lvp_regs           5,961     58,098                569      1,500
top level          4,341     28,033                0        1,200
lvp_line_writer    1,260     16,363                344      1,500
lvp_bank (x8)      1,129     24,929                680      1,000
lvp_read_sched     167       4,414                 136      2,000
reset syncs        4         126                   4        -
total              44,570    684,116               14,519   35,200
=================  ========  ====================  =======  =========

The top level holds the read crossbar, whose module has no flops and so joins
its parent, and the buffers at the ports.

2. SEGMENTS
===========

Two more flat builds measured the profile's share. The table gives the flat
cell count at each setting.

==========  ========  ===========================
SEGMENTS    Cells     Area without SRAMs (um2)
==========  ========  ===========================
16          42,162    564,436
32          44,106    594,263
48          45,158    619,630
==========  ========  ===========================

The profile costs about 94 cells a segment (122 from 16 to 32, 66 from 32 to
48). No setting in 16 to 48 reaches 36,000 cells. SEGMENTS = 16 comes nearest,
at 42,162, and saves 1,944 cells against 32. The excess over the plan lies in
the beams (4,750 cells over), lvp_regs (4,460 over) and the crossbar at the
top level (3,140 over), not in the profile table.

3. Flat against kept modules
============================

A build that keeps the modules builds lvp_beam once for all four beams and
missed clk_core by 2.33 ns at its estimate (g_beam[0].u_beam/u_timer/acc_q to
lin_next_q), where the flat build met it. The layout therefore takes the flat
netlist, and the kept build serves only the count by unit.
