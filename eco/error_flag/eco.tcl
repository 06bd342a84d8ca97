source flow/common.tcl
source flow/eco_route.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

read_timing {slow SS fast FF}
set clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
set reports $flow_dir/reports
file mkdir $reports
set started_at [clock seconds]

# release 2.0's parasitics, for the figures before the change
read_routed_parasitics $::env(ECO_START_SPEF)
set setup_before [worst_slack_ps max slow]
set hold_before [worst_hold_ps]
puts [format "error flag: release 2.0, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  $setup_before $hold_before [sta::max_slew_violation_count]]

# registers by their RTL names, which synthesis keeps ahead of a cell-type
# suffix. The database escapes the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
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

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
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

# the masks that the ECO reuses
set held_layers {M5 M6 M7 V4 V5 V6}

proc upper_layers {net} {
  set found {}
  foreach layer [wire_layers $net] {
    if {$layer in $::held_layers} { lappend found $layer }
  }
  return $found
}

# truth tables over the request registers, the flag and the reset. Each
# net's value is a 128-bit word, one bit for each assignment of the seven
# variables, and each cell is evaluated from its Liberty function.
set variables {valid kind0 kind1 kind2 opcode0 flag reset}
set all_ones [expr {(1 << 128) - 1}]
foreach variable $variables {
  set index [lsearch $variables $variable]
  set word 0
  for {set row 0} {$row < 128} {incr row} {
    if {($row >> $index) & 1} { set word [expr {$word | (1 << $row)}] }
  }
  set variable_word($variable) $word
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

# the request registers. Their flip-flops have only an inverted output.
set request_registers {
  valid u_egress/request_valid
  kind0 {u_egress/request_kind[0]}
  kind1 {u_egress/request_kind[1]}
  kind2 {u_egress/request_kind[2]}
  opcode0 {u_egress/request_opcode[0]}
}
set leaves [dict create]
set register_points {}
dict for {variable name} $request_registers {
  set register [find_register $name]
  dict set leaves [[[output_iterm $register] getNet] getName] [expr {~$variable_word($variable) & $all_ones}]
  lappend register_points [pin_point [$register findITerm CLK]]
}
set values [net_values $leaves 6]

proc word_of {expression} {
  global variable_word all_ones
  foreach variable [array names variable_word] { set $variable $variable_word($variable) }
  return [expr "($expression) & $all_ones"]
}

set is_error {$kind2 & ~$kind1 & $kind0}
set is_stats {$kind2 & ~$kind1 & ~$kind0}
set wanted [dict create \
  valid_n [word_of {~$valid}] \
  error_n [word_of "~($is_error)"] \
  opcode0 [word_of {$opcode0}] \
  stats [word_of $is_stats] \
  clear [word_of "\$valid & $is_stats & \$opcode0"] \
  bit16 [word_of "$is_error & \$opcode0"]]
set candidates [dict create]
dict for {name word} $values {
  dict for {function expected} $wanted {
    if {$word == $expected} { dict lappend candidates $function $name }
  }
}
dict for {function expected} $wanted {
  if {![dict exists $candidates $function]} { flow_error "no net of the 2.0 netlist computes $function" }
  puts "error flag: $function is computed on [llength [dict get $candidates $function]] nets: [dict get $candidates $function]"
}

# the gate on response word bit 16, which drives the D pin of bit 16 in
# each of the four response queue entries
set bit16_nets {}
for {set entry 0} {$entry < 4} {incr entry} {
  set register [find_register "u_egress/u_resp_queue/g_entry\[$entry\].word\[16\]"]
  set net [[$register findITerm D] getNet]
  if {$net ni $bit16_nets} { lappend bit16_nets $net }
}
if {[llength $bit16_nets] != 1} { flow_error "the four entries' bit 16 is on [llength $bit16_nets] nets" }
set bit16_net [lindex $bit16_nets 0]
set bit16_gate [[$bit16_net getFirstOutput] getInst]
if {[dict get $values [$bit16_net getName]] != [dict get $wanted bit16]} {
  flow_error "[$bit16_net getName] is not (kind is ERROR and opcode bit 0)"
}
puts "error flag: bit 16 is driven by [$bit16_gate getName] ([[$bit16_gate getMaster] getName]) on [$bit16_net getName], layers [wire_layers $bit16_net]"

# core_clk clusters, from their flip-flop's clock, and the one nearest the
# centre of the decodes that the flag reads and of the bit-16 gate
set decode_points [list [pin_point [output_iterm $bit16_gate]]]
foreach function {valid_n error_n opcode0 stats clear} {
  set points {}
  foreach name [dict get $candidates $function] {
    lappend points [pin_point [[$block findNet $name] getFirstOutput]]
  }
  lappend decode_points [centre $points]
}
set decode_centre [centre $decode_points]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_(\w+?)_(\d+)$} [$inst getName] -> cluster cell index]} continue
  dict set clusters $cluster $cell $index $inst
}
set ranking {}
dict for {cluster cells} $clusters {
  if {![dict exists $cells SDFHx1 0]} continue
  set flop [dict get $cells SDFHx1 0]
  set root [clock_root [$flop findITerm CLK]]
  if {$root ne "core_clk"} continue
  set points {}
  dict for {cell indices} $cells {
    dict for {index inst} $indices { lappend points [pin_point [output_iterm $inst]] }
  }
  lappend ranking [list [distance [centre $points] $decode_centre] $cluster]
}
set ranking [lsort -integer -index 0 $ranking]
foreach entry [lrange $ranking 0 2] {
  puts [format "error flag: core_clk cluster %s, %.1f um from the decodes" [lindex $entry 1] [expr {[lindex $entry 0] / 1000.0}]]
}
set cluster [lindex $ranking 0 1]
set cells [dict get $clusters $cluster]
proc spare {cell index} {
  global cells cluster
  if {![dict exists $cells $cell $index]} { flow_error "cluster $cluster has no $cell $index" }
  return [dict get $cells $cell $index]
}
set flop [spare SDFHx1 0]
set cluster_point [pin_point [$flop findITerm D]]
puts "error flag: cluster $cluster, flip-flop [$flop getName] on [[[$flop findITerm CLK] getNet] getName]"

