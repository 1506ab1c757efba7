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

# Release 2.1 answers every access with OKAY. The hand-off views in views/
# are those of the release 2.2 ECO layout, so signoff/atu_eco.toml holds them.
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the AXI4-Lite slave of release 2.1 answers every access with OKAY, unmapped addresses included"
