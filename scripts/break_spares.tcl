source flow/common.tcl

# a faulty copy of a database for the spare check. BREAK_KIND=cluster
# removes a whole cluster with its tie net, BREAK_KIND=output joins a spare
# inverter's output to a net that a design cell reads. On an ECO database,
# unlisted-output and unlisted-input take a gate of the used cluster that
# CHECK_SPARES_USED does not name, and join its output to such a net or
# move one of its inputs off the tie net onto it. The dont_touch flags stop
# these edits, so they are lifted for them.
set kind $::env(BREAK_KIND)
set label [expr {[info exists ::env(BREAK_CLUSTER)] ? $::env(BREAK_CLUSTER) : "4_1"}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# the input net of the design gate nearest a spare, and its reader
proc design_net_near {block spare} {
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || ![regexp {^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
      set best $net
      set best_distance $distance
      set reader "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$best eq ""} { flow_error "no design net near [$spare getName]" }
  return [list $best $reader]
}

# the first gate, by name, of the used cluster that the list leaves out
proc unlisted_gate {block} {
  if {![info exists ::env(CHECK_SPARES_USED)] || ![file isfile $::env(CHECK_SPARES_USED)]} {
    flow_error "BREAK_KIND=$::env(BREAK_KIND) needs the list of used spares in CHECK_SPARES_USED"
  }
  set channel [open $::env(CHECK_SPARES_USED)]
  set listed {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(spare_\S+)\s} $line -> name]} { dict set listed $name 1 }
  }
  close $channel
  if {![dict size $listed]} { flow_error "$::env(CHECK_SPARES_USED) lists no spare" }
  regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [lindex [dict keys $listed] 0] -> label
  set names [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[string match spare_${label}_* $name] && ![regexp {^(TIE|SDFH)} [[$inst getMaster] getName]] && ![dict exists $listed $name] ? $name : [continue]}
  }]
  if {![llength $names]} { flow_error "every gate of cluster $label is listed in $::env(CHECK_SPARES_USED)" }
  return [$block findInst [lindex [lsort $names] 0]]
}

switch -- $kind {
  cluster {
    set tie_net [$block findNet spare_${label}_tie_low]
    if {$tie_net eq "NULL"} { flow_error "no net spare_${label}_tie_low in $::env(CHECK_DB)" }
    $tie_net setDoNotTouch 0
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match spare_${label}_* [$inst getName]]} continue
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
    if {!$removed} { flow_error "no cluster $label in $::env(CHECK_DB)" }
    odb::dbNet_destroy $tie_net
    puts "break: cluster $label removed, $removed cells and spare_${label}_tie_low"
  }
  output {
    set spare [$block findInst spare_${label}_INVx2_0]
    if {$spare eq "NULL"} { flow_error "no spare_${label}_INVx2_0 in $::env(CHECK_DB)" }
    lassign [design_net_near $block $spare] best reader
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $best
    $spare setDoNotTouch 1
    puts "break: spare_${label}_INVx2_0/Y joined to [$best getName], which $reader reads"
  }
  unlisted-output {
    set spare [unlisted_gate $block]
    lassign [design_net_near $block $spare] best reader
    set output [$spare getFirstOutput]
    $spare setDoNotTouch 0
    $output connect $best
    $spare setDoNotTouch 1
    puts "break: [$spare getName]/[[$output getMTerm] getName] joined to [$best getName], which $reader reads"
  }
  unlisted-input {
    set spare [unlisted_gate $block]
    lassign [design_net_near $block $spare] best reader
    set input [lindex [lmap iterm [$spare getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set tie_net [$input getNet]
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $input disconnect
    $input connect $best
    $tie_net setDoNotTouch 1
    $spare setDoNotTouch 1
    puts "break: [$spare getName]/[[$input getMTerm] getName] moved from [$tie_net getName] to [$best getName], which $reader reads"
  }
  default { flow_error "BREAK_KIND is '$kind', not cluster, output, unlisted-output or unlisted-input" }
}
write_db $::env(BREAK_DB)
puts "break: wrote $::env(BREAK_DB)"
