read_db $::env(SIM_DATABASE)

# Tap, filler and decap cells have no logic pins, so they are left out and
# need no simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}

file mkdir [file dirname $::env(SIM_NETLIST)]
write_verilog -remove_cells $physical_only $::env(SIM_NETLIST)
