source flow/common.tcl
source flow/spares.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
  puts "CHECK-FAIL: no database '$database'"
  exit 1
}

# spares that a metal-only ECO used, one line per pin (instance, pin, net)
set used_file [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
set used_lines {}
if {$used_file ne ""} {
  if {![file isfile $used_file] || [catch {
    set channel [open $used_file]
    set used_lines [split [read $channel] \n]
    close $channel
  } reason]} {
    puts "CHECK-FAIL: no readable list of used spares '$used_file'[expr {[file isfile $used_file] ? ": $reason" : ""}]"
    exit 1
  }
}

set started [clock milliseconds]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set item stage
set item_failures {}
proc fail {message} {
  lappend ::failures $message
  dict incr ::item_failures $::item
  puts "CHECK-FAIL: $message"
}
proc pass {message} { puts "check: $message" }

# one line for each item at the end, the summary if it had no failure
set summaries {}
proc summary {text} { dict set ::summaries $::item $text }
proc um {value} { return [expr {$value / double($::dbu)}] }
proc show {value} { return [format %.2f [um $value]] }

# the first few of a list, for a message
proc some {items} {
  set shown [join [lrange $items 0 2] {, }]
  return [expr {[llength $items] > 3 ? "$shown and [expr {[llength $items] - 3}] more" : $shown}]
}

# stage: a clock tree once clkbuf* buffers exist, a legal placement once
# every standard cell sits on a row and on the site grid
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_bottoms {}
foreach row [$block getRows] { dict set row_bottoms [[$row getBBox] yMin] 1 }
set tree_buffers 0
set off_grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ![dict exists $row_bottoms $y]} { lappend off_grid [$inst getName] }
}
set detected [expr {$tree_buffers ? "final" : ([llength $off_grid] ? "gpl" : "placed")}]
set evidence "$tree_buffers clkbuf* instances, [llength $off_grid] cells off the rows or the site grid"
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
  if {$stage ni {gpl placed final}} {
    fail "CHECK_STAGE is '$stage', not gpl, placed or final"
  } elseif {$stage ne $detected} {
    fail "CHECK_STAGE is $stage, but the database looks $detected ($evidence)"
  }
  pass "stage $stage, as CHECK_STAGE says ($evidence)"
} else {
  set stage $detected
  pass "stage $stage, found from the database ($evidence)"
}
set legal [expr {$stage in {placed final}}]
set tree [expr {$stage eq "final"}]
if {$tree && [llength $off_grid]} {
  fail "[llength $off_grid] cells lie off the rows or the site grid after the clock tree, such as [lindex $off_grid 0]"
}

# spare cells by cluster, from their names
set expected_cells {}
foreach {cell count} $spare_recipe { dict set expected_cells $cell $count }
set per_cluster [tcl::mathop::+ {*}[dict values $spare_recipe]]
set clusters {}
set label_of {}
set cell_of {}
set odd_names {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  # the clock tree stage's own buffers for far spare flip-flops are clock
  # cells, not cluster cells; item 5 judges them
  if {[string match spare_clock_buffer_* $name]} continue
  incr spare_count
  if {![regexp {^spare_([0-9]+_[0-9]+|w_[0-9]+|c[0-9]+_[0-9]+|e_[0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} $name -> label cell index]} {
    lappend odd_names $name
    continue
  }
  dict lappend clusters $label [list $cell $index $inst]
  dict set label_of $inst $label
  dict set cell_of $inst $cell
}

# 7. used spares, part one: the list. A TIELOx1 cannot be used, because
# its tie net still holds the cluster's unused gates.
set item 7
set used {}
set used_pins 0
set line_number 0
foreach line $used_lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set where "line $line_number of $used_file"
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name pin net_name]} {
    fail "$where is not '<instance> <pin> <net>': $line"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $label_of $inst]} {
    fail "$where names $name, which is not a cell of a spare cluster"
    continue
  }
  set cell [dict get $cell_of $inst]
  if {[string match TIELO* $cell]} {
    fail "$where names $name, which drives spare_[dict get $label_of $inst]_tie_low and cannot be used"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$where names the pin $pin, which $name ([[$inst getMaster] getName]) lacks"
    continue
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "$where names the supply pin $name/$pin"
    continue
  }
  if {[string match SDFH* $cell] && $pin in {CLK SE SI}} {
    fail "$where names $name/$pin, which keeps the rules of an unused flop (item 5) and is not listed"
    continue
  }
  # odb keeps bus brackets escaped, so the plain form is tried as well
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [$block findNet [regsub -all {([][])} $net_name {\\\1}]] }
  if {$net eq "NULL"} {
    fail "$where names the net $net_name, which does not exist"
    continue
  }
  if {[dict exists $used $inst $pin]} {
    fail "$where lists $name/$pin a second time"
    continue
  }
  dict set used $inst $pin $net
  incr used_pins
}
set used_note [expr {[dict size $used] ? ", the [dict size $used] used spares under item 7" : ""}]

