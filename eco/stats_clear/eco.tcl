source flow/common.tcl
source flow/eco_route.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7*]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
define_process_corner -ext_model_index 0 X
set reports $flow_dir/reports
file mkdir $reports
set started_at [clock seconds]

# the release's parasitics, for the figures before the change
read_routed_parasitics $::env(ECO_START_SPEF)
set setup_before [worst_slack_ps max slow]
set hold_before [worst_hold_ps]
set slew_before [sta::max_slew_violation_count]
puts [format "stats clear: release 1.2, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_before $hold_before $slew_before]

# fill out, so that new cells find free sites
set fill_before 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fill_before }
}
remove_fillers
puts "stats clear: $fill_before filler cells removed"

set wires_before [net_wires]
# registers by their RTL names, which synthesis keeps ahead of a cell-type
# suffix. The database escapes the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name]} { flow_error "no register $name" }
  return [dict get $::registers $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  flow_error "[$inst getName] drives no net"
}

# a net and every copy of it behind buffers and inverters, each with its
# polarity (1 for the net's own value)
proc net_copies {start polarity} {
  set copies [dict create]
  set pending [list [list $start $polarity]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net polarity
    dict set copies [$net getName] $polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set function [[$load getMaster] getName]
      if {[string match BUF* $function] || [string match HB* $function]} {
        lappend pending [list [output_net $load] $polarity]
      } elseif {[string match INV* $function]} {
        lappend pending [list [output_net $load] [expr {!$polarity}]]
      }
    }
  }
  return $copies
}

# the flip-flops have only an inverted output
proc register_copies {inst} {
  return [net_copies [output_net $inst] 0]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { flow_error "net $name exists" }
  return $net
}

# a new cell of the given function, its pins joined as listed, placed at
# the given point until legalization
proc new_cell {name function connections x y} {
  global added
  set master [[ord::get_db] findMaster $function]
  if {$master eq "NULL"} { flow_error "no cell $function" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { flow_error "instance $name exists" }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set ::targets $name [list [expr {int($x)}] [expr {int($y)}]]
  return $inst
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set added {}
set targets [dict create]
set rewired {}
set touched_nets {}

# ingress: STATS and STATS_CLEAR share the barrier and kind STATS. The
# opcode decode of release 1.2 asks for the barrier through an XOR2 of
# inverted bits 1 and 0 (FLUSH or STATS among 0x00 to 0x03). A NAND2 on
# the same pins gives bit 1 or bit 0, so 0x03 waits too.
set opcode_bit0 [register_copies [find_register {u_ingress/head_data[240]}]]
set opcode_bit1 [register_copies [find_register {u_ingress/head_data[241]}]]
set barrier_gates {}
foreach inst [$block getInsts] {
  if {![string match XOR2* [[$inst getMaster] getName]]} continue
  set nets [lmap pin {A B} { [$inst findITerm $pin] getNet }]
  if {"NULL" in $nets} continue
  set inputs [lmap net $nets { $net getName }]
  if {([dict exists $opcode_bit0 [lindex $inputs 0]] && [dict exists $opcode_bit1 [lindex $inputs 1]]) ||
      ([dict exists $opcode_bit1 [lindex $inputs 0]] && [dict exists $opcode_bit0 [lindex $inputs 1]])} {
    lappend barrier_gates $inst
  }
}
if {[llength $barrier_gates] != 1} {
  flow_error "[llength $barrier_gates] XOR2 cells read opcode bits 1 and 0"
}
set barrier_gate [lindex $barrier_gates 0]
foreach pin {A B} {
  set net [[$barrier_gate findITerm $pin] getNet]
  set polarity [expr {[dict exists $opcode_bit0 [$net getName]] ? [dict get $opcode_bit0 [$net getName]] : [dict get $opcode_bit1 [$net getName]]}]
  if {$polarity != 0} { flow_error "[$barrier_gate getName]/$pin reads an opcode bit uninverted" }
}
set flavor [regsub {^.*_ASAP7_75t_} [[$barrier_gate getMaster] getName] {}]
puts "stats clear: barrier decode [$barrier_gate getName] [[$barrier_gate getMaster] getName] becomes NAND2x2_ASAP7_75t_$flavor"
replace_cell [$barrier_gate getName] NAND2x2_ASAP7_75t_$flavor
lappend rewired $barrier_gate

# kind bit 0 of the ingress request register is cleared for STATS by an
# OR4 of inverted bit 1, bit 0, the upper bits and the inverted pop. Its
# bit-0 input joins the net of its inverted bit-1 input, which drops the
# term.
set kind_register [find_register {u_ingress/request_kind[0]}]
set kind_gates {}
set pending [list [[$kind_register findITerm D] getNet]]
for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
  set next {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match OR4* [[$driver getMaster] getName]]} { lappend kind_gates $driver }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
  }
  set pending $next
}
set kind_gates [lsort -unique $kind_gates]
set bit0_pin ""
set bit1_net ""
foreach gate $kind_gates {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {[dict exists $opcode_bit0 $name] && [dict get $opcode_bit0 $name] == 1} { set bit0_pin $iterm }
    if {[dict exists $opcode_bit1 $name] && [dict get $opcode_bit1 $name] == 0} { set bit1_net [$iterm getNet] }
  }
  if {$bit0_pin ne "" && $bit1_net ne ""} {
    set kind_gate $gate
    break
  }
  set bit0_pin ""
  set bit1_net ""
}
if {$bit0_pin eq ""} { flow_error "no OR4 ahead of [$kind_register getName] reads opcode bits 0 and 1" }
puts "stats clear: kind decode [$kind_gate getName] pin [[$bit0_pin getMTerm] getName] moves from [[$bit0_pin getNet] getName] to [$bit1_net getName]"
lappend touched_nets [$bit0_pin getNet]
$bit0_pin disconnect
$bit0_pin connect $bit1_net
lappend rewired $kind_gate

