# ============================================================================
# paths.mk : timing paths, hold need, clock levels and congestion
# ============================================================================

PATHS        := build/paths
SIGNOFF_RUNS := build/signoff
PATH_REPORTS := func/ss_100C_1v60/setup.rpt func/ff_n40C_1v95/hold.rpt shift/ff_n40C_1v95/hold.rpt
signoff_name  = $(DESIGN)$(if $(filter strip,$(1)),_strip)

.PHONY: path-excerpts path-excerpt-fails

# The excerpts stay in the build folder and are shown, since a run record
# quotes them from the run it describes.
path-excerpts: $(foreach revision,$(REVISIONS),$(PATHS)/paths_$(revision).rst)

$(PATHS)/paths_%.rst: FORCE
	python3 scripts/path_excerpt.py $(SIGNOFF_RUNS)/$(call signoff_name,$*) --revision $* --out $@
	cat $@

# The excerpt must fail on a run whose setup report stops inside a path, and
# on one whose shift hold report is missing.
PATHS_BAD := $(PATHS)/bad

path-excerpt-fails:
	rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)
	for report in $(PATH_REPORTS); do \
		mkdir -p $(PATHS_BAD)/timing/$$(dirname $$report) && \
		cp $(SIGNOFF_RUNS)/$(DESIGN)/timing/$$report $(PATHS_BAD)/timing/$$report || exit 1; \
	done
	python3 tests/cases/truncate_report.py $(SIGNOFF_RUNS)/$(DESIGN)/timing/func/ss_100C_1v60/setup.rpt \
		$(PATHS_BAD)/timing/func/ss_100C_1v60/setup.rpt
	python3 scripts/path_excerpt.py $(PATHS_BAD) --revision base --out $(PATHS_BAD)/paths.rst > $(PATHS_BAD)/cut.txt; \
	status=$$?; cat $(PATHS_BAD)/cut.txt; test $$status -eq 1
	grep -q '^FAIL  .*/timing/func/ss_100C_1v60/setup.rpt:[0-9]*: path has no slack line' $(PATHS_BAD)/cut.txt
	test ! -e $(PATHS_BAD)/paths.rst
	cp $(SIGNOFF_RUNS)/$(DESIGN)/timing/func/ss_100C_1v60/setup.rpt $(PATHS_BAD)/timing/func/ss_100C_1v60/setup.rpt
	rm $(PATHS_BAD)/timing/shift/ff_n40C_1v95/hold.rpt
	python3 scripts/path_excerpt.py $(PATHS_BAD) --revision base --out $(PATHS_BAD)/paths.rst > $(PATHS_BAD)/missing.txt; \
	status=$$?; cat $(PATHS_BAD)/missing.txt; test $$status -eq 1
	grep -q '^FAIL  .*shift/ff_n40C_1v95/hold.rpt: report is missing' $(PATHS_BAD)/missing.txt
	test ! -e $(PATHS_BAD)/paths.rst

# Hold cells of a routed revision and the hold paths behind them, timed on
# sign-off's parasitics in one session a corner. HOLD_MODE=shift times the
# scan shift constraints instead, in a folder of its own.
HOLD_MODE    ?= func
HOLD_ORIGIN  := build/hold/$(REVISION)$(if $(filter-out func,$(HOLD_MODE)),/$(HOLD_MODE))
HOLD_CORNERS := ss_100C_1v60 ff_n40C_1v95
HOLD_MARGIN   = $(shell sed -n 's/^set hold_margin *//p' flow/config.tcl)

.PHONY: hold-origin

hold-origin:
	mkdir -p $(HOLD_ORIGIN)
	for corner in $(HOLD_CORNERS); do \
		HOLD_CORNER=$$corner HOLD_MODE=$(HOLD_MODE) HOLD_FOLDER=$(HOLD_ORIGIN)/$$corner HOLD_ODB=$(FINAL)/$(DESIGN).odb \
		HOLD_SPEF=$(SIGNOFF_RUNS)/$(call signoff_name,$(REVISION))/parasitics/$$corner.spef \
		$(call layout,flow/hold_origin.tcl,$(HOLD_ORIGIN)/$$corner.log) || exit 1; \
	done
	python3 scripts/hold_origin.py --slow $(HOLD_ORIGIN)/ss_100C_1v60 --fast $(HOLD_ORIGIN)/ff_n40C_1v95 \
		--margin $(HOLD_MARGIN) > $(HOLD_ORIGIN)/summary.txt; \
	status=$$?; cat $(HOLD_ORIGIN)/summary.txt; exit $$status

