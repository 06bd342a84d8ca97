source [file join [file dirname [info script]] .. flow common.tcl]

set trial_dir $::env(TRIAL_DIR)
set lef $::env(TRIAL_VIEWS)/$design.lef
file mkdir $trial_dir
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}

# no layer above M7 in the abstract, checked in the text before the LEF
# reader sees it
if {![file readable $lef]} { flow_error "no LEF $lef" }
set stream [open $lef]
set text [read $stream]
close $stream
set pin ""
set bad_layers {}
foreach line [split $text \n] {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer ni $allowed_layers} {
    lappend bad_layers "$layer (pin $pin)"
  }
}
if {[llength $bad_layers]} { flow_error "$lef uses layers beyond M7: [lsort -unique $bad_layers]" }

read_physical
read_lef $lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { flow_error "$lef defines no $design" }
set width [$master getWidth]
set height [$master getHeight]

# the pins that the chip nets reach, one on each interface
set probes {in_data[0] west out_data[0] east core_clk north}
dict for {name side} $probes {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { flow_error "$lef has no pin $name" }
  set boxes [[lindex [$mterm getMPins] 0] getGeometry]
  if {![llength $boxes]} { flow_error "pin $name has no shape on a known layer" }
  set box [lindex $boxes 0]
  dict set pin_box $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# two blocks in a chip, one of them mirrored, with a channel between the
# egress edges. The margins leave room for the chip's ports.
set margin 17280
set channel 30000
set die_width [expr {2 * $width + $channel + 2 * $margin + 4000}]
set die_height [expr {$height + 2 * $margin}]
set def $trial_dir/trial_chip.def
set stream [open $def w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN trial_chip ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $stream "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $stream "COMPONENTS 2 ;\n- u_port0 $design ;\n- u_port1 $design ;\nEND COMPONENTS\nEND DESIGN"
close $stream
read_def $def
set block [ord::get_db_block]
source $platform_dir/openRoad/make_tracks.tcl

# place each block at the first site from the given corner where every
# probe pin is centred on a track of its layer
proc on_track {layer_name coordinate axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lsearch -sorted -integer $tracks $coordinate] >= 0}]
}

proc pin_centre {inst name} {
  global pin_box width
  lassign [dict get $pin_box $name] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[$inst getOrient] eq "MY"} { set x [expr {$width - $x}] }
  lassign [$inst getLocation] left bottom
  return [list $layer [expr {$left + $x}] [expr {$bottom + $y}]]
}

proc probe_on_tracks {inst} {
  global probes tech
  dict for {name side} $probes {
    lassign [pin_centre $inst $name] layer x y
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    if {![on_track $layer [expr {$vertical ? $x : $y}] [expr {$vertical ? "x" : "y"}]]} { return 0 }
  }
  return 1
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
if {$site eq "NULL"} { flow_error "no site asap7sc7p5t in the cell LEFs" }
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach inst_name {u_port0 u_port1} orient {R0 MY} start_x [list $margin [expr {$margin + $width + $channel}]] {
  set inst [$block findInst $inst_name]
  $inst setOrient $orient
  set placed 0
  for {set step 0} {$step < 64 && !$placed} {incr step} {
    set x [expr {$start_x + $step * $site_width}]
    for {set row 0} {$row < 64 && !$placed} {incr row 2} {
      $inst setLocation $x [expr {$margin + $row * $row_height}]
      set placed [probe_on_tracks $inst]
    }
  }
  if {!$placed} { flow_error "no site near $start_x puts the pins of $inst_name on tracks" }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "trial: %s %s at %.3f %.3f (%d sites, %d rows from the die corner)" $inst_name $orient \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$x / $site_width}] [expr {$y / $row_height}]]
}

