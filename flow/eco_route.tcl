set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/7_eco_placed.odb
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

# NETS TO ROUTE AGAIN
# flow/eco.tcl has destroyed the wires of the nets of changed cells. An
# attempt that stopped on a pin without access point (DRT-1231) names more
# nets: the shell driver (flow/eco_route.sh) lists their pins in
# ECO_ROUTE_PINS, and their wires are destroyed too. ECO_ROUTE_ALL = 1
# destroys every signal wire, so that the router routes the whole block again
# from the guides.
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
set destroyed 0
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
}
foreach pin [split $::env(ECO_ROUTE_PINS)] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco route: no cell for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco route: no net on pin $pin"
  }
  incr destroyed [destroy_wire [$iterm getNet]]
}

# A net's wire length and its count of wire entries tell whether the router
# changed it; the database may renumber wires that it did not change.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [$wire count]]
}
array set wire_before {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire_before([$net getName]) [wire_key $net]
  if {$wire_before([$net getName]) eq "none" && [llength [$net getGuides]]} {
    incr unrouted
  }
}
puts "eco route: $destroyed more wires destroyed, $unrouted nets with guides and no wire"

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists wire_before($name)] || $wire_before($name) ne [wire_key $net]} {
    incr changed
  }
}
set line "eco route: attempt $::env(ECO_ROUTE_ATTEMPT): $unrouted nets to route, the router changed the wires of $changed nets, $violations violations left"
puts $line
set file [open $::env(FLOW_DIR)/reports/7_eco.txt a]
puts $file $line
close $file
if {$violations > 0} {
  error "eco route: $violations routing violations"
}
check_antennas -report_file $report_dir/7_eco_antenna.txt
write_db $::env(FLOW_DIR)/7_eco.odb
