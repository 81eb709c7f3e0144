.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

======================
Solano-LVP plan review
======================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. Each finding below carries its failing case, its severity, the fix that the specification took, and the testbench run (by its plusargs) or flow run that covers it. Runs of the flow are recorded in runs/.

====  ===========================================================  ========  ==========================================================  =====================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  =====================================================
1     A page of 6,600 lines ends with the scan at L = 6,596, whose  serious   Lines per page and an open page. Lines past the last read   bench run ``test=pages``: two pages back to back with
      beam 3 may read line 6,603. The start rule waits for lines              as white and are never fetched. A scan starts when lines    line counts not a multiple of 4 and a gap between them
      that never arrive, the next page prints in its place, and               L to min(L + 7, P - 1) are complete. Scans with no page
      every scan between pages counts an underrun.                            open count nothing (specification, section 3).
2     A missing s_axis_tlast writes word 320 into the next slot,    serious   The writer counts words. Beats past the line length are     bench run ``test=stream``: a short line, a long line, a
      which may hold a line still printing. A short line or a                 dropped until tlast, and an early tlast or a mid-line tuser  missing tlast and a mid-line tuser, pixel by pixel
      mid-line tuser leaves the old line's tail in the slot.                  fills the rest with white, each with its flag.
3     A 51-bit profile entry needs two writes. A walker that loads  serious   Staging register, with the entry committed whole by its     bench run ``test=tables``: every wide table written
      it between them gets the new offset with the old slope.                 last word. PROFILE and BEAM_CONSTANT writes while a page    during a line, and the SLVERR answers
                                                                              is open answer SLVERR.
4     A start offset of 0.1 with slope -1/64 passes below 0 after   serious   23-bit sum saturated to 0 to 4 lines less one LSB, with a   bench run ``test=clip``: profiles below 0 and above 4
      seven columns and wraps to 3.99 in 22 bits.                             clip flag, and a saturating profile accumulator.            lines, beam constants at their limits
5     The last pixel of a 5,120-pixel line needs a 5,121st strobe   minor     Right neighbour read from the FIFO head, white at both      bench run ``test=workload``: every line's last pixel
      for its window, so every line counts an underrun.                       ends, and the NCO stops after the line's pixel count.       checked, and underrun_pixels is 0
6     A missing beam-detect edge leaves a beam's slots in use and   serious   Acceptance window, timeout that blanks the line and frees   bench run ``test=beam_detect``: a bounce, an early edge
      stalls the stream. A bounce shifts the facet count for good.            its slots, writable facet counter, two-cycle least pulse.   and a missing edge on one beam while the others print
7     A toggle command is replayed when one side resets alone, and  serious   Commands from clk_cfg are idempotent levels, events are     bench runs ``test=core_reset`` and ``test=cfg_reset``:
      an event held for clk_cfg merges the events of successive               counted in clk_core, and core registers answer SLVERR       each reset alone in mid-traffic, an access in the first
      core cycles.                                                            during the core reset.                                      cycle after it, counts checked exactly
8     With 90 um channels the strip leaves 10.6 um margins, and     serious   One macro stack fixed from the north edge for both          floorplan check (scripts/check_floorplan.py) on the
      north pins over the hub force about 150 wires into the north            revisions, north pins over the east strip.                  base, and the strip revision placed at the frozen outline with the base's pins (runs/place_strip.rst)
      margin, so the base's pins cannot be kept.
9     Three abutting columns of 683.1 um leave 76 side pins facing  serious   25 um column channels, a corrected pin table, each read     early sign-off run on the placed base (runs/); the
      another macro, and addr1[8:7] lie on the write face.                    address register at its bank's port 1 corner.               global route of the first floorplan is not yet run
10    About 425,000 um2 of cells planned into 510,000 um2 of east   serious   Hub in the centre slot, at most two banks a channel         density by region at the first placement (runs/)
      hub and strip, while the west channels held 35,000 um2.                 segment, tables along the channels, no region planned
                                                                              above 65% (specification, section 9).
11    The outline left out taps, and retuning SEGMENTS after it     minor     SEGMENTS set first, free area taken as cell area over       utilization measured by the floorplan check after the
      moves utilization by 2.5 points per 16 segments.                        0.404.                                                      first global placement
====  ===========================================================  ========  ==========================================================  =====================================================

2. Review of the changed floorplan
==================================

The floorplan changed after the first placements (specification, section 9): the spare height went into CH1 and CH2, the column channels widened to 50.6 um, the east strip took width from the west strip, and soft blockages covered the channel mouths. A reviewer with only the requirements, the plan and the new section 9 worked cases through it. The table gives the findings and what became of each.

====  ===========================================================  ========  ==========================================================  =====================================================
No.   Failing case                                                 Severity  Fix                                                         Covered by
====  ===========================================================  ========  ==========================================================  =====================================================
12    The strip's die starts 97.92 um higher and 97.92 mod 6.9 =    serious   In the strip revision the global router's grid keeps its    global route of the strip revision (not yet run)
      1.32, so every SRAM top edge sits 6.38 um above a router                origin at the base die's corner, so the 6.9 um grid lines
      grid line, not 0.8: 140 read-side pins fall in tiles 92%                stay where they were.
      covered by the macro.
13    The met5 strap ends on the west and east edges are supply     serious   Straps placed from the north edge, so that the strip keeps  pin comparison of the floorplan check, with the
      pins of kept edges. Referenced from the south-west corner,              every feed point of the base.                               supply pins listed (not yet extended)
      each moves by 97.92 mod pitch in the strip.
14    The outline takes placement growth as 1.167, but every trial  minor     Outline re-derived with the measured growth at the freeze   utilization check after placement at the frozen outline
      measured 41.1%, a growth of 1.146; the strip then comes to              of the RTL.
      47.0%.
15    The stated margin rules do not give the stated values (north  minor     Rules restated as applied in the specification.             specification, section 9
      31.26 for 33, south 137.72 for D + 33 on the row grid).
16    The beams, scheduler and crossbar need about 446,000 um2;     minor     None yet: the spill along CH1 and CH2 is where the          density by region in the routable placement record
      the hub with the channel segments beside it holds 312,000               placement puts it, and the base routes.
      um2 at 65%, so 30% spills into the tables' space.
17    Trial l's 2,664 tracks of overflow and 120% peak do not show  minor     Detailed route of the chosen placement, with its DRC count. routing run in runs/
      that it routes.
18    The budget for SRAM dout1 to the capture register leaves out  minor     Budget row corrected, and marked as an estimate.            specification, section 8
      the 0.4 ns uncertainty and the setup time.
====  ===========================================================  ========  ==========================================================  =====================================================
