source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FLOW_DIR)/4_scan.odb
read_sdc $::env(SDC_FUNC)

# The functional mode holds scan_en and test_mode constant, which hides their
# nets from repair. The flow leaves them free, so that both nets are buffered
# and shift paths are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]

# PARASITICS AND LAYERS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# the tree will use.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Scan flops are barred from synthesis only, so repair may resize them here.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]

# SYNTHESIS BUFFERS
# ABC buffers wide nets as chains of taps (the merge's forgetting shift
# passed 11 buffers in series). They are removed here so that repair_design
# rebuilds those nets as trees under the SDC's fanout limit.
remove_buffers

# GLOBAL PLACEMENT
# Timing-driven mode is left off, because at 110,000 cells its resizer pass
# stalled for over ten minutes in the first iteration. Timing is repaired
# after placement instead.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# BUS PIPE
source $::env(FLOW_SCRIPTS)/bus_place.tcl
puts "place: [place_bus_registers] bus registers placed under their pins"

estimate_parasitics -placement
report_worst_slack -max -digits 1

# REPAIR
# buffer_ports skips inputs under case analysis, so scan_en and test_mode
# get their buffers from repair_design like any other high-fanout net.
buffer_ports -inputs -outputs
repair_design -max_utilization 70
report_worst_slack -max -digits 1
# Only the worst 5% of violating endpoints are worked on, to bound the run
# time. Repair aims 10 ps above zero, because legalization below took back
# a fraction of a picosecond on an SRS input path that repair had just met.
repair_timing -setup -setup_margin 10 -repair_tns 5 -max_utilization 70

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
# Buffers from repair join no supply net until the rules are applied again.
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
report_worst_slack -max -digits 1 > $report_dir/5_place_wns.txt
report_tns -digits 1 >> $report_dir/5_place_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_place_paths.txt
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "place: $cells cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"

write_db $::env(FLOW_DIR)/5_place.odb
