# ----------------------------------------------------------------------
# wob.toml  Sign-off configuration of the frozen top level
# ----------------------------------------------------------------------

include = ["signoff/wob.limits.toml", "signoff/wob.top.toml"]
design  = "designs/wob.json"

[files]
synth = "build/wob/synth.v"
def   = "build/wob/final.def"
gds   = "build/wob/final.gds"

# The advertisement's adder tree sums each stream's ready run. A dropped
# carry under-advertises two or more part-ready streams, which only the
# drain spacing at the fabric port shows (test=advert).
[[fault]]
patch = "tests/faults/advert_carry.patch"
fails = "bench"
