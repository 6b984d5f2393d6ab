# ----------------------------------------------------------------------
# wob.toml  Sign-off configuration of the frozen top level
# ----------------------------------------------------------------------

include = ["signoff/wob.limits.toml", "signoff/wob.top.toml"]
design  = "designs/wob.json"

[files]
synth = "build/wob/synth.v"
def   = "build/wob/final.def"
gds   = "build/wob/final.gds"

# The frozen design's slice: the slice without its clock mend stage, as
# make slice-frozen-views builds it, whose views the frozen top was laid
# out on
[[macro]]
name  = "wob_slice"
lef   = "build/wob_slice_frozen/views/wob_slice.lef"
gds   = "build/wob_slice_frozen/final.gds"
lib   = { slow = "build/wob_slice_frozen/views/wob_slice_slow.lib", fast = "build/wob_slice_frozen/views/wob_slice_fast.lib", typical = "build/wob_slice_frozen/views/wob_slice_typical.lib" }

# The advertisement's adder tree sums each stream's ready run. A dropped
# carry under-advertises two or more part-ready streams, which only the
# drain spacing at the fabric port shows (test=advert).
[[fault]]
patch = "tests/faults/advert_carry.patch"
fails = "bench"
