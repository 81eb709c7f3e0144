# ============================================================================
# Makefile : synthesis, layout and checks of solano_lvp
# ============================================================================

DESIGN    := solano_lvp
SEGMENTS  ?= 16
REVISION  ?= base
CONFIG    := signoff/$(DESIGN)$(if $(filter strip,$(REVISION)),_strip).toml

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD     := build/flow
SYNTH     := $(BUILD)/synth
VIEWS     := $(BUILD)/views
STAGES    := $(BUILD)/$(REVISION)
FINAL     := $(STAGES)/final
EQUIV     := $(BUILD)/equivalence

RTL_FILES := $(shell python3 scripts/rtl_files.py)
SDC_FUNC  := constraints/solano_lvp_func.sdc
SDC_SHIFT := constraints/solano_lvp_shift.sdc

SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB  := $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
SLOW_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

include tools/tools.mk

# Stages are redone when an input's content changes, not its date: each
# source stands behind a stamp that is rewritten only when its hash moves.
STAMPS  := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

FORCE:

export REVISION
export FLOW_BUILD   := $(BUILD)
export FLOW_VIEWS   := $(VIEWS)
export FLOW_NETLIST := $(SYNTH)/$(DESIGN).v

.PHONY: FORCE all synth units views floorplan pdn place cts route test-nets final gds image final-image image-spares congestion correlate correlate-fails \
        floorplan-check floorplan-check-fails spares-check spares-final-check spares-check-fails kept-pins-fails clock-report clock-report-fails reset-crossings reset-crossings-fails \
        early equivalence final-equivalence final-equivalence-fails bench strip-place strip-floorplan-check kept-pins-final kept-pins-fails \
        signoff config-name power-sources power-sources-check power-sources-grid ci clean-flow

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH)/$(DESIGN).v

# A caller that hands in a final layout and its netlist (GIVEN_LAYOUT=1)
# builds only views and checks from them.
ifndef GIVEN_LAYOUT
$(SYNTH)/$(DESIGN).v: $(call content,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl)
	mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),0)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/results.rpt
endif

units: $(SYNTH)/units/cell_counts.rst

$(SYNTH)/units/cell_counts.rst: $(call content,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl)
	mkdir -p $(SYNTH)/units
	$(call synthesize,$(SYNTH)/units,1)
	python3 scripts/cell_counts.py $(SYNTH)/units/$(DESIGN).v --lef $(CELL_LEFS) --scan --out $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

views: $(VIEWS)/$(SRAM).lef

$(VIEWS)/$(SRAM).lef: $(call content,scripts/sram_views.py)
	python3 scripts/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_LIB) $(VIEWS)

floorplan: $(STAGES)/2_floorplan.odb
pdn:       $(STAGES)/3_pdn.odb
place:     $(STAGES)/4_place.odb
cts:       $(STAGES)/5_cts.odb
route:     $(STAGES)/6_route.odb
test-nets: $(STAGES)/6_test_nets.odb
final:     $(FINAL)/$(DESIGN).def
gds:       $(FINAL)/$(DESIGN).gds

$(STAGES)/2_floorplan.odb: $(SYNTH)/$(DESIGN).v $(VIEWS)/$(SRAM).lef \
                           $(call content,$(SDC_FUNC) flow/config.tcl flow/setup.tcl flow/scan.tcl flow/floorplan.tcl)
	mkdir -p $(STAGES)
	$(call layout,flow/floorplan.tcl,$(STAGES)/floorplan.log)
	grep -E '^(outline|stack|scan):' $(STAGES)/floorplan.log

$(STAGES)/3_pdn.odb: $(STAGES)/2_floorplan.odb $(call content,flow/pdn.tcl)
	$(call layout,flow/pdn.tcl,$(STAGES)/pdn.log)
	grep -E '^pdn:' $(STAGES)/pdn.log

# Spare-cell windows follow from the SRAM stack.
$(STAGES)/spare_plan.tcl: $(STAGES)/3_pdn.odb $(call content,scripts/spare_plan.py)
	python3 scripts/spare_plan.py --def $(STAGES)/3_pdn.def --lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef \
		--revision $(REVISION) --tcl $@ > $(STAGES)/spare_plan.txt

