.. ============================================================================
.. place_strip.rst : strip revision placed at the frozen outline
.. ============================================================================

=====================================
Strip revision at the frozen outline
=====================================

The strip revision was placed from the frozen RTL and outline with
``make place floorplan-check REVISION=strip``, from the same netlist as the
base. Its die is the base's less the strip of D = 97.92 um along the south
edge, and the SRAM stack, the channels and every north, west and east pin
stand where the base has them.

.. code-block:: text

   stack: north row top 1636.10, middle row top 1104.80, south row top 559.70, CH2 114.76, CH1 128.56, south margin 39.80
   worst slack max 1.753
   PASS  utilization            47.49% of 1630971 um2 free (target 48 +- 1)
   PASS  south margin           39.80 um, 39.80 beyond a strip of 0.00 (strip; want 33 to 50.2)
   PASS  kept pins              north, west and east pins as in build/flow/base/4_place.def

The table compares the two revisions at placement.

==============================  ===============  ===============
Figure                          Base             Strip
==============================  ===============  ===============
Free area (um2)                 1,875,600        1,630,971
Utilization                     41.15 %          47.49 %
Worst slack at ss, func (ns)    +1.727           +1.753
South margin (um)               137.72           39.80
Kept pins                       -                all equal
==============================  ===============  ===============

Not checked: the strip was not routed globally, so the review's finding on
the router's grid offset in the strip (design review, finding 12) is still
open, and the met5 strap ends were not compared between the revisions.