# 1. clusters and cells by type
set item 1
if {[llength $odd_names]} {
  fail "[llength $odd_names] spare cells have no name of the form spare_<label>_<cell>_<index>: [some $odd_names]"
}
if {[dict size $clusters] != $spare_cluster_count} {
  fail "[dict size $clusters] spare clusters, not $spare_cluster_count"
}
# repair sizes the spare flops like any other flop, so only their family
# and threshold voltage are fixed
set resized {}
dict for {label members} $clusters {
  set found {}
  foreach member $members {
    lassign $member cell index inst
    dict lappend found $cell $index
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && [regexp "^SDFHx\\d+_ASAP7_75t_$spare_vt\$" $master]} {
      if {$master ne "${cell}_ASAP7_75t_$spare_vt"} { lappend resized "[$inst getName] ([regsub {_ASAP7.*} $master {}])" }
    } elseif {$master ne "${cell}_ASAP7_75t_$spare_vt"} {
      fail "[$inst getName] is a $master, not ${cell}_ASAP7_75t_$spare_vt"
    }
  }
  dict for {cell count} $expected_cells {
    set indices [expr {[dict exists $found $cell] ? [lsort -integer [dict get $found $cell]] : {}}]
    set wanted {}
    for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
    if {$indices ne $wanted} {
      fail "cluster $label has $cell [expr {[llength $indices] ? "with indices $indices" : "missing"}], not $count ($wanted)"
    }
  }
  foreach cell [dict keys $found] {
    if {![dict exists $expected_cells $cell]} { fail "cluster $label has cells of type $cell, which the recipe does not hold" }
  }
  if {[$block findNet spare_${label}_tie_low] eq "NULL"} { fail "cluster $label has no net spare_${label}_tie_low" }
}
foreach net [$block getNets] {
  if {[regexp {^spare_(.+)_tie_low$} [$net getName] -> label] && ![dict exists $clusters $label]} {
    fail "tie net [$net getName] belongs to no cluster"
  }
}

# cluster points as the flow plans them on this database
set plan {}
if {[catch {spare_plan $block} planned]} {
  fail "the cluster plan cannot be made on this database: $planned"
} else {
  foreach point $planned {
    lassign $point label x y
    dict set plan $label [list $x $y]
  }
  set missing [lmap label [dict keys $plan] { expr {[dict exists $clusters $label] ? [continue] : $label} }]
  set extra [lmap label [dict keys $clusters] { expr {[dict exists $plan $label] ? [continue] : $label} }]
  if {[llength $missing]} { fail "[llength $missing] planned clusters are missing: [some $missing]" }
  if {[llength $extra]} { fail "[llength $extra] clusters are not in the plan: [some $extra]" }
}

