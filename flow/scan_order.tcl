# SCAN CHAINS IN CLOCK-TREE ORDER
# The scan stage orders each chain along horizontal bands, before the clock
# tree exists, so that neighbours in a chain often hang on different clock
# gates and tree branches. Their shift paths then get little common clock
# path and need hold buffers. Once the tree is built, the flops of each
# clock are ordered by a depth-first walk of their tree, nearest sink or
# branch first, so that each flop's scan input comes from a flop on the
# same leaf buffer where it can, else on the nearest branch. The chains keep
# their clocks, their number and their lengths, and the order is written to
# scan_chains_cts.txt.

proc scan_order_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Sink pins of a clock net and the nets below them, nearest first from
# (x, y), in a greedy walk.
proc scan_order_walk {net x y members_name order_name visited_name} {
  upvar 1 $members_name members
  upvar 1 $order_name order
  upvar 1 $visited_name visited
  if {[info exists visited([$net getName])]} {
    return [list $x $y]
  }
  set visited([$net getName]) 1
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDFH|DFFHQN)} $master] && $pin eq "CLK"} {
      if {[info exists members([$inst getName])]} {
        lappend children [list flop $inst {*}[scan_order_location $iterm]]
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
      if {$below ne "NULL"} {
        lappend children [list net $below {*}[scan_order_location $iterm]]
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend children [list net $below {*}[scan_order_location $iterm]]
      }
    }
  }
  while {[llength $children]} {
    set best 0
    set best_distance 1e18
    set i 0
    foreach child $children {
      set distance [expr {abs([lindex $child 2] - $x) + abs([lindex $child 3] - $y)}]
      # Flops on this net come before the branches below it.
      if {[lindex $child 0] eq "net"} {
        set distance [expr {$distance + 1e12}]
      }
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $children $best] kind object cx cy
    set children [lreplace $children $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set x $cx
      set y $cy
    } else {
      lassign [scan_order_walk $object $cx $cy members order visited] x y
    }
  }
  return [list $x $y]
}

proc scan_order_chains {chain_file out_file} {
  set block [ord::get_db_block]

  # The chains of the scan stage: clock, length and members.
  set chains {}
  set file [open $chain_file r]
  while {[gets $file line] >= 0} {
    # Member lines hold instance names as the database writes them, with
    # their escapes, so they are not read as Tcl lists.
    if {[string match "chain *" $line]} {
      regexp {clock (\S+) .* length (\d+)} $line match chain_clock length
      lappend chains [list $chain_clock $length {}]
    } elseif {[string trim $line] ne ""} {
      set last [lindex $chains end]
      lset chains end 2 [concat [lindex $last 2] [list [string trim $line]]]
    }
  }
  close $file

  set new_chains {}
  foreach clock {clk hclk} {
    array unset members
    set lengths {}
    set count 0
    foreach chain $chains {
      lassign $chain chain_clock length names
      if {$chain_clock ne $clock} continue
      if {[llength $names] != $length} {
        error "scan order: a chain of $clock lists [llength $names] flops for a length of $length"
      }
      foreach name $names {
        set members($name) 1
      }
      lappend lengths $length
      incr count $length
    }
    set root [[$block findBTerm $clock] getNet]
    set box [[$block findBTerm $clock] getBBox]
    set order {}
    array unset visited
    scan_order_walk $root [$box xMin] [$box yMin] members order visited
    if {[llength $order] != $count} {
      error "scan order: the tree of $clock reaches [llength $order] of its $count scan flops"
    }
    set first 0
    foreach length $lengths {
      lappend new_chains [list $clock [lrange $order $first [expr {$first + $length - 1}]]]
      incr first $length
    }
  }
  if {[llength $new_chains] != [llength $chains]} {
    error "scan order: [llength $new_chains] chains for [llength $chains]"
  }

  # Restitch. Each scan input is taken off its net first, then joined to the
  # output of the flop before it. A buffer that fed scan inputs alone is
  # removed with its net. The first flop of a chain is joined to the output
  # of its scan input's port buffer, which stays, because every input port
  # must meet a buffer first.
  set old_nets {}
  foreach chain $new_chains {
    foreach inst [lindex $chain 1] {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
  }
  set file [open $out_file w]
  set i 0
  set wire 0.0
  set units [ord::dbu_to_microns 1]
  foreach chain $new_chains {
    lassign $chain clock chain_members
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set port_loads [$net getITerms]
    if {[llength $port_loads] != 1 || ![regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
      error "scan order: scan_in\[$i\] drives [llength $port_loads] pins where its port buffer was expected"
    }
    set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "scan order: the port buffer of scan_in\[$i\] drives no net"
    }
    set previous {}
    foreach inst $chain_members {
      [$inst findITerm SI] connect $net
      if {$previous ne ""} {
        lassign [$previous getLocation] px py
        lassign [$inst getLocation] ix iy
        set wire [expr {$wire + $units * (abs($px - $ix) + abs($py - $iy))}]
      }
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    set gate [$block findInst "scan_out_gate_$i"]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
    puts $file "chain $i clock $clock scan_in scan_in\[$i\] scan_out scan_out\[$i\] length [llength $chain_members]"
    foreach inst $chain_members {
      puts $file "  [$inst getName]"
    }
    incr i
  }
  close $file

  set removed 0
  set nets [lsort -unique $old_nets]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads 0
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          set driver [$iterm getInst]
        }
      }
      if {$loads || $driver eq ""} continue
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend next $input
      incr removed
    }
    set nets [lsort -unique $next]
  }
  puts [format "scan order: %d chains restitched in clock-tree order, %.0f um between neighbours, %d scan-only buffers removed" \
    [llength $new_chains] $wire $removed]
}
