foreach lib $report_libs {
  read_liberty $lib
}
read_db $database

# PARASITICS AND CONSTRAINTS
# The SDC measures the mean clock arrival from the parasitics, and its port
# loads are timed only once the parasitics are loaded again after it.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate with the flow's wire RC (clock wires on M5), no SPEF read"
}
# The two clocks are asynchronous, and their crossings are bounded by
# set_max_delay, so the note on their common period is expected.
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
