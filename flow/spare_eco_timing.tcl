source flow/common.tcl
source flow/eco_route.tcl

# the change is named by the stem of its files
set stem $::env(ECO_STEM)
set label [string map {_ " "} $stem]

read_db $flow_dir/6_eco_routed.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
set reports $flow_dir/reports

# the extraction that sign-off makes, with the seven-layer rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco.spef
read_routed_parasitics $flow_dir/6_eco.spef

set setup_after [worst_slack_ps max slow]
set hold_after [worst_hold_ps]
set slew_after [sta::max_slew_violation_count]
puts [format "$label: routed change, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_after $hold_after $slew_after]

# the open nets: slew at their pins, and the paths through them
set stream [open $flow_dir/${stem}_open_nets.txt]
set open_nets [split [string trim [read $stream]] \n]
close $stream
set slew_limit 288
set worst_slew 0
set worst_pin ""
set over 0
set pins {}
set stream [open $reports/${stem}_pin_slew.txt w]
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_error "no net $name" }
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend pins $pin
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { flow_error "no slew on [get_full_name $pin]" }
    puts $stream [format "%-70s %7.1f" [get_full_name $pin] $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} { incr over }
  }
}
close $stream
puts [format "$label: worst slew on the open nets %.1f ps at %s, %d pins over %d ps" $worst_slew $worst_pin $over $slew_limit]

set new_setup [tcl::mathfunc::min {*}[lmap pin $pins { set slack [get_property $pin slack_max]; expr {$slack eq "INF" ? 1e9 : $slack} }]]
set new_hold [tcl::mathfunc::min {*}[lmap pin $pins { set slack [get_property $pin slack_min]; expr {$slack eq "INF" ? 1e9 : $slack} }]]
puts [format "$label: through the open nets, worst setup slack %.1f ps, worst hold slack %.1f ps" $new_setup $new_hold]

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stem}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stem}_hold.txt
report_checks -through [get_nets $open_nets] -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $reports/${stem}_paths.txt
report_checks -through [get_nets $open_nets] -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap} -digits 1 >> $reports/${stem}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.txt

if {$setup_after < 0 || $hold_after < 0 || $slew_after > 0 || $over > 0} {
  flow_error "the change misses timing or slew (see $reports/${stem}_setup.txt, ${stem}_hold.txt and ${stem}_pin_slew.txt)"
}

# the routed database as written before extraction, which drops the
# router's patches
file copy -force $flow_dir/6_eco_routed.odb $flow_dir/6_eco.odb