# 2. each cluster within spare_box of its point, and fixed once legalized
set item 2
lassign $spare_box box_width box_height
set boxes {}
set worst_width 0
set worst_height 0
set loose {}
dict for {label members} $clusters {
  set x1 ""
  foreach member $members {
    set inst [lindex $member 2]
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set status [$inst getPlacementStatus]
    if {$legal && $status ni {FIRM LOCKED} && ![string match SDFH* [lindex $member 0]]} {
      lappend loose "[$inst getName] ($status)"
    } elseif {$status eq "UNPLACED"} {
      lappend loose "[$inst getName] (UNPLACED)"
    }
  }
  dict set boxes $label [list $x1 $y1 $x2 $y2]
  set width [um [expr {$x2 - $x1}]]
  set height [um [expr {$y2 - $y1}]]
  set worst_width [expr {max($worst_width, $width)}]
  set worst_height [expr {max($worst_height, $height)}]
  if {$width > $box_width + 1e-6 || $height > $box_height + 1e-6} {
    fail [format "cluster %s spans %.2f x %.2f um, beyond %.1f x %.1f um" $label $width $height $box_width $box_height]
  }
  if {[dict exists $plan $label]} {
    lassign [dict get $plan $label] x y
    if {$x < $x1 - 2 * $site_width || $x > $x2 + 2 * $site_width || $y < $y1 || $y > $y2} {
      fail "cluster $label at ([show $x1] [show $y1]) to ([show $x2] [show $y2]) um does not hold its point ([show $x] [show $y]) um"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] spare cells are [expr {$legal ? "not fixed after legalization" : "unplaced"}]: [some $loose]"
}

set fixed [expr {$legal ? ", every gate fixed" : ""}]
summary [format "2 boxes: every cluster within %.2f x %.2f um, inside %.1f x %.1f um and at its planned point%s" \
  $worst_width $worst_height $box_width $box_height $fixed]

# flops and tie cells of each cluster
set flops {}
set ties {}
dict for {label members} $clusters {
  foreach member $members {
    lassign $member cell index inst
    if {[string match SDFH* $cell]} { dict set flops $label $inst }
    if {[string match TIELO* $cell]} { dict set ties $label $inst }
  }
}

# 3. every gate input on its own cluster's tie net, driven by its TIELO
set item 3
set tied_pins 0
dict for {label members} $clusters {
  set tie_net [$block findNet spare_${label}_tie_low]
  if {$tie_net eq "NULL"} continue
  set driver [$tie_net getFirstOutput]
  set drivers [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {![dict exists $ties $label] || [llength $drivers] != 1 || [$driver getInst] ne [dict get $ties $label]} {
    fail "spare_${label}_tie_low is driven by [some [lmap iterm $drivers { [$iterm getInst] getName }]], not by the cluster's TIELOx1"
  }
  foreach member $members {
    lassign $member cell index inst
    if {[string match TIE* $cell] || [string match SDFH* $cell] || [dict exists $used $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      incr tied_pins
      set net [$iterm getNet]
      if {$net ne $tie_net} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not spare_${label}_tie_low"
      }
    }
  }
}
summary "3 ties: $tied_pins gate inputs on their own cluster's tie net, each tie net driven by its TIELOx1$used_note"

# 4. gate outputs open, the tie nets load only their own cluster, dont_touch
set item 4
set open_outputs 0
dict for {label members} $clusters {
  foreach member $members {
    lassign $member cell index inst
    if {[string match SDFH* $cell] || [dict exists $used $inst]} continue
    if {![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match TIELO* $cell]} {
        if {$net eq "NULL" || [$net getName] ne "spare_${label}_tie_low"} {
          fail "$pin drives [expr {$net eq "NULL" ? "no net" : [$net getName]}], not spare_${label}_tie_low"
          continue
        }
        set strangers [lmap load [$net getITerms] {
          set owner [$load getInst]
          set mine [expr {[dict exists $label_of $owner] && [dict get $label_of $owner] eq $label}]
          expr {$owner eq $inst || $mine ? [continue] : "[$owner getName]/[[$load getMTerm] getName]"}
        }]
        set strangers [concat $strangers [lmap term [$net getBTerms] { $term getName }]]
        if {[llength $strangers]} { fail "spare_${label}_tie_low also reaches [some $strangers]" }
        if {![$net isDoNotTouch]} { fail "[$net getName] is not dont_touch" }
        continue
      }
      if {$net eq "NULL"} {
        incr open_outputs
        continue
      }
      set loads [lmap load [$net getITerms] { expr {[$load getInst] eq $inst ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"} }]
      set loads [concat $loads [lmap term [$net getBTerms] { $term getName }]]
      if {[llength $loads]} {
        fail "$pin drives [$net getName], which loads [some $loads]"
      } else {
        fail "$pin is on [$net getName], not open"
      }
    }
  }
}
summary "4 outputs: $open_outputs gate outputs open, each tie net loads only its cluster, gates and tie nets dont_touch$used_note"

# scan chains, traced from each scan_out back through SI, the lockup latch
# and the port buffers to scan_in
set item 5
set chain_of {}
set chain_neighbours {}
set chain_count 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} continue
  incr chain_count
  set net [$port getNet]
  set visited {}
  set members {}
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "is open"
      break
    }
    set inputs [lmap term [$net getBTerms] { expr {[$term getIoType] eq "INPUT" ? [$term getName] : [continue]} }]
    if {[llength $inputs]} {
      if {$inputs ne [list scan_in\[$index\]]} { set broken "starts at [join $inputs {, }]" }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set broken "has the undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    if {[dict exists $visited $inst]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set visited $inst 1
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      SDFH* {
        lappend members $inst
        set net [[$inst findITerm SI] getNet]
      }
      DLL* {
        lappend members latch
        set net [[$inst findITerm D] getNet]
      }
      BUF* - HB* - INV* { set net [[$inst findITerm A] getNet] }
      default { set broken "passes through [$inst getName] ($master)" }
    }
  }
  if {$broken ne ""} {
    fail "scan chain $index $broken"
    continue
  }
  set members [lreverse $members]
  for {set position 0} {$position < [llength $members]} {incr position} {
    set member [lindex $members $position]
    if {$member eq "latch"} continue
    dict set chain_of $member $index
    dict set chain_neighbours $member [list [lindex $members [expr {$position - 1}]] [lindex $members [expr {$position + 1}]]]
  }
}
if {!$chain_count} { fail "no scan_out port, so no scan chain to trace" }

