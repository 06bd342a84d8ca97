source flow/common.tcl

set database $flow_dir/final.odb
if {![file isfile $database]} { flow_error "no database $database" }
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set shapes {}
proc add_shape {kind box} {
  global shapes micron
  lappend shapes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

add_shape die [$block getDieArea]
add_shape core [$block getCoreArea]

# clock trees, walked from each port along the nets that the flow typed as
# clock, through buffers and clock gates alike
set clock_of {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_of $net {} }
}
set tree_cells {}
set parent {}
set sinks {}
set total {}
foreach clock {core_clk egress_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { flow_error "no net on the port $clock" }
  set root [$port getNet]
  set pending [list $root]
  set order {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $sinks $net]} continue
    dict set clock_of $net $clock
    dict set sinks $net 0
    lappend order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set passes 0
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} continue
        set passes 1
        dict set tree_cells $inst $clock
        dict set parent $next $net
        lappend pending $next
      }
      if {!$passes} { dict incr sinks $net }
    }
  }
  foreach net [lreverse $order] {
    if {[dict exists $parent $net]} { dict incr sinks [dict get $parent $net] [dict get $sinks $net] }
  }
  set cells [llength [lmap {inst owner} $tree_cells { expr {$owner eq $clock ? 1 : [continue]} }]]
  if {!$cells} { flow_error "no buffer or clock gate found on the tree of $clock" }
  puts "draw_route: $clock tree of $cells cells and [dict get $sinks $root] sinks"
  dict set total $clock [dict get $sinks $root]
}
set stray [lmap {net clock} $clock_of { expr {$clock eq "" ? [$net getName] : [continue]} }]
if {[llength $stray]} { flow_error "[llength $stray] clock nets reached from neither port, such as [lindex $stray 0]" }

# cells by unit, with the macros and the clock cells above them
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  switch -glob -- [$inst getName] {
    u_ingress/* { set kind ingress }
    g_bank*/u_queue/* { set kind bank_queue }
    g_bank*/u_pipe/* { set kind bank_pipe }
    u_egress/u_out_stage/* { set kind egress_clock }
    u_egress/* { set kind egress }
    default { set kind other }
  }
  if {[$master getType] eq "CORE_WELLTAP"} { set kind tap }
  add_shape $kind [$inst getBBox]
}
if {[llength $macros] != 8} { flow_error "found [llength $macros] macros, not 8" }
foreach inst $macros { add_shape macro [$inst getBBox] }
foreach inst $macros { add_shape macro_frame [$inst getBBox] }

# routed wires of the nets that drive tree cells, heavier for the trunk,
# the nets that carry an eighth or more of a clock's sinks. The leaf nets
# are left out because at this scale they hide every cell beneath them.
set drivers {}
foreach inst [dict keys $tree_cells] {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { dict set drivers [$output getNet] $inst }
  }
}
set nodes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {net clock} $clock_of {
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $tree_cells [$iterm getInst]]} { set feeds_tree 1 }
  }
  if {!$feeds_tree} continue
  if {8 * [dict get $sinks $net] >= [dict get $total $clock]} {
    set kind ${clock}_trunk
    if {[dict exists $drivers $net]} { dict set nodes [dict get $drivers $net] 1 }
  } else {
    set kind ${clock}_wire
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { flow_error "clock net [$net getName] has no routing" }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} { add_shape $kind $shape }
    }
  }
}
dict for {inst clock} $tree_cells {
  add_shape [expr {[dict exists $nodes $inst] ? "${clock}_node" : "${clock}_cell"}] [$inst getBBox]
}

# spare clusters, each framed by the box of its cells. A cluster with a
# spare in use, a gate that drives a net or a flop off its tie net, gets a
# frame of its own colour.
set clusters {}
set used_clusters {}
foreach inst [$block getInsts] {
  if {[string match spare_clock_buffer_* [$inst getName]]} continue
  if {![regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [$inst getName] -> label]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {($pin ne "QN" && [$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]]) ||
        ($pin eq "D" && ![string match spare_*_tie_low [$net getName]])} {
      if {$label ni $used_clusters} { lappend used_clusters $label }
    }
  }
  set box [$inst getBBox]
  if {[dict exists $clusters $label]} {
    lassign [dict get $clusters $label] x0 y0 x1 y1
    dict set clusters $label [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $clusters]} { flow_error "no spare cluster in $database" }
dict for {label corners} $clusters {
  lassign $corners x0 y0 x1 y1
  set kind [expr {$label in $used_clusters ? "spare_used_frame" : "spare_frame"}]
  lappend shapes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x0 / $micron}] [expr {$y0 / $micron}] \
    [expr {$x1 / $micron}] [expr {$y1 / $micron}]]
}
puts "draw_route: [dict size $clusters] spare clusters framed, [llength $used_clusters] with spares in use ($used_clusters)"

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] { add_shape pin [$pin getBBox] }
}

set list $flow_dir/route.shapes.txt
set stream [open $list w]
puts $stream [join $shapes \n]
close $stream
puts "draw_route: [llength $shapes] shapes in $list"
