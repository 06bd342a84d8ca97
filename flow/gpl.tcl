source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops, swapped in the database before the timer is built. The
# enable goes to scan_en now. Each group of flops that share a parent
# module gets a tie cell for its scan inputs until the chains are stitched.
set scan_en [$block findNet scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set groups {}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} { flow_error "no SDFHx${size}_ASAP7_75t_${vt} for [$inst getName]" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_en
  dict lappend groups [string range $name 0 [string last / $name]] $scan_inst
  incr swapped
}
set ties 0
dict for {parent flops} $groups {
  for {set first 0} {$first < [llength $flops]} {incr first 32} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set net [odb::dbNet_create $block scan_tie_$ties]
    [$tie findITerm L] connect $net
    foreach flop [lrange $flops $first [expr {$first + 31}]] { [$flop findITerm SI] connect $net }
    incr ties
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "scan: $swapped flops swapped to SDFH, $ties tie cells on their scan inputs"

read_timing {slow SS fast FF}
read_constraints constraints/func.sdc
check_constraints
source $platform_dir/setRC.tcl
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    flow_error "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}

# a buffer at every data port, so that no port meets logic. The scan
# inputs are still open here and get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# zones, found from the macro row: ingress west of it, egress east of it
# with the emission queues in the south strip, bank queues and the
# broadcast bus in the north strip, each bank pipeline in its tile's
# channel. Every cell starts at the middle of its zone. The zones are
# guides and no fences, because repair buffers join no fence.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set row_west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set north_middle [expr {($row_top + [$core yMax]) / 2}]
set south_middle [expr {([$core yMin] + $row_bottom) / 2}]
set west_middle [expr {([$core xMin] + $row_west) / 2}]
set east_middle [expr {($row_east + [$core xMax]) / 2}]
set channels {}
foreach inst $macros {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set box [$inst getBBox]
  if {[string match */u_key_sum_ram/* [$inst getName]]} {
    dict set channels $bank west [$box xMax]
  } else {
    dict set channels $bank east [$box xMin]
  }
}
proc channel_middle {bank} {
  global channels
  return [expr {([dict get $channels $bank west] + [dict get $channels $bank east]) / 2}]
}
set seeded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [$inst getName]
  set bank ""
  regexp {^g_bank\\?\[(\d+)\\?\]} $name -> bank
  switch -glob -- $name {
    u_ingress/* { set location [list $west_middle $row_middle] }
    g_bank*/u_queue/* { set location [list [channel_middle $bank] $north_middle] }
    g_bank* { set location [list [channel_middle $bank] $row_middle] }
    u_egress/g_emit* { set location [list $east_middle $south_middle] }
    u_egress/u_out_stage/* { set location [list [expr {([$core xMax] + $east_middle) / 2}] $row_middle] }
    u_egress/* { set location [list $east_middle $row_middle] }
    default { continue }
  }
  $inst setLocation {*}[lmap value $location { expr {round($value)} }]
  $inst setPlacementStatus PLACED
  incr seeded
}
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm L] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { set flop [$iterm getInst] }
  }
  $inst setLocation {*}[$flop getLocation]
  $inst setPlacementStatus PLACED
}
puts "zones: $seeded cells start in their zone"

# global placement from those starting points. With the stock initial
# density penalty the cells first collapse to one clump, which puts the
# egress in the north strip and the bank queues in the south. A penalty of
# 0.05 spreads them from their zones instead.
set_wire_rc -clock -layer M5
global_placement -skip_initial_place -init_density_penalty 0.05 -timing_driven \
  -density 0.55 -pad_left 1 -pad_right 1

# spare clusters among the placed cells, ahead of the chains
source [file join [file dirname [info script]] spares.tcl]
if {$::env(SPARE_CELLS)} {
  insert_spares
}

# scan chains by location
source [file join [file dirname [info script]] scan.tcl]
protect_spares

write_stage 4_1_gpl
