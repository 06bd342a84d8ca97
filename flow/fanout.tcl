set fanout_load_limit 40
set fanout_slew_limit 265.0
set fanout_slack_rich 100.0
# a register's copy belongs in the RTL, so a register net with this much
# slack takes a tree and its one buffer stage (about 20 ps) instead
set fanout_register_slack 40.0
set fanout_tree_loads 40
set fanout_clone_loads 32
set fanout_buffer_target 150.0
set fanout_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}

proc fanout_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc fanout_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc fanout_sta_pin {iterm} {
  return [get_pins -quiet [$iterm getName]]
}

proc fanout_worst_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [fanout_sta_pin $iterm]
    if {$pin eq ""} { flow_error "no timing pin for [$iterm getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# slack at the driver, or "untimed"
proc fanout_slack {net} {
  set driver [fanout_driver $net]
  if {$driver eq "NULL"} { return untimed }
  set slack [get_property [fanout_sta_pin $driver] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return untimed }
  return $slack
}

# clock, supply and tie nets are left alone, and so are nets that a
# dont_touch protects (the spare cells). A net to a port alone is left
# too, since ports have no slew limit.
proc fanout_excluded {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} { return 1 }
  if {![llength [fanout_loads $net]]} { return 1 }
  set driver [fanout_driver $net]
  if {$driver eq "NULL" && ![llength [$net getBTerms]]} { return 1 }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return 1 }
  foreach iterm [$net getITerms] {
    set pin [fanout_sta_pin $iterm]
    if {$pin ne "" && [get_property $pin is_clock]} { return 1 }
  }
  return 0
}

# nets over the load limit, or with a load pin over the slew limit at
# either corner. Ports have no slew limit and count only as drivers.
proc fanout_pick {} {
  global fanout_load_limit fanout_slew_limit flow_dir
  set block [ord::get_db_block]
  set picked [dict create]
  foreach net [$block getNets] {
    if {[llength [fanout_loads $net]] > $fanout_load_limit} { dict set picked [$net getName] $net }
  }

  # a design limit finds the pins over the slew limit, then the library's
  # own limits apply again
  set report $flow_dir/reports/fanout_slew.txt
  file mkdir [file dirname $report]
  set_max_transition $fanout_slew_limit [current_design]
  report_check_types -max_slew -violators -digits 1 > $report
  set_max_transition 10000 [current_design]
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[string trim $text] ne "" && ![string match "*max slew*" $text]} { flow_error "unexpected slew report in $report" }
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      flow_error "unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} { flow_error "$name in $report is neither a pin nor a port" }
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set picked [$net getName] $net }
  }

  set nets {}
  dict for {name net} $picked {
    if {![fanout_excluded $net]} { lappend nets $net }
  }
  return $nets
}

