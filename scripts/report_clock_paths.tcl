source scripts/checks.tcl

open_check_db report_clock_paths
set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "core_clk"}]

# CHECK_WITHOUT_DELAYS=1 takes the skew delay buffers out in the session
# (the database is not written), to show the tree as the tree builder left it
if {[info exists ::env(CHECK_WITHOUT_DELAYS)] && $::env(CHECK_WITHOUT_DELAYS)} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *skew_delay_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr count
  }
  puts "report_clock_paths: $count skew delay buffers taken out"
}
read_timing {SS}
set clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# routed parasitics, or clock wires on m5 as the flow estimates them
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "report_clock_paths: parasitics estimated from placement, clock wires on M5"
} else {
  if {![file exists $spef]} { fail "no parasitics file $spef" }
  stop_on_failures report_clock_paths
  read_spef $spef
  puts "report_clock_paths: parasitics read from $spef"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_location {pin {port 0}} {
  global block dbu
  if {$port} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { fail "no instance pin [get_full_name $pin] in the database" ; return {0 0} }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { fail "no rising arrival at [get_full_name $pin]" ; return 0 }
  return $value
}

# clock pins back to the port: each driver, and the clock input of its cell
proc trace {sink} {
  set stages {}
  set load $sink
  while 1 {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set port 0
    if {![llength $driver]} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
      set port 1
    }
    if {[llength $driver] != 1} { fail "no single driver of [get_full_name $net]" ; break }
    lassign [pin_location $driver $port] driver_x driver_y
    lassign [pin_location $load] load_x load_y
    set distance [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    # the clock starts at the port at zero
    set start [expr {$port ? 0.0 : [arrival $driver]}]
    set wire [expr {[arrival $load] - $start}]
    if {$port} {
      set stages [linsert $stages 0 [list [get_full_name $driver] port 0 $wire $distance [arrival $load] $driver_x $driver_y]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {![llength $input]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $input] != 1} { fail "no single clock input on [get_full_name $cell]" ; break }
    set delay [expr {[arrival $driver] - [arrival $input]}]
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] $delay $wire $distance [arrival $load] $driver_x $driver_y]]
    set load $input
  }
  return $stages
}

# latest and earliest sink
set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
if {![llength $sinks]} { fail "no sinks on $clock_name" }
stop_on_failures report_clock_paths
set latest {}
set earliest {}
foreach pin $sinks {
  set value [arrival $pin]
  if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list $pin $value] }
  if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
}

# the latest sink with no skew delay buffer on its path: the leaf that
# the skew rounds balance every other leaf against
set undelayed {}
set checked {}
foreach pin $sinks {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set leaf [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $checked $leaf]} {
    set delayed 0
    foreach stage [trace $pin] {
      if {[string match *skew_delay_* [lindex $stage 0]]} { set delayed 1 }
    }
    dict set checked $leaf $delayed
  }
  if {[dict get $checked $leaf]} continue
  set value [arrival $pin]
  if {$undelayed eq "" || $value > [lindex $undelayed 1]} { set undelayed [list $pin $value] }
}
puts [format "report_clock_paths: %d leaves, %d with skew delay buffers above them" \
  [dict size $checked] [llength [lmap {leaf delayed} $checked { expr {$delayed ? 1 : [continue]} }]]]

foreach {label entry} [list latest $latest earliest $earliest "latest undelayed" $undelayed] {
  if {$entry eq ""} continue
  lassign $entry pin value
  puts [format "\n%s %s sink %s at %.1f ps (SS, no derates)" $clock_name $label [get_full_name $pin] $value]
  puts [format "  %-58s %-22s %8s %8s %8s %8s  %s" stage cell "cell ps" "wire ps" "um" "load ps" "driver at"]
  foreach stage [trace $pin] {
    lassign $stage name master delay wire distance load_arrival x y
    puts [format "  %-58s %-22s %8.1f %8.1f %8.1f %8.1f  (%.1f, %.1f)" $name $master $delay $wire $distance $load_arrival $x $y]
  }
}
stop_on_failures report_clock_paths
