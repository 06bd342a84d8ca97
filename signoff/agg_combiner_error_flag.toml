include = ["signoff/agg_combiner.limits.toml", "signoff/agg_combiner.power.toml", "signoff/agg_combiner.common.toml"]

# release 2.1: the error flag, a metal-only ECO on release 2.0's spares.
# make error-flag writes the patched copy, its synthesis and the layout.
design = "build/eco/error_flag/copy/design.json"

[files]
synth = "build/eco/error_flag/1_synth.v"
odb = "build/eco/error_flag/flow/final.odb"
gds = "build/eco/error_flag/flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
except = ["u_egress._0110_"]
reason = "a metal-only ECO: every cell of release 2.0 stays in its place, fill included, and the masks of M5 to M7 and V4 to V6, which carry the power straps and the clock trunks, are reused. The one exception is the opcode input of the gate on response word bit 16 (u_egress._0110_), whose V4 via and M5 landing go when the gate takes the new bit: the gate's output net carries M6 to the four queue entries and no other net reaches them, so the gate must be rewired, and with its opcode input kept it cannot give the flag to a STATS 0x02"

# no cell of release 2.0 added, removed, moved or resized, and at most
# twice the plan's estimate of rerouted nets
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
max = 24

# the Gray pointers of the crossing FIFO, whose statement differs by release
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_cdc_fifo.write_gray", "u_egress.u_cdc_fifo.write_pointer[3]", "u_egress.u_cdc_fifo.read_gray", "u_egress.u_cdc_fifo.read_pointer[3]"]
gated_by = ["u_egress.u_cdc_fifo.write_ack", "u_egress.u_cdc_fifo.write_request", "u_egress.u_cdc_fifo.read_ack", "u_egress.u_cdc_fifo.read_request"]
reason = "Gray pointers of the crossing FIFO, whose synchronizers the reset handshake clears; synthesis merged each top Gray bit with the equal top bit of the binary pointer. A core reset clears the write pointer at its own edge, before the read side holds its synchronizer, so at that edge the gate does not hold and an idle FIFO can show the read side a word; release 2.2 mends it"

# the pin contract of release 2.0, which the ECO keeps
[[rebuilt]]
committed = "views/agg_combiner.lef"
built = "build/eco/error_flag/views/agg_combiner.lef"

# faults of the flag that the bench must see, each applied to the copy
[[fault]]
name = "stats_clears_flag"
build = "make --no-print-directory error-flag-fault FAULT=stats_clears_flag"
fails = "bench"

[[fault]]
name = "egress_reset_clears_flag"
build = "make --no-print-directory error-flag-fault FAULT=egress_reset_clears_flag"
fails = "bench"

[[fault]]
name = "flag_read_after_clear"
build = "make --no-print-directory error-flag-fault FAULT=flag_read_after_clear"
fails = "bench"
