# ============================================================================
# solano_lvp_eco.toml : sign-off of the base revision's ready change
# ============================================================================
include = [
    "signoff/solano_lvp.limits.toml",
    "signoff/solano_lvp_common.toml",
    "signoff/solano_lvp_sources.toml",
]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/solano_lvp.v"
def = "build/eco/base/final/solano_lvp.def"
gds = "build/eco/base/final/solano_lvp.gds"

# Release 1.1's layout, rebuilt by the main flow from this checkout, whose
# layout scripts are those of the release.
[frozen]
start = "build/flow/base/final/solano_lvp.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the registered ready outputs are a late change after the base layers were frozen, made in metal with the spare cells"

# The ready registers take their next state through their scan multiplexers,
# so shift mode no longer only shifts the chains, and its crossings are
# searched. There test_mode takes each raw reset past its synchroniser to
# every register of its domain, and the tester changes the resets only
# between shifts (integration notes, section 3.2).
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "in shift mode test_mode bypasses the reset synchronisers, and the resets change only between shifts"

# Hand-off views of the changed layout
[[rebuilt]]
committed = "views/eco/base/solano_lvp.lef"
built = "build/handoff/eco/base/solano_lvp.lef"

[[rebuilt]]
committed = "views/eco/base/solano_lvp_*.lib"
built = "build/handoff/eco/base/solano_lvp_*.lib"
