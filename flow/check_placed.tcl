source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FLOW_DIR)/5_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set failures 0

# CONSTRAINTS
# Every warning while the SDC is read means an object that matches nothing
# or a command that did not apply.
utl::teeStringBegin
read_sdc $::env(SDC_[string toupper $mode])
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "check $mode: $line"
    incr failures
  }
}

# ENDPOINTS
# In both modes. The shift constraints leave test_mode free, so that the
# registers behind the clock gates are clocked there too.
sta::redirect_string_begin
check_setup -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts "check $mode: $report"
  incr failures
}

# The first stage behind an asynchronous input has no clocked path, so
# OpenSTA lists it as unconstrained. It passes only where a set_max_delay
# bounds a path to it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  set bounded 0
  if {[llength $endpoint]} {
    foreach path_end [find_timing_paths -to $endpoint -path_delay max -unconstrained \
        -endpoint_path_count 100 -group_path_count 100] {
      if {[$path_end is_unconstrained]} {
        set bounded 0
        break
      }
      if {[$path_end is_path_delay]} {
        set bounded 1
      }
    }
  }
  if {$bounded} {
    puts "check $mode: $name is bounded by set_max_delay alone"
  } else {
    puts "check $mode: $name is unconstrained"
    incr failures
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "check $mode: $message"
  incr failures
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check $mode: $net: $message"
    incr failures
  }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "check $mode: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr failures
    }
  }
}

if {$failures} {
  error "check $mode: $failures problems"
}
puts "check $mode: clean"
