set database $::env(UNIT_DB)
set dump $::env(UNIT_DUMP)
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $dump]
set out [open $dump.tmp w]
puts $out "# flow/unit_map.tcl from $database"
puts $out "kind,name,xmin,ymin,xmax,ymax"

proc record {kind name box} {
  global out dbu
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# OUTLINE
record die [$block getName] [$block getDieArea]
record core [$block getName] [$block getCoreArea]

# INSTANCES
# The unit is the first level of the flat name, with the generate suffix cut
# (u_pwr_bank[2].u_bank/... gives u_pwr_bank[2]). Names without a level are
# top-level cells: clock tree, hold and repair buffers, ties and port flops.
# A clock buffer carries its net name with an escaped divider
# (clkbuf_3_0_0_u_merge\/write_clk), so only a bare divider starts a level.
set macros 0
set cells 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    continue
  }
  set raw_name [$inst getName]
  set name [string map {\\ {}} $raw_name]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  if {[$master isBlock]} {
    record macro $name [$inst getBBox]
    incr macros
    continue
  }
  if {[regexp {^((?:[^/\\]|\\.)+)/} $raw_name -> head]} {
    set unit [lindex [split [string map {\\ {}} $head] .] 0]
  } else {
    set unit top
  }
  record cell $unit [$inst getBBox]
  incr cells
}

# PINS
set pins 0
set pinless {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [string map {\\ {}} [$bterm getName]]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      record pin $port $box
      incr boxes
    }
  }
  if {$boxes == 0} {
    lappend pinless $port
  }
  incr pins
}
close $out

# A partial dump is removed, so that the picture can never be drawn from it.
set problems {}
if {$macros == 0} {
  lappend problems "no macros"
}
if {$cells == 0} {
  lappend problems "no standard cells"
}
if {$pins == 0} {
  lappend problems "no signal ports"
}
if {[llength $unplaced] > 0} {
  lappend problems "[llength $unplaced] unplaced instances (first [lindex $unplaced 0])"
}
if {[llength $pinless] > 0} {
  lappend problems "[llength $pinless] ports without a pin shape (first [lindex $pinless 0])"
}
if {[llength $problems] > 0} {
  file delete $dump.tmp
  error "unit_map: [join $problems {, }] in $database"
}
file rename -force $dump.tmp $dump
puts "unit_map: $cells cells, $macros macros, $pins ports written to $dump"
