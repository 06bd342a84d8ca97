source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db $flow_dir/5_cts.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7*]

# signals on M2 to M7, clocks from M4 up. M8 and M9 are not in the stack.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global routing fails on any overflow that remains
set reports $flow_dir/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/6_grt_congestion.rpt -verbose

# repair against the routed estimate
estimate_parasitics -global_routing
if {$::env(REPAIR_MAX_FANOUT) > 0} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70

# hold at the sram inputs. Detailed routing read them up to 18.5 ps worse
# than global routing (route-4 against grt-5, over the 128 inputs within
# 20 ps of the limit at global routing, 15.5 ps at the 95th percentile), so
# their clock pins carry 20 ps more hold uncertainty while hold is repaired.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set sram_clock_pins [get_pins -of_objects $srams -filter "is_clock"]
set sram_inputs [lmap pin [get_pins -of_objects $srams -filter "direction == input"] {
  expr {[get_property $pin is_clock] ? [continue] : $pin}
}]
set_clock_uncertainty -hold 28 $sram_clock_pins
report_checks -path_delay min -corner fast -to $sram_inputs -format end -digits 1
set before_hold [instance_names]
repair_timing -hold -hold_margin 10 -max_utilization 70
unset_clock_uncertainty -hold $sram_clock_pins
report_checks -path_delay min -corner fast -to $sram_inputs -format end -digits 1

# the fanout rule after the hold repair. Run between them, it left the
# hold repair with inconsistent parasitics (EST-0104).
fanout_repair global_routing
global_route -start_incremental
# moved inside the incremental routing, so that their nets are routed again
hold_buffers_beside_loads $before_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_grt_incremental_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_stage_summary 6_grt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt_electrical.txt

# global routing fails while a net still meets the fanout rule. The
# database is written first, for the report.
write_stage 6_grt
fanout_check
