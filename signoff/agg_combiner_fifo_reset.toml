include = ["signoff/agg_combiner.limits.toml", "signoff/agg_combiner.power.toml", "signoff/agg_combiner.common.toml"]

# release 2.2: the crossing FIFO's write pointer cleared at the acknowledge
# of a reset request, a metal-only ECO on release 2.1's spares. make
# fifo-reset writes the patched copy, its synthesis and the layout.
design = "build/eco/fifo_reset/copy/design.json"

[files]
synth = "build/eco/fifo_reset/1_synth.v"
odb = "build/eco/fifo_reset/flow/final.odb"
gds = "build/eco/fifo_reset/flow/final.gds"

[frozen]
start = "build/eco/error_flag/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only ECO: every cell of release 2.1 stays in its place, fill included, and the masks of M5 to M7 and V4 to V6, which carry the power straps and the clock trunks, are reused"

# no cell of release 2.1 added, removed, moved or resized, and at most
# twice the plan's estimate of six rerouted nets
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
max = 12

# the Gray pointers of the crossing FIFO, whose statement differs by release
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_cdc_fifo.write_gray", "u_egress.u_cdc_fifo.write_pointer[3]", "u_egress.u_cdc_fifo.read_gray", "u_egress.u_cdc_fifo.read_pointer[3]"]
gated_by = ["u_egress.u_cdc_fifo.write_ack", "u_egress.u_cdc_fifo.write_request", "u_egress.u_cdc_fifo.read_ack", "u_egress.u_cdc_fifo.read_request"]
reason = "Gray pointers of the crossing FIFO. Each moves by one Gray step at a push or pop, and is cleared only while the reset handshake holds the other side's synchronizer of it in clear (the write pointer at the acknowledge of either request, the read pointer while the read side sees the write side's request or acknowledge); synthesis merged each top Gray bit with the equal top bit of the binary pointer"

# the pin contract of releases 2.0 and 2.1, which the ECO keeps
[[rebuilt]]
committed = "views/agg_combiner.lef"
built = "build/eco/fifo_reset/views/agg_combiner.lef"

# release 2.1's faults of the error flag, which the bench must still see,
# each applied to this copy
[[fault]]
name = "stats_clears_flag"
build = "make --no-print-directory fifo-reset-fault FAULT=stats_clears_flag"
fails = "bench"

[[fault]]
name = "egress_reset_clears_flag"
build = "make --no-print-directory fifo-reset-fault FAULT=egress_reset_clears_flag"
fails = "bench"

[[fault]]
name = "flag_read_after_clear"
build = "make --no-print-directory fifo-reset-fault FAULT=flag_read_after_clear"
fails = "bench"
