# ============================================================================
# tools.mk : tool commands of the synthesis, layout and checks
# ============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) 1 for the build that keeps the units apart
synthesize = SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(abspath $(1)) SYNTH_SEGMENTS=$(SEGMENTS) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_THREADS=8 SYNTH_BY_UNIT=$(2) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) stage script, $(2) log
layout = $(LAYPNR) -exit $(1) > $(2) 2>&1 || (grep -E 'ERROR|Error' $(2) | tail -20; false)

# The router's summary of a global route's overflow in a stage log. $(1) log
route_summary = grep -E 'GRT-9012|GRT-9011' $(1)

# Display controls and highlights work only in the GUI, which runs here
# without a window. -no_settings keeps a user's saved colours out.
# $(1) DEF, $(2) picture, $(3) view: placement or routing
picture = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(abspath $(2)) IMAGE_VIEW=$(3) \
	$(OPENROAD) -no_init -no_settings -gui -exit flow/image.tcl > $(2).log 2>&1 || (tail -20 $(2).log; false)

# The same for a picture script of its own. $(1) script, $(2) DEF, $(3) picture
picture_script = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(2) IMAGE_PNG=$(abspath $(3)) \
	$(OPENROAD) -no_init -no_settings -gui -exit $(1) > $(3).log 2>&1 || (tail -20 $(3).log; false)

# Each corner runs in a timer session of its own.
# $(1) routed database, $(2) report folder
clock_report = python3 scripts/clock_report.py --timer "$(LAYPNR) -exit" --odb $(1) --out $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The check refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level down. The scan outputs
# leave both sides, and the netlist copy keeps them as inner wires.
# The reference names array bits as synthesis does (--names flat is -arrays
# registers), or the registers find no partners and the proof turns to search.
# $(1) work folder, $(2) netlist, $(3) stages folder of the synthesis
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	$(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) -G SEGMENTS=$(SEGMENTS) --names flat \
		--remove-port scan_out --threads 8 -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	python3 scripts/drop_port.py $(2) scan_out $(1)/in/net.v && \
	cp -r $(3) $(1)/in/stages && \
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/eqcheck.yaml > $(1)/job.yaml && \
	(cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1); \
	status=$$?; grep -E 'Verdict|error' $(1)/eqcheck.log | tail -3; exit $$status

# A routed netlist against the same reference. The layout flow's copies of the
# clock gates are mapped back to their originals in the netlist copy, and only
# where each copy's inputs reach the original's nets through buffers and
# inverters with the same polarity (scripts/final_netlist.py, which stops on
# any other copy). tools/eqcheck_final.yaml drops the cells without function.
# Only exit 0 with an EQUIVALENT report passes (tools/eq_verdict.py): a
# difference, an undecided proof, a refused input or a timeout fails with its
# cause. The checker's own budget (budget_wall_s) ends before the timeout.
# The synthesis stages only guide the search; without them it runs unguided.
# EQ_FINAL_THREADS replaces the job's thread count for a run beside others.
# $(1) work folder, $(2) routed netlist, $(3) stages folder of the synthesis
EQ_FINAL_TIMEOUT ?= 1800
EQ_FINAL_THREADS ?= 8
final_equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	{ $(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) -G SEGMENTS=$(SEGMENTS) --names flat \
		--remove-port scan_out --threads $(EQ_FINAL_THREADS) -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || \
		{ echo "FAIL  final equivalence: gatesyn ref wrote no reference"; tail -5 $(1)/ref.log; false; }; } && \
	{ python3 scripts/final_netlist.py $(2) $(1)/in/net.v --lib $(SLOW_LIB) --drop-port scan_out || \
		{ echo "FAIL  final equivalence: no netlist copy for the checker"; false; }; } && \
	{ if [ -n "$(3)" ] && [ -d "$(3)" ]; then cp -r $(3) $(1)/in/stages; else mkdir -p $(1)/in/stages && \
		echo "note  final equivalence: no synthesis stages in '$(3)', the search runs without hints"; fi; } && \
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|^threads: .*|threads: $(EQ_FINAL_THREADS)|' \
		tools/eqcheck_final.yaml > $(1)/job.yaml && \
	{ (cd $$(realpath $(1)) && timeout -k 60 $(EQ_FINAL_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1); \
	  python3 tools/eq_verdict.py --status $$? --timeout $(EQ_FINAL_TIMEOUT) --report $(1)/report.json \
		--log $(1)/eqcheck.log > $(1)/verdict.txt; status=$$?; cat $(1)/verdict.txt; exit $$status; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# $(1) configuration, $(2) placed DEF
early = $(SIGNOFF) run $(1) --early $(2)

# --record writes the run's figures to runs/signoff.csv, against which later
# runs are held. $(1) configuration
SIGNOFF_FLAGS ?= --record
signoff_run = $(SIGNOFF) run $(1) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# $(1) log of a layout stage. The timer only warns of an SDC object that
# matches nothing, so the log is searched for those warnings.
sdc_matched = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)
