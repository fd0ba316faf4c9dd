set_thread_count $::env(NUM_CORES)

set database $::env(REPORT_DB)
set report_dir $::env(REPORT_DIR)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  error "report_loops: parasitics file $spef is missing"
}
file mkdir $report_dir

# SLOW CORNER
# One corner per session, because a second corner in the session mixes its
# delays into the clock arrivals that the SDC measures.
set report_libs $::env(LIB_FILES)
source $::env(FLOW_SCRIPTS)/report_load.tcl

# BANKS
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [get_cells [$inst getName]]
    dict set banks [file dirname [file dirname [get_full_name $macro]]] $macro
  }
}
if {![dict size $banks]} {
  error "report_loops: $database holds no accumulator macro"
}

# PATH DETAIL
# Cell delay runs from the input pin to the output pin of each cell, and for
# the launching register or macro from its clock pin.
proc instance_of {pin} {
  return [get_cells -of_objects $pin]
}

proc path_lines {points} {
  set lines {}
  set cells 0
  set slvt 0
  set previous_cell ""
  foreach {pin arrival} $points {
    set cell [instance_of $pin]
    if {$cell ne $previous_cell} {
      incr cells
      set previous_cell $cell
      set input_arrival $arrival
      if {$cells > 1} continue
      foreach clock_pin [get_pins -of_objects $cell] {
        if {[get_property $clock_pin is_register_clock]} {
          set input_arrival [get_property $clock_pin arrival_max_rise]
          break
        }
      }
    }
    if {[get_property $pin direction] ne "output"} continue
    set master [get_property $cell ref_name]
    if {[string match *_SL $master]} {
      incr slvt
      lappend lines [format "      %-60s %-26s %6.1f" [get_full_name $cell] $master [expr {$arrival - $input_arrival}]]
    }
  }
  return [list $cells $slvt $lines]
}

# Later arrival queries free the path, so its figures are copied out at once.
proc worst_path {from to} {
  set path_end [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  return [list [get_property $path_end slack] [get_property $path_end startpoint] [get_property $path_end endpoint] $points]
}

# LOOP PATHS
set lines {}
set summary {}
set failures {}
foreach bank [lsort [dict keys $banks]] {
  set macro [dict get $banks $bank]

  # R1 is every register that drives the macro's write data.
  set write_pins {}
  foreach pin [get_pins -of_objects $macro] {
    if {[string match wdata_in* [get_property $pin lib_pin_name]]} {
      lappend write_pins $pin
    }
  }
  set r1 [get_fanin -to $write_pins -flat -startpoints_only -only_cells]

  lappend lines $bank
  set bank_slack ""
  set bank_slvt none
  foreach {label from} [list "macro to R1" $macro "R1 to R1" $r1] {
    set path [expr {[llength $r1] ? [worst_path $from $r1] : ""}]
    if {![llength $path]} {
      lappend lines "  $label: no path found"
      lappend failures "$bank has no $label path"
      set slack($label) "none"
      continue
    }
    lassign $path slack($label) startpoint endpoint points
    lassign [path_lines $points] cells slvt slvt_lines
    lappend lines [format "  %s: slack %.1f ps, %d cells, %d SLVT" $label $slack($label) $cells $slvt]
    lappend lines "    start [get_full_name $startpoint]"
    lappend lines "    end   [get_full_name $endpoint]"
    if {$slvt} {
      lappend lines [format "      %-60s %-26s %6s" instance master "delay (ps)"]
      lappend lines {*}$slvt_lines
    }
    if {$bank_slack eq "" || $slack($label) < $bank_slack} {
      set bank_slack $slack($label)
      set bank_slvt $slvt
      set worst_from($bank) [instance_of $startpoint]
      set worst_to($bank) $endpoint
    }
  }
  lappend lines ""

  if {$bank_slack ne "" && $bank_slack < 0} {
    lappend failures "$bank loop slack [format %.1f $bank_slack] ps is negative"
  }
  set shown {}
  foreach label {"macro to R1" "R1 to R1"} {
    lappend shown [expr {$slack($label) eq "none" ? "none" : [format %.1f $slack($label)]}]
  }
  lappend summary [format "%-22s %12s %12s %12s %6s" $bank {*}$shown \
    [expr {$bank_slack eq "" ? "none" : [format %.1f $bank_slack]}] $bank_slvt]
}

# REPORT
set heading [list \
  "Accumulator loop slack at SS with 5% OCV" \
  "database: $database" \
  "parasitics: $parasitics" \
  "constraints: $::env(SDC_FUNC), clock tree built, propagated clocks" \
  "libraries: LIB_FILES (SS, 0.63 V, 100 C)" \
  "cells count every instance on the path, launching and capturing register included" \
  "SLVT cells are those whose master ends in _SL, and the summary counts them on the bank's worst path" \
  "" \
  [format "%-22s %12s %12s %12s %6s" bank "macro to R1" "R1 to R1" "loop slack" SLVT] \
]
set report $report_dir/loops.txt
set file [open $report w]
puts $file [join [concat $heading $summary [list ""] $lines] \n]
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

# Full worst path of each bank
set detail $report_dir/loop_paths.txt
file delete $detail
foreach bank [lsort [array names worst_from]] {
  report_checks -path_delay max -from $worst_from($bank) -to $worst_to($bank) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $detail
}

puts [join [concat [lrange $heading 0 2] [lrange $heading end end] $summary] \n]
if {[llength $failures]} {
  foreach failure $failures {
    puts "report_loops: FAIL $failure"
  }
  exit 1
}
puts "report_loops: every loop slack is positive, report in $report"
