# ============================================================================
# solano_lvp.toml : sign-off configuration of the base revision
# ============================================================================
include = [
    "signoff/solano_lvp.limits.toml",
    "signoff/solano_lvp_common.toml",
    "signoff/solano_lvp_sources.toml",
]
design = "design.json"

[files]
synth = "build/flow/synth/solano_lvp.v"
def = "build/flow/base/final/solano_lvp.def"
gds = "build/flow/base/final/solano_lvp.gds"

# Hand-off views, committed under views/ and compared with the rebuilt ones.
[[rebuilt]]
committed = "views/base/solano_lvp.lef"
built = "build/handoff/base/solano_lvp.lef"

[[rebuilt]]
committed = "views/base/solano_lvp_*.lib"
built = "build/handoff/base/solano_lvp_*.lib"
