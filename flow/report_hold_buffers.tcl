set_thread_count $::env(NUM_CORES)

set database $::env(REPORT_DB)
set report_dir $::env(REPORT_DIR)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  error "report_hold_buffers: parasitics file $spef is missing"
}
file mkdir $report_dir

# FAST CORNER
# Hold is repaired and judged at FF, and one corner per session keeps the
# other corner's delays out of the clock arrivals.
set report_libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
source $::env(FLOW_SCRIPTS)/report_load.tcl

# The clock tree and global route stages release scan_en and test_mode
# before repair, so the shift paths into SI got their buffers there too.
unset_case_analysis [get_ports {scan_en test_mode}]

# The clock tree stage repairs hold to 5 ps above zero. A database whose
# later stages used another margin gets it from REPORT_HOLD_MARGIN, which
# changes only the need figures.
set repair_margin [expr {[info exists ::env(REPORT_HOLD_MARGIN)] ? double($::env(REPORT_HOLD_MARGIN)) : 5.0}]

# HOLD BUFFERS
# repair_timing -hold names every buffer it inserts hold<N>, in the hierarchy
# of the net it splits. RTL names such as u_srs_in/hold_clk do not end in a
# bare number, so they are not taken. Repair uses BUFx2 and the kit's delay
# cells (HB*).
set hold_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ HB*" *] {
  set name [get_full_name $cell]
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    dict set hold_cells $name $cell
  }
}
if {![dict size $hold_cells]} {
  error "report_hold_buffers: $database holds no buffer named hold<N>, so repair_timing -hold inserted none"
}
set hold_masters {}
dict for {name cell} $hold_cells {
  dict incr hold_masters [get_property $cell ref_name]
}

# CHAINS
# A chain is a hold buffer whose input is driven by anything else, with
# every hold buffer behind it.
proc pin_of {cell direction} {
  return [get_pins -of_objects $cell -filter "direction == $direction"]
}

set parent {}
set children {}
dict for {name cell} $hold_cells {
  set net [get_nets -of_objects [pin_of $cell input]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set driver_cell [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $hold_cells $driver_cell]} {
      dict set parent $name $driver_cell
      dict lappend children $driver_cell $name
    }
  }
}

set chains {}
dict for {name cell} $hold_cells {
  if {[dict exists $parent $name]} continue
  set members [list $name]
  for {set i 0} {$i < [llength $members]} {incr i} {
    set member [lindex $members $i]
    if {[dict exists $children $member]} {
      lappend members {*}[dict get $children $member]
    }
  }
  dict set chains $name $members
}
set chained 0
dict for {root members} $chains {
  incr chained [llength $members]
}
if {$chained != [dict size $hold_cells]} {
  error "report_hold_buffers: [expr {[dict size $hold_cells] - $chained}] hold buffers sit in a loop of hold buffers"
}

# ENDPOINTS
set failures {}
set chain_endpoints {}
set endpoint_pins {}
dict for {root members} $chains {
  set input [pin_of [dict get $hold_cells $root] input]
  set endpoints [get_fanout -from $input -flat -endpoints_only]
  if {![llength $endpoints]} {
    lappend failures "chain $root reaches no timing endpoint"
    continue
  }
  dict set chain_endpoints $root [lmap pin $endpoints {get_full_name $pin}]
  foreach pin $endpoints {
    dict set endpoint_pins [get_full_name $pin] $pin
  }
}

# HOLD PATHS
# Later arrival queries free the paths, so their figures are copied out at
# once. A path lists its pins from the endpoint back to the clock source,
# and its clock part names the clock gates on it.
proc path_record {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set launch_pins [lreverse [[$path_end path] pins]]
  set launch_names [lmap pin $launch_pins {get_full_name $pin}]
  set first [lsearch -exact $launch_names [lindex $points 0]]
  set launch_clock_pins [lrange $launch_names 0 $first-1]
  set capture_pins {}
  set capture_path [$path_end target_clk_path]
  if {$capture_path ne "NULL"} {
    set capture_pins [lreverse [$capture_path pins]]
  }
  return [dict create \
    endpoint [get_full_name [get_property $path_end endpoint]] \
    clock [get_name [$path_end target_clk]] \
    slack [expr {[$path_end slack] * 1e12}] \
    required [expr {[$path_end data_required_time] * 1e12}] \
    hold_time [expr {[$path_end margin] * 1e12}] \
    capture [expr {[$path_end target_clk_delay] * 1e12}] \
    points $points \
    launch_clock_pins $launch_clock_pins \
    launch_clock_pin [lindex $launch_pins $first-1] \
    capture_clock_pins [lmap pin $capture_pins {get_full_name $pin}] \
    capture_clock_pin [lindex $capture_pins end]]
}

