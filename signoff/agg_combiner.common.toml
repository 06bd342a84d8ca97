[platform]
lef = ["build/platform/asap7_7lm/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_7lm/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/platform/asap7_7lm/gds/asap7sc7p5t_28_*_220121a.gds"]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# feed points are written by flow/pdn.tcl into the included power file
[power]
mode = "func"

# extraction with the seven-layer rules: the kit's ten-layer rules read
# about 5% less capacitance on a database without m8 and m9
[[corner]]
name = "SS"
rcx = "build/platform/asap7_7lm/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_7lm/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_7lm/rcx_patterns.rules"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the egress and core parts of the mixed scan chain"

[[allow]]
what = "unread_input"
names = ["in_data[248]", "in_data[249]", "in_data[250]", "in_data[251]", "in_data[252]", "in_data[253]", "in_data[254]"]
reason = "reserved header bits of a configuration beat, which the interface specification ignores"

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_n"]
modes = ["func"]
reason = "asynchronous core reset port into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["egress_rst_n"]
to = ["u_egress_reset_sync.stage1_n"]
modes = ["func"]
reason = "asynchronous egress reset port into its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_cdc_fifo.read_ack", "u_egress.u_cdc_fifo.read_request", "u_egress.u_cdc_fifo.write_ack", "u_egress.u_cdc_fifo.write_request"]
reason = "reset handshake of the crossing FIFO, each signal through agg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_cdc_fifo.g_entry[*].word"]
to = ["u_egress.u_out_stage.out_data", "u_egress.u_out_stage.spare_data"]
reason = "FIFO words, read only at an entry that the synchronized write pointer shows as written"
