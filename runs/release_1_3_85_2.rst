.. ============================================================================
.. release_1_3_85_2.rst : second layout of the 85 MHz grade, released
.. ============================================================================

===========================================================
Release 1.3-85.2: the second layout of the 85 MHz grade
===========================================================

Release 1.3-85.2 is the 85 MHz grade laid out again from the RTL that carries the four repairs of runs/repairs_85.rst, with the ID, register map, pins and outline of release 1.3-85. Run 118's layouts had passed every sign-off group without the release bars, but two of the project's checks failed on the base. Both causes were mended in the layout flow and in the failing case of the final equivalence, both revisions were laid out again, and ``signoff run --release`` gave SIGNOFF PASS in both (run 122).

1. Runs
=======

The table gives each run. Slacks are sign-off's, at ss_100C_1v60 in the func mode for setup and at ff_n40C_1v95 for hold.

====  ===============================  ===============================  ===============================
Run   What was run                     Base                             Strip
====  ===============================  ===============================  ===============================
119   ``make signoff                   run 118's layouts again, same    run 118's layouts again
      SIGNOFF_FLAGS=--release`` from   clock report; failing case of
      an empty folder at 0384656,      the final equivalence
      stopped in DRC                   INCONCLUSIVE
120   clock splits of register pins    clock-pin slew 164.9 ps at tt    every group that ended passed
      only, from an empty folder on    (limit 150), clocks failed
      b17d35f's flow, stopped in DRC
