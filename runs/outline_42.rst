.. ============================================================================
.. outline_42.rst : outline at 42%, strip grid and strip routing
.. ============================================================================

==========================================
Outline at 42% and the strip's routing
==========================================

The floorplan check of run 27 measured 40.95% at the outline frozen with the
RTL, under the specification's band of 42 +- 1, after the second plan
review's changes had shrunk the scan netlist. On that report the outline was
derived again, and the strip revision, which run 32 could not route, was
taken to sign-off. Runs 33 to 39 are recorded here, all on the netlist of
commit b52baa7 (44,115 cells at synthesis).

1. Outline
==========

Run 31 placed 737,590 um2 of cells (taps left out) from a scan netlist of
640,151 um2, a growth of 1.152. The walker's recode (commit b52baa7) gave a
scan netlist of 642,222 um2, and the floorplan's own derivation with the
measured growth gave the outline below (run 33, commit e2e8a44).

.. code-block:: text

   outline: scan netlist 642222 um2, free 1831287 um2, core 2485.84 x 1653.76, die 2496.88 x 1664.64, strip depth 92.48
   PASS  utilization            42.31% of 1834675 um2 free (target 42 +- 1)     (base)
   PASS  utilization            48.48% of 1604784 um2 free (target 48 +- 1)     (strip)

The table compares the two outlines.

======================  ======================  ======================
Figure                  Frozen (run 27)         Derived (run 33)
======================  ======================  ======================
Die (um)                2509.30 x 1672.80       2496.88 x 1664.64
Die area (um2)          4,197,557               4,156,384
Strip depth D (um)      97.92                   92.48
East strip width (um)   237.36                  224.94
Utilization, base       40.95%                  42.31%
Utilization, strip      47.02% (run 30)         48.48%
======================  ======================  ======================

Both die areas now lie under the limits of the specification (4,160,000 and
3,930,000 um2; the strip's die is 3,925,454 um2).

2. Power grid and the router's tracks
=====================================

At the new outline the base's global route of placement alone (run 33, with
met4 straps at 27.14 um) left 9% of the die over what detailed routing can
fill, 12,312 tracks over 115% and 1,296 gcell edges short of free tracks,
with a peak of 319% at the south-east bank's read pins. The overflow lay on
met1 and met3. The grid held 0.21% of drop against a limit of 3%, and every
met4 strap pair costs each horizontal layer its via stacks at every rail, so
the met4 pitch was derived from the drop and current budget instead
(specification, section 10): 104.88 um, one pair per column channel.

=================================  ==============  ==============
Base, global route of placement    met4 27.14 um   met4 104.88 um
=================================  ==============  ==============
Die over capacity                  9%              9%
Peak                               319%            163%
Tracks over 115%                   12,312          9,394
Gcell edges short of tracks        1,296           684
Worst slack at ss (ns)             +0.212          +0.308
=================================  ==============  ==============

The strip at the same step went from 12% and 7,699 short edges to 11% and
4,485. Sign-off measured the drop at the new pitch in run 39 (section 6).

3. Strip rows on the strip's grid (design review finding 12)
============================================================

The router's gcells are 6.9 um tall and start at the die's south edge, which
the strip raises by D. With the stack unchanged, each top edge of the strip's
SRAM rows would lie 6.38 um above a gcell line (92.48 mod 6.9 = 2.78), so the
gcell that holds the read pins is 92% macro. The strip's rows now move down
by 4.12 um. A global route of the strip with the rows left in the base's
places (trial ``noshift``) and one with the shift (run 34) compare as below,
over the gcell row that holds the middle east bank's top edge, where run 32
had its peak of 318%.

=======================================  ==============  ==============
Gcell row at the middle east top edge    Base places     Moved 4.12 um
=======================================  ==============  ==============
Top edge above a gcell line (um)         6.38            0.80
Mean capacity of its gcells (tracks)     8.0             20.7
Mean use of its gcells (tracks)          11.8            27.1
=======================================  ==============  ==============

With the shift the row's gcells have the capacity of a free gcell and carry
the wires that the pins need. Neither run peaks at this edge any more: both
peak in the north-east corner, where the strip's congestion now lies.

4. Strip placement trials
=========================

Runs 34 and the trials below were judged at global route of the placement
alone (``make congestion``), each changing the settings named against run
34's (met4 at 104.88 um, seed 1).

=======  ================================================  =====  ======  ===========  ===========  ============
Trial    Change                                            Die    Peak    Over 115%    Short edges  WNS GR (ns)
=======  ================================================  =====  ======  ===========  ===========  ============
34       none                                              11%    250%    16,991       4,485        +0.260
B        routability-driven placement                      11%    250%    16,991       4,485        +0.260
C        west strip 98.44 um (east strip +12.4 um)         10%    246%    15,762       3,655        +0.644
A        density cap 40% over CH1 and CH2 east of the hub  12%    136%    2,071        8            -1.550
A55      cap 55%                                           17%    327%    30,861       10,183       +0.183
D50      cap 50%, west strip 98.44 um                      14%    602%    21,780       6,863        +0.295
A40s2    cap 40%, seed 2                                   15%    450%    11,189       2,785        -0.077
A40C     cap 40%, west strip 98.44 um                      13%    584%    23,118       7,556        -0.239
E        cap 40%, south margin kept free                   15%    217%    14,022       4,064        -0.290
F        cap 40%, south margin kept free, seed 2           15%    150%    4,093        135          -1.243
=======  ================================================  =====  ======  ===========  ===========  ============

