source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FLOW_DIR)/5_place.odb
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [lsearch -all -inline -not $::env(DONT_USE) SDF*]
# The platform bars the kit's delay cells with the other xp cells. Hold
# repair with BUFx2 alone put 1,300 buffers on the bus inputs of route-7a
# and overflowed global route there, so the delay cells are allowed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# MACRO CLOCK GATES OFF THE TREE
# Each register file's two clock pins are driven by clock gates of their own
# (sca_macro_clock_gate). Their clock inputs leave the clock net before the
# tree is built, and join a tap of the built tree below.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_gates {}
foreach macro $macros {
  foreach pin {rclk wclk} {
    set net [[$macro findITerm $pin] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      error "cts: [$macro getName]/$pin is not driven by a clock gate of its own"
    }
    [$gate findITerm CLK] disconnect
    lappend macro_gates [list $macro $pin $gate]
  }
}
puts "cts: [llength $macro_gates] register-file clock gates taken off the clock net"

# CLOCK TREE
repair_clock_inverters
# The H-tree stops at an average of 15 sinks a branch, and without clusters a
# leaf buffer of the merge's gated clock drove 25 flops against the SDC's
# fanout limit of 24. Clusters of at most 20 sinks keep every buffer under it.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# LEAF BUFFERS AT THEIR SINKS
# The H-tree leaves some leaf buffers of a gated clock at its branch points,
# up to 61 um from the sinks they drive, whose clock pins then see the slew
# of the whole leaf wire. Such a buffer moves to the median of its sinks
# (runs/cts-6.rst: the worst clock-pin slew at TT on the estimate fell from
# 83.6 to 59.0 ps), so that the ECO after routing has no tree buffer to move.
set leaf_reach 25.0
set units [ord::dbu_to_microns 1]
set leaf_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} continue
  set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] x y
  set distance [expr {$units * (abs($x - $median_x) + abs($y - $median_y))}]
  if {$distance > $leaf_reach} {
    $inst setLocation $median_x $median_y
    puts [format "cts: leaf buffer %s moved %.1f um to its sinks" [$inst getName] $distance]
    incr leaf_moved
  }
}
puts "cts: $leaf_moved leaf buffers moved to their sinks"
estimate_parasitics -placement

# UNGATED SUBTREES UNDER THE GATES' TREE (flow/clock_rehang.tcl)
# Taps lie within 45 um; the new wire counts 0.3 ps per um and a delay
# buffer 22 ps at SS. Only where CLOCK_REHANG is 1 (flow/settings.mk says
# why it is 0).
if {$::env(CLOCK_REHANG)} {
  source $::env(FLOW_SCRIPTS)/clock_rehang.tcl
  rehang_ungated clk 45.0 0.3 22.0
  estimate_parasitics -placement
} else {
  puts "cts: ungated subtrees left on their own tree (CLOCK_REHANG = 0)"
}

# SCAN CHAINS IN CLOCK-TREE ORDER (flow/scan_order.tcl)
source $::env(FLOW_SCRIPTS)/scan_order.tcl
scan_order_chains $::env(FLOW_DIR)/scan_chains.txt $::env(FLOW_DIR)/scan_chains_cts.txt
estimate_parasitics -placement

# REGISTERS ON PORT PATHS
proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [string last / $name]-1]
}

# Flop clock pins by instance, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeregfile* $cell] && ![string match ICG* $cell]} {
      dict set pins [instance_of $pin] $pin
    }
  }
  return $pins
}

set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [instance_of [$path_end pin]]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [instance_of [lindex [[$path_end path] pins] 0]]
}
set port_registers [lsort -unique $port_registers]

# MACRO CLOCK TAPS
# Each register-file clock gate is placed beside the input of a tree buffer
# and fed from the same net, so that its macro pin sits about 40 ps ahead of
# the mean arrival at the bank's flops. This keeps hold at the macro inputs
# without delay cells on the accumulator loop.
set macro_lead 40.0
set tap_reach 45.0
set gate_delay 40.0                ;# ps, the x4 gate into one macro pin at SS
set wire_delay 0.3                 ;# ps per um from the tap to the macro pin

