set spef $::env(SIM_SPEF)
if {![file exists $spef]} {
  error "sim_sdf: parasitics file $spef is missing"
}

# SLOW CORNER
set database $::env(SIM_DATABASE)
set report_libs $::env(LIB_FILES)
source $::env(FLOW_SCRIPTS)/report_load.tcl

# FRONT-END CLOCK
# The port budgets are set against the mean clock arrival of the registers,
# which the bench takes as the clock edge of the front end.
set arrival [mean_clock_arrival clk]
puts "sim_sdf: mean clock arrival of clk [format %.1f $arrival] ps"
set stream [open $::env(SIM_ARRIVAL) w]
puts $stream [format %.1f $arrival]
close $stream

# DELAYS
# The OCV derates are removed, so the maximum field of each triple holds the
# late SS delay and the minimum field the early one.
unset_timing_derate
report_checks -to [get_ports {dl_out_*}] -path_delay min_max -format full_clock_expanded
file mkdir [file dirname $::env(SIM_SDF)]
write_sdf -no_timestamp -digits 3 $::env(SIM_SDF)
