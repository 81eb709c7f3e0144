# ============================================================================
# solano_lvp_strip_eco.toml : sign-off of the strip revision's ready change
# ============================================================================
include = [
    "signoff/solano_lvp_strip.limits.toml",
    "signoff/solano_lvp_common.toml",
    "signoff/solano_lvp_strip_sources.toml",
]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/solano_lvp.v"
def = "build/eco/strip/final/solano_lvp.def"
gds = "build/eco/strip/final/solano_lvp.gds"

# Release 1.1's layout, rebuilt by the main flow from this checkout, whose
# layout scripts are those of the release.
[frozen]
start = "build/flow/strip/final/solano_lvp.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the registered ready outputs are a late change after the base layers were frozen, made in metal with the spare cells"

# Hand-off views of the changed layout
[[rebuilt]]
committed = "views/eco/strip/solano_lvp.lef"
built = "build/handoff/eco/strip/solano_lvp.lef"

[[rebuilt]]
committed = "views/eco/strip/solano_lvp_*.lib"
built = "build/handoff/eco/strip/solano_lvp_*.lib"
