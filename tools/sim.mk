# ============================================================================
# sim.mk : simulator commands of the netlist checks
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
