# ============================================================================
# handoff.mk : hand-off views of a routed revision
# ============================================================================

HANDOFF         := build/handoff/$(REVISION)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(firstword $(subst _, ,$(corner))))
HANDOFF_FILES   := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                   $(HANDOFF)/$(DESIGN)_power.v $(addsuffix .lib,$(HANDOFF_MODELS)) \
                   $(addsuffix .spef,$(HANDOFF_MODELS)) $(addprefix $(HANDOFF)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT)))

# The AXI4-Lite ready outputs come from registers, so the models must give
# them clock arcs only (specification, section 13).
HANDOFF_REGISTERED ?= s_axil_awready s_axil_wready s_axil_arready

# Every view names the synthesized netlist it comes from, by hash.
HANDOFF_SOURCE = $(shell sha256sum $(SYNTH)/$(DESIGN).v | cut -c1-16)
export HANDOFF_FOLDER := $(HANDOFF)

# GDS against the abstract, at one pin on each edge
HANDOFF_GDS_PINS  := s_axil_awaddr[5] ldi_strobe[0] s_axis_tdata[0] scan_en
HANDOFF_GDS_CHECK  = $(KLAYOUT_PYTHON) scripts/check_gds_abstract.py --gds $(HANDOFF)/$(DESIGN).gds \
                     --def $(FINAL)/$(DESIGN).def --design $(DESIGN) --pins $(foreach pin,$(HANDOFF_GDS_PINS),'$(pin)')

handoff: $(HANDOFF_FILES)
	python3 scripts/check_handoff.py --def $(FINAL)/$(DESIGN).def --folder $(HANDOFF) --design $(DESIGN) \
		--sdc $(SDC_FUNC) $(SDC_SHIFT) --gds $(FINAL)/$(DESIGN).gds --source $(HANDOFF_SOURCE) \
		$(if $(HANDOFF_REGISTERED),--registered $(HANDOFF_REGISTERED)); \
	status=$$?; $(HANDOFF_GDS_CHECK) --lef $(HANDOFF)/$(DESIGN).lef && test $$status -eq 0

# GDS
$(HANDOFF)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	mkdir -p $(HANDOFF)
	cp $< $@

# Abstract and netlists
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v &: $(FINAL)/$(DESIGN).def \
                                                                              $(call content,flow/handoff.tcl flow/parasitics.tcl flow/extract.tcl)
	mkdir -p $(HANDOFF)
	HANDOFF_SOURCE=$(HANDOFF_SOURCE) $(call layout,flow/handoff.tcl,$(STAGES)/handoff_abstract.log)

# The models are timed from the constraints without set_driving_cell, since
# the model would count the port's driving cell into every arc.
$(STAGES)/handoff_model.sdc: $(call content,$(SDC_FUNC))
	mkdir -p $(STAGES)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

# Model and parasitics, one session a corner
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN).def $(STAGES)/handoff_model.sdc \
                                                         $(call content,flow/handoff.tcl flow/parasitics.tcl flow/extract.tcl)
	mkdir -p $(HANDOFF)
	HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_SDC=$(STAGES)/handoff_model.sdc \
		HANDOFF_CORNER=$(filter $*_%,$(HANDOFF_CORNERS)) \
		$(call layout,flow/handoff.tcl,$(STAGES)/handoff_$*.log)
	grep -E '^(handoff|worst slack)' $(STAGES)/handoff_$*.log

# Constraints
$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

# Committed views: the abstract and the three models of each revision, which
# sign-off compares with the rebuilt ones.
HANDOFF_VIEWS ?= views/$(REVISION)

handoff-views: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF)/$(DESIGN).lef $(addsuffix .lib,$(HANDOFF_MODELS)) $(HANDOFF_VIEWS)/

# The two revisions' abstracts keep the same north, west and east pins, in
# the chip's frame, where the strip's corner stands D above the base's.
STRIP_OFFSET = $(word 3,$(shell sed -n 's/^set frozen_outline {\(.*\)}/\1/p' flow/config.tcl))

abstract-pins: build/handoff/base/$(DESIGN).lef build/handoff/strip/$(DESIGN).lef
	python3 scripts/compare_abstracts.py build/handoff/base/$(DESIGN).lef build/handoff/strip/$(DESIGN).lef \
		--design $(DESIGN) --offset $(STRIP_OFFSET)

# The comparison must fail where one kept pin of the strip moved.
abstract-pins-fails: build/handoff/base/$(DESIGN).lef build/handoff/strip/$(DESIGN).lef
	python3 tests/cases/move_lef_pin.py build/handoff/strip/$(DESIGN).lef $(BUILD)/moved_pin.lef 's_axil_awaddr[5]' 0.92
	python3 scripts/compare_abstracts.py build/handoff/base/$(DESIGN).lef $(BUILD)/moved_pin.lef \
		--design $(DESIGN) --offset $(STRIP_OFFSET) > $(BUILD)/moved_pin.txt; \
	status=$$?; cat $(BUILD)/moved_pin.txt; test $$status -eq 1
	grep -q '^FAIL  s_axil_awaddr\[5\]' $(BUILD)/moved_pin.txt

