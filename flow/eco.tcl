source $::env(FLOW_SCRIPTS)/eco_load.tcl

# POST-ROUTE ECO, SECOND PART: REPAIR
# On the swapped database (flow/eco_swap.tcl) with the routed parasitics.
set summary [report_state "after the Vt swaps"]
# CELLS BEFORE REPAIR
source $::env(FLOW_SCRIPTS)/legalize.tcl
set before [cell_snapshot]
# Signal nets that enter the session without wires (none on a routed
# database); see NETS LEFT WITHOUT WIRES below.
proc unwired_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set nets [$net getName] $net
  }
  return $nets
}
set unwired_before [unwired_nets]


# REPAIR
# The swap session (flow/eco_swap.tcl) has made the Vt swaps; buffers and
# sizing follow here for what is left, slew first. Pin swaps and buffer removal
# are barred, since they rewire cells that keep their place and master, and
# the nets to route again are found from the cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1
global_route -start_incremental

# Each repair runs only where its check fails, so that the others leave the
# database as it is.
proc eco_worst_slack {min_max} {
  set worst {}
  foreach corner {slow typical fast} {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
  }
  return [tcl::mathfunc::min {*}$worst]
}
proc setup_short {} {
  return [expr {[eco_worst_slack max] < $::env(ECO_SETUP_MARGIN)}]
}
proc hold_short {} {
  return [expr {[eco_worst_slack min] < $::env(ECO_HOLD_MARGIN)}]
}
# The kit's delay cells are for hold alone. On eco1-dev-5 repair_design
# split a test-enable net that the clock gates had taken over its fanout
# limit with an HB3xp67, which drove 24 gates' SE pins at 1 ns of slew.
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -max_utilization 75
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[setup_short]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -max_utilization 75
}
if {[hold_short]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 75
}
# CLOCK PINS
# Where a register clock pin is still over the clock-pin slew limit less its
# margin after the swap session (read with three corners loaded, the slow
# corner's, which is stricter than sign-off's TT), its tree buffer is sized
# up, largest first, and kept where no clock pin of that buffer stays over,
# or at least the worst of them falls, with hold and setup above their
# margins or no worse. This comes after the resizer's last step, since a
# changed clock buffer is routed again anyway.
proc net_driver {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}
set clock_slew_limit [expr {60 - $::env(ECO_CLOCK_SLEW_MARGIN)}]
lassign [clock_pin_slews $clock_slew_limit] clock_worst_before clock_over clock_over_pins
set clock_drivers [dict create]
foreach pin $clock_over_pins {
  set driver [net_driver [sta::sta_to_db_pin $pin]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set clock_drivers [$driver getName] $driver
  }
}
set clock_resized 0
dict for {name driver} $clock_drivers {
  set master [$driver getMaster]
  regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour
  set hold_before [eco_worst_slack min]
  set setup_before [eco_worst_slack max]
  set worst_before [lindex [clock_pin_slews 1e9] 0]
  set kept 0
  foreach size {BUFx24 BUFx16f BUFx12f} {
    set bigger [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if {$bigger eq "NULL" || [$bigger getName] eq [$master getName]} continue
    $driver swapMaster $bigger
    if {[lindex [clock_pin_slews 1e9] 0] < $worst_before
        && [eco_worst_slack min] >= min($hold_before, $::env(ECO_HOLD_MARGIN))
        && [eco_worst_slack max] >= min($setup_before, $::env(ECO_SETUP_MARGIN))} {
      set kept 1
      break
    }
  }
  if {$kept} {
    incr clock_resized
  } else {
    $driver swapMaster $master
  }
}
lassign [clock_pin_slews $clock_slew_limit] clock_worst_after clock_over_after
lappend summary [format "eco: %d register clock pins over %.0f ps (worst %.1f ps) on %d tree buffers, %d sized up;\
%d pins over after (worst %.1f ps)" [llength $clock_over] $clock_slew_limit $clock_worst_before \
[dict size $clock_drivers] $clock_resized [llength $clock_over_after] $clock_worst_after]
puts [lindex $summary end]

# CLOCK BUFFERS AWAY FROM THEIR SINKS
# A tree buffer that still drives register clock pins over the limit, and
# stands further than half the tree's cluster diameter (25 um of the 50 um
# that flow/cts.tcl sets) from the median of its sinks, drives its whole
# cluster through one long wire: on the release build, the u_product buffer
# behind the TT clock-slew misses stood 55 um below its 16 sinks. It moves to
# the median of its sinks, and the buffer ahead of it drives the long wire
# to one load in its place. Its nets are routed again with the rest, so the
# move is judged on the parasitics extracted after that route; with the
# placement estimate on both sides, that move took the sinks' TT slew from
# 82.9 to 16.5 ps and their arrival 7 ps earlier.
set clock_move_distance 25.0
set clock_moved {}
set clock_moved_names [dict create]
set units [$block getDbUnitsPerMicron]
lassign [clock_pin_slews $clock_slew_limit] clock_worst clock_over clock_over_pins
set clock_drivers [dict create]
foreach pin $clock_over_pins {
  set driver [net_driver [sta::sta_to_db_pin $pin]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set clock_drivers [$driver getName] $driver
  }
}
dict for {name driver} $clock_drivers {
  set xs {}
  set ys {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set median_y [lindex $ys [expr {[llength $ys] / 2}]]
  lassign [$driver getLocation] x y
  set distance [expr {double(abs($x - $median_x) + abs($y - $median_y)) / $units}]
  if {$distance <= $clock_move_distance} continue
  $driver setLocation $median_x $median_y
  # Left out of the snapshot, it is legalized with the new cells, and its
  # nets lose their wires.
  dict unset before [$driver getName]
  dict set clock_moved_names [$driver getName] 1
  lappend clock_moved [format "%s (%.1f um)" [$driver getName] $distance]
}
lappend summary [format "eco: %d tree buffers with clock pins over %.0f ps stood over %.0f um from their sinks'\
median and moved there: %s" [llength $clock_moved] $clock_slew_limit $clock_move_distance \
[expr {[llength $clock_moved] ? [join $clock_moved {, }] : "none"}]]
puts [lindex $summary end]

# PORT BUFFERS
# Every input port that switches meets a buffer before any logic. A port
# that an earlier stage left without one gets a buffer beside its pin, which
# then drives every load that is not a buffer. The scan restitch of the tree
# stage keeps the port buffers, so this normally finds none.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set logic {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} continue
  regsub -all {[][]} [$bterm getName] _ suffix
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$suffix]
  set buffered [odb::dbNet_create $block port_buffered_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $buffered
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend port_buffered "[$bterm getName] ([llength $logic] loads)"
}
lappend summary "eco: [llength $port_buffered] input ports without a buffer given one:\
[expr {[llength $port_buffered] ? [join $port_buffered {, }] : "none"}]"
puts [lindex $summary end]

set summary [concat $summary [report_state "after repair"]]
lappend summary "eco: SLVT [slvt_count] of [llength [$block getInsts]] cells"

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
  } elseif {[dict exists $clock_moved_names $name]} {
    incr resized
  } else {
    incr added
  }
  lappend changed $inst
}

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
lappend summary "eco: $swapped Vt swaps, $resized cells resized or moved, $added cells added,\
[dict size $touched] nets on them"
puts [lindex $summary end]

