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
    # driver on the clock port would count into every arc, and the chip's
    # own drivers time the ports in its place.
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

    # TIMING MODEL
    # write_timing_model leaves the SDC's derates out, so the model carries no
    # OCV and the chip applies its own.
    set model_file $view_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

    # SUPPLY PINS
    # The model lists the supply ports as plain inputs, which the chip would
    # have to connect in its netlist. They are rewritten as pg_pin groups to
    # match the LEF and the netlist, which has no supply ports. The cell area
    # also gets its missing semicolon.
    set input [open $model_file]
    set text [read $input]
    close $input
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
