.. ============================================================================
.. verification.rst : testbench runs, coverage, mutants and netlist checks
.. ============================================================================

=======================
Solano-LVP verification
=======================

1. Testbench
============

The top-level testbench (tb/) was written from the specification and the interface document, without reference to the RTL's internals. It drives the stream, beam-detect and AXI4-Lite ports, computes the expected strobe, phase and code of every pixel from the specification's equations and the data it sent, and compares them at the pins in every cycle. It also checks every AXI4-Lite response, the error flags and the event counts. The sign-off command runs it in Verilator, once for each run below.

The table lists the runs.

===============  ====================================================================================
Run              Content
===============  ====================================================================================
workload         four beams at increment 1.0, slope 1/64, aligned, 16 lines of 5,120 pixels; prints
                 beam_pixels_per_cycle and underrun_pixels; first strobe at E(8 + D)
pages            pages of 6 and 9 lines back to back, a gap, five one-word lines, then a page whose
                 beam 0 edge comes with RUN at 0
stream           short, long, missing tlast, mid-line tuser and no-page beats, pixel by pixel
tables           every table written during a line; PROFILE and BEAM_CONSTANT refused
clip             offsets below 0 and above 4 lines, beam constants at their limits, every dither
                 fraction against every threshold of rows 0 to 3, then a scan that ends while its
                 walker lags, with no clip flagged after the end
beam_detect      first edges before BD_MIN, bounce, early and missed edges, cut, BD_MAX below BD_MIN,
                 ERROR clears and FACET_COUNT writes beside an edge, edges on all four beams 1 to 4
                 cycles after a timeout and at BD_MAX
core_reset       core reset alone in mid-line, access and beat in the first cycle after it
cfg_reset        configuration reset alone with a response pending, access after it
registers        map, reset values, SLVERR rules, staging, W1C, irq, write and read together
steep            steep sawtooth profiles with steps of up to 4 lines
beams            least start delay with early edges and cuts, then with lines ending after late words
scans            next page's first beat held, early edges, one decision per scan, short pages
===============  ====================================================================================

The workload gives beam_pixels_per_cycle 1.0 and underrun_pixels 0 (sign-off bench check of run 27, commit 845d84c). scripts/check_segments.sh builds the workload at SEGMENTS = 16 and 48 and gave 1.0 at both (run at commit 4b37bce).

2. Coverage and mutants
=======================

The figures of this section come from the sign-off run of bench,coverage,mutants at commit ef7f6f9. The coverage check over all runs gave 99.69% of lines (974 of 977) and 99.07% of branches (427 of 431), with no exclusion. The points not reached are the walker's repeated threshold-row request, the saturation of the beam-detect interval counter and of the window's credit after 2^20 cycles, and the test-mode bypass of the reset synchroniser.

Every module now takes mutants, lvp_walker included. The walker writes each select position through its own constant part-select, which the mutant tool reads as written, and lvp_reset_sync drives no asynchronous clear that the tool could delay.

The mutant check caught 28 of the 30 mutants drawn over all modules (93.3%, bar 85%) and 18 of the 20 in control logic (90%, bar 70%). It set aside three that change only a RAM's idle pins, unused reads or scan mode, and proved one equivalent. With the walker drawn, a stuck bit in beam 2's copy of the threshold row survived at first. The clip run's third page sweeps the dither fraction from 0 to 255 along a line, so every beam meets each threshold of its row at f = T and at f = T + 1, and that mutant fails at pixel 784. A lost reset of the writer's tready register survived an earlier draw, and the core_reset run offers a beat from the edge that enters reset, which catches it.

The four survivors are listed below with the reason that no run catches them.

=========  =======================================================  ========================================================
Mutant     Change                                                   Why no run catches it
=========  =======================================================  ========================================================
7          g_beam[3] line_stop_q stuck at 0 in the output FIFO's    a cut that starts a printed scan flushes the FIFO
           flush                                                    through the scan's start in the same cycle, and a cut
                                                                    that starts no scan leaves words that the next start
                                                                    clears before any strobe