# egress: clear_n is low in the cycle in which a STATS_CLEAR request is
# written into the response queue, and high in reset, so that a counter in
# reset loads zero whatever the clear does
proc inverted_output {name} {
  set inst [find_register $name]
  return [list [output_net $inst] [pin_point [$inst findITerm CLK]]]
}
lassign [inverted_output u_egress/request_valid] valid_n valid_point
lassign [inverted_output {u_egress/request_kind[2]}] kind2_n kind2_point
lassign [inverted_output {u_egress/request_kind[1]}] kind1_n kind1_point
lassign [inverted_output {u_egress/request_kind[0]}] kind0_n kind0_point
lassign [inverted_output {u_egress/request_opcode[0]}] opcode0_n opcode0_point
set decode_point [centre [list $valid_point $kind2_point $kind1_point $kind0_point $opcode0_point]]

# the egress copy of the core reset, taken behind the buffer nearest the
# decode
set reset_root [$block findNet {core_rst\[5\]}]
if {$reset_root eq "NULL"} { flow_error "no net core_rst\[5\]" }
set reset_net ""
dict for {name polarity} [net_copies $reset_root 1] {
  if {$polarity != 1} continue
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [pin_point $iterm] x y
    set distance [expr {abs($x - [lindex $decode_point 0]) + abs($y - [lindex $decode_point 1])}]
    if {$reset_net eq "" || $distance < $reset_distance} {
      set reset_net $net
      set reset_distance $distance
    }
  }
}
puts "stats clear: reset from [$reset_net getName], [expr {$reset_distance / 1000.0}] um from the decode"

set kind_low [new_net u_egress/stats_clear_kind_low]
new_cell u_egress/stats_clear_kind NAND2x1_ASAP7_75t_L [dict create A $kind1_n B $kind0_n Y $kind_low] {*}$decode_point
set clear_decoded [new_net u_egress/stats_clear_n]
new_cell u_egress/stats_clear_decode OR5x1_ASAP7_75t_L \
  [dict create A $valid_n B $kind2_n C $kind_low D $opcode0_n E $reset_net Y $clear_decoded] {*}$decode_point

