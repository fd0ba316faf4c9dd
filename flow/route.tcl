set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/7_groute.odb
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# DETAILED ROUTE
# At this size the router holds about 30 GB and takes hours, so it runs alone
# on the machine, with as many threads as it has cores (ROUTE_CORES).
if {![grt::have_routes]} {
  error "route: $::env(FLOW_DIR)/7_groute.odb holds no global route"
}
# The layers are set again, so that the router keeps to the signal layers of
# the global route whatever the database holds. The violation report is
# written after every pass, so that where the violations lie can be read
# while the router still runs. ROUTE_END_ITER, where set, ends the router
# after that many passes with what is left listed in the report; a full route
# leaves it unset.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $report_dir/7_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
  puts "route: the router ends after $::env(ROUTE_END_ITER) passes"
}
detailed_route {*}$route_args
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"
check_antennas -report_file $report_dir/7_antenna.txt

write_db $::env(FLOW_DIR)/7_route.odb