121   ``make signoff`` at b4c336c,     SIGNOFF PASS, +0.329 ns,         SIGNOFF PASS, +0.337 ns,
      larger leaf drivers (ECO stage   +0.055 ns, every project check   +0.088 ns, every project check
      onward on run 120's databases)   passed                           passed
122   ``signoff run --release`` in     SIGNOFF PASS, 31 checks          SIGNOFF PASS, 31 checks
      run 121's folder at 3c05e1e
123   ``make signoff                   SIGNOFF PASS with run 122's      SIGNOFF PASS with run 122's
      SIGNOFF_FLAGS=--release`` from   figures, every project check     figures, every project check
      an empty folder at 3c05e1e       passed                           passed
====  ===============================  ===============================  ===============================

Run 119 stopped once runs 120 and 121 had superseded its layouts. Every group that ended in it passed, and rebuilt passed on run 118's committed views, so the rebuild from an empty folder gave run 118's layouts again. Run 121 took run 120's databases up to the test-net stage, whose inputs had not changed, and built the ECO stage, the GDS and the hand-off views again. Run 123 built the release's commit from an empty folder with the release bars: rebuilt passed on the committed views, sign-off's figures equal run 122's, and none of the project's steps failed.

2. Clock splits in series
=========================

The base's clock report of runs 118 and 119 placed u_tables.commit_data_q[30], a register behind s_axil_wdata, 0.730 ns after clk_cfg's mean insertion at ss (limit 0.500 ns). It stood behind three clkbuf_16 in series, each placed by a later pass of the ECO's split of slow clock nets:

.. code-block:: text

   clock_split_23182          A at 6.687 ns, on clknet_leaf_70_clk_cfg (a clkbuf_4 leaf)
   clock_split_23180          A at 6.968 ns
   clock_split_23176          A at 7.179 ns
   commit_data_q[30]/CLK      7.380 ns (clk_cfg mean 6.651 ns)

The first pass gave the leaf's farthest register a driver of its own. Each later pass found the leaf's near registers still over the aim (up to 0.240 ns at ss on clkbuf_leaf_644_clk_core), ranked every load of the net by distance, took the earlier split's buffer as the farthest load and put another buffer in front of it. The near registers kept their slew, and the register behind the chain came later with each pass. The register g_beam[3].u_beam.u_pipe.strobe_3_q stood behind a chain of three on clk_core in the same way, at 7.406 ns.

Run 120 drew the split's far group from register clock pins alone and left at least one register on the driver. The chains went, and the port registers stood within 0.355 ns (clk_cfg) and 0.322 ns (clk_core) of the mean. But the base's clkbuf_4 leaf 644 then took three split buffers for one or two registers each, and their clkbuf_16 inputs and wires took its six remaining registers from 0.240 to 0.267 ns at ss. Sign-off read 164.9 ps at tt on g_beam[0].u_beam.u_pipe.low_3_q[7], 11 pins over 150 ps:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 558 s
           fail slew/func/tt_025C_1v80: 164.91 ps (at most 150), g_beam[0].u_beam.u_pipe.low_3_q[7]$_DFF_PP0_/CLK; 11 of 14002 pins over

In run 121 a routed clock net over the aim takes the next larger clock buffer as its driver, and only a clkbuf_16 driver is split. One pass took the five nets over the aim to clkbuf_8 in each revision, and none was over the aim after it. No split buffer is left in either layout. The table gives the clock report at ss before and after.

==================================  ==================  ==================  ==================
Figure (base, ss, clock report)     Run 119             Run 120             Run 121
==================================  ==================  ==================  ==================
clk_core insertion, mean and max    6.627, 7.406 ns     6.627, 7.100 ns     6.626, 6.811 ns
clk_core skew                       0.921 ns            0.615 ns            0.327 ns
clk_core port registers from mean   0.292 ns            0.322 ns            0.162 ns
clk_cfg insertion, mean and max     6.651, 7.380 ns     6.650, 7.005 ns     6.652, 6.927 ns
clk_cfg skew                        0.941 ns            0.567 ns            0.486 ns
clk_cfg port registers from mean    0.730 ns            0.355 ns            0.104 ns
Clock-pin slew at tt (sign-off)     within 150 ps       164.9 ps            126.2 ps
==================================  ==================  ==================  ==================

The strip's port registers stand within 0.144 ns (clk_core) and 0.096 ns (clk_cfg) of the mean at ss in run 121, and its worst clock pin reads 120.8 ps at tt.

3. Failing case of the final equivalence
========================================

The base's failing case of runs 118 and 119 ended INCONCLUSIVE. Its generator prefers a gate before a register that drives an output port, and it counted scan_out, which the proof takes off both sides. It changed a nand2 before g_beam[2].u_beam.u_fifo.entry_q[72], the last register of a scan chain, whose difference reaches no compared port:

.. code-block:: text

   changed _39377_ from sky130_fd_sc_hd__nand2_1 to sky130_fd_sc_hd__nor2_1; its output _07972_ feeds \g_beam[2].u_beam.u_fifo.entry_q[72]$_DFFE_PP_, which drives the port scan_out[7]
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With ``--drop-port scan_out`` both revisions change the gate before u_regs.s_axil_rdata[3], and in run 121 both cases ended NOT-EQUIVALENT with the gate named:

.. code-block:: text

   FAIL  final equivalence: NOT-EQUIVALENT (exit 1, not equivalent; 68 s, 1737 MB peak, [14134, 14228] registers golden/candidate)
         why: the designs differ at s_axil_rdata[3] in frame 12; suspect cell _46733_ (sky130_fd_sc_hd__nor2_1)

4. Results
==========

The table gives run 122's figures, which equal run 121's. Setup and hold are the worst of both modes where one figure is given.

=========================================  ==============================  ==============================
Figure                                     Base                            Strip
=========================================  ==============================  ==============================
Verdict, with --release                    SIGNOFF PASS                    SIGNOFF PASS
Setup, func, ss / tt / ff                  +0.329 / +2.213 / +2.512 ns     +0.337 / +2.090 / +2.419 ns
Setup, shift, ss                           +1.432 ns                       +1.328 ns
Hold, ss / tt / ff                         +0.359 / +0.145 / +0.055 ns     +0.392 / +0.186 / +0.088 ns
Clock latency and skew, ss                 6.33 ns, 0.46 ns                5.01 ns, 0.38 ns
Clock pin slew, tt                         126.2 ps                        120.8 ps
Logic cells                                44,989                          44,989
Cell area                                  820,099 um2                     834,809 um2
Power at the workload                      161.1 mW                        162.1 mW
By kind: internal, switching, SRAM adder   86.6, 19.9, 54.4 mW             86.4, 21.1, 54.4 mW
Clock network                              21.7 mW                         21.8 mW
Static IR drop                             0.26% (4.76 mV)                 0.26% (4.64 mV)
Router violations, DRC, LVS                0, 0, passed                    0, 0, passed
Line and branch coverage                   99.7%, 99.3%                    99.7%, 99.3%
Mutants, all and control                   90%, 90%                        90%, 90%
=========================================  ==============================  ==============================

The project's checks of run 121 passed in both revisions. Utilization after global placement is 42.26% in the base and 48.77% in the strip. The six synchroniser pairs stand at most 18.8 um (base) and 15.8 um (strip) apart, each on one clock leaf, and the revision ties form one row of 6.9 um. The worst core-reset recovery path at ss passes 26 cells in the base (+2.980 ns) and 34 in the strip (+0.339 ns). The NCO decision reaches the east pins in 5 cycles, the 16 chains shift, the control outputs are known after each reset, the timing models match the block, and the kept pins equal releases 1.2's and 1.3's. Both final netlists are EQUIVALENT, and both failing cases name their gate.

5. Not done
===========

- The aims of signoff/pending still stand: clk_core's insertion (6.63 ns in the base, 5.17 ns in the strip, against 4.06 ns), the match of the two clocks' insertion (0.066 ns at ff in the base, 0.092 ns at ss in the strip, against 0.05 ns) and the clock network's power (21.7 and 21.8 mW against 20 mW).
- The timing-model check still passes an optimistic output model, and sign-off holds the SRAM address and mask pins to 0.75 ns rather than the flow's 0.15 ns.
- No mutant draw with another seed was run on this RTL.
