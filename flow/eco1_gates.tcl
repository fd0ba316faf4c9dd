source $::env(FLOW_SCRIPTS)/eco_load.tcl
source $::env(FLOW_SCRIPTS)/legalize.tcl
source $::env(FLOW_SCRIPTS)/macro_clock.tcl

# ECO 1: REGISTER-FILE CLOCK GATES
# On release 1.3's final database with its extracted parasitics. Each
# register file's clock buffer from the tree stage gives way to two clock
# gates, one for each clock pin, on a tree tap chosen again for the gate's
# delay, so that the pins keep their lead of about 40 ps over the bank's
# flops at SS and FF.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set macro_lead 42.0                ;# 40 ps with the 5% late clock derate at SS
set tap_reach 45.0
set wire_delay 0.3                 ;# ps per um from the gate to the macro pins
set units [ord::dbu_to_microns 1]
set report $report_dir/eco1_gates.txt
set lines [report_state "before the gates"]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driver"
}

# REGISTER FILES
set macros [register_files]
if {[llength $macros] != 7} {
  error "eco1: [llength $macros] register files found, 7 expected"
}
foreach macro $macros {
  set name [$macro getName]
  set clock_net [[$macro findITerm rclk] getNet]
  if {[[$macro findITerm wclk] getNet] ne $clock_net} {
    error "eco1: $name has its two clock pins on different nets"
  }
  set buffer [[driver_of $clock_net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [llength [$clock_net getITerms]] != 3} {
    error "eco1: $name is not clocked by a buffer of its own"
  }
  dict set files $name [dict create \
    bank [bank_of $macro] \
    prefix [string range $name 0 [expr {[string last /u_ram/ $name] - 1}]] \
    clock_net $clock_net \
    buffer $buffer \
    buffer_name [$buffer getName] \
    old_tap [[$buffer findITerm A] getNet] \
    rclk [[$macro findITerm ren_in] getNet] \
    wclk [[$macro findITerm wen_in] getNet]]
}

# LEAD BEFORE THE ECO
set banks {}
foreach macro $macros {
  lappend banks [bank_of $macro]
}
set bank_pins [bank_clock_pins $banks]
set lead_ss [macro_clock_leads $macros $bank_pins arrival_max_rise]
set lead_ff [macro_clock_leads $macros $bank_pins arrival_min_rise]

# TEST ENABLE NETS
# The buffered copies of test_mode, which every clock gate takes as its
# test enable.
set test_nets [list [$block findNet test_mode]]
for {set i 0} {$i < [llength $test_nets]} {incr i} {
  foreach iterm [[lindex $test_nets $i] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend test_nets [$output getNet]
      }
    }
  }
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [pin_xy $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# INCREMENTAL GLOBAL ROUTE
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
remove_fillers
set before [cell_snapshot]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1
global_route -start_incremental

# PLACEMENT ESTIMATE
# The taps are chosen on the placement estimate, which also gives the lead
# before the ECO. Each macro's difference between the extracted and the
# estimated lead is added back to the estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimate_before [macro_clock_leads $macros $bank_pins arrival_max_rise]

# TREE TAPS
# The inputs of the tree's buffers, with their arrival at SS. Taps behind a
# clock gate are left out, since the tree follows buffers only.
set tree_nets [list [$block findNet clk]]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  foreach iterm [[lindex $tree_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match macro_clock_buffer* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    }
  }
}

proc tap_pins {tree_nets} {
  set taps {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lassign [pin_xy $iterm] x y
        lappend taps [list $net [get_property [get_pins [$inst getName]/A] arrival_max_rise] $x $y]
      }
    }
  }
  return $taps
}

proc best_tap {taps pin_x pin_y target gate_delay} {
  global tap_reach wire_delay units
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {$units * (abs($x - $pin_x) + abs($y - $pin_y))}]
    if {$distance > $tap_reach} continue
    set predicted [expr {$arrival + $gate_delay + $wire_delay * $distance}]
    if {abs($predicted - $target) < $best_error} {
      set best [list $net $x $y $predicted]
      set best_error [expr {abs($predicted - $target)}]
    }
  }
  if {![llength $best]} {
    error "eco1: no tree tap within $tap_reach um of ($pin_x, $pin_y)"
  }
  return $best
}

