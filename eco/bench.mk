# ============================================================================
# bench.mk : testbench runs of the patched sources
# ============================================================================