set tree_nets [list [$block findNet clk]]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  foreach iterm [[lindex $tree_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      # Dummy loads from the tree builder drive nothing.
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    }
  }
}

set tap_pins {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      lappend tap_pins [list $net $arrival $x $y]
    }
  }
}

proc best_tap {tap_pins pin_x pin_y target reach gate_delay wire_delay} {
  set units [ord::dbu_to_microns 1]
  set best {}
  set best_error 1e9
  foreach tap $tap_pins {
    lassign $tap net arrival x y
    set distance [expr {$units * (abs($x - $pin_x) + abs($y - $pin_y))}]
    if {$distance > $reach} continue
    set predicted [expr {$arrival + $gate_delay + $wire_delay * $distance}]
    if {abs($predicted - $target) < $best_error} {
      set best [list $net $x $y $predicted]
      set best_error [expr {abs($predicted - $target)}]
    }
  }
  if {![llength $best]} {
    error "cts: no tree tap within $reach um of ($pin_x, $pin_y)"
  }
  return $best
}

# The bank's mean leaves out macros and clock gates, as the macro clock
# report does.
foreach macro $macros {
  set macro_name [$macro getName]
  set bank [file dirname [file dirname [get_full_name [get_cells $macro_name]]]]/
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $cell] || [string match ICG* $cell]} continue
    if {[string first $bank [get_full_name $pin]] == 0} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set bank_mean($macro_name) [expr {$total / $count}]
  set target($macro_name) [expr {$bank_mean($macro_name) - $macro_lead}]
}

foreach entry $macro_gates {
  lassign $entry macro pin gate
  set macro_name [$macro getName]
  lassign [[$macro findITerm $pin] getAvgXY] found pin_x pin_y
  set key $macro_name/$pin
  set pin_location($key) [list $pin_x $pin_y]
  lassign [best_tap $tap_pins $pin_x $pin_y $target($macro_name) $tap_reach $gate_delay $wire_delay] \
    tap x y predicted($key)
  [$gate findITerm CLK] connect $tap
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# The first taps come from a delay estimate. They are chosen once more with
# each pin's own error, measured on the connected gate.
estimate_parasitics -placement
foreach entry $macro_gates {
  lassign $entry macro pin gate
  set macro_name [$macro getName]
  set key $macro_name/$pin
  set arrival [get_property [get_pins $key] arrival_max_rise]
  set error [expr {$arrival - $predicted($key)}]
  lassign $pin_location($key) pin_x pin_y
  set retap($key) [best_tap $tap_pins $pin_x $pin_y [expr {$target($macro_name) - $error}] \
    $tap_reach $gate_delay $wire_delay]
}
foreach entry $macro_gates {
  lassign $entry macro pin gate
  set key [$macro getName]/$pin
  lassign $retap($key) tap x y
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap
  $gate setLocation $x $y
  puts "macro clock: $key gated by [$gate getName] on [$tap getName], bank mean [format %.1f $bank_mean([$macro getName])] ps"
}

# PORT REGISTER BALANCE
# Port budgets count from the mean register arrival, so a port register far
# from it loses budget. An early one gets buffers in front of its clock pin.
# Late ones are left as built, because moving them up to the input of their
# leaf buffer made them later still.
estimate_parasitics -placement
set port_window 25.0
set stage_delay 18.0

set clock_pins(clk) [register_clock_pins clk]

set total 0.0
dict for {name pin} $clock_pins(clk) {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [dict size $clock_pins(clk)]}]

