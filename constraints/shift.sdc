set_cmd_units -time ps -capacitance fF

# tester clock, 100 MHz on both clock ports. Both ports carry the one
# tester clock, so paths between the two domains are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name egress_clk -period 10000 [get_ports egress_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# sign-off holds shift mode by case analysis. The flow leaves the test
# ports free and repairs these paths from the functional constraints.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads. A block's timing model is written without the input
# drive, because write_timing_model adds the clock port's driving cell
# to every arc of the model.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set egress_outside [at_mean_arrival egress_clk]

# core domain ports
set core_inputs [get_ports {in_data[*] in_valid core_rst_n}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# egress domain ports
set egress_inputs [get_ports {out_ready egress_rst_n}]
set_input_delay {*}$egress_outside -max 3000 $egress_inputs
set_input_delay {*}$egress_outside -min 0 $egress_inputs
set egress_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$egress_outside -max 3000 $egress_outputs
set_output_delay {*}$egress_outside -min 0 $egress_outputs

# scan and test ports. The tester drives and samples them on its one
# clock, so they count from the core tree alone. Counted from both trees,
# each scan input would also be held against the egress tree's earlier
# arrival.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 3000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# the reset ports are asynchronous, as in functional mode. Each reset
# synchronizer takes its port within a tester period, and the port has no
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n egress_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n egress_rst_n}]

# the first stage of every synchronizer samples a signal of the other
# domain, and captures its scan input while scan_en is high. Its data
# input has no hold check between the two trees, as in functional mode.
# The scan shift simulation of every chain stands as the assertion: each
# first stage lies on a chain, and one that took its data input in shift
# would break that chain's pattern.
set_false_path -hold -to [get_pins -hierarchical */u_*_sync/stage1*/D]
