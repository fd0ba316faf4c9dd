source $::env(FLOW_SCRIPTS)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design sca

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die was sized once at RTL freeze from the synthesized area (Die size in
# the specification) and is fixed from then on.
set die_width 138.672
set die_height 194.130
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO COLUMNS
set west_share 0.38
set channel_share 0.26

# The east region must keep rows of at least 14 um beside its 2 um halo.
# Any shortfall is taken from the west region and the channel alike.
set east_share [expr {1.0 - $west_share - $channel_share - 3 * $macro_width / $core_width}]
set shortfall [expr {16.0 / $core_width - $east_share}]
if {$shortfall > 0} {
  set west_share [expr {$west_share - $shortfall / 2}]
  set channel_share [expr {$channel_share - $shortfall / 2}]
}
set power_x [expr {round(($core_x0 + $west_share * $core_width) / $site_width) * $site_width}]
set column_a_x [expr {$power_x + $macro_width}]
set column_b_x [expr {round(($column_a_x + $macro_width + $channel_share * $core_width) / $site_width) * $site_width}]
set center_y [expr {($core_y0 + $core_y1) / 2}]

set columns {}
foreach inst $macros {
  if {![regexp {u_(pwr|cov)_bank[^0-9]*(\d+)} [$inst getName] -> kind index]} {
    error "floorplan: macro [$inst getName] belongs to no bank"
  }
  if {$kind eq "pwr"} {
    dict lappend columns power [list $index $inst]
  } elseif {$index < 2} {
    dict lappend columns cov_a [list $index $inst]
  } else {
    dict lappend columns cov_b [list $index $inst]
  }
}

# The macro pins are 24 nm squares on M4 at a 96 nm pitch, and a pin whose
# centre is off the M4 tracks is reached only by off-track jogs. In route-5
# every macro pin was off its track (DRT-0419), and all 10,940 violations
# left after five router passes lay on the pin faces. Each macro is therefore
# lowered until its pins sit on the track below, which leaves gaps of under
# 48 nm between the macros of a stack.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]

proc snap_to_track {inst tracks} {
  set pin_box [[$inst findITerm rdata_out\[0\]] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set below [lindex $tracks 0]
  foreach track $tracks {
    if {$track > $pin_y} break
    set below $track
  }
  return [expr {$pin_y - $below}]
}

# Stacks run top down in bank order, centred on the core.
foreach {column x orientation} [list power $power_x R0 cov_a $column_a_x MY cov_b $column_b_x R0] {
  set stack [lsort -integer -index 0 [dict get $columns $column]]
  set top [expr {$center_y + [llength $stack] * $macro_height / 2}]
  set top [expr {round($top / $row_height) * $row_height}]
  foreach entry $stack {
    set inst [lindex $entry 1]
    set y [expr {$top - $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set offset [snap_to_track $inst $m4_tracks]
    $inst setPlacementStatus PLACED
    set location [$inst getLocation]
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $offset}]
    $inst setPlacementStatus FIRM
    set y [expr {double([lindex $location 1] - $offset) / $dbu}]
    set top $y
  }
}

set east_width [expr {$core_x1 - $column_b_x - $macro_width}]
puts "floorplan: power column at x [format %.3f $power_x], column B at [format %.3f $column_b_x], east region [format %.2f $east_width] um"

# ROWS AND TAPS
# Rows stop 2 um short of each macro, and row segments under 14 um are
# removed, since such short rows cannot hold a tap within the kit's distance.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.0 -halo_width_y 1.08 \
  -row_min_width 14

# TIE CELLS
# Synthesis gives each macro one tie cell for its 64 write-mask pins. That
# net runs along the whole pin face and blocked pin access in detailed
# route, so every tied pin gets a tie cell of its own.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# PINS
proc spread_pins {ports layer edge low high} {
  set count [llength $ports]
  if {!$count} return
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set offset [expr {[$tech_layer getOffset] / 1000.0}]
  set step [expr {($high - $low) / $count}]
  if {$step < $pitch} {
    error "spread_pins: $count pins do not fit on $layer between $low and $high"
  }
  set die [[ord::get_db_block] getDieArea]
  set i 0
  foreach port $ports {
    set position [expr {$low + ($i + 0.5) * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {[$die xMax] / 1000.0}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {[$die yMax] / 1000.0}]] }
    }
    if {$edge in {west east}} {
      set size {0.240 0.024}
    } else {
      set size {0.024 0.240}
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr i
  }
}

proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend found $port
    }
  }
  return $found
}

set top_y [expr {$die_height - 2.0}]
set west_ports [ports_of {s_axis_srs_tdata[*] s_axis_srs_tvalid s_axis_srs_tready s_axis_srs_tlast s_axis_srs_tuser[*]}]
set half [expr {[llength $west_ports] / 2}]
spread_pins [lrange $west_ports 0 [expr {$half - 1}]] M4 west 2.0 [expr {$center_y - 2.0}]
spread_pins [ports_of {clk rst_n}] M4 west [expr {$center_y - 1.0}] [expr {$center_y + 1.0}]
spread_pins [lrange $west_ports $half end] M4 west [expr {$center_y + 2.0}] $top_y

spread_pins [ports_of {s_ahb_*}] M4 east 2.0 [expr {$center_y - 2.0}]
spread_pins [ports_of {hclk}] M4 east [expr {$center_y - 1.0}] [expr {$center_y + 1.0}]
spread_pins [ports_of {cov_*}] M4 east [expr {$center_y + 2.0}] $top_y

# The bus enters and leaves over the east region in the same bit order on
# both edges, so each wire runs straight down. Over column B it would have
# crowded the macro's pin face.
set bus_low [expr {$column_b_x + $macro_width + 1.0}]
set bus_high [expr {$die_width - 1.0}]
spread_pins [ports_of {dl_in_data[*] dl_in_valid dl_in_side[*]}] M5 north $bus_low $bus_high
spread_pins [ports_of {dl_out_data[*] dl_out_valid dl_out_side[*]}] M5 south $bus_low $bus_high

spread_pins [ports_of {scan_in[*] scan_out[*] scan_en test_mode}] M5 south 2.0 12.0

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_db $::env(FLOW_DIR)/2_floorplan.odb
