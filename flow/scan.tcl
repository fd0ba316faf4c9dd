source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FLOW_DIR)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each flop belongs to the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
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
      if {[string match DFFHQN* $master] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# FLOPS
# The first stage of every synchronizer stays a plain flop, because a scan
# mux ahead of it or a chain tap behind it would add logic to the crossing.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  set name [$inst getName]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_S?L$} $master]} {
    error "scan: $name is a $master, which has no scan twin"
  }
  if {![dict exists $domain $name]} {
    error "scan: $name is clocked by neither clk nor hclk"
  }
  if {[string match $::env(SYNC_FIRST_STAGE) $name]} {
    lappend first_stages $name
  } else {
    lappend flops $inst
  }
}
puts "scan: [llength $flops] flops to swap, [llength $first_stages] synchronizer first stages kept"

# SWAP
# SDFH has two pins more than DFFHQN, so odb cannot swap the master in
# place. Each flop is rebuilt under its own name with its nets.
set scan_flops {}
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQNx(\d)} [[$inst getMaster] getName] {SDFHx\1} scan_master
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend scan_flops $inst
}
set flops $scan_flops
global_connect

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach inst $flops {
  [$inst findITerm SE] connect $scan_enable
}

# ROUGH PLACEMENT
# A quadratic placement is enough to order the chains, and the placement
# stage starts again from scratch.
global_placement -skip_nesterov_place
source $::env(FLOW_SCRIPTS)/bus_place.tcl
place_bus_registers

# CHAINS
# Flops are ordered along horizontal bands, alternating direction, and the
# core domain's order is cut into seven chains of equal length.
set band [expr {5.0 * [$block getDbUnitsPerMicron]}]
set ordered {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list [dict get $domain [$inst getName]] $row $key $inst]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

set core_flops [lmap entry $ordered {
  if {[lindex $entry 0] ne "clk"} continue
  lindex $entry 3
}]
set fabric_flops [lmap entry $ordered {
  if {[lindex $entry 0] ne "hclk"} continue
  lindex $entry 3
}]

set chains {}
set core_chains 7
set count [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  lappend chains [list clk [lrange $core_flops $first $last]]
}
lappend chains [list hclk $fabric_flops]

# STITCH
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
set i 0
foreach chain $chains {
  lassign $chain clock members
  if {![llength $members]} {
    error "scan: chain $i has no flops"
  }
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The tie cell that held scan_out low is dropped once it drives nothing.
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$i"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set out_net [odb::dbNet_create $block "scan_out_net_$i"]
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net

  puts $chain_file "chain $i clock $clock scan_in scan_in\[$i\] scan_out scan_out\[$i\] length [llength $members]"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan: chain $i on $clock, [llength $members] flops"
  incr i
}
close $chain_file
global_connect

write_db $::env(FLOW_DIR)/4_scan.odb