11         bit 0 of bank 3's round-robin pointer stuck at 0         changes only the order of grants at bank 3, which moves
                                                                    a read by a few cycles against a lead of several words
98         '!word_start' inverted in the room condition of beam     the walker waits for a free record slot inside a word
           2's walker                                               instead of before it, so it holds three records ahead
                                                                    instead of four, and the FIFO stays full without the
                                                                    fourth
108        '!flush' stuck at 1 in the valid of beam 2's select      a stale record reaches the fetch only after a cut that
           stage                                                    starts no scan, and the next printed scan flushes it
                                                                    and drops its answers before any strobe
=========  =======================================================  ========================================================

Survivors 11 and 98 were run against a sustained bank conflict at the steepest slope for which the specification (section 5.3) holds the sustained rate. A page of 1,024-pixel lines had a profile rising and falling between 0 and 63/64 line at slope 1/64, and beam constants of 0, 1, 2 and 3 lines. The four beams therefore read distinct lines and ask one bank for eight different words in every word column. All beams ran at increment 1.0 with a start delay of 64, and their edges fell in the same cycle. A build of the bench with probes on the output FIFO, the walker's records and the scheduler, outside the sign-off runs, measured this page and the workload run on the RTL as written and with each mutant applied by hand. The FIFO figure is the least number of words in the FIFO when a word leaves it, over every line but its last five words. The table gives the figures.

==============  ==========  ========  ==============  ===================  ==================
Run             RTL         Underrun  Least words in  Most records ahead   Longest wait for a
                                      the FIFO        in beam 2's walker   grant at bank 3
==============  ==========  ========  ==============  ===================  ==================
bank conflict   as written  0         4               4                    3 cycles
bank conflict   mutant 11   0         4               4                    3 cycles
bank conflict   mutant 98   0         4               3                    3 cycles
workload        as written  0         4               4                    3 cycles
workload        mutant 11   0         4               4                    3 cycles
workload        mutant 98   0         4               3                    3 cycles
==============  ==========  ========  ==============  ===================  ==================

The FIFO was full whenever a word left it, with and without either mutant, so neither comes near an underrun, and the bank conflict page was not kept in the bench. A fixed priority cannot starve a beam for long, because a beam asks one bank only for the few selects of one word column and then moves on to the next bank.

Survivors 7 and 108 were run against a sweep of cuts that start no scan. Each of 16 one-scan pages of 128-pixel lines had its scan cut by an edge 20 to 35 cycles after the edge that started it, so that the cuts fall after every step of the walker within a word. Profile segments started at column 14 of a word, so that the walker takes position 15 alone. The probes saw the stale record of survivor 108 reach beam 2's fetch once, and the run passed with either mutant. That sweep was not kept in the bench either.

2.1 Ready outputs and mutant draws
----------------------------------

The bench of the registered ready outputs came with release 1.2 as a patch and has been part of tb/ since release 1.3. The AXI4-Lite driver takes the write address and write data in handshakes of their own and holds each valid until its ready, so it accepts any ready timing that the protocol allows. It moves its inputs 20 ns after a clk_cfg edge, and a monitor fails the run on any change of s_axil_awready, s_axil_wready or s_axil_arready at a time other than a clk_cfg rising edge. A second check predicts the three ready outputs in every cycle from the valids and responses seen at the ports, as the specification (section 13) gives them. The registers run gained reads waiting behind a held write response, reads offered ahead of a write or beside half a write, write valids that arrive in different cycles, and valids withdrawn before their handshake.

At release 1.2 (commit a546311) the sign-off command's bench, coverage and mutant checks ran on the patched copy of the sources, and the patched registers run failed on release 1.1's RTL at the ready monitor. The figures below come from those runs.

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
Runs on the patched RTL         all 12 pass, in the simulator and in Verilator
Coverage                        99.69% of lines and 99.07% of branches
Mutants                         28 of 30 (bar 85%) and 18 of 20 in control logic (bar 70%); no survivor in
                                lvp_regs
Patched bench on release 1.1    every run fails; the registers run reports 201 ready changes between
                                clk_cfg edges
