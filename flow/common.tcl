set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set design agg_combiner
set_thread_count $::env(NUM_THREADS)

proc flow_error {message} {
  puts "FLOW-ERROR: $message"
  error $message
}

proc read_physical {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

# the kit's cells first, so that the session's units are ps and fF
proc liberty_files {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
    }
  }
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib
  return $files
}

proc read_timing {corners} {
  if {[llength $corners] == 1} {
    foreach file [liberty_files [lindex $corners 0]] { read_liberty $file }
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [liberty_files $corner] { read_liberty -corner $name $file }
  }
}

# a constraint that matches nothing is an error here, not a warning
proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [format {
      set found [::unchecked_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        flow_error "%1$s [lindex $args end] matches nothing"
      }
      return $found
    } $command]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$failed} {
    flow_error "reading $file: $message"
  }
}

proc check_constraints {} {
  set log [file join $::flow_dir reports check_setup.txt]
  file mkdir [file dirname $log]
  tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {[string trim $text] ne ""} {
    puts $text
    flow_error "check_setup found unconstrained or unclocked logic (see $log)"
  }
}

proc write_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "wrote $flow_dir/$name.odb"
}

proc count_instances {} {
  set cells 0
  set macros 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return [list $cells $macros $area]
}

# share of a routing layer's tracks inside the core that the supply straps
# take: a track counts when a wire of minimum width on it would come closer
# to a strap than the spacing that the strap's width needs
proc strap_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set core [$block getCoreArea]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { flow_error "$layer_name has no tracks" }
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set tracks [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]
  set taken {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        if {$length < 4 * $width} continue
        set reach [expr {$width / 2.0 + [$layer getSpacing $width $length] + [$layer getWidth] / 2.0}]
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
        foreach track $tracks {
          if {abs($track - $centre) < $reach} { dict set taken $track 1 }
        }
      }
    }
  }
  return [expr {double([dict size $taken]) / [llength $tracks]}]
}

# picture of the placement, one colour for each unit
proc draw_placement {stem} {
  set block [ord::get_db_block]
  set stream [open $stem.cells.txt w]
  set boxes [list [list die [$block getDieArea]] [list core [$block getCoreArea]]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$inst getName] {
      u_ingress/* { set kind ingress }
      g_bank*/u_queue/* { set kind bank_queue }
      g_bank*/u_pipe/* { set kind bank_pipe }
      u_egress/u_out_stage/* { set kind egress_clock }
      u_egress/* { set kind egress }
      default { set kind other }
    }
    if {[$master isBlock]} { set kind macro }
    if {[$master getType] eq "CORE_WELLTAP"} { set kind tap }
    lappend boxes [list $kind [$inst getBBox]]
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] { lappend boxes [list pin [$pin getBBox]] }
  }
  foreach entry $boxes {
    lassign $entry kind box
    puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
  close $stream
  exec python3 scripts/draw_layout.py $stem.cells.txt $stem.png
}

proc clock_slack {clock corner side} {
  set group [list $clock]
  set worst [find_timing_paths -path_group $group -corner $corner -path_delay $side -group_path_count 1]
  set worst [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $group -corner $corner -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
    incr count
  }
  return [list $worst [sta::time_sta_ui $total] $count]
}

# slack for each clock, cells, utilization and threshold voltages
proc report_stage_summary {stage} {
  global flow_dir
  set block [ord::get_db_block]
  set reports $flow_dir/reports
  file mkdir $reports
  set summary [open $reports/$stage.txt w]
  foreach group {core_clk egress_clk {path delay}} {
    lassign [clock_slack $group slow max] wns tns count
    puts $summary [format "setup %-10s slow  worst slack %8s ps  tns %10.1f ps  %6d failing endpoints" $group $wns $tns $count]
    lassign [clock_slack $group fast min] wns tns count
    puts $summary [format "hold  %-10s fast  worst slack %8s ps  tns %10.1f ps  %6d failing endpoints" $group $wns $tns $count]
  }
  lassign [count_instances] cells macros area
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set macro_area [expr {8 * 16.72 * 84.0}]
  puts $summary [format "cells %d (without taps), macros %d, cell area %.1f um2" $cells $macros $area]
  puts $summary [format "utilization %.1f%% of the core with macros, %.1f%% of the area beside them" \
    [expr {100 * ($area + $macro_area) / $core_area}] [expr {100 * $area / ($core_area - $macro_area)}]]
  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  puts $summary [format "threshold voltages: lvt %.1f%%, rvt %.1f%%, slvt %.1f%% of %d cells" \
    [expr {100.0 * [dict get $flavours L] / $total}] [expr {100.0 * [dict get $flavours R] / $total}] \
    [expr {100.0 * [dict get $flavours SL] / $total}] $total]
  close $summary
  puts [exec cat $reports/$stage.txt]
  if {[dict get $flavours SL] > 0.35 * $total} {
    puts "FLOW-WARNING: slvt cells are above 35%"
  }
}

# the clock port behind a clock pin, traced back through gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