$(STAGES)/4_place.odb: $(STAGES)/3_pdn.odb $(STAGES)/spare_plan.tcl \
                       $(call content,$(SDC_FUNC) flow/config.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl \
                       flow/reset_tree.tcl flow/sync_pairs.tcl flow/revision_ties.tcl tools/layout.tcl)
	$(call layout,flow/place.tcl,$(STAGES)/place.log)
	grep -E '^(scan:|spares:|reset tree|worst slack|tns|Design area)' $(STAGES)/place.log

$(STAGES)/5_cts.odb: $(STAGES)/4_place.odb $(call content,$(SDC_FUNC) flow/config.tcl flow/cts.tcl \
                     flow/clock_balance.tcl flow/tree_report.tcl flow/sync_pairs.tcl flow/scan.tcl \
                     flow/hold_repair.tcl flow/setup.tcl tools/layout.tcl)
	$(call layout,flow/cts.tcl,$(STAGES)/cts.log)
	grep -E '^(worst slack|tns|Design area)' $(STAGES)/cts.log

$(STAGES)/6_route.odb: $(STAGES)/5_cts.odb $(call content,$(SDC_FUNC) $(SDC_SHIFT) flow/route.tcl flow/config.tcl flow/setup.tcl flow/parasitics.tcl \
                       flow/hold_repair.tcl flow/clock_balance.tcl flow/tree_report.tcl flow/sync_pairs.tcl flow/scan.tcl tools/layout.tcl)
	$(call layout,flow/route.tcl,$(STAGES)/route.log)
	grep -E '^(global route:|worst slack|tns)|GRT-9012|DRT-.*violations' $(STAGES)/route.log | tail -12

$(STAGES)/6_test_nets.odb: $(STAGES)/6_route.odb $(call content,$(SDC_FUNC) flow/test_nets.tcl flow/test_controls.tcl \
                           flow/setup.tcl flow/parasitics.tcl flow/extract.tcl tools/layout.tcl)
	$(call layout,flow/test_nets.tcl,$(STAGES)/test_nets.log)
	grep -E '^test nets:|RSZ-00(27|28|34|38)' $(STAGES)/test_nets.log

ifndef GIVEN_LAYOUT
$(FINAL)/$(DESIGN).def: $(STAGES)/6_test_nets.odb $(call content,$(SDC_FUNC) $(SDC_SHIFT) flow/eco.tcl flow/config.tcl \
                         flow/sync_pairs.tcl flow/scan.tcl flow/test_controls.tcl flow/reset_tree.tcl flow/clock_balance.tcl flow/tree_report.tcl \
                         flow/setup.tcl flow/parasitics.tcl flow/extract.tcl tools/layout.tcl)
	$(call layout,flow/eco.tcl,$(STAGES)/eco.log)
	grep -E '^(routed:|final:|eco:|worst slack|tns|Design area)' $(STAGES)/eco.log
endif

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def $(call content,scripts/merge_gds.py)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(DESIGN) --out $@ \
		--tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef --gds $(CELL_GDS)

image: $(STAGES)/4_place.png

$(STAGES)/4_place.png: $(STAGES)/4_place.odb $(call content,flow/image.tcl scripts/png_palette.py)
	$(call picture,$(STAGES)/4_place.def,$@,placement)
	$(KLAYOUT_PYTHON) scripts/png_palette.py $@ || (rm -f $@; false)

final-image: $(FINAL)/final.png

$(FINAL)/final.png: $(FINAL)/$(DESIGN).def $(call content,flow/image.tcl scripts/png_palette.py)
	$(call picture,$<,$@,routing)
	$(KLAYOUT_PYTHON) scripts/png_palette.py $@ || (rm -f $@; false)

# Placement picture of a copy with six spare-cell clusters added: in CH1, CH2,
# a column channel, the west and east strips and the hub
SPARE_CLUSTERS := 440,612 1190,1150 818,300 50,900 2380,400 1180,880

