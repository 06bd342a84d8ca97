# Hold buffers beside their loads.
#
# The resizer puts each hold buffer halfway between the driver and the
# load it delays. Where that point lies on a macro or its halo, detailed
# placement moves the buffer to the nearest free row, which may be on the
# far side of the macro. In the clock tree stage of release 2.0, a bank's
# write-data flops stood in the next bank's channel, 40 um from the logic
# that reads them; the hold buffers between them landed beside the flops
# and drove the 37 um wire back with a delay cell (204 ps at SS), which
# broke setup on the count path by 47 ps. Such a buffer goes to the centre
# of its loads instead, so that the long wire stays with the driver that
# already drove it and the delay cell drives a short one.

# names of the instances before a repair, to find the buffers it added
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc hold_buffers_beside_loads {before} {
  set block [ord::get_db_block]
  set halo [expr {round([[odb::dbDoubleProperty_find $block macro_halo] getValue] * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    lappend added $inst
  }

  # a chain of hold buffers follows its last member off the macro, so the
  # pass repeats while buffers move
  set moved {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved_here 0
    foreach inst $added {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_macro 0
      foreach macro $boxes {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on_macro 1
          break
        }
      }
      if {!$on_macro} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] eq $inst} continue
        lassign [$load getAvgXY] found load_x load_y
        if {!$found} {
          lassign [[$load getInst] getLocation] load_x load_y
        }
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
      if {!$count} continue
      set new_x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
      set new_y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
      if {abs($new_x - [$box xMin]) + abs($new_y - [$box yMin]) < 10} continue
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
      incr moved_here
    }
    if {!$moved_here} break
  }
  puts "hold buffers: [dict size $moved] of [llength $added] moved off a macro to the centre of their loads"
}