# a chip port for each probe pin, on the die edge that the pin faces, on
# the pin's own layer for west, east and north. The egress pins face the
# channel, so their ports are on the south edge on M5.
set nets {}
foreach inst_name {u_port0 u_port1} {
  set inst [$block findInst $inst_name]
  dict for {name side} $probes {
    lassign [pin_centre $inst $name] layer x y
    set port_name "[string range $inst_name 2 end]_[regsub -all {[\[\]]} $name {}]"
    set net [odb::dbNet_create $block $port_name]
    [$inst findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $port_name]
    $bterm setIoType [expr {$name eq "out_data\[0\]" ? "OUTPUT" : "INPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    set pin_layer [$tech findLayer $layer]
    set half [expr {[$pin_layer getWidth] / 2}]
    set depth 200
    if {$side eq "north"} {
      odb::dbBox_create $bpin $pin_layer [expr {$x - $half}] [expr {$die_height - $depth}] [expr {$x + $half}] $die_height
    } elseif {$side eq "east" && $inst_name eq "u_port1" || $side eq "west" && $inst_name eq "u_port0"} {
      set edge_x [expr {$x < $die_width / 2 ? 0 : $die_width - $depth}]
      odb::dbBox_create $bpin $pin_layer $edge_x [expr {$y - $half}] [expr {$edge_x + $depth}] [expr {$y + $half}]
    } else {
      # ports of the pins in the channel, on the nearest M5 track to the
      # south, 2 um into the channel
      set m5 [$tech findLayer M5]
      set m5_half [expr {[$m5 getWidth] / 2}]
      set port_x [expr {$x + ($x < $die_width / 2 ? 2000 : -2000)}]
      set tracks [[$block findTrackGrid $m5] getGridX]
      set port_x [lindex $tracks [lsearch -sorted -integer -bisect $tracks $port_x]]
      odb::dbBox_create $bpin $m5 [expr {$port_x - $m5_half}] 0 [expr {$port_x + $m5_half}] $depth
    }
    $bpin setPlacementStatus FIRM
    dict set nets $port_name [list $inst_name $name]
  }
}

# route only these nets
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $trial_dir/route_drc.rpt -verbose 1
write_def $trial_dir/trial_chip_routed.def

# every net must reach its block pin on the pin's layer, with no
# violation from the router
set failures {}
if {![file readable $trial_dir/route_drc.rpt]} { flow_error "the router wrote no report $trial_dir/route_drc.rpt" }
set violations [regexp -all -line {^\s*violation type:} [exec cat $trial_dir/route_drc.rpt]]
if {$violations} { lappend failures "$violations routing violations in $trial_dir/route_drc.rpt" }
proc touches {box bounds} {
  lassign $box x0 y0 x1 y1
  expr {$x0 <= [$bounds xMax] && $x1 >= [$bounds xMin] && $y0 <= [$bounds yMax] && $y1 >= [$bounds yMin]}
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {port_name target} $nets {
  lassign $target inst_name name
  set net [$block findNet $port_name]
  set iterm [[$block findInst $inst_name] findITerm $name]
  lassign [pin_centre [$block findInst $inst_name] $name] layer
  set pin_bounds [$iterm getBBox]
  set bterm_bounds [[$block findBTerm $port_name] getBBox]
  if {[$net getWire] eq "NULL"} {
    lappend failures "$port_name is not routed"
    continue
  }
  set reached_pin 0
  set reached_port 0
  set layers {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set shape_layer [[$shape getTechLayer] getName]
      dict set layers $shape_layer 1
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$shape_layer eq $layer && [touches $box $pin_bounds]} { set reached_pin 1 }
      if {[touches $box $bterm_bounds]} { set reached_port 1 }
    }
  }
  puts "trial: $port_name to $inst_name/$name on $layer: wires on [lsort [dict keys $layers]], pin reached $reached_pin, port reached $reached_port"
  if {!$reached_pin} { lappend failures "$port_name does not reach $inst_name/$name on $layer" }
  if {!$reached_port} { lappend failures "$port_name does not reach its chip port" }
}

foreach failure $failures { puts "trial: $failure" }
if {[llength $failures]} { flow_error "placement trial failed ([llength $failures] problems)" }
puts "trial: both blocks placed and every probe pin routed from the chip edge"
