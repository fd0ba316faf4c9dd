# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open while the chains shift, but it gets no
# case analysis here: OpenSTA passes no clock edge through a gate whose test
# enable is a constant 1, which would leave the registers behind the gates
# without setup and hold checks. It is timed as an input of clk below, so the
# gates pass the clock and their test enables are checked against it.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its delays carry 10% and its
# setup and hold times grow by 10% for both checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# DESIGN RULES
# Fanout is capped at 24 so that repair_design rebuilds wide nets, such as
# the merge's forgetting shift with 1,534 loads, as buffer trees. Synthesis
# builds chains on them, which the flow removes before placement.
set_max_fanout 24 [current_design]

source /opt/signoff/sdc.tcl

# CLK: SCAN CHAINS 0 TO 6
set clk_outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 4000 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# CLK: TEST ENABLE
set test_inputs [get_ports test_mode]
set_input_delay {*}$clk_outside -max 4000 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs

# CLK: FUNCTIONAL PORTS
set core_inputs [get_ports {s_axis_srs_tdata[*] s_axis_srs_tvalid s_axis_srs_tlast s_axis_srs_tuser[*] cov_req_valid cov_req_port[*] cov_tready dl_in_*}]
set core_outputs [get_ports {s_axis_srs_tready cov_req_ready cov_tdata[*] cov_tvalid cov_tlast cov_tuser[*] dl_out_*}]
set_input_delay {*}$clk_outside -max 4000 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 4000 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# HCLK: SCAN CHAIN 7 AND AHB-LITE
set hclk_outside [at_mean_arrival hclk]
set fabric_inputs [get_ports {scan_in[7] s_ahb_hresetn s_ahb_hsel s_ahb_haddr[*] s_ahb_hwrite s_ahb_htrans[*] s_ahb_hsize[*] s_ahb_hwdata[*] s_ahb_hready}]
set fabric_outputs [get_ports {scan_out[7] s_ahb_hreadyout s_ahb_hresp s_ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 4000 $fabric_inputs
set_input_delay {*}$hclk_outside -min 0 $fabric_inputs
set_output_delay {*}$hclk_outside -max 4000 $fabric_outputs
set_output_delay {*}$hclk_outside -min 0 $fabric_outputs

# CROSSINGS
# rst_n is asynchronous and enters a two-flop synchronizer, so only its wire
# to the first stage is bounded.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Chains never cross domains, but the functional handshake paths between the
# asynchronous clocks keep the same bound as in functional mode.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