# each decode from a copy whose wire lies on M1 to M4 alone, since a net
# that the change taps is rerouted whole. The new load and wire slow every
# path through the copy, so only copies with setup slack of at least
# tap_slack at their driver are taken, the one with the most slack if
# none has it. Of those, the copy with the least wire to lay again wins:
# its nearest pin's distance to the cluster and its pins' half perimeter.
set tap_slack 100

proc driver_slack {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "INF" ? 1e6 : $slack}]
}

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
set taps [dict create]
foreach function {valid_n error_n opcode0 stats clear} {
  set net [nearest_net [dict get $candidates $function] $cluster_point]
  if {$net eq ""} { flow_error "every net that computes $function has metal on M5 to M7 or V4 to V6" }
  dict set taps $function $net
  puts [format "error flag: %s from %s, setup slack %.1f ps at its driver" $function [$net getName] [driver_slack $net]]
}

# the core reset, from a buffered copy of the egress unit's own core_rst,
# the one that resets the request registers, so that the flag's register
# resets from the same synchronizer stage as in the RTL. The other copies,
# fifo_write_rst among them, and the egress resets are never taken.
set reset_roots [dict create]
foreach net [$block getNets] {
  if {![regexp {^core_rst(\\\[\d+\\\])?$} [$net getName]]} continue
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending copy]
    dict set reset_roots [$copy getName] [$net getName]
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} continue
      set function [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $function] || [string match HB* $function]} {
        lappend pending [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
}
set reset_root ""
set pending [list [[[find_register u_egress/request_valid] findITerm D] getNet]]
for {set depth 0} {$depth < 3 && $reset_root eq ""} {incr depth} {
  set next {}
  foreach net $pending {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getNet] getName]
      if {[dict exists $reset_roots $name]} {
        set reset_root [dict get $reset_roots $name]
        break
      }
      lappend next [$iterm getNet]
    }
    if {$reset_root ne ""} break
  }
  set pending $next
}
if {$reset_root eq ""} { flow_error "no copy of core_rst reaches the D pin of u_egress/request_valid" }
set reset_copies {}
dict for {name root} $reset_roots {
  if {$root eq $reset_root} { lappend reset_copies $name }
}
set reset_net [nearest_net $reset_copies $cluster_point]
if {$reset_net eq ""} { flow_error "no copy of $reset_root lies on M1 to M4 alone" }
dict set taps reset $reset_net
puts [format "error flag: reset from %s, one of %d copies of %s, the request registers' reset, setup slack %.1f ps at its driver" \
  [$reset_net getName] [llength $reset_copies] $reset_root [driver_slack $reset_net]]

# the spare flip-flop's output, which keeps its scan hop
set flop_output [[$flop findITerm QN] getNet]
if {$flop_output eq "NULL"} { flow_error "[$flop getName] has no output net" }
if {[llength [upper_layers $flop_output]]} { flow_error "[$flop_output getName] has metal on [upper_layers $flop_output]" }

proc new_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { flow_error "an instance is named $name" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { flow_error "net $name exists" }
  return $net
}

