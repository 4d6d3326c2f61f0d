# Sign-off configuration of waterfall_bsid, flat, on the seven-metal stack
include = ["signoff/waterfall_bsid.limits.toml", "signoff/waterfall_bsid.sources.toml",
  "signoff/waterfall_bsid.common.toml"]
design = "design.json"

[files]
synth = "build/synth/waterfall_bsid.v"
def = "build/final/waterfall_bsid.def"
gds = "build/final/waterfall_bsid.gds"
