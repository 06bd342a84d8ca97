source scripts/checks.tcl

# CHECK_EXPECT says whether the trial net must keep the clock rule's
# spacing (keeps) or break it (breaks)
set expect [expr {[info exists ::env(CHECK_EXPECT)] ? $::env(CHECK_EXPECT) : ""}]
if {$expect ni {keeps breaks}} {
  fail "CHECK_EXPECT is \"$expect\", not keeps or breaks"
}
set record [file join [file dirname [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "."}]] reports 6_eco_spacing_trial.txt]
if {![file isfile $record]} {
  fail "no trial record $record"
}
stop_on_failures check_eco_spacing
open_check_db check_eco_spacing
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

set stream [open $record]
set trial [dict create]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} continue
  set value [lrange $line 1 end]
  dict set trial [lindex $line 0] [expr {[llength $value] == 1 ? [lindex $value 0] : $value}]
}
close $stream
foreach key {clock rule layer segment net cells} {
  if {![dict exists $trial $key]} { fail "the trial record has no $key line" }
}
stop_on_failures check_eco_spacing

set clock [$block findNet [dict get $trial clock]]
set join [$block findNet [dict get $trial net]]
if {$clock eq "NULL" || $join eq "NULL"} {
  fail "the database has no net [dict get $trial clock] or [dict get $trial net]"
} elseif {[$clock getWire] eq "NULL" || [$join getWire] eq "NULL"} {
  fail "[dict get $trial clock] or [dict get $trial net] has no wire"
}
stop_on_failures check_eco_spacing
set rule [$clock getNonDefaultRule]
if {$rule eq "NULL" || [$rule getName] ne [dict get $trial rule]} {
  fail "[$clock getName] is no longer under the rule [dict get $trial rule]"
}
stop_on_failures check_eco_spacing

# the point and layer that a patch is drawn from, read back through the
# encoding as the eco stage reads it
proc patch_origin {wire index} {
  set tech [ord::get_db_tech]
  set x ""
  set y ""
  set layer ""
  while {$index >= 0} {
    set opcode [$wire getOpcode $index]
    set operand [$wire getData $index]
    switch -- [expr {$opcode & 0x1f}] {
      0 - 1 {
        if {$layer eq ""} { set layer [odb::dbTechLayer_getTechLayer $tech $operand] }
      }
      2 {
        set index $operand
        continue
      }
      4 {
        if {$x eq ""} { set x $operand }
      }
      5 {
        if {$y eq ""} { set y $operand }
      }
      7 - 8 {
        if {$layer eq ""} {
          if {($opcode & 0x1f) == 7} {
            set via [odb::dbVia_getVia [ord::get_db_block] $operand]
          } else {
            set via [odb::dbTechVia_getTechVia $tech $operand]
          }
          set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    if {$x ne "" && $y ne "" && $layer ne ""} break
    incr index -1
  }
  return [list $x $y $layer]
}

# metal of a net's wire by layer: segments, the metal of its vias, and the
# router's patches, which the path iterator leaves out
proc wire_boxes {net} {
  set boxes [dict create]
  set wire [$net getWire]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict lappend boxes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      foreach metal [$via getBoxes] {
        set layer [$metal getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        dict lappend boxes [$layer getName] [list [expr {$x + [$metal xMin]}] [expr {$y + [$metal yMin]}] \
          [expr {$x + [$metal xMax]}] [expr {$y + [$metal yMax]}]]
      }
    }
  }
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lassign [patch_origin $wire $index] x y layer
    lassign [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }] x0 y0 x1 y1
    dict lappend boxes [$layer getName] [list [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
      [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
  }
  return $boxes
}

set clock_boxes [wire_boxes $clock]
set join_boxes [wire_boxes $join]
puts "check_eco_spacing: [$join getName] against [$clock getName] under [$rule getName]"

# nearest approach on each layer where the rule widens the spacing
set broken {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
  set name [$layer getName]
  if {![dict exists $clock_boxes $name] || ![dict exists $join_boxes $name]} continue
  set nearest ""
  foreach a [dict get $join_boxes $name] {
    lassign $a ax0 ay0 ax1 ay1
    foreach b [dict get $clock_boxes $name] {
      lassign $b bx0 by0 bx1 by1
      set gap [expr {hypot(max(0, $ax0 - $bx1, $bx0 - $ax1), max(0, $ay0 - $by1, $by0 - $ay1))}]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
  }
  set rule_spacing [$layer_rule getSpacing]
  puts [format "check_eco_spacing: %s nearest %.3f um, rule spacing %.3f um, layer spacing %.3f um" $name \
    [expr {$nearest / $units}] [expr {double($rule_spacing) / $units}] [expr {double([$layer getSpacing]) / $units}]]
  if {$nearest < $rule_spacing} { lappend broken $name }
}

# the trial net must run beside the chosen clock segment, along at least
# 1 um and within four tracks of it, or the trial shows nothing
set layer [$tech findLayer [dict get $trial layer]]
lassign [dict get $trial segment] sx0 sy0 sx1 sy1
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set run 0
set beside ""
if {[dict exists $join_boxes [$layer getName]]} {
  foreach box [dict get $join_boxes [$layer getName]] {
    lassign $box x0 y0 x1 y1
    if {$horizontal} {
      set overlap [expr {min($x1, $sx1) - max($x0, $sx0)}]
      set gap [expr {max($y0 - $sy1, $sy0 - $y1)}]
    } else {
      set overlap [expr {min($y1, $sy1) - max($y0, $sy0)}]
      set gap [expr {max($x0 - $sx1, $sx0 - $x1)}]
    }
    if {$overlap < $units || $gap >= 4 * [$layer getPitch]} continue
    if {$overlap > $run} {
      set run $overlap
      set beside $gap
    }
  }
}
if {$beside eq ""} {
  fail "no wire of [$join getName] runs beside the [$layer getName] segment of [$clock getName] from ($sx0, $sy0) to ($sx1, $sy1)"
}
stop_on_failures check_eco_spacing
set rule_spacing [[$rule getLayerRule $layer] getSpacing]
set verdict [expr {[llength $broken] ? "breaks" : "keeps"}]
puts [format "check_eco_spacing: %s runs %.3f um beside the %s segment of %s at %.3f um, rule spacing %.3f um, layer spacing %.3f um" \
  [$join getName] [expr {double($run) / $units}] [$layer getName] [$clock getName] [expr {double($beside) / $units}] \
  [expr {double($rule_spacing) / $units}] [expr {double([$layer getSpacing]) / $units}]]
puts "check_eco_spacing: the trial net $verdict the rule's spacing[expr {[llength $broken] ? " on [join $broken {, }]" : ""}]"

if {$verdict ne $expect} {
  fail "the trial net $verdict the rule's spacing where it must [string trimright $expect s]"
}
stop_on_failures check_eco_spacing
puts "check_eco_spacing: PASS, the trial net $verdict the rule's spacing as expected"
