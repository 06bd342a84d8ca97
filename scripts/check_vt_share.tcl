source scripts/checks.tcl

open_check_db check_vt_share
set block [ord::get_db_block]
set limit 0.35

# placed standard cells by threshold voltage, with and without the cells
# that have no signal pin (taps, fillers, decaps)
set counts [dict create all {SL 0 L 0 R 0 other 0} logic {SL 0 L 0 R 0 other 0}]
set unplaced 0
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![string match CORE* [$master getType]]} {
    dict incr skipped [$master getType]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict with counts { dict incr all $flavour }
  set signal_pins [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
  if {[llength $signal_pins]} {
    dict with counts { dict incr logic $flavour }
  }
}

proc share {flavours} {
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  return [list $total [expr {$total ? double([dict get $flavours SL]) / $total : 0.0}]]
}
lassign [share [dict get $counts all]] total slvt_share
lassign [share [dict get $counts logic]] logic_total logic_share

dict for {group flavours} $counts {
  lassign [share $flavours] cells fraction
  set label [expr {$group eq "all" ? "placed standard cells" : "without physical-only cells"}]
  puts [format "check_vt_share: %-28s %7d  SLVT %6d (%5.1f%%)  LVT %6d  RVT %6d  other %d" $label $cells \
    [dict get $flavours SL] [expr {100 * $fraction}] [dict get $flavours L] [dict get $flavours R] [dict get $flavours other]]
}
dict for {type count} $skipped {
  puts "check_vt_share: note: $count instances of class $type are not standard cells and are not counted"
}

# the specification counts every placed standard cell, physical-only cells included
if {$unplaced} {
  fail "$unplaced standard cells are not placed"
}
if {!$total} {
  fail "no placed standard cell"
}
if {$slvt_share > $limit} {
  fail [format "SLVT is %.1f%% of the placed standard cells, above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $limit}]]
} elseif {$logic_share > $limit} {
  puts [format "check_vt_share: note: without physical-only cells SLVT is %.1f%%, above %.0f%%" \
    [expr {100 * $logic_share}] [expr {100 * $limit}]]
}
stop_on_failures check_vt_share
puts [format "check_vt_share: PASS, SLVT %.1f%% of %d placed standard cells (%.1f%% of %d without physical-only cells), limit %.0f%%" \
  [expr {100 * $slvt_share}] $total [expr {100 * $logic_share}] $logic_total [expr {100 * $limit}]]
