# ============================================================================
# Makefile : synthesis, layout and checks of solano_lvp
# ============================================================================

DESIGN    := solano_lvp
SEGMENTS  ?= 16
REVISION  ?= base

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD     := build/flow
SYNTH     := $(BUILD)/synth
VIEWS     := $(BUILD)/views
STAGES    := $(BUILD)/$(REVISION)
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

export REVISION
export FLOW_BUILD   := $(BUILD)
export FLOW_VIEWS   := $(VIEWS)
export FLOW_NETLIST := $(SYNTH)/$(DESIGN).v

.PHONY: all synth units views floorplan pdn place cts image floorplan-check floorplan-check-fails \
        early equivalence bench ci clean-flow

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/$(DESIGN).v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),0)
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/results.rpt

units: $(SYNTH)/units/cell_counts.rst

$(SYNTH)/units/cell_counts.rst: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(SYNTH)/units
	$(call synthesize,$(SYNTH)/units,1)
	python3 scripts/cell_counts.py $(SYNTH)/units/$(DESIGN).v --lef $(CELL_LEFS) --scan --out $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

views: $(VIEWS)/$(SRAM).lef

$(VIEWS)/$(SRAM).lef: scripts/sram_views.py
	python3 scripts/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_LIB) $(VIEWS)

floorplan: $(STAGES)/2_floorplan.odb
pdn:       $(STAGES)/3_pdn.odb
place:     $(STAGES)/4_place.odb
cts:       $(STAGES)/5_cts.odb

$(STAGES)/2_floorplan.odb: $(SYNTH)/$(DESIGN).v $(VIEWS)/$(SRAM).lef $(SDC_FUNC) \
                           flow/config.tcl flow/setup.tcl flow/scan.tcl flow/floorplan.tcl
	mkdir -p $(STAGES)
	$(call layout,flow/floorplan.tcl,$(STAGES)/floorplan.log)
	grep -E '^(outline|stack|scan):' $(STAGES)/floorplan.log

$(STAGES)/3_pdn.odb: $(STAGES)/2_floorplan.odb flow/pdn.tcl
	$(call layout,flow/pdn.tcl,$(STAGES)/pdn.log)
	grep -E '^pdn:' $(STAGES)/pdn.log

$(STAGES)/4_place.odb: $(STAGES)/3_pdn.odb $(SDC_FUNC) flow/place.tcl flow/scan.tcl
	$(call layout,flow/place.tcl,$(STAGES)/place.log)
	grep -E '^(scan:|worst slack|tns|Design area)' $(STAGES)/place.log

$(STAGES)/5_cts.odb: $(STAGES)/4_place.odb $(SDC_FUNC) flow/cts.tcl
	$(call layout,flow/cts.tcl,$(STAGES)/cts.log)
	grep -E '^(worst slack|tns|Design area)' $(STAGES)/cts.log

image: $(STAGES)/4_place.png

$(STAGES)/4_place.png: $(STAGES)/4_place.odb flow/image.tcl
	$(call picture,$(STAGES)/4_place.def,$@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The strip revision must keep the base's north, west and east pins.
KEPT_PINS := $(if $(filter strip,$(REVISION)),--pins-of $(BUILD)/base/4_place.def)

floorplan-check: $(STAGES)/4_place.odb
	python3 scripts/check_floorplan.py --def $(STAGES)/4_place.def --revision $(REVISION) \
		--lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef $(KEPT_PINS)

# The check must fail on a floorplan with known faults.
floorplan-check-fails: $(VIEWS)/$(SRAM).lef
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
		--lef $(CELL_LEFS) $(VIEWS)/$(SRAM).lef > $(BUILD)/bad_floorplan.txt; \
	status=$$?; cat $(BUILD)/bad_floorplan.txt; test $$status -eq 1
	grep -q '^FAIL  sram orientation' $(BUILD)/bad_floorplan.txt
	grep -q '^FAIL  pin sides' $(BUILD)/bad_floorplan.txt
	grep -q '^FAIL  scan flops' $(BUILD)/bad_floorplan.txt

early: $(STAGES)/4_place.odb
	$(call early,$(STAGES)/4_place.def)

equivalence: $(STAGES)/4_place.odb
	$(call equivalence,$(EQUIV),$(STAGES)/4_place.v,$(SYNTH)/stages)

bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := bench synth place floorplan-check floorplan-check-fails early equivalence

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
