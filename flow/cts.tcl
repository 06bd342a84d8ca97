source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db $flow_dir/4_place.odb
set block [ord::get_db_block]

read_timing {slow SS fast FF}
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# sram clock pins off the tree while it is built. The tree builder gives
# macros a tree of their own and clocks them well ahead of the registers,
# so each sram is hung on a register leaf next to its pins afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# spare flip-flops off the roots too, so that they add no leaf of their
# own. Each joins a register leaf of its clock afterwards.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  dict set spare_clocks $inst [clock_root $pin]
  $pin disconnect
}

# registers on the clock roots, before the tree: the leaves that reach
# them later are free of clock gates
set ungated {}
foreach clock {core_clk egress_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict set ungated [[$iterm getInst] getName] $clock
    }
  }
}

# clock gates in slvt at four times the drive, since every gated branch
# carries one in series
foreach inst [$block getInsts] {
  if {[string match ICGx2_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}

# trees of slvt buffers from the north pins. Leaf clusters of 24 registers
# within 25 um keep the spread on each leaf small (a 50 um cluster spread
# its registers over 60 ps). The clock gates are clustered within 25 um
# too, because a leaf buffer driving four gates up to 168 um apart took
# 104 ps.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 25 \
  -dont_use_dummy_load

# the tree builder balances gated and free branches by chains of large
# buffers near the root, which sets every register late. Those chains go,
# and the branches are balanced at their leaves below.
set chains [lmap inst [$block getInsts] { expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]} }]
puts "tree builder delay buffers removed: [llength $chains]"
if {[llength $chains]} {
  remove_buffers {*}$chains
}

# a strong buffer at each clock pin. The port's driver would otherwise
# charge the wire to the roots of the gate tree and the register tree.
foreach clock {core_clk egress_clk} {
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[[$block getCoreArea] yMax] / 1000.0 - 2.0}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net $clock -location [list $x $y] \
    -buffer_name clock_input_$clock -net_name ${clock}_input
}

# trunk at double spacing on M4 to M7: the port nets and the first two
# levels of each tree. The kit's width tables allow no double width (M4
# and M5 take 0.024 or 0.120 um, M6 and M7 0.032 or 0.160 um), and wires of
# 0.048 um on M4 and M5 left 54 shapes that break the rectangle-only rule.
set tech [ord::get_db_tech]
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -spacing $spacings
foreach net [$block getNets] {
  if {[regexp {^(core_clk|egress_clk|(core|egress)_clk_input|clknet_[01]_(\d+_)*(core|egress)_clk(_regs)?)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "clock trunk: [$net getName]"
  }
}

# leaves whose far register lies over 35 um from the buffer are split in
# two along their longer side. Port registers in a line along an edge made
# leaves up to 100 um long, and the far pins of one saw 60.5 ps of clock
# slew at TT after extraction.
proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# the second level of each register tree is split the same way where its
# far load lies over 60 um from its buffer: a copy of the buffer on the
# same input drives the far half. One such net of 2.0 reached leaves 80 um
# east of its buffer, whose inputs read up to 428 ps of slew after
# extraction, and those leaves, the latest of the tree, set the target of
# the skew rounds.
set branch_split 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_2_[0-9_]+_(core|egress)_clk_regs$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] < 4} continue
  lassign [$inst getLocation] x y
  set far 0
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    lappend xs $load_x
    lappend ys $load_y
  }
  if {$far <= 60000} continue
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set clone_net [odb::dbNet_create $block [[$output getNet] getName]_split]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach iterm [lrange $sorted $half end] {
    $iterm disconnect
    $iterm connect $clone_net
  }
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far_half [lrange $sorted $half end]
  $inst setLocation {*}[load_centre $near]
  $clone setLocation {*}[load_centre $far_half]
  $clone setPlacementStatus PLACED
  puts [format "branch split: %s, far load %.1f um, %d and %d loads" [$inst getName] [expr {$far / 1000.0}] [llength $near] [llength $far_half]]
  incr branch_split
}
puts "long clock branches split: $branch_split"

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] < 2} continue
  lassign [$inst getLocation] x y
  set far 0
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    lappend xs $load_x
    lappend ys $load_y
  }
  if {$far <= 35000} continue

  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set clone_net [odb::dbNet_create $block [[$output getNet] getName]_split]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach iterm [lrange $sorted $half end] {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $inst setLocation {*}[load_centre [lrange $sorted 0 [expr {$half - 1}]]]
  $clone setLocation {*}[load_centre [lrange $sorted $half end]]
  $clone setPlacementStatus PLACED
  incr split
}
puts "long clock leaves split: $split"

