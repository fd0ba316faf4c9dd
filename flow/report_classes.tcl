# CELL CLASSES
# Writes every instance of a database with its master, area, threshold
# flavor and class to a CSV, for the breakdown of cells and power by class
# (flow/power_breakdown.py). The classes:
#   macro             register-file macros
#   clock_buffer      buffers and inverters between a clock port and the
#                     clock pins, the tree builder's dummy loads included
#   clock_gate        ICG cells
#   flop              flip-flops and latches
#   flop_inverter     an inverter whose input is a flop's QN
#   hold_buffer       buffers and delay cells that hold repair inserted
#   buffer            other buffers (synthesis and repair)
#   logic             other combinational cells
#   tie, tap, fill    tie cells, tap cells, fillers and decaps
# The clock network is traced from the clock ports through buffers,
# inverters and clock gates.

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

set clock_cells {}
foreach port {clk hclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict set clock_cells [$inst getName] 1
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
}

proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set file [open $::env(REPORT_CSV) w]
puts $file "instance,master,area_um2,vt,class"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell match vt]} {
    set vt [dict get {SL SLVT L LVT R RVT} $vt]
  } else {
    set vt none
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAP* $cell]} {
    set class tap
  } elseif {[regexp {^(FILL|DECAP)} $cell]} {
    set class fill
  } elseif {[string match TIE* $cell]} {
    set class tie
  } elseif {[string match ICG* $cell]} {
    set class clock_gate
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
    set class flop
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_buffer
  } elseif {[string match hold* [lindex [split $name /] end]]} {
    set class hold_buffer
  } elseif {[string match INV* $cell] && [regexp {^(DFF|SDF)} [driver_master [[$inst findITerm A] getNet]]]} {
    set class flop_inverter
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set class buffer
  } else {
    set class logic
  }
  puts $file "$name,$cell,$area,$vt,$class"
}
close $file
puts "classes: [llength [$block getInsts]] instances written to $::env(REPORT_CSV)"