# GATES
# The gates first take the buffer's place and tap. Their measured delay then
# chooses a tap for each gate, and two more passes correct each pin's own
# error on the legalized gates.
dict for {name file} $files {
  set prefix [dict get $file prefix]
  set macro [$block findInst $name]
  set buffer [dict get $file buffer]
  lassign [$buffer getLocation] x y
  foreach pin {rclk wclk} gate_name {u_read_gate u_write_gate} net_name {read_clk write_clk} {
    # The gates join the wrapper's module of the hierarchical netlist, as
    # repair buffers do. Made at the top with a path for a name, a gate is
    # found by no lookup through the hierarchy, and reading the SPEF then
    # left its pins out of the parasitics (eco1-dev-3).
    set gate [odb::dbInst_create $block $gate_master $prefix/u_ram/$gate_name]
    [$macro getModule] addInst $gate
    set net [odb::dbNet_create $block $prefix/u_ram/$net_name]
    $net setSigType CLOCK
    [$macro findITerm $pin] disconnect
    [$macro findITerm $pin] connect $net
    [$gate findITerm GCLK] connect $net
    [$gate findITerm CLK] connect [dict get $file old_tap]
    [$gate findITerm ENA] connect [dict get $file $pin]
    [$gate findITerm SE] connect [nearest_net $test_nets $x $y]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict set files $name gate_$pin $gate
    dict set files $name pin_xy_$pin [pin_xy [$macro findITerm $pin]]
    dict set files $name tap_$pin [dict get $file old_tap]
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy [dict get $file clock_net]
}

# A tap that a gate visits loses its wires in the incremental global route
# even where the gate leaves it again, so every visited tap is routed again.
set visited_taps [dict create]

proc move_gate {name pin tap x y} {
  global files visited_taps
  dict set visited_taps [$tap getName] $tap
  set gate [dict get $files $name gate_$pin]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set files $name tap_$pin $tap
}

proc target_arrival {name pin} {
  global bank_pins files macro_lead lead_ss estimate_before
  set bias [expr {[dict get $lead_ss $name $pin] - [dict get $estimate_before $name $pin]}]
  set mean [mean_arrival [dict get $bank_pins [dict get $files $name bank]] arrival_max_rise]
  return [expr {$mean - ($macro_lead - $bias)}]
}

estimate_parasitics -placement
set taps [tap_pins $tree_nets]
dict for {name file} $files {
  foreach pin {rclk wclk} {
    set gate [dict get $file gate_$pin]
    lassign [pin_xy [$gate findITerm CLK]] x y
    lassign [dict get $file pin_xy_$pin] pin_x pin_y
    set distance [expr {$units * (abs($x - $pin_x) + abs($y - $pin_y))}]
    set gate_delay [expr {[get_property [get_pins $name/$pin] arrival_max_rise] \
      - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $wire_delay * $distance}]
    dict set files $name gate_delay_$pin $gate_delay
    dict set files $name correction_$pin 0.0
    lassign [best_tap $taps $pin_x $pin_y [target_arrival $name $pin] $gate_delay] tap x y predicted
    dict set files $name predicted_$pin $predicted
    move_gate $name $pin $tap $x $y
  }
}
set locked [legalize_repaired $before]

# Each pass measures every pin on the legalized gates and keeps the best
# tap and place seen so far. A tap on the tree's upper levels or on the
# bank's own leaf net also moves the bank's flops, so a prediction can miss
# by 20 ps, and the corrections alone do not settle.
proc measure_pass {pass} {
  global files macros bank_pins lead_ss estimate_before macro_lead
  estimate_parasitics -placement
  set leads [macro_clock_leads $macros $bank_pins arrival_max_rise]
  dict for {name file} $files {
    foreach pin {rclk wclk} {
      set bias [expr {[dict get $lead_ss $name $pin] - [dict get $estimate_before $name $pin]}]
      set lead [expr {[dict get $leads $name $pin] + $bias}]
      if {![dict exists $file best_$pin] || abs($lead - $macro_lead) < abs([lindex [dict get $file best_$pin] 0] - $macro_lead)} {
        set gate [dict get $file gate_$pin]
        dict set files $name best_$pin [list $lead [dict get $file tap_$pin] {*}[$gate getLocation] $pass]
      }
    }
  }
}

set passes 4
for {set pass 1} {$pass <= $passes} {incr pass} {
  measure_pass $pass
  if {$pass == $passes} break
  set taps [tap_pins $tree_nets]
  dict for {name file} $files {
    foreach pin {rclk wclk} {
      set error [expr {[get_property [get_pins $name/$pin] arrival_max_rise] - [dict get $file predicted_$pin]}]
      set correction [expr {[dict get $file correction_$pin] + $error}]
      dict set files $name correction_$pin $correction
      lassign [dict get $file pin_xy_$pin] pin_x pin_y
      lassign [best_tap $taps $pin_x $pin_y [expr {[target_arrival $name $pin] - $correction}] \
        [dict get $file gate_delay_$pin]] tap x y predicted
      dict set files $name predicted_$pin [expr {$predicted + $correction}]
      move_gate $name $pin $tap $x $y
    }
  }
  set locked [legalize_repaired $before]
}

# BEST PLACES
dict for {name file} $files {
  foreach pin {rclk wclk} {
    lassign [dict get $file best_$pin] lead tap x y pass
    move_gate $name $pin $tap $x $y
    dict set files $name best_pass_$pin $pass
  }
}
set locked [legalize_repaired $before]
estimate_parasitics -placement
set estimate_after [macro_clock_leads $macros $bank_pins arrival_max_rise]

# REPORT
lappend lines "eco1: $locked cells locked while the 14 gates were legalized"
foreach macro $macros {
  set name [$macro getName]
  set file [dict get $files $name]
  foreach pin {rclk wclk} {
    set gate [dict get $file gate_$pin]
    set bias [expr {[dict get $lead_ss $name $pin] - [dict get $estimate_before $name $pin]}]
    lappend lines [format "eco1: %s %s: %s on %s from pass %d (was %s on %s), gate delay %.1f ps,\
lead at SS %.1f ps extracted before, %.1f estimated before, %.1f estimated after, %.1f after with the\
estimate's error; lead at FF %.1f ps before" \
      $name $pin [$gate getName] [[dict get $file tap_$pin] getName] [dict get $file best_pass_$pin] \
      [dict get $file buffer_name] \
      [[dict get $file old_tap] getName] [dict get $file gate_delay_$pin] [dict get $lead_ss $name $pin] \
      [dict get $estimate_before $name $pin] [dict get $estimate_after $name $pin] \
      [expr {[dict get $estimate_after $name $pin] + $bias}] [dict get $lead_ff $name $pin]]
  }
}
foreach line $lines {
  puts $line
}

# WIRES OF THE CHANGED NETS
# The old taps and every tap visited, the enables, the test enables and the
# gated clocks lose their wires, and the incremental global route gives them
# new guides.
set touched $visited_taps
dict for {name file} $files {
  foreach net [list [dict get $file old_tap] [dict get $file tap_rclk] [dict get $file tap_wclk] \
      [dict get $file rclk] [dict get $file wclk]] {
    dict set touched [$net getName] $net
  }
  foreach pin {rclk wclk} {
    set gate [dict get $file gate_$pin]
    foreach term {SE GCLK} {
      set net [[$gate findITerm $term] getNet]
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

# Every net that lost its wires must be among the changed nets.
dict for {name net} [unwired_nets] {
  if {![dict exists $unwired_before $name] && ![dict exists $touched $name]} {
    error "eco1: net $name has lost its wires but is not a changed net"
  }
}
lappend lines "eco1: 7 buffers removed, 14 gates added, [dict size $touched] nets to route:\
[join [lsort [dict keys $touched]] {, }]"
puts [lindex $lines end]

set file [open $report w]
puts $file [join $lines \n]
close $file
set file [open $report_dir/7_eco.txt a]
puts $file [join $lines \n]
close $file
write_db $::env(FLOW_DIR)/7_eco_placed.odb
set file [open $::env(FLOW_DIR)/7_eco_nets.txt w]
puts $file [dict size $touched]
close $file