# leaves of each clock that reach a register which sat on its root
set ungated_leaves {core_clk {} egress_clk {}}
foreach leaf [$block getNets] {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  foreach load [$leaf getITerms] {
    set load_name [[$load getInst] getName]
    if {[dict exists $ungated $load_name]} {
      dict lappend ungated_leaves [dict get $ungated $load_name] $leaf
      break
    }
  }
}
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# each sram gets a buffer of its own next to its clock pin, fed from the
# net that feeds the nearest ungated core leaf buffer, so that it sees the
# same number of stages as the registers. Its pin (25 fF) on a leaf net
# would slow that leaf.
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set count 0
foreach {inst net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf [nearest_leaf [dict get $ungated_leaves core_clk] $pin_x $pin_y]
  if {$leaf eq ""} { flow_error "no ungated core leaf for [$inst getName]" }
  set best [[$leaf getFirstOutput] getInst]
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$count]
  set buffer_net [odb::dbNet_create $block sram_clock_$count]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s, beside %s" [$inst getName] [$parent getName] [$best getName]]
  incr count
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# skew: delay buffers ahead of the branches whose registers are clocked
# early. The tree builder balances the gated branches only coarsely. Each
# round measures the leaves at the slow corner and delays, by one buffer,
# a whole clock gate where all its leaves are early, else each early leaf.
proc clock_input {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} { return $pin }
  }
  flow_error "no clock input on [get_full_name $cell]"
}

proc gate_above {cell} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [clock_input $cell]] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
  }
}

proc delay_pins {owner pins gap} {
  global delay_master delay_step inserted chains

  # pins more than 20 um apart get a chain each. One small buffer that
  # drove two registers 99 um apart gave 100 ps of clock slew at TT.
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= 20000} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $x $y [list $x $y $pin]]
    } else {
      lset groups $found 2 [concat [lindex $groups $found 2] [list $x $y $pin]]
    }
  }

  foreach group $groups {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach {x y pin} [lindex $group 2] {
      lappend members $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $members] / 1000.0}] [expr {$sum_y / [llength $members] / 1000.0}]]
    set chain {}
    for {set step 0} {$step < max(1, int($gap / $delay_step))} {incr step} {
      insert_buffer -buffer_cell $delay_master -load_pins $members -location $location \
        -buffer_name skew_delay_$inserted -net_name skew_delay_net_$inserted
      # the new buffer drives the pins now, and the next one goes ahead of it
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $members 0]] -filter "direction == output"]
      set members [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      lappend chain [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      incr inserted
    }
    dict lappend chains $owner $chain
  }
}

