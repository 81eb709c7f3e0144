.. ============================================================================
.. signoff_first.rst : first full sign-off of the base revision
.. ============================================================================

=======================================
First full sign-off of the base
=======================================

``make signoff`` merged the final DEF of run 15 into GDS and ran the whole
sign-off (both modes, slow, typical and fast corners), then the project's
own checks. The stages up to the final DEF had been built minutes before by
the same make rules from the same files, so the target went on from them
rather than from an empty build folder.

1. Layout
=========

The table gives the figures of the layout that sign-off judged.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Die                             2509.30 x 1672.80 um
Core                            2498.26 x 1661.92 um
Strip depth D                   97.92 um
Utilization at placement        41.15 % (plan's definition, target 42)
Utilization, final              43.6 % (cells, taps, diodes, buffers)
Standard cells, final           56,241 logic, 4,799 clock, 163 diodes
Cell area, final                787,565 um2 without taps, fill or SRAMs
Worst setup slack, router       +0.520 ns (ss, extracted)
Worst hold slack, router        +0.109 ns (ff, extracted)
Router markers                  0 after the ECO stage (579 after routing)
Antenna violations              0 after the ECO stage (612 nets after routing)
==============================  ==========================================

2. Verdict
==========

The run took 69 minutes, of which DRC took 52 and the RTL proof 50, side by
side. It ended as below.

.. code-block:: text

   SIGNOFF FAIL solano_lvp (not signed off): 24 passed; failed: equiv, rtl,
   structure, crossings, electrical, record; not applicable: frozen, rebuilt,
   levels, faults
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed

The table gives the worst slacks that sign-off measured on its own
extraction, by mode and corner. No endpoint fails setup or hold, so the total
negative slack is 0 everywhere.

=======  ==============  ===========  ==========
Mode     Corner          Setup (ns)   Hold (ns)
=======  ==============  ===========  ==========
func     ss_100C_1v60    +0.566       +0.405
func     tt_025C_1v80    +2.549       +0.198
func     ff_n40C_1v95    +2.699       +0.110
shift    ss_100C_1v60    +2.103       +0.405
shift    tt_025C_1v80    +2.566       +0.198
shift    ff_n40C_1v95    +2.738       +0.110
=======  ==============  ===========  ==========

The other figures of the run follow.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Power at tt, workload           138.2 mW, of which SRAMs 81.3 and clock 18.5
Static IR drop, VDD             3.83 mV (0.21 %), fed at 122 strap ends
Static IR drop, VSS             3.62 mV (0.20 %), fed at 122 strap ends
Clock latency, worst            4.769 ns (clk_cfg, ss)
Clock skew, sign-off's figure   1.011 ns
Port register skew              0.229 ns
Clock-pin slew at tt            121 ps
DRC markers                     0 (density not checked)
LVS                             10 of 10 items passed, SRAM as black box
Router violations               0
Wire length                     4,744,713 um on met1 to met4
==============================  ==========================================

3. Misses and their causes
==========================

Every miss stands in ``signoff/pending`` with its figure.

The scan that the flow inserts is unknown to the synthesised netlist and the
RTL, so equiv found 16 scan outputs and 13,690 registers different, and the
RTL proof 39 outputs and 12,091 registers. The configuration lacked an
[[inserted]] entry. The RTL proof also left 1,515 RTL registers and 1,480
netlist registers without a partner (the writer's bus registers, the banks'
write address and the fetch unit's base registers among them), which the
entry does not explain.

.. code-block:: text

   fail outputs: 16 of 115 outputs differ from the synthesised netlist: scan_out[0] ...
   fail registers: 13690 of 13708 registers' next states differ from the synthesised netlist
   note: 1515 registers of the RTL have no partner: u_writer.bus_data_q[95], g_bank[0].u_bank.wr_addr[8] ...

Crossings counted 28,717 unlisted paths, nearly all between clk_cfg and
clk_core, which the configuration did not name as related clocks. Structure
found s_axil_bresp[0] and s_axil_rresp[0] constant and eight address and
strobe bits unread, as the interface specifies.

Electrical found 1,747 pins over the 0.75 ns slew limit at ss, 1,224 of them
SCE pins of scan flops, worst 3.795 ns. scan_en is held constant in both
modes, so no repair after placement looked at its tree, and later repairs
had left it overloaded. 37 ports (beam_detect, both resets and the scan
ports among them) reach logic with no buffer. The record check failed since
no run had yet been made with ``--record``.

After the run the configuration gained the [[inserted]] entry for the scan
ports and scan_en, related_clocks for clk_cfg and clk_core, [[crossing]]
entries for beam_detect and both resets, and [[allow]] entries for the
constant and unread port bits. The flow gained a stage between routing and
the ECO (``flow/test_nets.tcl``) that lifts the case analysis of scan_en and
test_mode, buffers the ports and repairs both trees, then routes the touched
nets. A partial run on the layout that the changed flow made from the same
routed database (``--only equiv,crossings,structure,electrical``, under a
scratch name so that the full run's report stayed) gave the figures below.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 68 pins over; worst clkbuf_leaf_5__00571_/A 1.109 ns

The port buffers cost 0.25 ns of setup: that layout had +0.268 ns at ss and
+0.106 ns of hold at ff by the router's timer, against +0.520 and +0.109
before. Its slack, clocks, routing and decks were not judged by sign-off.
The 68 pins that remain are leaves of three clock-gated subtrees whose
first buffer drives long wires, which the tree stage must size or split.
The RTL proof was not run again, since it takes 50 minutes.

4. Project checks
=================

The project's own checks ran on the same layout after sign-off, and all
passed.

=====================  =====================================================
Check                  Result
=====================  =====================================================
floorplan-check        PASS, 41.15 % utilization, pin sides, 16 chains
clock-report           PASS at ss, tt and ff (``runs/cts_balanced.rst``)
scan-shift             PASS, 16 chains shift from scan_in to scan_out
fourstate              PASS, 1,152 checks, no control output unknown
latency                PASS, first strobe at E(8 + D), 5 cycles to the pin
=====================  =====================================================
