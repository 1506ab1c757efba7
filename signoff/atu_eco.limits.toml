kind = "block"
kit = "asap7"

# Ceiling at twice the planned 83,000
cells = 166000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis
[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram_256x64 = 2.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Request ports, DMA engines abut
[[timing.port]]
name = "rq*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Walk master and shootdown port, router across a channel
[[timing.port]]
name = "wm_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# AXI4-Lite on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# Four translations a cycle on conflict-free hits
[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 4.0

# Hit latency from acceptance to response valid
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# Four-bank outline, 284.688 x 179.28 um
[[goal]]
figure = "die_area_um2"
max = 51039
