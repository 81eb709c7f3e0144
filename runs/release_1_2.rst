.. ============================================================================
.. release_1_2.rst : registered ready outputs as a metal-only change
.. ============================================================================

=====================================
Release 1.2: registered ready outputs
=====================================

Release 1.2 makes the three AXI4-Lite ready outputs register outputs (specification, section 13) on release 1.1's routed layouts, in metal alone, with the spare cells (specification, section 12.3). The RTL and bench changes are patches in eco/, the new RTL is synthesized with release 1.1's script and settings, and eco/ready_layout.tcl patches each revision's final database, which the main flow rebuilds unchanged from the same checkout. Runs 51 to 56 were made in a working build folder whose main-flow part is a copy of run 49's, and run 57 signed off run 56's layouts there.

1. The patch
============

The release netlist takes a write when an and3b of the idle flag's complement and both write valids is high, and a read through an a21oi and a nand2 on arvalid. The patch adds two registers, set for one cycle in the cycle after their valids are seen while the slave is idle, and lets the release logic see wvalid and arvalid only while their ready is set. The port buffers of the three ready outputs take the registers. The synthesized netlist of the patched RTL (141f80f6c6f5674d) was proved equal to the patched RTL by the equivalence checker (``make eco-equivalence``, 27 s), and sign-off's equivalence and RTL checks prove the final layouts against it.

2. Runs
=======

The table gives each run of the change, the worst slew on the nets the stage touched (the flow's extraction, against its own repair limit of 0.64 ns), and what it decided. The first figure is the base's, the second the strip's.

====  ================================================  ===============  ===================================================
Run   Mapping                                           Worst slew (ns)  Result
====  ================================================  ===============  ===================================================
51    nine gates on the idle flag, spares nearest       not reported     strip stopped: its valids reach the accept logic
      ready_q                                                            through a hold buffer; spares 300 um away in the
                                                                         strip
52    sign-off of run 51 with the spares nearest the    1.019, 1.249     slew failed in both, strip's base layers failed
      accept logic                                      (sign-off)       on a router diode
53    idle flag made again from the registers'          0.922, 1.162     two clusters; weak gates between them
      outputs, two clusters
54    the same, taps on the nearest buffered net and    0.758, 0.969     the write ready register drives both clusters
      the registers' scan multiplexers
55    freed repeater for the idle flag, one cluster     0.735, 0.758     arvalid's buf_1 drives two gates 80 um away
56    freed repeaters for the idle flag and arvalid     0.523, 0.730     kept
57    sign-off of run 56                                within limits    crossings failed in shift mode, then listed
====  ================================================  ===============  ===================================================

Run 51 took the spares nearest ready_q. In the strip ready_q stands 230 um west of the accept logic, and cluster 01 in the north margin, 300 um from the AXI4-Lite pins, was nearest, so the stage now measures from the accept logic. Its check that the accept is fed by both valids stopped on the strip, where awvalid passes a hold buffer first, and now follows repeaters. A trial on the base, with the delay cell of the hold step, read +0.085 ns of hold at the write register before it and +0.112 ns after.

Run 52 signed off the layouts of run 51. Every check but two passed in both revisions, equivalence and the RTL check among them. The slew check failed on three nets that the spares drive or load over distance:

::

   fail slew/func/ss_100C_1v60: 9 pins over; worst spare_43_inv_0/A 1.019 ns (at most 0.75), _31175_/Y 1.019 ns
   spare_42_nand2_0/B 0.922912, input28187/X 0.922742, spare_43_flop_0/D 0.836529   (base, max_slew.rpt)
   fail slew/func/ss_100C_1v60: 15 pins over; worst spare_41_flop_1/D 1.249 ns (at most 0.75)   (strip)

The idle flag's driver is a nand4_1 80 um from cluster 43, arvalid's input buffer is a buf_1 180 um from cluster 42, and a nor2_1 in cluster 42 drove a register D pin in cluster 43. In the strip the frozen check failed on the base layers:

::

   fail base_layers: 5 changes: FILLER_419_5170 (sky130_fd_sc_hd__fill_4 gone from 2383.72 1237.6 MX), ...
        ANTENNA_206 (sky130_fd_sc_hd__diode_2 new at 2385.1 1237.6 MX), FILLER_ANT_1 (...new...), FILLER_ANT_2 (...new...)

The router had cured one antenna fault with a diode in place of two fill cells. The stage now routes with metal bridges alone, and no later run added a cell.

Runs 53 and 54 made the idle flag again from the four handshake registers' outputs. That takes three gates more, so the next cluster (42 in the base, 40 in the strip) took the rest, and every net between the clusters needed a strong driver that the nearest cluster could not spare. The registers' scan multiplexers took the last gate of each next state, but the write ready register still drove its two port buffers, its own cluster and the next one (0.758 and 0.969 ns at the awready port buffer).

Runs 55 and 56 keep the whole patch in the nearest cluster. The change frees the repeaters that drove the old ready outputs from the accept logic, and the stage takes the two nearest the nand4_1 and arvalid's input buffer to carry those nets to the cluster. A freed delay buffer (clkdlybuf4s50_1) drove arvalid's 80 um at 0.52 ns in the base, a freed clkbuf_1 at 0.73 ns in the strip; sign-off read both within the limit (run 57).

Run 57 passed every check but one in both revisions. Shift mode had never been searched for crossings, since it only shifted the chains; the new registers load through their scan multiplexers, so it now is, and test_mode's reset bypass gave 4,843 (base) and 4,814 (strip) crossings from rst_core_n and rst_cfg_n. The change's configurations list them for shift mode as scheme other, with the reason that the resets change only between shifts.
