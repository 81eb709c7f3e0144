# ============================================================================
# eco.mk : registered ready outputs on the routed layouts
# ============================================================================

# The release 1.1 RTL and scripts stay as they are, so the main flow rebuilds
# the start layouts. The change is a patch on a copy of the sources and a
# layout stage on each revision's final database.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO)/design.json
ECO_SYNTH    := $(ECO)/synth
ECO_STAGES   := $(ECO)/$(REVISION)
ECO_FINAL    := $(ECO_STAGES)/final
ECO_HANDOFF  := build/handoff/eco/$(REVISION)
ECO_CONFIG   := signoff/$(DESIGN)$(if $(filter strip,$(REVISION)),_strip)_eco.toml
ECO_READY    := s_axil_awready s_axil_wready s_axil_arready
ECO_SOURCES  := $(shell ls rtl/*.sv tb/*.sv model/*.py 2>/dev/null)

.PHONY: eco-sources eco-synth eco-equivalence eco-layout eco-views eco-handoff-views eco-spares eco-registered-fails \
        eco-kept-pins eco-signoff eco-config-name eco-masks eco-image

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(call content,design.json $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) --out $@

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

# The views and checks of the changed layout are those of the main flow, made
# by make itself with the build folder moved to build/eco, where the synthesis
# and final folders of the change lie, and the final layout and netlist given.
ECO_MAKE = $(MAKE) --no-print-directory REVISION=$(REVISION) BUILD=$(ECO) VIEWS=$(VIEWS) HANDOFF=$(ECO_HANDOFF) \
	HANDOFF_VIEWS=views/eco/$(REVISION) HANDOFF_REGISTERED="$(ECO_READY)" GIVEN_LAYOUT=1

ifndef GIVEN_LAYOUT

# Same script and settings as the release netlist, on the patched copy
eco-synth: $(ECO_SYNTH)/$(DESIGN).v

# The patched copy is made before its files are hashed.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(call content,$(ECO_RTL)): $(ECO_DESIGN)

$(ECO_SYNTH)/$(DESIGN).v: RTL_FILES := $(ECO_RTL)
$(ECO_SYNTH)/$(DESIGN).v: $(call content,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl)
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),0)
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/results.rpt

eco-equivalence: RTL_FILES := $(ECO_RTL)
eco-equivalence: $(ECO_SYNTH)/$(DESIGN).v
	$(call equivalence,$(ECO)/equivalence,$(ECO_SYNTH)/$(DESIGN).v,$(ECO_SYNTH)/stages)

eco-layout: $(ECO_FINAL)/$(DESIGN).def

# A new synthesis of the same netlist changes nothing here.
$(call content,$(ECO_SYNTH)/$(DESIGN).v): $(ECO_SYNTH)/$(DESIGN).v

$(ECO_FINAL)/$(DESIGN).def: $(FINAL)/$(DESIGN).def \
                            $(call content,$(ECO_SYNTH)/$(DESIGN).v $(SDC_FUNC) $(SDC_SHIFT) flow/config.tcl flow/setup.tcl \
                            eco/ready_layout.tcl)
	mkdir -p $(ECO_FINAL)
	ECO_START=$(FINAL)/$(DESIGN).odb ECO_OUT=$(ECO_FINAL) $(call layout,eco/ready_layout.tcl,$(ECO_STAGES)/eco.log)
	grep -E '^(eco|start:|patched:|final:|worst slack)' $(ECO_STAGES)/eco.log

eco-views: $(ECO_FINAL)/$(DESIGN).def
	$(ECO_MAKE) gds final-image handoff

# Picture of the change, copied to doc/images for the README
eco-image: $(ECO_FINAL)/$(DESIGN).def $(call content,eco/change_image.tcl scripts/png_palette.py)
	$(call picture_script,eco/change_image.tcl,$<,$(ECO_FINAL)/change.png)
	$(KLAYOUT_PYTHON) scripts/png_palette.py $(ECO_FINAL)/change.png || (rm -f $(ECO_FINAL)/change.png; false)
	grep '^Change pictured' $(ECO_FINAL)/change.png.log

# Committed views of the changed layout
eco-handoff-views: $(ECO_FINAL)/$(DESIGN).def
	$(ECO_MAKE) handoff-views

# The release's models carry valid-to-ready arcs, which the hand-off check of
# the change must find.
eco-registered-fails:
	$(MAKE) --no-print-directory handoff HANDOFF_REGISTERED="$(ECO_READY)" > $(ECO)/registered_$(REVISION).txt 2>&1; \
	status=$$?; grep '^FAIL' $(ECO)/registered_$(REVISION).txt; test $$status -ne 0
	grep -q '^FAIL  $(DESIGN)_ss.lib: .* other than from a clock: combinational s_axil_awvalid to s_axil_arready' \
		$(ECO)/registered_$(REVISION).txt

# Masks that differ from release 1.1, from the two GDS files; only metal,
# via and the li1-to-met1 contact may
eco-masks:
	$(MASKS_COMPARE) --old $(FINAL)/$(DESIGN).gds --new $(ECO_FINAL)/$(DESIGN).gds --allow $(MASKS_METAL) \
		--out $(ECO_STAGES)/masks.rst > $(ECO_STAGES)/masks.txt; \
	status=$$?; grep -E '^(FAIL|masks differing)' $(ECO_STAGES)/masks.txt; exit $$status

# Spares in use and left
eco-spares: $(ECO_FINAL)/$(DESIGN).def
	$(call spare_check,$(ECO_FINAL)/$(DESIGN).def) --used

# Main-flow checks run on the changed layout
eco-run-%: $(ECO_FINAL)/$(DESIGN).def
	$(ECO_MAKE) $* NETLIST=$(ECO_FINAL)/$(DESIGN).v

# Kept pins of both revisions, against each other and against release 1.1's
# committed abstracts
eco-kept-pins: build/handoff/eco/base/$(DESIGN).lef build/handoff/eco/strip/$(DESIGN).lef
	python3 scripts/compare_abstracts.py build/handoff/eco/base/$(DESIGN).lef build/handoff/eco/strip/$(DESIGN).lef \
		--design $(DESIGN) --offset $(STRIP_OFFSET)
	for revision in base strip; do \
		python3 scripts/compare_abstracts.py views/$$revision/$(DESIGN).lef build/handoff/eco/$$revision/$(DESIGN).lef \
			--design $(DESIGN) --offset 0 --releases | tail -n 1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------

# Both revisions are changed and signed off side by side, then the project's
# own checks run on each. Floorplan and supply-pin checks are left to the
# frozen base layers, pins and ports that sign-off compares with release 1.1.
ECO_CHECKS   := eco-spares eco-masks masks-fails eco-run-clock-report eco-run-scan-shift eco-run-fourstate eco-run-latency \
                eco-run-model-check eco-run-handoff-gds-fails eco-registered-fails
ECO_SHARED   := eco-kept-pins eco-run-kept-pins-final

eco-signoff: eco-synth
	@failed=0; \
	for revision in $(REVISIONS); do \
		( $(MAKE) --no-print-directory eco-views REVISION=$$revision > $(ECO)/build_$$revision.log 2>&1; \
		  echo $$? > $(ECO)/build_$$revision.status ) & \
	done; \
	wait; \
	for revision in $(REVISIONS); do \
		echo "== eco build $$revision"; \
		grep -E '^eco: [0-9]+ (spares|antenna|nets)|^worst slack' $(ECO)/$$revision/eco.log | tail -n 6; \
		test "$$(cat $(ECO)/build_$$revision.status)" = 0 || { failed=$$((failed + 1)); echo "== eco build $$revision failed"; }; \
	done; \
	for revision in $(REVISIONS); do \
		config=$$($(MAKE) --no-print-directory -s eco-config-name REVISION=$$revision); \
		( $(call signoff_run,$$config) > $(ECO)/signoff_$$revision.log 2>&1; \
		  echo $$? > $(ECO)/signoff_$$revision.status ) & \
	done; \
	wait; \
	for revision in $(REVISIONS); do \
		echo "== eco signoff $$revision"; \
		cat $(ECO)/signoff_$$revision.log; \
		test "$$(cat $(ECO)/signoff_$$revision.status)" = 0 || { failed=$$((failed + 1)); echo "== eco signoff $$revision failed"; }; \
	done; \
	for revision in $(REVISIONS); do \
		for step in $(ECO_CHECKS); do \
			echo "== $$step $$revision"; \
			$(MAKE) --no-print-directory $$step REVISION=$$revision || { failed=$$((failed + 1)); echo "== $$step $$revision failed"; }; \
		done; \
	done; \
	for step in $(ECO_SHARED); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step failed"; }; \
	done; \
	echo "$$failed steps of the change failed"; \
	test $$failed -eq 0

eco-config-name:
	@echo $(ECO_CONFIG)

endif

include eco/bench.mk