# counters, with the register that holds each increment bit
set counters {
  accepted {u_egress/u_stats/accept_seen}
  merged {u_egress/u_stats/merge_sum[0] u_egress/u_stats/merge_sum[1] u_egress/u_stats/merge_sum[2]}
  installed {u_egress/u_stats/install_sum[0] u_egress/u_stats/install_sum[1] u_egress/u_stats/install_sum[2]}
  evicted {u_egress/u_stats/evict_sum[0] u_egress/u_stats/evict_sum[1] u_egress/u_stats/evict_sum[2]}
  flushed {u_egress/u_stats/flush_sum[0] u_egress/u_stats/flush_sum[1] u_egress/u_stats/flush_sum[2]}
  dropped {u_egress/u_cdc_fifo/drop_count[0] u_egress/u_cdc_fifo/drop_count[1] u_egress/u_cdc_fifo/drop_count[2]
    u_egress/u_cdc_fifo/drop_count[3]}
}
set drop_valid_n [output_net [find_register u_egress/u_cdc_fifo/drop_valid]]

# each counter's bits, by halves, and their D nets
set halves {}
dict for {counter increments} $counters {
  for {set half 0} {$half < 2} {incr half} {
    set bits {}
    for {set bit [expr {16 * $half}]} {$bit < 16 * ($half + 1)} {incr bit} {
      set register [find_register "u_egress/u_stats/$counter\[$bit\]"]
      lappend bits [list $bit $register]
    }
    lappend halves [list $counter $half $bits]
  }
}

# half buffers first at the centre of their registers, then the root
# buffer at the centre of the half buffers
set clear_root [new_net u_egress/u_stats/stats_clear_n]
set half_buffers {}
foreach entry $halves {
  lassign $entry counter half bits
  set points [lmap item $bits { pin_point [[lindex $item 1] findITerm D] }]
  set net [new_net u_egress/u_stats/stats_clear_n_${counter}_$half]
  set buffer [new_cell u_egress/u_stats/stats_clear_${counter}_$half BUFx4f_ASAP7_75t_L \
    [dict create A $clear_root Y $net] {*}[centre $points]]
  lappend half_buffers [list $counter $half $bits $net $buffer]
}
set root_point [centre [lmap item $half_buffers { pin_point [[lindex $item 4] findITerm A] }]]
new_cell u_egress/u_stats/stats_clear_root BUFx6f_ASAP7_75t_L [dict create A $clear_decoded Y $clear_root] {*}$root_point

# gates at the D pins. Bits that an increment reaches load it in the clear
# cycle, through a NOR of its register's inverted output and clear_n.
set gate_count 0
set increment_count 0
foreach entry $half_buffers {
  lassign $entry counter half bits clear_n
  set increments [dict get $counters $counter]
  foreach item $bits {
    lassign $item bit register
    set d_pin [$register findITerm D]
    set sum_net [$d_pin getNet]
    set point [pin_point $d_pin]
    set d_net [new_net u_egress/u_stats/stats_clear_d_${counter}_$bit]
    $d_pin disconnect
    $d_pin connect $d_net
    lappend touched_nets $sum_net
    if {$bit < [llength $increments]} {
      set increment [find_register [lindex $increments $bit]]
      set load_net [new_net u_egress/u_stats/stats_clear_load_${counter}_$bit]
      if {$counter eq "dropped"} {
        new_cell u_egress/u_stats/stats_clear_load_${counter}_$bit NOR3x1_ASAP7_75t_L \
          [dict create A [output_net $increment] B $drop_valid_n C $clear_n Y $load_net] {*}$point
      } else {
        new_cell u_egress/u_stats/stats_clear_load_${counter}_$bit NOR2x1_ASAP7_75t_L \
          [dict create A [output_net $increment] B $clear_n Y $load_net] {*}$point
      }
      new_cell u_egress/u_stats/stats_clear_gate_${counter}_$bit AO21x1_ASAP7_75t_L \
        [dict create A1 $sum_net A2 $clear_n B $load_net Y $d_net] {*}$point
      incr increment_count
    } else {
      new_cell u_egress/u_stats/stats_clear_gate_${counter}_$bit AND2x2_ASAP7_75t_L \
        [dict create A $sum_net B $clear_n Y $d_net] {*}$point
    }
    incr gate_count
  }
}
puts "stats clear: [llength $added] cells added ($gate_count D-pin gates, $increment_count increment gates, [llength $half_buffers] half buffers, root buffer and decode)"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# only the new cells move, into free sites near where they were put
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "stats clear: new cells legalized within [expr {$farthest / 1000.0}] um of their targets"
check_placement -verbose