image-spares: $(STAGES)/4_place.odb $(call content,flow/image.tcl scripts/png_palette.py tests/cases/add_spares.py)
	python3 tests/cases/add_spares.py $(STAGES)/4_place.def $(STAGES)/spares.def $(SPARE_CLUSTERS)
	$(call picture,$(STAGES)/spares.def,$(STAGES)/spares.png,placement)
	$(KLAYOUT_PYTHON) scripts/png_palette.py $(STAGES)/spares.png
	grep 'Spare cells marked: 90 in 6 clusters' $(STAGES)/spares.png.log

# Global route of the placement alone, to judge a floorplan
congestion: $(STAGES)/4_place.odb flow/congestion.tcl scripts/congestion_map.py
	$(call layout,flow/congestion.tcl,$(STAGES)/congestion.log)
	grep -E 'GRT-9012|GRT-1285|^worst slack|^tns' $(STAGES)/congestion.log
	python3 scripts/congestion_map.py $(STAGES)/reports/congestion.rpt --def $(STAGES)/4_place.def \
		--out $(STAGES)/congestion.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The strip revision must keep the base's north, west and east pins.
KEPT_PINS := $(if $(filter strip,$(REVISION)),--pins-of $(BUILD)/base/4_place.def)

# Known misses are reported with their reason and stand in the README.
FLOORPLAN_MISSES_base  :=
FLOORPLAN_MISSES_strip :=

floorplan-check: $(STAGES)/4_place.odb
	python3 scripts/check_floorplan.py --def $(STAGES)/4_place.def --global-def $(STAGES)/4_global.def \
		--revision $(REVISION) --lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef $(KEPT_PINS) $(FLOORPLAN_MISSES_$(REVISION))

# The check must fail on a floorplan with known faults.
floorplan-check-fails: $(VIEWS)/$(SRAM).lef
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
		--lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef > $(BUILD)/bad_floorplan.txt; \
	status=$$?; cat $(BUILD)/bad_floorplan.txt; test $$status -eq 1
	grep -q '^FAIL  sram orientation' $(BUILD)/bad_floorplan.txt
	grep -q '^FAIL  pin sides' $(BUILD)/bad_floorplan.txt
	grep -q '^FAIL  scan flops' $(BUILD)/bad_floorplan.txt
	grep -q '^FAIL  column channel 01' $(BUILD)/bad_floorplan.txt
	grep -q '^FAIL  south margin' $(BUILD)/bad_floorplan.txt
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef \
		--listed "sram count=met item" --listed "no such item=unknown item" > $(BUILD)/bad_listed.txt; \
	status=$$?; cat $(BUILD)/bad_listed.txt; test $$status -eq 1
	grep -q '^FAIL  sram count .*listed as a miss but met' $(BUILD)/bad_listed.txt
	grep -q '^FAIL  no such item .*no check has this name' $(BUILD)/bad_listed.txt

# Spare clusters against the plan: on the placement in CI, on the final
# layout at sign-off.
spare_check = python3 scripts/check_spares.py --def $(1) --revision $(REVISION) --lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef

spares-check: $(STAGES)/4_place.odb
	$(call spare_check,$(STAGES)/4_place.def)

spares-final-check: $(FINAL)/$(DESIGN).def
	$(call spare_check,$(FINAL)/$(DESIGN).def)

# The check must fail on a placement with a moved, a resized, an untied and
# a driving spare.
spares-check-fails: $(STAGES)/4_place.odb
	python3 tests/cases/break_spares.py $(STAGES)/4_place.def $(BUILD)/broken_spares.def
	$(call spare_check,$(BUILD)/broken_spares.def) > $(BUILD)/broken_spares.txt; \
	status=$$?; grep '^FAIL' $(BUILD)/broken_spares.txt; test $$status -eq 1
	grep -q "^FAIL  spare windows .*spare_03_nand2_0 .*outside cluster 03's window" $(BUILD)/broken_spares.txt
	grep -q '^FAIL  spare mix .*spare_07_mux2_0 is sky130_fd_sc_hd__mux2_2' $(BUILD)/broken_spares.txt
	grep -q '^FAIL  spare inputs .*spare_09_nor2_0/A' $(BUILD)/broken_spares.txt
	grep -q '^FAIL  spare outputs .*spare_05_inv_0/Y' $(BUILD)/broken_spares.txt