Mutants of the ready logic      20 drawn by hand, all caught; four survived before the withdrawn-valid and
                                half-write cases were added
==============================  ==========================================================================

A bench that meets the bar on one draw only is fitted to that draw, so the mutant check was run on three draws: the default seed, --seed 7 and --seed 11. Each figure below comes from one of these commands, run from the project's root (the first with no --seed):

::

    signoff run signoff/solano_lvp.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mut_default
    signoff run signoff/solano_lvp.toml --only lock,design,bench,coverage,mutants -j 4 --seed 7 --out build/mut_seed7
    signoff run signoff/solano_lvp.toml --only lock,design,bench,coverage,mutants -j 4 --seed 11 --out build/mut_seed11

"Before" is the bench at commit 5681ee1 and "after" the bench at commit a1a8612, both on the same RTL. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

=========  =====================  =====================
Draw       Before (all, control)  After (all, control)
=========  =====================  =====================
default    28 of 30, 18 of 20     28 of 30, 18 of 20
--seed 7   21 of 30, 15 of 20     25 of 30, 17 of 20
--seed 11  27 of 30, 17 of 20     30 of 30, 19 of 20
=========  =====================  =====================

The default draw caught the same numbers before and after. Its analysis that sets a mutant aside as changing only a RAM's pins or the order of words does not always finish in time: the before run and the after run set mutant 7 aside and drew mutant 33 in its place, while a run on the intermediate commit 6cba41e kept 7 as a survivor, with the same figures. Both are listed below. The --seed 7 draw stays one under the bar over all modules: of its five survivors, three change no output (13, 15, 27), one changes only how far the walker runs ahead (23), and one shows only where the specification leaves the outcome open (33).

The table lists the checks added to the bench for the survivors of the --seed 7 and --seed 11 draws. Every run passes on the RTL, in Verilator (the sign-off bench) and in the simulator, and the 12 runs take about 1.6 s together in Verilator (the scans run, the longest, 0.44 s).

===========  ==============================================  ==============================
Run          Added                                           Survivor answered
===========  ==============================================  ==============================
registers    every word of every table written with a        seed 7: 10 (threshold word 40,
             pattern, all read back, then the same with its  bit 25 stuck at 0)
             complement
all runs     AXI4-Lite address, data and strobes carry       seed 11: 102 (bresp register
             other values while their valid is low, as AXI4  loaded in every cycle, so
             allows                                          bresp moved while held)
beam_detect  window_edges: edges one and two cycles before   seed 7: 24, 95; seed 11: 20
             BD_MIN, at BD_MIN and at BD_MAX on every beam,  (window credit and timeout of
             judged to the cycle; ERROR and FACET_COUNT      the pixel timer)
             read after each