# The check must fail on a folder with a view missing, one empty and the
# slow model standing in for the fast one.
HANDOFF_BAD := $(STAGES)/handoff_bad

.PHONY: handoff-fails handoff-gds-fails handoff-views abstract-pins abstract-pins-fails registered-fails release-pins

handoff-fails: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/$(DESIGN)_tt.spef $(HANDOFF_BAD)/$(DESIGN).v $(HANDOFF_BAD)/$(DESIGN)_ff.lib
	touch $(HANDOFF_BAD)/$(DESIGN).v
	ln -s $(abspath $(HANDOFF))/$(DESIGN)_ss.lib $(HANDOFF_BAD)/$(DESIGN)_ff.lib
	python3 scripts/check_handoff.py --def $(FINAL)/$(DESIGN).def --folder $(HANDOFF_BAD) --design $(DESIGN) \
		--sdc $(SDC_FUNC) $(SDC_SHIFT) --gds $(FINAL)/$(DESIGN).gds --source $(HANDOFF_SOURCE) \
		> $(STAGES)/handoff_bad.txt; \
	status=$$?; grep '^FAIL' $(STAGES)/handoff_bad.txt; test $$status -eq 1
	grep -q '^FAIL  $(DESIGN)_tt.spef: missing$$' $(STAGES)/handoff_bad.txt
	grep -q '^FAIL  $(DESIGN).v: empty$$' $(STAGES)/handoff_bad.txt
	grep -q '^FAIL  corners: .* not ff < tt < ss' $(STAGES)/handoff_bad.txt

# The GDS check must fail on an abstract whose FOREIGN point moved by 2 um.
handoff-gds-fails: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef
	mkdir -p $(STAGES)
	python3 tests/cases/shift_foreign.py $(HANDOFF)/$(DESIGN).lef $(STAGES)/shifted_foreign.lef 2.0 0.0
	$(HANDOFF_GDS_CHECK) --lef $(STAGES)/shifted_foreign.lef > $(STAGES)/shifted_foreign.txt; \
	status=$$?; grep '^FAIL' $(STAGES)/shifted_foreign.txt; test $$status -eq 1
	grep -q '^FAIL  FOREIGN 2\.000 ' $(STAGES)/shifted_foreign.txt
	grep -q '^FAIL  pin s_axil_awaddr\[5\]: .* off by -2\.000 ' $(STAGES)/shifted_foreign.txt

# The check of the registered ready outputs must fail on a copy of the slow
# model with a valid-to-ready arc, as release 1.1's models had.
HANDOFF_ARC := $(STAGES)/handoff_arc

registered-fails: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_ARC) && mkdir -p $(HANDOFF_ARC)
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_ARC)/
	rm $(HANDOFF_ARC)/$(DESIGN)_ss.lib
	python3 tests/cases/add_ready_arc.py $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF_ARC)/$(DESIGN)_ss.lib
	python3 scripts/check_handoff.py --def $(FINAL)/$(DESIGN).def --folder $(HANDOFF_ARC) --design $(DESIGN) \
		--sdc $(SDC_FUNC) $(SDC_SHIFT) --gds $(FINAL)/$(DESIGN).gds --source $(HANDOFF_SOURCE) \
		--registered $(HANDOFF_REGISTERED) > $(STAGES)/handoff_arc.txt; \
	status=$$?; grep '^FAIL' $(STAGES)/handoff_arc.txt; test $$status -eq 1
	grep -q '^FAIL  $(DESIGN)_ss.lib: .* other than from a clock: combinational s_axil_awvalid to s_axil_arready' \
		$(STAGES)/handoff_arc.txt

# Each revision's north, west and east pins, supply pins included, stand
# where release 1.2's and release 1.3's committed abstracts have them.
PIN_RELEASES := 1_2 1_3

release-pins: build/handoff/base/$(DESIGN).lef build/handoff/strip/$(DESIGN).lef
	@failed=0; for release in $(PIN_RELEASES); do for revision in base strip; do \
		python3 scripts/compare_abstracts.py views/release_$$release/$$revision/$(DESIGN).lef \
			build/handoff/$$revision/$(DESIGN).lef --design $(DESIGN) --offset 0 --releases \
			> $(BUILD)/release_pins_$${release}_$$revision.txt; \
		status=$$?; echo "release $$release, $$revision: $$(tail -n 1 $(BUILD)/release_pins_$${release}_$$revision.txt)"; \
		test $$status -eq 0 || failed=1; \
	done; done; test $$failed -eq 0
