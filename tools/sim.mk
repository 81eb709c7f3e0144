# ============================================================================
# sim.mk : simulator commands of the netlist and bench checks
# ============================================================================

POPPY ?= poppy

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL  := $(SRAM_KIT)/verilog/$(SRAM).v

# Four-state runs with the kit's functional models and no cell delays. The
# scripts fill in {top} and {files} (a file list) and add their own plusargs.
NETLIST_SIM := $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads 4 \
	--top {top} -f {files}

export NETLIST_SIM

# RTL runs of the testbench with the same models. $(1) file list,
# $(2) plusargs, $(3) log
bench_sim = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads 4 \
	--top solano_lvp_tb $(CELL_MODELS) $(SRAM_MODEL) -f $(1) $(2) > $(3) 2>&1
