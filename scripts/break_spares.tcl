source flow/common.tcl

# a faulty copy of a database for the spare check. BREAK_KIND=cluster
# removes a whole cluster with its tie net, BREAK_KIND=output joins a spare
# inverter's output to a net that a design cell reads. The dont_touch
# flags stop both edits, so they are lifted for them.
set kind $::env(BREAK_KIND)
set label [expr {[info exists ::env(BREAK_CLUSTER)] ? $::env(BREAK_CLUSTER) : "4_1"}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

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
    lassign [$spare getLocation] spare_x spare_y

    # the input net of the nearest design gate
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
    if {$best eq ""} { flow_error "no design net near spare_${label}_INVx2_0" }

    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $best
    $spare setDoNotTouch 1
    puts "break: spare_${label}_INVx2_0/Y joined to [$best getName], which $reader reads"
  }
  default { flow_error "BREAK_KIND is '$kind', neither cluster nor output" }
}
write_db $::env(BREAK_DB)
puts "break: wrote $::env(BREAK_DB)"
