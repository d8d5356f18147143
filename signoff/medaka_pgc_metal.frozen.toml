# Release 2.3 is a metal-only revision of release 2.2's final layout
[frozen]
start = "build/medaka_pgc_spares/final/medaka_pgc.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "The late mute is built from release 2.2's spare cells by rewiring their pins, so every cell, fill and decap included, keeps its master and place, the clock tree keeps its cells and sinks, and the power-only layers V7 to M9 are unchanged."

# Goals of the ECO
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

# Twice the specification's estimate of the nets that the route touches
[[goal]]
figure = "nets_rerouted"
max = 52
