source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FLOW_DIR)/7_route.odb
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# EXTRACTED PARASITICS
set spef $::env(FLOW_DIR)/7_route.spef
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC measures the mean clock arrival from the parasitics, so they are
# read before it and again after it.
proc read_parasitics {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_parasitics $spef
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
# The platform bars the kit's delay cells with the other xp cells. Hold
# repair with BUFx2 alone put 1,300 buffers on the bus inputs of route-7a
# and overflowed global route there, so the delay cells are allowed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc report_state {label} {
  set lines {}
  foreach corner {slow typical fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    lappend lines [format "eco %s: %-7s setup %6.1f ps, hold %6.1f ps" $label $corner $setup $hold]
  }
  lappend lines [format "eco %s: setup TNS %.1f ps, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [join $lines \n]
  return $lines
}
set summary [report_state before]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/7_eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/7_eco_hold_before.txt

# CELLS BEFORE REPAIR
source $::env(FLOW_SCRIPTS)/legalize.tcl
set before [cell_snapshot]

# REPAIR
# Vt swaps come first, because they keep every shape and wire. Sizing and
# buffers follow for what is left. Pin swaps and buffer removal are barred,
# since they rewire cells that keep their place and master, and the nets to
# route again are found from the cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1
global_route -start_incremental

repair_design -max_utilization 75
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -max_utilization 75
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -max_utilization 75
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 75

# LEGALIZATION
legalize_repaired $before
check_placement -verbose

# NETS TO ROUTE AGAIN
# A Vt swap keeps every pin and shape, so only new cells, cells of another
# footprint and moved cells lose the wires on their pins.
set changed {}
set swapped 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_footprint old_location old_master
    if {$old_footprint eq [cell_footprint [$inst getMaster]] && $old_location eq [$inst getLocation]} {
      if {$old_master ne [[$inst getMaster] getName]} {
        incr swapped
      }
      continue
    }
    incr resized
  } else {
    incr added
  }
  lappend changed $inst
}

# The router rips up nets near its violations, and a net that it found
# routed gets no pin access of its own. On route-6 it then stopped on such a
# net's pin beside a new hold buffer (DRT-1231). So the nets of the cells
# beside a changed cell, within 1 um in its row and the rows above and below,
# are routed again too.
set reach_x [expr {1 * [$block getDbUnitsPerMicron]}]
set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket [expr {4 * $reach_x}]
set cells_by_bucket [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend cells_by_bucket "[expr {$x / $bucket}] [expr {$y / $bucket}]" $inst
}
set touched [dict create]
proc touch_nets {inst} {
  upvar touched touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set neighbours [dict create]
foreach inst $changed {
  touch_nets $inst
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  set row [expr {[$box yMin] / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $cells_by_bucket $key]} continue
      foreach other [dict get $cells_by_bucket $key] {
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {$gap_x <= $reach_x && $gap_y <= $reach_y} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
dict for {name inst} $neighbours {
  touch_nets $inst
}
lappend summary "eco: $swapped Vt swaps, $resized cells resized or moved, $added cells added,\
[dict size $neighbours] cells beside them, [dict size $touched] nets to route"
puts [lindex $summary end]

proc write_summary {summary} {
  set file [open $::env(FLOW_DIR)/reports/7_eco.txt w]
  puts $file [join $summary \n]
  close $file
}
if {![dict size $touched]} {
  lappend summary "eco: no net to route"
  write_summary $summary
  write_db $::env(FLOW_DIR)/7_eco.odb
  exit
}

# DETAILED ROUTE
# The routed database keeps the guides of every net, and the router routes
# every net that has guides, so only the nets to route keep theirs. A net
# that the router routes gets a new wire, so the wire's id and its count of
# entries tell which nets it touched.
proc wire_key {wire} {
  return [list [$wire getId] [$wire count]]
}
array set wire_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set wire_before([$net getName]) [wire_key $wire]
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set name [$net getName]
  if {![info exists wire_before($name)] || $wire_before($name) ne [wire_key $wire]} {
    incr rerouted
  }
}
lappend summary "eco: the router changed the wires of $rerouted nets, $violations violations left"
puts [lindex $summary end]
write_summary $summary

if {$violations > 0} {
  error "eco: $violations routing violations after the ECO"
}
write_db $::env(FLOW_DIR)/7_eco.odb
