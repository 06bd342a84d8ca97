source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] net_names.tcl]

read_db $flow_dir/6_grt.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {![grt::have_routes]} {
  flow_error "no global routes in 6_grt.odb"
}
set reports $flow_dir/reports
detailed_route \
  -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
  set stream [open $reports/7_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "detailed routing: $violations violations"

# the fanout trees name each buffer after its net, and the parasitics
# read back below would leave such nets without wires
puts "nets renamed apart from instances: [rename_nets_apart_from_instances]"

# the database is kept even with violations, for the repair stage to start
# from. It is written ahead of extraction, which drops the router's patches.
write_stage 6_route
if {![design_is_routed]} {
  flow_error "nets are left unrouted"
}
if {$violations > 0} {
  flow_error "detailed routing ends with $violations violations (see $reports/7_route_drc.rpt)"
}

# the kit's LEF holds no antenna rules, so this check finds nothing to
# judge. It stays so that a kit with rules is not passed unchecked.
check_antennas -report_file $reports/7_route_antenna.txt

# timing on extracted parasitics, read into each corner. Left in the
# session after extraction, they read core setup 134 ps better and hold
# 28 ps worse than read from the file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_route.spef
read_spef -corner slow $flow_dir/6_route.spef
read_spef -corner fast $flow_dir/6_route.spef
report_stage_summary 7_route
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/7_route_hold.txt