# Synchroniser stages side by side on one clock leaf, and the ID revision's
# tie cells as one group beside their loads (specification, sections 11.4
# and 15): on the placement in CI, on the final layout at sign-off.
SYNC_LIMIT  = $(shell sed -n 's/^set sync_pair_limit *//p' flow/config.tcl)
group_check = python3 scripts/check_groups.py --def $(1) --lef $(CELL_LEFS) --sync-limit $(SYNC_LIMIT)

groups-check: $(STAGES)/4_place.odb
	$(call group_check,$(STAGES)/4_place.def)

groups-final-check: $(FINAL)/$(DESIGN).def
	$(call group_check,$(FINAL)/$(DESIGN).def)

# The check must fail on a placement with a second stage and a tie moved
# away and a tie out of the group.
groups-check-fails: $(STAGES)/4_place.odb
	python3 tests/cases/move_group_cells.py $(STAGES)/4_place.def $(BUILD)/moved_groups.def
	$(call group_check,$(BUILD)/moved_groups.def) > $(BUILD)/moved_groups.txt; \
	status=$$?; grep '^FAIL' $(BUILD)/moved_groups.txt; test $$status -eq 1
	grep -q '^FAIL  sync distance .*u_core_reset_sync: stages 2[0-9][0-9]\.[0-9] um apart' $(BUILD)/moved_groups.txt
	grep -q '^FAIL  revision group' $(BUILD)/moved_groups.txt
	grep -q '^FAIL  revision row' $(BUILD)/moved_groups.txt

# The two revisions' final DEFs keep the same north, west, east and supply pins.
kept-pins-final: $(BUILD)/strip/final/$(DESIGN).def $(BUILD)/base/final/$(DESIGN).def
	python3 scripts/check_floorplan.py --def $(BUILD)/strip/final/$(DESIGN).def --pins-only \
		--pins-of $(BUILD)/base/final/$(DESIGN).def --lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef

# The strip's comparison must fail where one strap end of the base moved.
kept-pins-fails: $(BUILD)/strip/4_place.odb $(BUILD)/base/4_place.odb
	python3 tests/cases/move_supply_pin.py $(BUILD)/base/4_place.def $(BUILD)/moved_strap.def 27200
	python3 scripts/check_floorplan.py --def $(BUILD)/strip/4_place.def --revision strip \
		--lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef --pins-of $(BUILD)/moved_strap.def > $(BUILD)/moved_strap.txt; \
	status=$$?; grep -E '^(FAIL|PASS)  kept' $(BUILD)/moved_strap.txt; test $$status -eq 1
	grep -q '^FAIL  kept supply pins' $(BUILD)/moved_strap.txt
	grep -q '^PASS  kept pins' $(BUILD)/moved_strap.txt

clock-report: $(FINAL)/$(DESIGN).def flow/clock_report.tcl flow/parasitics.tcl flow/extract.tcl scripts/clock_report.py
	$(call clock_report,$(FINAL)/$(DESIGN).odb,$(STAGES)/clocks)

# Worst recovery path at ss and removal path at ff of each reset, each corner
# in a session of its own
reset-report: $(FINAL)/$(DESIGN).def $(call content,flow/reset_report.tcl flow/parasitics.tcl flow/extract.tcl)
	@rm -f $(STAGES)/reset_report.txt
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
		RESET_CORNER=$$corner RESET_ODB=$(FINAL)/$(DESIGN).odb \
			$(call layout,flow/reset_report.tcl,$(STAGES)/reset_report_$$corner.log) || exit 1; \
		grep '^reset ' $(STAGES)/reset_report_$$corner.log >> $(STAGES)/reset_report.txt; \
	done
	cat $(STAGES)/reset_report.txt
	test $$(grep -c '^reset ' $(STAGES)/reset_report.txt) -eq 4

