# parasitics of the routed wires, read into each corner
proc read_routed_parasitics {file} {
  read_spef -corner slow $file
  read_spef -corner fast $file
  est::set_parasitics_src detailed_routing
}

proc worst_slack_ps {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_hold_ps {} {
  return [tcl::mathfunc::min [worst_slack_ps min slow] [worst_slack_ps min fast]]
}

proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# size of every net's wire encoding, to show which ones the round changed.
# The length and the bounding box of a wire reach Tcl only as pointers.
proc net_wires {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    dict set shapes [$net getName] [list [$net getSigType] [$wire length] [$wire count]]
  }
  return $shapes
}

# the last point and layer ahead of an entry of a wire's encoding, as the
# database's own decoder finds them
proc previous_point {wire index} {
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

# every routed net outside the given ones is held as special wiring while
# the router works, since on a routed database the router otherwise rips
# up and lays again neighbours and clock wires, and stops on a net that
# joins a pin away from its access points (DRT-1231). Each net's wire is
# detached and kept, and comes back unchanged in release_wires. Its global
# routes go, since the router reads the guides of special nets too and
# stopped on them (DRT-0229).
proc hold_wires {open_nets} {
  set block [ord::get_db_block]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $open_nets [$net getName]]} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    # special wiring has no rule of its own, so the metal of a clock net
    # with a spacing rule is widened by what the rule adds to the layer's
    # spacing. New wires then keep the clock's doubled spacing.
    set rule [$net getNonDefaultRule]
    set widening {}
    if {$rule ne "NULL" && (![info exists ::widen_held_clocks] || $::widen_held_clocks)} {
      foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        dict set widening [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
      }
    }

    # segments and vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          set x [expr {[$shape xMin] - [$box xMin]}]
          set y [expr {[$shape yMin] - [$box yMin]}]
          odb::dbSBox_create $swire $via $x $y NONE
          foreach metal [$via getBoxes] {
            set layer [$metal getTechLayer]
            if {![dict exists $widening [$layer getName]]} continue
            set grow [dict get $widening [$layer getName]]
            odb::dbSBox_create $swire $layer [expr {$x + [$metal xMin] - $grow}] [expr {$y + [$metal yMin] - $grow}] \
              [expr {$x + [$metal xMax] + $grow}] [expr {$y + [$metal yMax] + $grow}] NONE
          }
        } else {
          set layer [$shape getTechLayer]
          set grow [expr {[dict exists $widening [$layer getName]] ? [dict get $widening [$layer getName]] : 0}]
          odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
            [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
        }
      }
    }

    # the router's patches, which the path iterator leaves out. A patch is
    # stored as four offsets from the point ahead of it.
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) != 14} continue
      lassign [previous_point $wire $index] x y layer
      set offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
      lassign $offsets dx0 dy0 dx1 dy1
      set grow [expr {[dict exists $widening [$layer getName]] ? [dict get $widening [$layer getName]] : 0}]
      odb::dbSBox_create $swire $layer [expr {$x + min($dx0, $dx1) - $grow}] [expr {$y + min($dy0, $dy1) - $grow}] \
        [expr {$x + max($dx0, $dx1) + $grow}] [expr {$y + max($dy0, $dy1) + $grow}] NONE
    }

    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

# the router's record of pin access, cleared for every cell. A swapped or
# added cell has none, and the router stopped with a segmentation fault
# while writing access points for such a mix (in dbITerm::setAccessPoint).
# It then finds the access points of every cell again.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set last -1
  foreach inst [$block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index <= $last} {incr index} { $mpin clearPinAccess $index }
        }
      }
    }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

proc release_wires {held} {
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# threshold-voltage swaps. The R, L and SL cells of one function and size
# differ only in their implant layers, so a swap keeps the pins and every
# wire where they are.
proc vt_variant {inst flavor} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem current] || $current eq $flavor} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */$stem$flavor]]} { return "" }
  return $stem$flavor
}

proc swap_cell {inst cell} {
  global swaps
  lappend swaps [list [$inst getName] [[$inst getMaster] getName] $cell]
  replace_cell [$inst getName] $cell
}

