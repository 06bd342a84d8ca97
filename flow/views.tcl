source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set feed_file signoff/agg_combiner.power.toml
# supply pins are cut this long out of the m7 strap under each feed point
set supply_pin_length 2.0
# obstructions stay two tracks clear of a signal pin. At one track the
# router found no access point on the north pins (DRT-0073).
set pin_clearance 2

proc microns {value} { format %.3f [expr {$value / 1000.0}] }

# {net {{layer x y} ...}} in um, as flow/pdn.tcl writes them
proc read_feed_points {file} {
  if {![file readable $file]} { flow_error "no feed point file $file" }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set feeds {}
  foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} { flow_error "$file has no sources.$net list" }
    set body [string range $text [string first \n $text $start] $end]
    foreach line [split $body \n] {
      set line [string trim $line]
      if {$line eq ""} continue
      if {![regexp {^\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\],?$} $line -> layer x y]} {
        flow_error "$file: can't read the line '$line' of sources.$net"
      }
      dict lappend feeds $net [list $layer $x $y]
    }
    if {![dict exists $feeds $net]} { flow_error "$file lists no feed point for $net" }
  }
  return $feeds
}

# rectangles that cover the box but none of the holes, in vertical slabs
proc cover_around {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    lappend edges [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
  }
  set edges [lsort -integer -unique $edges]

  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} { lappend cuts [list $hy0 $hy1] }
    }
    set spans {}
    set bottom $y0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $bottom} { lappend spans [list $bottom [expr {min($low, $y1)}]] }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} { lappend spans [list $bottom $y1] }
    # merge with the slab to the left when the spans are the same
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $left} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }

  set rects {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans { lappend rects [list $left [lindex $span 0] $right [lindex $span 1]] }
  }
  return $rects
}

# the parts of a rectangle outside another
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
  set pieces {}
  if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $cx0)}]
  set right [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} { lappend pieces [list $left $y0 $right $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $left $cy1 $right $y1] }
  return $pieces
}

# metal of other nets inside the pin openings, such as the wire that leaves
# the neighbouring pin, without the shapes of that net's own pins. It is
# written as obstruction so that the chip's router keeps its spacing to it.
proc metal_in_openings {holes pin_shapes} {
  set block [ord::get_db_block]
  set found {}

  # openings by layer and 4 um bin
  set bin 4000
  set binned {}
  dict for {layer layer_holes} $holes {
    foreach hole $layer_holes {
      lassign $hole hx0 hy0 hx1 hy1
      for {set i [expr {$hx0 / $bin}]} {$i <= $hx1 / $bin} {incr i} {
        for {set j [expr {$hy0 / $bin}]} {$j <= $hy1 / $bin} {incr j} { dict lappend binned "$layer $i $j" $hole }
      }
    }
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          foreach layer $layers {
            if {[dict exists $holes $layer]} { lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {[dict exists $holes $layer]} { lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }

    set name [$net getName]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set inside {}
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![dict exists $binned "$layer $i $j"]} continue
          foreach hole [dict get $binned "$layer $i $j"] {
            lassign $hole hx0 hy0 hx1 hy1 owner
            if {$owner eq $name || $x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} continue
            lappend inside [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
          }
        }
      }
      foreach own [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}] {
        if {[lindex $own 0] ne $layer} continue
        set inside [concat {*}[lmap piece $inside {subtract $piece [lrange $own 1 4]}]]
      }
      foreach piece [lsort -unique $inside] { dict lappend found $layer $piece }
    }
  }
  return $found
}

