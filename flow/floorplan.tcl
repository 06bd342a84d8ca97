source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing {slow SS}
read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints constraints/func.sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# synthesized area
set macro_area 0.0
set cell_area 0.0
set unit_area [dict create ingress 0.0 egress 0.0 bank 0.0 top 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob -- [$inst getName] {
    u_ingress/* { dict set unit_area ingress [expr {[dict get $unit_area ingress] + $area}] }
    u_egress/* { dict set unit_area egress [expr {[dict get $unit_area egress] + $area}] }
    g_bank* { dict set unit_area bank [expr {[dict get $unit_area bank] + $area}] }
    default { dict set unit_area top [expr {[dict get $unit_area top] + $area}] }
  }
}
set cells [llength [$block getInsts]]
set flops [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
set macro_count [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? 1 : [continue]} }]]
set icgs [llength [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
file mkdir $flow_dir/reports
set stream [open $flow_dir/reports/synth_counts.txt w]
puts $stream [format "instances %d (macros %d), flip-flops %d, clock gates %d" $cells $macro_count $flops $icgs]
puts $stream [format "area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
dict for {unit area} $unit_area { puts $stream [format "  %-8s %9.1f um2" $unit $area] }
close $stream
puts [exec cat $flow_dir/reports/synth_counts.txt]
# every clock gate wrapper must still hold its ICG cell
if {$icgs == 0} {
  flow_error "no ICG cell left after synthesis"
}
foreach inst [$block getInsts] {
  if {[string match */u_icg [$inst getName]] && ![string match ICGx2_ASAP7_75t_R [[$inst getMaster] getName]]} {
    flow_error "[$inst getName] is a [[$inst getMaster] getName], not the ICG cell"
  }
}
if {[dict get $unit_area ingress] == 0.0 || [dict get $unit_area egress] == 0.0} {
  flow_error "no cells found under u_ingress or u_egress"
}

# rows are 0.27 um and sites 0.054 um. A grid of 0.432 um in x and 2.16 um
# in y is common to the sites, the rows and the m4 and m5 tracks, so the
# macros' m4 pins and the core's west and east edges fall on tracks. The
# core height only needs whole rows.
set grid_x 0.432
set grid_y 2.16

