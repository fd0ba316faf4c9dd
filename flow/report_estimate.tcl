source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ENDPOINT SLACK
# The same endpoints are timed on the global-route estimate and on the
# extracted parasitics of the routed layout.
proc endpoint_slacks {corner side} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 150] {
    dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

estimate_parasitics -global_routing
foreach {corner side} {slow max typical min fast min} {
  set estimate($corner,$side) [endpoint_slacks $corner $side]
}
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
foreach {corner side} {slow max typical min fast min} {
  set extracted($corner,$side) [endpoint_slacks $corner $side]
}

# COMPARISON
# Endpoints are ranked by their extracted slack, and the estimate's error is
# the estimate minus the extraction.
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set lines {}
foreach {corner side} {slow max typical min fast min} {
  set ranked [lsort -real -stride 2 -index 1 $extracted($corner,$side)]
  foreach count {50 300} {
    set errors {}
    foreach {pin slack} [lrange $ranked 0 [expr {2 * $count - 1}]] {
      if {[dict exists $estimate($corner,$side) $pin]} {
        lappend errors [expr {[dict get $estimate($corner,$side) $pin] - $slack}]
      }
    }
    if {[llength $errors] < 10} {
      error "report_estimate: only [llength $errors] of the worst $count $side endpoints at $corner are timed on both"
    }
    set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    lappend lines [format "%-7s %s worst %3d endpoints (%3d on both): estimate minus extraction mean %+.1f ps, median %+.1f, 90%% %+.1f, max %+.1f" \
      $corner $side $count [llength $errors] $mean [quantile $errors 0.5] [quantile $errors 0.9] [tcl::mathfunc::max {*}$errors]]
  }
  lappend lines [format "%-7s %s worst slack: estimate %.1f ps, extraction %.1f ps" $corner $side \
    [tcl::mathfunc::min {*}[dict values $estimate($corner,$side)]] [lindex $ranked 1]]
}
set file [open $report_dir/estimate.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
