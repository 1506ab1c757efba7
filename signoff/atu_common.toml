# Woodchuck-ATU sign-off settings of both layouts

# Modes
[[mode]]
name = "func"
sdc = ["constraints/atu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_shift.sdc"]

# Port budgets beside the specification's request, east and AXI4-Lite ports
[[timing.port]]
name = "cfg_clk_phase"
modes = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.417]

# Scan shift budgets, 30% of the period on the chains and the functional
# shares of the period elsewhere
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rq*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "wm_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sd_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_clk_phase"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads, 10 fF on the east ports for the channel to the router
[[timing.port]]
name = "wm_*"
load_ff = 10

[[timing.port]]
name = "sd_*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SRAMs of the TLB ways and the context table, and of the walk cache
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement"

# Tied outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["wm_arlen", "wm_arsize", "wm_arburst", "wm_arcache", "wm_arprot"]
reason = "every walk read is one 8-byte INCR beat, normal non-cacheable and unprivileged, so these fields are tied"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset in a word is not decoded"

[[allow]]
what = "unread_input"
names = ["wm_rlast"]
reason = "every walk read is a single beat (ARLEN 0), so the last flag carries nothing"

[[allow]]
what = "unread_input"
names = [
    "sd_cmd_data[0]", "sd_cmd_data[1]", "sd_cmd_data[2]", "sd_cmd_data[3]",
    "sd_cmd_data[4]", "sd_cmd_data[5]", "sd_cmd_data[6]", "sd_cmd_data[7]",
    "sd_cmd_data[8]", "sd_cmd_data[9]", "sd_cmd_data[10]", "sd_cmd_data[11]",
    "sd_cmd_data[12]", "sd_cmd_data[13]", "sd_cmd_data[14]", "sd_cmd_data[15]",
    "sd_cmd_data[48]", "sd_cmd_data[49]", "sd_cmd_data[50]", "sd_cmd_data[51]",
    "sd_cmd_data[52]", "sd_cmd_data[53]", "sd_cmd_data[54]"
]
reason = "bits 54 to 48 of a shootdown command are reserved and bits 15 to 0 lie inside the 64 KB page"

[[allow]]
what = "unread_input"
names = [
    "wm_rdata[3]", "wm_rdata[4]", "wm_rdata[5]", "wm_rdata[6]", "wm_rdata[7]",
    "wm_rdata[48]", "wm_rdata[49]", "wm_rdata[50]", "wm_rdata[51]", "wm_rdata[52]",
    "wm_rdata[53]", "wm_rdata[54]", "wm_rdata[55]", "wm_rdata[56]", "wm_rdata[57]",
    "wm_rdata[58]", "wm_rdata[59]", "wm_rdata[60]", "wm_rdata[61]", "wm_rdata[62]",
    "wm_rdata[63]", "wm_rdata[67]", "wm_rdata[68]", "wm_rdata[69]", "wm_rdata[70]",
    "wm_rdata[71]", "wm_rdata[112]", "wm_rdata[113]", "wm_rdata[114]", "wm_rdata[115]",
    "wm_rdata[116]", "wm_rdata[117]", "wm_rdata[118]", "wm_rdata[119]",
    "wm_rdata[120]", "wm_rdata[121]", "wm_rdata[122]", "wm_rdata[123]",
    "wm_rdata[124]", "wm_rdata[125]", "wm_rdata[126]", "wm_rdata[127]"
]
reason = "descriptor bits 7 to 3 and 63 to 48 are ignored, in both 64-bit lanes of the read data"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers in test, and the resets are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage atu_reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage atu_reset_sync on cfg_clk"

# Power
# The activity comes from the run named *workload* at either bank count, and
# the feed points of the bump array stand in signoff/atu_bumps$banks.toml.

# Coverage
[[coverage.exclude]]
module = "atu_cfg"
text = ["end else if (fault_log_count != 16'hFFFF) begin"]
reason = "the count saturates only after 65,535 faults, which no run of a few thousand cycles reaches"
