foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(EXTRACT_DB)

# The platform's RC file also sets the via resistances, which the technology
# LEF leaves out. Extraction drops the router's patches from the database, so
# it runs in a session of its own that writes no database.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
