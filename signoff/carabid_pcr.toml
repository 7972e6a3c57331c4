# Carabid-PCR sign-off configuration
include = ["signoff/carabid_pcr.limits.toml", "signoff/carabid_pcr.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
