.. ============================================================================
.. correlation_85.rst : the flow's timing of routed layouts against sign-off's
.. ============================================================================

==============================================
Flow and sign-off timing of the routed layouts
==============================================

Until run 101 every stage that timed detailed-routed wires (the test-net stage, the ECO stage and its rounds, the clock and reset reports and the hand-off views) extracted them with the flow kit's rcx_patterns.rules, one nominal set for every corner, in the layout tool. Sign-off extracts each corner afresh with the kit's OpenRCX rules, max RC at the slow corner, min RC at the fast one and nominal at the typical one, with the kit's resistance a cut, and times each corner in a session of its own (sign-off's timing help, corners and parasitics). This record compares the two readings end by end on the layouts of run 100, before the flow's extraction was changed and after.

1. Runs
=======

Run 102 rebuilt both revisions at commit ac9466e, the commit of run 100, through the ECO stage (``make synth views`` and ``make final`` for each revision, 8 threads) on a new machine. Sign-off's slack group on them (``signoff run --only slack`` with each configuration) gave run 100's figures to the digit: the base +0.002 ns of setup at ss and +0.099 ns of hold at ff, the strip -0.593 ns at ss (201 ends missing by 56.78 ns in all) and +0.069 ns at ff. The layouts are therefore run 100's, and the tables below are of run 100's layouts.

Each table was made with the sessions and the comparison that ``make correlate`` runs (flow/correlate.tcl and scripts/correlate.py, which writes the table), started by hand on run 102's build folder with 200 to 3,000 paths a path group in the flow's report: the 20 ends of the func mode with the least slack in sign-off's reading, at ss for setup and at ff for hold, each with its worst path. Sign-off's reading is a timer session of the corner on sign-off's own database and parasitics; it gives sign-off's worst slack at each of the four corner and revision pairs to 0.1 ps. The flow's reading is a session of the layout tool on the ECO stage's database with both corners loaded, as the ECO stage times it. Gap is sign-off's slack less the flow's, so a negative gap is a flow that reads too well. The other columns split the change from the flow's path to sign-off's in ns: delay of the data path's cells and of its wires, the launch clock's delay less the capture clock's, and all cell and all wire delay of both paths. A positive figure is delay that sign-off reads and the flow does not.

2. Findings
===========

