source $::env(FLOW_SCRIPTS)/eco_load.tcl

# POST-ROUTE ECO, FIRST PART: Vt SWAPS
# Drivers of pins over a slew limit, and clock buffers ahead of hold misses,
# become SLVT. The swaps are written to a
# database of their own, which flow/eco.tcl reads with the same parasitics,
# since a swap in the repair session would leave the repair to estimate the
# swapped cells' nets again from the global route.
set summary [report_state before]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/7_eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/7_eco_hold_before.txt

# Vt SWAPS
# The kit's Vt flavours share one layout, so a swap keeps every pin and wire.
# The netlist names cells after the kit's masters; a database name escapes
# the brackets that timing reports print plain.
set cells_by_report_name [dict create]
foreach inst [$block getInsts] {
  dict set cells_by_report_name [string map {\\ {}} [$inst getName]] $inst
}
set cell_count [llength [$block getInsts]]
# The specification caps SLVT at 25% of the cells; swaps stop at 24%.
set slvt_cap [expr {int(0.24 * $cell_count)}]
set slvt_cells [slvt_count]

# The cell that drives the net on a pin named in a report.
proc pin_driver {pin_name} {
  upvar #0 cells_by_report_name cells
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set term [string range $pin_name [expr {$slash + 1}] end]
  if {![dict exists $cells $inst_name]} {
    error "eco: no cell $inst_name for pin $pin_name"
  }
  set iterm [[dict get $cells $inst_name] findITerm $term]
  if {$iterm eq "NULL"} {
    error "eco: no pin $term on $inst_name"
  }
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: pin $pin_name has no net"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Swaps an LVT cell to its SLVT twin; returns 1 if it did.
proc swap_to_slvt {inst} {
  upvar #0 slvt_cells slvt_cells slvt_cap slvt_cap
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || $slvt_cells >= $slvt_cap} {
    return 0
  }
  $inst swapMaster $twin
  incr slvt_cells
  return 1
}

# Pins over a slew limit, from the timer's own report of the violators.
proc slew_violators {scene limit_filter} {
  set file [file join $::env(FLOW_DIR) reports 7_eco_slew_$scene.txt]
  report_check_types -max_slew -violators -scenes $scene -digits 1 -no_line_splits > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      if {$limit_filter eq "" || $limit == $limit_filter} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed slew line: $line"
    }
  }
  close $handle
  return $pins
}

proc swap_drivers {pins label} {
  upvar summary summary
  set done [dict create]
  foreach pin $pins {
    set driver [pin_driver $pin]
    if {$driver eq "NULL" || [dict exists $done [$driver getName]]} continue
    dict set done [$driver getName] [swap_to_slvt $driver]
  }
  set swapped [llength [lsearch -all [dict values $done] 1]]
  lappend summary "eco: $label: [llength $pins] pins, [dict size $done] drivers, $swapped swapped to SLVT"
  puts [lindex $summary end]
}

# Clock pins: sign-off holds their slew to 60 ps at TT. Register clock pins
# over that less a margin, at any corner loaded, get their driver swapped;
# the register files' clock pins are the macros' own and are left out.
set clock_slew_limit [expr {60 - $::env(ECO_CLOCK_SLEW_MARGIN)}]
lassign [clock_pin_slews $clock_slew_limit] clock_worst clock_pins
lappend summary [format "eco: worst register clock-pin slew %.1f ps" $clock_worst]
swap_drivers $clock_pins "clock pins over $clock_slew_limit ps"
# Data pins over the slew limit at SS.
swap_drivers [slew_violators slow ""] "pins over their slew limit at SS"

# Hold: where an endpoint misses hold, the buffer that drives its clock pin
# becomes SLVT, so that the capturing clock comes earlier. The buffer's own
# flops then launch earlier too, so a swap stands only if the worst hold
# shortfall to the hold margin falls, the worst hold slack gets no worse, and
# setup stays above its margin (or no worse than before) at every corner;
# otherwise the buffer goes back.
proc worst_over_corners {min_max} {
  set worst {}
  foreach corner {slow typical fast} {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
  }
  return [tcl::mathfunc::min {*}$worst]
}
# Endpoints under the hold margin at any corner, from the timer's report, and
# their shortfall: the sum of what each lacks to the margin.
proc hold_endpoints {margin} {
  set file [file join $::env(FLOW_DIR) reports 7_eco_hold_ends.txt]
  report_checks -path_delay min -format end -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin -digits 2 -no_line_splits > $file
  set pins [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "eco: unparsed hold line: $line"
    }
  }
  close $handle
  set shortfall 0
  dict for {pin slack} $pins {
    set shortfall [expr {$shortfall + $margin - $slack}]
  }
  return [list [lsort [dict keys $pins]] $shortfall]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_swaps 0