# egress-clock strip: the middle 90% on each axis of the egress_clk
# registers, as the plan draws it
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  if {[clock_root [$inst findITerm CLK]] ne "egress_clk"} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set strip ""
if {[llength $xs] < 20} {
  fail "[llength $xs] egress_clk registers, too few to draw the strip"
} else {
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  set strip [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# whether a clock net reaches, through delay buffers only, a leaf buffer
# whose net clocks a design flip-flop
proc branch_feeds_register_leaf {net} {
  set pending [list $net]
  for {set count 0} {[llength $pending] && $count < 256} {incr count} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[string match skew_delay_* [$inst getName]]} {
        lappend pending [$output getNet]
      } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
        foreach load [[$output getNet] getITerms] {
          set owner [$load getInst]
          if {[string match {*DF*} [[$owner getMaster] getName]] && ![string match spare_* [$owner getName]]} { return 1 }
        }
      }
    }
  }
  return 0
}

# the buffers and gates from a clock pin up to its port
proc clock_drivers {iterm} {
  set drivers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list $drivers ""] }
    if {[llength [$net getBTerms]]} { return [list $drivers [[lindex [$net getBTerms] 0] getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $drivers ""] }
    set inst [$driver getInst]
    lappend drivers $inst
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return [list $drivers ""] }
  }
  return [list $drivers ""]
}

