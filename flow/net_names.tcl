# a net that shares its name with an instance is lost twice: the written
# netlist is illegal Verilog, and read_spef attaches no parasitics to it.
# Buffers created with their net's name leave such pairs.
proc rename_nets_apart_from_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} { append new_name _ }
    $net rename $new_name
    incr renamed
  }
  return $renamed
}
