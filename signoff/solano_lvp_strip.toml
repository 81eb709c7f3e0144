# ============================================================================
# solano_lvp_strip.toml : sign-off configuration of the strip revision
# ============================================================================
include = [
    "signoff/solano_lvp_strip.limits.toml",
    "signoff/solano_lvp_common.toml",
    "signoff/solano_lvp_strip_sources.toml",
]
design = "design.json"

[files]
synth = "build/flow/synth/solano_lvp.v"
def = "build/flow/strip/final/solano_lvp.def"
gds = "build/flow/strip/final/solano_lvp.gds"

# Hand-off views, committed under views/ and compared with the rebuilt ones.
[[rebuilt]]
committed = "views/strip/solano_lvp.lef"
built = "build/handoff/strip/solano_lvp.lef"

[[rebuilt]]
committed = "views/strip/solano_lvp_*.lib"
built = "build/handoff/strip/solano_lvp_*.lib"