proc fanout_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# loads in count groups, each split at the share of the longer side of
# the box that keeps the groups equal
proc fanout_split {iterms count} {
  if {$count <= 1 || [llength $iterms] < 2} { return [list $iterms] }
  set items [lmap iterm $iterms { list $iterm {*}[fanout_centre [list $iterm]] }]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap item [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items] { lindex $item 0 }]
  set low [expr {$count / 2}]
  set cut [expr {max(1, round([llength $sorted] * double($low) / $count))}]
  return [concat [fanout_split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
            [fanout_split [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc fanout_name {base} {
  set block [ord::get_db_block]
  for {set index 0} {1} {incr index} {
    set name ${base}_fanout$index
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
  }
}

proc fanout_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc fanout_place {inst iterms} {
  lassign [fanout_centre $iterms] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# scan inputs stay on the net until the clock tree stage has reordered
# the chains, because the reorder traces them and stops on a buffer
# between two flops
proc fanout_movable {net keep_scan_inputs} {
  set loads [fanout_loads $net]
  if {!$keep_scan_inputs} { return $loads }
  return [lmap iterm $loads { expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm} }]
}

# a buffer for each group of loads, driven by the net
proc fanout_tree {net keep_scan_inputs} {
  global fanout_tree_loads fanout_buffer_sizes fanout_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $fanout_buffer_sizes 0]_ASAP7_75t_L]
  set loads [fanout_movable $net $keep_scan_inputs]
  set count [expr {max(2, ([llength $loads] + $fanout_tree_loads - 1) / $fanout_tree_loads)}]
  set groups [fanout_split $loads $count]
  set driver [fanout_driver $net]
  foreach group $groups {
    set name [fanout_name [$net getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    fanout_move $group $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    fanout_place $buffer [expr {$driver eq "NULL" ? $group : [concat $group [list $driver]]}]
    lappend fanout_buffers $buffer
  }
  return "tree of [llength $groups] buffers"
}

# the next drive strength of the same cell and threshold voltage
proc fanout_upsize {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+?x)(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> stem size fast vt]} { return "" }
  for {set next [expr {$size + 1}]} {$next <= 24} {incr next} {
    foreach suffix {"" f} {
      set master [[ord::get_db] findMaster $stem$next${suffix}_ASAP7_75t_$vt]
      if {$master ne "NULL" && [$master getName] ne "DFFHQx4_ASAP7_75t_$vt"} {
        $inst swapMaster $master
        return "$name sized to [$master getName]"
      }
    }
  }
  return ""
}

# copies of the driver, each with the same inputs and a group of the loads
proc fanout_clone {net} {
  global fanout_clone_loads
  set block [ord::get_db_block]
  set driver [fanout_driver $net]
  set inst [$driver getInst]
  set loads [fanout_loads $net]
  set count [expr {max(2, ([llength $loads] + $fanout_clone_loads - 1) / $fanout_clone_loads)}]
  set groups [fanout_split $loads $count]
  foreach group [lrange $groups 1 end] {
    set name [fanout_name [$inst getName]]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    fanout_move $group $output
    [$clone findITerm [[$driver getMTerm] getName]] connect $output
    fanout_place $clone [concat $group [list $driver]]
  }
  fanout_place $inst [concat [lindex $groups 0] [list $driver]]
  return "[expr {[llength $groups] - 1}] clones of [[$inst getMaster] getName]"
}

# edits on the global routing estimate go through incremental routing, so
# that every net keeps routes that reach its pins
proc fanout_edit_begin {estimate} {
  if {$estimate eq "global_routing"} { global_route -start_incremental }
}

proc fanout_edit_end {estimate} {
  if {$estimate eq "global_routing"} { global_route -end_incremental }
  estimate_parasitics -$estimate
}

# tree buffers sized up until each load is within the target
proc fanout_size_buffers {estimate} {
  global fanout_buffers fanout_buffer_target fanout_buffer_sizes
  set db [ord::get_db]
  for {set round 1} {$round < [llength $fanout_buffer_sizes]} {incr round} {
    set resized {}
    foreach buffer $fanout_buffers {
      set slew [fanout_worst_slew [fanout_loads [[$buffer findITerm Y] getNet]]]
      if {$slew <= $fanout_buffer_target} continue
      regexp {^(\w+?)_ASAP7} [[$buffer getMaster] getName] -> size
      set index [lsearch $fanout_buffer_sizes $size]
      if {$index < 0 || $index == [llength $fanout_buffer_sizes] - 1} continue
      lappend resized $buffer [$db findMaster [lindex $fanout_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_L]
    }
    if {![llength $resized]} break
    fanout_edit_begin $estimate
    foreach {buffer master} $resized { $buffer swapMaster $master }
    fanout_edit_end $estimate
  }
}

# one line for each net: name, loads, worst load slew, driver slack and
# cure. Slack-rich and untimed nets get a tree, the others copies of
# their driver, so that no stage is added, or a stronger driver when they
# have a single load. A critical register driver stays, since its copy
# belongs in the RTL.
proc fanout_repair {estimate {keep_scan_inputs 0}} {
  global fanout_slack_rich fanout_register_slack fanout_buffers
  set fixed 0
  set left 0
  set buffers 0
  set clones 0
  set sized 0
  set worst_before 0.0
  set done {}
  estimate_parasitics -$estimate
  for {set round 1} {$round <= 3} {incr round} {
    set nets [fanout_pick]
    if {$round == 1} {
      foreach net $nets { set worst_before [expr {max($worst_before, [fanout_worst_slew [fanout_loads $net]])}] }
    }
    set nets [lmap net $nets { expr {[dict exists $done [$net getName]] ? [continue] : $net} }]
    if {![llength $nets]} break
    set fanout_buffers {}
    set cures {}
    foreach net $nets {
      set loads [fanout_loads $net]
      set movable [fanout_movable $net $keep_scan_inputs]
      set slew [fanout_worst_slew $loads]
      set slack [fanout_slack $net]
      set driver [fanout_driver $net]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        set cure "left: driver is dont_touch"
      } elseif {$slack eq "untimed" || $slack > $fanout_slack_rich || $inst eq "NULL"} {
        set cure [expr {[llength $movable] ? "tree" : "left: only scan inputs"}]
      } elseif {[[$inst getMaster] isSequential] && $slack > $fanout_register_slack} {
        set cure [expr {[llength $movable] ? "tree" : "left: only scan inputs"}]
      } elseif {[[$inst getMaster] isSequential]} {
        set cure "left: driver is a register"
      } elseif {[llength $loads] < 2} {
        set cure size
      } else {
        set cure clone
      }
      dict set done [$net getName] 1
      lappend cures [list $net [llength $loads] $slew $slack $cure]
    }

    fanout_edit_begin $estimate
    foreach entry $cures {
      lassign $entry net loads slew slack cure
      set driver [fanout_driver $net]
      switch -glob $cure {
        tree { set what [fanout_tree $net $keep_scan_inputs] }
        clone {
          set what [fanout_clone $net]
          incr clones [regexp -inline {^\d+} $what]
        }
        size {
          set what [fanout_upsize [$driver getInst]]
          if {$what eq ""} { set what "left: no stronger [[[$driver getInst] getMaster] getName]" } else { incr sized }
        }
        default { set what $cure }
      }
      if {[string match left:* $what]} {
        if {$driver ne "NULL"} { append what " [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])" }
        incr left
      } else {
        incr fixed
      }
      puts [format "fanout: %s, %d loads, %.1f ps, slack %s, %s" [$net getName] $loads $slew \
        [expr {$slack eq "untimed" ? $slack : [format "%.1f ps" $slack]}] $what]
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    fanout_edit_end $estimate
    incr buffers [llength $fanout_buffers]
    fanout_size_buffers $estimate
  }

  # a net that its cure left over the rule is named, and the check at the
  # end of global routing fails on it
  set still 0
  foreach net [fanout_pick] {
    if {![dict exists $done [$net getName]]} continue
    set loads [fanout_loads $net]
    puts [format "fanout: %s, %d loads, %.1f ps after its cure" [$net getName] [llength $loads] [fanout_worst_slew $loads]]
    incr still
  }
  puts [format "fanout: %d nets fixed (%d tree buffers, %d clones, %d drivers sized up), %d left, %d still over, worst load slew %.1f ps before" \
    $fixed $buffers $clones $sized $left $still $worst_before]
}

# after the last repair pass no net may meet the rule
proc fanout_check {} {
  set nets [fanout_pick]
  foreach net $nets {
    set loads [fanout_loads $net]
    set slack [fanout_slack $net]
    puts [format "fanout: %s, %d loads, %.1f ps, slack %s, driver %s" [$net getName] [llength $loads] \
      [fanout_worst_slew $loads] [expr {$slack eq "untimed" ? $slack : [format "%.1f ps" $slack]}] \
      [expr {[fanout_driver $net] eq "NULL" ? "port" : [[[fanout_driver $net] getInst] getName]}]]
  }
  if {[llength $nets]} {
    flow_error "[llength $nets] nets over [set ::fanout_load_limit] loads or [set ::fanout_slew_limit] ps of load slew"
  }
  puts "fanout: no net over $::fanout_load_limit loads or $::fanout_slew_limit ps of load slew"
}