# the netlist change
#   set   = valid and kind is ERROR
#   keep  = not reset and not STATS_CLEAR written
#   D     = (flag or set) and keep, through an OAI21 and an inverter
#   bit16 = (kind is ERROR and opcode bit 0) or (kind is STATS and flag)
# The flop keeps the flag itself, so that it starts and resets as the RTL's
# register does, and a NAND2 with its inputs joined turns the flop's only
# output, QN, into the flag. The bit-16 gate takes the inverted word bit on
# both inputs. Its output net to the four entries carries M6, and no other
# net reaches their D pins.
set set_net [new_net u_egress/error_flag_set]
set keep_net [new_net u_egress/error_flag_keep]
set flag_out_net [new_net u_egress/error_flag]
set next_n_net [new_net u_egress/error_flag_next_n]
set next_net [new_net u_egress/error_flag_next]
set error_net [new_net u_egress/error_flag_kind_error]
set bit_net [new_net u_egress/error_flag_bit_n]
set connections [list \
  [spare NOR2x1 0] A [dict get $taps valid_n] \
  [spare NOR2x1 0] B [dict get $taps error_n] \
  [spare NOR2x1 0] Y $set_net \
  [spare NOR2x1 1] A [dict get $taps reset] \
  [spare NOR2x1 1] B [dict get $taps clear] \
  [spare NOR2x1 1] Y $keep_net \
  [spare NAND2x1 0] A $flop_output \
  [spare NAND2x1 0] B $flop_output \
  [spare NAND2x1 0] Y $flag_out_net \
  [spare OAI21x1 0] A1 $flag_out_net \
  [spare OAI21x1 0] A2 $set_net \
  [spare OAI21x1 0] B $keep_net \
  [spare OAI21x1 0] Y $next_n_net \
  [spare INVx2 1] A $next_n_net \
  [spare INVx2 1] Y $next_net \
  $flop D $next_net \
  [spare INVx2 0] A [dict get $taps error_n] \
  [spare INVx2 0] Y $error_net \
  [spare AOI22x1 0] A1 $error_net \
  [spare AOI22x1 0] A2 [dict get $taps opcode0] \
  [spare AOI22x1 0] B1 [dict get $taps stats] \
  [spare AOI22x1 0] B2 $flag_out_net \
  [spare AOI22x1 0] Y $bit_net \
  $bit16_gate A $bit_net \
  $bit16_gate B $bit_net]

# the gate inputs that the bit-16 gate gives up: its opcode input carries
# M5 and V4, which the reroute takes off
set departures [dict create]
foreach pin {A B} {
  set net [[$bit16_gate findITerm $pin] getNet]
  if {[llength [upper_layers $net]]} { dict set departures [$net getName] [upper_layers $net] }
}

# ERROR_FLAG_TAP_TRIAL=1 joins the flag gate's output to the bit-16 net
# itself, as a change that keeps the old gate unloaded would, so that the
# stop below is seen to fire on a tap with upper metal
if {[info exists ::env(ERROR_FLAG_TAP_TRIAL)] && $::env(ERROR_FLAG_TAP_TRIAL)} {
  lappend connections [spare AO22x1 0] Y $bit16_net
}

# the open nets: those of the rewired pins, before and after
set tie_net [$block findNet spare_${cluster}_tie_low]
if {$tie_net eq "NULL"} { flow_error "no tie net spare_${cluster}_tie_low" }
set open [dict create]
foreach {inst pin net} $connections {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_error "[$inst getName] has no pin $pin" }
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL"} { dict set open [$touched getName] $touched }
  }
}

# a clock or scan-enable net is never opened, so that the spare flop keeps
# its clock leaf and enable metal
dict for {name net} $open {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$net getSigType] eq "CLOCK" || ([[[$iterm getInst] getMaster] isSequential] && $pin in {CLK SE})} {
      flow_error "the open net $name reaches [[$iterm getInst] getName]/$pin, a clock or scan-enable pin"
    }
  }
}

# no open net may carry metal on the reused masks, since a reroute lays it
# again on M1 to M4 only
dict for {name net} $open {
  set upper [upper_layers $net]
  if {![llength $upper]} continue
  if {[dict exists $departures $name]} {
    puts "error flag: $name loses its metal on $upper, the input of the bit-16 gate that the change takes"
    continue
  }
  flow_error "the open net $name has metal on $upper, which the ECO must not change"
}

