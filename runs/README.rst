.. ============================================================================
.. README.rst : table of layout and synthesis runs
.. ============================================================================

=================
Solano-LVP runs
=================

Each run below was made with the flow as committed at the time, on the base
revision (runs 7, 18, 19, 29, 30, 32 and 36 and the second row of run 39 on the strip revision), timed at
ss_100C_1v60 with 5 percent OCV and 0.4 ns of setup uncertainty. Runs 1 to 7 are at SEGMENTS = 32 and
the later ones at 16. Slacks at placement use ideal clocks and estimated
wires, and hold is at ff_n40C_1v95. A record of its own explains each run
that decided something.

1. Run table
============

The table gives the stage each run reached and its figures. A dash marks a
figure that the stage does not produce.

====  ============================  ==============  ========  ========  ==========  ============  =====  ============
Run   Record                        Stage           WNS (ns)  TNS (ns)  Hold (ns)   Overflow      DRC    Cells (um2)
====  ============================  ==============  ========  ========  ==========  ============  =====  ============
1     synth_first.rst               synthesis       -         -         -           -             -      594,263
2     place_outline.rst             placement       +1.362    0.000     -           not kept      -      799,379
3     place_outline.rst             placement       +0.788    0.000     -           0.099         -      799,379
4     place_congestion.rst          global route    -0.325    -         -           19 % of die   -      799,379
5     cts_first.rst                 clock tree      -1.997    -14.918   +0.100      -             -      not kept
6     cts_first.rst                 clock tree      +0.471    0.000     +0.100      -             -      825,581
7     place_outline.rst             placement       +1.003    0.000     -           not kept      -      not kept
8     synth_segments16.rst          synthesis       -         -         -           -             -      561,935
9     place_routable.rst            global route    -         -         -           14 % of die   -      not kept
10    place_routable.rst            global route    +0.808    -         -           3.8 % of die  -      not kept
11    cts_balanced.rst              global route    -0.651    -         +0.101      4.0 % of die  0      not kept
12    cts_balanced.rst              global route    -1.793    -         +0.119      -             -      not kept
13    route_first.rst               detailed route  +0.485    0.000     +0.101      5 % of die    0      not kept
14    route_first.rst               detailed route  +0.524    -         +0.112      9.7 % of die  579    not kept
15    signoff_first.rst             final           +0.520    0.000     +0.109      -             0      787,565
16    signoff_first.rst             sign-off        +0.566    0.000     +0.110      -             0      787,565
17    signoff_first.rst             final           +0.268    0.000     +0.106      -             0      788,854
18    place_strip.rst               placement       +1.753    0.000     -           -             -      not kept
19    place_strip.rst               global route    +0.789    -         -           8 % of die    -      not kept
20    signoff_review2.rst           global route    -         -         -           12 % of die   -      not kept
21    signoff_review2.rst           global route    +0.686    -         -           9 % of die    -      not kept
22    signoff_review2.rst           global route    +0.353    -         -           9 % of die    -      not kept
23    signoff_review2.rst           global route    +0.170    -         -           9 % of die    -      not kept
24    signoff_review2.rst           detailed route  +0.534    -         +0.101      8 % of die    0      not kept
25    signoff_review2.rst           sign-off        +0.395    0.000     +0.109      -             0      797,912
26    signoff_review2.rst           sign-off        -         -         -           -             -      not kept
27    signoff_review2.rst           sign-off        +0.408    0.000     +0.103      -             0      797,910
28    signoff_review2.rst           sign-off        +0.408    0.000     +0.103      -             0      797,910
29    place_strip.rst               placement       +1.346    0.000     -           -             -      not kept
30    place_strip.rst               placement       +1.371    0.000     -           -             -      not kept
31    signoff_review2.rst           sign-off        +0.408    0.000     +0.103      -             0      797,910
32    place_strip.rst               detailed route  +0.483    -         -           10 % of die   3,528  not kept
33    outline_42.rst                global route    +0.212    -         -           9 % of die    -      not kept
34    outline_42.rst                global route    +0.308    -         -           9 % of die    -      not kept
35    outline_42.rst                final           +0.355    0.000     +0.094      8 % of die    11     not kept
36    outline_42.rst                final           +0.134    0.000     +0.107      12 % of die   0      not kept
37    outline_42.rst                sign-off        +0.314    0.000     +0.146      -             0      805,848
38    outline_42.rst                sign-off        -         -         -           -             -      not kept
39    outline_42.rst                sign-off        +0.354    0.000     +0.146      -             0      805,895
39    outline_42.rst                sign-off        +0.067    0.000     +0.125      -             0      801,556
40    release_1_0.rst               final           -         -         -           -             0      not kept
41    release_1_0.rst               sign-off        +0.354    0.000     +0.146      -             0      805,895
41    release_1_0.rst               sign-off        +0.067    0.000     +0.125      -             0      801,556
42    release_1_1.rst               final           +0.131    0.000     +0.072      -             0      not kept
43    release_1_1.rst               final           -1.309    -         +0.116      -             0      not kept
44    release_1_1.rst               final           +0.144    0.000     +0.102      -             0      not kept
45    release_1_1.rst               final           +0.166    0.000     +0.108      -             0      not kept
46    release_1_1.rst               sign-off        +0.090    0.000     +0.102      -             0      807,685
47    release_1_1.rst               sign-off        +0.149    0.000     +0.114      -             0      817,948
47    release_1_1.rst               sign-off        +0.639    0.000     +0.072      -             0      820,750
48    release_1_1.rst               final           +0.124    0.000     +0.095      -             0      not kept
49    release_1_1.rst               sign-off        +0.137    0.000     +0.113      -             0      819,172
49    release_1_1.rst               sign-off        +0.166    0.000     +0.098      -             0      819,755
50    release_1_1.rst               sign-off        +0.137    0.000     +0.113      -             0      819,172
50    release_1_1.rst               sign-off        +0.166    0.000     +0.098      -             0      819,755
51    release_1_2.rst               ECO stage       +0.209    0.000     +0.112      -             0      819,172
52    release_1_2.rst               sign-off        -         -         -           -             0      819,172
53    release_1_2.rst               ECO stage       +0.209    0.000     +0.112      -             0      819,172
53    release_1_2.rst               ECO stage       +0.219    0.000     +0.111      -             0      819,755
54    release_1_2.rst               ECO stage       +0.209    0.000     +0.112      -             0      819,172
54    release_1_2.rst               ECO stage       +0.219    0.000     +0.111      -             0      819,755
55    release_1_2.rst               ECO stage       +0.209    0.000     +0.104      -             0      819,172
55    release_1_2.rst               ECO stage       +0.220    0.000     +0.106      -             0      819,755
56    release_1_2.rst               ECO stage       +0.209    0.000     +0.112      -             0      819,172
56    release_1_2.rst               ECO stage       +0.220    0.000     +0.111      -             0      819,755
57    release_1_2.rst               sign-off        -         -         -           -             -      819,172
58    release_1_2.rst               sign-off        +0.137    0.000     +0.113      -             0      819,172
58    release_1_2.rst               sign-off        +0.166    0.000     +0.093      -             0      819,755
59    release_1_2.rst               sign-off        +0.137    0.000     +0.113      -             0      819,172
59    release_1_2.rst               sign-off        +0.166    0.000     +0.093      -             0      819,755
60    release_1_3.rst               final           +0.159    0.000     +0.087      -             0      not kept
61    release_1_3.rst               sign-off        -0.181    -         +0.089      -             -      not kept
62    release_1_3.rst               sign-off        -0.050    -         +0.078      3,962 edges   -      not kept
63    release_1_3.rst               global route    -0.088    -         -           0 edges       -      not kept
64    release_1_3.rst               sign-off        -0.022    -         +0.109      -             -      not kept
65    release_1_3.rst               sign-off        +0.588    -         +0.069      -             -      not kept
65    release_1_3.rst               sign-off        +0.588    -         +0.117      -             -      not kept
66    release_1_3.rst               sign-off        +0.492    -         +0.076      -             -      not kept
66    release_1_3.rst               sign-off        +0.568    -         +0.121      -             -      not kept
67    release_1_3.rst               sign-off        +0.516    -         +0.109      -             -      not kept
67    release_1_3.rst               sign-off        +0.229    -         +0.092      -             -      not kept
68    release_1_3.rst               sign-off        +0.770    -         +0.079      -             -      not kept
68    release_1_3.rst               sign-off        +0.455    -         +0.109      -             -      not kept
69    release_1_3.rst               sign-off        +0.565    -         +0.103      -             -      not kept
69    release_1_3.rst               sign-off        +0.562    -         +0.067      -             -      not kept
70    release_1_3.rst               sign-off        +0.565    -         +0.103      -             -      not kept
70    release_1_3.rst               sign-off        +0.562    -         +0.068      -             -      not kept
71    release_1_3.rst               sign-off        +0.387    -         +0.080      -             -      not kept
71    release_1_3.rst               sign-off        +0.380    -         +0.074      -             -      not kept
72    release_1_3.rst               sign-off        +0.565    0.000     +0.103      -             0      819,742
72    release_1_3.rst               sign-off        +0.562    0.000     +0.068      -             0      821,125
74    release_1_3.rst               sign-off        +0.564    0.000     +0.103      -             0      819,956
74    release_1_3.rst               sign-off        +0.561    0.000     +0.067      -             0      821,375
75    release_1_3.rst               sign-off        +0.564    0.000     +0.103      -             0      819,956
75    release_1_3.rst               sign-off        +0.561    0.000     +0.067      -             0      821,375
76    release_1_3_85.rst            placement       -0.254    -7.566    -           -             -      not kept
77    release_1_3_85.rst            placement       +0.809    0.000     -           -             -      not kept
78    release_1_3_85.rst            sign-off        -0.435    -         +0.093      608 edges     -      not kept
78    release_1_3_85.rst            final (flow)    -0.317    -         -0.049      -             0      not kept
79    release_1_3_85.rst            clock tree      -         -         -           -             -      not kept
80    release_1_3_85.rst            global route    -0.889    -         -0.382      1,079 edges   -      not kept
81    release_1_3_85.rst            clock tree      +0.169    0.000     +0.045      -             -      not kept
81    release_1_3_85.rst            clock tree      +0.053    0.000     +0.021      -             -      not kept
82    release_1_3_85.rst            sign-off        +0.466    -         +0.102      0 edges       -      not kept
82    release_1_3_85.rst            sign-off        +0.293    -         +0.085      2,401 edges   -      not kept
83    release_1_3_85.rst            sign-off        +0.464    -         +0.101      -             -      not kept
83    release_1_3_85.rst            sign-off        +0.277    -         +0.085      -             -      not kept
84    release_1_3_85.rst            sign-off        +0.463    -         +0.097      -             -      not kept
85    release_1_3_85.rst            sign-off        +0.463    0.000     +0.097      0 edges       0      831,814
85    release_1_3_85.rst            sign-off        +0.269    0.000     +0.085      2,401 edges   0      849,715
86    release_1_3_85.rst            sign-off        +0.463    0.000     +0.097      -             0      831,814
86    release_1_3_85.rst            sign-off        +0.269    0.000     +0.085      -             0      849,715
87    hold_need_release_1_3_85.rst  analysis        +0.461    -         +0.098      0 edges       -      831,814
87    hold_need_release_1_3_85.rst  analysis        +0.267    -         +0.085      2,401 edges   -      849,715
88    strap_channels.rst            global route    +0.119    0.000     -           0 edges       -      not kept
88    strap_channels.rst            global route    -1.210    -1.594    -           4,005 edges   -      not kept
95    second_layout_85.rst          sign-off        +0.524    -         +0.080      -             -      not kept
95    second_layout_85.rst          sign-off        +0.073    -         +0.052      -             -      not kept
96    second_layout_85.rst          sign-off        +0.002    -         +0.099      0 edges       2      832,690
96    second_layout_85.rst          sign-off        -1.177    -         +0.095      1,976 edges   0      841,832
97    clock_plan.rst                clock tree      -         -         -           -             -      not kept
98    clock_plan.rst                global route    -         -         -           0 to 2,755    -      not kept
99    second_layout_85.rst          global route    -7.073    -17,649   -0.211      0 edges       -      not kept
100   second_layout_85.rst          sign-off        +0.002    -         +0.099      0 edges       2      832,690
100   second_layout_85.rst          sign-off        -0.593    -56.78    +0.069      1 edge        0      858,829
101   second_layout_85.rst          global route    -         -         -           -             -      not kept
102   correlation_85.rst            sign-off        +0.002    -         +0.099      -             -      -
102   correlation_85.rst            sign-off        -0.593    -56.78    +0.069      -             -      -
103   second_layout_85_again.rst    global route    -         -         -           1,536 edges   -      not kept
103   second_layout_85_again.rst    global route    -         -         -           2,669 edges   -      not kept
104   second_layout_85_again.rst    ECO (flow)      -0.931    -         -           921 edges     -      not kept
104   second_layout_85_again.rst    global route    -         -         -           5,144 edges   -      not kept
105   second_layout_85_again.rst    sign-off        +0.504    -         +0.087      0 edges       0      823,990
105   second_layout_85_again.rst    ECO (flow)      -0.391    -         +0.025      240 edges     -      not kept
106   second_layout_85_again.rst    sign-off        +0.313    -         +0.064      0 edges       -      822,550
106   second_layout_85_again.rst    sign-off        +0.117    -         +0.053      323 edges     -      not kept
107   second_layout_85_again.rst    sign-off        +0.271    -         +0.067      5 edges       -      not kept
107   second_layout_85_again.rst    sign-off        +0.193    -         +0.078      2 edges       0      827,661
108   second_layout_85_again.rst    ECO (flow)      -         -         -           -             -      not kept
110   second_layout_85_again.rst    sign-off        -         -         -           5 edges       -      not kept
110   second_layout_85_again.rst    sign-off        +0.327    -         +0.077      2 edges       0      828,812
111   second_layout_85_again.rst    sign-off        +0.202    -         +0.094      5 edges       0      not kept
112   second_layout_85_again.rst    ECO (flow)      +0.264    -         +0.095      5 edges       -      not kept
113   second_layout_85_again.rst    sign-off        +0.177    -         +0.094      5 edges       -      not kept
114   second_layout_85_again.rst    sign-off        +0.327    -         +0.077      2 edges       0      828,812
115   second_layout_85_again.rst    ECO (flow)      +0.174    -         +0.094      5 edges       -      -
116   second_layout_85_again.rst    sign-off        +0.177    -         +0.094      5 edges       0      836,750
116   second_layout_85_again.rst    sign-off        +0.327    -         +0.077      2 edges       0      828,812
117   repairs_85.rst                sign-off        +0.177    -         +0.094      -             0      836,750
117   repairs_85.rst                sign-off        +0.327    -         +0.077      -             0      828,812
118   repairs_85.rst                sign-off        +0.329    -         +0.055      -             0      820,400
118   repairs_85.rst                sign-off        +0.341    -         +0.088      -             0      834,960
119   release_1_3_85_2.rst          sign-off        -         -         -           -             -      not kept
120   release_1_3_85_2.rst          sign-off        -         -         -           -             -      not kept
121   release_1_3_85_2.rst          sign-off        +0.329    -         +0.055      -             0      820,099
121   release_1_3_85_2.rst          sign-off        +0.337    -         +0.088      -             0      834,809
122   release_1_3_85_2.rst          sign-off        +0.329    -         +0.055      -             0      820,099
122   release_1_3_85_2.rst          sign-off        +0.337    -         +0.088      -             0      834,809
123   release_1_3_85_2.rst          sign-off        +0.329    -         +0.055      -             0      820,099
123   release_1_3_85_2.rst          sign-off        +0.337    -         +0.088      -             0      834,809
====  ============================  ==============  ========  ========  ==========  ============  =====  ============