set hold_kept 0
set tried [dict create]
lassign [hold_endpoints $hold_margin] hold_ends shortfall
set first_ends [llength $hold_ends]
set first_shortfall $shortfall
foreach pin $hold_ends {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  if {$slash < 0 || ![dict exists $cells_by_report_name $inst_name]} continue
  set inst [dict get $cells_by_report_name $inst_name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver NULL
  foreach other [[$clock_pin getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL" || [dict exists $tried [$driver getName]]} continue
  dict set tried [$driver getName] 1
  set master [$driver getMaster]
  set hold_before [worst_over_corners min]
  set setup_before [worst_over_corners max]
  if {![swap_to_slvt $driver]} continue
  incr hold_swaps
  lassign [hold_endpoints $hold_margin] ends_after shortfall_after
  if {$shortfall_after < $shortfall && [worst_over_corners min] >= $hold_before
      && [worst_over_corners max] >= min($setup_before, $::env(ECO_SETUP_MARGIN))} {
    incr hold_kept
    set shortfall $shortfall_after
  } else {
    $driver swapMaster $master
    incr slvt_cells -1
  }
}
lassign [hold_endpoints $hold_margin] hold_ends shortfall
lappend summary [format "eco: %d endpoints under the %s ps hold margin (shortfall %.1f ps), %d clock\
drivers tried in SLVT, %d kept; %d endpoints left (shortfall %.1f ps)" $first_ends $hold_margin \
$first_shortfall $hold_swaps $hold_kept [llength $hold_ends] $shortfall]
puts [lindex $summary end]

# Port registers: the specification holds each to 40 ps of the mean clock
# arrival at the registers. The tree stage delays early ones by buffers and
# leaves late ones as built; here the tree buffers above a late one become
# SLVT, nearest first, and those above an early one LVT, each kept only where
# the sum of what the registers exceed the window by falls, hold stays above
# its margin (or no worse) and setup above its margin (or no worse).
# The arrivals are the late ones with three corners loaded, the slow
# corner's with its 5% derate, which reads offsets 5% wide.
proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [string last / $name]-1]
}
# The port registers are the registers that the data ports reach through
# logic alone, found as make design-report finds them: timed paths, one to
# an endpoint, name only the worst register behind an output, and missed the
# bus pipeline's second stage.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach cell [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeregfile* $cell] && ![string match ICG* $cell]} {
    dict set register_clock_pins [instance_of $pin] $pin
  }
}
proc port_offsets {} {
  upvar #0 port_registers port_registers register_clock_pins pins
  set total 0.0
  dict for {name pin} $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [dict size $pins]}]
  set offsets [dict create]
  foreach name $port_registers {
    if {[dict exists $pins $name]} {
      dict set offsets $name [expr {[get_property [dict get $pins $name] arrival_max_rise] - $mean}]
    }
  }
  return $offsets
}
proc worst_offset {offsets} {
  return [tcl::mathfunc::max 0 {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}
set port_window [expr {40 - $::env(ECO_PORT_MARGIN)}]
# What the port registers exceed the window by, summed.
proc port_excess {offsets} {
  upvar #0 port_window window
  set excess 0.0
  foreach offset [dict values $offsets] {
    set excess [expr {$excess + max(0.0, abs($offset) - $window)}]
  }
  return $excess
}
# The tree buffers above a clock pin, nearest first, up to four.
proc clock_chain {iterm} {
  set chain {}
  while {[llength $chain] < 4 && [$iterm getNet] ne "NULL"} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}
set port_tried 0
set port_kept 0
set offsets [port_offsets]
set first_port_worst [worst_offset $offsets]
set tried [dict create]
set order [lsort -real -decreasing -index 1 [lmap {name offset} $offsets {list $name [expr {abs($offset)}]}]]
foreach entry $order {
  set name [lindex $entry 0]
  set offset [dict get $offsets $name]
  if {abs($offset) <= $port_window || ![dict exists $cells_by_report_name $name]} continue
  set clock_pin [[dict get $cells_by_report_name $name] findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  foreach driver [clock_chain $clock_pin] {
    if {[dict exists $tried [$driver getName]]} continue
    dict set tried [$driver getName] 1
    set master [$driver getMaster]
    if {$offset > 0} {
      set twin_pattern {_ASAP7_75t_L$}
      set twin_suffix _ASAP7_75t_SL
    } else {
      set twin_pattern {_ASAP7_75t_SL$}
      set twin_suffix _ASAP7_75t_L
    }
    if {![regsub $twin_pattern [$master getName] $twin_suffix twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || ($offset > 0 && $slvt_cells >= $slvt_cap)} continue
    set excess_before [port_excess $offsets]
    set hold_before [worst_over_corners min]
    set setup_before [worst_over_corners max]
    $driver swapMaster $twin
    incr port_tried
    set offsets_after [port_offsets]
    if {[port_excess $offsets_after] < $excess_before && [worst_over_corners min] >= min($hold_before, $hold_margin)
        && [worst_over_corners max] >= min($setup_before, $::env(ECO_SETUP_MARGIN))} {
      incr port_kept
      incr slvt_cells [expr {$offset > 0 ? 1 : -1}]
      set offsets $offsets_after
      set offset [dict get $offsets $name]
      if {abs($offset) <= $port_window} break
    } else {
      $driver swapMaster $master
    }
  }
}
lappend summary [format "eco: %d port registers of clk within %.1f ps of the mean at SS (derated) before the swaps,\
%.1f ps after; %d clock drivers tried, %d kept (window %.0f ps)" [dict size $offsets] $first_port_worst \
[worst_offset [port_offsets]] $port_tried $port_kept $port_window]
puts [lindex $summary end]

# Setup: the cells on paths under ECO_VT_SETUP_MARGIN become SLVT, one at a
# time along each path, each kept where the shortfall to that margin falls
# and hold stays above its margin (or no worse). The margin is wider than the
# repair's, since a swap moves no wire and costs only SLVT share, and it
# stands for the change that a second route of the block would bring. The
# resizer's own Vt swaps are not used: in the repair session they left it to
# estimate the swapped cells' nets from the global route, which stopped on
# nets into the register files (RSZ-0074), and without a global route loaded
# the swap itself crashed the router's callback.
proc setup_endpoints {margin} {
  set file [file join $::env(FLOW_DIR) reports 7_eco_setup_ends.txt]
  report_checks -path_delay max -format end -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin -digits 2 -no_line_splits > $file
  set pins [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "eco: unparsed setup line: $line"
    }
  }
  close $handle
  set shortfall 0
  dict for {pin slack} $pins {
    set shortfall [expr {$shortfall + $margin - $slack}]
  }
  return [list [dict size $pins] $shortfall]
}
# LVT cells on the data paths of the worst endpoints under the margin.
proc setup_path_cells {margin count} {
  set file [file join $::env(FLOW_DIR) reports 7_eco_setup_paths.txt]
  report_checks -path_delay max -format full -group_path_count $count -endpoint_path_count 1 \
    -slack_max $margin -digits 2 -no_line_splits > $file
  set cells {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+)/[^/\s]+ \((\S+_ASAP7_75t_L)\)$} $line -> inst cell]} {
      lappend cells $inst
    }
  }
  close $handle
  return [lsort -unique $cells]
}
set vt_margin $::env(ECO_VT_SETUP_MARGIN)

