# ============================================================================
# models.mk : hand-off timing models against the block's own timing
# ============================================================================

HANDOFF       ?= build/handoff/$(REVISION)
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODEL_MODES   := func shift

# The reference register of each clock shares part of the tree with the
# registers that drive the outputs, and the flat timing credits that part
# back. The outside logic shares none of it, and the model gives no such
# credit. MODEL_CREDIT=0 times the block without it, to show what remains of
# each difference.
MODEL_CREDIT  ?= 1
MODEL_CHECK   := $(STAGES)/models$(if $(filter 0,$(MODEL_CREDIT)),_no_credit)
MODEL_BAD     := $(STAGES)/models_bad

short_corners = $(foreach corner,$(1),$(firstword $(subst _, ,$(corner))))

# Each corner and mode is timed in two sessions of its own: the routed block
# flat on the corner's parasitics, then the corner's model in a wrapper that
# takes the block's reference registers from the first. The check reads the
# routed database and the hand-off views as they stand and never rebuilds
# them, and a session that fails leaves no report, which fails the check.
# $(1) hand-off folder, $(2) report folder, $(3) corners, $(4) modes
model_sessions = rm -rf $(2) && mkdir -p $(2) && \
	for corner in $(3); do for mode in $(4); do for side in block model; do \
		MODEL_CHECK_SIDE=$$side MODEL_CHECK_CORNER=$$corner MODEL_CHECK_MODE=$$mode MODEL_CHECK_HANDOFF=$(1) \
		MODEL_CHECK_FOLDER=$(2) MODEL_CHECK_CREDIT=$(MODEL_CREDIT) \
		$(call layout,flow/check_models.tcl,$(2)/$${side}_$${corner}_$${mode}.log) || true; \
	done; done; done && \
	for log in $(2)/*.log; do $(call sdc_matched,$$log) || exit 1; done

# Groups whose difference is known, with its cause (runs/models_check.rst).
# The block's output slack counts back the clock tree that its reference
# register shares with the launching registers, which logic outside does not
# share. The asynchronous inputs are bounded by set_max_delay without clock
# latency, while the model's setup arcs hold the synchroniser's arrival.
MODEL_CRPR  := reconvergence credit inside the block, which outside logic does not share
MODEL_ASYNC := set_max_delay without clock latency, which the model's arcs cannot express
MODEL_LISTED := $(foreach group,west_output east_outputs north_outputs irq scan_outputs,--listed "$(group)=$(MODEL_CRPR)") \
                $(foreach group,beam_detect resets,--listed "$(group)=$(MODEL_ASYNC)")

# $(1) report folder, $(2) corners, $(3) modes, $(4) listed groups
model_compare = python3 scripts/check_models.py --folder $(1) --revision $(REVISION) \
	--corners $(call short_corners,$(2)) --modes $(3) $(4) \
	$(if $(HANDOFF_REGISTERED),--models $(HANDOFF) --registered $(HANDOFF_REGISTERED))

.PHONY: model-check model-check-fails

model-check:
	$(call model_sessions,$(HANDOFF),$(MODEL_CHECK),$(MODEL_CORNERS),$(MODEL_MODES))
	$(call model_compare,$(MODEL_CHECK),$(MODEL_CORNERS),$(MODEL_MODES),$(MODEL_LISTED))

# The check must fail where the fast model stands in for the slow one, and
# must not run where a report is missing. The sign of the west inputs' setup
# difference follows the clock's insertion in the two models: with 7.6 ns at
# ss and 2.5 ns at ff the fast model's clock arrives so much earlier that its
# setup reads worse (run 110), where it read better in release 1.3-85.
model-check-fails:
	rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)/handoff
	ln -s $(abspath $(wildcard $(HANDOFF)/*)) $(MODEL_BAD)/handoff/
	ln -sf $(abspath $(HANDOFF))/$(DESIGN)_ff.lib $(MODEL_BAD)/handoff/$(DESIGN)_ss.lib
	$(call model_sessions,$(MODEL_BAD)/handoff,$(MODEL_BAD)/reports,ss_100C_1v60,func)
	$(call model_compare,$(MODEL_BAD)/reports,ss_100C_1v60,func) > $(MODEL_BAD)/fast_for_slow.txt; \
	status=$$?; grep '^FAIL' $(MODEL_BAD)/fast_for_slow.txt; test $$status -eq 1
	grep -Eq '^FAIL  $(REVISION) ss func west_inputs +setup  block +[-+0-9.]+  model +[-+0-9.]+  difference [-+]' \
		$(MODEL_BAD)/fast_for_slow.txt
	rm $(MODEL_BAD)/reports/model_ss_func.rpt
	$(call model_compare,$(MODEL_BAD)/reports,ss_100C_1v60,func) > $(MODEL_BAD)/missing.txt; \
	status=$$?; cat $(MODEL_BAD)/missing.txt; test $$status -eq 2
	grep -q '^ERROR missing report .*/model_ss_func.rpt$$' $(MODEL_BAD)/missing.txt
