source flow/common.tcl
source flow/spare_eco.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
set reports $flow_dir/reports
file mkdir $reports
set started_at [clock seconds]

# release 2.1's parasitics, for the figures before the change
read_routed_parasitics $::env(ECO_START_SPEF)
set setup_before [worst_slack_ps max slow]
set hold_before [worst_hold_ps]
puts [format "fifo reset: release 2.1, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_before $hold_before [sta::max_slew_violation_count]]

set registers [register_map $block]
set fifo u_egress/u_cdc_fifo

# the write side's reset, a copy of core_rst found back from the D pin of
# the write request register, since that register sets on it
set reset_roots [dict create]
foreach net [$block getNets] {
  if {![regexp {^core_rst(\\\[\d+\\\])?$} [$net getName]]} continue
  dict set reset_roots [$net getName] 1
}
set reset_net ""
set pending [list [[[find_register $fifo/write_request] findITerm D] getNet]]
for {set depth 0} {$depth < 4 && $reset_net eq ""} {incr depth} {
  set next {}
  foreach net $pending {
    if {[dict exists $reset_roots [$net getName]]} {
      set reset_net $net
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set pending $next
}
if {$reset_net eq ""} { flow_error "no copy of core_rst reaches the D pin of $fifo/write_request" }
puts "fifo reset: the write side resets from [$reset_net getName]"

# truth tables over the write side's handshake registers and its reset.
# The flip-flops have only an inverted output.
set handshake_registers [dict create \
  write_request $fifo/write_request \
  write_ack $fifo/write_ack \
  settle0 "$fifo/settle\[0\]" \
  settle1 "$fifo/settle\[1\]" \
  read_request_seen $fifo/u_read_request_sync/sync_out \
  read_ack_seen $fifo/u_read_ack_sync/sync_out]
set_variables [concat reset [dict keys $handshake_registers]]
set leaves [dict create [$reset_net getName] $variable_word(reset)]
dict for {variable name} $handshake_registers {
  set register [find_register $name]
  dict set leaves [[[output_iterm $register] getNet] getName] [expr {~$variable_word($variable) & $all_ones}]
}
set values [net_values $leaves 8]

set ack_raise {$read_request_seen & ~$write_ack & ($write_request | ($settle1 & ~$settle0))}
set keep_before [word_of "~\$reset & ~($ack_raise)"]
set keep_after [word_of "~(\$write_request & \$read_ack_seen) & ~($ack_raise)"]
set not_reset [word_of {~$reset}]
set acknowledged_n [word_of {~($write_request & $read_ack_seen)}]

# the pointer registers, and the net that keeps them: the one whose value
# is (not reset and not ack_raise) and whose driver takes no such net
set pointer_registers {}
foreach bit {0 1 2 3} { lappend pointer_registers [find_register "$fifo/write_pointer\[$bit\]"] }
foreach bit {0 1 2} { lappend pointer_registers [find_register "$fifo/write_gray\[$bit\]"] }
set keep_nets [nets_computing $values $keep_before]
set roots {}
foreach name $keep_nets {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set fed 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $keep_nets} { set fed 1 }
  }
  if {!$fed} { lappend roots $name }
}
if {[llength $roots] != 1} { flow_error "[llength $roots] root nets keep the pointers: $roots" }
set keep_net [$block findNet [lindex $roots 0]]
set keep_gate [[$keep_net getFirstOutput] getInst]
puts "fifo reset: the pointers are kept by [$keep_net getName], driven by [$keep_gate getName] ([[$keep_gate getMaster] getName]), [llength $keep_nets] nets in all"

# the keep nets reach the seven pointer registers and no other register,
# so a change at their root changes nothing else
set reached {}
set pending [list $keep_net]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] ne "D"} { flow_error "[$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName]" }
      if {$inst ni $reached} { lappend reached $inst }
      continue
    }
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL"} { lappend pending $output }
  }
}
foreach inst $reached {
  if {$inst ni $pointer_registers} { flow_error "the keep net reaches [$inst getName], not a pointer register" }
}
if {[llength $reached] != [llength $pointer_registers]} {
  flow_error "the keep net reaches [llength $reached] of the [llength $pointer_registers] pointer registers"
}

