set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}

read_db $::env(FLOW_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# GLOBAL ROUTE
# M2 and M3 carry the cell pins and most short nets, so they keep more of
# their tracks in reserve for detailed routing than the upper layers. With
# 0.45 and 0.35 they held 56% of the demand while M6 and M7 stayed nearly
# empty, and the router's first pass left 36,000 violations. These values
# move about a third of that demand to M4 to M7 for 1.7% more wire.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1

pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $report_dir/7_congestion.rpt} message]} {
  puts "route: global route left overflow, see $report_dir/7_congestion.rpt"
  error $message
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design -max_utilization 75
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1
report_tns -digits 1

# Setup that is still missed by more than 5% of the period after repair is
# not worth a detailed route, because repair would then move cells under the
# finished wires.
set setup_floor -41.0
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_wns < $setup_floor} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/7_groute_setup.txt
  error "route: setup WNS [format %.1f $setup_wns] ps after repair at global route"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to
# repair. The check still runs, so that a rule added to the LEF is seen.
check_antennas -report_file $report_dir/7_antenna_groute.txt

write_db $::env(FLOW_DIR)/7_groute.odb
