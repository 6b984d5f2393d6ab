# ----------------------------------------------------------------------
# wob.top.toml  Sign-off settings shared by the top and its ECO
# ----------------------------------------------------------------------

# The top's netlist holds 80,000 cells over four slices of 47,000, so each
# tool gets three times its usual time.
patience = 3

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

# The hardened slice is named by each top's own configuration: the frozen
# top with the slice it was laid out on, the ECO with the slice as it is.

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

# Input bits that the interface ignores: the byte offset within a 64-byte
# line write, the byte offset of a word-aligned register address, and the
# upper half of register write data, since the only writable field is
# AGE_LIMIT[15:0] and any write clears a counter whatever its data.
[[allow]]
what   = "unread_input"
names  = [
  "rp_addr[0]", "rp_addr[1]", "rp_addr[2]", "rp_addr[3]", "rp_addr[4]", "rp_addr[5]",
  "csr_addr[0]", "csr_addr[1]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
  "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "ignored by the interface: rp_addr[5:0], csr_addr[1:0] and csr_wdata[31:16]"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.ack_flag", "u_csr.request_flag"]
reason = "one-bit request and acknowledge flags of the register port, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.core_rdata"]
to     = ["u_csr.csr_rdata"]
reason = "read data held from the core's acknowledge; the register domain loads it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.request_write", "u_csr.request_word", "u_csr.request_data"]
reason = "request fields held from the request flag until the acknowledge; the core loads them after the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage",
          "u_ready_reset_sync.first_stage", "u_ready_reset_sync.second_stage",
          "u_response_reset_sync.first_stage", "u_response_reset_sync.second_stage"]
modes  = ["func", "func_bol"]
reason = "core reset port into its three synchronizers, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
modes  = ["func", "func_bol"]
reason = "register reset port into its synchronizer, asserted at once and released through two flops"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func", "func_bol"]
reason = "test-mode bypass of the core reset synchronizers: test_mode is 0 in these modes, so the port reaches the registers and iommu_rsp_ready only through the synchronizers, but the timer keeps the unselected arc of the bypass multiplexer; csr_ack is now a register, so reg_rst_n has no such path"