# The flow's timing of the final layout against sign-off's: the 20 worst
# setup ends at ss and hold ends at ff by sign-off's reading, with each end's
# gap split into cell and wire delay (runs/correlation_85.rst). Sign-off's
# slack group runs in a folder of its own and may fail; its parasitics and
# layout are what the comparison reads. CORR_TRIAL names a file of flow
# settings for the flow's side, such as one that sets routed_extraction.
CORR := $(BUILD)/correlate/$(REVISION)

correlate: $(FINAL)/$(DESIGN).def flow/correlate.tcl flow/extract.tcl scripts/correlate.py
	rm -rf $(CORR) && mkdir -p $(CORR)
	-$(SIGNOFF) run $(CONFIG) --only slack --out $(CORR)/signoff > $(CORR)/signoff.log 2>&1
	grep -E '^(PASS|FAIL)  slack' $(CORR)/signoff.log
	@for corner in ss ff; do \
		lib=$$(test $$corner = ss && echo ss_100C_1v60 || echo ff_n40C_1v95); \
		test -f $(CORR)/signoff/parasitics/$$lib.spef || { echo "FAIL  correlate: sign-off wrote no parasitics at $$lib"; exit 1; }; \
		CORR_CORNER=$$corner CORR_SIGNOFF_DB=$(CORR)/signoff/layout/final.odb CORR_SPEF=$(CORR)/signoff/parasitics/$$lib.spef \
			CORR_OUT=$(CORR)/signoff_$$corner.rpt $(OPENROAD) -no_init -exit flow/correlate.tcl > $(CORR)/signoff_$$corner.log 2>&1 \
			|| { tail -5 $(CORR)/signoff_$$corner.log; exit 1; }; \
		CORR_CORNER=$$corner CORR_COUNT=1000 CORR_DB=$(STAGES)/7_final.odb CORR_OUT=$(CORR)/flow_$$corner.rpt \
			$(if $(CORR_TRIAL),FLOW_TRIAL=$(abspath $(CORR_TRIAL))) \
			$(call layout,flow/correlate.tcl,$(CORR)/flow_$$corner.log) || exit 1; \
		python3 scripts/correlate.py --flow $(CORR)/flow_$$corner.rpt --signoff $(CORR)/signoff_$$corner.rpt --count 20 \
			--title "$(REVISION), $$([ $$corner = ss ] && echo setup at ss || echo hold at ff)" --rst $(CORR)/$$corner.rst || exit 1; \
	done

# The comparison must fail on a report with a row it does not understand.
correlate-fails:
	mkdir -p $(BUILD)/correlate_bad
	-python3 scripts/correlate.py --flow tests/cases/correlate_bad.rpt --signoff tests/cases/correlate_bad.rpt \
		> $(BUILD)/correlate_bad/output.txt 2>&1; echo $$? > $(BUILD)/correlate_bad/status
	cat $(BUILD)/correlate_bad/output.txt
	test "$$(cat $(BUILD)/correlate_bad/status)" = 1
	grep -q '^FAIL  correlate: .*row not understood' $(BUILD)/correlate_bad/output.txt

# The report must fail where a corner's session leaves no report.
clock-report-fails:
	mkdir -p $(BUILD)/clocks_bad
	$(call clock_report,tests/cases/bad_floorplan.def,$(BUILD)/clocks_bad) > $(BUILD)/clocks_bad.txt; \
	status=$$?; cat $(BUILD)/clocks_bad.txt; test $$status -eq 1
	grep -q '^FAIL  ss_100C_1v60' $(BUILD)/clocks_bad.txt

# The placed design stops the flow on an unconstrained endpoint, a
# constraint that names nothing, an illegal macro or an unconnected supply.
stage-checks: $(STAGES)/4_place.odb flow/check_stage.tcl flow/checks.tcl
	$(call layout,flow/check_stage.tcl,$(STAGES)/check_stage.log)
	grep '^check:' $(STAGES)/check_stage.log
	$(call sdc_matched,$(STAGES)/place.log)
	$(call sdc_matched,$(STAGES)/check_stage.log)