set early_pins {}
foreach name $port_registers {
  if {![dict exists $clock_pins(clk) $name]} continue
  set pin [dict get $clock_pins(clk) $name]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  set iterm [sta::sta_to_db_pin $pin]
  if {$offset < -$port_window} {
    lappend early_pins $iterm [expr {max(1, round(-$offset / $stage_delay))}]
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach {iterm stages} $early_pins {
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$index]
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "port register: [[$iterm getInst] getName] delayed by $stages buffers"
}

# CLOCK FANOUT
# Repair leaves clock nets alone, so a tree buffer over the SDC's fanout
# limit would reach sign-off. Clusters of 20 sinks still leave the odd leaf
# net over it, so such a net is split: a copy of its driving buffer, on the
# same input net, takes the loads on one side of the middle of the net's
# wider span, and each buffer stands at the median of its own loads.
set max_fanout 24

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc median_xy {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] <= $max_fanout} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set axis 1
  } else {
    set axis 2
  }
  set sorted {}
  foreach iterm $loads {
    lappend sorted [list $iterm [lindex [$iterm getAvgXY] $axis]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set moved {}
  set kept {}
  foreach entry [lrange $sorted $half end] {
    lappend moved [lindex $entry 0]
  }
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend kept [lindex $entry 0]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [median_xy $moved] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lassign [median_xy $kept] x y
  $driver setLocation $x $y
  puts "cts: clock net [$net getName] with [llength $loads] loads split, [llength $moved] moved to [$copy getName]"
  incr split
}
puts "cts: $split clock nets split at the fanout limit"
if {$split} {
  estimate_parasitics -placement
}

set overloaded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [llength [clock_loads $net]]
  if {$loads > $max_fanout} {
    puts "cts: clock net [$net getName] drives $loads loads"
    incr overloaded
  }
}
if {$overloaded} {
  error "cts: $overloaded clock nets over the fanout limit of $max_fanout"
}

# LEGALIZE THE TREE
detailed_placement

# TIMING AGAINST THE BUILT TREE
# Port budgets count from the mean register arrival once the tree exists, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD REPAIR
# Cells that repair left alone stay in place while the repaired ones are
# legalized, and hold is repaired after setup's placement changes.
source $::env(FLOW_SCRIPTS)/legalize.tcl
set before [cell_snapshot]
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_utilization 75
legalize_repaired $before
optimize_mirroring
estimate_parasitics -placement
set before [cell_snapshot]
repair_timing -hold -hold_margin 5 -max_utilization 75
legalize_repaired $before
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set report $report_dir/6_cts.txt

# Registers on port paths are compared with the mean over every register of
# their clock, macros and clock gates left out. The late SS and early FF
# arrivals carry the 5% clock derate, so offsets read 5% wide and narrow.
set clock_pins(clk) [register_clock_pins clk]
set clock_pins(hclk) [register_clock_pins hclk]

proc port_spread {registers pins property} {
  set total 0.0
  dict for {name pin} $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  set mean [expr {$total / [dict size $pins]}]
  set low 1e9
  set high -1e9
  set count 0
  foreach name $registers {
    if {[dict exists $pins $name]} {
      set offset [expr {[get_property [dict get $pins $name] $property] - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      incr count
    }
  }
  return [format "mean %.1f ps, %d port registers from %+.1f to %+.1f ps" $mean $count $low $high]
}

set spread_lines {}
foreach clock {clk hclk} {
  lappend spread_lines "$clock SS late: [port_spread $port_registers $clock_pins($clock) arrival_max_rise]"
  lappend spread_lines "$clock FF early: [port_spread $port_registers $clock_pins($clock) arrival_min_rise]"
}
foreach {macro_name mean} [array get bank_mean] {
  set arrival [get_property [get_pins $macro_name/rclk] arrival_max_rise]
  lappend spread_lines "macro $macro_name: [format %+.1f [expr {$arrival - $mean}]] ps from its bank's flops at SS"
}
set file [open $report w]
puts $file [join $spread_lines \n]
close $file
puts [join $spread_lines \n]

report_clock_latency -clocks clk -scenes slow -digits 1 >> $report
report_clock_latency -clocks clk -scenes fast -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $report_dir/6_cts_hold.txt
report_design_area

write_db $::env(FLOW_DIR)/6_cts.odb
