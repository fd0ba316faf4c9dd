set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# FLOW SETTINGS
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {$::env($name) ne $value} {
    fail "$name is $::env($name), the target is $value"
  }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - 1.4) > 0.01} {
  fail "die is [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f $aspect]"
}

# The outline was fixed at RTL freeze. Any other outline fails here.
set frozen_die {138.672 194.130}
if {abs($die_width - [lindex $frozen_die 0]) > 0.001 || abs($die_height - [lindex $frozen_die 1]) > 0.001} {
  fail "die is [format %.3f $die_width] x [format %.3f $die_height] um, the frozen outline is [join $frozen_die { x }] um"
}

# Utilization counts cells, taps and macros over the core, and may lie
# 2 points either side of 53%.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts "check_floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.1f $utilization]%"
if {abs($utilization - 53.0) > 2.0} {
  fail "utilization [format %.1f $utilization]% is outside 53 +- 2%"
}

# MACRO COLUMNS
# Four power banks, and covariance banks 0 and 1 in column A with the rest
# in column B, for any TRACKED_BEAMS.
set columns {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_(pwr|cov)_bank[^0-9]*(\d+)} $name -> kind index]} {
    fail "macro $name belongs to no bank"
    continue
  }
  if {$kind eq "pwr"} {
    set column power
    set orientation R0
  } elseif {$index < 2} {
    set column cov_a
    set orientation MY
  } else {
    set column cov_b
    set orientation R0
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], $orientation expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  dict lappend columns $column [list [$box yMax] [$box xMin] [$box xMax] [$box yMin] $index]
}
foreach {column size} {power 4 cov_a 2 cov_b 0} {
  if {![dict exists $columns $column]} {
    fail "column $column is empty"
    continue
  }
  if {$size && [llength [dict get $columns $column]] != $size} {
    fail "column $column does not hold $size macros"
    continue
  }
  set stack [lsort -integer -decreasing -index 0 [dict get $columns $column]]
  set previous {}
  foreach entry $stack {
    lassign $entry top left right bottom index
    if {$previous ne ""} {
      lassign $previous previous_top previous_left previous_right previous_bottom previous_index
      if {$left != $previous_left} {
        fail "column $column is not straight at bank $index"
      }
      # Stacked macros are lowered onto the M4 tracks, so a gap of less than
      # one track pitch may stand between them.
      set gap [um [expr {$previous_bottom - $top}]]
      if {$gap < 0.0 || $gap >= 0.048} {
        fail "column $column leaves a gap of [format %.3f $gap] um above bank $index"
      }
      if {$index < $previous_index} {
        fail "column $column is not in bank order"
      }
    }
    set previous $entry
  }
}
if {$failures == 0} {
  set power_left [lindex [dict get $columns power] 0 1]
  set power_right [lindex [dict get $columns power] 0 2]
  set a_left [lindex [dict get $columns cov_a] 0 1]
  set a_right [lindex [dict get $columns cov_a] 0 2]
  set b_left [lindex [dict get $columns cov_b] 0 1]
  set b_right [lindex [dict get $columns cov_b] 0 2]
  if {$a_left != $power_right} {
    fail "covariance column A does not stand back to back with the power column"
  }
  set west [expr {[um [expr {$power_left - [$core xMin]}]] / $core_width}]
  set channel [expr {[um [expr {$b_left - $a_right}]] / $core_width}]
  set east [um [expr {[$core xMax] - $b_right}]]
  puts "check_floorplan: west region [format %.1f [expr {100 * $west}]]%, channel [format %.1f [expr {100 * $channel}]]%, east region [format %.1f $east] um"
  if {abs($west - 0.38) > 0.02} {
    fail "west region is [format %.1f [expr {100 * $west}]]% of the core width, 38% expected"
  }
  if {abs($channel - 0.26) > 0.02} {
    fail "channel is [format %.1f [expr {100 * $channel}]]% of the core width, 26% expected"
  }
}

# MACRO PINS ON TRACKS
# A macro pin whose centre is off the M4 tracks is reached only by off-track
# jogs, which the router did not clear.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
foreach inst $macros {
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $m4_tracks $pin_y] < 0} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "[$inst getName] has $off_track signal pins off the M4 tracks"
  }
}