# Each stage check must catch its fault planted in a copy of the design.
stage-checks-fails: $(STAGES)/4_place.odb
	$(call layout,tests/cases/flow_checks_bad.tcl,$(BUILD)/checks_bad.log)
	grep '^caught:' $(BUILD)/checks_bad.log
	if $(call sdc_matched,$(BUILD)/checks_bad.log); then echo 'unmatched constraint not seen'; false; fi

# Raw reset ports reach only the synchronisers' first flops, and no register
# with an asynchronous clear feeds the other clock.
STA          ?= sta
RESET_CHECK  := scripts/check_reset_crossings.tcl
reset_check   = RESET_CHECK_NETLIST=$(1) RESET_CHECK_LIBS="$(SLOW_LIB) $(SRAM_LIB)" RESET_CHECK_SDC=$(SDC_FUNC) \
	$(STA) -no_init -exit $(RESET_CHECK)

reset-crossings: $(SYNTH)/$(DESIGN).v
	$(call reset_check,$<) > $(SYNTH)/reset_crossings.txt 2>&1; \
	status=$$?; grep -E '^(FAIL|PASS|reset|RESET|clk_|async)' $(SYNTH)/reset_crossings.txt | tail -40; exit $$status

# The check must fail on a netlist with one fault of each kind.
reset-crossings-fails:
	mkdir -p $(BUILD)
	$(call reset_check,tests/cases/reset_crossings_bad.v) > $(BUILD)/reset_crossings_bad.txt 2>&1; \
	status=$$?; grep -E '^(FAIL|reset|RESET)' $(BUILD)/reset_crossings_bad.txt; test $$status -eq 1
	grep -q '^FAIL  reach     rst_cfg_n -> u_cfg_reset_sync.second_q' $(BUILD)/reset_crossings_bad.txt
	grep -q '^FAIL  reach     rst_core_n -> u_writer.bad_q' $(BUILD)/reset_crossings_bad.txt
	grep -q '^FAIL  crossing  u_regs.ctrl_run_q' $(BUILD)/reset_crossings_bad.txt
	grep -q '^reset crossing violations: 1$$' $(BUILD)/reset_crossings_bad.txt

early: $(STAGES)/4_place.odb
	$(call early,$(CONFIG),$(STAGES)/4_place.def)

equivalence: $(STAGES)/4_place.odb
	$(call equivalence,$(EQUIV),$(STAGES)/4_place.v,$(SYNTH)/stages)

# Each revision's routed netlist against the RTL, guided by the synthesis
# stages. Only a proof passes: a difference, an undecided proof or a timeout
# fails with its cause. For another layout, or another release's RTL, give
# FINAL_NETLIST, FINAL_STAGES and RTL_FILES on the command line; an empty
# FINAL_STAGES runs the search without hints.
FINAL_NETLIST ?= $(FINAL)/$(DESIGN).v
FINAL_STAGES  ?= $(SYNTH)/stages
FINAL_EQUIV   ?= $(BUILD)/$(REVISION)/final_equivalence
FINAL_SYNTH   := $(if $(GIVEN_LAYOUT),,$(if $(filter $(SYNTH)/stages,$(FINAL_STAGES)),$(SYNTH)/$(DESIGN).v))

# The final stage writes the netlist beside the DEF.
$(FINAL)/$(DESIGN).v: $(FINAL)/$(DESIGN).def

final-equivalence: $(FINAL_NETLIST) $(FINAL_SYNTH)
	$(call final_equivalence,$(FINAL_EQUIV),$(FINAL_NETLIST),$(FINAL_STAGES))

