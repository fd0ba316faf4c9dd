set_thread_count $::env(NUM_CORES)

set database $::env(REPORT_DB)
set report_dir $::env(REPORT_DIR)
set spef $::env(REPORT_SPEF)
set corner $::env(REPORT_CORNER)
if {![file exists $spef]} {
  error "report_macro_clock: parasitics file $spef is missing"
}
file mkdir $report_dir

# CORNER
# One corner per session, because a second corner in the session mixes its
# delays into the clock arrivals.
switch $corner {
  slow {
    set report_libs $::env(LIB_FILES)
  }
  fast {
    set report_libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  default {
    error "report_macro_clock: REPORT_CORNER is $corner, use slow or fast"
  }
}
source $::env(FLOW_SCRIPTS)/report_load.tcl
source $::env(FLOW_SCRIPTS)/macro_clock.tcl

# REGISTER-FILE CLOCKS
set macros [register_files]
if {![llength $macros]} {
  error "report_macro_clock: $database holds no register file"
}
set banks {}
foreach macro $macros {
  lappend banks [bank_of $macro]
}
set bank_pins [bank_clock_pins $banks]
set leads [macro_clock_leads $macros $bank_pins midpoint]

set lines [list "Register-file clocks at the $corner corner" "database: $database" "parasitics: $parasitics" \
  [format "%-40s %-5s %-34s %8s %8s %10s" macro pin driver lead slew "input hold"]]
foreach macro $macros {
  set name [$macro getName]
  set hold [macro_input_hold $macro]
  foreach pin {rclk wclk} {
    set driver "-"
    foreach iterm [[[$macro findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] ([string map {_ASAP7_75t {}} [[[$iterm getInst] getMaster] getName]])"
      }
    }
    lappend lines [format "%-40s %-5s %-34s %8.1f %8.1f %10.1f" $name $pin $driver \
      [dict get $leads $name $pin] [pin_slew $name/$pin] $hold]
  }
}
lappend lines "lead: mean clock arrival at the bank's flops less the arrival at the pin, each the midpoint of early and late, ps" \
  "input hold: worst hold slack over the macro's other input pins, ps"

set report $report_dir/macro_clock_$corner.txt
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
