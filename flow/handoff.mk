# ============================================================================
# handoff.mk : hand-off views of a routed revision
# ============================================================================

HANDOFF         := $(STAGES)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(firstword $(subst _, ,$(corner))))
HANDOFF_FILES   := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                   $(addsuffix .lib,$(HANDOFF_MODELS)) $(addsuffix .spef,$(HANDOFF_MODELS)) \
                   $(addprefix $(HANDOFF)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT)))

handoff: $(HANDOFF_FILES)
	python3 scripts/check_handoff.py --def $(FINAL)/$(DESIGN).def --folder $(HANDOFF) --design $(DESIGN) \
		--sdc $(SDC_FUNC) $(SDC_SHIFT)

# Abstract and netlist
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(FINAL)/$(DESIGN).def $(call content,flow/handoff.tcl)
	mkdir -p $(HANDOFF)
	HANDOFF_FOLDER=$(HANDOFF) $(call layout,flow/handoff.tcl,$(STAGES)/handoff_abstract.log)

# Model and parasitics, one session a corner
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN).def \
                                                         $(call content,$(SDC_FUNC) flow/handoff.tcl)
	mkdir -p $(HANDOFF)
	HANDOFF_FOLDER=$(HANDOFF) HANDOFF_CORNER=$(filter $*_%,$(HANDOFF_CORNERS)) \
		$(call layout,flow/handoff.tcl,$(STAGES)/handoff_$*.log)
	grep -E '^(handoff|worst slack)' $(STAGES)/handoff_$*.log

# Constraints
$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

# The check must fail on a folder with a view missing, one empty and the
# slow model standing in for the fast one.
HANDOFF_BAD := $(STAGES)/handoff_bad

.PHONY: handoff-fails

handoff-fails: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/$(DESIGN)_tt.spef $(HANDOFF_BAD)/$(DESIGN).v $(HANDOFF_BAD)/$(DESIGN)_ff.lib
	touch $(HANDOFF_BAD)/$(DESIGN).v
	ln -s $(abspath $(HANDOFF))/$(DESIGN)_ss.lib $(HANDOFF_BAD)/$(DESIGN)_ff.lib
	python3 scripts/check_handoff.py --def $(FINAL)/$(DESIGN).def --folder $(HANDOFF_BAD) --design $(DESIGN) \
		--sdc $(SDC_FUNC) $(SDC_SHIFT) > $(STAGES)/handoff_bad.txt; \
	status=$$?; grep '^FAIL' $(STAGES)/handoff_bad.txt; test $$status -eq 1
	grep -q '^FAIL  $(DESIGN)_tt.spef: missing$$' $(STAGES)/handoff_bad.txt
	grep -q '^FAIL  $(DESIGN).v: empty$$' $(STAGES)/handoff_bad.txt
	grep -q '^FAIL  corners: .* not ff < tt < ss' $(STAGES)/handoff_bad.txt
