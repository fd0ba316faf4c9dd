set_thread_count $::env(NUM_CORES)

set database $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $view_dir

# The register file has a typical view only, which every corner reads.
proc corner_libraries {corner} {
  switch $corner {
    slow {
      return $::env(LIB_FILES)
    }
    typical {
      if {![info exists ::env(TC_NLDM_LIB_FILES)] || $::env(TC_NLDM_LIB_FILES) eq ""} {
        error "views: TC_NLDM_LIB_FILES is not set, so the typical corner has no libraries"
      }
      return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
    fast {
      return [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
    default {
      error "views: corner $corner, use slow, typical or fast"
    }
  }
}

proc parasitics_file {} {
  set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
  if {$spef eq "" || ![file exists $spef]} {
    error "views: this view needs the extracted parasitics, but VIEW_SPEF names no file ($spef)"
  }
  return $spef
}

# One timing group from the models over the input transition, with each
# table written over that transition. A scalar constraint becomes a row, and
# a delay table over the load gets one row for each transition.
proc transition_group {groups transitions} {
  set group [lindex $groups 0]
  set tables [lmap each $groups {regexp -all -inline {values\("[^"]*"\)} $each}]
  set spans [regexp -all -indices -inline {values\("[^"]*"\)} $group]
  for {set table [expr {[llength $spans] - 1}]} {$table >= 0} {incr table -1} {
    set rows [lmap each $tables {string range [lindex $each $table] 8 end-2}]
    if {[string first , [lindex $rows 0]] < 0} {
      set values "values(\"[join $rows {, }]\")"
    } else {
      set values "values(\"[join $rows {", "}]\")"
    }
    set group [string replace $group {*}[lindex $spans $table] $values]
  }
  set index "index_1(\"[join $transitions {, }]\");"
  regsub -all {_constraint\(scalar\) \{\n} $group "_constraint(input_transition) \{\n          $index\n" group
  regsub -all {\(template_[0-9]+\) \{\n          index_1} $group "(input_transition_load) \{\n          $index\n          index_2" group
  return $group
}

# The early arcs of one output timing group, one group for each edge, with
# its delays moved by the early minus the late path delay.
proc early_groups {group shifts} {
  regexp {      timing\(\) \{\n((        [a-z_]+ : [^\n]*\n)+)} $group -> head
  set groups ""
  foreach edge {rise fall} {
    set delays [lindex [regexp -inline [format {        cell_%s\(.*?\n        \}\n} $edge] $group] 0]
    set slews [lindex [regexp -inline [format {        %s_transition\(.*?\n        \}\n} $edge] $group] 0]
    if {$delays eq "" || ![dict exists $shifts $edge]} {
      continue
    }
    set shift [dict get $shifts $edge]
    regexp {values\("([^)]*)"\)} $delays values content
    set rows [lmap row [split [string map {{", "} |} $content] |] {
      join [lmap delay [split $row ,] {format %.5f [expr {$delay + $shift}]}] ,
    }]
    set delays [string map [list $values "values(\"[join $rows {", "}]\")"] $delays]
    append groups "      timing() \{\n$head$delays$slews      \}\n"
  }
  return $groups
}

switch $view {
  lef {
    read_db $database
    set design [[ord::get_db_block] getName]

    # ABSTRACT
    # Each layer that holds a shape is blocked over the whole outline, so the
    # chip routes over the block on none of them and meets only its pins.
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }

  netlist {
    read_db $database
    set design [[ord::get_db_block] getName]

    # Tap, filler and decap cells have no logic pins, so they are left out.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $view_dir/$design.v
  }

  sdc {
    set mode $::env(VIEW_MODE)
    switch $mode {
      func {
        set sdc $::env(SDC_FUNC)
      }
      shift {
        set sdc $::env(SDC_SHIFT)
      }
      default {
        error "views: VIEW_MODE is $mode, use func or shift"
      }
    }
    set spef [parasitics_file]

    # CORNERS
    # The port delays refer to the register whose clock arrival is nearest
    # the mean, and that register is chosen over all three corners.
    define_corners slow typical fast
    foreach corner {slow typical fast} {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $database
    set design [[ord::get_db_block] getName]
    foreach corner {slow typical fast} {
      read_spef -corner $corner $spef
    }

    # CONSTRAINTS
    # The project's SDC measures the mean clock arrival with an installed
    # script. The timing tool writes it back with each port delay resolved to
    # a register clock pin, so the written file sources nothing. The two
    # clocks are asynchronous, so the note on their common period is expected.
    suppress_message STA 1010
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 $view_dir/${design}_$mode.sdc
  }

  liberty {
    set corner $::env(VIEW_CORNER)
    set spef [parasitics_file]

    # CORNER
    # One corner per session, because with several corners loaded the model
    # of the fast corner takes the delays of the slow one.
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    read_db $database
    set design [[ord::get_db_block] getName]

    # MODEL CONSTRAINTS
    # The model is written from the hand-off SDC less its driving cells. A
    # driver on the clock port would count into every arc. write_timing_model
    # also sets the port loads aside, so a driver on a data input would see
    # only the block's own pin and give too sharp an edge. The data inputs
    # get set transitions below instead.
    set handoff_sdc $view_dir/${design}_func.sdc
    if {![file exists $handoff_sdc]} {
      error "views: the timing model is written from $handoff_sdc, which is missing"
    }
    set input [open $handoff_sdc]
    set lines [split [string map {"\\\n" " "} [read $input]] "\n"]
    close $input
    set model_sdc [file tempfile model_sdc_name ${design}_model.sdc]
    set dropped 0
    foreach line $lines {
      if {[string match set_driving_cell* $line]} {
        incr dropped
      } else {
        puts $model_sdc $line
      }
    }
    close $model_sdc
    if {!$dropped} {
      error "views: $handoff_sdc has no set_driving_cell to drop, so it is not the SDC the model expects"
    }
    suppress_message STA 1010
    read_sdc $model_sdc_name
    file delete $model_sdc_name
    puts "views: $dropped set_driving_cell commands left out of the model constraints"

    # The port loads are timed only once the parasitics are read after them.
    read_spef $spef

    # TIMING MODELS OVER THE INPUT TRANSITION
    # write_timing_model takes every arc from a data input at the transition
    # set on that input. It runs once for each transition of the kit's
    # constraint tables, and those arcs become tables that the chip indexes
    # with the transition of its own driver. The models leave the SDC's
    # derates out, so they carry no OCV and the chip applies its own.
    set transitions {5 10 20 40 80 160 320}
    set data_inputs [all_inputs -no_clocks]
    set models {}
    foreach transition $transitions {
      set_input_transition $transition $data_inputs
      close [file tempfile sweep_name ${design}_$transition.lib]
      write_timing_model -library_name ${design}_$corner -cell_name $design $sweep_name
      set input [open $sweep_name]
      lappend models [read $input]
      close $input
      file delete $sweep_name
    }

    # Only the figures may change with the transition.
    set number {-?[0-9]+(\.[0-9]+)?}
    set outline [regsub -all -- $number [lindex $models 0] {}]
    foreach model [lrange $models 1 end] {
      if {[regsub -all -- $number $model {}] ne $outline} {
        error "views: the models over the input transition differ in more than their figures"
      }
    }

    # EARLY OUTPUT ARCS
    # The arcs to the outputs are the late paths, which hold at an output
    # would use too. Each arc gets a second one for each edge, moved by the
    # early minus the late path delay at the block's own load. OpenSTA keeps
    # both, so it times setup on the later and hold on the earlier. The
    # delays are measured at the first transition, whose model gives the
    # late arcs, and the path query updates the arrivals that the path
    # iterators read.
    set_input_transition [lindex $transitions 0] $data_inputs
    unset_timing_derate
    find_timing_paths -path_delay min_max
    set delays [dict create]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach edge {rise fall} {
          foreach min_max {min max} {
            set paths [$vertex path_iterator $edge $min_max]
            while {[$paths has_next]} {
              set path [$paths next]
              set start [$path start_path]
              set delay [$path arrival]
              if {[[$start pin] is_top_level_port]} {
                set delay [expr {$delay - [$start arrival]}]
              }
              set related [get_full_name [lindex [$path pins] end]]
              dict lappend delays [list $name $related $edge $min_max] [expr {$delay * 1e12}]
            }
            $paths finish
          }
        }
      }
    }
    set shifts [dict create]
    dict for {key early} $delays {
      lassign $key name related edge min_max
      set late [lreplace $key end end max]
      if {$min_max eq "min" && [dict exists $delays $late]} {
        set shift [expr {[tcl::mathfunc::min {*}$early] - [tcl::mathfunc::max {*}[dict get $delays $late]]}]
        dict set shifts $name $related $edge $shift
      }
    }

    # MODEL TEXT
    # The arcs from data inputs are merged over the transition, and each arc
    # to an output is followed by its early arcs.
    set text [lindex $models 0]
    set pattern {      timing\(\) \{\n.*?\n      \}\n}
    set spans [regexp -all -indices -inline $pattern $text]
    set sweep [lmap model $models {regexp -all -inline $pattern $model}]
    set merged ""
    set last 0
    set arcs [dict create]
    for {set i 0} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans $i] start end
      append merged [string range $text $last [expr {$start - 1}]]
      set last [expr {$end + 1}]
      set group [string range $text $start $end]
      set type combinational
      regexp {timing_type : (\w+);} $group -> type
      if {[regexp {^(setup|hold|recovery|removal|combinational)} $type]} {
        set group [transition_group [lmap groups $sweep {lindex $groups $i}] $transitions]
      }
      append merged $group
      if {[regexp {^(rising_edge|falling_edge|combinational)} $type]} {
        regexp -start [string last "    pin(\"" $text $start] {pin\("([^"]+)"\)} $text -> pin
        regexp {related_pin : "([^"]+)";} $group -> related
        if {[dict exists $arcs $pin $related]} {
          error "views: $pin has two arcs from $related, which the early arcs cannot tell apart"
        }
        if {![dict exists $shifts $pin $related]} {
          error "views: no path from $related reaches $pin for its early arcs"
        }
        dict set arcs $pin $related $type
        append merged [early_groups $group [dict get $shifts $pin $related]]
      }
    }
    append merged [string range $text $last end]

    # TABLE TEMPLATES
    if {![regexp {  lu_table_template\(template_1\) \{\n.*?\n  \}\n} $merged template]} {
      error "views: the model has no load template"
    }
    regexp {index_1\("([^"]*)"\)} $template -> loads
    set index [join $transitions {, }]
    set templates $template
    append templates \
      "  lu_table_template(input_transition) \{\n" \
      "    variable_1 : constrained_pin_transition;\n" \
      "    index_1(\"$index\");\n" \
      "  \}\n" \
      "  lu_table_template(input_transition_load) \{\n" \
      "    variable_1 : input_net_transition;\n" \
      "    variable_2 : total_output_net_capacitance;\n" \
      "    index_1(\"$index\");\n" \
      "    index_2(\"$loads\");\n" \
      "  \}\n"
    set text [string map [list $template $templates] $merged]
    set model_file $view_dir/${design}_$corner.lib

    # SUPPLY PINS
    # The model lists the supply ports as plain inputs, which the chip would
    # have to connect in its netlist. They are rewritten as pg_pin groups to
    # match the LEF and the netlist, which has no supply ports. The cell area
    # also gets its missing semicolon.
    if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text nominal voltage]} {
      error "views: $model_file has no nom_voltage"
    }
    set voltage_maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      switch [$bterm getSigType] {
        POWER {
          set type primary_power
          set level $voltage
        }
        GROUND {
          set type primary_ground
          set level 0.0
        }
        default {
          continue
        }
      }
      set pin_group "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
      if {[string first $pin_group $text] < 0} {
        error "views: $model_file has no plain pin group for the supply $name"
      }
      set text [string map [list $pin_group "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"] $text]
      append voltage_maps "  voltage_map ($name, $level);\n"
    }
    set text [string map [list $nominal "$nominal$voltage_maps"] $text]
    regsub {\n(    area : [0-9.]+) *\n} $text "\n\\1;\n" text
    set output [open $model_file w]
    puts -nonewline $output $text
    close $output
  }

  default {
    error "views: VIEW is $view, use lef, netlist, sdc or liberty"
  }
}
