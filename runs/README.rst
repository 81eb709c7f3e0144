.. ============================================================================
.. README.rst : table of layout and synthesis runs
.. ============================================================================

=================
Solano-LVP runs
=================

Each run below was made with the flow as committed at the time, on the base
revision (run 7 on the strip revision) at SEGMENTS = 32, timed at ss_100C_1v60 with 5 percent OCV and 0.4 ns
of setup uncertainty. Slacks at placement use ideal clocks and estimated wires.
A record of its own explains each run that decided something.

1. Run table
============

The table gives the stage each run reached and its figures. A dash marks a
figure that the stage does not produce.

====  =====================  ===========  ========  ========  ==========  ==========  =====  ============
Run   Record                 Stage        WNS (ns)  TNS (ns)  Hold (ns)   Overflow    DRC    Cells (um2)
====  =====================  ===========  ========  ========  ==========  ==========  =====  ============
1     synth_first.rst        synthesis    -         -         -           -           -      594,263
2     place_outline.rst      placement    +1.362    0.000     -           not kept    -      799,379
3     place_outline.rst      placement    +0.788    0.000     -           0.099       -      799,379
4     place_congestion.rst   global route -0.325    -         -           19 % of die -      799,379
5     cts_first.rst          clock tree   -1.997    -14.918   +0.100 ff   -           -      not kept
6     cts_first.rst          clock tree   +0.471    0.000     +0.100 ff   -           -      825,581
7     place_outline.rst      placement    +1.003    0.000     -           not kept    -      not kept
====  =====================  ===========  ========  ========  ==========  ==========  =====  ============

The overflow of runs 2 and 3 is the placer's density overflow at its last
iteration. Run 4 gives the share of the die whose global routes exceed what
detailed routing can fill. Cell area counts standard cells without taps, fill
or SRAMs.
