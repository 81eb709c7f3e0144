.. ============================================================================
.. cts_first.rst : first clock trees and the asynchronous input bounds
.. ============================================================================

=======================
First clock tree
=======================

The clock tree stage builds both trees, reads the constraints again with the
tree built, and repairs setup at ss and hold at ff in both modes (func and
shift, four scenes). The first run missed setup by 2.0 ns, on the bounds of
the asynchronous inputs alone.

.. code-block:: text

   beam_detect[1] -> g_beam[1].u_beam.u_detect_sync.first_q   path delay    -1.997
   rst_core_n     -> u_core_reset_sync.second_q               asynchronous  -1.170

1. Cause and fix
================

The asynchronous inputs had their 0 ns input delay against the mean clock
arrival (at_mean_arrival), which after the tree includes about 4.2 ns of
insertion delay. The set_max_delay bounds ignore clock latency at the
capture flop, so that latency counted against the 3 ns bound in full. Their
delays now count from the ideal clock edge (``-clock`` alone), as a bound
that ignores latency requires. Port budgets keep the mean arrival.

The table gives the figures before and after the fix.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Worst setup slack, ss (ns)         -1.997      +0.471
Total negative slack (ns)          -14.918     0.000
Worst hold slack, ff (ns)          +0.100      +0.100
Clock buffers, clk_core/clk_cfg    -           921/1,088
Largest setup skew, clk_core (ns)  -           0.75
=================================  ==========  ==========

The worst paths after the tree run from u_writer.scans_q into the beams' FIFO
counts (+0.471 ns) and inside the walker (sel_pos_q to high_q, +0.705 ns).

2. Not checked
==============

Clock insertion is about 4.2 ns at ss. Sign-off's limit on port registers
(3 percent of the period or 500 ps of the mean arrival, with macros) was not
judged, nor clock-pin slew at typical. The shift-mode hold of scan_in to the
first flop of each chain rests on the flow's own repair.