set paths_per_endpoint 2
set traced {}
set records {}
foreach path_end [find_timing_paths -path_delay min -to [dict values $endpoint_pins] \
    -group_path_count 1000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint] {
  lappend records [path_record $path_end]
}

# Each chain takes the worst path through its first buffer.
set entry_chain {}
dict for {root members} $chains {
  dict set entry_chain [get_full_name [pin_of [dict get $hold_cells $root] input]] $root
}
foreach record $records {
  foreach {pin arrival} [dict get $record points] {
    if {![dict exists $entry_chain $pin]} continue
    set root [dict get $entry_chain $pin]
    if {![dict exists $traced $root] || [dict get $record slack] < [dict get $traced $root slack]} {
      dict set traced $root $record
    }
  }
}

# A chain left off the worst paths of its endpoints is traced on its own.
set traced_together [dict size $traced]
dict for {root endpoints} $chain_endpoints {
  if {[dict exists $traced $root]} continue
  set input [pin_of [dict get $hold_cells $root] input]
  set path_end [lindex [find_timing_paths -path_delay min -through $input \
    -to [lmap name $endpoints {dict get $endpoint_pins $name}] -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    lappend failures "chain $root has no constrained hold path"
    continue
  }
  dict set traced $root [path_record $path_end]
}

# HOLD UNCERTAINTY
# No query returns it, so it is read from one expanded path of each clock.
proc hold_uncertainty {endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay min -to $endpoint -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text match value]} {
    error "report_hold_buffers: no clock uncertainty line in the hold path to [get_full_name $endpoint]"
  }
  return $value
}

set uncertainty {}
dict for {root record} $traced {
  set clock [dict get $record clock]
  if {![dict exists $uncertainty $clock]} {
    dict set uncertainty $clock [hold_uncertainty [dict get $endpoint_pins [dict get $record endpoint]]]
  }
}

# ELEMENTS AND CLOCK GATES
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
  dict set macros [get_full_name $cell] 1
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  dict set gates $name/GCLK [string range $name 0 [string last / $name]-1]
}

proc split_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [list "" $name]
  }
  return [list [string range $name 0 $slash-1] [string range $name $slash+1 end]]
}

proc unit_of {instance} {
  if {[string first / $instance] < 0} {
    return top
  }
  return [lindex [split [lindex [split $instance /] 0] .] 0]
}

proc port_group {port} {
  switch -glob -- $port {
    s_axis_srs_* {return "SRS stream"}
    dl_in_* - dl_out_* {return "downlink bus"}
    cov_* {return "covariance port"}
    s_ahb_* {return "AHB-Lite"}
    scan_in* - scan_out* {return "scan"}
    default {return "other ports"}
  }
}

proc element_of {instance macros gates} {
  if {$instance eq ""} {
    return port
  } elseif {[dict exists $macros $instance]} {
    return macro
  } elseif {[dict exists $gates $instance/GCLK]} {
    return "clock gate"
  }
  return flop
}

# The innermost clock gate on a clock path names its branch.
proc branch_of {clock_pins gates} {
  set branch ungated
  foreach pin $clock_pins {
    if {[dict exists $gates $pin]} {
      set branch [dict get $gates $pin]
    }
  }
  return $branch
}

proc family_of {gate} {
  regsub -all {\[[0-9]+\]} $gate {[*]} family
  return $family
}

# PATH FIGURES
# Skew is the late capture clock arrival minus the early launch clock
# arrival, as the hold check sees them with the 5% derate. The nominal skew
# takes the midpoints instead. An input port launches at the early arrival of
# its reference register, because every minimum input delay is 0, and its
# nominal launch is the mean register arrival that the SDC refers to.

