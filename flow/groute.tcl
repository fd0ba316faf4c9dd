source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FLOW_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
# The platform bars the kit's delay cells with the other xp cells. Hold
# repair with BUFx2 alone put 1,300 buffers on the bus inputs of route-7a
# and overflowed global route there, so the delay cells are allowed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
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
# Repair aims above zero by the amount that extraction of the routed layout
# took from the estimate (SETUP_MARGIN, HOLD_MARGIN in ps). Cells that repair
# left alone stay where they are, so that the legalization after each repair
# moves no neighbour and reroutes no other net. Hold is repaired last, after
# the setup repair's placement changes.
source $::env(FLOW_SCRIPTS)/legalize.tcl
global_route -start_incremental
set before [cell_snapshot]
# On route-6 the estimate was 28 ps light on the worst 50 setup endpoints,
# most of them x1 flops on long nets. Slew and load margins keep such
# drivers off long nets.
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 75
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 20 -max_utilization 75
legalize_repaired $before
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

global_route -start_incremental
set before [cell_snapshot]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 75
legalize_repaired $before
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_hold.rpt
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
foreach corner {slow typical fast} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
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
