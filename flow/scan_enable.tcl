# The scan enable's own tree, sourced by flow/place.tcl when
# SCAN_ENABLE_TREE is set. The pins are split in two at the median of the
# longer side of their box, down to groups of at most se_leaf_pins, and each
# group gets a buffer at its centre. Above the leaves a buffer drives four
# children, and near the root, where the wires are longest, two. The enable
# is static in every mode that sign-off times, so the tree is built for
# transition alone.

set se_leaf_pins 40
set se_transition_target 150.0
set se_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set se_root_levels 3

proc se_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the pins behind the port's buffer, through any buffers between
proc se_collect {net sinks_var buffers_var nets_var} {
  upvar $sinks_var sinks $buffers_var buffers $nets_var nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          se_collect [$out getNet] sinks buffers nets
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}

# {iterm x y} items split at the median of the longer side, depth levels
# down; returns the groups in order, so that siblings stay next to each other
proc se_split {items depth} {
  if {$depth == 0 || [llength $items] < 2} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [se_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
            [se_split [lrange $sorted $half end] [expr {$depth - 1}]]]
}

proc se_buffer {block master name items} {
  global se_count
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_z]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr se_count
  return [list [$inst findITerm A] $x $y]
}

proc build_scan_enable_tree {} {
  global se_leaf_pins se_transition_target se_sizes se_root_levels se_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffers [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
    flow_error "scan_en should reach one port buffer, it reaches [llength $port_buffers] pins"
  }
  set port_buffer [lindex $port_buffers 0]
  set root_net [[$port_buffer findITerm Y] getNet]

  set sinks {}
  set buffers {}
  set inner_nets {}
  se_collect $root_net sinks buffers inner_nets
  foreach inst $buffers { odb::dbInst_destroy $inst }
  set items [lmap iterm $sinks { list $iterm {*}[se_center $iterm] }]
  set count [llength $items]
  if {$count < $se_leaf_pins} { flow_error "scan_en reaches only $count pins" }

  # levels of the split
  set depth 0
  while {$count > $se_leaf_pins * (1 << $depth)} { incr depth }
  set master [$db findMaster [lindex $se_sizes 0]_ASAP7_75t_L]
  set se_count 0

  # leaves, then a level of buffers every two split levels, then every level
  set level_depths {}
  for {set d $depth} {$d > $se_root_levels} {incr d -2} { lappend level_depths $d }
  for {set d [expr {min($se_root_levels, [lindex $level_depths end] - 1)}]} {$d >= 0} {incr d -1} { lappend level_depths $d }
  set nodes [lmap group [se_split $items $depth] { se_buffer $block $master se_leaf_$se_count $group }]
  set leaves [llength $nodes]
  set previous $depth
  foreach d [lrange $level_depths 1 end] {
    set fanout [expr {1 << ($previous - $d)}]
    set next {}
    for {set first 0} {$first < [llength $nodes]} {incr first $fanout} {
      lappend next [se_buffer $block $master se_tree_$se_count [lrange $nodes $first [expr {$first + $fanout - 1}]]]
    }
    set nodes $next
    set previous $d
  }
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm connect $root_net
  }
  # the nets of the removed buffers are empty now
  foreach net $inner_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { flow_error "[$net getName] still has pins" }
    odb::dbNet_destroy $net
  }
  puts "scan enable: $count pins, [llength $buffers] earlier buffers removed, $se_count buffers in [llength $level_depths] levels ($leaves leaves of at most $se_leaf_pins pins)"
}

# each buffer of the tree sized up until every load's transition is within
# the target at the slow corner
proc size_scan_enable_tree {} {
  global se_transition_target se_sizes
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set round 1} {$round <= [llength $se_sizes]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set worst 0.0
    foreach inst [$block getInsts] {
      if {![string match se_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $se_transition_target} continue
      regexp {^(\w+?)_ASAP7} [[$inst getMaster] getName] -> size
      set index [lsearch $se_sizes $size]
      if {$index < 0 || $index == [llength $se_sizes] - 1} continue
      $inst swapMaster [$db findMaster [lindex $se_sizes [expr {$index + 1}]]_ASAP7_75t_L]
      incr resized
    }
    puts [format "scan enable: sizing round %d, worst load transition %.1f ps, %d buffers sized up" $round $worst $resized]
    if {$resized == 0} break
  }
  if {$worst > $se_transition_target} {
    puts [format "FLOW-WARNING: scan enable transition %.1f ps is over the target of %.1f ps" $worst $se_transition_target]
  }
}
