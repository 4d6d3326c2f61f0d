# Sign-off configuration of ECO 1 on release 1.1: saturating counters that clear on read, patched
# into the routed layout of release 1.1. Limits and shared settings are the released design's.
include = ["signoff/waterfall_bsid.limits.toml", "signoff/waterfall_bsid.sources.toml",
  "signoff/waterfall_bsid.common.toml", "signoff/waterfall_bsid_eco1.removed.toml"]
design = "build/eco1/source/design.json"

[files]
synth = "build/eco1/synth/waterfall_bsid.v"
def = "build/eco1/final/waterfall_bsid.def"
gds = "build/eco1/final/waterfall_bsid.gds"

[frozen]
start = "build/final/waterfall_bsid.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 changes the counters' logic only: every start cell stays where release 1.1 placed it, and the pins, the outline and the clock tree stay as released"
