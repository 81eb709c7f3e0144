.. ============================================================================
.. cts_balanced.rst : clock trees round the SRAMs, at one insertion delay
.. ============================================================================

=====================================
Clock trees at one insertion delay
=====================================

The clock stage builds the trees of clk_core (9,059 sinks, 16 of them SRAM
clock pins) and clk_cfg (4,665 sinks), then repairs setup at ss and hold at
ff in both modes. The trees looked sound at the clock stage and fell apart at
global route.

1. Cause
========

The SRAMs block met1 to met4 over their whole area, 55 percent of the core.
The tree builder plans its wires straight across them, and the global route
then leads them round through the channels. On the first placement at
SEGMENTS = 16 the clock nets came out about twice as long as planned.

.. code-block:: text

   net                      wire capacitance (pF)
                            at the clock stage   at global route
   clknet_4_0_0_clk_core    0.189                0.372
   clknet_6_0_0_clk_core    0.113                0.188

   CTS-0903 Estimated: skew of clk_core 1350.9 ps, of clk_cfg 366.3 ps ...
            setup slack -926.8 ps, hold slack -157.1 ps

The worst paths ran inside the threshold matrices' read port
(u_tables.u_threshold_port.valid_q[3] to data_q[*]), whose launch clock came
0.8 ns after its capture clock, and hold repair then padded their D pins with
delay cells.

2. Trials
=========

Each tree below was built on the same placement and judged at global route,
before and after repair. Skew is that of clk_core at global route.

===========================================  ===========  ============  ============  ===========
Tree                                         Skew (ps)    WNS GR (ns)   Hold GR (ns)  WNS after
===========================================  ===========  ============  ============  ===========
skew on purpose, clocks on met3 to met4      -            +0.214        -0.147        -0.651
balanced, clocks on met3 to met4             1,351        -0.927        -0.157        -1.793
balanced, clocks on met2 to met4             697          -0.032        -0.057        -
balanced, clocks on met1 to met4             1,272        -1.213        -0.461        -
===========================================  ===========  ============  ============  ===========

The flow now builds balanced trees (no skew on purpose) with met2 to met4 for
clock wires, and with the default rule on clock nets, since wide and spaced
trunks took tracks that the channel mouths need. The tree builder's repair
of a standing tree (repair_clock_tree) gained under 0.15 ns of skew at global
route and is not used.

3. Insertion balance
====================

The tree builder balances each clock alone, and clk_cfg, with fewer sinks,
came out about 0.6 ns earlier than clk_core. The clock stage therefore puts
delay cells between the earlier clock's port and its root, the largest that
brings the two closer first, until the mean insertions at ss differ by under
50 ps or no cell brings them closer. In the final run the cells went two on
each clock: a large cell on clk_cfg overshot but was kept as the closer of
the two, so both insertions carry delay that trying smaller cells first
would have saved.

.. code-block:: text

   CTS-0901  Latency 3392.3 - 3720.2 ps, skew 327.9 ps   (clk_core)
   CTS-0901  Latency 2917.9 - 3094.7 ps, skew 176.8 ps   (clk_cfg)
   clock balance: 4 delay cells, clk_core 4.512 ns, clk_cfg 4.445 ns

4. Routed trees
===============

``make clock-report`` times the routed design once for each corner, each in
a session of its own, on extracted wires. The table gives its figures.

=============  ==========  =====================  ==========  ===========  ==========  ==============
Corner         Clock       Insertion (ns)         Mean (ns)   Skew (ns)    Port regs   SRAM pins
=============  ==========  =====================  ==========  ===========  ==========  ==============
ss_100C_1v60   clk_core    4.564 to 4.965         4.702       0.401        0.252       +0.032
ss_100C_1v60   clk_cfg     4.697 to 5.596         4.895       0.899        0.196       -
tt_025C_1v80   clk_core    2.626 to 2.870         2.717       0.244        0.145       +0.018
tt_025C_1v80   clk_cfg     2.664 to 3.239         2.785       0.575        0.121       -
ff_n40C_1v95   clk_core    1.802 to 1.980         1.875       0.178        0.096       +0.010
ff_n40C_1v95   clk_cfg     1.813 to 2.226         1.895       0.412        0.077       -
=============  ==========  =====================  ==========  ===========  ==========  ==============

Port regs gives the largest distance of a register on a port path from its
clock's mean insertion, which sign-off holds to 0.5 ns in a block with
macros. SRAM pins gives the mean of the 16 SRAM clock pins against the
registers of clk_core. The mean insertions of the two clocks differ by
0.193 ns at ss, 0.068 ns at tt and 0.020 ns at ff, within the script's
0.25 ns. The skew of clk_cfg comes from the clock gates of the tables, which
the tree builder balances only coarsely against their ungated neighbours.
The report was seen to fail on a bad input (``make clock-report-fails``,
which gives it a DEF in place of a database, so no corner leaves a report).

5. Not done
===========

The trees are the tree builder's own, balanced from the root. A trunk of
the project's own through CH1, CH2 and the hub, with the SRAM clock pins and
their capture registers on common leaves, was not built.
