# spare-cell clusters for metal-only ECOs, placed among the globally
# placed design ahead of scan stitching. The spare check reads the counts
# below, so a change of the plan must change them too.
set spare_cluster_count 51
set spare_egress_clusters 4

# each cluster in the threshold voltage that most design cells use (RVT,
# 33,962 of 72,295 cells in release 1.2). The scan flop is the design's
# SDFHx1 and the delay cell its hold buffer HB4xp67, so that a metal-only
# ECO can mend hold.
set spare_vt R
set spare_recipe {
  INVx2 2 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1
  AO22x1 1 XOR2x1 1 HB4xp67 1 SDFHx1 1 TIELOx1 1 TIEHIx1 1
}
set spare_pitch 30.0
set spare_reach 30.0
set spare_box {8.0 4.0}

# cluster points in dbu as label, x, y and clock. The grid is centred on
# the core. Inside the macro row only the west band and the channels hold
# rows, and they get clusters of their own, since a grid point there lies
# on a macro or off the middle of a 14 um channel.
proc spare_plan {block} {
  global spare_pitch
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set halo [expr {round([[odb::dbDoubleProperty_find $block macro_halo] getValue] * $dbu)}]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
  if {[llength $macros] != 8} { flow_error "spares: [llength $macros] macros, not 8" }
  set row_west [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
  set row_east [tcl::mathfunc::max {*}[lmap box $macros { $box xMax }]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
  set row_top [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

  set points {}
  for {set column 0} {$column < 9} {incr column} {
    set x [expr {$centre_x + ($column - 4) * $pitch}]
    for {set row 0} {$row < 6} {incr row} {
      set y [expr {round($centre_y + ($row - 2.5) * $pitch)}]
      if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} continue
      if {$y >= $row_bottom && $y <= $row_top && $x < $row_east} continue
      lappend points [list ${column}_$row $x $y]
    }
  }

  # west band, one cluster per 30 um of the macro row's height
  set band_x [expr {([$core xMin] + $row_west - $halo) / 2}]
  set height [expr {$row_top - $row_bottom}]
  set band_count [expr {int(ceil(double($height) / $pitch))}]
  for {set index 0} {$index < $band_count} {incr index} {
    lappend points [list w_$index $band_x [expr {$row_bottom + round(($index + 0.5) * $height / $band_count)}]]
  }

  # channels between facing macros, at a quarter and three quarters
  set edges [lsort -integer -unique [concat {*}[lmap box $macros { list [$box xMin] [$box xMax] }]]]
  set channel 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set gap [expr {$right - $left}]
    if {$gap <= 2 * $halo} continue
    set covered 0
    foreach box $macros {
      if {[$box xMin] < $right && [$box xMax] > $left} { set covered 1 }
    }
    if {$covered} continue
    foreach quarter {1 3} index {0 1} {
      lappend points [list c${channel}_$index [expr {($left + $right) / 2}] [expr {$row_bottom + $quarter * $height / 4}]]
    }
    incr channel
  }
  if {$channel != 4} { flow_error "spares: $channel channels between facing macros, not 4" }

  # a point whose cluster reaches into a macro's halo moves to the nearest
  # free rows, above or below
  set keep_out [lmap box $macros {
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }]
  lassign [spare_extent $block] half_width half_height
  set moved {}
  foreach point $points {
    lassign $point label x y
    foreach box $keep_out {
      lassign $box x1 y1 x2 y2
      if {$x + $half_width <= $x1 || $x - $half_width >= $x2 || $y + $half_height <= $y1 || $y - $half_height >= $y2} continue
      if {$y - $y1 < $y2 - $y} {
        set y [expr {$y1 - $half_height}]
      } else {
        set y [expr {$y2 + $half_height}]
      }
      puts "spares: cluster $label moved out of a macro halo to y [expr {$y / double($dbu)}] um"
    }
    lappend moved [list $label $x $y]
  }
  set points $moved

  # the egress-clock strip is the box of the middle 90% of the egress_clk
  # registers on each axis. Its clusters take an egress_clk flip-flop.
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne "egress_clk"} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 20} { flow_error "spares: [llength $xs] egress_clk registers, too few for the strip" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  set strip [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  set plan {}
  set egress 0
  foreach point $points {
    lassign $point label x y
    lassign $strip x1 y1 x2 y2
    set clock core_clk
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set clock egress_clk
      incr egress
    }
    lappend plan [list $label $x $y $clock]
  }
  if {$egress < 2} {
    lassign $strip x1 y1 x2 y2
    foreach index {0 1} {
      lappend plan [list e_$index [expr {($x1 + $x2) / 2}] [expr {$y1 + ($index + 1) * ($y2 - $y1) / 3}] egress_clk]
    }
  }
  return $plan
}

