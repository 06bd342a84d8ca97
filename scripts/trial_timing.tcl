# the model is read by OpenSTA on its own, the rest by OpenROAD
if {[info commands ord::get_db] ne ""} {
  source [file join [file dirname [info script]] .. flow common.tcl]
} else {
  set design agg_combiner
  proc flow_error {message} {
    puts "FLOW-ERROR: $message"
    error $message
  }
}

set step $::env(TRIAL_STEP)
set trial_dir $::env(TRIAL_DIR)
set views $::env(TRIAL_VIEWS)
file mkdir $trial_dir

set clocks {core_clk 909 egress_clk 1250}
set probe_inputs {in_data[0] in_data[128] in_valid out_ready scan_in[0] scan_in[11]}
set probe_outputs {in_ready out_data[0] out_data[255] out_valid scan_out[0] scan_out[11]}
# largest difference between model and netlist, in ps
set bound 5.0

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# setup and hold margins from the port into the block, each as
# write_timing_model defines them: data delay less the capture clock's
# insertion plus the register's check, or the reverse for hold
proc input_margins {port clock} {
  set margins {}
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach path_end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min_max \
                      -group_path_count 100000 -endpoint_path_count 2] {
    if {![$path_end is_check] || [$path_end is_path_delay]} continue
    set role [$path_end check_role]
    if {$role ni {setup hold}} continue
    set arrival [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    set check [$path_end margin]
    set margin [expr {$role eq "setup" ? $arrival - $latency + $check : $latency - $arrival + $check}]
    if {![dict exists $margins $role] || $margin > [dict get $margins $role]} { dict set margins $role $margin }
  }
  unset_input_delay -clock $clock [get_ports $port]
  return $margins
}

# latest and earliest arrival at the port after the clock's edge at its own port
proc output_arrivals {port clock} {
  set arrivals {}
  set_output_delay 0 -clock $clock [get_ports $port]
  foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay min_max \
                      -group_path_count 10 -endpoint_path_count 4] {
    set arrival [$path_end data_arrival_time]
    if {[$path_end min_max] eq "max"} {
      if {![dict exists $arrivals late] || $arrival > [dict get $arrivals late]} { dict set arrivals late $arrival }
    } else {
      if {![dict exists $arrivals early] || $arrival < [dict get $arrivals early]} { dict set arrivals early $arrival }
    }
  }
  unset_output_delay -clock $clock [get_ports $port]
  return $arrivals
}

proc measure {file} {
  global clocks probe_inputs probe_outputs
  set stream [open $file w]
  foreach port $probe_inputs {
    if {![llength [get_ports -quiet $port]]} { puts $stream "$port - missing -"; continue }
    foreach clock [dict keys $clocks] {
      dict for {kind value} [input_margins $port $clock] { puts $stream "$port $clock $kind [ps $value]" }
    }
  }
  foreach port $probe_outputs {
    if {![llength [get_ports -quiet $port]]} { puts $stream "$port - missing -"; continue }
    foreach clock [dict keys $clocks] {
      dict for {kind value} [output_arrivals $port $clock] { puts $stream "$port $clock $kind [ps $value]" }
    }
  }
  close $stream
  puts "wrote $file"
}

proc read_figures {file} {
  if {![file readable $file]} { flow_error "no figures $file" }
  set figures {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} { flow_error "$file: can't read '$line'" }
    lassign $line port clock kind value
    dict set figures [list $port $clock $kind] $value
  }
  close $stream
  return $figures
}

switch -- $step {
  model {
    # the model alone, placed in a wrapper with the block's ports. The
    # clocks start at the block's own clock pins, so the insertion delay
    # must come from the model's arcs.
    set corner $::env(CORNER)
    set liberty $views/${design}_$corner.lib
    set early_liberty $views/${design}_${corner}_early.lib
    foreach file [list $liberty $early_liberty] {
      if {![file readable $file]} { flow_error "no Liberty $file" }
    }
    read_liberty -max $liberty
    read_liberty -min $early_liberty

    set netlist_header {}
    set stream [open $views/$design.v]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend netlist_header [list $direction $range $name]
      }
      if {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+)\s} $line]} break
    }
    close $stream
    set wrapper $trial_dir/model_top.v
    set stream [open $wrapper w]
    puts $stream "module trial_top ([join [lmap port $netlist_header {lindex $port 2}] {, }]);"
    foreach port $netlist_header {
      lassign $port direction range name
      puts $stream "  $direction $range$name;"
    }
    puts $stream "  $design u_block ([join [lmap port $netlist_header {format {.%1$s(%1$s)} [lindex $port 2]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design trial_top

    dict for {clock period} $clocks { create_clock -name $clock -period $period [get_ports $clock] }
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]
    measure $trial_dir/model_$corner.txt
  }

  netlist {
    # the block on its own netlist and parasitics, in functional mode
    # without the input drive, as the model was written. write_timing_model
    # leaves out the derates and the port budgets, so they go here too.
    set corner $::env(CORNER)
    read_physical
    read_timing [list $corner]
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef

    set ::env(SIGNOFF_MODE) func
    set ::timing_model_view 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    foreach clock [dict keys $clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    measure $trial_dir/netlist_$corner.txt
  }

  compare {
    set failures {}
    set rows {}
    foreach corner {SS TT FF} {
      set netlist [read_figures $trial_dir/netlist_$corner.txt]
      set model [read_figures $trial_dir/model_$corner.txt]
      foreach port [concat $probe_inputs $probe_outputs] {
        set found 0
        foreach key [dict keys $netlist] { if {[lindex $key 0] eq $port} { set found 1 } }
        if {!$found} { lappend failures "$corner $port: no figure on the netlist" }
      }
      dict for {key value} $netlist {
        lassign $key port clock kind
        if {$kind eq "missing"} {
          lappend failures "$corner $port: not a port of the netlist"
          continue
        }
        if {![dict exists $model $key]} {
          lappend failures "$corner $port: the model has no $kind arc to $clock"
          lappend rows [list $corner $port $clock $kind - $value - FAIL]
          continue
        }
        set modelled [dict get $model $key]
        set difference [format %.1f [expr {$modelled - $value}]]
        # an early arc may come earlier than the netlist's and a hold arc may
        # ask more, each by the bound, but never the other way
        switch -- $kind {
          early { set good [expr {$difference <= 0 && $difference >= -$bound}] }
          hold { set good [expr {$difference >= 0 && $difference <= $bound}] }
          default { set good [expr {abs($difference) <= $bound}] }
        }
        set verdict [expr {$good ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { lappend failures "$corner $port $clock $kind: model $modelled ps, netlist $value ps" }
        lappend rows [list $corner $port $clock $kind $modelled $value $difference $verdict]
      }
      dict for {key value} $model {
        if {[lindex $key 2] eq "missing"} { lappend failures "$corner [lindex $key 0]: not a port of the model" }
      }
    }

    set stream [open $trial_dir/comparison.txt w]
    puts $stream [format "%-6s %-14s %-10s %-6s %9s %9s %7s  %s" corner port clock figure model netlist diff verdict]
    foreach row $rows { puts $stream [format "%-6s %-14s %-10s %-6s %9s %9s %7s  %s" {*}$row] }
    close $stream
    puts [exec cat $trial_dir/comparison.txt]
    foreach failure $failures { puts "trial: $failure" }
    if {[llength $failures]} { flow_error "[llength $failures] differences or missing arcs (bound $bound ps)" }
    puts "trial: model and netlist agree within $bound ps at every probe, with no early arc later and no hold arc smaller"
  }

  default {
    flow_error "no step $step (model, netlist or compare)"
  }
}
