.. ============================================================================
.. releases.rst : how each release was built and signed off
.. ============================================================================

==============
Release builds
==============

Every release of Solano-LVP is rebuilt from its own commit, with the flow,
scripts and committed views it was signed off with. Release 1.0 is commit
d6f7a84 (runs 40 and 41, runs/release_1_0.rst), release 1.1 is commit
9dbaf95 (runs 42 to 50, runs/release_1_1.rst) and release 1.2 is commit
d347924 (runs 51 to 59, runs/release_1_2.rst). Those records give the runs
in full.

1. Outline, pins and size
=========================

Every release keeps the outline of release 1.0, frozen at commit e2e8a44
(specification, section 9.1). The table gives its figures.

=====================  ================================================
Item                   Value
=====================  ================================================
Die                    2496.88 x 1664.64 um
Core                   2485.84 x 1653.76 um
Strip depth D          92.48 um
Strip die              y = 92.48 to 1664.64 um in the base's coordinates
=====================  ================================================

Every north, west and east pin of the strip, supply pins included, lies
where the base has it and where release 1.0 had it. With one flat level
there is no timing across a hierarchy to check. signoff/pending was empty
for every configuration at release 1.2.

Sign-off's size figure counts 43,892 logic cells in releases 1.1 and 1.2,
without spare cells, 22% over the plan's 36,000. The cells over the plan
lie in the beams, the registers' read-back and counters and the read
crossbar (runs/synth_segments16.rst, section 1), and the changes of the
second plan review added about 2,200 cells (runs/signoff_review2.rst). No
function was cut or added to meet the plan.

2. Release 1.1
==============

Release 1.1 keeps release 1.0's synthesized netlist (34394f989edd504b),
constraints, outline and pins, and changes the layout flow as follows:

- 48 spare-cell clusters in each revision
- planned reset trees, kept from repair at their two lower levels
- clock trees evened out and balanced at each stage, and hold padded on the
  short path's own branch
- the strip abstract's FOREIGN point corrected, and the GDS compared with
  the abstract in the hand-off check
- the layout tool's own commands called only through tools/layout.tcl

Run 49 rebuilt both revisions from an empty build folder at commit 1663238,
its hand-off views were committed as 4a8fb55, and ``signoff run --record``
passed both configurations there. Run 50, ``make signoff
SIGNOFF_FLAGS=--release`` in the same folder at commit 9dbaf95 with nothing
rebuilt, signed release 1.1 off. runs/release_1_1.rst (section 3) gives
both runs, their verdicts and run 50's figures.

doc/images/solano_lvp_layout.png is the routed base of run 49: eight SRAMs
in three rows with the logic hub in the centre slot, 2496.88 x 1664.64 um,
and the 48 spare-cell clusters ringed and numbered. The strip revision,
92.48 um shorter at the south edge, is in solano_lvp_strip_layout.png, and
the two placements with the spare cells marked are in
solano_lvp_placement.png and solano_lvp_strip_placement.png.

The synchroniser pairs' stages are placed by timing, up to 600 um apart in
the strip. The wire between the two stages is marked do-not-touch so that
no cell can stand between them (runs/place_strip.rst, section 2), so it
cannot be buffered either. A trial on run 49 moved the second stages
beside the first in the ECO stage. It broke hold and was not kept.

3. Release 1.2
==============

Release 1.2 makes the three AXI4-Lite ready outputs register outputs
(specification, section 13) as a change in metal on release 1.1's
layouts. It keeps release 1.1's layers below metal, its constraints,
outline and pins. The RTL was changed by the patches in eco/, whose
synthesized netlist is 141f80f6c6f5674d. At commit d347924 the main flow
rebuilds release 1.1's layouts, since its layout scripts are those of
release 1.1, and ``make eco-signoff`` changes them (specification, section
12.3).

The eight masks that differ from release 1.1 in each revision, and the
layers that do not, are listed in runs/release_1_2.rst, section 5. The
change moves no cell, so the utilization is release 1.1's (run 49). The
synthesized netlist of release 1.2 holds 44,135 cells in all, 28 more than
release 1.1's. The ID register still reads 0x4C56_0100, as in release 1.1,
since the patch left its value unchanged.

3.1 Runs 58 and 59
------------------

Run 58 was ``make signoff`` at commit a6cac7c, in a build folder whose
release 1.1 layouts were those of run 49. Both release 1.1 configurations
passed sign-off again, the change's layouts, views and checks were made,
and its two configurations were recorded. They failed only the comparison
of the committed views, which had been written from an earlier layout of
the change. The mask comparison's failing case in the strip had taken the
base's copy. Both were mended (commits d347924 and 3d4070a), and every
other step passed. ``signoff run --release`` on both configurations in the
same folder at commit d347924 (run 59, nothing rebuilt) then signed
release 1.2 off, and the mended failing case of the strip passed there.
The reports of both runs are in runs/release_1_2.rst, section 3.

The table gives the verdicts of run 59, with the release bars.