# masters of one cluster, in placing order
proc spare_masters {} {
  global spare_recipe spare_vt
  set masters {}
  foreach {cell count} $spare_recipe {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $cell $index [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]]
    }
  }
  foreach entry $masters {
    if {[lindex $entry 2] eq "NULL"} { flow_error "spares: no master [lindex $entry 0]_ASAP7_75t_$spare_vt" }
  }
  return $masters
}

# half the width and height of a cluster laid in four rows
proc spare_extent {block} {
  set width 0
  foreach entry [spare_masters] { incr width [[lindex $entry 2] getWidth] }
  set row [[lindex [$block getRows] 0] getSite]
  return [list [expr {($width / 4 + 1000) / 2}] [expr {2 * [$row getHeight]}]]
}

proc insert_spares {} {
  global spare_cluster_count spare_egress_clusters spare_recipe
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  # scan enable behind its port buffer, since no port meets logic
  set scan_en ""
  foreach iterm [[$block findNet scan_en] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set scan_en [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$scan_en eq ""} { flow_error "spares: no port buffer on scan_en" }
  set plan [spare_plan $block]
  set masters [spare_masters]
  set half_width [lindex [spare_extent $block] 0]

  set egress 0
  set cells 0
  foreach cluster $plan {
    lassign $cluster label x y clock
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} { flow_error "spares: no net $clock" }
    set tie_net [odb::dbNet_create $block spare_${label}_tie_low]

    # four rows from the row at the point, left to right, each about a
    # quarter of the cluster's width
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - 2) * $row_height}]
    set left [expr {[$core xMin] + (($x - $half_width - [$core xMin]) / $site_width) * $site_width}]
    set cursor $left
    set row 0
    foreach entry $masters {
      lassign $entry cell index master
      set inst [odb::dbInst_create $block $master spare_${label}_${cell}_$index]
      if {$cursor + [$master getWidth] > $left + 2 * $half_width && $row < 3} {
        incr row
        set cursor $left
      }
      $inst setLocation $cursor [expr {$row_y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      incr cells

      switch -glob -- $cell {
        TIELO* { [$inst findITerm L] connect $tie_net }
        TIEHI* {}
        SDFH* {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_en
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
        }
      }
    }
    if {$clock eq "egress_clk"} { incr egress }
  }

  set expected_cells [expr {$spare_cluster_count * [tcl::mathop::+ {*}[dict values $spare_recipe]]}]
  puts "spares: [llength $plan] clusters of [llength $masters] cells, $cells cells, $egress clusters on egress_clk"
  if {[llength $plan] != $spare_cluster_count || $cells != $expected_cells || $egress != $spare_egress_clusters} {
    flow_error "spares: the plan gives [llength $plan] clusters ($egress on egress_clk) and $cells cells, the counts above say $spare_cluster_count ($spare_egress_clusters) and $expected_cells"
  }
}

# spare gates keep their ties and stay unloaded. A connect stops on a
# dont_touch instance, so this follows global_connect. The flip-flops stay
# free for the clock tree and scan repair.
proc protect_spares {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr count
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_low [$net getName]]} { $net setDoNotTouch 1 }
  }
  puts "spares: $count gates dont_touch"
}
