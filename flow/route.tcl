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
detailed_route -output_drc $report_dir/7_route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"
check_antennas -report_file $report_dir/7_antenna.txt

write_db $::env(FLOW_DIR)/7_route.odb