=================================  =====================================================================
Configuration                      Verdict
=================================  =====================================================================
signoff/solano_lvp_eco.toml        SIGNOFF PASS, 32 checks passed, frozen against release 1.1's layout
signoff/solano_lvp_strip_eco.toml  SIGNOFF PASS, 32 checks passed, frozen against release 1.1's layout
=================================  =====================================================================

3.2 Checks at the release commit
--------------------------------

At commit d347924, ``make signoff`` ends with ``make eco-signoff``, which
makes release 1.2 from the layouts just built. It patches each revision's
final database with eco/ready_layout.tcl, builds the views and runs the
sign-off command with the change's configurations, whose frozen check
compares the result with the start layout. It then runs these checks of
the project's own:

- the spare-use check
- the per-layer mask comparison with release 1.1, and its failure on a copy
  with a base layer changed
- the clock report, and the scan shift, four-state and latency checks
- the model check
- the hand-off checks, which hold the ready outputs to clock arcs and fail
  on release 1.1's models
- the comparison of the kept pins of both revisions with each other and
  with release 1.1's abstracts

CI at that commit also synthesizes the patched RTL and proves the netlist
equal to it, runs the sign-off command's bench, coverage and mutant checks
on the patched RTL and bench, and shows the patched bench failing on
release 1.1's RTL.

The change's views were committed under views/eco/. Commit 0fcc43d took
them out with the rest of the change's machinery and kept the two
abstracts under views/release_1_2/, against which ``make release-pins``
holds each revision's pins. doc/images/solano_lvp_change_1_2.png and
solano_lvp_strip_change_1_2.png show the change at the north-east corner,
the only place where it alters the layouts (run 58, ``make eco-image``).
What went unchecked at the release is listed in runs/release_1_2.rst,
section 7.

3a. Release 1.3
===============

Release 1.3 (commit 24cabf7) re-spins every layer of both revisions from a
new netlist, with release 1.2's change in the RTL. ``make signoff`` built it
from an empty build folder at commit 3c0395d (run 74), and
``signoff run --release`` signed both configurations off in that folder at
24cabf7 (run 75), whose views, pictures and recorded figures are those of
run 74. runs/release_1_3.rst gives its runs, failed ones included, and its
figures. The release is rebuilt from its commit with ``make signoff``.

3b. Release 1.3-85
==================

Release 1.3-85 (commit 54455e8) is release 1.3 re-implemented at the 85 MHz grade: the same function, register map, pins, outline and cycles at the ports, with three RTL changes for timing, synthesis at 90% of the period and new layouts of both revisions. ``make signoff`` built it from an empty build folder (run 85), first at commit 4bfcca3 and, after the GDS merge was mended, again in the same folder at b1da66d, which redid only the GDS, the hand-off views and the checks. The flow files of those commits differ from the release commit's only in a comment of flow/config.tcl. ``signoff run --release`` signed both configurations off in that folder at 54455e8 (run 86), whose views and pictures are those of run 85. runs/release_1_3_85.rst gives its runs, failed ones included, and its figures.

3c. Release 1.3-85.2
====================

Release 1.3-85.2 (commit 3c05e1e) is the second layout of the 85 MHz grade, with the RTL of the second layout and its four repairs, and release 1.3-85's register map, pins and outline. ``make signoff`` at commit b4c336c built it (run 121), with the stages before the ECO taken from run 120, which had built them from an empty build folder with the same inputs, and ``signoff run --release`` signed both configurations off in that folder at 3c05e1e (run 122), whose views, pictures and recorded figures are those of run 121. ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder at 3c05e1e (run 123) built it again, gave SIGNOFF PASS in both configurations with run 122's figures, and passed every project check. runs/release_1_3_85_2.rst gives its runs, failed ones included, and its figures. The release is rebuilt from its commit with ``make signoff``.

4. Hand-off views
=================

``make handoff REVISION=base`` (or ``strip``) builds each revision's views
into build/handoff/REVISION from its routed database and checks them,
including the GDS against the abstract's SIZE, ORIGIN, FOREIGN and one pin
on each edge. The table lists the views that every release hands off.

======================================  ======================================================================
File                                    Content
======================================  ======================================================================
solano_lvp.gds                          merged GDS of the routed block
solano_lvp.lef                          pin abstract, every signal pin and the met5 supply pins, obstructions
solano_lvp_{ss,tt,ff}.lib               timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
solano_lvp.v, solano_lvp_power.v        final netlist without and with supply pins
solano_lvp_{ss,tt,ff}.spef              extracted parasitics at each corner
solano_lvp_{func,shift}.sdc             constraints of each mode
======================================  ======================================================================

Every view comes from the one synthesized netlist, whose hash the abstract
and the models name on their first line. The abstracts and models are
also committed under views/, and sign-off compares them with the rebuilt
ones. ``make abstract-pins`` compares the two revisions' abstracts in the
chip's frame, and ``make model-check`` times each model against the
block's own timing at its corner (integration notes, section 6).

5. Sources
==========

No run was made for this record. Its facts come from the release records
named above and from the README as it stood at commit 5681ee1. The
synchroniser figures of section 2 (600 um, and the trial on run 49) have no
report of their own in runs/ and are kept as the README gave them.