beam_detect  beam_detect held high through a core reset:     seed 7: 16 (first flop of beam
             the edge is first sampled at edge 3 after the   0's synchroniser never reset)
             release (specification, section 2), and an
             edge BD_MIN - 1 cycles after it is early
core_reset   a second core reset while every walker is in    seed 7: 90 (beam 0's walking_q
             mid-line on a line whose every column clips;    never reset)
             ERROR must read 0 after it
scans        a page of 65,535 lines with lines 0 to 7        seed 7: 0 (bit 13 of the
             written: timeouts every 3 cycles skip scans     writer's started-scan count)
             past scan 8,192, then edges start four scans,
             each beam first in one, all blanked; the next
             page's first beat ends the page
pages        a one-word page held behind an open page while  seed 11: 19 (held beat's data
             the opening beat of the page after it waits     loaded on any s_axis_tuser)
             with s_axis_tready low
steep        the two steep pages again with the beams 21     seed 11: 101 (bank 1's read
             cycles apart, so that they read different       address taking other banks'
             banks in the same cycles                        reads)
beams        UNDERRUN_PIXELS of every beam read after each   seed 11: 18 (bit 23 of beam
             line of the late-words page, so that odd        0's underrun count flipped at
             counts are read too                             each count)
===========  ==============================================  ==============================

Edges at the window's limits need the bench's beam model to the cycle, which the other runs avoid with a margin of two or three cycles. The exact_window flag lifts that margin for these edges only, and the run passes on the RTL, so the model's counts agree with it at both limits.

The survivors left are listed below with the reason that no reasonable run catches them. "Ctl" marks a mutant of the control-logic draw.

=================  ============================  ==============================================
Draw and mutant    Place and change              Why no run catches it
=================  ============================  ==============================================
default 7          lvp_beam.sv:223, beam 3:      a cut that starts a printed scan flushes the
                   line_stop_q stuck at 0 in     FIFO through the scan's start in the same
                   the output FIFO's flush       cycle; after a cut that starts none, the pixel
                                                 timer issues no strobe and the next printed
                                                 scan's start empties the FIFO first. No output
                                                 can differ
default 33         lvp_walker.sv:326, beam 0:    the lowest select no longer restarts at a
                   sel_pos_q[3] stuck at 1 in    word's first column, so each record reads from
                   'sel_pos_q == 4'd0' of the    the lowest select since reset up to its
                   record's lowest select        highest; the merge takes each pixel from its
                                                 own select all the same, so only extra reads
                                                 are made, within the sustained rate
default 11         lvp_read_sched.sv:88: bit 0   changes only the order of grants at bank 3;
                   of bank 3's round-robin       measured in section 2 against a sustained bank
                   pointer stuck at 0            conflict with no loss
default 98 (ctl)   lvp_walker.sv:233, beam 2:    the walker holds three records ahead instead
                   '!word_start' inverted in     of four; performance only, measured in section
                   the walker's room             2
default 108 (ctl)  lvp_walker.sv:307, beam 2:    a stale record reaches the fetch only after a
                   '!flush' stuck at 1 in        cut that starts no scan, and the next printed
                   sel_valid_q                   scan flushes it (section 2)
seed 7 13          lvp_table_port.sv:45: the     the register reloads from the walkers'
                   threshold port's valid_q      requests at every edge, which are 0 from the
                   never reset                   first edge of a reset, and the walkers it
                                                 feeds are in reset in the one cycle it may
                                                 differ. The clock must run for a reset
                                                 (specification, section 2), so no output can
                                                 differ. The same lost reset of the linearity
                                                 port was proved equivalent in the --seed 11
                                                 draw
seed 7 15          lvp_beam.sv:212, beam 0:      as default 7
                   line_stop_q stuck at 0
seed 7 23          lvp_walker.sv:233, beam 0:    the walker waits for a record credit at every
                   '!word_start' stuck at 0 in   column, not only at a word's first, so it
                   the walker's room             holds three records and part of a fourth
                                                 ahead; performance only, as default 98
seed 7 27          lvp_line_writer.sv:168:       a done beam has ended the page's last scan, so
                   '!done[b]' stuck at 1 in      its scans plus two exceed a quarter of every
                   free_current                  line number of the page and it never holds a
                                                 slot; redundant
seed 7 33          lvp_pixel_timer.sv:164, beam  the credit passes 2^20 only after a million
                   1: bit 8 of the window        cycles of timeouts, or at a timeout that
                   credit's saturation value     counts a BD_MAX just raised, as when the scans
                   inverted                      run's long page raises BD_MAX from 3 (coverage
                                                 reaches the arm there). The saturated value
                                                 shows only with BD_MIN above 0xFFEFF, where
                                                 the lower limit then depends on which BD_MAX
                                                 such a timeout counts, which the specification
                                                 leaves open, so no run can require it
seed 7 92 (ctl)    lvp_walker.sv:347, beam 1:    while the select stage is idle it folds in the
                   sel_valid_q stuck at 1 as     select of the column that the walker waits at,
                   the enable of the record's    which only widens the record's range, so the
                   lowest and highest select     beam reads a line more at most; performance
                                                 only
seed 7 97 (ctl)    lvp_beam.sv:212, beam 1:      the register reloads line_stop, 0 in reset, at
                   line_stop_q never reset       every edge, and the FIFO it flushes is in
                                                 reset in the one cycle it may differ; no
                                                 output can differ
seed 7 106 (ctl)   lvp_line_writer.sv:465:       the oldest scan never passes the least scan
                   '!done[b]' stuck at 1 in      count of the beams not done, and a done beam
                   advance_oldest                has ended more scans than any of them, so it
                                                 never stands at the oldest scan while the page
                                                 is open; redundant
seed 11 110 (ctl)  lvp_fetch.sv:111, beam 1:     responses of an old scan arrive at most four
                   the scan's generation bit     cycles after the flush, and the new scan's
                   set to 1 at each start        first record, which clears its slot's flags,
                   instead of toggled            is written at least six cycles after the
                                                 start, so the generation bit never decides
=================  ============================  ==============================================

The coverage check of the after bench gives 99.69% of lines (979 of 982) and 99.31% of branches (429 of 432), both above the 90% bars, with no exclusion. The long page now reaches the saturation of the window's credit; the walker's repeated threshold-row request, the saturation of the interval counter and the reset synchroniser's test bypass stay unreached (``signoff run signoff/solano_lvp.toml --only lock,design,bench,coverage -j 2 -v --out build/cov_check``). Sign-off draws with its default seed.

2.2 The 85 MHz grade
--------------------

The testbench is locked for the 85 MHz grade, so it runs unchanged against the grade's RTL (commit f68b40c), with +period_ns=11.764 given to every run. In the release's sign-off (run 86) every run passed, coverage reached 99.70% of lines (991 of 994) and 99.31% of branches (434 of 437), and the default draw caught 28 of 30 mutants and 18 of 20 in control logic, with survivors 7, 11, 98 and 108 of section 2. The branches not reached are the walker's repeated threshold-row request, the window's credit saturation and the test-mode arm of the reset synchroniser's bypass.

The --seed 7 draw was run once more on the grade's RTL (``signoff run signoff/solano_lvp.toml --only mutants --seed 7 -j 4``). It caught 24 of 30 over all modules, one fewer than release 1.3's 25, and 17 of 20 in control logic. Its survivors are 13, 15, 23, 27 and 33, as before, and 16, which holds the select of the configuration side's reset bypass at 1, so that lvp_regs reads the core reset from the pin rather than from the synchroniser. That mutant shifts by the synchroniser's two clk_core edges the window in which core registers answer SLVERR and RESET_STATUS reads 1 around a core reset, and no run catches it. The bench is locked for the grade, so no run was added for it, and it stays listed.

3. Netlist checks
=================

These scripts of the project's own check a netlist or a layout. Each fails when it cannot run.

===========================  ======================================================================================
Script                       Check
===========================  ======================================================================================
scan_shift.py                traces the 16 chains through SCD and Q and shifts a pattern through each in shift mode
fourstate.sh                 starts from all X, applies each reset alone, and fails on an unknown control output
latency.sh                   runs the workload on the netlist and fails unless every first strobe is at E(8 + D)
check_reset_crossings.tcl    fails where a raw reset port reaches a register other than a synchroniser's first
                             stage, or a register with a live asynchronous clear feeds the other clock
check_groups.py              fails where a synchroniser's stages stand over 30 um apart or on two clock nets, or
                             where the ID revision's tie cells are not the fixed group revision_ties in one row
                             beside their loads (placement in CI, final layouts at sign-off)
final_netlist.py             writes the equivalence checker's copy of a final netlist, each clock gate copy mapped
                             back to its original after its inputs are traced to the original's; the proof of
                             each revision against the RTL passes only as a proof (``make final-equivalence``)
===========================  ======================================================================================

The reset check runs in the static timer on the synthesized netlist with the functional constraints, so test_mode and scan_en hold at 0 and the test bypass is cut. It follows only timing arcs that those constants leave enabled, and takes a pin with a setup or recovery check as an input of a register, clock gate or SRAM, clocked by the clock at its related clock pin. ``make reset-crossings-fails`` runs it on a small netlist with one fault of each kind. ``make groups-check-fails`` moves a second stage 200 um and a tie cell 60 um and takes a tie out of the group, and ``make final-equivalence-fails`` changes one gate in front of a register that drives a port; both must fail.
