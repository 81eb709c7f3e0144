.. ============================================================================
.. release_1_0.rst : release 1.0 sign-off runs
.. ============================================================================

=================================
Release 1.0 sign-off runs
=================================

Release 1.0 was built from an empty build folder at commit d6f7a84, which
adds the hand-off views, their checks and the committed views under views/
to the signed-off design of run 39. Runs 40 and 41 are recorded here.

1. Run 40
=========

``make signoff SIGNOFF_FLAGS="--record --release"`` built both revisions to
GDS and hand-off views, and every check of the project's own passed: the
feed points, the floorplan check, the clock report, the scan shift,
four-state and latency simulations of each revision, the reset crossings,
the comparison of the two final DEFs' kept pins and of the two abstracts,
and the failing case of each comparison. The two sign-off runs stopped at
once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with runs/signoff.csv and does not write it.
The figures of run 39 stand in that file, and the builds of run 40 gave the
same layouts: the hand-off abstracts and models equal the committed ones
byte for byte, and the flow's final slacks are those of run 39.

2. Run 41
=========

``make signoff SIGNOFF_FLAGS=--release`` was then run in the same build
folder, where nothing was out of date, so it ran the two sign-off runs with
the release bars and the project's checks again.

Both configurations passed with the release bars, with nothing open:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS solano_lvp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS solano_lvp_strip: 31 passed; not applicable: frozen, levels, faults
   0 steps failed

The rebuilt check found the committed abstracts and models under views/
equal to the rebuilt ones, and the record check held the figures within 2%
of run 39's. Every figure equals run 39's: setup slack at ss +0.354 ns
(base) and +0.067 ns (strip), hold +0.146 and +0.125 ns, drop 0.27% and
0.23%, no router violation, DRC marker or LVS fault.

3. Hand-off views
=================

The table gives each revision's views as run 40 built them into
build/handoff/REVISION, all from the synthesized netlist 34394f989edd504b.

=============================  ==================  ==================
View                           Base                Strip
=============================  ==================  ==================
solano_lvp.gds                 121.8 MB            124.5 MB
solano_lvp.lef                 0.12 MB             0.13 MB
solano_lvp_{ss,tt,ff}.lib      0.55 to 0.65 MB     0.55 to 0.65 MB
solano_lvp.v                   17.1 MB             15.9 MB
solano_lvp_power.v             27.9 MB             25.4 MB
solano_lvp_{ss,tt,ff}.spef     138.6 MB each       150.8 MB each
solano_lvp_{func,shift}.sdc    6 and 5 kB          6 and 5 kB
=============================  ==================  ==================

The view check of each revision passed (241 signal pins, clock-to-output
arcs ff < tt < ss on all 452, every view naming the same netlist), the two
abstracts agree on all 209 north, west and east pins, and their comparison
failed on a copy with one pin moved by a track. The model check, run on
these views after run 41, passed for both revisions with the differences of
its listed groups only (runs/models_check.rst).
