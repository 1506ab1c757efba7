include = ["signoff/atu_eco.limits.toml", "signoff/atu_bumps$banks.toml", "signoff/atu_common.toml"]
design = "$build/eco/design.json"

# Release 2.2, the metal-only ECO on the release 2.1 layout. Its RTL, model
# and testbench are the copy that make eco patches under the build folder.
[vars]
banks = "4"
build = "build/atu"

[files]
synth = "$build/eco/1_synth.v"
def = "$build/eco/6_final.def"
gds = "$build/eco/6_final.gds"

# Hand-off views, copied to views/ by make views from the ECO layout
[[rebuilt]]
committed = "views/atu.lef"
built = "$build/eco/handoff/atu.lef"

[[rebuilt]]
committed = "views/atu_*.lib"
built = "$build/eco/handoff/atu_*.lib"

# Bit 0 of each response stays constant, as SLVERR and OKAY differ in bit 1
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the slave answers OKAY or SLVERR, which differ only in bit 1, so bit 0 of each response is always 0"

# The base layers are taped out
[frozen]
start = "$build/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO with spare cells on the release 2.1 layout: every cell, the clock tree, the ports and the outline stay as taped out, and the change is routed on M1 to M7 alone, so V7, M8, V8 and M9, which carry only the supply mesh and its pins, stay as they are"

# The ECO's own bounds
# The rerouted nets are bounded by the netlist difference of the ECO stage
# (28 new nets and 41 with other pins), derived in the specification.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 69