The overflow of runs 2 and 3 is the placer's density overflow at its last
iteration. The later runs give the share of the die whose global routes
exceed what detailed routing can fill. Slacks of runs 11 and 12 are taken
after repair on global-route parasitics, and those of runs 13 to 17 on
extracted wires, by sign-off's own extraction in run 16. Run 17 adds the
test-net stage to run 15's routed database. DRC counts the router's markers,
and in runs 16, 25 and 27 those of the kit's deck. Cell area counts standard
cells without taps, fill or SRAMs. Runs 20 to 27 are on the netlist of the
second plan review: run 20 is seed 3 with clock-gate copies, runs 21 to 23
seeds 1, 2 and 5 routed globally from placement, run 24 seed 1 with the
copies through detailed routing, and runs 25 to 27 its sign-off runs (run 26
was stopped once it had failed on the two pins that run 25 had shown). Run
28 rebuilt run 27 from a clean build on a new machine, and run 31 is the
same with synchroniser pairs kept whole through placement; runs 29, 30 and
32 are the strip revision on the same netlist, and run 32's slack is after
repair at global route.

Runs 33 to 36 are at the outline derived again at 42% (commit e2e8a44),
on the netlist of commit b52baa7. Run 33 is the base's global route of
placement with met4 straps at 27.14 um and run 34 at 104.88 um (the strip's
figures at both are in the record), run 35 the base taken through the ECO
without the density cap, whose 11 markers were shorts at the south-east
bank's read-pin corner, and run 36 the strip's trial F taken through the ECO
(slack after the last ECO change). Runs 37 to 39 are ``make signoff`` from
an empty build folder at commits fe0fae4, e3a801a and 2ec4bed; run 37 failed
the base's slew and drop checks and the strip's drop check, run 38 the
base's drop check and was stopped, and run 39 signed both revisions off. The
second row of run 39 is the strip revision. Runs 40 and 41 are release 1.0
at commit d6f7a84: run 40 built both revisions and passed the project's
checks, but its sign-off runs refused --record with --release, and run 41
signed both off with the release bars in the same build folder (second row:
strip).

