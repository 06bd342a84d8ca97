set chain_count 12

# temporary ties from the swap
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} { odb::dbNet_destroy $net }
}

# scan_out is tied low in the netlist: remove the tie and its buffers
proc remove_constant_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      flow_error "[$net getName] is driven by [$inst getName] ($master), not by a constant"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads [lmap other [$input getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
      if {![llength $loads] && ![llength [$input getBTerms]]} {
        remove_constant_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}
set port_nets {}
foreach direction {in out} {
  for {set index 0} {$index < $chain_count} {incr index} {
    set term [$block findBTerm scan_${direction}\[$index\]]
    if {$term eq "NULL"} { flow_error "no port scan_${direction}\[$index\]" }
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_${direction}\[$index\]]
      $term connect $net
    }
    if {[llength [$net getBTerms]] > 1} { flow_error "scan_${direction}\[$index\] shares its net with another port" }
    if {$direction eq "out"} { remove_constant_drivers $net }
    dict set port_nets $direction $index $net
    set box [$term getBBox]
    dict set port_places $direction $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set flops {core_clk {} egress_clk {}}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    flow_error "[$inst getName] is clocked from '$domain', neither core_clk nor egress_clk"
  }
  dict lappend flops $domain $inst
  dict set domain_of $inst $domain
  if {[string match *_sync/stage1* [$inst getName]]} { dict set synchronizers $inst 1 }
}
set core_flops [dict get $flops core_clk]
set egress_flops [dict get $flops egress_clk]
set total [expr {[llength $core_flops] + [llength $egress_flops]}]
set shortest [expr {$total / $chain_count}]
if {[llength $egress_flops] >= $shortest} {
  flow_error "[llength $egress_flops] egress flops fill a chain of their own, so the single mixed chain no longer fits"
}

# order along a hilbert curve over the core, so that each cut of the
# curve is a compact region and consecutive flops lie close together
set core [$block getCoreArea]
set order 10
set side [expr {1 << $order}]
proc hilbert_index {x y} {
  global side
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc curve_order {insts} {
  global core side
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {min($side - 1, max(0, ($x - [$core xMin]) * $side / [$core dx]))}]
    set row [expr {min($side - 1, max(0, ($y - [$core yMin]) * $side / [$core dy]))}]
    lappend keyed [list [hilbert_index $column $row] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}
proc mean_place {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# chain lengths differ by one at most. The mixed chain takes the egress
# flops and the cut of the core curve that lies nearest to them.
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend lengths [expr {$shortest + ($index < $total % $chain_count)}]
}
set core_flops [curve_order $core_flops]
set egress_flops [curve_order $egress_flops]
set best ""
if {[llength $egress_flops]} {
  set egress_place [mean_place $egress_flops]
  for {set mixed 0} {$mixed < $chain_count} {incr mixed} {
    set first [tcl::mathop::+ 0 {*}[lrange $lengths 0 [expr {$mixed - 1}]]]
    set size [expr {[lindex $lengths $mixed] - [llength $egress_flops]}]
    set place [mean_place [lrange $core_flops $first [expr {$first + $size - 1}]]]
    set gap [distance $place $egress_place]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set mixed_cut $mixed
    }
  }
}
set cuts {}
set first 0
for {set index 0} {$index < $chain_count} {incr index} {
  set size [lindex $lengths $index]
  if {$best ne "" && $index == $mixed_cut} { set size [expr {$size - [llength $egress_flops]}] }
  lappend cuts [lrange $core_flops $first [expr {$first + $size - 1}]]
  incr first $size
}

# mixed chain: egress part first, so that the lockup latch is clocked by
# the launching clock, then the core part from its end nearest the latch
if {$best ne ""} {
  set core_part [lindex $cuts $mixed_cut]
  set core_place [mean_place $core_part]
  if {[distance [centre [lindex $egress_flops 0]] $core_place] < [distance [centre [lindex $egress_flops end]] $core_place]} {
    set egress_flops [lreverse $egress_flops]
  }
  set joint [centre [lindex $egress_flops end]]
  if {[distance [centre [lindex $core_part end]] $joint] < [distance [centre [lindex $core_part 0]] $joint]} {
    set core_part [lreverse $core_part]
  }
  lset cuts $mixed_cut [concat $egress_flops [list lockup] $core_part]
}

