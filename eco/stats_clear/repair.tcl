source flow/common.tcl
source flow/eco_route.tcl

read_db $flow_dir/6_eco_routed.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7*]
define_process_corner -ext_model_index 0 X
read_routed_parasitics $flow_dir/6_eco.spef
set reports $flow_dir/reports

set setup_routed [worst_slack_ps max slow]
set hold_routed [worst_hold_ps]
puts [format "stats clear: routed change, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_routed $hold_routed [sta::max_slew_violation_count]]

# swaps change no wire, so the extraction stays valid
set hold_margin 2
set setup_margin 3
set slew_margin 32
set setup_guard 30
set swaps {}
set slew_swaps [swap_for_slew $slew_margin]
set setup_swaps 0
for {set round 0} {$round < 3 && [worst_slack_ps max slow] < $setup_margin} {incr round} {
  incr setup_swaps [swap_for_setup $setup_margin $hold_margin]
}
set hold_swaps [swap_for_hold $hold_margin $setup_guard]
report_swaps $reports/stats_clear_swaps.txt
puts "stats clear: [llength $swaps] threshold-voltage swaps ($slew_swaps for slew, $setup_swaps for setup, $hold_swaps for hold)"
write_db $flow_dir/6_eco.odb

# slew on the pins of the new cells, at either corner
set limit [expr {320 - $slew_margin}]
set worst_slew 0
set worst_pin ""
set over 0
set stream [open $reports/stats_clear_pin_slew.txt w]
foreach cell [get_cells -quiet *stats_clear_*] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "internal"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { flow_error "no slew on [get_full_name $pin]" }
    puts $stream [format "%-60s %7.1f" [get_full_name $pin] $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { incr over }
  }
}
close $stream
puts [format "stats clear: worst slew on the new cells %.1f ps at %s, %d pins over %d ps" $worst_slew $worst_pin $over $limit]

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/stats_clear_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/stats_clear_hold.txt
report_checks -through [get_pins -quiet *stats_clear_*/Y] -path_delay max -corner slow -digits 1 > $reports/stats_clear_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/stats_clear_electrical.txt
set setup_after [worst_slack_ps max slow]
set hold_after [worst_hold_ps]
set slew_after [sta::max_slew_violation_count]
puts [format "stats clear: result, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_after $hold_after $slew_after]
if {$setup_after < 0 || $hold_after < 0 || $slew_after > 0 || $over > 0} {
  flow_error "the change misses timing or slew (see $reports/stats_clear_setup.txt, stats_clear_hold.txt and stats_clear_pin_slew.txt)"
}
