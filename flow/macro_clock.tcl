# REGISTER FILES AND THEIR BANKS
proc register_files {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -index 0 $macros] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc bank_of {macro} {
  return [file dirname [file dirname [get_full_name [get_cells [$macro getName]]]]]/
}

# Clock pins of each bank's flops, macros and clock gates left out
proc bank_clock_pins {banks} {
  set pins [dict create]
  foreach bank $banks {
    dict set pins $bank {}
  }
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [get_full_name $pin]
    foreach bank $banks {
      if {[string first $bank $name] == 0} {
        dict lappend pins $bank $pin
        break
      }
    }
  }
  return $pins
}

# MACRO CLOCK LEAD
# The lead is the mean arrival at the bank's flops less the arrival at the
# macro pin. With one corner loaded, the midpoint of the early and late
# arrival takes the 5% clock derate back out, as in the design report.
proc arrival {pin property} {
  if {$property eq "midpoint"} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [get_property $pin $property]
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc macro_clock_leads {macros bank_pins property} {
  set leads [dict create]
  foreach macro $macros {
    set bank [bank_of $macro]
    set mean [mean_arrival [dict get $bank_pins $bank] $property]
    foreach pin {rclk wclk} {
      dict set leads [$macro getName] $pin [expr {$mean - [arrival [get_pins [$macro getName]/$pin] $property]}]
    }
  }
  return $leads
}

# Worst rise or fall slew at a pin over the corners loaded
proc pin_slew {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Worst hold slack over a macro's data, address and enable pins
proc macro_input_hold {macro} {
  set worst 1e9
  foreach pin [get_pins [$macro getName]/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] in {rclk wclk}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
