# BUS PIPE PLACEMENT
# Each bus register goes in line with its own pin, stage 1 under the north
# edge and stage 2 over the south edge, so that the port hops stay short. The
# placer pulled both stages toward the middle, which left long wires on the
# port hops. The middle hop has a whole cycle and is buffered by repair.
# Neighbouring bits go to successive rows, so that the registers of one row
# stand apart and need almost no legalization. The registers fill a quarter
# of their band, because the input and output buffers, the inverters behind
# the flops' QN and the hold buffers of the inputs sit there too. Global
# route overflowed in the north band with the registers at 93% (route-7a)
# and at 40% (route-7b) of it. The scan stage
# orders its chains on the same locations, so that no chain runs between the
# two edges.
proc bus_port {direction bit width} {
  if {$bit < $width} {
    return "dl_${direction}_data\[$bit\]"
  } elseif {$bit == $width} {
    return dl_${direction}_valid
  }
  return "dl_${direction}_side\[[expr {$bit - $width - 1}]\]"
}

proc place_bus_registers {} {
  set block [ord::get_db_block]
  set data_width 0
  foreach bterm [$block getBTerms] {
    if {[string match {dl_in_data\[*} [$bterm getName]]} {
      incr data_width
    }
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_bus_pipe/stage([12])_q\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} {
      set direction [expr {$stage == 1 ? "in" : "out"}]
      set bterm [$block findBTerm [bus_port $direction $bit $data_width]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend registers [list $inst $stage [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {![llength $registers]} {
    error "bus_place: no bus register found"
  }

  set pin_xs [lmap entry $registers {lindex $entry 2}]
  set span [expr {[tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs]}]
  set flop_width [[[lindex $registers 0 0] getMaster] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {int(ceil(0.5 * [llength $registers] * $flop_width / ($span * 0.25)))}]
  set core [$block getCoreArea]

  foreach stage {1 2} {
    set row 0
    foreach entry [lsort -integer -index 2 $registers] {
      lassign $entry inst entry_stage x
      if {$entry_stage != $stage} continue
      if {$stage == 1} {
        set y [expr {[$core yMax] - ($row + 2) * $row_height}]
      } else {
        set y [expr {[$core yMin] + ($row + 1) * $row_height}]
      }
      $inst setLocation [expr {$x - $flop_width / 2}] $y
      set row [expr {($row + 1) % $rows}]
    }
  }
  return [llength $registers]
}
