# CELLS BEFORE A REPAIR
# A cell keeps its footprint when only its Vt changes, since the kit's Vt
# flavours share one layout.
proc cell_footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
  return [list $name [$master getWidth]]
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [cell_footprint [$inst getMaster]] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  return $cells
}

# LEGALIZATION OF REPAIRED CELLS
# Cells that repair left as they were are locked while new and resized cells
# are legalized around them, so that the rest of the placement and its wires
# stay valid.
proc legalize_repaired {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [cell_footprint [$inst getMaster]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  return [llength $locked]
}
