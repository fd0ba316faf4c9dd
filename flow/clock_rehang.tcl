# UNGATED SUBTREES UNDER THE GATES' TREE
# The tree builder puts the clock gates on one tree and the ungated flops on
# another, and the two part at the clock port, so a path between a gated and
# an ungated flop gets no common clock path and no CRPR. Here the buffers
# that drive the ungated leaf buffers are taken off the ungated tree and
# hung on the nearest net of the gates' tree, above any gate, whose arrival
# plus the new wire gives their present arrival. The ungated tree above them
# then drives nothing and is removed. Launch and capture then share the
# gates' tree down to the net where they meet, and the ungated flops keep
# their arrival.

proc rehang_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc rehang_ungated {root_net_name reach wire_delay delay} {
  set block [ord::get_db_block]
  set units [ord::dbu_to_microns 1]
  set ungated_root [$block findNet ${root_net_name}_regs]
  if {$ungated_root eq "NULL"} {
    puts "clock rehang: no ungated tree under $root_net_name"
    return
  }

  # The ungated tree, from its root net down.
  set ungated_nets [list $ungated_root]
  set parents {}
  for {set i 0} {$i < [llength $ungated_nets]} {incr i} {
    set net [lindex $ungated_nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm Y] getNet]
      if {$below eq "NULL"} continue
      lappend ungated_nets $below
      # A buffer is a leaf buffer when it drives flops; its driver is one
      # of the buffers to move.
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$load getInst] getMaster] getName]]} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              dict set parents [[$driver getInst] getName] [$driver getInst]
            }
          }
          break
        }
      }
    }
  }

  # Taps: the input pins of the gates' tree above any gate, the gates'
  # clock pins included.
  # The buffers from the clock port down to the ungated root belong to the
  # ungated tree too.
  set net $ungated_root
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    if {[$net getName] eq $root_net_name} break
    lappend ungated_nets $net
  }
  set ungated_set {}
  foreach net $ungated_nets {
    dict set ungated_set [$net getName] 1
  }
  set taps {}
  set nets [list [$block findNet $root_net_name]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net [rehang_arrival [$inst getName]/[[$iterm getMTerm] getName]] $x $y]
      }
      if {[string match BUF* $master]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL" && ![dict exists $ungated_set [$below getName]]} {
          lappend nets $below
        }
      }
    }
  }

  # A tap either feeds the buffer directly or through one delay buffer
  # placed beside it, whichever comes nearer to the buffer's arrival.
  proc rehang_best {taps x y target reach wire_delay skip delay} {
    set units [ord::dbu_to_microns 1]
    set best {}
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net arrival tx ty
      if {[dict exists $skip [$net getName]]} continue
      set distance [expr {$units * (abs($tx - $x) + abs($ty - $y))}]
      if {$distance > $reach} continue
      foreach stages {0 1} {
        set predicted [expr {$arrival + $wire_delay * $distance + $stages * $delay}]
        if {abs($predicted - $target) < $best_error} {
          set best [list $net $predicted $stages]
          set best_error [expr {abs($predicted - $target)}]
        }
      }
    }
    return $best
  }

  proc rehang_connect {inst net stages index} {
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set old [$input getNet]
    $input disconnect
    # A delay buffer of an earlier choice goes first.
    if {$old ne "NULL" && [string match clock_rehang_net_* [$old getName]]} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
    if {$stages == 0} {
      $input connect $net
      return
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_rehang_buffer_$index]
    set between [odb::dbNet_create $block clock_rehang_net_$index]
    $between setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $between
    $input connect $between
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  set moved 0
  set kept 0
  set index 0
  set targets {}
  dict for {name inst} $parents {
    set target [rehang_arrival $name/A]
    lassign [[$inst findITerm A] getAvgXY] found x y
    lassign [rehang_best $taps $x $y $target $reach $wire_delay $ungated_set $delay] net predicted stages
    if {$net eq ""} {
      puts "clock rehang: $name has no tap within $reach um, kept"
      incr kept
      continue
    }
    dict set targets $name [list $target $predicted $index]
    rehang_connect $inst $net $stages $index
    incr index
    incr moved
  }

  # Further choices, with each buffer's own error measured on the last.
  foreach round {1 2 3} {
    estimate_parasitics -placement
    dict for {name entry} $targets {
      lassign $entry target predicted index
      set inst [$block findInst $name]
      set error [expr {[rehang_arrival $name/A] - $predicted}]
      lassign [[$inst findITerm A] getAvgXY] found x y
      lassign [rehang_best $taps $x $y [expr {$target - $error}] $reach $wire_delay $ungated_set $delay] net predicted stages
      rehang_connect $inst $net $stages $index
      dict set targets $name [list $target $predicted $index]
      if {$round == 3} {
        puts [format "clock rehang: %s on %s with %d delay buffers, target %.1f ps at SS" $name [$net getName] $stages $target]
      }
    }
  }

  # The ungated tree above the moved buffers now drives nothing.
  set removed 0
  set removed_nets {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach net $ungated_nets {
      if {[dict exists $removed_nets $net]} continue
      set loads 0
      set driver {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          # The tree builder's dummy loads drive nothing.
          set load [$iterm getInst]
          set output [$load findITerm Y]
          if {$output ne "NULL" && [$output getNet] eq "NULL"} {
            lappend dummies $load
          } else {
            incr loads
          }
        } else {
          set driver [$iterm getInst]
        }
      }
      if {$loads == 0 && $driver ne "" && ![llength [$net getBTerms]]} {
        dict set removed_nets $net 1
        foreach load $dummies {
          odb::dbInst_destroy $load
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      }
    }
  }
  estimate_parasitics -placement
  set after {}
  dict for {name entry} $targets {
    lassign $entry target
    lappend after [format %.1f [expr {[rehang_arrival $name/A] - $target}]]
  }
  set after [lsort -real $after]
  puts "clock rehang: $moved buffers hung on the gates' tree, $kept kept, $removed tree buffers removed;\
    arrival change at SS from [lindex $after 0] to [lindex $after end] ps"
}
