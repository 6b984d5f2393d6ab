# ----------------------------------------------------------------------
# wob_slice_frozen.toml  Sign-off of the frozen design's slice
# ----------------------------------------------------------------------

include = "signoff/wob_slice.limits.toml"
design  = "designs/wob_slice.json"

# The slice without its clock mend stage, as make slice-frozen-views
# builds it: the slice that the frozen top was laid out on and is judged
# with (signoff/wob.toml). Its limits and checks are the slice's.
[files]
synth = "build/wob_slice_frozen/synth.v"
def   = "build/wob_slice_frozen/final.def"
gds   = "build/wob_slice_frozen/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/wob_slice.sdc"]

[[mode]]
name = "func_bol"
sdc  = ["constraints/wob_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wob_slice.sdc"]

[[mode]]
name = "shift_bol"
sdc  = ["constraints/wob_slice.sdc"]

# Committed views that the frozen top was laid out on
[[rebuilt]]
committed = "views/wob_slice_frozen/wob_slice.lef"
built     = "build/wob_slice_frozen/views/wob_slice.lef"

[[rebuilt]]
committed = "views/wob_slice_frozen/wob_slice_*.lib"
built     = "build/wob_slice_frozen/views/wob_slice_*.lib"

# Register files
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# The top's register files, needed only to simulate the slice in place
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"

# Port budgets of the slice, derived in the specification
[[timing.port]]
name      = ["ing_*", "hdr_*", "scan_*"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name      = "egr_in_*"
input_ns  = [0.0, 0.361]

[[timing.port]]
name      = "egr_out_*"
output_ns = [0.0, 0.630]

[[timing.port]]
name      = ["wake_*", "grant", "adv_count*", "slot_*", "free_entry"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.400]

# Drivers and loads
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# The advertisement's adder tree sums each stream's ready run. A dropped
# carry under-advertises two or more part-ready streams, which only the
# drain spacing at the fabric port shows (test=advert).
[[fault]]
patch = "tests/faults/advert_carry.patch"
fails = "bench"