# Every register takes the rising edge, so the launch arrival is read there.
if {[llength [all_registers -fall_clock [all_clocks]]]} {
  error "report_hold_buffers: registers on a falling clock edge, whose launch arrivals are not read"
}

proc midpoint {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set mean_arrival {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set instance [lindex [split_pin [get_full_name $pin]] 0]
    if {[element_of $instance $macros $gates] eq "flop"} {
      set total [expr {$total + [midpoint $pin]}]
      incr count
    }
  }
  if {!$count} {
    error "report_hold_buffers: clock $clock reaches no register"
  }
  dict set mean_arrival $clock [expr {$total / $count}]
}

set rows {}
dict for {root record} $traced {
  set members [dict get $chains $root]
  if {[dict get $record capture_clock_pin] eq ""} {
    lappend failures "chain $root: the hold path to [dict get $record endpoint] has no capture clock"
    continue
  }
  set points [dict get $record points]
  set endpoint [dict get $record endpoint]
  set startpoint [lindex $points 0]
  lassign [split_pin $endpoint] end_instance end_pin
  set start_instance [lindex [split_pin $startpoint] 0]
  set end_element [element_of $end_instance $macros $gates]
  set start_element [element_of $start_instance $macros $gates]

  switch $end_element {
    port {set end_kind "output port"}
    macro {set end_kind "macro [regsub {\[[0-9]+\]$} $end_pin {}]"}
    "clock gate" {set end_kind "clock gate $end_pin"}
    default {set end_kind [expr {$end_pin in {D SI} ? $end_pin : "flop $end_pin"}]}
  }
  if {$start_element eq "port"} {
    set start_unit "port: [port_group $startpoint]"
  } else {
    set start_unit [unit_of $start_instance]
  }
  if {$end_element eq "port"} {
    set end_unit "port: [port_group $endpoint]"
  } else {
    set end_unit [unit_of $end_instance]
  }

  # Delay of the hold buffers on the path, taken over each run of them
  set on_path {}
  set chain_delay 0.0
  set run_start ""
  set previous_arrival 0.0
  foreach {pin arrival} $points {
    lassign [split_pin $pin] instance
    if {[dict exists $hold_cells $instance]} {
      dict set on_path $instance 1
      if {$run_start eq ""} {
        set run_start $arrival
      }
      set previous_arrival $arrival
    } elseif {$run_start ne ""} {
      set chain_delay [expr {$chain_delay + $previous_arrival - $run_start}]
      set run_start ""
    }
  }
  if {$run_start ne ""} {
    set chain_delay [expr {$chain_delay + $previous_arrival - $run_start}]
  }

  set launch_clock_pins [dict get $record launch_clock_pins]
  set capture_clock_pins [dict get $record capture_clock_pins]
  set capture [dict get $record capture]
  set capture_nominal [midpoint [dict get $record capture_clock_pin]]
  if {$start_element eq "port"} {
    set launch [lindex $points 1]
    set launch_nominal [dict get $mean_arrival [dict get $record clock]]
    set launch_branch port
  } elseif {[dict get $record launch_clock_pin] eq ""} {
    lappend failures "chain $root: the hold path from $startpoint has no launch clock"
    continue
  } else {
    set launch_pin [dict get $record launch_clock_pin]
    set launch [get_property $launch_pin arrival_min_rise]
    set launch_nominal [midpoint $launch_pin]
    set launch_branch [branch_of $launch_clock_pins $gates]
  }
  set capture_branch [expr {$end_element eq "port" ? "port" : [branch_of $capture_clock_pins $gates]}]

  # A balanced tree takes the nominal skew out. The derate on the clock
  # paths below their common point stays, and only a common clock removes it.
  set crpr [expr {$capture + [dict get $uncertainty [dict get $record clock]] + [dict get $record hold_time] - [dict get $record required]}]
  set skew [expr {$capture - $launch}]
  set nominal_skew [expr {$capture_nominal - $launch_nominal}]
  set effective_skew [expr {$skew - $crpr}]
  set slack [dict get $record slack]
  set needed [expr {max(0.0, $repair_margin - $slack + $chain_delay)}]
  set nominal_part [expr {min($needed, max(0.0, $nominal_skew))}]
  set skew_part [expr {min($needed, max(0.0, $effective_skew))}]
  if {$needed == 0.0} {
    set cause "not needed at this slack"
  } elseif {$nominal_part >= $needed} {
    set cause "removed by a balanced tree"
  } elseif {$skew_part >= $needed} {
    set cause "removed only by a common clock"
  } else {
    set cause "needed at zero skew"
  }

  lappend rows [dict create \
    root $root buffers [llength $members] on_path [dict size $on_path] \
    endpoint $endpoint startpoint $startpoint clock [dict get $record clock] \
    end_unit $end_unit start_unit $start_unit end_kind $end_kind \
    end_element $end_element start_element $start_element \
    launch_branch $launch_branch capture_branch $capture_branch \
    skew $skew nominal_skew $nominal_skew crpr $crpr effective_skew $effective_skew \
    slack $slack chain_delay $chain_delay hold_time [dict get $record hold_time] \
    needed $needed nominal_part $nominal_part skew_part $skew_part cause $cause]
}