# the nets on new and changed cells lose their wires
set touched [dict create]
foreach inst [concat $added $rewired] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $touched_nets {
  dict set touched [$net getName] $net
}

# held wires on M1 and M2 over a new cell or near its ends would block its
# pins or break end-of-line spacing to the new wires, since the new cells
# sit where filler was. Such nets are rerouted with the change. The margin
# is six M2 tracks along the row and one across it.
set margin_x 216
set margin_y 36
set row_height [[[lindex $added 0] getBBox] getDY]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set rows [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [expr {[$box xMin] - $margin_x}] [expr {[$box xMax] + $margin_x}] \
    [expr {[$box yMin] - $margin_y}] [expr {[$box yMax] + $margin_y}]]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} continue
  set hit 0
  $paths begin [$net getWire]
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      set low [expr {$row_origin + (([$shape yMin] - $row_origin) / $row_height - 1) * $row_height}]
      for {set row $low} {$row <= [$shape yMax] + $row_height} {incr row $row_height} {
        if {![dict exists $rows $row]} continue
        foreach box [dict get $rows $row] {
          lassign $box x0 x1 y0 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr crossing
  }
}
puts "stats clear: $crossing nets pass over or beside the new cells on M1 or M2 and are rerouted too"
# nets that the violations of an earlier attempt named are open from the
# start, since a second detailed route in one session stopped on DRT-0218
# and DRT-0053
set open_file $flow_dir/stats_clear_open_nets.txt
set named_before 0
if {[file exists $open_file]} {
  set stream [open $open_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { flow_error "no net $name, named in $open_file" }
    dict set touched $name $net
    incr named_before
  }
  close $stream
}
puts "stats clear: $named_before nets named by an earlier attempt's violations are open too"

# the open nets, for the check of the layout around them
set stream [open $flow_dir/stats_clear_touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

set cleared 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "stats clear: [dict size $touched] nets open, wires taken off $cleared"

# guides from a global route of the whole block, which sees every net's
# demand. The held nets lose theirs again in hold_wires.
global_route -congestion_report_file $reports/stats_clear_congestion.rpt

set held [hold_wires $touched]
clear_access_points
set drc_report $reports/stats_clear_drc.rpt
set route_started [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates -verbose 1
puts "stats clear: detailed routing took [expr {[clock seconds] - $route_started}] s"
release_wires $held

# held wiring beside a new wire can leave it no legal way. The nets that
# the violations name are written for the next attempt.
set violations [route_violations $drc_report]
puts "stats clear: $violations routing violations"
if {$violations > 0} {
  set stream [open $drc_report]
  set named [regexp -all -inline -line {net:(\S+)} [read $stream]]
  close $stream
  set names {}
  foreach {match name} $named {
    if {![dict exists $touched $name] && $name ni $names} { lappend names $name }
  }
  if {[llength $names]} {
    set stream [open $open_file a]
    puts $stream [join $names \n]
    close $stream
    flow_error "$violations routing violations, [llength $names] held nets named by them join the open nets of the next attempt"
  }
  write_db $flow_dir/6_eco_failed.odb
  flow_error "routing the change ends with $violations violations on open nets only (see $drc_report)"
}
if {![design_is_routed]} {
  flow_error "nets are left unrouted after the change"
}

# every net outside the touched ones keeps its wire exactly
set wires_after [net_wires]
set changed_wires {}
dict for {name shape} $wires_before {
  if {[dict exists $touched $name]} continue
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shape} {
    lappend changed_wires $name
  }
}
if {[llength $changed_wires]} {
  write_db $flow_dir/6_eco_failed.odb
  flow_error "the change moved wires of [llength $changed_wires] untouched nets such as [lrange $changed_wires 0 4]"
}

# the database is written ahead of extraction, which drops the router's
# patches (see the eco stage)
write_db $flow_dir/6_eco_routed.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco.spef
puts "stats clear: edit and routing took [expr {[clock seconds] - $started_at}] s"
