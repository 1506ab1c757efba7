include = ["signoff/atu.limits.toml", "signoff/atu_bumps$banks.toml", "signoff/atu_common.toml"]
design = "$design"

# The four-bank unit by default; a build at two banks passes
# -D banks=2 -D build=build/atu2 -D design=build/atu2/design.json.
[vars]
banks = "4"
build = "build/atu"
design = "design.json"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Hand-off views, copied to views/ by make views from what make handoff built
[[rebuilt]]
committed = "views/atu.lef"
built = "$build/handoff/atu.lef"

[[rebuilt]]
committed = "views/atu_*.lib"
built = "$build/handoff/atu_*.lib"

# Bit 0 of each response stays constant, as SLVERR and OKAY differ in bit 1
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the slave answers OKAY or SLVERR, which differ only in bit 1, so bit 0 of each response is always 0"
