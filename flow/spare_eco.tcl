# procs of a metal-only change on the spare clusters, for ECO scripts that
# run on a routed release database. Release 2.1's script keeps its own
# copies, since it is frozen with that release.
source flow/eco_route.tcl

# the masks that a metal-only change reuses
set held_layers {M5 M6 M7 V4 V5 V6}

# taps need this much setup slack at their driver, in ps
set tap_slack 100

# registers by their RTL names, which synthesis keeps ahead of a cell-type
# suffix. The database escapes the brackets.
proc register_map {block} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
      dict set registers [string map {\\ {}} $register] $inst
    }
  }
  return $registers
}

proc find_register {name} {
  if {![dict exists $::registers $name]} { flow_error "no register $name" }
  return [dict get $::registers $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  flow_error "[$inst getName] has no output"
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# layers of a net's wire, vias by their cut layer
proc wire_layers {net} {
  set layers {}
  if {[$net getWire] eq "NULL"} { return $layers }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $layers} { lappend layers $layer }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
  }
  return $layers
}

proc upper_layers {net} {
  set found {}
  foreach layer [wire_layers $net] {
    if {$layer in $::held_layers} { lappend found $layer }
  }
  return $found
}

# truth tables: each net's value is a word with one bit for each assignment
# of the variables, and each cell is evaluated from its Liberty function
proc set_variables {names} {
  global variable_word all_ones
  set rows [expr {1 << [llength $names]}]
  set all_ones [expr {(1 << $rows) - 1}]
  array unset variable_word
  set index 0
  foreach name $names {
    set word 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} { set word [expr {$word | (1 << $row)}] }
    }
    set variable_word($name) $word
    incr index
  }
}

proc word_of {expression} {
  global variable_word all_ones
  foreach variable [array names variable_word] { set $variable $variable_word($variable) }
  return [expr "($expression) & $all_ones"]
}

proc cell_function {inst} {
  global cell_functions
  set master [[$inst getMaster] getName]
  if {![info exists cell_functions($master)]} {
    set cell_functions($master) ""
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      set outputs [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] == 1} {
        set function [[lindex $outputs 0] function]
        if {$function ne ""} {
          set function [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]
          set cell_functions($master) [string map {! ~ * & + |} $function]
        }
      }
    }
  }
  return $cell_functions($master)
}

# the value of every net that is a function of the given leaves alone,
# found forward from them through combinational cells
proc net_values {leaves depth_limit} {
  global all_ones
  set values $leaves
  set frontier [dict keys $leaves]
  for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach name $frontier {
      set net [[ord::get_db_block] findNet $name]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set function [cell_function $inst]
        if {$function eq "" || [[$inst getMaster] isSequential]} continue
        set known 1
        array unset value
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set input [$iterm getNet]
          if {$input eq "NULL" || ![dict exists $values [$input getName]]} {
            set known 0
            break
          }
          set value([[$iterm getMTerm] getName]) [dict get $values [$input getName]]
        }
        if {!$known} continue
        set output [[output_iterm $inst] getNet]
        if {$output eq "NULL" || [dict exists $values [$output getName]]} continue
        dict set values [$output getName] [expr "($function) & $all_ones"]
        lappend next [$output getName]
      }
    }
    set frontier $next
  }
  return $values
}

# nets whose value is the given word
proc nets_computing {values word} {
  set names {}
  dict for {name value} $values {
    if {$value == $word} { lappend names $name }
  }
  return $names
}

proc driver_slack {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "INF" ? 1e6 : $slack}]
}

# of the nets that carry a signal, the one to tap near a point: wire on M1
# to M4 alone, since a tapped net is rerouted whole, and setup slack of at
# least tap_slack at its driver, since the new load slows every path
# through it (the one with the most slack if none has it). Of those, the
# one with the least wire to lay again: its nearest pin's distance to the
# point and its pins' half perimeter.
proc nearest_net {names point} {
  set best ""
  set fallback ""
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[llength [upper_layers $net]]} continue
    set xs {}
    set ys {}
    set gap ""
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
      set pin_gap [distance [list $x $y] $point]
      if {$gap eq "" || $pin_gap < $gap} { set gap $pin_gap }
    }
    set cost [expr {$gap + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set slack [driver_slack $net]
    if {$fallback eq "" || $slack > $fallback_slack} {
      set fallback $net
      set fallback_slack $slack
    }
    if {$slack < $::tap_slack} continue
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return [expr {$best ne "" ? $best : $fallback}]
}

proc new_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { flow_error "an instance is named $name" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { flow_error "net $name exists" }
  return $net
}

# spare clusters by label, then cell and index
proc spare_clusters {block} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+_\d+)_(\w+?)_(\d+)$} [$inst getName] -> cluster cell index]} continue
    dict set clusters $cluster $cell $index $inst
  }
  return $clusters
}

# a spare is free while every input pin is on its cluster's tie net
proc spare_is_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne $tie_net} { return 0 }
  }
  return 1
}