# the root gate's input that carries (not reset) takes (not acknowledged)
set reset_pin ""
foreach iterm [$keep_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set name [[$iterm getNet] getName]
  if {[dict exists $values $name] && [dict get $values $name] == $not_reset} {
    if {$reset_pin ne ""} { flow_error "[$keep_gate getName] takes the reset on two pins" }
    set reset_pin $iterm
  }
}
if {$reset_pin eq ""} { flow_error "no input of [$keep_gate getName] carries the inverted reset" }
set gate_point [pin_point $reset_pin]
puts "fifo reset: [$keep_gate getName]/[[$reset_pin getMTerm] getName] takes [[$reset_pin getNet] getName], the inverted reset, layers [wire_layers [$reset_pin getNet]]"

# (not acknowledged) from a net that has it, else from a free NAND2 of the
# nearest cluster with the request and the synchronized acknowledge
set connections {}
set tie_nets {}
set acknowledged_nets [nets_computing $values $acknowledged_n]
set acknowledged_net [nearest_net $acknowledged_nets $gate_point]
if {$acknowledged_net ne "" && [driver_slack $acknowledged_net] >= $tap_slack} {
  puts "fifo reset: (not acknowledged) from [$acknowledged_net getName], setup slack [format %.1f [driver_slack $acknowledged_net]] ps at its driver"
} else {
  set clusters [spare_clusters $block]
  set ranking {}
  dict for {cluster cells} $clusters {
    set tie_net [$block findNet spare_${cluster}_tie_low]
    if {$tie_net eq "NULL"} { flow_error "no tie net spare_${cluster}_tie_low" }
    if {![dict exists $cells NAND2x1]} continue
    dict for {index inst} [dict get $cells NAND2x1] {
      if {![spare_is_free $inst $tie_net]} continue
      lappend ranking [list [distance [pin_point [output_iterm $inst]] $gate_point] $cluster $inst]
    }
  }
  if {![llength $ranking]} { flow_error "no free NAND2x1 spare" }
  set ranking [lsort -integer -index 0 $ranking]
  foreach entry [lrange $ranking 0 2] {
    puts [format "fifo reset: free spare %s, %.1f um from the gate" [[lindex $entry 2] getName] [expr {[lindex $entry 0] / 1000.0}]]
  }
  lassign [lindex $ranking 0] gap cluster nand
  set nand_point [pin_point [output_iterm $nand]]
  lappend tie_nets [$block findNet spare_${cluster}_tie_low]

  set taps [dict create]
  foreach variable {write_request read_ack_seen} {
    set names [nets_computing $values $variable_word($variable)]
    set net [nearest_net $names $nand_point]
    if {$net eq ""} { flow_error "no net that carries $variable lies on M1 to M4 alone" }
    dict set taps $variable $net
    puts [format "fifo reset: %s from %s, setup slack %.1f ps at its driver" $variable [$net getName] [driver_slack $net]]
  }
  set acknowledged_net [new_net $fifo/pointer_clear_n]
  lappend connections \
    $nand A [dict get $taps write_request] \
    $nand B [dict get $taps read_ack_seen] \
    $nand Y $acknowledged_net
}
lappend connections $keep_gate [[$reset_pin getMTerm] getName] $acknowledged_net

# the open nets, held to M1 to M4 and away from clock and scan-enable pins
set open [open_nets $connections]
check_open_nets $open
set used [connect_spares $connections $tie_nets]
puts "fifo reset: [llength $used] spares used: [lmap inst $used { $inst getName }]"

# the change, evaluated over every assignment of the variables
set after [net_values $leaves 8]
if {![dict exists $after [$keep_net getName]] || [dict get $after [$keep_net getName]] != $keep_after} {
  flow_error "after the change [$keep_net getName] is not (not acknowledged and not ack_raise)"
}
puts "fifo reset: the pointers' keep net evaluates as planned over all [expr {1 << [array size variable_word]}] assignments"
write_used_spares $flow_dir/fifo_reset_spares.txt $used eco/fifo_reset/eco.tcl

# hold on the new path, with the release's parasitics on the tapped nets
# and none on the new ones, which reads them early
set hold_new [tcl::mathfunc::min {*}[lmap inst $pointer_registers { get_property [get_pins [$inst getName]/D] slack_min }]]
puts [format "fifo reset: hold slack at the pointer registers before routing %.1f ps" $hold_new]

route_open_nets $open "fifo reset" $flow_dir/fifo_reset_open_nets.txt $flow_dir/fifo_reset_more_nets.txt $reports
write_db $flow_dir/6_eco_routed.odb
puts "fifo reset: edit and routing took [expr {[clock seconds] - $started_at}] s"