Routability-driven placement changed nothing, as in run 10. The cap drew
cells out of CH2 east of the hub, where the middle east bank's read pins and
the north east bank's read pins face each other, but the trials do not
separate the settings from the placer's seed: with seed 1 the free south
margin made the route worse (A to E), with seed 2 better (A40s2 to F). The
hot spot then moved between the north-east corner and the strip's 34 um south
margin below the centre bank, which carries the south row's write bus.

Trial F was taken through the clock trees and detailed routing (run 36).
Detailed routing closed in 3 iterations (18,192, 492, 156, then 0
violations). After the ECO the flow's extraction read -0.043 ns of setup
slack and five pins over the slew limit on a chain of repeaters that the
last round had added. With rounds added while the miss closes, the ECO
ended at +0.024 ns and no pin over a limit; with a setup aim of 0.15 ns (the
gap between the flow's extraction and sign-off's in run 27) at +0.134 ns,
hold +0.107 ns. The strip takes trial F's settings (commit 6c9d58c), and a
placement with them at 8 threads gave the same figures as the trial at 4.

5. Base at the new outline
==========================

Run 35 took the base through routing at commit e2e8a44. Global routing after
repair left 8% of the die over, peak 167%, 272 short edges and +0.308 ns.
Detailed routing needed 26 iterations to reach 0 violations (382 to 453
between iterations 11 and 13).

With the density cap over CH1 and CH2 east of the hub (commit 06f1fee) the
base's global route of placement left 5% of the die over capacity, a peak of
138% and no gcell edge short of tracks (seed 2: 1,233 edges; a 50% cap:
2,360), and the 11 shorts of run 35 at the south-east bank's read-pin corner
were gone in the later runs.

6. Sign-off runs
================

Run 37 was ``make signoff`` from an empty build folder at commit fe0fae4.
Both revisions routed and passed the ECO without a marker (base +0.164 ns
setup and +0.152 ns hold in the flow's extraction, strip +0.134 and +0.107).
Sign-off of the base failed on two checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst hold26249/A 0.7657 ns (at most 0.75)
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['met5', 2.0, 32.64] lies on no wire of VDD

The slew misses were two buffered scan-input nets, which the ECO had
repaired to within its 10% margin and which sign-off read 13% slower; the
ECO now keeps 20% in hand (commit 6d69ebc). The drop check read the old
outline's feed points, since the generated file had not been written again
from the new grid. The floorplan check failed on utilization, 43.12% in the
base and 49.36% in the strip: it measured after the placer's repair, which
the density cap had grown (1,568 slew and load buffers, 886 timing buffers,
11,450 cells sized up), while the specification measures after global
placement (42.23% and 48.53%); the check now does so and prints both
(commit dc5f4fc). The strip's sign-off of the same run passed every check
but the drop check, which failed on the same stale points.

Run 38, at commit e3a801a, passed the base's electrical check and failed the
drop check again, on the same stale file. The file of each revision was then
written from its routed DEF, and CI now compares both files with the grids
it builds (commit d9f5ece). Run 38 was stopped after the base.

Run 39 was ``make signoff`` from an empty build folder at commit 2ec4bed.
Both revisions ended SIGNOFF PASS, each with 29 checks passed, and the
project's checks after them failed no step:

.. code-block:: text

   SIGNOFF PASS solano_lvp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS solano_lvp_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  utilization            42.23% of 1834675 um2 free (target 42 +- 1), 43.12% after repair
   PASS  utilization            48.52% of 1604784 um2 free (target 48 +- 1), 49.36% after repair
   PASS  kept supply pins       230 supply pins as in build/flow/base/4_place.def
   0 steps failed

The table gives sign-off's figures for the two revisions.

=================================  ==================  ==================
Figure                             Base                Strip
=================================  ==================  ==================
Setup, func, ss / tt / ff (ns)     +0.354 / +2.227     +0.067 / +1.592
                                   / +2.518            / +2.087
Setup, shift, ss (ns)              +1.457              +1.224
Hold, ss / tt / ff (ns)            +0.485 / +0.235     +0.491 / +0.241
                                   / +0.146            / +0.125
Router violations                  0                   0
DRC markers, LVS                   0, passed           0, passed
Drop, VDD / VSS                    0.24% / 0.27%       0.22% / 0.23%
Largest via-stack current          0.074 mA            not read
Power                              140.0 mW            139.9 mW
Die area (um2)                     4,156,406           3,925,495
=================================  ==================  ==================

Sign-off's setup slack in the strip, +0.067 ns, is 0.067 ns under the flow's
own final figure (+0.134 ns), which the ECO's 0.15 ns aim had left; in the
base sign-off read more than the flow (+0.354 against +0.221 ns). The
largest current through one met1 to met4 via stack in the base's drop run
was 0.074 mA, against 1.45 mA for the five-cut via1 array under a strap.

Later, ``make kept-pins-final`` compared the two final DEFs of run 39: the
207 north, west and east signal pins and the 230 supply pins agree, and the
same comparison against a copy of the base with one VDD strap end moved
failed as it must. That step joined ``make signoff`` after run 39.
