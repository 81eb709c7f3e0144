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

.PHONY: eco-sources eco-synth eco-equivalence eco-layout eco-gds eco-views eco-bench eco-bench-fails eco-masks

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
# Synthesis and equivalence of the patched RTL
# ----------------------------------------------------------------------------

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

include eco/bench.mk
