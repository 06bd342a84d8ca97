# the buffers from a port to one pin, at one corner (REPORT_CORNER)
source flow/common.tcl

foreach name {REPORT_DB REPORT_SPEF REPORT_PIN} {
  if {![info exists ::env($name)]} { flow_error "$name is not set" }
}
if {![file isfile $::env(REPORT_DB)]} { flow_error "no database $::env(REPORT_DB)" }
if {![file isfile $::env(REPORT_SPEF)]} { flow_error "no parasitics $::env(REPORT_SPEF)" }
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
read_timing [list $corner]
set clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints constraints/func.sdc
read_spef $::env(REPORT_SPEF)

proc slew {pin} { return [get_property $pin slew_max] }

# the input pins' capacitance on a net in fF, the largest the Liberty gives
proc pin_load {net} {
  set load 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [lindex [get_lib_pins */$cell/[get_property $pin lib_pin_name]] 0]
    set load [expr {$load + max([get_property $lib_pin capacitance], 0.0)}]
  }
  return $load
}

# routed length in um, from the wire's segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      incr length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
    }
  }
  return [expr {$length / 1000.0}]
}

# from the pin back to the port, one net a step
set pin [get_pins $::env(REPORT_PIN)]
set stages {}
for {set depth 0} {$depth < 32} {incr depth} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    lappend stages [list port [get_full_name [get_ports -of_objects $net]] $net $pin]
    break
  }
  lappend stages [list cell [get_full_name $driver] $net $pin]
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] != 1} break
  set pin $inputs
}

puts [format "%-62s %-20s %14s %8s %8s %7s %6s %8s" stage cell location in out load fanout wire]
foreach stage [lreverse $stages] {
  lassign $stage kind name net load_pin
  set db_net [[sta::sta_to_db_pin $load_pin] getNet]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set wire [format %.1f [wire_length $db_net]]
  set worst 0.0
  foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [slew $sink])}]
  }
  if {$kind eq "port"} {
    puts [format "%-62s %-20s %14s %8s %8s %7s %6d %8s" $name port - - [format %.1f $worst] - $loads $wire]
    continue
  }
  set driver [get_pins $name]
  set cell [get_cells -of_objects $driver]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  puts [format "%-62s %-20s %14s %8.1f %8.1f %7.1f %6d %8s" $name [get_property $cell ref_name] \
    [format "%.1f,%.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    [slew [lindex $input 0]] $worst [pin_load $net] $loads $wire]
}
puts "report_drive_path: $corner, slews in ps (in: the stage's input, out: the worst of its loads), pin load in fF, wire in um"
