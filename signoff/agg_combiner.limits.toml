kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0     # each active SRAM

# functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["egress_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["egress_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress from the receive parser
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.380]

# egress to the DMA engine
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.560]

# scan ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_uniform_rate"
min = 0.99

[[goal]]
figure = "bench_hot_rate"
min = 1.0

[[goal]]
figure = "bench_bank_rate"
min = 0.5

# outline fixed at RTL freeze: die 257.904 x 173.340 um, from 50% utilization
[[goal]]
figure = "die_area_um2"
min = 44700.0
max = 44710.0
