# two buffers under a straight M4 run of a clock net with a spacing rule,
# joined by a new net, so that the new wire must run beside the clock wire.
# The file is sourced inside the eco stage, so it works in a scope of its own
# to leave the stage's variables alone.
apply {{} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M4]
  set units [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set cell_width [$master getWidth]
  set min_length [expr {10 * $units}]
  set inset [expr {$units / 2}]
  set reach [expr {3 * $units}]

  # clock nets under a rule that widens M4 spacing, in name order
  set clocks {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
    lappend clocks [list [$net getName] $net]
  }
  set clocks [lsort -index 0 $clocks]

  # first free site span for the buffer in a row, walking from one x to another
  set free_x {{row from to width cells} {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x
    set row_box [$row getBBox]
    set step [expr {$to >= $from ? $site : -$site}]
    set x [expr {$origin_x + (($from - $origin_x) / $site) * $site}]
    while {($step > 0 && $x <= $to) || ($step < 0 && $x >= $to)} {
      set x_end [expr {$x + $width}]
      if {$x >= [$row_box xMin] && $x_end <= [$row_box xMax]} {
        set clear 1
        foreach box $cells {
          lassign $box low high
          if {$x < $high && $x_end > $low} {
            set clear 0
            break
          }
        }
        if {$clear} { return $x }
      }
      incr x $step
    }
    return ""
  }}

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set chosen ""
  foreach entry $clocks {
    set net [lindex $entry 1]
    $paths begin [$net getWire]
    while {$chosen eq "" && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[$shape getDX] < $min_length || [$shape getDY] != [$layer getWidth]} continue
        set x_low [$shape xMin]
        set x_high [$shape xMax]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]

        # the row under the wire, and the cells and blockages in it
        set row ""
        foreach candidate [$block getRows] {
          set box [$candidate getBBox]
          if {$y >= [$box yMin] && $y < [$box yMax] && $x_low >= [$box xMin] && $x_high <= [$box xMax]} {
            set row $candidate
            break
          }
        }
        if {$row eq ""} continue
        set row_box [$row getBBox]
        set taken {}
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
          if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
          lappend taken [list [$box xMin] [$box xMax]]
        }
        foreach blockage [$block getBlockages] {
          set box [$blockage getBBox]
          if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
          lappend taken [list [$box xMin] [$box xMax]]
        }

        set west [apply $free_x $row [expr {$x_low + $inset}] [expr {$x_low + $reach}] $cell_width $taken]
        set east [apply $free_x $row [expr {$x_high - $inset - $cell_width}] [expr {$x_high - $reach}] $cell_width $taken]
        if {$west eq "" || $east eq ""} continue
        set chosen [list $net [$net getNonDefaultRule] $x_low [$shape yMin] $x_high [$shape yMax] $row $west $east]
        break
      }
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} {
    flow_error "no M4 run of a clock net with a spacing rule has room for the trial buffers below it"
  }
  lassign $chosen net rule x_low y_low x_high y_high row west east

  # the join is typed as a clock so that the global router keeps it on the
  # clock layers (M4 to M7), the layers of the clock wire that it must pass
  set orient [$row getOrient]
  lassign [$row getOrigin] -> row_y
  set cells {}
  foreach {name x} [list eco_spacing_trial_west $west eco_spacing_trial_east $east] {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    lappend cells $inst
  }
  set join [odb::dbNet_create $block eco_spacing_trial]
  $join setSigType CLOCK
  [[lindex $cells 0] findITerm Y] connect $join
  [[lindex $cells 1] findITerm A] connect $join

  set rule_spacing [[$rule getLayerRule $layer] getSpacing]
  set stream [open $::flow_dir/reports/6_eco_spacing_trial.txt w]
  puts $stream [list clock [$net getName]]
  puts $stream [list rule [$rule getName]]
  puts $stream [list layer [$layer getName]]
  puts $stream [list segment $x_low $y_low $x_high $y_high]
  puts $stream [list net [$join getName]]
  puts $stream [list cells {*}[lmap inst $cells { $inst getName }]]
  close $stream
  puts [format "eco trial: %s and %s joined by %s below the M4 wire of %s (%s) from (%.3f, %.3f) to (%.3f, %.3f), rule spacing %.3f um" \
    {*}[lmap inst $cells { $inst getName }] [$join getName] [$net getName] [$rule getName] \
    [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] \
    [expr {double($x_high) / $units}] [expr {double($y_high) / $units}] [expr {double($rule_spacing) / $units}]]
}}