# TABLES
set total_buffers [dict size $hold_cells]

# Figures are summed per class and shown as means over its chains.
set summed {buffers skew nominal_skew crpr hold_time needed nominal_part skew_part}

proc class_table {rows key heading total {limit 0}} {
  set classes {}
  foreach row $rows {
    set class [dict get $row $key]
    if {![dict exists $classes $class]} {
      dict set classes $class [lrepeat [expr {[llength $::summed] + 1}] 0]
    }
    set figures [concat 1 [lmap field $::summed {dict get $row $field}]]
    dict set classes $class [lmap sum [dict get $classes $class] figure $figures {expr {$sum + $figure}}]
  }
  set ranked [lsort -integer -decreasing -index {1 1} -stride 2 $classes]
  set lines [list [format "%-40s %6s %7s %6s %6s %7s %6s %6s %6s %10s %7s" $heading \
    chains buffers share skew nominal CRPR hold need "by nominal" "by skew"]]
  set shown 0
  set rest [lrepeat [expr {[llength $::summed] + 1}] 0]
  foreach {class sums} $ranked {
    if {$limit && $shown >= $limit} {
      set rest [lmap a $rest b $sums {expr {$a + $b}}]
      continue
    }
    lappend lines [class_line $class $sums $total]
    incr shown
  }
  if {[lindex $rest 0]} {
    lappend lines [class_line "[expr {[dict size $classes] - $shown}] others" $rest $total]
  }
  return $lines
}

proc class_line {class sums total} {
  lassign $sums chains buffers skew nominal crpr hold_time needed nominal_part skew_part
  set mean [lmap value [list $skew $nominal $crpr $hold_time $needed] {expr {$value / $chains}}]
  return [format "%-40s %6d %7d %5.1f%% %6.1f %7.1f %6.1f %6.1f %6.1f %9.0f%% %6.0f%%" $class $chains $buffers \
    [expr {100.0 * $buffers / $total}] {*}$mean \
    [expr {$needed > 0 ? 100.0 * $nominal_part / $needed : 0.0}] \
    [expr {$needed > 0 ? 100.0 * $skew_part / $needed : 0.0}]]
}

proc branch_pair {launch capture} {
  set from [expr {$launch eq "port" ? "input port" : ($launch eq "ungated" ? "ungated" : "gated")}]
  set to [expr {$capture eq "port" ? "output port" : ($capture eq "ungated" ? "ungated" : "gated")}]
  if {$from eq "gated" && $to eq "gated"} {
    return [expr {$launch eq $capture ? "gated to the same gate" : "gated to another gate"}]
  }
  return "$from to $to"
}

proc bin_of {value width} {
  set low [expr {int(floor($value / $width)) * $width}]
  return [format "%+4d to %+4d ps" $low [expr {$low + $width}]]
}

set launch_gated {}
set capture_gated {}
set table_rows {}
foreach row $rows {
  dict set row pair "[dict get $row start_element] to [dict get $row end_element]"
  dict set row units "[dict get $row start_unit] to [dict get $row end_unit]"
  dict set row branch "[dict get $row clock]: [branch_pair [dict get $row launch_branch] [dict get $row capture_branch]]"
  dict set row skew_bin [bin_of [dict get $row skew] 10]
  dict set row nominal_bin [bin_of [dict get $row nominal_skew] 10]
  set count [dict get $row on_path]
  dict set row on_path_class [expr {$count >= 9 ? "9 or more" : ($count >= 5 ? "5 to 8" : $count)}]
  if {[dict get $row launch_branch] ni {ungated port}} {
    dict set row launch_family [family_of [dict get $row launch_branch]]
    lappend launch_gated $row
  }
  if {[dict get $row capture_branch] ni {ungated port}} {
    dict set row capture_family [family_of [dict get $row capture_branch]]
    lappend capture_gated $row
  }
  lappend table_rows $row
}
set rows $table_rows

