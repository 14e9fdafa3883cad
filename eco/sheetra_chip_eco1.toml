# Sheetra-SBP release 1.2 sign-off

include = ["signoff/sheetra_chip.limits.toml", "signoff/sheetra_chip.common.toml"]
name = "sheetra_chip_eco1"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/eco.odb"
gds = "build/eco/eco.gds"

# Release 1.1 database, of which only the lower metal may change
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only change on the spare cells of release 1.1, rewired and routed on Metal1 to Metal3"

# Frozen figures of a metal-only change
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

# Nets that the patch rewires: six new ones, eight that lose a pin and are
# routed again, and six that gain a pin and keep their old wires
[[goal]]
figure = "nets_rerouted"
max = 20
