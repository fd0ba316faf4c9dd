set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/7_eco_placed.odb
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
set attempt $::env(ECO_ROUTE_ATTEMPT)

# ROUTE OF THE CHANGED NETS ALONE
# flow/eco.tcl has destroyed the wires of every net on a new, resized or
# moved cell, and its incremental global route has given those nets new
# guides. Every other net keeps its wires. The router takes every net that
# has guides as a net to route and runs track assignment over its guides,
# routed or not, so the routed nets lose their guides for the route: the
# router then keeps their wires and routes only the nets without wires. They
# get their guides back afterwards, so that the database holds the global
# route of every net, as the route stage leaves it.
#
# Read back into the router, a routed net with a non-default rule (the clock
# tree's root nets, at double spacing) shows spacing violations on M1 against
# the pins of its own cells that the route that drew it did not have, and the
# router cannot mend them on a net without guides. Such a net keeps its wires
# and loses its rule for the route; it gets the rule back before the
# database is written. Its segments are then marked TAPER (drawn under the
# default rule) at the same coordinates.
#
# An earlier attempt can name pins without access point (DRT-1231): the shell
# driver (flow/eco_route.sh) passes them in ECO_ROUTE_PINS, and their nets
# lose their wires and keep their guides, so that they are routed again.
# ECO_ROUTE_ALL = 1 routes every signal net again from its guide, as the
# route stage does.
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
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set to_route 0
set kept 0
set kept_guides [dict create]
set rules [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr to_route
    }
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set kept_guides [$net getName] [list $net $guides]
  }
  $net clearGuides
  incr kept
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
set line "eco route: attempt $attempt: $to_route nets to route from their guides, $kept routed nets kept,\
[dict size $rules] of them with their non-default rule set aside"
puts $line
set file [open $report_dir/7_eco.txt a]
puts $file $line
close $file
if {!$::env(ECO_ROUTE_ALL)} {
  write_def $::env(FLOW_DIR)/7_eco_route_before.def
}

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]
dict for {name entry} $rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
dict for {name entry} $kept_guides {
  lassign $entry net guides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}

set line "eco route: attempt $attempt: $to_route nets routed, $violations violations left"
puts $line
set file [open $report_dir/7_eco.txt a]
puts $file $line
close $file
if {$violations > 0} {
  error "eco route: $violations routing violations"
}
if {!$::env(ECO_ROUTE_ALL)} {
  write_def $::env(FLOW_DIR)/7_eco_route_after.def
}
check_antennas -report_file $report_dir/7_eco_antenna.txt
write_db $::env(FLOW_DIR)/7_eco.odb