# Endpoints that need hold delay by kind of path, and the hold cells by the
# stage netlist that first holds them, from the sessions of hold-origin
HOLD_SESSIONS := --slow $(HOLD_ORIGIN)/ss_100C_1v60 --fast $(HOLD_ORIGIN)/ff_n40C_1v95
HOLD_STAGES   := "tree stage=$(STAGES)/5_cts.v" "route stage=$(STAGES)/6_route.def" \
                 "test-net stage=$(STAGES)/6_test_nets.def" "routed ECO=$(FINAL)/$(DESIGN).v"

.PHONY: hold-need hold-need-fails

hold-need:
	python3 scripts/hold_origin.py $(HOLD_SESSIONS) --margin $(HOLD_MARGIN) --need --stages $(HOLD_STAGES) \
		> $(HOLD_ORIGIN)/need.txt; \
	status=$$?; cat $(HOLD_ORIGIN)/need.txt; exit $$status

# The count must fail where a hold cell of the layout is in none of the
# stages, here with the tree stage's netlist standing for the later ones.
hold-need-fails:
	python3 scripts/hold_origin.py $(HOLD_SESSIONS) --stages "tree stage=$(STAGES)/5_cts.v" \
		"routed ECO=$(STAGES)/5_cts.v" > $(HOLD_ORIGIN)/need_bad.txt; \
	status=$$?; cat $(HOLD_ORIGIN)/need_bad.txt; test $$status -eq 1
	grep -q '^FAIL  hold cell hold[_0-9a-z]* is in none of the stages (tree stage, routed ECO)' $(HOLD_ORIGIN)/need_bad.txt

# Clock trees level by level at ss: the final layout on sign-off's
# parasitics, and the tree stage's on its own estimates
CLOCK_LEVELS := build/clocks/$(REVISION)/levels

.PHONY: clock-levels

clock-levels:
	mkdir -p $(dir $(CLOCK_LEVELS))
	LEVELS_CORNER=ss_100C_1v60 LEVELS_REPORT=$(CLOCK_LEVELS).txt LEVELS_ODB=$(FINAL)/$(DESIGN).odb \
	LEVELS_SPEF=$(SIGNOFF_RUNS)/$(call signoff_name,$(REVISION))/parasitics/ss_100C_1v60.spef \
		$(call layout,flow/clock_levels.tcl,$(CLOCK_LEVELS).log)
	LEVELS_CORNER=ss_100C_1v60 LEVELS_REPORT=$(CLOCK_LEVELS)_tree.txt LEVELS_ODB=$(STAGES)/5_cts.odb LEVELS_SPEF= \
		$(call layout,flow/clock_levels.tcl,$(CLOCK_LEVELS)_tree.log)
	cat $(CLOCK_LEVELS).txt $(CLOCK_LEVELS)_tree.txt

# The route stage's first global route again, with its overflow by region
# and layer and the nets that crowd the worst region
ROUTE_CONGESTION := build/congestion/$(REVISION)

.PHONY: route-congestion

route-congestion:
	mkdir -p $(ROUTE_CONGESTION)
	CONGESTION_FOLDER=$(ROUTE_CONGESTION) $(call layout,flow/route_congestion.tcl,$(ROUTE_CONGESTION)/route.log)
	$(call route_summary,$(ROUTE_CONGESTION)/route.log)
	python3 scripts/congestion_map.py $(ROUTE_CONGESTION)/congestion.rpt --def $(STAGES)/5_cts.def \
		--out $(ROUTE_CONGESTION)/congestion.png
	python3 scripts/congestion_regions.py --gcells $(ROUTE_CONGESTION)/gcells.txt --report $(ROUTE_CONGESTION)/congestion.rpt \
		--def $(STAGES)/5_cts.def --netlist $(STAGES)/5_cts.v > $(ROUTE_CONGESTION)/regions.txt; \
	status=$$?; cat $(ROUTE_CONGESTION)/regions.txt; exit $$status
