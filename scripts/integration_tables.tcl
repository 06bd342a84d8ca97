set database $::env(INTEGRATION_DB)
set facts_file $::env(INTEGRATION_FACTS)
if {![file isfile $database]} {
  puts "integration_tables: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_list {box} {
  global micron
  set values [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {$corner / $micron}]
  }]
  return "\[[join $values {, }]\]"
}

proc signal_iterms {terms} {
  lmap iterm $terms { expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm} }
}

# cells from a port towards the logic. The walk goes on through each cell
# with one other signal pin, while its net reaches exactly one cell.
proc port_chain {net} {
  set chain {}
  set previous "NULL"
  while {$net ne "NULL" && [llength $chain] < 4} {
    set iterms [lsearch -all -inline -exact -not [signal_iterms [$net getITerms]] $previous]
    if {[llength $iterms] != 1} break
    set entry [lindex $iterms 0]
    set inst [$entry getInst]
    lappend chain [format {{"instance": %s, "master": %s, "box": %s}} \
      [quote [$inst getName]] [quote [[$inst getMaster] getName]] [box_list [$inst getBBox]]]
    set others [lsearch -all -inline -exact -not [signal_iterms [$inst getITerms]] $entry]
    if {[llength $others] != 1} break
    set previous [lindex $others 0]
    set net [$previous getNet]
  }
  return "\[[join $chain {, }]\]"
}

# ports
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [format {{"layer": %s, "box": %s}} [quote [[$box getTechLayer] getName]] [box_list $box]]
    }
  }
  set cells 0
  set chain {[]}
  if {$net ne "NULL"} {
    set cells [llength [signal_iterms [$net getITerms]]]
    set chain [port_chain $net]
  }
  lappend ports [format {{"name": %s, "direction": %s, "type": %s, "pins": [%s], "cells": %d, "chain": %s}} \
    [quote [$bterm getName]] [quote [$bterm getIoType]] [quote [$bterm getSigType]] [join $boxes {, }] $cells $chain]
}

# m7 straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [format {{"net": %s, "layer": "M7", "box": %s}} [quote [$net getName]] [box_list $box]]
    }
  }
}

# top row of the core
set top_row "NULL"
foreach row [$block getRows] {
  if {$top_row eq "NULL" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
}
if {$top_row eq "NULL"} {
  puts "integration_tables: $database has no rows"
  exit 1
}

set stream [open $facts_file w]
# spare cells, with the clock net of each spare flip-flop
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_clock_buffer_* [$inst getName]]} continue
  set clock ""
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set clock [[$pin getNet] getName] }

  # in use: a gate that drives a net, or a flop whose data pin left the tie net
  set used false
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {($name ne "QN" && [$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]]) ||
        ($name eq "D" && ![string match spare_*_tie_low [$net getName]])} {
      set used true
    }
  }
  lappend spares [format {{"name": %s, "master": %s, "box": %s, "clock": %s, "used": %s}} \
    [quote [$inst getName]] [quote [[$inst getMaster] getName]] [box_list [$inst getBBox]] [quote $clock] $used]
}

puts $stream "{"
puts $stream "  \"database\": [quote $database],"
puts $stream "  \"die\": [box_list [$block getDieArea]],"
puts $stream "  \"core\": [box_list [$block getCoreArea]],"
puts $stream "  \"top_row\": [box_list [$top_row getBBox]],"
puts $stream "  \"ports\": \[\n    [join $ports ",\n    "]\n  \],"
puts $stream "  \"straps\": \[\n    [join $straps ",\n    "]\n  \],"
puts $stream "  \"spares\": \[\n    [join $spares ",\n    "]\n  \]"
puts $stream "}"
close $stream
puts "integration_tables: [llength $ports] ports and [llength $straps] m7 straps of $database in $facts_file"
