# Carabid-PCR ECO 2 sign-off configuration
include = ["signoff/carabid_pcr.limits.toml", "signoff/carabid_pcr.common.toml"]
name = "carabid_pcr_eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/1_synth.v"
odb = "build/eco2/eco2_final.odb"
gds = "build/eco2/eco2_final.gds"

# ECO 1's layout, changed in metal alone: spare cells joined to the logic,
# routed on Metal2 and Metal3 with their vias to Metal1. Every layer from
# Via3 up is held.
[frozen]
start = "build/eco1/eco1_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
