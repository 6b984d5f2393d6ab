# ----------------------------------------------------------------------
# wob.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/wob.limits.toml"
design  = "designs/wob.json"

# The top's netlist holds 80,000 cells over four slices of 47,000, so each
# tool gets three times its usual time.
patience = 3

[files]
synth = "build/wob/synth.v"
def   = "build/wob/final.def"
gds   = "build/wob/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/wob.sdc"]

[[mode]]
name = "func_bol"
sdc  = ["constraints/wob.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wob.sdc"]

[[mode]]
name = "shift_bol"
sdc  = ["constraints/wob.sdc"]

# Hardened slice
[[macro]]
name  = "wob_slice"
lef   = "build/wob_slice/views/wob_slice.lef"
gds   = "build/wob_slice/final.gds"
lib   = { slow = "build/wob_slice/views/wob_slice_slow.lib", fast = "build/wob_slice/views/wob_slice_fast.lib", typical = "build/wob_slice/views/wob_slice_typical.lib" }

# Register files
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"

# Scan ports in the functional modes, and every port in shift
[[timing.port]]
name      = "scan_*"
modes     = ["func", "func_bol"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "*"
modes     = ["shift", "shift_bol"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Drivers and loads
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