# dont_touch comes off the used spares and, for the disconnects, off the
# tie net, which keeps it for the spares left
set used {}
foreach {inst pin net} $connections {
  if {[string match spare_* [$inst getName]] && $inst ni $used} { lappend used $inst }
}
foreach inst $used { $inst setDoNotTouch 0 }
$tie_net setDoNotTouch 0
foreach {inst pin net} $connections {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
$tie_net setDoNotTouch 1
if {[$tie_net getFirstOutput] eq "NULL"} { flow_error "[$tie_net getName] lost its driver" }
puts "error flag: dont_touch lifted on [llength $used] spares and on [$tie_net getName], which keeps it and [llength [$tie_net getITerms]] pins"

# the change, evaluated with the flop's state and the reset as variables
dict set leaves [$flop_output getName] [expr {~$variable_word(flag) & $all_ones}]
dict set leaves [$reset_net getName] $variable_word(reset)
set after [net_values $leaves 12]
set expected_bit [word_of "($is_error & \$opcode0) | ($is_stats & \$flag)"]
set expected_next [word_of "~\$reset & ~(\$valid & $is_stats & \$opcode0) & (\$flag | (\$valid & $is_error))"]
if {![dict exists $after [$bit16_net getName]] || [dict get $after [$bit16_net getName]] != $expected_bit} {
  flow_error "after the change [$bit16_net getName] is not the new bit 16"
}
if {![dict exists $after [$next_net getName]] || [dict get $after [$next_net getName]] != $expected_next} {
  flow_error "after the change [$next_net getName] is not the flag's next state"
}
puts "error flag: bit 16 and the flag's next state evaluate as planned over all 128 assignments"

# the used spares and their pins, for the spare check
set stream [open $flow_dir/error_flag_spares.txt w]
puts $stream "# instance pin net, as eco/error_flag/eco.tcl connects them"
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $flop && $pin ni {D QN}} continue
    puts $stream "[$inst getName] $pin [$net getName]"
  }
}
close $stream
puts "error flag: [llength $used] spares used: [lmap inst $used { $inst getName }]"

# hold on the new paths, with the release's parasitics on the tapped nets
# and none on the new ones, which reads them early
set hold_pins [list [get_pins [$flop getName]/D]]
foreach iterm [$bit16_net getITerms] {
  if {[$iterm isInputSignal]} { lappend hold_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
}
set hold_new [tcl::mathfunc::min {*}[lmap pin $hold_pins { get_property $pin slack_min }]]
puts [format "error flag: hold slack on the new paths before routing %.1f ps" $hold_new]

# the wires of the open nets go, and the rest are held
set stream [open $flow_dir/error_flag_open_nets.txt w]
puts $stream [join [lsort [dict keys $open]] \n]
close $stream
set wires_before [net_wires]
set cleared 0
dict for {name net} $open {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "error flag: [dict size $open] nets open, wires taken off $cleared"

# nets that the violations of an earlier attempt named are open from the
# start
set open_file $flow_dir/error_flag_more_nets.txt
if {[file exists $open_file]} {
  set stream [open $open_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { flow_error "no net $name, named in $open_file" }
    if {[llength [upper_layers $net]]} { flow_error "$name, named by a violation, has metal on [upper_layers $net]" }
    dict set open $name $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $stream
  set stream [open $flow_dir/error_flag_open_nets.txt w]
  puts $stream [join [lsort [dict keys $open]] \n]
  close $stream
}

# the routing layers are kept in the database, and the router's check
# stops on a held clock net above the top layer (DRT-0415), so the
# release's range comes back before the database is written
set layer_range [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
  [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set held [hold_wires $open]
clear_access_points
set_routing_layers -signal M2-M4
global_route -congestion_report_file $reports/error_flag_congestion.rpt
set drc_report $reports/error_flag_drc.rpt
set route_started [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter 20 \
  -save_guide_updates -verbose 1
puts "error flag: detailed routing took [expr {[clock seconds] - $route_started}] s"
release_wires $held

set violations [route_violations $drc_report]
puts "error flag: $violations routing violations"
if {$violations > 0} {
  set stream [open $drc_report]
  set named [regexp -all -inline -line {net:(\S+)} [read $stream]]
  close $stream
  set names {}
  foreach {match name} $named {
    if {![dict exists $open $name] && $name ni $names} { lappend names $name }
  }
  write_db $flow_dir/6_eco_failed.odb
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
  write_db $flow_dir/6_eco_failed.odb
  flow_error "the change moved wires of [llength $changed_wires] other nets such as [lrange $changed_wires 0 4]"
}
dict for {name net} $open {
  if {[llength [upper_layers $net]]} { flow_error "the new wire of $name reaches [upper_layers $net]" }
}
puts "error flag: [dict size $open] nets routed on M1 to M4, [expr {[dict size $wires_before] - [dict size $open]}] other routed nets unchanged"

lassign $layer_range bottom top clock_bottom clock_top
$block setMinRoutingLayer $bottom
$block setMaxRoutingLayer $top
$block setMinLayerForClock $clock_bottom
$block setMaxLayerForClock $clock_top
write_db $flow_dir/6_eco_routed.odb
puts "error flag: edit and routing took [expr {[clock seconds] - $started_at}] s"