# outline, fixed at the rtl freeze (823dfb6) from 50% utilization of the
# synthesized cells plus macros: core area = (cell area + macro area) / 0.50,
# as a 3:2 core of whole rows with its width on grid_x, inside a margin of
# 2.16 um. The stage stops when a later synthesis puts utilization, by the
# same formula, more than half a percentage point from 50%.
set die_width 257.904
set die_height 173.340
set core_width 253.584
set core_height 169.020
set margin 2.16
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100 * $utilization}]]
if {abs($utilization - 0.50) > 0.005} {
  flow_error [format "cells and macros of %.1f um2 fill %.2f%% of the frozen core, more than half a point from 50%%" \
    [expr {$cell_area + $macro_area}] [expr {100 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# sram macros, found by master and by their wrapper's instance name
set macro_width 16.72
set macro_height 84.0
set channel 14.0
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    flow_error "sram $name has no bank index in its name"
  }
  switch -glob -- $name {
    */u_key_sum_ram/* { set role key_sum }
    */u_count_ram/* { set role count }
    default { flow_error "sram $name is neither the key and sum nor the count macro" }
  }
  if {[dict exists $tiles $bank $role]} {
    flow_error "bank $bank has two $role macros"
  }
  dict set tiles $bank $role $inst
}
if {[lsort [dict keys $tiles]] ne {0 1 2 3}} {
  flow_error "expected banks 0 to 3, found [lsort [dict keys $tiles]]"
}

# the macro row, centred in height, between the ingress and egress zones
set tile_width [expr {2 * $macro_width + $channel + $grid_x}]
set row_width [expr {4 * $tile_width}]
set zones_width [expr {$core_width - $row_width}]
set ingress_share [expr {[dict get $unit_area ingress] / ([dict get $unit_area ingress] + [dict get $unit_area egress])}]
# the west zone keeps at least 10.8 um for the input registers and their pins
set west_width [snap [expr {max(10.8, $zones_width * $ingress_share)}] $grid_x]
if {$zones_width - $west_width < 20.0} {
  flow_error "the macro row leaves [format %.1f $zones_width] um for the ingress and egress zones"
}
set row_x [expr {$margin + $west_width}]
set row_y [expr {$margin + [snap [expr {($core_height - $macro_height) / 2}] $grid_y]}]
set x $row_x
foreach bank {0 1 2 3} {
  set key_sum [dict get $tiles $bank key_sum]
  set count [dict get $tiles $bank count]
  place_macro -macro_name [$key_sum getName] -location [list $x $row_y] -orientation MY -exact
  set count_x [expr {$margin + [snap [expr {$x + $macro_width + $channel - $margin}] $grid_x]}]
  place_macro -macro_name [$count getName] -location [list $count_x $row_y] -orientation R0 -exact
  $key_sum setPlacementStatus FIRM
  $count setPlacementStatus FIRM
  puts [format "bank %d: %s MY at %.3f, %s R0 at %.3f, channel %.3f um" $bank \
    [$key_sum getName] $x [$count getName] $count_x [expr {$count_x - $x - $macro_width}]]
  set x [expr {$margin + [snap [expr {$count_x + $macro_width - $margin}] $grid_x]}]
}
set east_x $x
set row_top [expr {$row_y + $macro_height}]
puts [format "zones: west %.3f to %.3f um, macro row %.3f to %.3f um, east %.3f to %.3f um" \
  $margin $row_x $row_x $east_x $east_x [expr {$margin + $core_width}]]
puts [format "strips: south %.3f to %.3f um, north %.3f to %.3f um" \
  $margin $row_y $row_top [expr {$margin + $core_height}]]

# macro legality
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_error "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [dbu 0.054] || ([$box yMin] - [$core yMin]) % [dbu 0.27]} {
    flow_error "macro [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      flow_error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# keep-outs and taps. The tiles abut back to back, so no row is left between them.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 4.32

# pins
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc spread_pins {names layer edge low high} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 [track $along 0.012 0.048]] -pin_size {0.2 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $die_width [track $along 0.012 0.048]] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list [track $along 0.012 0.048] $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    incr index
  }
}
proc port_names {pattern} {
  set names [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [$term getSigType] eq "SIGNAL"} { set name } else continue
  }]]
  if {![llength $names]} { flow_error "no port matches $pattern" }
  return $names
}

# ingress on the west edge and egress on the east edge, over the whole height
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
spread_pins [port_names in_*] M4 west $core_bottom $core_top
spread_pins [port_names out_*] M4 east $core_bottom $core_top

# clocks, resets and test ports on the north edge
set middle [expr {$die_width / 2}]
set east_middle [expr {($east_x + $margin + $core_width) / 2}]
spread_pins core_clk M5 north [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins core_rst_n M5 north [expr {$middle + 1.5}] [expr {$middle + 2.5}]
spread_pins egress_clk M5 north [expr {$east_middle - 0.5}] [expr {$east_middle + 0.5}]
spread_pins egress_rst_n M5 north [expr {$east_middle + 1.5}] [expr {$east_middle + 2.5}]
spread_pins [concat scan_en test_mode [port_names scan_in*]] M5 north [expr {$margin + 10}] [expr {$middle - 10}]
spread_pins [port_names scan_out*] M5 north [expr {$middle + 10}] [expr {$east_middle - 10}]
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getFirstPinPlacementStatus] eq "NONE"} {
    flow_error "port [$term getName] has no pin"
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# figures that the floorplan check reads back from later databases
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_halo $halo

write_stage 2_floorplan
