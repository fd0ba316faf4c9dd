set_thread_count $::env(NUM_CORES)

set database $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $view_dir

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

  liberty {
    set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
    if {$spef eq "" || ![file exists $spef]} {
      error "views: the timing model needs extracted parasitics, but VIEW_SPEF names no file ($spef)"
    }
    set corner $::env(VIEW_CORNER)

    # CORNER
    # One corner per session, because with several corners loaded the model
    # of the fast corner takes the delays of the slow one. The kit's TT files
    # carry the names of the SS ones with the corner changed, and the
    # register file has one view for all corners.
    switch $corner {
      slow {
        set report_libs $::env(LIB_FILES)
      }
      typical {
        set report_libs [string map {_SS_ _TT_} $::env(LIB_FILES)]
      }
      fast {
        set report_libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
      }
      default {
        error "views: VIEW_CORNER is $corner, use slow, typical or fast"
      }
    }
    source $::env(FLOW_SCRIPTS)/report_load.tcl
    set design [[ord::get_db_block] getName]

    # CLOCK PORT DRIVERS
    # The model counts the SDC's driving cell on a clock port into every arc
    # (about 70 ps at the slow corner), and the chip adds its own driver on top.
    # set_driving_cell has no way to remove a driver, so the command behind
    # it is called with no cell, which leaves an ideal source on each clock
    # port.
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set port [get_ports [get_full_name $source]]
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
      }
    }

    # TIMING MODEL
    # The model leaves out the SDC's timing derates, so it carries no OCV and
    # the chip applies its own.
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
  }

  default {
    error "views: VIEW is $view, use lef, netlist or liberty"
  }
}
