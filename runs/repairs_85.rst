.. ============================================================================
.. repairs_85.rst : four RTL repairs of the 85 MHz grade, laid out
.. ============================================================================

==============================================
Four RTL repairs of the 85 MHz grade, laid out
==============================================

Both revisions were laid out again from RTL that mends four faults, each found by a test of the testbench that failed before the mend and passes after it. Function, register map, pins, outline and ID are those of release 1.3-85 otherwise. Every sign-off group passes on the new layouts without the release bars, but no run with the release bars has ended on them, so they are not released.

1. Faults and tests
===================

The table gives each fault, its test and the run of the testbench that holds it. The figures before the mend are the testbench's own mismatch counts on the RTL of commit 174eb11.

===============================================  =========================  ===========  ====================
Fault                                            Test                       Run          Before the mend
===============================================  =========================  ===========  ====================
an edge one cycle after a timeout printed the    edge_after_timeout         beam_detect  718 mismatches
timed-out scan from refilled slots
an ERROR clear or FACET_COUNT write acted at     commands_at_edges          beam_detect  552 mismatches
both clk_core edges of its clk_cfg cycle
a beam 0 edge with CTRL.RUN at 0 started the     page_waits_for_run         pages        98 mismatches
page
a scan ended by its last strobe, a blank or a    clip_after_end             clip         4 mismatches, CLIP
timeout left the walker and fetch running                                                set after the clear
===============================================  =========================  ===========  ====================

The merged RTL passes all 12 runs, with 99.7% of lines and 99.3% of branches covered and 27 of 30 and 18 of 20 mutants caught (``signoff run --only lock,design,bench,coverage,mutants`` at commit 5a7c8b5).

2. Clock splits
===============

Run 117 rebuilt commit 174eb11 with ``make signoff`` and gave run 116's base failure exactly, one clock pin at 150.7 ps at tt. Timed on sign-off's parasitics, that register (u_tables.g_facet[2].u_entry.q[18]) read 0.250 ns at ss. The ECO's split by median distance had given it a driver 240 um away, shared with two registers beside the driver, and the net of three loads was then skipped by the split's own check, which took nets of four or more. Register clock pins read 0.56 to 0.66 of their ss slew at tt. The split now takes the loads nearer to the farthest load than to the driver, and every clock net with a register pin over the aim counts.

3. Results
==========

Run 118 is ``make signoff`` from an empty build folder at commit 2ddd6b0. The table gives sign-off's figures, at ss_100C_1v60 in the func mode where no corner is named.

============================  ==========================  ==========================
Figure                        Base                        Strip
============================  ==========================  ==========================
Setup slack                   +0.329 ns                   +0.341 ns
Hold slack                    +0.055 ns                   +0.088 ns
Power at the workload         161.2 mW                    162.2 mW
Clock-pin slew at tt          within 150 ps               within 150 ps
DRC, LVS                      clean, passed               clean, passed
Verdict, with --record        FAIL on rebuilt alone       FAIL on rebuilt alone
============================  ==========================  ==========================

The rebuilt group compared the views of the earlier layouts, and passed on run 118's views once they were committed (``signoff run --only rebuilt``, commit 74fba31). Two project checks of run 118 failed: the base's clock report, whose clk_cfg port registers stand up to 0.730 ns from the mean insertion at ss (limit 0.500 ns), and the base's failing case of the final equivalence, which ended INCONCLUSIVE. The strip's failing case now names its suspect. The release bars were not applied to run 118's layouts in a run that ended.