set sections {}
lappend sections "BY ENDPOINT UNIT" [class_table $rows end_unit "endpoint unit" $total_buffers]
lappend sections "BY START UNIT" [class_table $rows start_unit "start unit" $total_buffers]
lappend sections "BY START AND ENDPOINT UNIT" [class_table $rows units "start unit to endpoint unit" $total_buffers 15]
lappend sections "BY ENDPOINT PIN" [class_table $rows end_kind "endpoint pin" $total_buffers]
lappend sections "BY LAUNCH AND CAPTURE ELEMENT" [class_table $rows pair "launch to capture" $total_buffers]
lappend sections "BY CLOCK BRANCH" [class_table $rows branch "clock: launch branch to capture branch" $total_buffers]
lappend sections "BY CAPTURE CLOCK GATE (gated captures only)" [class_table $capture_gated capture_family "capture gate" $total_buffers 12]
lappend sections "BY LAUNCH CLOCK GATE (gated launches only)" [class_table $launch_gated launch_family "launch gate" $total_buffers 12]

# Skew bins sort by their lower edge.
proc bin_table {rows key heading total} {
  set lines [class_table $rows $key $heading $total]
  return [concat [lrange $lines 0 0] [lsort -index 0 -integer [lrange $lines 1 end]]]
}
lappend sections "SKEW AT THE FAST CORNER" [bin_table $rows skew_bin "capture minus launch clock arrival" $total_buffers]
lappend sections "NOMINAL SKEW (derate taken out)" [bin_table $rows nominal_bin "capture minus launch, midpoints" $total_buffers]
lappend sections "HOLD BUFFERS ON THE TRACED PATH" [class_table $rows on_path_class "buffers on the path" $total_buffers]

set input_rows {}
foreach row $rows {
  if {[dict get $row start_element] eq "port"} {
    lappend input_rows $row
  }
}
lappend sections "FROM INPUT PORTS" [class_table $input_rows units "port group to endpoint unit" $total_buffers]
lappend sections "CAUSE" [class_table $rows cause "chain if the clock skew were removed" $total_buffers]

# SUMMARY
proc top_class {rows key} {
  set buffers {}
  foreach row $rows {
    dict incr buffers [dict get $row $key] [dict get $row buffers]
  }
  return [lrange [lsort -integer -decreasing -index 1 -stride 2 $buffers] 0 1]
}

proc share {part total} {
  return [format "%.0f%%" [expr {100.0 * $part / $total}]]
}

set totals [dict create needed 0.0 nominal_part 0.0 skew_part 0.0 skew 0.0 nominal_skew 0.0 crpr 0.0]
set late_buffers 0
set margin_buffers 0
foreach row $rows {
  foreach field [dict keys $totals] {
    dict set totals $field [expr {[dict get $totals $field] + [dict get $row $field]}]
  }
  if {[dict get $row nominal_skew] > 0} {
    incr late_buffers [dict get $row buffers]
  }
  if {[dict get $row needed] > 0 && [dict get $row needed] <= $repair_margin} {
    incr margin_buffers [dict get $row buffers]
  }
}
set means [lmap field {skew nominal_skew crpr} {expr {[dict get $totals $field] / max(1, [llength $rows])}}]
lassign $means skew nominal crpr

set summary {}
foreach {key label subset} [list \
  end_unit "endpoint unit" $rows start_unit "start unit" $rows end_kind "endpoint pin" $rows \
  pair "launch to capture" $rows branch "clock branch" $rows capture_family "capture gate" $capture_gated \
  cause "cause" $rows] {
  lassign [top_class $subset $key] class buffers
  lappend summary [format "most buffers by %s: %s, %d of %d (%s)" $label $class $buffers $total_buffers [share $buffers $total_buffers]]
}
lappend summary [format "mean over chains: skew %.1f ps, of it %.1f ps nominal and %.1f ps early and late spread, less %.1f ps CRPR, leaves %.1f ps" \
  $skew $nominal [expr {$skew - $nominal}] $crpr [expr {$skew - $crpr}]]