proc write_abstract {file} {
  global routing_layers feed_file supply_pin_length pin_clearance design
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set pins {}
  set holes {}

  # signal pins as placed
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set clearance [expr {$pin_clearance * [$layer getPitch]}]
        dict lappend holes [$layer getName] [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}] [[$term getNet] getName]]
      }
    }
    if {![llength $shapes]} { flow_error "[$term getName] has no pin shape" }
    lappend pins [list [$term getName] [$term getIoType] [$term getSigType] $shapes]
  }

  # a supply pin on the strap under each feed point
  set half_length [expr {round($supply_pin_length * 500)}]
  dict for {net points} [read_feed_points $feed_file] {
    set shapes {}
    foreach point $points {
      lassign $point layer_name x y
      set x [expr {round($x * 1000)}]
      set y [expr {round($y * 1000)}]
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} { flow_error "feed point layer $layer_name is not in the technology" }
      set strap {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
          set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
        if {[llength $strap]} break
      }
      if {![llength $strap]} {
        flow_error [format "feed point %.3f %.3f of %s is on no %s strap" [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net $layer_name]
      }
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 - $sy0 >= $sx1 - $sx0} {
        set rect [list $sx0 [expr {max($sy0, $y - $half_length)}] $sx1 [expr {min($sy1, $y + $half_length)}]]
      } else {
        set rect [list [expr {max($sx0, $x - $half_length)}] $sy0 [expr {min($sx1, $x + $half_length)}] $sy1]
      }
      lappend shapes [list $layer_name {*}$rect]
      dict lappend holes $layer_name [list {*}$rect $net]
    }
    lappend pins [list $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}] $shapes]
  }

  set pin_shapes {}
  foreach pin $pins {
    set net [[$block findBTerm [lindex $pin 0]] getNet]
    dict lappend pin_shapes [$net getName] {*}[lindex $pin 3]
  }
  set extra [metal_in_openings $holes $pin_shapes]

  set stream [open $file w]
  puts $stream "# generated by flow/views.tcl (make lef) from the final database\nVERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $stream "MACRO $design"
  puts $stream "  CLASS BLOCK ;"
  puts $stream "  ORIGIN 0 0 ;"
  puts $stream "  FOREIGN $design 0 0 ;"
  puts $stream "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
  puts $stream "  SYMMETRY X Y ;"
  foreach pin $pins {
    lassign $pin name direction use shapes
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION $direction ;"
    puts $stream "    USE $use ;"
    puts $stream "    PORT"
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      puts $stream "      LAYER $layer ;"
      puts $stream "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
    puts $stream "    END"
    puts $stream "  END $name"
  }

  # every routing layer is taken, except the pins and a pitch around them
  puts $stream "  OBS"
  foreach layer $routing_layers {
    set layer_holes [expr {[dict exists $holes $layer] ? [lmap hole [dict get $holes $layer] {lrange $hole 0 3}] : {}}]
    puts $stream "    LAYER $layer ;"
    set layer_extra [expr {[dict exists $extra $layer] ? [dict get $extra $layer] : {}}]
    foreach rect [concat [cover_around $die_box $layer_holes] $layer_extra] {
      lassign $rect x0 y0 x1 y1
      puts $stream "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
  }
  puts $stream "  END"
  puts $stream "END $design\n\nEND LIBRARY"
  close $stream
}

# the abstract read back against the database: size, every signal pin on
# the die edge where the database has it, supplies on the feed points,
# obstructions on every routing layer and no layer above M7
proc check_abstract {file} {
  global routing_layers feed_file design
  if {![file readable $file]} { flow_error "no LEF $file" }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set errors {}
  set size {}
  set pins {}
  set uses {}
  set obstructed {}
  set section top
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN { set section pin; set pin [lindex $words 1]; dict set pins $pin {} }
      USE { if {$section eq "pin"} { dict set uses $pin [lindex $words 1] } }
      OBS { set section obs }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} { set section top }
        if {$section eq "obs" && [llength $words] == 1} { set section top }
      }
      LAYER {
        set layer [lindex $words 1]
        if {$layer ni $routing_layers} { lappend errors "layer $layer in the LEF is not one of $routing_layers" }
        if {$section eq "obs"} { dict set obstructed $layer 1 }
      }
      RECT {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {$section eq "pin"} { dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1] }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { lappend errors "shape $x0 $y0 $x1 $y1 on $layer lies outside the die" }
      }
    }
  }

  if {$size ne [list $width $height]} { lappend errors "SIZE is '$size', the die is $width by $height" }
  foreach layer $routing_layers {
    if {![dict exists $obstructed $layer]} { lappend errors "no obstruction on $layer" }
  }

  # signal pins
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
      lappend errors "signal $name has no pin"
      continue
    }
    set placed {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    foreach shape [dict get $pins $name] {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 != 0 && $y0 != 0 && $x1 != $width && $y1 != $height} { lappend errors "pin $name at $x0 $y0 is not on the die edge" }
      if {$shape ni $placed} { lappend errors "pin $name $shape is not where the database has it ($placed)" }
    }
    dict unset pins $name
  }

  # supplies, one shape on each feed point
  dict for {net points} [read_feed_points $feed_file] {
    if {![dict exists $pins $net]} {
      lappend errors "no pin $net"
      continue
    }
    set expected [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    if {![dict exists $uses $net] || [dict get $uses $net] ne $expected} { lappend errors "$net is not USE $expected" }
    set shapes [dict get $pins $net]
    if {[llength $shapes] != [llength $points]} {
      lappend errors "$net has [llength $shapes] shapes for [llength $points] feed points"
    }
    foreach point $points {
      lassign $point feed_layer x y
      set found 0
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq $feed_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1 }
      }
      if {!$found} { lappend errors "feed point $feed_layer $x $y of $net has no pin shape" }
    }
    dict unset pins $net
  }
  foreach name [dict keys $pins] { lappend errors "pin $name is not a port of the database" }

  foreach error [lrange $errors 0 19] { puts "lef check: $error" }
  if {[llength $errors]} { flow_error "$file: [llength $errors] errors in the abstract" }
  puts "lef check: $file passes ([llength [$block getBTerms]] pins, obstructions on [join $routing_layers {, }])"
}