# a delay buffer leaves its chain: its loads move to its input net
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the rounds read the leaves on global routes, made anew for each round.
# On placement estimates the long second-level nets of the register tree
# read far later than they routed (215 ps of wire on one of 114 um), so
# every other leaf was delayed to match them, and all 926 core leaves ended
# with delay buffers above them.
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set delay_master BUFx2_ASAP7_75t_SL
set delay_step 22.0
set inserted 0
set delayed {}
set chains {}
set removed 0
for {set round 1} {$round <= 6} {incr round} {
  set before $inserted
  set removed_before $removed
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set measured {}
  foreach clock {core_clk egress_clk} {
    set leaves {}
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set register_pins [get_full_name $pin] 1
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} continue
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
    }
    set latest_leaf {}
    set gates {}
    dict for {leaf arrivals} $leaves {
      set latest [tcl::mathfunc::max {*}$arrivals]
      dict set latest_leaf $leaf $latest
      set gate [expr {[string match ICG* [get_property [get_cells $leaf] ref_name]] ? $leaf : [gate_above [get_cells $leaf]]}]
      if {$gate ne "" && $gate ne $leaf} { dict lappend gates $gate $leaf }
    }
    set order [lsort -real -stride 2 -index 1 $latest_leaf]
    set earliest [lindex $order 1]
    set latest [lindex $order end]
    puts [format "skew round %d %s: leaves end between %.1f (%s) and %.1f ps (%s), %d leaves" $round $clock \
      $earliest [lindex $order 0] $latest [lindex $order end-1] [dict size $latest_leaf]]

    # the target is the latest leaf without a delay of its own. A delayed
    # leaf that became the latest only because the delay buffers unloaded
    # its net would otherwise raise every other leaf in the next round.
    # A delay buffer that drives registers itself, where a chain went on
    # some sinks of a leaf, counts as delayed. Counted as a free leaf, it
    # set the target of the second round at 395.2 ps where the latest free
    # leaf read 379.1 ps, and the rounds kept every leaf that late.
    set free {}
    dict for {leaf leaf_latest} $latest_leaf {
      if {[string match *skew_delay_* $leaf]} continue
      set gate [expr {[string match ICG* [get_property [get_cells $leaf] ref_name]] ? $leaf : [gate_above [get_cells $leaf]]}]
      if {![dict exists $delayed $leaf] && ($gate eq "" || ![dict exists $delayed $gate])} { lappend free $leaf_latest }
    }
    if {[llength $free]} {
      set latest [tcl::mathfunc::max {*}$free]
      puts [format "skew round %d %s: target %.1f ps, the latest of %d leaves without delay" $round $clock $latest [llength $free]]
    }
    dict set measured $clock [list $leaves $register_pins $latest_leaf $gates $latest]
  }

  # the resizer legalizes each new buffer while the parasitics come from
  # global routes, and the legalizer stopped there on a floating point
  # exception, so the edits run with placement parasitics in place
  estimate_parasitics -placement
  foreach clock {core_clk egress_clk} {
    lassign [dict get $measured $clock] leaves register_pins latest_leaf gates latest

    # a leaf or gate that the delay has taken past the target, because the
    # target fell once the chains unloaded the nets, gives buffers back.
    # Gates go first, and the leaves below a gate that gave some wait a round.
    set trimmed {}
    set removed_here $removed
    foreach pass {gate leaf} {
      dict for {owner owner_chains} $chains {
        if {$pass eq "gate" && [dict exists $gates $owner]} {
          set owner_latest [tcl::mathfunc::max {*}[lmap leaf [dict get $gates $owner] { dict get $latest_leaf $leaf }]]
        } elseif {$pass eq "leaf" && ![dict exists $gates $owner]} {
          set gate [gate_above [get_cells $owner]]
          if {$gate ne "" && [dict exists $trimmed $gate]} continue
          # where a chain went on some sinks of a leaf, the registers hang
          # on the chain's first buffer, and its arrival counts for the
          # leaf. Left out, such a chain stayed 16 ps over the target.
          set arrivals {}
          if {[dict exists $latest_leaf $owner]} { lappend arrivals [dict get $latest_leaf $owner] }
          foreach chain $owner_chains {
            if {![llength $chain]} continue
            set head [[lindex $chain 0] getName]
            if {[dict exists $latest_leaf $head]} { lappend arrivals [dict get $latest_leaf $head] }
          }
          if {![llength $arrivals]} continue
          set owner_latest [tcl::mathfunc::max {*}$arrivals]
        } else {
          continue
        }
        set excess [expr {int(($owner_latest - $latest) / 16.0)}]
        if {$owner_latest < $latest + 12.5 || $excess < 1} continue
        set kept {}
        foreach chain $owner_chains {
          set count [expr {min($excess, [llength $chain])}]
          if {$count > 0} {
            foreach inst [lrange $chain end-[expr {$count - 1}] end] {
              bypass $inst
              incr removed
            }
          }
          lappend kept [lrange $chain 0 end-$count]
        }
        dict set chains $owner $kept
        dict set trimmed $owner 1
      }
    }
    # the buffers taken out by odb leave the estimate stale, and the next
    # insert_buffer stops on it (EST-0104)
    if {$removed > $removed_here} {
      estimate_parasitics -placement
    }
    set done {}
    dict for {gate members} $gates {
      set gate_latest [tcl::mathfunc::max {*}[lmap leaf $members { dict get $latest_leaf $leaf }]]
      if {$gate_latest < $latest - 25.0} {
        delay_pins $gate [clock_input [get_cells $gate]] [expr {$latest - $gate_latest}]
        foreach leaf $members { dict set done $leaf 1 }
        dict set delayed $gate 1
      }
    }
    dict for {leaf leaf_latest} $latest_leaf {
      if {[dict exists $done $leaf] || $leaf_latest >= $latest - 25.0} continue
      # a leaf driver that also feeds other clock cells keeps them on time,
      # and only its own registers get the delay
      set output [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] == [llength [dict get $leaves $leaf]]} {
        delay_pins $leaf [clock_input [get_cells $leaf]] [expr {$latest - $leaf_latest}]
      } else {
        set sinks [lmap pin $loads { expr {[dict exists $register_pins [get_full_name $pin]] ? $pin : [continue]} }]
        delay_pins $leaf $sinks [expr {$latest - $leaf_latest}]
      }
      dict set delayed $leaf 1
    }
  }
  if {$inserted == $before && $removed == $removed_before} break
}
puts "skew: $inserted delay buffers inserted, $removed taken out again"

