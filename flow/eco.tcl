source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/6_route.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7*]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics of the routed wires, read into each corner
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {file} {
  read_spef -corner slow $file
  read_spef -corner fast $file
  est::set_parasitics_src detailed_routing
}

proc worst_slack_ps {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# shapes of every clock net, to show that the round leaves them alone
proc clock_wires {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    dict set shapes [$net getName] [list [$wire getLength] [$wire getBBox]]
  }
  return $shapes
}

set reports $flow_dir/reports
read_routed_parasitics $flow_dir/6_route.spef
report_stage_summary 6_eco_0

set setup_worst [worst_slack_ps max slow]
set hold_worst [tcl::mathfunc::min [worst_slack_ps min slow] [worst_slack_ps min fast]]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_worst $hold_worst $slew_misses]

# without a miss the routed database passes through as it was read
if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0} {
  file copy -force $flow_dir/6_route.odb $flow_dir/6_eco.odb
  file copy -force $flow_dir/6_route.spef $flow_dir/6_eco.spef
  puts "eco: no miss, copied $flow_dir/6_route.odb to $flow_dir/6_eco.odb"
  return
}

# one repair round on the routed database. Setup is repaired by sizing
# alone, because buffering needs global routes that reach every pin, and a
# routed database read in a new session has them for only part of some nets
# (RSZ-0074).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set clock_before [clock_wires]

set hold_margin 8
set setup_margin 3
global_route -start_incremental
if {$slew_misses > 0} {
  repair_design -slew_margin 0 -cap_margin 0
}
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,vt_swap" -max_utilization 75
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 75

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every wire goes, and the router lays the design again along the guides
# of the routed database, of which only the changed cells' nets get new
# ones. Rerouting only the changed nets stopped in five attempts (eco-3 and
# the closing run), each time on a new pin of an untouched net without an
# access point (DRT-1231), also with the nets spanning the edits and the
# nets of the pins found before taken off.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets with new guides, $cleared nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

set drc_report $reports/6_eco_drc.rpt
set started [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter 64 -save_guide_updates -verbose 1
puts "eco: detailed routing took [expr {[clock seconds] - $started}] s"
set violations [route_violations $drc_report]
puts "eco: $violations routing violations"
if {$violations > 0} {
  write_stage 6_eco_failed
  flow_error "routing after the eco round ends with $violations violations (see $drc_report)"
}
if {![design_is_routed]} {
  flow_error "nets are left unrouted after the eco round"
}

set clock_after [clock_wires]
set moved 0
dict for {name shape} $clock_before {
  if {![dict exists $clock_after $name] || [dict get $clock_after $name] ne $shape} { incr moved }
}
puts "eco: $moved of [dict size $clock_before] clock nets changed their wires"

# the database is written ahead of extraction, which drops the router's
# patches. Written after it, the GDS of eco-1 lost 6 nm at 11 M2 wire ends
# and broke V1 enclosure at 17,170 places.
write_stage 6_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco.spef
read_routed_parasitics $flow_dir/6_eco.spef

check_placement -verbose
report_stage_summary 6_eco
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.txt
if {[worst_slack_ps max slow] < 0 || [worst_slack_ps min slow] < 0 || [worst_slack_ps min fast] < 0} {
  puts "eco: timing is still missed after the round (see $reports/6_eco_setup.txt and 6_eco_hold.txt)"
}
