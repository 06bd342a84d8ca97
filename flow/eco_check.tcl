# The layout around the ECO's open nets, checked with the router's checker
# in a session of its own on the routed database.
#
# The router judges its new wires against held wiring by fewer rules, and
# corner spacing to held wires was first seen by sign-off (run sc-4). The
# same checker in the ECO's own session found none of the 12 pairs that
# sign-off reported on sc-6, since it read the router's state of that
# session, where held wiring is special wiring; read from the written
# database it found the 12 and one more (run sc-6c). It therefore runs here,
# after the ECO script has written its database.
#
# A held net that a violation names is appended to ECO_OPEN_NETS, for the
# ECO's next attempt to open from the start, and the script fails.
# ECO_TOUCHED_NETS names the file in which the ECO script listed its open
# nets, ECO_CHECK_DB the routed database.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# The layout around every open net is checked in tiles of 20 um, each read
# with 2 um of margin so that no shape is cut at the edge of the part that
# is judged. The checker also reports spacing within one net and between nets
# that sign-off passes, 18 pairs on the release database and one pair of
# open nets that the router had judged itself (run sc-5), so only a
# violation between an open and a held net counts.
proc open_net_tiles {nets tile} {
  set tiles [dict create]
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {![llength $xs]} continue
    set x_low [expr {([tcl::mathfunc::min {*}$xs] - 1000) / $tile}]
    set x_high [expr {([tcl::mathfunc::max {*}$xs] + 1000) / $tile}]
    set y_low [expr {([tcl::mathfunc::min {*}$ys] - 1000) / $tile}]
    set y_high [expr {([tcl::mathfunc::max {*}$ys] + 1000) / $tile}]
    for {set column $x_low} {$column <= $x_high} {incr column} {
      for {set row $y_low} {$row <= $y_high} {incr row} {
        dict set tiles "$column $row" 1
      }
    }
  }
  return [lsort [dict keys $tiles]]
}

# violations between an open and a held net, as type, layer, box and nets
proc tile_violations {tiles tile rim nets report} {
  set found {}
  foreach key $tiles {
    lassign $key column row
    set x0 [expr {$column * $tile}]
    set y0 [expr {$row * $tile}]
    file delete $report
    drt::check_drc -box [list [expr {$x0 - $rim}] [expr {$y0 - $rim}] [expr {$x0 + $tile + $rim}] [expr {$y0 + $tile + $rim}]] \
      -output_file $report
    if {![file exists $report]} { flow_error "check_drc wrote no report for the tile at $x0 $y0" }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set entries [regexp -all -inline $pattern $text]
    set listed [regexp -all {violation type:} $text]
    if {[llength $entries] != 8 * $listed} {
      flow_error "$report lists $listed violations, of which [expr {[llength $entries] / 8}] could be read"
    }
    foreach {match type sources x1 y1 x2 y2 layer} $entries {
      set x [expr {($x1 + $x2) * 500}]
      set y [expr {($y1 + $y2) * 500}]
      if {$x < $x0 || $x >= $x0 + $tile || $y < $y0 || $y >= $y0 + $tile} continue
      set pair {}
      foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni $pair} { lappend pair $name }
      }
      set open 0
      foreach name $pair {
        if {[dict exists $nets $name]} { incr open }
      }
      if {[llength $pair] != 2 || $open != 1} continue
      lappend found [list $type $layer $x1 $y1 $x2 $y2 [lsort $pair]]
    }
  }
  return [lsort -unique $found]
}

# the nets that the ECO script opened, by name
set touched_file $::env(ECO_TOUCHED_NETS)
if {![file readable $touched_file]} { flow_error "no list of open nets $touched_file" }
set stream [open $touched_file]
set touched [dict create]
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_error "no net $name, named in $touched_file" }
  dict set touched $name $net
}
close $stream
if {![dict size $touched]} { flow_error "$touched_file names no net" }

set check_tile 20000
set check_rim 2000
set tiles [open_net_tiles $touched $check_tile]
if {![llength $tiles]} { flow_error "no tile around the open nets" }
set check_started [clock seconds]
set new_violations [tile_violations $tiles $check_tile $check_rim $touched $reports/eco_check.rpt]
set stream [open $reports/eco_check_new.txt w]
foreach violation $new_violations { puts $stream $violation }
close $stream
puts "eco check: [dict size $touched] open nets, [llength $tiles] tiles checked in [expr {[clock seconds] - $check_started}] s, [llength $new_violations] violations between an open and a held net"
foreach violation $new_violations {
  puts "eco check: $violation"
}

if {[llength $new_violations]} {
  set names {}
  foreach violation $new_violations {
    foreach name [lindex $violation 6] {
      if {[dict exists $touched $name] || $name in $names} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { flow_error "a violation names $name, which is no net" }
      if {[$net getSigType] in {POWER GROUND}} {
        flow_error "a violation between an open net and the supply net $name, which the ECO does not reroute"
      }
      lappend names $name
    }
  }
  set stream [open $::env(ECO_OPEN_NETS) a]
  puts $stream [join $names \n]
  close $stream
  flow_error "[llength $new_violations] violations around the change, [llength $names] held nets named by them join the open nets of the next attempt"
}
