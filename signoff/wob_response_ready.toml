# ----------------------------------------------------------------------
# wob_response_ready.toml  Sign-off of the top with the response-port ECO
# ----------------------------------------------------------------------

include = ["signoff/wob.limits.toml", "signoff/wob.top.toml"]

# Patched copies of the RTL and testbench, as make writes them
design  = "build/wob_response_ready/design.json"

[files]
synth = "build/wob_response_ready/synth.v"
def   = "build/wob_response_ready/final.def"
gds   = "build/wob_response_ready/final.gds"

# The slice as it is handed off, with its clock mend stage
[[macro]]
name  = "wob_slice"
lef   = "build/wob_slice/views/wob_slice.lef"
gds   = "build/wob_slice/final.gds"
lib   = { slow = "build/wob_slice/views/wob_slice_slow.lib", fast = "build/wob_slice/views/wob_slice_fast.lib", typical = "build/wob_slice/views/wob_slice_typical.lib" }

# The mend adds one gate and its net to the frozen routed database and
# reroutes the nets around it. Fill cells under the gate's site give way.
# The pin metal stage then reroutes the top nets that pass too near slice
# pin metal which the slice's abstract leaves out.
[frozen]
start  = "build/wob/close.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "one-gate mend of iommu_rsp_ready and a reroute of the top nets beside slice pin metal, on the frozen routed top"

# Committed interface views of the top that is handed off, as make
# response-ready-wob-views writes them
[[rebuilt]]
committed = "views/wob/wob.lef"
built     = "build/wob_response_ready/views/wob.lef"

[[rebuilt]]
committed = "views/wob/wob_*.lib"
built     = "build/wob_response_ready/views/wob_*.lib"

# Targets of the mend: its one gate and nothing else changed
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
