.. ============================================================================
.. equivalence_final.rst : the routed netlists proved equal to the RTL
.. ============================================================================

============================================
Equivalence of the final (routed) netlists
============================================

Until now the equivalence checker proved the synthesized and the placed netlist
against the RTL, and the final netlists rested on sign-off's own equivalence
check. The checker's own proof of release 1.2's final netlists had ended
undecided. ``make final-equivalence`` now proves each revision's
``build/flow/$(REVISION)/final/solano_lvp.v`` against the RTL with eqcheck,
and ``make signoff`` runs it for both revisions, beside its failing case
``final-equivalence-fails``. The runs below took release 1.2's final netlists
(``/var/cache/solano-release8/eco/{base,strip}/final/solano_lvp.v``) against
release 1.2's RTL (``eco/src/rtl``, in design.json's order), with that
release's synthesis stages as hints. The machine had other sessions' layout
runs beside these (load 13 to 27 on 15 cores), so the times vary by a factor of
up to two.

1. Cause of the undecided proof
===============================

The placed job (``tools/eqcheck.yaml``) on the release's netlists, with the scan
outputs dropped as ``make equivalence`` drops them, ended with exit 2:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate u_tables.g_facet[0].u_entry.u_gate.u_cell_copy0, ... and 252 more
   diagnosis: 445 registers have no partner
   diagnosis: no trace: no run was found that reaches a case in which the designs part; 2560 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

The layout flow's tree stage (``flow/cts.tcl``, ``copy_spread_clock_gates``)
copies each clock gate whose registers lie far apart (349 copies of 130 gates in
the base, 320 in the strip, named ``<gate>_copyN``) and moves some of the gate's
registers onto each copy. The checker pairs a copy's latch with no latch of the
RTL, so the registers clocked through the copies find no relation, and the
search ends with no proof and no difference. The 445 unpaired registers are
those 349 latches and the 96 spare flip-flops; the spares alone do not stop a
proof (they stay unpaired in the passing runs too, read by nothing). Tap,
fill, decap and diode cells do not stop it either: the checker drops cells with
no pins and lets the diodes off as loads. eqcheck's ``cloned_gates: allow``
alone did not help: the base still ended with exit 2 and the same diagnosis
(175 s).

2. Method
=========

``scripts/final_netlist.py`` writes the checker's copy of the netlist. It makes
``scan_out`` an inner wire, as ``drop_port.py`` does, and maps each gate copy
back to its original: the copy goes, and an assign joins its output net to the
original's. It does so only after it has traced the copy's GATE, SCE and CLK
pins back, through buffers and inverters (known by their Liberty functions),
to the very nets that drive the original's pins, with the same polarity. A
copy that fails this test stops the step with its pins named. A copy with one
GATE moved to another gate's enable was stopped so:
``copy not mapped back: \u_tables.g_facet[0].u_entry.u_gate.u_cell_copy0: GATE
from _00829_, the original's from _00828_``. All 349 and 320 copies passed. The
only thing the mapping takes for granted is that a copy's latch powers up as
its original's does, the assumption that ``cloned_gates: allow`` names. Nothing
else is cut: spare cells, hold and delay buffers and the scan muxes stay in.

``tools/eqcheck_final.yaml`` keeps the placed job's claim (mode replace,
registers free, golden_x free, both clocks, ``control_rule: off``,
``scan_en = 0``, which holds in the spec's functional mode; test_mode stays
free). It adds the tap, fill, decap and antenna diode cells as ``ignored_cells``,
so that the pass line names them. ``scripts/eq_verdict.py`` passes the step only
on exit 0 with an EQUIVALENT report ending as a pass. Any other end prints the
verdict, the exit status and its meaning, the report's reasons and the checker's
diagnosis lines: a difference, an undecided proof, a refused input, or the
outer timeout (``EQ_FINAL_TIMEOUT``, 1,800 s, after the job's
``budget_wall_s`` of 1,500 s). A trial with ``EQ_FINAL_TIMEOUT=8`` failed as
``FAIL  final equivalence: INCONCLUSIVE (exit 124, timed out after 8 s, no
verdict ...)`` and left no process behind.

3. Runs
=======