# KEEP-OUTS
# Rows keep 2 um from a macro's sides and 1 um from its ends, and no row
# segment is shorter than 14 um.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} {
    fail "row [$row getName] is [format %.2f [um [$box dx]]] um long"
  }
  foreach inst $macros {
    set halo [$inst getBBox]
    set x0 [expr {[$halo xMin] - 2.0 * $dbu + 1}]
    set x1 [expr {[$halo xMax] + 2.0 * $dbu - 1}]
    set y0 [expr {[$halo yMin] - 1.0 * $dbu + 1}]
    set y1 [expr {[$halo yMax] + 1.0 * $dbu - 1}]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# PINS
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set sides {
  s_axis_srs_* west
  clk west
  rst_n west
  cov_* east
  s_ahb_* east
  hclk east
  dl_in_* north
  dl_out_* south
  scan_* south
  test_mode south
}
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bus_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no assigned edge"
    continue
  }
  if {[edge_of $bterm] ne $expected} {
    fail "port $name is on the [edge_of $bterm] edge, $expected expected"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
      fail "port $name is above $::env(MAX_ROUTING_LAYER)"
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^dl_(in|out)_(.*)$} $name -> direction bit]} {
    dict set bus_x $bit $direction $x
    if {$failures == 0 && $x < $b_right} {
      fail "bus port $name lies over or west of covariance column B"
    }
  }
  if {[string match scan_* $name] || $name eq "test_mode"} {
    if {[um [expr {$x - [$core xMin]}]] > 0.38 * $core_width} {
      fail "test port $name lies outside the west end of the south edge"
    }
  }
}
dict for {bit ends} $bus_x {
  if {![dict exists $ends in] || ![dict exists $ends out] || [dict get $ends in] != [dict get $ends out]} {
    fail "bus bit $bit does not run straight from north to south"
  }
}

# SUPPLY PINS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "$net_name has no block pin"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$net_name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# SCAN CHAINS
# Chains are traced from each scan_in through SI and QN to the AND gate that
# drives scan_out. Clock domains are traced from the clock ports.
set domain [dict create]
foreach clock {clk hclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SDFH|DFFHQN)} $master] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# Each SI is traced back through buffers and inverters to the flop or port
# that drives it.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [[$driver getMTerm] getName] $inst]
    }
  }
  return {}
}

set next {}
set chain_start {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [source_of [[$inst findITerm SI] getNet]] kind from
  if {$kind eq "port" && [regexp {^scan_in\[(\d)\]$} $from -> i]} {
    dict set chain_start $i $inst
  } elseif {$kind eq "QN"} {
    if {[dict exists $next [$from getName]]} {
      fail "[$from getName] feeds two scan inputs"
    }
    dict set next [$from getName] $inst
  } else {
    fail "scan input of [$inst getName] comes from neither a flop nor scan_in"
  }
}

set on_chain {}
set lengths {}
for {set i 0} {$i < 8} {incr i} {
  set clock [expr {$i < 7 ? "clk" : "hclk"}]
  if {![dict exists $chain_start $i]} {
    fail "scan_in\[$i\] starts no chain"
    continue
  }
  set inst [dict get $chain_start $i]
  set length 0
  while 1 {
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $i passes $name twice"
      break
    }
    dict set on_chain $name $i
    incr length
    if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
      fail "chain $i on $clock holds $name of another domain"
    }
    if {![dict exists $next $name]} break
    set inst [dict get $next $name]
  }
  dict set lengths $i $length

  lassign [source_of [[$block findBTerm "scan_out\[$i\]"] getNet]] kind gate
  if {$kind ne "Y" || ![string match AND2* [[$gate getMaster] getName]]} {
    fail "scan_out\[$i\] is not driven by an AND gate"
    continue
  }
  set inputs [lsort [list [source_of [[$gate findITerm A] getNet]] [source_of [[$gate findITerm B] getNet]]]]
  if {[lindex $inputs 0] ne [list QN $inst] || [lindex $inputs 1] ne {port scan_en}} {
    fail "scan_out\[$i\] is not the last flop of chain $i gated by scan_en"
  }
}
puts "check_floorplan: chain lengths [dict values $lengths]"
set core_lengths [lrange [dict values $lengths] 0 6]
if {[llength $core_lengths] != 7 || [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains are not balanced: $core_lengths"
}

# Every flop is on a chain but the first stage of a synchronizer, which must
# feed exactly one flop.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $on_chain $name]} {
      fail "$name is on no chain"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    if {![string match $::env(SYNC_FIRST_STAGE) $name]} {
      fail "$name ($master) is not a scan flop"
      continue
    }
    set net [[$inst findITerm QN] getNet]
    while 1 {
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
      }]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} break
      set net [[[$load getInst] findITerm Y] getNet]
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      fail "synchronizer stage $name does not feed exactly one flop"
    }
  }
}

if {$failures} {
  error "check_floorplan: $failures problems in $design"
}
puts "check_floorplan: $design meets the floorplan and scan targets"
