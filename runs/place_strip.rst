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

1. Global route
================

A global route of the strip placement alone (``make congestion
REVISION=strip``) found more congestion than the base's chosen floorplan had
(3.8 percent of the die over capacity, peak 120 percent).

.. code-block:: text

   GRT-9012 8% of the die asks for more than detailed routing can fill, up to 150% near (2194.2, 1146.7) um.
            With 3950 tracks over 115% and 115 gcell edges short of free tracks ...
   worst slack max 0.789

The crowded gcells lie along the top edges of the two east banks in R0 (bank
3 in CH2 and bank 2 in CH1), where the read data pins are, and at the west
end of the middle row. That fits the review's finding on the router's grid
offset in the strip (design review, finding 12), but the east end of CH2 is
also the base's worst place, so this run does not decide the cause.

Not checked: no detailed route of the strip, and the met5 strap ends were
not compared between the revisions.