# The check must fail on a copy of the routed netlist with one gate changed.
final-equivalence-fails: $(FINAL_NETLIST) $(FINAL_SYNTH)
	mkdir -p $(FINAL_EQUIV)_fails
	python3 tests/cases/change_gate.py $(FINAL_NETLIST) $(FINAL_EQUIV)_fails/changed.v --drop-port scan_out > $(FINAL_EQUIV)_fails/changed.txt; \
	status=$$?; cat $(FINAL_EQUIV)_fails/changed.txt; test $$status -eq 0
	( $(call final_equivalence,$(FINAL_EQUIV)_fails/work,$(FINAL_EQUIV)_fails/changed.v,$(FINAL_STAGES)) ) \
		> $(FINAL_EQUIV)_fails/output.txt 2>&1; \
	status=$$?; cat $(FINAL_EQUIV)_fails/output.txt; test $$status -eq 1
	grep -q '^FAIL  final equivalence: NOT-EQUIVALENT (exit 1' $(FINAL_EQUIV)_fails/output.txt
	grep -qF "suspect: $$(cut -d' ' -f2 $(FINAL_EQUIV)_fails/changed.txt | sed 's/^\\//') " $(FINAL_EQUIV)_fails/output.txt

# Coverage joined the bench checks at the freeze of the RTL.
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both revisions are built to GDS, each is signed off with its own
# configuration, and the project's own checks of the targets that sign-off
# does not measure run on each. Every step runs, and any failure fails the
# target.
REVISIONS      := base strip
SIGNOFF_CHECKS := power-sources-check floorplan-check spares-final-check groups-final-check handoff-gds-fails registered-fails clock-report reset-report \
                  scan-shift fourstate latency model-check final-equivalence final-equivalence-fails
SHARED_CHECKS  := reset-crossings kept-pins-final kept-pins-fails abstract-pins abstract-pins-fails release-pins model-check-fails