Runs 42 to 50 built release 1.1 (release_1_1.rst, with the trees in
trees_release_1_1.rst). Runs 42 to 46 and 48 went through the ECO stage in
a working build folder, the base alone where one row is given and the
strip's figure where a second row follows; run 47 is ``make signoff`` from
an empty build folder at commit 8ac29e7 (sign-off failed on rebuilt views and
two slew items), run 49 rebuilt both revisions from an empty build folder at
commit 1663238 and signed them off with ``--record``, and run 50 is
``make signoff SIGNOFF_FLAGS=--release`` in the same folder at commit
9dbaf95, release 1.1. The figures of runs 49 and 50 are sign-off's.

Runs 51 to 59 made release 1.2, the registered ready outputs as a change
in metal on release 1.1's layouts (release_1_2.rst). Runs 51 and 53 to 56
are the change's layout stage in a working build folder whose release 1.1
layouts are run 49's, with the flow's own figures after the stage (the
strip's in the second row; run 51 reached the end in the base alone). Cell
area is that of release 1.1, since the change adds no cell. Runs 52 and 57
are sign-off runs of the change there whose figures were not kept: run 52
failed on slew in both revisions and on the strip's frozen base layers, and
run 57 passed all but the shift-mode crossings, with its DRC not run to the
end. Run 58 is ``make signoff`` at commit a6cac7c, which signed release 1.1
off again and recorded the change's configurations, and run 59 is
``signoff run --release`` on the change's configurations at commit d347924,
release 1.2. The figures of runs 58 and 59 are sign-off's.

Runs 60 to 75 built release 1.3 (release_1_3.rst). Runs 60 to 71 were made in a working build folder, the base in the first row of a run and the strip in the second where both were built, with sign-off's slack and electrical groups alone (run 60: the flow's own figures after the ECO stage; run 63: the placement's global route of the base's trial seeds, seed 4's row). Run 72 is ``make signoff`` from an empty build folder at commit 60f6457, which failed on the strip's antenna check and on the comparison of the committed views; its remaining project checks ran to the end in the same folder (run 73, all passed). Run 74 is ``make signoff`` from an empty build folder at commit 3c0395d, and run 75 ``signoff run --release`` on both configurations in the same folder at commit 24cabf7, release 1.3. The figures of runs 72, 74 and 75 are sign-off's.

Runs 76 to 86 built release 1.3-85, the 85 MHz grade (release_1_3_85.rst). Runs 76 to 84 were made in a working build folder, the base in the first row of a run and the strip in the second where both were built. Runs 76 and 77 are placements of the base with ideal clocks, run 79 is a set of tree-stage trials, runs 80 and 81 stopped before the end, and the sign-off rows of runs 78 and 82 to 84 are sign-off's slack and electrical groups. Run 85 is ``make signoff`` from an empty build folder and run 86 ``signoff run --release`` on both configurations in the same folder at commit 54455e8, release 1.3-85, whose figures are sign-off's (run 78's second row is the strip's flow figure after routing, run 80's row the base at global route). The overflow column gives the route stage's gcell edges short of tracks at global route.

Run 87 changed no layout (hold_need_release_1_3_85.rst). At commit e250e23 it timed run 85's layouts on run 86's sign-off parasitics in the project's own sessions, in both modes and with the hold cells at zero delay, walked the clock trees level by level and ran the route stage's first global route again on the tree stage's databases. Its slacks are the sessions' setup at ss and hold at ff with the hold cells in place, and its overflow is that of the repeated global route.

Run 88 is the global route of placement alone (``make pdn place congestion``) of both revisions at commit 1485b70, each seed and grid in a build folder of its own, with the committed grid and with the met4 strap pairs cut out of the column channels beside the SRAMs (strap_channels.rst). Its rows give the trial grid at the committed seeds, with the slacks on global-route parasitics and the congestion stage's edges short of tracks in the overflow column.

Runs 95 to 101 made the second layout of the 85 MHz grade, which is not released (Second layout of the 85 MHz grade). Run 95 took run 85's placements through the ECO stage with the sized hold repair and 4 threads, and its rows give sign-off's slack group. Run 96 is ``make signoff`` from an empty build folder at commit bec43e6 and run 100 at commit 6972ec5, with sign-off's figures (the strip's TNS of run 100 is sign-off's sum of the misses). Runs 97 and 98 are trials of clock distributions at the tree stage and at global route, each of whose figures Planned upper levels of the clocks gives. Run 99 is ``make signoff`` at commit 35d74b9, stopped at the route stage: its row is the base after the route stage's repair at global route. The base's row of run 100 equals run 96's, since the base's layout is the same. Run 101 is a trial of scan chains stitched by leaf, judged by the ends under the hold margin at global route.

Runs 102 to 116 laid the second layout of the 85 MHz grade out again, and it is not released (second_layout_85_again.rst). Run 102 built commit ac9466e again on a new machine and gave run 100's sign-off figures exactly, and its rows are the slack group of sign-off on it (Flow and sign-off timing of the routed layouts). Runs 103 to 108 were made in working build folders: runs 103 and 104 stopped at the route or ECO stage, with the flow's figures, run 105's base and run 106 were signed off in a folder that the later runs replaced, so that run 106's DRC and LVS did not run, and run 108 is a trial of the strip's ECO stage on run 107's route. Run 110 is ``make signoff`` from an empty build folder, whose sign-off was run after it on the same folder, and runs 111 to 113 and 115 take its route stage through later versions of the ECO stage. Runs 114 and 116 are ``signoff run --release`` on both revisions, the first on run 113's base and the second on run 115's, and both bases failed. Run 113's row is sign-off's slack group, and run 115's the flow's after the ECO stage. The overflow column gives the route stage's gcell edges short of tracks at global route.

Runs 117 and 118 laid both revisions out after four repairs of the RTL, and they are not released (repairs_85.rst). Run 117 is ``make signoff`` from an empty build folder at commit 174eb11 on a new machine, which gave run 116's verdicts again, and run 118 ``make signoff`` from an empty build folder at commit 2ddd6b0, whose figures are sign-off's.

Runs 119 to 123 made release 1.3-85.2 (release_1_3_85_2.rst). Run 119 is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder at commit 0384656 on a new machine, which built run 118's layouts again and was stopped in DRC, and run 120 is ``make signoff`` from an empty build folder on the flow of commit b17d35f, stopped in DRC after the base had failed the clocks group. Neither kept its figures. Run 121 is ``make signoff`` at commit b4c336c, with the ECO stage onward built again on run 120's databases, and run 122 ``signoff run --release`` of both configurations in run 121's folder at commit 3c05e1e. Run 123 is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder at commit 3c05e1e, which built the release again and signed it off with the release bars. The figures of runs 121 to 123 are sign-off's, the strip's in the second row.

releases.rst gives how each release was put together from its runs, what
the releases share, and the checks that release 1.2's commit ran.

signoff.csv is generated: sign-off writes it with ``--record`` (the base and
strip rows last in run 121, those of release 1.2's change in run 58), and it is not edited by hand.
