source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]

# the chip feeds the m7 straps from a 40 um array for each net, each vss
# point 4 um east and 4 um north of a vdd point, and both arrays run to
# within 10 um of every core edge. With the vss array 20 um off, the west
# edge lay 19 um from the nearest vss column, and the current of the cells
# there crossed that distance on the straps (2.77% of static drop on vss,
# 0.90% with the straps taken as ideal). With an m7 pair every 8 um, vdd
# and vss 4 um apart, every feed point of both arrays lies on a strap of
# its net.
set feed_pitch 40.0
set feed_offset 4.0
set m7_pitch 8.0
set m7_width 0.544
set m7_first [expr {4.0 - $m7_width / 2}]

# m6 pairs take the same pitch, with a vdd strap on every vdd feed row, so
# that each feed point sits on an m6/m7 crossing of its own net. A point
# fed on the m7 strap alone must first carry its current along that strap,
# which gave most of the static drop.
set m6_width 0.544
set m6_first [expr {fmod($feed_offset / 2, $m7_pitch)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m7_pitch / 2 - $m6_width}] \
  -pitch $m7_pitch -offset $m6_first -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_first

# vias. v6 cuts at pdngen's own pitch stand 34 nm apart, below the 45 nm
# that the deck wants, so they are spread to 78 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# sram supply pins are m4 bars across the macro, crossed by the m5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.txt
}

# track shares
foreach layer {M4 M5 M6 M7} {
  set share [strap_share $layer]
  puts [format "strap share %s: %.1f%% of the tracks" $layer [expr {100 * $share}]]
  if {$share > 0.20} {
    flow_error "straps on $layer take [format %.1f [expr {100 * $share}]]% of its tracks, above 20%"
  }
}

# feed points, each on an m6 and an m7 strap of its own net
set m7 [[ord::get_db_tech] findLayer M7]
proc on_strap {net layer x y} {
  global dbu
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set first_vdd {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m7} {
      lappend first_vdd [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set first_vdd [tcl::mathfunc::min {*}$first_vdd]
set points {}
foreach net {VDD VSS} shift [list 0.0 $feed_offset] {
  set x [expr {$first_vdd + $shift}]
  set rows {}
  while {$x < [$core xMax] / double($dbu)} {
    set y [expr {$core_y + $feed_offset / 2 + $shift}]
    while {$y < [$core yMax] / double($dbu)} {
      foreach layer {M6 M7} {
        if {![on_strap $net $layer $x $y]} {
          flow_error [format "feed point %.3f %.3f is on no %s strap of %s" $x $y $layer $net]
        }
      }
      lappend rows [format {  ["M7", %.3f, %.3f],} $x $y]
      set y [expr {$y + $feed_pitch}]
    }
    set x [expr {$x + $feed_pitch}]
  }
  dict set points $net $rows
  puts "$net: [llength $rows] feed points"
}
set stream [open signoff/agg_combiner.power.toml w]
puts $stream "# written by flow/pdn.tcl: the chip's feed points on the m7 straps"
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \["
  puts $stream [join [dict get $points $net] "\n"]
  puts $stream "\]"
}
close $stream

write_stage 3_pdn