# spare flip-flops on the ungated leaf with the nearest register, once the
# skew rounds are done. Only leaf buffers count: a spare on a higher level
# of the tree had a branch of its own, which the rounds delayed by a chain
# of buffers. Joined before the rounds, two spares 22 and 30 um from a leaf
# set it 100 ps late on the estimate, and the rounds delayed every other
# leaf toward it.
#
# A spare within 15 um of that register joins the leaf net. A farther one
# gets a buffer of its own beside the leaf's buffer, on the same input
# net, so that the long wire hangs on a net of its own at the leaf's depth
# and the leaf's registers keep their clock. Joined to the leaf net, seven
# spares in the west band spread one leaf over 131.6 um, and after
# extraction the spares were clocked up to 391.5 ps at SS and that leaf's
# registers at 368.1 ps.
set spare_reach 15000
set spare_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set spare_count 0
foreach {inst clock} $spare_clocks {
  lassign [$inst getLocation] x y
  set leaf ""
  set best_distance 1e12
  foreach candidate [dict get $ungated_leaves $clock] {
    if {![string match clkbuf_leaf_* [[[$candidate getFirstOutput] getInst] getName]]} continue
    foreach load [$candidate getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set leaf $candidate
        set best_distance $distance
      }
    }
  }
  if {$leaf eq ""} { flow_error "no ungated $clock leaf for [$inst getName]" }
  if {$best_distance <= $spare_reach} {
    [$inst findITerm CLK] connect $leaf
    puts [format "spare clock: %s on %s, %.1f um from its nearest register" [$inst getName] [$leaf getName] [expr {$best_distance / 1000.0}]]
    continue
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  # the buffer and its long wire take about one delay buffer longer than
  # the leaf's buffer and its wire (38.6 and 14.1 against 28.7 ps for a
  # spare 68 um away), so it hangs above the last delay buffer of the
  # leaf's chain where there is one
  set above [$parent getFirstOutput]
  if {$above ne "NULL" && [string match skew_delay_* [[$above getInst] getName]]} {
    set parent [[[$above getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $spare_buffer spare_clock_buffer_$spare_count]
  set buffer_net [odb::dbNet_create $block spare_clock_$spare_count]
  if {$buffer eq "NULL" || $buffer_net eq "NULL"} { flow_error "spare clock buffer $spare_count: name taken" }
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm CLK] connect $buffer_net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "spare clock: %s on a buffer of its own beside %s, from %s, %.1f um from its nearest register" \
    [$inst getName] [$leaf_buffer getName] [$parent getName] [expr {$best_distance / 1000.0}]]
  incr spare_count
}
puts "spare clock buffers: $spare_count"
# scan chains in clock tree order. A shift path between two leaves fails
# hold at the fast corner even at zero skew, because the derates act on
# the clock path that the two flops do not share. Each single-clock part
# of a chain is regrouped by leaf, the leaves follow the tree so that
# neighbours share most of their clock path, and among the branches of a
# node the later-clocked one goes first. Leaves in order of arrival alone
# left three times as many shift paths under the hold margin, on a quarter
# more wire.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_wire {members} {
  set wire 0
  set previous ""
  foreach member $members {
    set here [centre $member]
    if {$previous ne ""} {
      incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return [expr {$wire / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_path {net} {
  set path [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return $path }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  flow_error "no clock port above [[lindex $path end] getName]"
}

proc tree_order {leaves depth} {
  global clock_paths leaf_arrival
  if {[llength $leaves] == 1} { return $leaves }
  set branches {}
  foreach leaf $leaves {
    set path [dict get $clock_paths $leaf]
    dict lappend branches [lindex $path [expr {min($depth, [llength $path] - 1)}]] $leaf
  }
  set ranked {}
  dict for {branch members} $branches {
    lappend ranked [list [tcl::mathfunc::max {*}[lmap leaf $members { dict get $leaf_arrival $leaf }]] $members]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend order {*}[tree_order [lindex $entry 1] [expr {$depth + 1}]]
  }
  return $order
}

proc nearest_walk {insts place} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $insts {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    set place [centre $inst]
  }
  return $order
}

# early arrival at the fast corner, the lowest of all corners
set clock_arrival {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} { dict set clock_arrival [$iterm getInst] [get_property $pin arrival_min_rise] }
}

# chains from scan_out back to scan_in, split at the lockup latch. Each
# part keeps the net ahead of it and the pin that its last flop drives.
set scan_chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} continue
  set net [$port getNet]
  set members {}
  set parts {}
  set flops {}
  set sink ""
  set buffered 0
  for {set step 0} {1} {incr step} {
    if {$net eq "NULL" || $step > 100000} { flow_error "scan chain $index is open" }
    set inputs [lmap term [$net getBTerms] { expr {[$term getIoType] eq "INPUT" ? [$term getName] : [continue]} }]
    if {[llength $inputs]} {
      if {$inputs ne [list scan_in\[$index\]]} { flow_error "scan chain $index starts at $inputs" }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { flow_error "scan chain $index has the undriven net [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      SDFH* {
        if {[[$driver getMTerm] getName] ne "QN"} { flow_error "scan chain $index leaves [$inst getName] on a pin other than QN" }
        if {$buffered} { flow_error "scan chain $index has a buffer between [$inst getName] and the next flop" }
        if {![llength $flops]} { set tail $sink }
        set flops [linsert $flops 0 $inst]
        set members [linsert $members 0 $inst]
        set sink [$inst findITerm SI]
        set head [$sink getNet]
      }
      DLL* {
        if {![llength $flops]} { flow_error "scan chain $index has no flop behind [$inst getName]" }
        lappend parts [list $flops $head $tail]
        set flops {}
        set buffered 0
        set members [linsert $members 0 $inst]
        set sink [$inst findITerm D]
      }
      BUF* - HB* {
        set buffered [llength $flops]
        set sink [$inst findITerm A]
      }
      default { flow_error "scan chain $index passes through [$inst getName] ($master)" }
    }
    set net [$sink getNet]
  }
  if {![llength $flops]} { flow_error "scan chain $index has no flop behind scan_in" }
  lappend parts [list $flops $head $tail]
  dict set scan_chains $index [list $members [lreverse $parts]]
}

# the first walk starts at the driver of the net ahead of the part, each
# later one at the end of the walk before
set clock_paths {}
set total_before 0.0
set total_after 0.0
puts [format "%-6s %6s %7s %12s %12s" chain flops leaves "wire before" "wire after"]
dict for {index chain} [lsort -integer -stride 2 -index 0 $scan_chains] {
  lassign $chain members parts
  set latches [lmap member $members { expr {[string match DLL* [[$member getMaster] getName]] ? $member : [continue]} }]
  set before [scan_wire $members]
  set reordered {}
  set flop_count 0
  set leaf_count 0
  foreach part $parts latch [concat $latches [list ""]] {
    lassign $part flops head tail
    set leaf_flops {}
    set leaf_arrival {}
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      set arrival [dict get $clock_arrival $flop]
      dict lappend leaf_flops $leaf $flop
      if {![dict exists $leaf_arrival $leaf] || $arrival > [dict get $leaf_arrival $leaf]} {
        dict set leaf_arrival $leaf $arrival
      }
      if {![dict exists $clock_paths $leaf]} { dict set clock_paths $leaf [clock_path $leaf] }
    }
    incr flop_count [llength $flops]
    incr leaf_count [dict size $leaf_flops]

    set driver [$head getFirstOutput]
    if {$driver ne "NULL"} {
      set place [centre [$driver getInst]]
    } else {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # scan_in is timed against the mean clock arrival, so a late first
    # flop fails hold on the port path. A hold buffer there (about 200 ps
    # at the slow corner) does not fit the port's setup budget, so the
    # earliest leaf takes the port and the hop from it into the tree order
    # is repaired inside the chain.
    set leaves [tree_order [dict keys $leaf_flops] 0]
    if {$part eq [lindex $parts 0]} {
      set earliest [lindex [lsort -real -stride 2 -index 1 $leaf_arrival] 0]
      set leaves [concat [list $earliest] [lsearch -all -inline -exact -not $leaves $earliest]]
    }
    set order {}
    foreach leaf $leaves {
      set walk [nearest_walk [dict get $leaf_flops $leaf] $place]
      lappend order {*}$walk
      set place [centre [lindex $walk end]]
    }

    # no chain ends on the first stage of a synchronizer
    if {$latch eq ""} {
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [string match *_sync/stage1* [[lindex $order $last] getName]]} {
        incr last -1
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    set net $head
    foreach flop $order {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    lappend reordered {*}$order {*}$latch
  }

  # the scan_out buffer stands at its port. Beside the last flop it drove
  # the wire to the port, which the timing model reads up to 8.6 ps early.
  set buffer [$tail getInst]
  set output [$buffer getFirstOutput]
  set port [$block findBTerm scan_out\[$index\]]
  if {$output ne "NULL" && [$output getNet] eq [$port getNet]} {
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  set after [scan_wire $reordered]
  puts [format "%-6d %6d %7d %9.0f um %9.0f um" $index $flop_count $leaf_count $before $after]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
}
puts [format "scan wire: %.0f um before the reorder, %.0f um after" $total_before $total_after]

# port budgets from the built tree
set clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 1

# repair after the tree: setup at the slow corner, hold at the fast one.
# The delay cells (HB*) are freed for hold, which mostly lands at the
# sram inputs in the channels.
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7*]
if {$::env(REPAIR_MAX_FANOUT) > 0} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70
fanout_repair placement
set before_hold [instance_names]
repair_timing -hold -hold_margin 10 -max_utilization 70
hold_buffers_beside_loads $before_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $flow_dir/reports
report_stage_summary 5_cts
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_hold.txt

write_stage 5_cts