proc write_summary {summary} {
  set file [open $::env(FLOW_DIR)/reports/7_eco.txt a]
  puts $file [join $summary \n]
  close $file
}

# WIRES OF THE CHANGED NETS
# They lose their wires, and the incremental global route gives them new
# guides; flow/eco_route.sh then routes them and keeps every other wire.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# NETS LEFT WITHOUT WIRES
# A cell that a repair tries in another footprint and puts back keeps its
# place and master, so it is not among the changed cells, but its nets lose
# their wires all the same: on cand-1, the clock-pin step tried a BUFx24 leaf
# driver of u_product in BUFx16f and BUFx12f and put it back, its two nets
# lost their wires, this session counted no net to route, and the database
# went on with two open clock nets. Every signal net without wires that came
# in with wires is therefore routed too, and named in the report.
set lost {}
dict for {name net} [unwired_nets] {
  if {![dict exists $unwired_before $name] && ![dict exists $touched $name]} {
    dict set touched $name $net
    lappend lost $name
  }
}
lappend summary "eco: [llength $lost] nets without wires and without a changed cell, routed with the rest:\
[expr {[llength $lost] ? [join $lost {, }] : "none"}]"
puts [lindex $summary end]
write_summary $summary
write_db $::env(FLOW_DIR)/7_eco_placed.odb
# The count of nets to route tells flow/eco_route.sh whether to route.
set file [open $::env(FLOW_DIR)/7_eco_nets.txt w]
puts $file [dict size $touched]
close $file
