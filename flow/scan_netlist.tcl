read_db $::env(FLOW_DIR)/5_place.odb

# Tap and filler cells have no logic pins, so they are left out and need no
# simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
