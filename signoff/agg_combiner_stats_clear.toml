include = ["signoff/agg_combiner.limits.toml", "signoff/agg_combiner.power.toml", "signoff/agg_combiner.common.toml"]

# release 1.3: the statistics-clear ECO on release 1.2's final database.
# make stats-clear writes the patched copy, its synthesis and the layout.
design = "build/eco/stats_clear/copy/design.json"

[files]
synth = "build/eco/stats_clear/1_synth.v"
odb = "build/eco/stats_clear/flow/final.odb"
gds = "build/eco/stats_clear/flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "an all-layer ECO: the new cells go into free sites, and no cell, pin or clock of release 1.2 may move"

# the script's own targets: no release cell moved, at most twice the
# planned 224 cells added, and the rerouted nets recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 448

[[goal]]
figure = "stats_clear_nets_rerouted"
value = "nets_rerouted"

# a clear that restarts the counters at zero loses the events of the clear
# cycle, and the bench must see it
[[fault]]
name = "clear_to_zero"
build = "make --no-print-directory stats-clear-fault"
fails = "bench"
