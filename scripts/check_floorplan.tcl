source flow/common.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "CHECK-FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK-FAIL: $message"
}
proc pass {message} { puts "check: $message" }
proc um {value} { return [expr {$value / double($::dbu)}] }

# utilization at the floorplan and the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set property [odb::dbDoubleProperty_find $block synth_cell_area]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
if {$property eq "NULL"} {
  fail "the database does not record the synthesized cell area"
} else {
  set utilization [expr {([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  if {abs($utilization - 0.50) > 0.005} {
    fail [format "utilization at the floorplan is %.2f%%, more than half a point from 50%%" [expr {100 * $utilization}]]
  } else {
    pass [format "utilization at the floorplan %.2f%%" [expr {100 * $utilization}]]
  }
}
foreach {name box wanted} [list die $die {0 0 257.904 173.340} core $core {2.16 2.16 255.744 171.180}] {
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set shown [lmap value $found { format %.3f [um $value] }]
  if {$found ne [lmap value $wanted { expr {round($value * $dbu)} }]} {
    fail "$name is ($shown) um, not the frozen ([lmap value $wanted { format %.3f $value }]) um"
  } else {
    pass "$name ($shown) um"
  }
}

# macro row: four tiles from west to east, key and sum mirrored, count upright
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
set row {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    fail "macro $name has no bank index"
    continue
  }
  if {[string match */u_key_sum_ram/* $name]} {
    set role key_sum
    set wanted MY
  } elseif {[string match */u_count_ram/* $name]} {
    set role count
    set wanted R0
  } else {
    fail "macro $name is neither a key and sum nor a count macro"
    continue
  }
  if {[$inst getOrient] ne $wanted} {
    fail "$name is [$inst getOrient], not $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {([$box xMin] - [$core xMin]) % 54 || ([$box yMin] - [$core yMin]) % 270} {
    fail "$name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lappend row [list [$box xMin] $bank $role $inst]
}
set row [lsort -integer -index 0 $row]
set expected {}
foreach bank {0 1 2 3} { lappend expected [list $bank key_sum] [list $bank count] }
if {[lmap entry $row { lrange $entry 1 2 }] ne $expected} {
  fail "macros from west to east are [lmap entry $row { lrange $entry 1 2 }], not $expected"
}
set bottoms [lsort -unique [lmap entry $row { [[lindex $entry 3] getBBox] yMin }]]
if {[llength $bottoms] != 1} {
  fail "macros are not in one row"
} else {
  set middle [expr {[um [lindex $bottoms 0]] + 42.0 - [um [$core yMin]] - $core_height / 2}]
  if {abs($middle) > 2.2} {
    fail [format "macro row is %.2f um off the middle of the core" $middle]
  }
}
for {set index 0} {$index + 1 < [llength $row]} {incr index} {
  set west [[lindex $row $index 3] getBBox]
  set east [[lindex $row [expr {$index + 1}] 3] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap < 0} {
    fail "[[lindex $row $index 3] getName] overlaps its neighbour"
  } elseif {$index % 2 == 0 && $gap < 14.0} {
    fail [format "channel of bank %s is %.3f um, under 14 um" [lindex $row $index 1] $gap]
  } elseif {$index % 2 == 0} {
    pass [format "channel of bank %s %.3f um" [lindex $row $index 1] $gap]
  }
}

# keep-outs: no row and no cell within a halo of a macro. Cells of a
# global placement are not legalized and still reach into the keep-outs,
# so with CHECK_PLACEMENT=global only the rows are judged.
set placement [expr {[info exists ::env(CHECK_PLACEMENT)] ? $::env(CHECK_PLACEMENT) : "legal"}]
if {$placement ni {global legal}} {
  fail "CHECK_PLACEMENT is '$placement', neither global nor legal"
}
set halo_property [odb::dbDoubleProperty_find $block macro_halo]
set halo [expr {$halo_property eq "NULL" ? 1.0 : [$halo_property getValue]}]
set reach [expr {round($halo * $dbu) - 1}]
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $reach}]
  set xhi [expr {[$box xMax] + $reach}]
  set ylo [expr {[$box yMin] - $reach}]
  set yhi [expr {[$box yMax] + $reach}]
  set rows {}
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMin] < $xhi && [$row_box xMax] > $xlo && [$row_box yMin] < $yhi && [$row_box yMax] > $ylo} {
      lappend rows [$row_object getName]
    }
  }
  if {[llength $rows]} {
    fail "[llength $rows] rows, such as [lindex $rows 0], reach into the keep-out of [$inst getName]"
  }
  if {$placement ne "legal"} continue
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $xhi && [$other_box xMax] > $xlo && [$other_box yMin] < $yhi && [$other_box yMax] > $ylo} {
      incr crowded
      if {$crowded <= 5} { fail "[$other getName] lies in the keep-out of [$inst getName]" }
    }
  }
}
if {$crowded > 5} { fail "$crowded cells in all lie in macro keep-outs" }
if {!$crowded && $placement eq "legal"} { pass [format "keep-outs of %.2f um clear" $halo] }
if {$placement eq "global"} { pass [format "keep-outs of %.2f um judged on the rows only, as the cells are not legalized" $halo] }

# pin sides
set sides {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set name [$term getName]
  switch -glob -- $name {
    in_* { set wanted west }
    out_* { set wanted east }
    default { set wanted north }
  }
  set box [$term getBBox]
  set side none
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[llength [$term getBPins]] == 0} { set side none }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not the $wanted edge"
  } else {
    dict incr sides $side
  }
}
pass "pins by edge: $sides"

# supplies
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail "[llength $open_pins] supply pins are open or on the wrong net, such as [join [lrange $open_pins 0 2] {, }]"
} else {
  pass "$supply_pins supply pins on VDD and VSS"
}

# routing layers: m2 to m7, and nothing above m7 in the platform
set routing [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "routing layers of the platform are $routing, not M1 to M7"
}
set stream [open $platform_dir/config.mk]
set settings [read $stream]
close $stream
if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*M2\s*$} $settings] || ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $settings]} {
  fail "the platform does not route signals on M2 to M7"
}
set stream [open flow/config.mk]
set flow_settings [read $stream]
close $stream
if {![regexp -line {^export PLATFORM_DIR\s*=\s*\$\(PROJECT_ROOT\)/build/platform/asap7_7lm\s*$} $flow_settings]} {
  fail "flow/config.mk does not synthesize on the seven-layer platform"
}
set stream [open $platform_dir/lef/asap7_tech_1x_201209.lef]
set tech_text [read $stream]
close $stream
if {[regexp -line {^LAYER\s+(M8|M9|V7|V8|V9|Pad)\s*$} $tech_text -> layer]} {
  fail "the platform's technology LEF still has $layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        fail "[$net getName] has a wire on [$layer getName]"
      }
    }
  }
}
pass "routing layers $routing"

# strap shares
foreach layer {M4 M5 M6 M7} {
  set share [strap_share $layer]
  if {$share > 0.20} {
    fail [format "straps take %.1f%% of the %s tracks, above 20%%" [expr {100 * $share}] $layer]
  } else {
    pass [format "straps take %.1f%% of the %s tracks" [expr {100 * $share}] $layer]
  }
}

# scan flops
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[string match SDF* $master]} {
    incr flops
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are no scan flops, such as [join [lrange $plain 0 2] {, }]"
} else {
  pass "$flops flops, every one a scan flop"
}

# scan chains, traced from each scan_out back through SI to its scan_in
set chain_count 12
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set term [$block findBTerm scan_out\[$index\]]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set members {}
  set visited {}
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "is open"
      break
    }
    set ports [lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? [$port getName] : [continue]} }]
    if {[llength $ports]} {
      if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_in\[$index\]"} { set broken "starts at [join $ports {, }]" }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set broken "has the undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited $inst]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set visited $inst 1
    switch -glob -- $master {
      SDFH* {
        lappend members $inst
        set net [[$inst findITerm SI] getNet]
      }
      DLL* - DHL* {
        lappend members $inst
        set net [[$inst findITerm D] getNet]
      }
      BUF* - HB* - INV* {
        set net [[$inst findITerm A] getNet]
      }
      default { set broken "passes through [$inst getName] ($master)" }
    }
  }
  if {$broken ne ""} {
    fail "scan chain $index $broken"
  } else {
    dict set chains $index [lreverse $members]
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
set on_chain {}
set mixed {}
set lengths {}
dict for {index members} $chains {
  set domains {}
  set length 0
  set previous ""
  foreach member $members {
    set master [[$member getMaster] getName]
    set domain [clock_root [$member findITerm CLK]]
    if {[string match SDFH* $master]} {
      dict incr on_chain $member
      incr length
      if {$domain ni {core_clk egress_clk}} {
        fail "[$member getName] on scan chain $index is clocked from '$domain'"
      }
      if {[llength $domains] && [lindex $domains end] ne $domain && [lindex $domains end] ne "latch"} {
        fail "scan chain $index changes from [lindex $domains end] to $domain at [$member getName] without a lockup latch"
      }
      if {[lindex $domains end] eq "latch" && [lindex $domains end-1] eq $domain} {
        fail "scan chain $index has a lockup latch inside $domain"
      }
      if {[lindex $domains end] ne $domain} { lappend domains $domain }
    } else {
      if {![string match DLL* $master] || $previous eq "" || $domain ne [clock_root [$previous findITerm CLK]]} {
        fail "lockup latch [$member getName] on scan chain $index is no DLL clocked by the flop ahead of it"
      }
      lappend domains latch
    }
    set previous $member
  }
  if {[llength $domains] > 1} { lappend mixed $index }
  lappend lengths $length
  set last [lindex $members end]
  if {$last eq "" || [string match *_sync/stage1* [$last getName]]} {
    fail "scan chain $index ends on [expr {$last eq "" ? "no flop" : [$last getName]}]"
  }
  pass "scan chain $index: $length flops, [join $domains { to }]"
}
if {[llength $mixed] > 1} {
  fail "scan chains $mixed each mix clock domains"
}
if {[llength $lengths] == $chain_count} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double($chain_count)}]
  foreach length $lengths index [dict keys $chains] {
    if {abs($length - $mean) > 0.1 * $mean} {
      fail [format "scan chain %d has %d flops, more than 10%% from the mean of %.1f" $index $length $mean]
    }
  }
}
set repeated [llength [lmap count [dict values $on_chain] { expr {$count > 1 ? 1 : [continue]} }]]
if {$repeated} { fail "$repeated scan flops lie on more than one chain" }
if {[dict size $on_chain] != $scan_total} {
  fail "[dict size $on_chain] of $scan_total scan flops lie on a complete chain"
} else {
  pass "every one of $scan_total scan flops lies on one of the $chain_count chains"
}

# constraints on the stitched netlist, read as the flow reads them
read_timing {slow SS}
if {[catch {read_constraints constraints/func.sdc; check_constraints} message]} {
  fail $message
} else {
  pass "constraints/func.sdc matches the netlist and leaves no endpoint unconstrained"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $database passes"
