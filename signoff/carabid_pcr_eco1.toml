# Carabid-PCR ECO 1 sign-off configuration
include = ["signoff/carabid_pcr.limits.toml", "signoff/carabid_pcr.common.toml"]
name = "carabid_pcr_eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/eco1_final.odb"
gds = "build/eco1/eco1_final.gds"

# The released layout, with the patch placed in free sites around it
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

# The patch's 179 cells (18 decode, 4 taps, 139 counter gates, 18 clear
# buffers) and 6 hold delay cells on the LLR RAMs' write data pins. The
# count leaves out antenna diodes, as it does fill.
[[goal]]
figure = "cells_added"
max = 185

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