# ports by position along the north edge, cuts by the position of their flops
set port_order {}
set cut_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  set x [expr {([lindex [dict get $port_places in $index] 0] + [lindex [dict get $port_places out $index] 0]) / 2.0}]
  lappend port_order [list $index $x]
  set members [lsearch -all -inline -not -exact [lindex $cuts $index] lockup]
  lappend cut_order [list $index [lindex [mean_place $members] 0]]
}
set port_order [lsort -real -index 1 $port_order]
set cut_order [lsort -real -index 1 $cut_order]
set chains {}
foreach port $port_order cut $cut_order {
  set members [lindex $cuts [lindex $cut 0]]
  set port_index [lindex $port 0]
  set entry [dict get $port_places in $port_index]
  set exit [dict get $port_places out $port_index]
  if {"lockup" ni $members && [distance [centre [lindex $members 0]] $entry] + [distance [centre [lindex $members end]] $exit] >
      [distance [centre [lindex $members end]] $entry] + [distance [centre [lindex $members 0]] $exit]} {
    set members [lreverse $members]
  }
  dict set chains $port_index $members
}

# no chain ends on the first stage of a synchronizer: move the nearest
# other flop to the end
dict for {index members} $chains {
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && ([lindex $members $last] eq "lockup" || [dict exists $synchronizers [lindex $members $last]])} {
    incr last -1
  }
  set flop [lindex $members $last]
  dict set chains $index [concat [lreplace $members $last $last] [list $flop]]
}

# stitching. Each SDFH has only QN, so the functional net on QN also
# feeds the next SI and every stage inverts. A buffer at each scan port
# keeps the ports off the flops.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set egress_clock [[$block findBTerm egress_clk] getNet]
set stitched 0
dict for {index members} $chains {
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [dict get $port_nets in $index]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[dict get $port_places in $index]
  $buffer setPlacementStatus PLACED
  set previous ""
  foreach member $members {
    if {$member eq "lockup"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup]
      set output [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $egress_clock
      [$latch findITerm Q] connect $output
      set next [lindex $members [expr {[lsearch -exact $members lockup] + 1}]]
      lassign [mean_place [list $previous $next]] x y
      $latch setLocation [expr {round($x)}] [expr {round($y)}]
      $latch setPlacementStatus PLACED
      set net $output
      continue
    }
    [$member findITerm SI] connect $net
    set output [$member findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_q_$stitched]
      $output connect $net
    }
    set previous $member
    incr stitched
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [dict get $port_nets out $index]
  $buffer setLocation {*}[lmap value [mean_place [list $previous]] { expr {round($value)} }]
  $buffer setPlacementStatus PLACED
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# chain table and rules
set mean [expr {double($total) / $chain_count}]
set errors {}
set seen {}
puts [format "%-6s %-30s %7s %9s  %-50s %s" chain domains length "wire um" first last]
dict for {index members} [lsort -integer -stride 2 -index 0 $chains] {
  set domains {}
  set length 0
  set wire 0
  set previous ""
  foreach member $members {
    if {$member eq "lockup"} {
      lappend domains lockup
      continue
    }
    dict set seen $member 1
    set domain [dict get $domain_of $member]
    if {[lindex $domains end] ne $domain} { lappend domains $domain }
    if {$previous ne ""} { incr wire [distance [centre $previous] [centre $member]] }
    set previous $member
    incr length
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  puts [format "%-6d %-30s %7d %9.0f  %-50s %s" $index [join $domains ,] $length [expr {$wire / double([$block getDbUnitsPerMicron])}] \
    [$first getName] [$last getName]]
  if {abs($length - $mean) > 0.1 * $mean} { lappend errors "chain $index has $length flops, more than 10% from the mean of $mean" }
  if {[dict exists $synchronizers $last]} { lappend errors "chain $index ends on [$last getName]" }
  if {[llength $domains] > 1 && $domains ne {egress_clk lockup core_clk}} {
    lappend errors "chain $index runs through $domains"
  }
}
if {[dict size $seen] != $total || $stitched != $total} {
  lappend errors "[dict size $seen] of $total scan flops are stitched"
}
set latched [llength [lmap members [dict values $chains] { expr {"lockup" in $members ? 1 : [continue]} }]]
if {$latched > 1} { lappend errors "$latched chains hold a lockup latch" }
foreach error $errors { puts "scan: $error" }
if {[llength $errors]} { flow_error "scan chains break [llength $errors] rules" }
puts "scan: $total flops in $chain_count chains, [llength [dict get $flops egress_clk]] of them on egress_clk"
