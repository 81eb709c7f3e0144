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
ECO_SOURCES  := $(shell ls rtl/*.sv tb/*.sv model/*.py 2>/dev/null)

.PHONY: eco-sources eco-synth eco-equivalence eco-layout eco-views eco-handoff-views eco-spares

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
# and final folders of the change lie. There the final layout and netlist are
# taken as they stand.
ECO_MAKE = $(MAKE) --no-print-directory REVISION=$(REVISION) BUILD=$(ECO) VIEWS=$(VIEWS) HANDOFF=$(ECO_HANDOFF) \
	HANDOFF_VIEWS=views/eco/$(REVISION) \
	-o $(ECO_FINAL)/$(DESIGN).def -o $(ECO_SYNTH)/$(DESIGN).v

ifneq ($(BUILD),$(ECO))

# Same script and settings as the release netlist, on the patched copy
eco-synth: $(ECO_SYNTH)/$(DESIGN).v

$(ECO_SYNTH)/$(DESIGN).v: RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_DESIGN) $(call content,$(SDC_FUNC) tools/synth.tcl)
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),0)
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/results.rpt

eco-equivalence: RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
eco-equivalence: $(ECO_SYNTH)/$(DESIGN).v
	$(call equivalence,$(ECO)/equivalence,$(ECO_SYNTH)/$(DESIGN).v,$(ECO_SYNTH)/stages)

eco-layout: $(ECO_FINAL)/$(DESIGN).def

$(ECO_FINAL)/$(DESIGN).def: $(FINAL)/$(DESIGN).def $(ECO_SYNTH)/$(DESIGN).v \
                            $(call content,$(SDC_FUNC) $(SDC_SHIFT) flow/config.tcl flow/setup.tcl eco/ready_layout.tcl)
	mkdir -p $(ECO_FINAL)
	ECO_START=$(FINAL)/$(DESIGN).odb ECO_OUT=$(ECO_FINAL) $(call layout,eco/ready_layout.tcl,$(ECO_STAGES)/eco.log)
	grep -E '^(eco|start:|patched:|final:|worst slack)' $(ECO_STAGES)/eco.log

eco-views: $(ECO_FINAL)/$(DESIGN).def
	$(ECO_MAKE) gds final-image handoff

# Committed views of the changed layout
eco-handoff-views: $(ECO_FINAL)/$(DESIGN).def
	$(ECO_MAKE) handoff-views

# Spares in use and left
eco-spares: $(ECO_FINAL)/$(DESIGN).def
	$(call spare_check,$(ECO_FINAL)/$(DESIGN).def) --used

endif

include eco/bench.mk
