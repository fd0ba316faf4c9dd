set_thread_count $::env(NUM_CORES)

set database $::env(REPORT_DB)
set report_dir $::env(REPORT_DIR)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$spef ne "" && ![file exists $spef]} {
  error "report_design: parasitics file $spef is missing"
}
file mkdir $report_dir

# CORNER
# One corner per session, because a second corner in the session mixes its
# delays into the clock arrivals.
switch $corner {
  slow {
    set report_libs $::env(LIB_FILES)
  }
  fast {
    set report_libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  default {
    error "report_design: REPORT_CORNER is $corner, use slow or fast"
  }
}
source $::env(FLOW_SCRIPTS)/report_load.tcl

set lines [list \
  "Design report at the $corner corner" \
  "database: $database" \
  "parasitics: $parasitics" \
  "constraints: $::env(SDC_FUNC), clock tree built, propagated clocks" \
  "" \
]
set failures {}

# OUTLINE
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
lappend lines "OUTLINE"
lappend lines [format "die  %8.2f x %8.2f um, height over width %.3f (target 1.4)" $die_width $die_height [expr {$die_height / $die_width}]]
lappend lines [format "core %8.2f x %8.2f um, height over width %.3f, area %.0f um2" $core_width $core_height [expr {$core_height / $core_width}] $core_area]
lappend lines ""

# CELL CLASSES
# Tap and filler cells (CORE WELLTAP and CORE SPACER in the LEF, decaps
# included) are counted apart and stay out of the SLVT share. An SLVT master
# ends in _SL.
foreach class {standard slvt macro tap filler} {
  set count($class) 0
  set area($class) 0.0
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set class macro
    lappend macro_masters [$master getName]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set class filler
  } else {
    set class standard
    if {[string match *_SL [$master getName]]} {
      incr count(slvt)
      set area(slvt) [expr {$area(slvt) + $cell_area}]
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}
set macro_masters [lsort -unique $macro_masters]

set utilization [expr {100.0 * ($area(standard) + $area(macro)) / $core_area}]
set slvt_count_share [expr {100.0 * $count(slvt) / $count(standard)}]
set slvt_area_share [expr {100.0 * $area(slvt) / $area(standard)}]
lappend lines "UTILIZATION"
lappend lines [format "%-18s %8s %12s %8s" "" cells "area (um2)" "of core"]
foreach class {standard slvt macro tap filler} label {"standard cells" "  of them SLVT" macros "tap cells" "filler cells"} {
  lappend lines [format "%-18s %8d %12.1f %7.2f%%" $label $count($class) $area($class) [expr {100.0 * $area($class) / $core_area}]]
}
lappend lines [format "utilization %.2f%% (standard cells and macros over the core, target 53%%), %.2f%% with tap cells" \
  $utilization [expr {$utilization + 100.0 * $area(tap) / $core_area}]]
lappend lines ""

# REPORT_SLVT_LIMIT is set only to show the check failing.
set slvt_limit [expr {[info exists ::env(REPORT_SLVT_LIMIT)] ? $::env(REPORT_SLVT_LIMIT) : 25.0}]
lappend lines "SLVT SHARE"
lappend lines [format "SLVT %d of %d standard cells, %.2f%% by count (limit %.1f%%), %.2f%% by area" \
  $count(slvt) $count(standard) $slvt_count_share $slvt_limit $slvt_area_share]
lappend lines "tap and filler cells are left out of both counts"
if {$slvt_count_share > $slvt_limit} {
  lappend failures [format "SLVT share %.2f%% of cells is above %.1f%%" $slvt_count_share $slvt_limit]
}
lappend lines ""

# REGISTER CLOCK ARRIVALS
# Each arrival is the midpoint of the early and late arrival at the rising
# edge, which takes the 5% clock derate back out. Macros have their own
# lines and stay out of the register means, and OpenSTA counts no clock gate
# as a register.
proc midpoint_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach clock {clk hclk} {
  set arrivals($clock) {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macro_masters} {
      dict set arrivals($clock) [get_full_name $cell] [midpoint_arrival $pin]
    }
  }
  if {![dict size $arrivals($clock)]} {
    error "report_design: clock $clock reaches no register"
  }
  set clock_mean($clock) [average [dict values $arrivals($clock)]]
}

lappend lines "CLOCK INSERTION"
lappend lines [format "%-6s %9s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock {clk hclk} {
  set values [dict values $arrivals($clock)]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lines [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] $low $clock_mean($clock) $high [expr {$high - $low}]]
}
lappend lines "arrivals in ps from the clock source over edge-triggered register clock pins, macros and clock gates left out"
lappend lines ""

