# ----------------------------------------------------------------------
# wob.toml  Sign-off configuration of the frozen top level
# ----------------------------------------------------------------------

include = ["signoff/wob.limits.toml", "signoff/wob.top.toml"]
design  = "designs/wob.json"

[files]
synth = "build/wob/synth.v"
def   = "build/wob/final.def"
gds   = "build/wob/final.gds"