# a hand-off SDC must stand alone
proc check_standalone_sdc {file} {
  if {![file readable $file]} { flow_error "no SDC $file" }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found {}
  foreach pattern {{(?n)^\s*source\M.*$} {(?n)^.*\m(read_sdc|include)\M.*$} {(?n)^.*/opt/.*$} {(?n)^.*::env\(.*$}} {
    foreach match [regexp -all -inline $pattern $text] { lappend found [string trim $match] }
  }
  if {![regexp {(?n)^create_clock } $text]} { lappend found "no create_clock" }
  foreach line [lrange $found 0 9] { puts "sdc check: $line" }
  if {[llength $found]} { flow_error "$file refers outside itself or defines no clock" }
  puts "sdc check: $file stands alone"
}

# write_timing_model gives each clocked output one arc, from its latest
# arrival, and the chip reads that arc for hold as well. The early path is
# faster by 8 to 19 ps, mostly because the kit's pins carry a lower
# capacitance for early analysis (rise_capacitance_range). The early model
# is the late one with each clock to output table moved down by the
# difference between the late and the early arrival at the port, and by a
# further 1 ps, because the table keeps the late driver's slope over the load.
set early_margin 1.0

proc arrival_ps {port clock edge side} {
  set found ""
  foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side \
                      -group_path_count 100 -endpoint_path_count 10] {
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
  }
  return $found
}

proc write_early_model {late_file early_file} {
  global early_margin
  unset_timing_derate
  set stream [open $late_file]
  set lines [split [read $stream] \n]
  close $stream

  set out {}
  set pin ""
  set clock ""
  set clocked 0
  set table ""
  set shifted 0
  foreach line $lines {
    if {[regexp {^\s*library\s*\((\w+)\)} $line -> name]} {
      regsub {\((\w+)\)} $line "(${name}_early)" line
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
      set clock ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set clocked [expr {$type in {rising_edge falling_edge}}]
      if {$type eq "falling_edge"} { flow_error "$pin has a falling-edge arc, which the early model does not handle" }
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
      set late [arrival_ps $pin $clock $table max]
      set early [arrival_ps $pin $clock $table min]
      if {$late eq "" || $early eq ""} { flow_error "no $table path from $clock to $pin" }
      set shift [expr {$late - $early + $early_margin}]
      set moved [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $shift}] }]
      set line "$head[join $moved ,]$tail"
      set table ""
      incr shifted
    }
    lappend out $line
  }
  if {$shifted == 0} { flow_error "$late_file has no clock to output table" }
  set stream [open $early_file w]
  puts -nonewline $stream [join $out \n]
  close $stream
  puts "early model: $shifted clock to output tables moved to the early arrival"
}

switch -- $view {
  lef {
    read_db $flow_dir/final.odb
    write_abstract $views_dir/$design.lef
    puts "wrote $views_dir/$design.lef"
    check_abstract $views_dir/$design.lef
  }

  lef_check {
    read_db $flow_dir/final.odb
    check_abstract $::env(VIEW_FILE)
  }

  spef {
    read_db $flow_dir/final.odb
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { flow_error "$flow_dir/final.odb has no routed net to extract" }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # the extraction rules hold one process corner, so every corner gets
    # the same parasitics, under its own name for the top's flow
    foreach corner {SS TT FF} {
      write_spef $views_dir/${design}_$corner.spef
      puts "wrote $views_dir/${design}_$corner.spef ($routed routed nets)"
    }
  }

  liberty {
    # one corner in the session. With several, the fast model takes the
    # slow corner's clock to output.
    read_db $flow_dir/final.odb
    set corner $::env(CORNER)
    read_timing [list $corner]

    # functional mode, without the input drive
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set ::timing_model_view 1
    read_constraints constraints/func.sdc

    # the output arcs are tables over the chip's load, so the constraints'
    # 5 fF is taken off before the parasitics are read. A port load that is
    # in place at the first timing stays in the reduced parasitics of the
    # port's net, and write_timing_model then counted it twice (the clock
    # to output read 4 to 16 ps late).
    set_load 0 [all_outputs]
    read_spef $views_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    puts "wrote $views_dir/${design}_$corner.lib"
    write_early_model $views_dir/${design}_$corner.lib $views_dir/${design}_${corner}_early.lib
    puts "wrote $views_dir/${design}_${corner}_early.lib"
  }

  sdc {
    # each mode read as sign-off reads it, with the port budgets resolved
    # against the extracted tree at all three corners
    read_db $flow_dir/final.odb
    set mode $::env(MODE)
    read_timing {SS SS TT TT FF FF}
    foreach corner {SS TT FF} {
      read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc
    write_sdc -no_timestamp -digits 3 $views_dir/${design}_$mode.sdc
    puts "wrote $views_dir/${design}_$mode.sdc"
    check_standalone_sdc $views_dir/${design}_$mode.sdc
  }

  sdc_check {
    check_standalone_sdc $::env(VIEW_FILE)
  }

  default {
    flow_error "no view $view (lef, lef_check, spef, liberty, sdc or sdc_check)"
  }
}