# PORT REGISTERS BY EDGE
# A port is placed on the die edge nearest its pin. The registers behind it
# are the first and last ones on its paths. rst_n is asynchronous, and the
# mode pins are constant in functional mode, so they have no port register.
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni {rst_n scan_en test_mode}} {
    dict set data_ports $name $port
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $data_ports $name]} continue
  set port [dict get $data_ports $name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict lappend ports $edge [get_property $port direction] $port
}

set port_window 40.0
array set port_registers {clk 0 hclk 0}
lappend lines "PORT REGISTERS AGAINST THE MEAN (window +-$port_window ps)"
lappend lines [format "%-6s %-6s %9s %8s %8s %8s  %s" edge clock registers min mean max "furthest register (offset)"]
foreach edge {north east south west} {
  set inputs {}
  set outputs {}
  if {[dict exists $ports $edge]} {
    foreach {direction port} [dict get $ports $edge] {
      if {$direction eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
  }
  set names [lsort -unique [lmap cell $cells {get_full_name $cell}]]
  set found 0

  foreach clock {clk hclk} {
    set offsets {}
    set furthest ""
    set furthest_offset 0.0
    foreach name $names {
      if {![dict exists $arrivals($clock) $name]} continue
      set offset [expr {[dict get $arrivals($clock) $name] - $clock_mean($clock)}]
      lappend offsets $offset
      if {abs($offset) >= abs($furthest_offset)} {
        set furthest $name
        set furthest_offset $offset
      }
      if {abs($offset) > $port_window} {
        lappend failures [format "%s port register %s is %+.1f ps from the %s mean" $edge $name $offset $clock]
      }
    }
    if {![llength $offsets]} continue
    incr found
    incr port_registers($clock) [llength $offsets]
    lappend lines [format "%-6s %-6s %9d %+8.1f %+8.1f %+8.1f  %s (%+.1f)" $edge $clock [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [average $offsets] [tcl::mathfunc::max {*}$offsets] $furthest $furthest_offset]
  }
  if {[dict exists $ports $edge] && !$found} {
    lappend lines [format "%-6s %-6s %9d" $edge none 0]
    lappend failures "the ports on the $edge edge reach no register"
  }
}
foreach clock {clk hclk} {
  if {!$port_registers($clock)} {
    lappend failures "no port register found on $clock"
  }
}
lappend lines ""

# MACRO CLOCK PINS
# Each macro clock should lead the mean of its own bank's registers by about
# 40 ps. This is reported only.
set macro_lead 40.0
lappend lines "MACRO CLOCK AGAINST ITS BANK (target about -$macro_lead ps)"
lappend lines [format "%-40s %8s %10s %8s" macro rclk "bank mean" offset]
foreach macro_master $macro_masters {
  foreach macro [get_cells -hierarchical -filter "ref_name == $macro_master" *] {
    set name [get_full_name $macro]
    set bank [file dirname [file dirname $name]]/
    set values {}
    dict for {register value} $arrivals(clk) {
      if {[string first $bank $register] == 0} {
        lappend values $value
      }
    }
    set pin_arrival [midpoint_arrival [get_pins -of_objects $macro -filter "lib_pin_name == rclk"]]
    if {![llength $values]} {
      lappend lines [format "%-40s %8.1f %10s" $name $pin_arrival "no registers"]
      continue
    }
    set bank_mean [average $values]
    lappend lines [format "%-40s %8.1f %10.1f %+8.1f" $name $pin_arrival $bank_mean [expr {$pin_arrival - $bank_mean}]]
  }
}
lappend lines ""

# REPORT
set report $report_dir/design_$corner.txt
set file [open $report w]
puts $file [join $lines \n]
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
report_clock_skew -digits 1 >> $report
report_clock_latency -clocks {clk hclk} -digits 1 >> $report

puts [join $lines \n]
if {[llength $failures]} {
  foreach failure $failures {
    puts "report_design: FAIL $failure"
  }
  exit 1
}
puts "report_design: SLVT share and port registers within their limits, report in $report"
