source flow/common.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK-FAIL: $message"
}

# exit on the failures so far, naming the check and its database
proc stop_on_failures {check} {
  set count [llength $::failures]
  if {!$count} return
  set place [expr {[info exists ::database] ? " in $::database" : ""}]
  puts "$check: FAIL, $count [expr {$count == 1 ? "failure" : "failures"}]$place"
  exit 1
}

# the database that CHECK_DB names
proc open_check_db {check} {
  if {![info exists ::env(CHECK_DB)]} {
    fail "CHECK_DB does not name a database"
  } elseif {![file isfile $::env(CHECK_DB)]} {
    fail "no database $::env(CHECK_DB)"
  }
  stop_on_failures $check
  set ::database $::env(CHECK_DB)
  read_db $::database
  puts "$check: database $::database"
}