proc driver_inst {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "NULL" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm ne "NULL"} { return [$iterm getInst] }
  }
  return "NULL"
}

# slew: the driver of each pin over the limit less the margin takes the
# fastest threshold voltage
proc swap_for_slew {margin} {
  global flow_dir
  # a design limit under the library's 320 ps finds the pins within the
  # margin. The one left behind is far above every library limit, since
  # ports have none of their own.
  set_max_transition [expr {320 - $margin}] [current_design]
  set report $flow_dir/reports/6_eco_slew_candidates.txt
  report_check_types -max_slew -violators -digits 2 > $report
  set_max_transition 10000 [current_design]
  set stream [open $report]
  set drivers [dict create]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [expr {[get_property $pin direction] eq "output" ? [$iterm getInst] : [driver_inst $pin]}]
    if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
  }
  close $stream
  set count 0
  dict for {name inst} $drivers {
    set cell [vt_variant $inst SL]
    if {$cell eq ""} continue
    swap_cell $inst $cell
    incr count
  }
  return $count
}

# setup: walk back from each endpoint along the pins with its slack, and
# give the cells on the way the fastest threshold voltage while the hold
# slack through them stays above the margin. repair_timing with only its
# threshold-voltage move stopped on a segmentation fault on route-6.
proc swap_for_setup {margin hold_margin} {
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [$end pin]]
  }
  if {![info exists endpoints]} { return 0 }
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} continue
    set pin $endpoint
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[get_property $endpoint slack_max] >= $margin} break
      set inst [driver_inst $pin]
      if {$inst eq "NULL"} break
      set cell [vt_variant $inst SL]
      if {$cell ne ""} {
        set before [[$inst getMaster] getName]
        set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set hold_before [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_min }]]
        swap_cell $inst $cell
        set worst [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_min }]]
        if {$worst < $hold_margin && $worst < $hold_before} {
          replace_cell [$inst getName] $before
          global swaps
          set swaps [lrange $swaps 0 end-1]
        } else {
          incr count
        }
      }
      set inputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      set clocked 0
      foreach input $inputs {
        if {[get_property $input is_clock]} { set clocked 1 }
      }
      if {$clocked} break
      set next ""
      foreach input $inputs {
        set slack [get_property $input slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$next eq "" || $slack < $next_slack} {
          set next $input
          set next_slack $slack
        }
      }
      if {$next eq ""} break
      set pin $next
    }
  }
  return $count
}

# hold: walk back from each endpoint along the pins with its slack, and
# give the cells on the way the slowest threshold voltage while the setup
# slack through them stays above the guard
proc swap_for_hold {margin setup_guard} {
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [$end pin]]
  }
  if {![info exists endpoints]} { return 0 }
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} continue
    set pin $endpoint
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[get_property $endpoint slack_min] >= $margin} break
      set inst [driver_inst $pin]
      if {$inst eq "NULL"} break
      set cell [vt_variant $inst R]
      if {$cell ne ""} {
        set before [[$inst getMaster] getName]
        swap_cell $inst $cell
        set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set worst [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]]
        if {$worst < $setup_guard} {
          replace_cell [$inst getName] $before
          global swaps
          set swaps [lrange $swaps 0 end-1]
        } else {
          incr count
        }
      }
      set inputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      set clocked 0
      foreach input $inputs {
        if {[get_property $input is_clock]} { set clocked 1 }
      }
      if {$clocked} break
      set next ""
      foreach input $inputs {
        if {[get_property $input is_clock]} continue
        set slack [get_property $input slack_min]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$next eq "" || $slack < $next_slack} {
          set next $input
          set next_slack $slack
        }
      }
      if {$next eq ""} break
      set pin $next
    }
  }
  return $count
}

# pins whose slew is over the limit given, at any corner
proc slew_pins_over {limit} {
  set_max_transition $limit [current_design]
  set count [sta::max_slew_violation_count]
  set_max_transition 10000 [current_design]
  return $count
}

proc report_swaps {file} {
  global swaps
  set stream [open $file w]
  foreach swap $swaps { puts $stream [join $swap "  "] }
  close $stream
}