# The revisions share the netlist and views, then build and sign off side by
# side.
signoff: synth views
	@failed=0; \
	for revision in $(REVISIONS); do \
		( $(MAKE) --no-print-directory gds final-image handoff REVISION=$$revision > $(BUILD)/build_$$revision.log 2>&1; \
		  echo $$? > $(BUILD)/build_$$revision.status ) & \
	done; \
	wait; \
	for revision in $(REVISIONS); do \
		echo "== build $$revision"; \
		tail -n 12 $(BUILD)/build_$$revision.log; \
		test "$$(cat $(BUILD)/build_$$revision.status)" = 0 || { failed=$$((failed + 1)); echo "== build $$revision failed"; }; \
	done; \
	for revision in $(REVISIONS); do \
		config=$$($(MAKE) --no-print-directory -s config-name REVISION=$$revision); \
		( $(call signoff_run,$$config) > $(BUILD)/signoff_$$revision.log 2>&1; \
		  echo $$? > $(BUILD)/signoff_$$revision.status ) & \
	done; \
	wait; \
	for revision in $(REVISIONS); do \
		echo "== signoff $$revision"; \
		cat $(BUILD)/signoff_$$revision.log; \
		test "$$(cat $(BUILD)/signoff_$$revision.status)" = 0 || { failed=$$((failed + 1)); echo "== signoff $$revision failed"; }; \
	done; \
	for revision in $(REVISIONS); do \
		for step in $(SIGNOFF_CHECKS); do \
			echo "== $$step $$revision"; \
			$(MAKE) --no-print-directory $$step REVISION=$$revision NETLIST=$(BUILD)/$$revision/final/$(DESIGN).v \
				|| { failed=$$((failed + 1)); echo "== $$step $$revision failed"; }; \
		done; \
	done; \
	for step in $(SHARED_CHECKS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step failed"; }; \
	done; \
	echo "$$failed steps failed"; \
	test $$failed -eq 0

config-name:
	@echo $(CONFIG)

# Each revision's sign-off feed points are its supply pins, written to a
# generated file that its configuration includes.
SOURCES := signoff/$(if $(filter strip,$(REVISION)),$(DESIGN)_strip,$(DESIGN))_sources.toml

power-sources: $(FINAL)/$(DESIGN).def
	python3 scripts/power_sources.py $< --source-name $< --out $(SOURCES)

power-sources-check: $(FINAL)/$(DESIGN).def
	python3 scripts/power_sources.py $< --source-name $< --out $(SOURCES) --check

# The supply pins are made with the grid, so CI holds the committed feed
# points of both revisions to the grids it builds.
power-sources-grid:
	$(MAKE) --no-print-directory pdn REVISION=base
	$(MAKE) --no-print-directory pdn REVISION=strip
	python3 scripts/power_sources.py $(BUILD)/base/3_pdn.def --source-name $(BUILD)/base/final/$(DESIGN).def \
		--out signoff/$(DESIGN)_sources.toml --check
	python3 scripts/power_sources.py $(BUILD)/strip/3_pdn.def --source-name $(BUILD)/strip/final/$(DESIGN).def \
		--out signoff/$(DESIGN)_strip_sources.toml --check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := bench synth reset-crossings reset-crossings-fails place stage-checks stage-checks-fails \
            floorplan-check floorplan-check-fails spares-check spares-check-fails groups-check groups-check-fails strip-place strip-floorplan-check kept-pins-fails power-sources-grid \
            clock-report-fails correlate-fails early equivalence

# The strip revision is placed and held to its own floorplan targets and to
# the base's pins.
strip-place:
	$(MAKE) --no-print-directory place REVISION=strip

strip-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check REVISION=strip

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------

include tools/sim.mk

NETLIST    ?= $(STAGES)/4_place.v
CHECKS     := build/verif/$(REVISION)
NET_MODELS := $(CELL_MODELS) $(SRAM_MODEL)

.PHONY: stage-checks stage-checks-fails netlist-checks scan-shift scan-shift-fails fourstate fourstate-fails latency latency-fails

netlist-checks: scan-shift scan-shift-fails fourstate fourstate-fails latency latency-fails

scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py $(NETLIST) --work $(CHECKS)/scan --models $(NET_MODELS) \
		--simulate "$(NETLIST_SIM)"

# Each check must fail on a copy of the netlist that its test mode breaks.
scan-shift-fails: $(NETLIST)
	mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py $(NETLIST) --work $(CHECKS)/scan_broken --models $(NET_MODELS) \
		--simulate "$(NETLIST_SIM)" --break-chain 7 > $(CHECKS)/scan_broken.txt; \
	status=$$?; cat $(CHECKS)/scan_broken.txt; test $$status -eq 1
	grep -Eq '^chain 7: .* [1-9][0-9]* wrong$$' $(CHECKS)/scan_broken.txt
	python3 scripts/scan_shift.py $(NETLIST) --work $(CHECKS)/scan_gate --models $(NET_MODELS) \
		--simulate "$(NETLIST_SIM)" --break-gate > $(CHECKS)/scan_gate.txt; \
	status=$$?; cat $(CHECKS)/scan_gate.txt; test $$status -eq 1
	grep -Eq '^chain [0-9]+: .* [1-9][0-9]* wrong$$' $(CHECKS)/scan_gate.txt

fourstate: $(NETLIST)
	scripts/fourstate.sh $(NETLIST) $(CHECKS)/fourstate $(NET_MODELS)

fourstate-fails: $(NETLIST)
	mkdir -p $(CHECKS)
	scripts/fourstate.sh --break $(NETLIST) $(CHECKS)/fourstate_broken $(NET_MODELS) \
		> $(CHECKS)/fourstate_broken.txt; \
	status=$$?; cat $(CHECKS)/fourstate_broken.txt; test $$status -eq 1
	grep -q '^cycle [0-9]*: irq is z$$' $(CHECKS)/fourstate_broken.txt

latency: $(NETLIST)
	scripts/latency.sh $(NETLIST) $(CHECKS)/latency $(NET_MODELS)

latency-fails: $(NETLIST)
	mkdir -p $(CHECKS)
	scripts/latency.sh --break $(NETLIST) $(CHECKS)/latency_broken $(NET_MODELS) \
		> $(CHECKS)/latency_broken.txt; \
	status=$$?; cat $(CHECKS)/latency_broken.txt; test $$status -eq 1
	grep -Eq '^FAIL  (first strobe not at E|strobes off their cycle)' $(CHECKS)/latency_broken.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff

include flow/handoff.mk
include flow/models.mk
include flow/paths.mk
