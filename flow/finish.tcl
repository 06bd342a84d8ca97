source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] net_names.tcl]

read_db $flow_dir/6_eco.odb
set block [ord::get_db_block]

# filler in every flavour. The placer fills each gap with the flavour of
# the cell beside it, so the threshold implants run unbroken. No decap is
# added after routing, because its metal can break spacing to the wires.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# every site of every row must be taken, or the layout has a gap
set site_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_area [expr {$site_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set taken 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set taken [expr {$taken + [$master getWidth] * [$master getHeight]}]
}
set unfilled [expr {$site_area - $taken}]
puts [format "fill: rows %.1f um2, cells %.1f um2" [expr {$site_area / 1e6}] [expr {$taken / 1e6}]]
if {$unfilled != 0} { flow_error "[expr {$unfilled / 1e6}] um2 of the rows is left unfilled" }

set renamed [rename_nets_apart_from_instances]
puts "nets renamed apart from instances: $renamed"

# layers of the clock nets under the trunk rule
set trunk {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      dict incr trunk [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
}
dict for {layer length} $trunk {
  puts [format "clock trunk on %s: %.1f um" $layer [expr {$length / 1000.0}]]
}

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
puts "wrote $flow_dir/final.odb and final.def"

# netlists. The plain one leaves out the cells without a function. The one
# with supplies keeps every cell, because layout versus schematic needs them.
set physical {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
write_verilog -remove_cells $physical $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# hand-off constraints in functional mode, with the port budgets resolved
# against the extracted clock tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_timing {slow SS fast FF}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/func.sdc
write_sdc -no_timestamp -digits 3 $flow_dir/final.sdc
puts "wrote $flow_dir/final.v, final_pg.v and final.sdc"
