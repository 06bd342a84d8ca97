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

# one incremental round on the routed database. Only the nets of the cells
# that the repair adds or resizes lose their wires. Every other net, the
# clock nets included, keeps its routing, and the router finishes what is
# open. Setup is repaired by sizing alone, because buffering needs global
# routes that reach every pin, and a routed database read in a new session
# has them for only part of some nets (RSZ-0074).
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

# wires of the touched nets go, and the router lays them again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

# the router computes pin access only for the nets that it has to route, and
# a net that it rips up later near the edits then has pins without an access
# point (DRT-1231), which stops it. So every signal net whose pins span a
# new or resized cell, widened by 2 um, loses its wires too. The clock nets
# keep theirs.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set spanning 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [expr {[tcl::mathfunc::max {*}$xs] + 2000}]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [expr {[tcl::mathfunc::max {*}$ys] + 2000}]
  foreach box $boxes {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    if {$low_x <= $box_high_x && $high_x >= $box_low_x && $low_y <= $box_high_y && $high_y >= $box_low_y} {
      dict set touched [$net getName] $net
      incr spanning
      break
    }
  }
}
puts "eco: $spanning more nets span the edits"

# a pin of an untouched net can lose its access point next to the edits
# (DRT-1231), and the router then stops. The attempt writes such pins to a
# file and fails, and the next attempt, which repeats the same edits, takes
# their nets' wires off as well.
set blocked_file $flow_dir/reports/6_eco_blocked_pins.txt
set blocked {}
if {[file exists $blocked_file]} {
  set stream [open $blocked_file]
  set blocked [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach pin_name $blocked {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { flow_error "no instance for the blocked pin $pin_name" }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_error "no net on the blocked pin $pin_name" }
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets rerouted, [llength $blocked] pins without access in an earlier attempt"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

set drc_report $reports/6_eco_drc.rpt
set route_log $reports/6_eco_route.log
set started [clock seconds]
if {[catch {tee -file $route_log {detailed_route -output_drc $drc_report -droute_end_iter 64 -save_guide_updates -verbose 1}} message]} {
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set found [lmap {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin_name }]
  if {![llength $found]} {
    flow_error "detailed routing of the eco round stopped: $message"
  }
  set stream [open $blocked_file a]
  puts $stream [join [lsort -unique $found] "\n"]
  close $stream
  flow_error "detailed routing of the eco round stopped on [llength $found] pins without access, written to $blocked_file for the next attempt"
}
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
