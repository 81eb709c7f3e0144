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
58    ``make signoff`` at a6cac7c                       0.523, 0.730     recorded; committed views stale, one failing case
                                                                         ran on the wrong copy
59    ``signoff run --release`` at d347924              within limits    release 1.2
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

Run 57's DRC was still running when the memory of the machine ran out under run 58's sign-off runs, which had started beside it; it was stopped there, and runs 52 and 58 cover DRC.

3. Runs 58 and 59
=================

Run 58 was ``make signoff`` in a clone at commit a6cac7c, in a build folder that held run 49's release 1.1 layouts. The main flow rebuilt nothing, since its scripts are those of run 49, and both release 1.1 configurations gave SIGNOFF PASS again with every check of the project's own passing. ``make eco-signoff`` then synthesized the patched RTL, changed both layouts, built their views and signed them off with ``--record``. Both change configurations passed every check but the comparison of the committed views:

::

   fail views/eco/base/solano_lvp.lef: differs from build/handoff/eco/base/solano_lvp.lef
   fail views/eco/strip/solano_lvp_tt.lib: 1268 entries differ from build/handoff/eco/strip/solano_lvp_tt.lib: ...

The committed views had been written from the change's layouts of run 56, before an unused procedure was taken out of the stage. Run 58's layouts equal those that the stage made again in the working folder afterwards, so the stage repeats exactly, but they differ from run 56's in the route of some nets (one pin's antenna area in the base abstract), and that cause was not traced further. The views of run 58 were committed (d347924). Of the project's own checks of the change, the mask comparison's failing case in the strip took the base's changed copy, which had the same path in both revisions, and compared the whole die; it was stopped after 18 minutes. The copy now lies in each revision's stage folder (3d4070a), and in the folder of run 59 the strip's failing case then failed as it must, on poly, diff and li1. Every other step of the change passed: the spare-cell check with the spares in use, the mask comparison, the clock report, the scan shift, four-state and latency checks, the model check, the hand-off check (the ready outputs with clock arcs only) and its two failing cases, and the kept pins of both revisions against each other and against release 1.1's abstracts.

Run 59 was ``signoff run --release`` on both change configurations in the same folder at commit d347924, nothing rebuilt, and signed release 1.2 off:

::

   PASS  frozen       4 of 4 items passed, 468 s
   PASS  drc          3 of 3 items passed, 1522 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS solano_lvp_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS solano_lvp_strip_eco: 32 passed; not applicable: levels, faults

After the release the model check was given the same hold on the ready outputs as the hand-off check (commit a284aa5). ``make eco-run-model-check REVISION=base`` in the working folder printed, for each of ss, tt and ff, ``PASS  ss model: s_axil_awready, s_axil_wready, s_axil_arready with clock arcs only``, and the script failed all three of release 1.1's models on their 12 arcs from s_axil_awvalid and s_axil_wvalid. The strip's models passed the hand-off check's hold in run 58.

CI passed 22 of 22 steps on a clean clone at commit ea6edf7, with the change's synthesis, equivalence, bench and the patched bench's failure on release 1.1's RTL among them.

4. Figures
==========

The table gives sign-off's figures for the change, against release 1.1's (run 50) where they differ.

==================================  ======================================  ======================================
Figure                              Base                                    Strip
==================================  ======================================  ======================================
Verdict (run 59, release bars)      SIGNOFF PASS                            SIGNOFF PASS
Setup func, ss / tt / ff            +0.137 / +2.250 / +2.531 ns             +0.166 / +1.700 / +2.137 ns
Setup shift, ss / tt / ff           +1.493 / +2.250 / +2.531 ns             +1.346 / +2.194 / +2.504 ns
Hold, both modes, ss / tt / ff      +0.494 / +0.223 / +0.113 ns             +0.309 / +0.193 / +0.093 ns (1.1:
                                                                            +0.098 at ff)
Cells added, removed, resized,      0, 0, 0, 0                              0, 0, 0, 0
moved
Nets rerouted                       38                                      130
Router violations, DRC, LVS         0, 0 markers, passed                    0, 0 markers, passed
IR drop, power                      0.27% (4.84 mV), 140.4 mW               0.22% (4.05 mV), 139.2 mW
Clock insertion at ss, skew         5.91 ns, 0.56 ns                        4.86 ns, 0.39 ns
Port skew, clock pin slew at tt     0.206 ns, 131 ps                        0.149 ns, 133 ps
Coverage, mutants                   99.7% and 99.1%, 93% and 90%            99.7% and 99.1%, 93% and 90%
==================================  ======================================  ======================================

The worst slack of each revision is on the paths of release 1.1, which the change does not touch. The change's own paths have hold slacks at ff of +0.10 ns or more in the flow's extraction (the base's write register after its delay cell), and many nanoseconds of setup slack in the 26.666 ns clk_cfg cycle. The strip's arvalid net read 0.730 ns of slew in the flow's extraction, over the flow's own repair limit of 0.64 ns, and sign-off found no pin over its limit of 0.75 ns.

5. Masks
========

scripts/compare_masks.py compared each revision's release 1.1 GDS with its changed GDS, layer by layer (run 58). Both revisions differ on the same eight masks and no other:

::

   masks differing: 8
     mcon.drawing             67/44
     met1.drawing             68/20
     via.drawing              68/44
     met2.drawing             69/20
     via2.drawing             69/44
     met3.drawing             70/20
     via3.drawing             70/44
     met4.drawing             71/20

In the base the top cell gained 90.6 um2 of met2 and lost 13.0 um2, gained 79.4 um2 of met3 and 89.2 um2 of met4; li1 has the same geometry, its shapes rearranged under the new li1-to-met1 via cells. met5, via4 and every layer from the wells to li1 are identical, which sign-off's frozen check also found for the cells and the fill.

6. Spares
=========

The spare-cell check of run 58 (``make eco-spares``) gave the spares in use and those left:

=================  ======================================================  ======================================================
Item               Base                                                    Strip
=================  ======================================================  ======================================================
Used               12 of cluster 43: 2 flop, 2 nor2, 2 nand2, 2 inv,       10 of cluster 41: 2 flop, 2 nor2, 2 nand2, 2 inv,
                   mux2, aoi21, delay, buf                                 mux2, aoi21
Left               660: 47 aoi21, 47 buf, 47 delay, 94 flop, 94 inv,       662: 47 aoi21, 48 buf, 48 delay, 94 flop, 94 inv,
                   47 mux2, 94 nand2, 94 nor2, 48 xor2, 48 tie             47 mux2, 94 nand2, 94 nor2, 48 xor2, 48 tie
Freed repeaters    hold26453 and rebuffer5933 (clkdlybuf4s50_1)            _61296_ (buf_1) and rebuffer6034 (clkbuf_1)
=================  ======================================================  ======================================================

7. Not checked
==============

The equivalence checker's own proof of the base's final netlist of the change against the patched RTL (a trial in the working folder) ended undecided, with the registers beside the clock gates' copies unpaired, so the change's layouts rest on sign-off's equiv and rtl checks. The two new registers are on no scan chain and are not tested by scan. Shift mode's reset crossings are listed with a reason and not verified. Run 57's DRC did not finish.
