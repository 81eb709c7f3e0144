# ============================================================================
# bench.mk : testbench runs of the patched sources
# ============================================================================

ECO_BENCH_OUT   := build/signoff_eco_bench
ECO_BENCH_OLD   := $(ECO)/bench_release_1_1
ECO_BENCH_FILES := $(ECO_SRC)/tb/lvp_tb_pkg.sv $(ECO_SRC)/tb/solano_lvp_tb.sv

# ----------------------------------------------------------------------------
# Bench, coverage and mutants of the patched RTL
# ----------------------------------------------------------------------------

eco-bench: eco-sources
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_BENCH_OUT)

# ----------------------------------------------------------------------------
# Patched bench on release 1.1's RTL
# ----------------------------------------------------------------------------

# Release 1.1 raises ready from the valids within the cycle, so the patched
# bench must fail there on ready outputs that move between clk_cfg edges.
eco-bench-fails: eco-sources
	rm -rf $(ECO_BENCH_OLD)
	mkdir -p $(ECO_BENCH_OLD)
	printf '%s\n' $(RTL_FILES) $(ECO_BENCH_FILES) > $(ECO_BENCH_OLD)/files.f
	$(call bench_sim,$(ECO_BENCH_OLD)/files.f,+test=registers,$(ECO_BENCH_OLD)/registers.log); \
	grep -E '^(ready stability: [0-9]+ changes|[0-9]+ mismatches|BENCH )' $(ECO_BENCH_OLD)/registers.log
	grep -q '^BENCH FAIL' $(ECO_BENCH_OLD)/registers.log
	! grep -q '^BENCH PASS' $(ECO_BENCH_OLD)/registers.log
	grep -q '^ready stability: [1-9][0-9]* changes of a ready output between clk_cfg edges' $(ECO_BENCH_OLD)/registers.log