# the scan enable port behind a pin, through buffers only
proc enable_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# 5. spare flops: tie, enable, chain, clock
set egress_count 0
set on_port_net 0
set used_flops 0
set leaf_distance {}
set clock_of {}
set margins {}
dict for {label members} $clusters {
  if {![dict exists $flops $label]} continue
  set flop [dict get $flops $label]
  set name [$flop getName]
  set d_net [[$flop findITerm D] getNet]
  if {[dict exists $used $flop]} {
    incr used_flops
  } elseif {$d_net eq "NULL" || [$d_net getName] ne "spare_${label}_tie_low"} {
    fail "$name/D is on [expr {$d_net eq "NULL" ? "no net" : [$d_net getName]}], not spare_${label}_tie_low"
  }
  set se_net [[$flop findITerm SE] getNet]
  if {[enable_source [$flop findITerm SE]] ne "scan_en"} {
    fail "$name/SE is on [expr {$se_net eq "NULL" ? "no net" : [$se_net getName]}], which does not come from scan_en through buffers"
  } elseif {[$se_net getName] eq "scan_en"} {
    incr on_port_net
  }

  set clock_pin [$flop findITerm CLK]
  lassign [clock_drivers $clock_pin] drivers root
  dict set clock_of $label $root
  if {$root eq "egress_clk"} { incr egress_count }

  # the clock its area asks for, judged at the cluster's planned point
  lassign [dict get $boxes $label] x1 y1 x2 y2
  set point [expr {[dict exists $plan $label] ? [dict get $plan $label] : [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]}]
  if {$strip ne ""} {
    lassign $point x y
    lassign $strip sx1 sy1 sx2 sy2
    set margin [expr {min($x - $sx1, $sx2 - $x, $y - $sy1, $sy2 - $y)}]
    dict set margins $label $margin
    set wanted [expr {$margin >= 0 ? "egress_clk" : "core_clk"}]
    if {$root ne $wanted} {
      fail [format "%s is clocked from '%s', but its point lies %s the egress strip (%.2f um from its edge), so it wants %s" \
        $name $root [expr {$margin >= 0 ? "inside" : "outside"}] [um [expr {abs($margin)}]] $wanted]
    }
  }

  set net [$clock_pin getNet]
  if {!$tree} {
    if {$net eq "NULL" || [$net getName] ni {core_clk egress_clk} || ![llength [$net getBTerms]]} {
      fail "$name/CLK is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on its clock's root port net before the tree"
    }
  } else {
    set gates [lmap inst $drivers { expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
    set leaf_driver [expr {[llength $drivers] ? [[lindex $drivers 0] getName] : ""}]
    set others [lmap iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      set owner [$iterm getInst]
      expr {[string match {*DF*} [[$owner getMaster] getName]] && ![string match spare_* [$owner getName]] ? $owner : [continue]}
    }]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[string match spare_clock_buffer_* $leaf_driver]} {
      # a buffer of the spare's own beside a leaf buffer: the net above it
      # must feed, directly or through delay buffers, a leaf buffer that
      # clocks design flip-flops
      set branch [expr {[llength $drivers] > 1 ? [[[lindex $drivers 1] getFirstOutput] getNet] : ""}]
      if {$branch eq "" || ![branch_feeds_register_leaf $branch]} {
        fail "$name/CLK is on $net_name, whose own buffer $leaf_driver hangs on no net that also feeds a register leaf"
      }
    } else {
      if {![string match clkbuf_leaf_* $leaf_driver]} {
        fail "$name/CLK is on $net_name, driven by '$leaf_driver', not by a leaf buffer of the tree"
      }
      if {![llength $others]} {
        fail "$name/CLK is on $net_name, which clocks no design flip-flop"
      }
    }
    if {[llength $drivers]} {
      lassign [$flop getLocation] x y
      lassign [[lindex $drivers 0] getLocation] driver_x driver_y
      dict set leaf_distance $label [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    if {[llength $gates]} { fail "$name is clocked through the clock gate [some $gates]" }
  }

  if {![dict exists $chain_of $flop]} {
    fail "$name lies on no scan chain"
  } else {
    foreach neighbour [dict get $chain_neighbours $flop] {
      if {$neighbour eq "" || $neighbour eq "latch"} continue
      set neighbour_root [clock_root [$neighbour findITerm CLK]]
      if {$neighbour_root ne $root} {
        fail "$name ($root) sits on scan chain [dict get $chain_of $flop] beside [$neighbour getName] ($neighbour_root) without a lockup latch"
      }
    }
  }
}
set place "each on its clock's root port net"
if {$tree} {
  set farthest_leaf [expr {[dict size $leaf_distance] ? [show [tcl::mathfunc::max {*}[dict values $leaf_distance]]] : "-"}]
  set place "each on an ungated clkbuf leaf that also clocks design flip-flops or on a buffer of its own beside one, at most $farthest_leaf um from its buffer"
}
set used_flop_note [expr {$used_flops ? ", $used_flops used with D and QN under item 7" : ""}]
summary "5 flops: [expr {[dict size $flops] - $used_flops}] on their tie nets, on scan_en ($on_port_net on the port net itself), on scan chains of their own clock, $egress_count on egress_clk as the strip asks, $place$used_flop_note"

# 7. used spares, part two: each exactly on its listed nets. A used gate
# lists every signal pin, a used flop D and QN.
set item 7
dict for {inst pins} $used {
  set name [$inst getName]
  set flop [string match SDFH* [dict get $cell_of $inst]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ($flop && $pin in {CLK SE SI})} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {![dict exists $pins $pin]} {
      fail "$name/$pin is on $net_name, but $used_file does not list it"
    } elseif {$net ne [dict get $pins $pin]} {
      fail "$name/$pin is on $net_name, not on [[dict get $pins $pin] getName] as listed"
    }
  }
}
set used_labels [lsort -unique [lmap inst [dict keys $used] { dict get $label_of $inst }]]
summary "7 used: [dict size $used] spares[expr {[llength $used_labels] ? " of cluster [join $used_labels {, }]" : ""}] on exactly the $used_pins connections that $used_file lists"

set item 1
if {$egress_count != $spare_egress_clusters} {
  fail "$egress_count spare flops on egress_clk, not $spare_egress_clusters"
}
set sizes [expr {[llength $resized] ? ", flops resized by repair: [some $resized]" : ""}]
summary "1 counts: [dict size $clusters] clusters of $per_cluster cells in $spare_vt ($spare_count cells), $egress_count on egress_clk, names as planned$sizes"

# 6. coverage: every standard cell within spare_reach of a cluster box,
# from the cell's centre. Buckets of 10 um keep only the clusters that can
# be nearest to some point of the bucket.
set item 6
set reach [expr {round($spare_reach * $dbu)}]
set excluded {TAPCELL* FILLER* DECAP*}
set worst {}
set covered {}
dict for {label box} $boxes {
  dict set worst $label 0
  dict set covered $label 0
}
proc box_distance {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}
if {!$legal} {
  set skip_reason "6 coverage: NOT JUDGED on a global placement, because its cells are not legalized and some still lie over the macros"
} elseif {![dict size $boxes]} {
  fail "no cluster, so no cell is covered"
} else {
  set bucket [expr {10 * $dbu}]
  set candidates {}
  set far {}
  set skipped {}
  set judged 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set kind ""
    foreach pattern $excluded {
      if {[string match $pattern $master_name]} { set kind $pattern }
    }
    if {$kind ne ""} {
      dict incr skipped $kind
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {($x - [$core xMin]) / $bucket}],[expr {($y - [$core yMin]) / $bucket}]
    if {![dict exists $candidates $key]} {
      lassign [split $key ,] column row
      set bx1 [expr {[$core xMin] + $column * $bucket}]
      set by1 [expr {[$core yMin] + $row * $bucket}]
      set bx2 [expr {$bx1 + $bucket}]
      set by2 [expr {$by1 + $bucket}]
      set bound ""
      set nearest {}
      dict for {label cluster} $boxes {
        lassign $cluster cx1 cy1 cx2 cy2
        set low [expr {max(0, $cx1 - $bx2, $bx1 - $cx2) + max(0, $cy1 - $by2, $by1 - $cy2)}]
        set high [expr {max(0, $cx1 - $bx1, $bx2 - $cx2) + max(0, $cy1 - $by1, $by2 - $cy2)}]
        if {$bound eq "" || $high < $bound} { set bound $high }
        lappend nearest [list $low $label $cluster]
      }
      dict set candidates $key [lmap entry $nearest { expr {[lindex $entry 0] <= $bound ? [lrange $entry 1 2] : [continue]} }]
    }
    set best ""
    foreach entry [dict get $candidates $key] {
      lassign $entry label cluster
      set distance [box_distance $cluster $x $y]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_label $label
      }
    }
    incr judged
    dict incr covered $best_label
    if {$best > [dict get $worst $best_label]} { dict set worst $best_label $best }
    if {$best > $reach} { lappend far [format "%s at (%.2f %.2f) um, %.2f um from %s" [$inst getName] [um $x] [um $y] [um $best] $best_label] }
  }
  if {[llength $far]} {
    fail "[llength $far] cells lie beyond $spare_reach um of every cluster, such as [some $far]"
  }
  set farthest [tcl::mathfunc::max {*}[dict values $worst]]
  summary [format "6 coverage: %d cells within %.1f um of a cluster box, the farthest %.2f um (not counted: %s)" \
    $judged $spare_reach [um $farthest] [join [lmap {kind count} $skipped { list $kind $count }] {, }]]
}