- With the nominal rules the flow read setup up to 0.448 ns better than sign-off (the base's worst end, g_beam[3] code_2_q[7]: +0.450 against +0.002 ns), and 0.351 ns better on the mean of the base's 20 worst ends. Nearly all of it is the slow corner's max RC: more wire delay, and cells slower on the heavier loads. Hold read within 0.104 ns (the strip) and 0.037 ns (the base), the flow too well.
- The layout tool's own extraction with the kit's max and min rules (run 102, on the base) took the mean gap of the 20 worst setup ends to +0.109 ns, the flow now too pessimistic on some ends (g_beam[3] u_fetch.word_q[120] +0.139 ns) and too optimistic on others (code_2_q[7] -0.106 ns). Its loads stood 12% above sign-off's on the median net against the same rules, so it misses the aim of 0.05 ns for reasons of its own.
- The layout tool's timer on sign-off's parasitics read every one of the 40 ends of the base within 0.004 ns of sign-off's timer. The gap is the extraction's alone.
- The flow's routed stages therefore take their parasitics from the open timer's extractor, run by the flow itself on the layout written as DEF, with the kit's rules of each corner and the kit's cut resistances (flow/extract.tcl, extract_routed in flow/setup.tcl). With it every end of the four tables is within 0.016 ns of sign-off.

The repair rounds of the ECO stage extract inside the layout tool, which takes one set of rules for all corners; the ECO stage's comments give how that is handled.

3. Tables
=========

Base, setup at ss, before, the flow kit's nominal rules in the layout tool
--------------------------------------------------------------------------

================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                               Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
g_beam[3].u_beam.u_pipe.code_2_q[7]$_DFF_PP0_     +0.450      +0.002      -0.448      +0.239      +0.121      +0.097      +0.321      +0.136    
g_beam[3].u_beam.u_fetch.req_addr[4]$_DFFE_PP0P_  +0.450      +0.091      -0.359      +0.144      +0.167      +0.068      +0.205      +0.175    
g_beam[3].u_beam.u_fetch.req_addr[5]$_DFFE_PP0P_  +0.461      +0.093      -0.367      +0.150      +0.167      +0.068      +0.210      +0.175    
g_beam[3].u_beam.u_fetch.word_q[344]$_DFFE_PP_    +0.474      +0.131      -0.344      +0.247      +0.131      -0.009      +0.235      +0.134    
g_beam[3].u_beam.u_fetch.word_q[248]$_DFFE_PP_    +0.476      +0.131      -0.345      +0.247      +0.130      -0.007      +0.235      +0.135    
g_beam[3].u_beam.u_fetch.word_q[56]$_DFFE_PP_     +0.476      +0.131      -0.345      +0.247      +0.130      -0.007      +0.235      +0.135    
g_beam[3].u_beam.u_fetch.word_q[504]$_DFFE_PP_    +0.475      +0.131      -0.344      +0.247      +0.131      -0.009      +0.235      +0.134    
g_beam[3].u_beam.u_fetch.word_q[120]$_DFFE_PP_    +0.475      +0.132      -0.343      +0.247      +0.131      -0.009      +0.235      +0.134    
g_beam[3].u_beam.u_fetch.word_q[472]$_DFFE_PP_    +0.475      +0.132      -0.343      +0.247      +0.131      -0.009      +0.235      +0.133    
g_beam[3].u_beam.u_fetch.word_q[184]$_DFFE_PP_    +0.477      +0.132      -0.345      +0.247      +0.130      -0.007      +0.235      +0.135    
g_beam[3].u_beam.u_fetch.word_q[216]$_DFFE_PP_    +0.477      +0.132      -0.345      +0.247      +0.130      -0.007      +0.235      +0.135    
g_beam[3].u_beam.u_fetch.word_q[24]$_DFFE_PP_     +0.476      +0.133      -0.343      +0.247      +0.131      -0.009      +0.235      +0.133    
g_beam[3].u_beam.u_fetch.word_q[312]$_DFFE_PP_    +0.476      +0.133      -0.343      +0.247      +0.131      -0.009      +0.235      +0.133    
g_beam[3].u_beam.u_fetch.word_q[152]$_DFFE_PP_    +0.476      +0.133      -0.343      +0.247      +0.131      -0.009      +0.235      +0.133    
g_beam[3].u_beam.u_fetch.word_q[280]$_DFFE_PP_    +0.476      +0.133      -0.343      +0.247      +0.131      -0.009      +0.235      +0.133    
g_beam[3].u_beam.u_fetch.word_q[88]$_DFFE_PP_     +0.476      +0.133      -0.343      +0.247      +0.131      -0.009      +0.235      +0.133    
g_beam[3].u_beam.u_fetch.word_q[536]$_DFFE_PP_    +0.478      +0.134      -0.345      +0.247      +0.130      -0.007      +0.235      +0.134    
g_beam[3].u_beam.u_fetch.word_q[376]$_DFFE_PP_    +0.479      +0.134      -0.345      +0.247      +0.130      -0.007      +0.235      +0.134    
g_beam[3].u_beam.u_fetch.word_q[632]$_DFFE_PP_    +0.482      +0.138      -0.344      +0.247      +0.131      -0.009      +0.236      +0.133    
g_beam[3].u_beam.u_fetch.word_q[408]$_DFFE_PP_    +0.482      +0.138      -0.344      +0.247      +0.131      -0.009      +0.236      +0.133    
================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack +0.002 ns, flow +0.372 ns; largest gap -0.448 ns at g_beam[3].u_beam.u_pipe.code_2_q[7]$_DFF_PP0_; mean gap -0.351 ns over 20 ends.

Base, setup at ss, after, the kit's rules of the corner by the open timer's extractor
-------------------------------------------------------------------------------------

================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                               Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
g_beam[3].u_beam.u_pipe.code_2_q[7]$_DFF_PP0_     -0.002      +0.002      +0.004      -0.003      +0.000      -0.001      -0.004      -0.000    
g_beam[3].u_beam.u_fetch.req_addr[4]$_DFFE_PP0P_  +0.093      +0.091      -0.002      +0.001      +0.000      +0.000      +0.002      -0.000    
g_beam[3].u_beam.u_fetch.req_addr[5]$_DFFE_PP0P_  +0.096      +0.093      -0.002      +0.001      +0.000      +0.000      +0.002      -0.000    
g_beam[3].u_beam.u_fetch.word_q[344]$_DFFE_PP_    +0.133      +0.131      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[248]$_DFFE_PP_    +0.133      +0.131      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[56]$_DFFE_PP_     +0.133      +0.131      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[504]$_DFFE_PP_    +0.133      +0.131      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[120]$_DFFE_PP_    +0.133      +0.132      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[472]$_DFFE_PP_    +0.133      +0.132      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[184]$_DFFE_PP_    +0.134      +0.132      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[216]$_DFFE_PP_    +0.134      +0.132      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[24]$_DFFE_PP_     +0.134      +0.133      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[312]$_DFFE_PP_    +0.134      +0.133      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[152]$_DFFE_PP_    +0.134      +0.133      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[280]$_DFFE_PP_    +0.135      +0.133      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[88]$_DFFE_PP_     +0.135      +0.133      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[536]$_DFFE_PP_    +0.136      +0.134      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[376]$_DFFE_PP_    +0.136      +0.134      -0.002      +0.001      +0.000      -0.000      +0.001      -0.000    
g_beam[3].u_beam.u_fetch.word_q[632]$_DFFE_PP_    +0.140      +0.138      -0.002      +0.001      +0.000      -0.000      +0.002      -0.000    
g_beam[3].u_beam.u_fetch.word_q[408]$_DFFE_PP_    +0.140      +0.138      -0.002      +0.001      +0.000      -0.000      +0.002      -0.000    
================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack +0.002 ns, flow -0.002 ns; largest gap +0.004 ns at g_beam[3].u_beam.u_pipe.code_2_q[7]$_DFF_PP0_; mean gap -0.001 ns over 20 ends.

Base, hold at ff, before, the flow kit's nominal rules in the layout tool
-------------------------------------------------------------------------

==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                             Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
u_tables.u_threshold_port.data[68]$_DFF_PP0_    +0.127      +0.099      -0.028      -0.028      -0.000      +0.002      -0.030      +0.004    
u_tables.g_profile[5].u_entry.q[8]$_DFF_P_      +0.122      +0.101      -0.021      -0.009      -0.000      -0.006      -0.015      -0.001    
u_tables.u_threshold_port.data[125]$_DFF_PP0_   +0.134      +0.102      -0.032      -0.028      +0.000      -0.004      -0.037      +0.006    
u_tables.u_threshold_port.data[66]$_DFF_PP0_    +0.132      +0.102      -0.030      -0.034      -0.000      +0.007      -0.032      +0.006    
u_tables.u_threshold_port.data[89]$_DFF_PP0_    +0.130      +0.104      -0.026      -0.026      -0.000      +0.002      -0.028      +0.004    
u_tables.g_profile[4].u_entry.q[0]$_DFF_P_      +0.120      +0.104      -0.016      -0.009      +0.000      -0.002      -0.009      -0.002    
u_tables.u_threshold_port.data[90]$_DFF_PP0_    +0.126      +0.104      -0.021      -0.031      -0.000      +0.013      -0.023      +0.005    
u_tables.g_profile[1].u_entry.q[42]$_DFF_P_     +0.127      +0.105      -0.022      -0.010      +0.000      -0.008      -0.023      +0.005    
u_tables.u_threshold_port.data[108]$_DFF_PP0_   +0.123      +0.105      -0.018      -0.027      -0.000      +0.012      -0.018      +0.002    
u_tables.u_threshold_port.data[67]$_DFF_PP0_    +0.137      +0.108      -0.029      -0.030      -0.000      +0.004      -0.032      +0.006    
u_tables.g_profile[13].u_entry.q[16]$_DFF_P_    +0.146      +0.109      -0.037      -0.008      -0.000      -0.024      -0.031      -0.001    
u_tables.u_threshold_port.data[45]$_DFF_PP0_    +0.135      +0.109      -0.026      -0.027      -0.000      +0.001      -0.033      +0.007    
u_tables.g_profile[13].u_entry.q[5]$_DFF_P_     +0.141      +0.109      -0.032      -0.009      +0.000      -0.018      -0.026      -0.000    
u_tables.g_profile[3].u_entry.q[44]$_DFF_P_     +0.131      +0.110      -0.021      -0.012      +0.000      -0.005      -0.024      +0.007    
u_tables.u_threshold_port.data[102]$_DFF_PP0_   +0.144      +0.111      -0.034      -0.022      -0.000      -0.010      -0.039      +0.006    
u_tables.u_threshold_port.data[123]$_DFF_PP0_   +0.130      +0.111      -0.019      -0.023      +0.000      +0.005      -0.023      +0.005    
u_tables.g_profile[1].u_entry.q[38]$_DFF_P_     +0.124      +0.111      -0.013      -0.008      -0.000      -0.001      -0.013      +0.004    
u_tables.g_word16[7].u_linearity.q[15]$_DFF_P_  +0.123      +0.112      -0.011      -0.008      +0.000      +0.001      -0.011      +0.004    
g_bank[2].u_bank.u_sram.u_macro                 +0.127      +0.112      -0.015      -0.013      +0.000      -0.000      -0.009      -0.004    
u_tables.g_threshold[57].u_word.q[22]$_DFF_P_   +0.123      +0.112      -0.011      -0.010      +0.000      +0.007      -0.004      +0.000    
==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack +0.099 ns, flow +0.120 ns; largest gap -0.037 ns at u_tables.g_profile[13].u_entry.q[16]$_DFF_P_; mean gap -0.023 ns over 20 ends.

Base, hold at ff, after, the kit's rules of the corner by the open timer's extractor
------------------------------------------------------------------------------------

==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                             Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
u_tables.u_threshold_port.data[68]$_DFF_PP0_    +0.099      +0.099      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.g_profile[5].u_entry.q[8]$_DFF_P_      +0.101      +0.101      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
u_tables.u_threshold_port.data[125]$_DFF_PP0_   +0.102      +0.102      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.u_threshold_port.data[66]$_DFF_PP0_    +0.102      +0.102      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.u_threshold_port.data[89]$_DFF_PP0_    +0.104      +0.104      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.g_profile[4].u_entry.q[0]$_DFF_P_      +0.104      +0.104      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
u_tables.u_threshold_port.data[90]$_DFF_PP0_    +0.104      +0.104      +0.000      -0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.g_profile[1].u_entry.q[42]$_DFF_P_     +0.105      +0.105      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
u_tables.u_threshold_port.data[108]$_DFF_PP0_   +0.105      +0.105      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.u_threshold_port.data[67]$_DFF_PP0_    +0.108      +0.108      +0.000      +0.000      +0.000      +0.001      -0.000      +0.001    
u_tables.g_profile[13].u_entry.q[16]$_DFF_P_    +0.109      +0.109      -0.000      -0.000      +0.000      +0.000      -0.000      +0.000    
u_tables.u_threshold_port.data[45]$_DFF_PP0_    +0.109      +0.109      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.g_profile[13].u_entry.q[5]$_DFF_P_     +0.109      +0.109      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
u_tables.g_profile[3].u_entry.q[44]$_DFF_P_     +0.110      +0.110      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
u_tables.u_threshold_port.data[102]$_DFF_PP0_   +0.111      +0.111      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.u_threshold_port.data[123]$_DFF_PP0_   +0.111      +0.111      +0.000      +0.000      +0.000      +0.000      -0.001      +0.001    
u_tables.g_profile[1].u_entry.q[38]$_DFF_P_     +0.111      +0.111      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
u_tables.g_word16[7].u_linearity.q[15]$_DFF_P_  +0.112      +0.112      -0.000      -0.000      +0.000      +0.000      -0.000      +0.000    
g_bank[2].u_bank.u_sram.u_macro                 +0.112      +0.112      -0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
u_tables.g_threshold[57].u_word.q[22]$_DFF_P_   +0.112      +0.112      -0.000      +0.000      +0.000      +0.000      +0.000      +0.000    
==============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack +0.099 ns, flow +0.099 ns; largest gap +0.000 ns at u_tables.u_threshold_port.data[66]$_DFF_PP0_; mean gap -0.000 ns over 20 ends.

Strip, setup at ss, before, the flow kit's nominal rules in the layout tool
---------------------------------------------------------------------------

=============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                            Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
=============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
g_beam[1].u_beam.u_pipe.code_2_q[6]$_DFF_PP0_  -0.176      -0.593      -0.417      +0.085      +0.313      +0.035      +0.109      +0.324    
g_beam[0].u_beam.u_pipe.code_2_q[7]$_DFF_PP0_  -0.203      -0.530      -0.327      +0.019      +0.143      +0.165      +0.196      +0.131    
u_regs.discarded_pixels_q[25]$_DFFE_PP_        -0.328      -0.524      -0.196      +0.124      +0.064      +0.029      +0.122      +0.094    
u_regs.discarded_pixels_q[91]$_DFFE_PP_        -0.324      -0.494      -0.170      +0.119      +0.064      +0.010      +0.097      +0.096    
u_regs.discarded_pixels_q[59]$_DFFE_PP_        -0.316      -0.490      -0.173      +0.122      +0.064      +0.008      +0.098      +0.096    
u_regs.discarded_pixels_q[23]$_DFFE_PP_        -0.292      -0.487      -0.195      +0.124      +0.064      +0.027      +0.121      +0.094    
u_regs.discarded_pixels_q[89]$_DFFE_PP_        -0.307      -0.476      -0.169      +0.119      +0.064      +0.008      +0.095      +0.096    
u_regs.discarded_pixels_q[88]$_DFFE_PP_        -0.303      -0.471      -0.168      +0.117      +0.064      +0.011      +0.095      +0.096    
u_regs.discarded_pixels_q[53]$_DFFE_PP_        -0.284      -0.470      -0.185      +0.117      +0.064      +0.026      +0.113      +0.094    
u_regs.discarded_pixels_q[38]$_DFFE_PP_        -0.278      -0.470      -0.192      +0.121      +0.063      +0.030      +0.118      +0.095    
u_regs.discarded_pixels_q[7]$_DFFE_PP_         -0.277      -0.464      -0.187      +0.116      +0.062      +0.029      +0.113      +0.094    
u_regs.discarded_pixels_q[19]$_DFFE_PP_        -0.280      -0.463      -0.184      +0.114      +0.063      +0.027      +0.111      +0.094    
u_regs.discarded_pixels_q[22]$_DFFE_PP_        -0.276      -0.463      -0.187      +0.114      +0.063      +0.029      +0.112      +0.095    
u_regs.discarded_pixels_q[42]$_DFFE_PP_        -0.284      -0.460      -0.176      +0.105      +0.062      +0.029      +0.103      +0.094    
u_regs.discarded_pixels_q[20]$_DFFE_PP_        -0.270      -0.460      -0.190      +0.121      +0.064      +0.026      +0.117      +0.094    
u_regs.discarded_pixels_q[6]$_DFFE_PP_         -0.269      -0.458      -0.189      +0.120      +0.062      +0.028      +0.115      +0.095    
u_regs.discarded_pixels_q[85]$_DFFE_PP_        -0.286      -0.457      -0.171      +0.119      +0.064      +0.011      +0.097      +0.096    
u_regs.discarded_pixels_q[8]$_DFFE_PP_         -0.271      -0.454      -0.183      +0.113      +0.062      +0.029      +0.110      +0.094    
u_regs.discarded_pixels_q[9]$_DFFE_PP_         -0.268      -0.451      -0.183      +0.114      +0.062      +0.027      +0.111      +0.093    
u_regs.discarded_pixels_q[79]$_DFFE_PP_        -0.271      -0.450      -0.180      +0.112      +0.062      +0.027      +0.108      +0.093    
=============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack -0.593 ns, flow -0.328 ns; largest gap -0.417 ns at g_beam[1].u_beam.u_pipe.code_2_q[6]$_DFF_PP0_; mean gap -0.201 ns over 20 ends.

Strip, setup at ss, after, the kit's rules of the corner by the open timer's extractor
--------------------------------------------------------------------------------------

=============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                            Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
=============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
g_beam[1].u_beam.u_pipe.code_2_q[6]$_DFF_PP0_  -0.595      -0.593      +0.002      -0.003      +0.001      +0.000      -0.003      +0.001    
g_beam[0].u_beam.u_pipe.code_2_q[7]$_DFF_PP0_  -0.530      -0.530      +0.000      -0.001      +0.000      +0.001      +0.000      -0.000    
u_regs.discarded_pixels_q[25]$_DFFE_PP_        -0.527      -0.524      +0.003      -0.003      +0.000      +0.000      -0.003      -0.000    
u_regs.discarded_pixels_q[91]$_DFFE_PP_        -0.498      -0.494      +0.004      -0.004      +0.000      -0.001      -0.004      -0.000    
u_regs.discarded_pixels_q[59]$_DFFE_PP_        -0.493      -0.490      +0.004      -0.003      +0.000      -0.001      -0.004      -0.000    
u_regs.discarded_pixels_q[23]$_DFFE_PP_        -0.490      -0.487      +0.003      -0.003      +0.000      -0.000      -0.003      -0.000    
u_regs.discarded_pixels_q[89]$_DFFE_PP_        -0.480      -0.476      +0.004      -0.003      +0.000      -0.000      -0.004      -0.000    
u_regs.discarded_pixels_q[88]$_DFFE_PP_        -0.474      -0.471      +0.004      -0.004      +0.000      -0.000      -0.004      -0.000    
u_regs.discarded_pixels_q[53]$_DFFE_PP_        -0.473      -0.470      +0.003      -0.003      +0.000      -0.000      -0.003      -0.000    
u_regs.discarded_pixels_q[38]$_DFFE_PP_        -0.473      -0.470      +0.003      -0.003      +0.000      +0.000      -0.003      -0.000    
u_regs.discarded_pixels_q[7]$_DFFE_PP_         -0.479      -0.464      +0.016      -0.016      +0.000      +0.000      -0.015      -0.000    
u_regs.discarded_pixels_q[19]$_DFFE_PP_        -0.479      -0.463      +0.016      -0.016      +0.000      +0.000      -0.015      -0.000    
u_regs.discarded_pixels_q[22]$_DFFE_PP_        -0.478      -0.463      +0.016      -0.015      +0.000      -0.000      -0.015      -0.000    
u_regs.discarded_pixels_q[42]$_DFFE_PP_        -0.475      -0.460      +0.016      -0.016      +0.000      +0.000      -0.016      -0.000    
u_regs.discarded_pixels_q[20]$_DFFE_PP_        -0.463      -0.460      +0.003      -0.003      +0.000      -0.000      -0.003      -0.000    
u_regs.discarded_pixels_q[6]$_DFFE_PP_         -0.461      -0.458      +0.003      -0.003      +0.000      +0.000      -0.003      -0.000    
u_regs.discarded_pixels_q[85]$_DFFE_PP_        -0.461      -0.457      +0.004      -0.004      +0.000      -0.000      -0.004      -0.000    
u_regs.discarded_pixels_q[8]$_DFFE_PP_         -0.470      -0.454      +0.016      -0.016      +0.000      +0.000      -0.015      -0.000    
u_regs.discarded_pixels_q[9]$_DFFE_PP_         -0.467      -0.451      +0.016      -0.016      +0.000      -0.000      -0.015      -0.000    
u_regs.discarded_pixels_q[79]$_DFFE_PP_        -0.456      -0.450      +0.006      -0.006      +0.000      +0.000      -0.006      -0.000    
=============================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack -0.593 ns, flow -0.595 ns; largest gap +0.016 ns at u_regs.discarded_pixels_q[19]$_DFFE_PP_; mean gap +0.007 ns over 20 ends.

Strip, hold at ff, before, the flow kit's nominal rules in the layout tool
--------------------------------------------------------------------------

========================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                                       Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
========================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
g_bank[0].u_bank.rd_data[7]$_DFFE_PP0P_                   +0.174      +0.069      -0.104      -0.017      +0.000      -0.079      -0.082      -0.013    
g_bank[7].u_bank.u_sram.u_macro                           +0.124      +0.073      -0.051      -0.009      +0.000      -0.035      -0.046      +0.001    
g_beam[3].u_beam.u_fifo.entry_q[55]$_DFFE_PP_             +0.126      +0.081      -0.045      -0.013      +0.000      -0.024      -0.037      +0.001    
g_beam[0].u_beam.u_fetch.base_q[7]$_DFFE_PP0P_            +0.150      +0.082      -0.068      -0.009      -0.000      -0.051      -0.060      -0.000    
g_beam[2].u_beam.u_walker.sum_second_q[5]$_DFF_PP0_       +0.148      +0.082      -0.066      -0.009      +0.000      -0.050      -0.051      -0.008    
g_beam[0].u_beam.u_fetch.base_q[21]$_DFFE_PP0P_           +0.150      +0.083      -0.067      -0.009      +0.000      -0.050      -0.059      -0.000    
g_beam[3].u_beam.u_pipe.code_3_q[6]$_DFF_PP0_             +0.133      +0.083      -0.050      -0.047      -0.000      +0.009      -0.046      +0.009    
g_beam[3].u_beam.u_walker.entry_offset_q[18]$_DFFE_PP0P_  +0.152      +0.085      -0.067      -0.010      -0.000      -0.050      -0.052      -0.008    
g_beam[3].u_beam.u_walker.record_select[31]$_DFFE_PP_     +0.128      +0.085      -0.043      -0.010      +0.000      -0.025      -0.035      -0.000    
g_beam[2].u_beam.u_pipe.code_3_q[6]$_DFF_PP0_             +0.120      +0.088      -0.032      -0.037      -0.001      +0.015      -0.032      +0.009    
g_beam[2].u_beam.u_walker.record_select[29]$_DFFE_PP_     +0.124      +0.088      -0.036      -0.015      +0.000      -0.012      -0.029      +0.002    
g_beam[2].u_beam.u_walker.record_select[22]$_DFFE_PP_     +0.128      +0.093      -0.034      -0.013      +0.000      -0.012      -0.028      +0.002    
g_beam[1].u_beam.u_fetch.word_q[411]$_DFFE_PP_            +0.193      +0.094      -0.099      -0.014      +0.000      -0.079      -0.079      -0.013    
g_beam[1].u_beam.u_fetch.word_q[443]$_DFFE_PP_            +0.195      +0.095      -0.100      -0.015      +0.000      -0.078      -0.081      -0.013    
g_beam[0].u_beam.u_fetch.base_q[29]$_DFFE_PP0P_           +0.161      +0.095      -0.066      -0.007      +0.000      -0.052      -0.058      -0.000    
u_tables.u_threshold_port.data[59]$_DFF_PP0_              +0.127      +0.097      -0.030      -0.046      -0.001      +0.018      -0.027      -0.002    
u_tables.g_threshold[9].u_word.q[1]$_DFF_P_               +0.122      +0.107      -0.015      -0.013      -0.000      +0.007      -0.007      +0.000    
u_tables.u_facet_stage.q[13]$_DFF_P_                      +0.146      +0.107      -0.039      -0.012      +0.000      -0.018      -0.027      -0.003    
u_tables.g_threshold[43].u_word.q[1]$_DFF_P_              +0.131      +0.114      -0.017      -0.012      +0.000      +0.005      -0.010      +0.002    
u_tables.g_threshold[13].u_word.q[1]$_DFF_P_              +0.126      +0.122      -0.004      -0.011      +0.000      +0.016      +0.005      +0.000    
========================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack +0.069 ns, flow +0.109 ns; largest gap -0.104 ns at g_bank[0].u_bank.rd_data[7]$_DFFE_PP0P_; mean gap -0.052 ns over 20 ends.

Strip, hold at ff, after, the kit's rules of the corner by the open timer's extractor
-------------------------------------------------------------------------------------

========================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
End                                                       Flow        Sign-off    Gap         Data cells  Data wires  Clock skew  All cells   All wires 
========================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
g_bank[0].u_bank.rd_data[7]$_DFFE_PP0P_                   +0.069      +0.069      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_bank[7].u_bank.u_sram.u_macro                           +0.073      +0.073      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[3].u_beam.u_fifo.entry_q[55]$_DFFE_PP_             +0.081      +0.081      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[0].u_beam.u_fetch.base_q[7]$_DFFE_PP0P_            +0.082      +0.082      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[2].u_beam.u_walker.sum_second_q[5]$_DFF_PP0_       +0.082      +0.082      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[0].u_beam.u_fetch.base_q[21]$_DFFE_PP0P_           +0.083      +0.083      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[3].u_beam.u_pipe.code_3_q[6]$_DFF_PP0_             +0.084      +0.083      -0.001      -0.000      +0.000      -0.001      -0.001      +0.000    
g_beam[3].u_beam.u_walker.entry_offset_q[18]$_DFFE_PP0P_  +0.085      +0.085      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[3].u_beam.u_walker.record_select[31]$_DFFE_PP_     +0.085      +0.085      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[2].u_beam.u_pipe.code_3_q[6]$_DFF_PP0_             +0.088      +0.088      -0.000      +0.000      +0.000      -0.001      -0.001      +0.000    
g_beam[2].u_beam.u_walker.record_select[29]$_DFFE_PP_     +0.088      +0.088      +0.000      +0.000      +0.000      +0.000      -0.000      +0.000    
g_beam[2].u_beam.u_walker.record_select[22]$_DFFE_PP_     +0.093      +0.093      +0.000      +0.000      +0.000      +0.000      -0.000      +0.000    
g_beam[1].u_beam.u_fetch.word_q[411]$_DFFE_PP_            +0.093      +0.094      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[1].u_beam.u_fetch.word_q[443]$_DFFE_PP_            +0.094      +0.095      +0.000      -0.000      +0.000      -0.000      -0.000      +0.000    
g_beam[0].u_beam.u_fetch.base_q[29]$_DFFE_PP0P_           +0.095      +0.095      +0.000      +0.000      +0.000      -0.000      -0.000      +0.000    
u_tables.u_threshold_port.data[59]$_DFF_PP0_              +0.098      +0.097      -0.001      +0.000      +0.000      -0.001      -0.003      +0.002    
u_tables.g_threshold[9].u_word.q[1]$_DFF_P_               +0.107      +0.107      +0.000      -0.000      +0.000      -0.000      -0.000      -0.000    
u_tables.u_facet_stage.q[13]$_DFF_P_                      +0.107      +0.107      +0.000      +0.000      +0.000      +0.000      +0.000      -0.000    
u_tables.g_threshold[43].u_word.q[1]$_DFF_P_              +0.114      +0.114      -0.000      +0.000      +0.000      -0.000      -0.000      -0.000    
u_tables.g_threshold[13].u_word.q[1]$_DFF_P_              +0.122      +0.122      +0.000      +0.000      +0.000      -0.000      -0.000      -0.000    
========================================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Worst sign-off slack +0.069 ns, flow +0.069 ns; largest gap -0.001 ns at u_tables.u_threshold_port.data[59]$_DFF_PP0_; mean gap +0.000 ns over 20 ends.

