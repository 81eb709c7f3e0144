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
pages            pages of 6 and 9 lines back to back, a gap, then five one-word lines
stream           short, long, missing tlast, mid-line tuser and no-page beats, pixel by pixel
tables           every table written during a line; PROFILE and BEAM_CONSTANT refused
clip             offsets below 0 and above 4 lines, beam constants at their limits
beam_detect      first edges before BD_MIN, bounce, early and missed edges, cut, BD_MAX below BD_MIN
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

The sign-off coverage check over all runs gave 99.69% of lines (973 of 976) and 99.07% of branches (427 of 431), with no exclusion (sign-off run 27, commit 845d84c). The points not reached are the walker's repeated threshold-row request, the saturation of the beam-detect interval counter and of the window's credit after 2^20 cycles, and the test-mode bypass of the reset synchroniser.

The mutant check of the same run caught 93.3% of the 30 mutants drawn over all modules (bar 85%) and all 20 in control logic (bar 70%), and set aside three that change only a RAM's idle pins or scan mode. The two survivors are listed below with the reason. A lost reset of the writer's tready register survived an earlier draw, and the core_reset run now offers a beat from the edge that enters reset, which catches it.

=========  ==========================================================  =======================================================
Mutant     Change                                                      Why no run catches it
=========  ==========================================================  =======================================================
6          g_beam[3] line_stop_q stuck at 0 in the output FIFO's       the flush at the next scan start empties the FIFO
           flush                                                       before any strobe can read it, so no output changes
10         one bit of the read scheduler's round-robin pointer         changes only the order of grants, which no output shows
           stuck at 0
=========  ==========================================================  =======================================================

One module, lvp_walker, is simulated as written, with no mutant inside, because the mutant tool's reader loses its part-select writes above bit 32 and the unmutated bench then fails. The reason stands in the sign-off configuration. lvp_reset_sync no longer needs that exception, since its synchronous form drives no asynchronous clear that the tool could delay.

3. Netlist checks
=================

Four scripts of the project's own check a netlist. Each fails when it cannot run.

===========================  ======================================================================================
Script                       Check
===========================  ======================================================================================
scan_shift.py                traces the 16 chains through SCD and Q and shifts a pattern through each in shift mode
fourstate.sh                 starts from all X, applies each reset alone, and fails on an unknown control output
latency.sh                   runs the workload on the netlist and fails unless every first strobe is at E(8 + D)
check_reset_crossings.tcl    fails where a raw reset port reaches a register other than a synchroniser's first
                             stage, or a register with a live asynchronous clear feeds the other clock
===========================  ======================================================================================

The reset check runs in the static timer on the synthesized netlist with the functional constraints, so test_mode and scan_en hold at 0 and the test bypass is cut. It follows only timing arcs that those constants leave enabled, and takes a pin with a setup or recovery check as an input of a register, clock gate or SRAM, clocked by the clock at its related clock pin. ``make reset-crossings-fails`` runs it on a small netlist with one fault of each kind.
