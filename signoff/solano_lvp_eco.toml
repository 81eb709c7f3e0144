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

# Hand-off views of the changed layout
[[rebuilt]]
committed = "views/eco/base/solano_lvp.lef"
built = "build/handoff/eco/base/solano_lvp.lef"

[[rebuilt]]
committed = "views/eco/base/solano_lvp_*.lib"
built = "build/handoff/eco/base/solano_lvp_*.lib"