# the nets of the rewired pins, before and after
proc open_nets {connections} {
  set open [dict create]
  foreach {inst pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_error "[$inst getName] has no pin $pin" }
    foreach touched [list [$iterm getNet] $net] {
      if {$touched ne "NULL"} { dict set open [$touched getName] $touched }
    }
  }
  return $open
}

# a clock or scan-enable net is never opened, and no open net may carry
# metal on the reused masks, since a reroute lays it again on M1 to M4 only
proc check_open_nets {open} {
  dict for {name net} $open {
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$net getSigType] eq "CLOCK" || ([[[$iterm getInst] getMaster] isSequential] && $pin in {CLK SE})} {
        flow_error "the open net $name reaches [[$iterm getInst] getName]/$pin, a clock or scan-enable pin"
      }
    }
    set upper [upper_layers $net]
    if {[llength $upper]} { flow_error "the open net $name has metal on $upper, which the ECO must not change" }
  }
}

# the connections made, with dont_touch lifted on the used spares and, for
# the disconnects, on the tie nets, which keep it for the spares left
proc connect_spares {connections tie_nets} {
  set used {}
  foreach {inst pin net} $connections {
    if {[string match spare_* [$inst getName]] && $inst ni $used} { lappend used $inst }
  }
  foreach inst $used { $inst setDoNotTouch 0 }
  foreach tie_net $tie_nets { $tie_net setDoNotTouch 0 }
  foreach {inst pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
    if {[$tie_net getFirstOutput] eq "NULL"} { flow_error "[$tie_net getName] lost its driver" }
  }
  return $used
}

# the used spares and their pins, for the spare check
proc write_used_spares {file used script} {
  set stream [open $file w]
  puts $stream "# instance pin net, as $script connects them"
  foreach inst $used {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $stream "[$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  close $stream
}

# the open nets are rerouted on M2 to M4 with every other net held. Nets
# that the violations of an earlier attempt named are opened from the
# start, and a violation against a held net adds that net to open_file for
# the next attempt. The routing layers are kept in the database, and the
# router's check stops on a held clock net above the top layer (DRT-0415),
# so the release's range comes back before the database is written.
proc route_open_nets {open label open_list open_file reports} {
  set block [ord::get_db_block]
  if {[file exists $open_file]} {
    set stream [open $open_file]
    foreach name [split [string trim [read $stream]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { flow_error "no net $name, named in $open_file" }
      if {[llength [upper_layers $net]]} { flow_error "$name, named by a violation, has metal on [upper_layers $net]" }
      dict set open $name $net
    }
    close $stream
  }
  set stream [open $open_list w]
  puts $stream [join [lsort [dict keys $open]] \n]
  close $stream

  set wires_before [net_wires]
  set cleared 0
  dict for {name net} $open {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "$label: [dict size $open] nets open, wires taken off $cleared"

  set stem [string map {" " _} $label]
  set layer_range [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set held [hold_wires $open]
  clear_access_points
  set_routing_layers -signal M2-M4
  global_route -congestion_report_file $reports/${stem}_congestion.rpt
  set drc_report $reports/${stem}_drc.rpt
  set route_started [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates -verbose 1
  puts "$label: detailed routing took [expr {[clock seconds] - $route_started}] s"
  release_wires $held

  set violations [route_violations $drc_report]
  puts "$label: $violations routing violations"
  if {$violations > 0} {
    set stream [open $drc_report]
    set named [regexp -all -inline -line {net:(\S+)} [read $stream]]
    close $stream
    set names {}
    foreach {match name} $named {
      if {![dict exists $open $name] && $name ni $names} { lappend names $name }
    }
    write_db [file dirname $open_list]/6_eco_failed.odb
    if {[llength $names]} {
      set stream [open $open_file a]
      puts $stream [join $names \n]
      close $stream
      flow_error "$violations routing violations, [llength $names] held nets named by them join the open nets of the next attempt"
    }
    flow_error "routing the change ends with $violations violations on open nets only (see $drc_report)"
  }
  if {![design_is_routed]} { flow_error "nets are left unrouted after the change" }

  # every other net keeps its wire, and the new wires stay on M1 to M4
  set wires_after [net_wires]
  set changed_wires {}
  dict for {name shape} $wires_before {
    if {[dict exists $open $name]} continue
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shape} { lappend changed_wires $name }
  }
  if {[llength $changed_wires]} {
    write_db [file dirname $open_list]/6_eco_failed.odb
    flow_error "the change moved wires of [llength $changed_wires] other nets such as [lrange $changed_wires 0 4]"
  }
  dict for {name net} $open {
    if {[llength [upper_layers $net]]} { flow_error "the new wire of $name reaches [upper_layers $net]" }
  }
  puts "$label: [dict size $open] nets routed on M1 to M4, [expr {[dict size $wires_before] - [dict size $open]}] other routed nets unchanged"

  lassign $layer_range bottom top clock_bottom clock_top
  $block setMinRoutingLayer $bottom
  $block setMaxRoutingLayer $top
  $block setMinLayerForClock $clock_bottom
  $block setMaxLayerForClock $clock_top
}
