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

# routing and repair procedures, shared with later ECOs
source [file join [file dirname [info script]] eco_route.tcl]
define_process_corner -ext_model_index 0 X

# ECO_WIDEN_HELD=0 leaves the held clock metal at its drawn width, for the
# trial that shows what the widening keeps
set widen_held_clocks [expr {![info exists ::env(ECO_WIDEN_HELD)] || $::env(ECO_WIDEN_HELD)}]

set reports $flow_dir/reports
set spef $flow_dir/6_route.spef
read_routed_parasitics $spef
report_stage_summary 6_eco_0

set setup_worst [worst_slack_ps max slow]
set hold_worst [worst_hold_ps]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: read 6_route, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_worst $hold_worst $slew_misses]

# margins against sign-off, which read the flow's extraction within
# 0.1 ps on hold and 1 % on slew in the closing run before. Slew is held
# 10% (32 ps) under the Liberty limit of 320 ps, as in the repair passes of
# the earlier stages, because sign-off's extraction and the chip's routing
# around the block can each move a pin's slew by some percent. Only swaps
# serve here: repair_design on the routed database stops on nets whose
# global routes reach part of their pins (RSZ-0074), so a pin that the
# swaps leave over the margin is reported, and the cure lies upstream.
set hold_margin 2
set setup_margin 3
set slew_margin 32
set setup_guard 30

# swaps first, since they change no wire
set swaps {}
set slew_swaps [swap_for_slew $slew_margin]
set setup_swaps 0
for {set round 0} {$round < 3 && [worst_slack_ps max slow] < $setup_margin} {incr round} {
  incr setup_swaps [swap_for_setup $setup_margin $hold_margin]
}
set hold_swaps [swap_for_hold $hold_margin $setup_guard]
report_swaps $reports/6_eco_swaps.txt
puts "eco: [llength $swaps] threshold-voltage swaps ($slew_swaps for slew, $setup_swaps for setup, $hold_swaps for hold), listed in $reports/6_eco_swaps.txt"

set setup_worst [worst_slack_ps max slow]
set hold_worst [worst_hold_ps]
set slew_left [slew_pins_over [expr {320 - $slew_margin}]]
puts [format "eco: after the swaps, worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over %d ps of slew" \
  $setup_worst $hold_worst $slew_left [expr {320 - $slew_margin}]]

# a trial edit (ECO_TRIAL_TCL) goes through the same routing as a repair
set trial_edit [expr {[info exists ::env(ECO_TRIAL_TCL)] && $::env(ECO_TRIAL_TCL) ne ""}]
if {$hold_worst >= 0 && !$trial_edit} {
  write_stage 6_eco
  file copy -force $spef $flow_dir/6_eco.spef
  puts "eco: no wire changed"
  set rerouted 0
} else {
  # cells are added only for what the swaps left: hold buffers. Setup
  # takes no cells here, because buffering needs global routes that reach
  # every pin, which a routed database read in a new session has for only
  # part of some nets (RSZ-0074), and repair_timing stopped on a
  # segmentation fault on route-6.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set wires_before [net_wires]

  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75
  if {$trial_edit} {
    source $::env(ECO_TRIAL_TCL)
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
    } elseif {[regsub {_(R|L|SL)$} [dict get $masters $name] {}] ne [regsub {_(R|L|SL)$} $master {}]} {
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

  # only the nets on the added and resized cells lose their wires
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set cleared 0
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets on them, wires taken off $cleared nets"
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

  set started [clock seconds]
  set held [hold_wires $touched]
  clear_access_points
  puts "eco: [expr {[llength $held] / 2}] routed nets held as special wiring in [expr {[clock seconds] - $started}] s"

  set drc_report $reports/6_eco_drc.rpt
  set started [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter 64 -save_guide_updates -verbose 1
  puts "eco: detailed routing took [expr {[clock seconds] - $started}] s"
  release_wires $held

  set violations [route_violations $drc_report]
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    write_stage 6_eco_failed
    flow_error "routing after the eco round ends with $violations violations (see $drc_report)"
  }
  if {![design_is_routed]} {
    flow_error "nets are left unrouted after the eco round"
  }

  # every net outside the touched ones must keep its wire exactly
  set wires_after [net_wires]
  set moved {}
  set untouched 0
  set clock_moved 0
  set clock_nets 0
  dict for {name shape} $wires_before {
    set clock [expr {[lindex $shape 0] eq "CLOCK"}]
    incr clock_nets $clock
    if {[dict exists $touched $name]} continue
    incr untouched
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shape} {
      lappend moved $name
      incr clock_moved $clock
    }
  }
  puts "eco: [llength $moved] of the $untouched untouched routed nets changed their wires, $clock_moved of $clock_nets clock nets"
  if {[llength $moved]} {
    write_stage 6_eco_failed
    flow_error "the eco round changed wires that it did not touch, on [llength $moved] nets such as [lrange $moved 0 4]"
  }

  # the database is written ahead of extraction, which drops the router's
  # patches. Written after it, the GDS of eco-1 lost 6 nm at 11 M2 wire
  # ends and broke V1 enclosure at 17,170 places.
  write_stage 6_eco
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/6_eco.spef
  read_routed_parasitics $flow_dir/6_eco.spef
  set rerouted 1
}

check_placement -verbose
report_stage_summary 6_eco
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.txt
set setup_worst [worst_slack_ps max slow]
set hold_worst [worst_hold_ps]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: result, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_worst $hold_worst $slew_misses]
set slew_left [slew_pins_over [expr {320 - $slew_margin}]]
if {$slew_left > 0} {
  puts "FLOW-WARNING: $slew_left pins over [expr {320 - $slew_margin}] ps of slew, inside the margin"
}
if {$setup_worst < 0 || $hold_worst < 0 || $slew_misses > 0} {
  puts "eco: timing is still missed after the round (see $reports/6_eco_setup.txt, 6_eco_hold.txt and 6_eco_electrical.txt)"
}
