source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FLOW_DIR)/7_eco_last.odb

# FILL
# Decap cells are left out, because after routing they can break spacing to
# the wires.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# Extraction drops the router's patches, so the database and the DEF are
# written before it.
write_db $::env(FLOW_DIR)/8_final.odb
write_def $::env(FLOW_DIR)/8_final.def

# EXTRACTION
# The platform's RC file also sets the via resistances, which the technology
# LEF leaves out.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/8_final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/8_final.spef
}

# The SDC measures the mean clock arrival from the parasitics, and its
# port loads are timed only once the parasitics are read again after it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/8_final.spef
}

# REPORTS
set report $::env(FLOW_DIR)/reports/8_final.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1 > $report
foreach corner {typical fast} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(FLOW_DIR)/reports/8_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $::env(FLOW_DIR)/reports/8_final_hold.txt
report_design_area