# Vt RECOVERY
# Synthesis maps for delay from LVT and SLVT alike, so SLVT cells also stand
# on paths with far more slack than the clock asks for. Each SLVT cell of a
# data path whose outputs keep at least ECO_VT_RECOVERY_SLACK ps of setup
# slack at every corner loaded becomes LVT: it leaks less, and a slower data
# cell can only add hold slack. Clock-tree cells and clock gates are left as
# they are, since their delay moves the clock. The cells go in tiers, the
# largest slack first; a tier stands where the endpoints under the Vt setup
# margin grow not at all, their summed shortfall by at most 0.5 ps (a
# swapped cell's input pin loads its driver a little differently, and the
# Vt setup swaps that follow mend what is under the margin), and no slew or
# capacitance violation is added. Otherwise its cells on the paths under the margin go
# back to SLVT, and the whole tier where that is not enough. The margin of
# that check is 5 ps over the Vt setup margin, since the recovery brings many
# paths near it and sign-off's timing is not the ECO's to the picosecond.
proc recovery_candidates {floor} {
  set candidates {}
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $ref] || [string match ICG* $ref]} continue
    set name [get_full_name $cell]
    if {[regexp {^(clkbuf|clkload|delaybuf|macro_clock|clock_)} $name]} continue
    set worst {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    # Unconstrained outputs (clock nets among them) report no finite slack.
    if {$worst eq "" || $worst >= 1e6 || $worst < $floor} continue
    lappend candidates [list $name $worst]
  }
  return $candidates
}
proc violation_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set recovery_floor $::env(ECO_VT_RECOVERY_SLACK)
set recovery_margin [expr {$vt_margin + 5}]
set recovery_candidates [recovery_candidates $recovery_floor]
set slvt_before_recovery $slvt_cells
set recovered 0
set recovery_put_back 0
set recovery_tiers {}
foreach tier_floor [lsort -real -decreasing -unique [list 200 150 100 75 $recovery_floor]] {
  if {$tier_floor < $recovery_floor} continue
  lassign [setup_endpoints $recovery_margin] ends_before shortfall_before
  set violations_before [violation_count]
  set tier [dict create]
  set rest {}
  foreach entry $recovery_candidates {
    lassign $entry name slack
    if {$slack < $tier_floor} {
      lappend rest $entry
      continue
    }
    if {![dict exists $cells_by_report_name $name]} continue
    set inst [dict get $cells_by_report_name $name]
    set master [$inst getMaster]
    regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set tier $name [list $inst $master]
  }
  set recovery_candidates $rest
  set back 0
  # Put back, up to five times: the tier's drivers of pins over a slew
  # limit, then its cells on the paths under the Vt setup margin.
  for {set pass 0} {$pass < 5} {incr pass} {
    lassign [setup_endpoints $recovery_margin] ends_after shortfall_after
    set slew_worse [expr {[violation_count] > $violations_before}]
    set setup_worse [expr {$ends_after > $ends_before || $shortfall_after > $shortfall_before + 0.5}]
    puts [format "eco: Vt recovery at %s ps, check %d: %d cells, %d endpoints under %s ps (%d before),\
shortfall %.1f ps (%.1f), %d slew and capacitance violations (%d)" $tier_floor $pass [dict size $tier] \
$ends_after $recovery_margin $ends_before $shortfall_after $shortfall_before [violation_count] $violations_before]
    if {!$slew_worse && !$setup_worse} break
    set names {}
    if {$slew_worse} {
      foreach scene {slow typical fast} {
        foreach pin [slew_violators $scene ""] {
          set driver [pin_driver $pin]
          if {$driver ne "NULL"} {
            lappend names [string map {\\ {}} [$driver getName]]
          }
        }
      }
    }
    if {$setup_worse} {
      set names [concat $names [setup_path_cells $recovery_margin 200]]
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $tier $name]} {
        lassign [dict get $tier $name] inst master
        $inst swapMaster $master
        dict unset tier $name
        incr back
      }
    }
  }
  lassign [setup_endpoints $recovery_margin] ends_after shortfall_after
  if {$ends_after > $ends_before || $shortfall_after > $shortfall_before + 0.5
      || [violation_count] > $violations_before} {
    dict for {name entry} $tier {
      lassign $entry inst master
      $inst swapMaster $master
      incr back
    }
    set tier [dict create]
  }
  incr recovered [dict size $tier]
  incr recovery_put_back $back
  incr slvt_cells [expr {-[dict size $tier]}]
  lappend recovery_tiers "[dict size $tier] at ${tier_floor} ps"
}
lappend summary [format "eco: Vt recovery: %d SLVT data cells with at least %s ps of setup slack became LVT (%s),\
%d put back; SLVT cells %d before, %d after" $recovered $recovery_floor [join $recovery_tiers {, }] \
$recovery_put_back $slvt_before_recovery $slvt_cells]
puts [lindex $summary end]

