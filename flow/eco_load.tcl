source $::env(FLOW_SCRIPTS)/corners.tcl
# The ECO stages read the routed database or the one before them
# (ECO_INPUT), and the parasitics extracted from the routed database: a Vt
# swap keeps every wire, so they stay exact for the swapped database.
read_db $::env(FLOW_DIR)/$::env(ECO_INPUT)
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

# SLVT cells, which the specification caps at 25% of the cells.
proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The worst slew on a register's clock pin over the corners loaded, the
# register files' own clock pins left out; the pins above a limit are listed
# by name and as the timer's pins.
proc clock_pin_slews {limit} {
  set worst 0
  set over {}
  set over_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [get_full_name $pin]
      lappend over_pins $pin
    }
  }
  return [list $worst $over $over_pins]
}