The commands were as follows (``$R8`` is ``/var/cache/solano-release8/eco``,
and ``$RTL8`` is its RTL in design.json's order):

.. code-block:: text

   make final-equivalence       REVISION=base  FINAL_NETLIST=$R8/base/final/solano_lvp.v  FINAL_STAGES=$R8/synth/stages RTL_FILES="$RTL8"
   make final-equivalence       REVISION=strip FINAL_NETLIST=$R8/strip/final/solano_lvp.v FINAL_STAGES=$R8/synth/stages RTL_FILES="$RTL8"
   make final-equivalence-fails REVISION=base  (the same variables)
   make final-equivalence-fails REVISION=strip (the same variables)

==================================  ======  ========================  ==========  =========  ============
Run                                 Exit    Verdict                   eqcheck     make       Peak memory
==================================  ======  ========================  ==========  =========  ============
base, placed job as it was          2       INCONCLUSIVE              178 s       -          2.0 GB
strip, placed job as it was         2       INCONCLUSIVE              310 s       -          2.1 GB
base, ``cloned_gates: allow``       2       INCONCLUSIVE              175 s       -          2.2 GB
base, ``final-equivalence``         0       EQUIVALENT                37 s        39 s       1.7 GB
strip, ``final-equivalence``        0       EQUIVALENT                46 s        48 s       1.7 GB
base, ``final-equivalence-fails``   0       NOT-EQUIVALENT, exit 1    49 s        53 s       1.7 GB
strip, ``final-equivalence-fails``  0       NOT-EQUIVALENT, exit 1    56 s        60 s       1.6 GB
==================================  ======  ========================  ==========  =========  ============

The eqcheck and memory figures are the report's own (wall time and peak
memory). The make figures are the whole target, reference and netlist copy
included. Earlier runs of the same targets took 41 to 97 s. Each proof
compared 99 outputs and the 472 pins of the eight SRAMs, with 13,968 registers
in the reference and 14,060 in the netlist (the 96 spares among them). The pass
line reads:

.. code-block:: text

   PASS  final equivalence: EQUIVALENT (37 s, 1664 MB peak, [13968, 14060] registers golden/candidate)
         the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one),
         assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves;
         control_rule: off (glitches on clocks and resets are not looked for); cells ignored: sky130_fd_sc_hd__decap_12,
         ..., sky130_fd_sc_hd__tapvpwrvgnd_1; boxes, compared at their pins alone: 8; instances dropped: 0 in the
         golden, 132238 in the candidate

Without the synthesis stages as hints (``FINAL_STAGES=``), the same proofs took
12 to 14 s and 0.75 GB for each revision, and the base's changed copy failed as
NOT-EQUIVALENT in 17 s. The hints are kept by default, as in the placed job.
They only guide the search, and a routed netlist that one day needs them would
otherwise go unproved.

The failing case (``tests/cases/change_gate.py``) turns one nand2 into a nor2:
the first, by name, whose output drives the D pin of a flip-flop that drives
a port through buffers. The base's run printed:

.. code-block:: text

   changed _44654_ from sky130_fd_sc_hd__nand2_1 to sky130_fd_sc_hd__nor2_1; its output _14186_ feeds \u_regs.s_axil_rdata[1]$_DFFE_PP0P_, which drives the port s_axil_rdata[1]
   FAIL  final equivalence: NOT-EQUIVALENT (exit 1, not equivalent; 49 s, 1717 MB peak, [13968, 14060] registers golden/candidate)
         why: the designs differ at s_axil_rdata[1] in frame 12; suspect cell _44654_ (sky130_fd_sc_hd__nor2_1)
         diagnosis: suspect: _44654_ (sky130_fd_sc_hd__nor2_1) net _14186_, should be the golden's _4386_[1]; a change here can mend all

The strip's changed _44891_ before s_axil_rdata[3] and was caught in the same
way. The target requires exit status 1, the NOT-EQUIVALENT line, and the changed
cell named as the suspect. A first version of the generator changed a nand2
before a line FIFO entry. That run still failed, but it ended undecided (exit 2,
281 s), with no trace through the FIFO. A register before a port gives a
difference with a trace.

The head's RTL, with the ID register's tie cells, went through the same target
on the head's synthesized netlist (``FINAL_NETLIST=build/flow/synth/solano_lvp.v``,
default stages). The result was EQUIVALENT in 10 s, with no gate copies to map.
The head's final netlists do not exist yet. Once the integrator has laid the
design out, ``make signoff`` runs ``final-equivalence`` and
``final-equivalence-fails`` on ``build/flow/$(REVISION)/final/solano_lvp.v``
for both revisions, with the head's RTL and synthesis stages. No whole
``make signoff`` was run here.