# cluster table
puts [format "%-7s %17s %10s %9s %9s %7s %10s" cluster "location um" clock "strip um" "leaf um" cells "worst um"]
foreach label [lsort -dictionary [dict keys $boxes]] {
  lassign [dict get $boxes $label] x1 y1 x2 y2
  set clock -
  set margin -
  set leaf -
  set cells -
  set worst_text "not judged"
  if {[dict exists $clock_of $label]} { set clock [dict get $clock_of $label] }
  if {[dict exists $margins $label]} { set margin [show [dict get $margins $label]] }
  if {[dict exists $leaf_distance $label]} { set leaf [show [dict get $leaf_distance $label]] }
  if {$legal} {
    set cells [dict get $covered $label]
    set worst_text [show [dict get $worst $label]]
  }
  puts [format "%-7s %8.2f %8.2f %10s %9s %9s %7s %10s" $label [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]] $clock $margin $leaf $cells $worst_text]
}
if {$strip ne ""} {
  puts "egress strip ([join [lmap value $strip { show $value }]]) um. Strip is the planned point's distance inside the strip (negative outside), leaf the flop's distance from the buffer that drives its clock, worst the farthest cell that the cluster covers."
}

# summary by item
foreach item [expr {$used_file ne "" ? {1 2 3 4 5 6 7} : {1 2 3 4 5 6}}] {
  if {$item == 6 && !$legal} {
    puts "CHECK-SKIP: $skip_reason"
  } elseif {$item in {2 3 4 5} && ![dict size $clusters]} {
    fail "item $item not judged, since the database holds no spare cluster"
  } elseif {[dict exists $item_failures $item]} {
    puts "CHECK-FAIL: item $item: [dict get $item_failures $item] failures, listed above"
  } elseif {[dict exists $summaries $item]} {
    puts "check: [dict get $summaries $item]"
  } else {
    fail "item $item was not judged"
  }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {[llength $failures]} {
  puts "check_spares: [llength $failures] failures in $database ($stage, $seconds s)"
  exit 1
}
set with_list [expr {$used_file ne "" ? " with the used spares of $used_file" : ""}]
puts "check_spares: $database passes at stage $stage[expr {$legal ? "" : ", coverage not judged"}]$with_list ($seconds s)"
