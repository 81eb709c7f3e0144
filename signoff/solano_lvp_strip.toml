# ============================================================================
# solano_lvp_strip.toml : sign-off configuration of the strip revision
# ============================================================================
include = [
    "signoff/solano_lvp_strip.limits.toml",
    "signoff/solano_lvp_common.toml",
    "signoff/solano_lvp_strip_sources.toml",
]

[files]
synth = "build/flow/synth/solano_lvp.v"
def = "build/flow/strip/final/solano_lvp.def"
gds = "build/flow/strip/final/solano_lvp.gds"
