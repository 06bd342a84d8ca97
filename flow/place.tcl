source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout.tcl]

read_db $flow_dir/4_1_gpl.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# the scan enable's own tree, ahead of the repair passes
if {$::env(SCAN_ENABLE_TREE)} {
  source [file join [file dirname [info script]] scan_enable.tcl]
  build_scan_enable_tree
  size_scan_enable_tree
}

# repair at the slow corner. Hold waits for the clock tree.
estimate_parasitics -placement
# without a fanout limit, repair leaves leaf nets of 77 to 132 pins over 50
# to 150 um, and on the lower metals (36 to 46 ohm/um) their wire alone
# takes the extracted slew past 300 ps
if {$::env(REPAIR_MAX_FANOUT) > 0} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70

# high-fanout and slow leaves picked by rule. Scan inputs stay on their
# flop's net, since the clock tree stage reorders the chains.
fanout_repair placement 1

detailed_placement
optimize_mirroring

# spare gates fixed once legal. The spare flip-flops stay free: repair
# sizes a flop on a long scan hop like any other, and a fixed flop that
# grows overlaps its neighbours.
set fixed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "spares: $fixed gates fixed in place"
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.txt
}
estimate_parasitics -placement

set reports $flow_dir/reports
report_stage_summary 4_place
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/4_place_hold.txt
report_design_area

draw_placement $reports/4_place

write_stage 4_place
