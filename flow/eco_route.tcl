set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/7_eco_placed.odb
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

# EVERY SIGNAL NET FROM ITS GUIDE
# flow/eco.tcl has given the changed nets new guides; every wire is
# destroyed here, so that every net is routed from its guide
# (flow/eco_route.sh says why).
set destroyed 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco route: $destroyed wires destroyed, $guided nets with guides"

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]

set line "eco route: $guided nets routed from their guides, $violations violations left"
puts $line
set file [open $::env(FLOW_DIR)/reports/7_eco.txt a]
puts $file $line
close $file
if {$violations > 0} {
  error "eco route: $violations routing violations"
}
check_antennas -report_file $report_dir/7_eco_antenna.txt
write_db $::env(FLOW_DIR)/7_eco.odb
