.. ============================================================================
.. place_outline.rst : outline sized for the placed cell area
.. ============================================================================

=====================================
Outline and utilization at placement
=====================================

The first placement sized the outline as the plan derives it, with the free
area equal to the scan netlist's cell area over 0.404. Timing-driven global
placement then added slew, load and fanout buffers, and its repair and the
later repair_design added more, so the placed design stood at 48.63 percent
against the target of 42 percent within one point.

.. code-block:: text

   GPL-0107 Timing-driven: repair_design delta area: 98331.809 um^2 (+14.46%)
   GPL-1013 Total timing-driven delta area: 106996.37 (+15.73%)
   FAIL  utilization  48.63% of 1700469 um2 free (target 42 +- 1)

1. Cause and fix
================

The placed standard cells came to 1.167 times the scan netlist's area
(799,379 against 685,126 um2). The 0.75 ns slew limit of the constraints
accounts for about half of the growth: with the Liberty's own 1.5 ns the
placer added 6.2 percent, not 15.7, but the worst slack fell from +1.36 to
+0.68 ns, so the limit stays. The outline now takes the scan netlist's area
times the measured growth (``placement_growth`` in ``flow/config.tcl``) over
0.404, and the SRAM array is centred between equal west and east strips.

The table compares the two placements.

==============================  =================  =================
Figure                          Plan's outline     Grown outline
==============================  =================  =================
Die (um)                        2455.94 x 1637.44  2541.96 x 1694.56
Core (um)                       2444.90 x 1626.56  2530.92 x 1683.68
Free area (um2)                 1,700,469          1,984,952
Strip depth D (um)              87.04              103.36
South margin (um)               213.62             268.82
Utilization                     48.63 %            42.28 %
Worst slack at ss (ns)          +1.362             +0.788
Total negative slack (ns)       0                  0
==============================  =================  =================

The strip revision (run 7) takes the same die less 103.36 um at the south
edge. It placed at 48.59 percent utilization (target 48 within one point) with
+1.003 ns of worst slack, and its north, west and east pins match the base's
(``make floorplan-check REVISION=strip``, which was also seen to fail on a
moved pin).

The growth factor must be measured again when the RTL changes by more than a
few percent, and the outline is frozen with the RTL.

2. Worst paths
==============

Every path meets at placement. The worst ones, at ss with ideal clocks:

==========  =========================================================================
Slack (ns)  Path
==========  =========================================================================
+0.788      u_writer.lines_written_q to g_beam[0].u_beam.u_fifo.count_q (writer count into the FIFO fill, west strip to hub)
+0.828      u_tables.g_beam[3].u_constant.q to g_beam[3].u_beam.u_walker.ev_clip (beam constant add and clip)
+0.867      g_beam[2].u_beam.u_timer.zone_pos_q to u_timer.inc_q (linearity zone to NCO increment)
+4.044      s_axil_awaddr to u_regs.rdata_q (register decode, clk_cfg)
+4.129      s_axil_wvalid to s_axil_arready (combinational path through lvp_regs)
==========  =========================================================================

The AXI4-Lite ready outputs depend combinationally on s_axil_wvalid, so the
path uses both north budgets (10.7 ns each) within one clk_cfg period.

3. Open
=======

After detailed placement three SRAM address pins of bank 1 exceed the flow's
0.15 ns limit (0.16 to 0.21 ns). Repair after the clock tree is to mend them.
