# SYNTHESIS
# The flow's own synthesis script (SYNTH_SCRIPT) with one step added: once
# the flops are legalized and before they are mapped (DFF_MAP_FILE,
# flow/dff_map.v), flow/flop_polarity.py chooses the registers that keep
# their inverted value, and they are retyped for the map. The choice is
# written to flop_polarity.sel and flop_polarity.txt beside the netlist.
yosys -import
set sca_flow_dir [file dirname [file normalize [info script]]]

proc sca_flop_polarity {} {
  set work $::env(RESULTS_DIR)
  write_json $work/flop_polarity.json
  # The RTL as elaborated before synthesis, for the registers' names.
  design -push
  read_rtlil $work/1_1_yosys_canonicalize.rtlil
  hierarchy -top $::env(DESIGN_NAME)
  yosys proc
  write_json $work/flop_polarity_rtl.json
  design -pop
  exec python3 $::sca_flow_dir/flop_polarity.py $work/flop_polarity.json $work/flop_polarity_rtl.json \
    $work/flop_polarity.sel $work/flop_polarity.txt $work/flop_polarity.toml >@ stdout
  file delete $work/flop_polarity.json $work/flop_polarity_rtl.json
  if {[file size $work/flop_polarity.sel] > 0} {
    select -read $work/flop_polarity.sel
    chtype -set {$__SCA_DFF_INV}
    select -clear
  }
}

rename techmap sca_techmap
proc techmap {args} {
  if {[lsearch -exact $args $::env(DFF_MAP_FILE)] >= 0} {
    sca_flop_polarity
  }
  sca_techmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