lappend summary [format "%d of %d buffers (%s) sit on paths whose capture clock is nominally later than the launch clock" \
  $late_buffers $total_buffers [share $late_buffers $total_buffers]]
lappend summary [format "%d of %d buffers (%s) sit on paths that meet hold without their chain and lack only part of the %.0f ps margin" \
  $margin_buffers $total_buffers [share $margin_buffers $total_buffers] $repair_margin]
set needed_total [expr {max([dict get $totals needed], 1e-9)}]
lappend summary [format "of the %.0f ps that the chains had to add for the %.0f ps margin, the nominal skew accounts for %s and the skew after CRPR for %s" \
  [dict get $totals needed] $repair_margin [share [dict get $totals nominal_part] $needed_total] [share [dict get $totals skew_part] $needed_total]]

# REPORT
set masters [join [lmap {master count} $hold_masters {format "%s %d" $master $count}] ", "]
set heading [list \
  "Hold buffers at the fast corner" \
  "database: $database" \
  "parasitics: $parasitics" \
  "libraries: BC_NLDM_LIB_FILES (FF) and ADDITIONAL_LIBS" \
  "constraints: $::env(SDC_FUNC), clock tree built, propagated clocks, scan_en and test_mode released as in repair" \
  "hold buffers: cells named hold<N> with a BUF or HB master, the names that repair_timing -hold gives ($masters)" \
  [format "chains: %d of %d buffers, %d traced on the worst paths of their endpoints and %d on their own" \
    [dict size $chains] $total_buffers $traced_together [expr {[dict size $traced] - $traced_together}]] \
  "chain: hold buffers joined output to input, so any other cell ends it and one path can hold several chains" \
  "each chain is counted once, on the worst hold path through its first buffer, and figures are means over chains" \
  "skew: late capture clock arrival minus early launch clock arrival at FF, 5% derate included, before CRPR" \
  "nominal: the same from the midpoints of early and late arrival, derate taken out" \
  "hold: library hold time at the endpoint, check derate included" \
  [format "need: delay that the path lacks without its chain to reach the %.1f ps repair margin" $repair_margin] \
  "by nominal, by skew: share of that need that positive nominal skew, or positive skew after CRPR, accounts for" \
  [format "hold uncertainty read from the paths: %s" [join [lmap {clock value} $uncertainty {format "%s %s ps" $clock $value}] ", "]] \
  "" \
]

set lines $heading
foreach {title table} $sections {
  lappend lines $title {*}$table ""
}
lappend lines "SUMMARY" {*}$summary

set report $report_dir/hold_buffers.txt
set file [open $report w]
puts $file [join $lines \n]
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

# One line per chain, largest need first
set detail $report_dir/hold_buffer_chains.txt
set file [open $detail w]
puts $file "Hold buffer chains of $database, one line each, from report_hold_buffers.tcl"
puts $file [format "%-36s %4s %4s %6s %7s %6s %6s %6s %6s  %-30s %-28s %s" "first buffer" all path skew nominal CRPR slack delay need \
  cause branch "startpoint -> endpoint"]
foreach row [lsort -real -decreasing -index 0 [lmap row $rows {list [dict get $row needed] $row}]] {
  set row [lindex $row 1]
  puts $file [format "%-36s %4d %4d %6.1f %7.1f %6.1f %6.1f %6.1f %6.1f  %-30s %-28s %s -> %s" [dict get $row root] \
    [dict get $row buffers] [dict get $row on_path] [dict get $row skew] [dict get $row nominal_skew] [dict get $row crpr] \
    [dict get $row slack] [dict get $row chain_delay] [dict get $row needed] [dict get $row cause] [dict get $row branch] \
    [dict get $row startpoint] [dict get $row endpoint]]
}
close $file

puts [join $lines \n]
if {[llength $failures]} {
  foreach failure $failures {
    puts "report_hold_buffers: FAIL $failure"
  }
  exit 1
}
puts "report_hold_buffers: [dict size $chains] chains of $total_buffers hold buffers traced, report in $report"