lassign [setup_endpoints $vt_margin] first_setup_ends setup_shortfall
set first_setup_shortfall $setup_shortfall
set setup_tried 0
set setup_kept 0
set tried [dict create]
for {set round 0} {$round < 4 && $setup_shortfall > 0} {incr round} {
  set kept_before $setup_kept
  foreach name [setup_path_cells $vt_margin 50] {
    if {[dict exists $tried $name] || ![dict exists $cells_by_report_name $name]} continue
    dict set tried $name 1
    set inst [dict get $cells_by_report_name $name]
    set master [$inst getMaster]
    set hold_before [worst_over_corners min]
    if {![swap_to_slvt $inst]} continue
    incr setup_tried
    lassign [setup_endpoints $vt_margin] ends_after shortfall_after
    if {$shortfall_after < $setup_shortfall && [worst_over_corners min] >= min($hold_before, $hold_margin)} {
      incr setup_kept
      set setup_shortfall $shortfall_after
    } else {
      $inst swapMaster $master
      incr slvt_cells -1
    }
    if {$setup_shortfall <= 0} break
  }
  if {$setup_kept == $kept_before} break
}
lassign [setup_endpoints $vt_margin] setup_ends setup_shortfall
lappend summary [format "eco: %d endpoints under the %s ps setup margin for Vt swaps (shortfall %.1f ps), %d cells\
tried in SLVT, %d kept; %d endpoints left (shortfall %.1f ps)" $first_setup_ends $vt_margin \
$first_setup_shortfall $setup_tried $setup_kept $setup_ends $setup_shortfall]
puts [lindex $summary end]
set summary [concat $summary [report_state "after the swaps"]]

set file [open $report_dir/7_eco.txt w]
puts $file [join $summary \n]
close $file
write_db $::env(FLOW_DIR)/7_eco_swap.odb
