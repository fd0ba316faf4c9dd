# CLOCKS
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The clock gates pass their enables only when test_mode is low.
set_case_analysis 0 [get_ports test_mode]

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

# CLK: SRS INPUT
set clk_outside [at_mean_arrival clk]
set srs_inputs [get_ports {s_axis_srs_tdata[*] s_axis_srs_tvalid s_axis_srs_tlast s_axis_srs_tuser[*]}]
set_input_delay {*}$clk_outside -max 300 $srs_inputs
set_input_delay {*}$clk_outside -min 0 $srs_inputs
set_output_delay {*}$clk_outside -max 300 [get_ports s_axis_srs_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_srs_tready]

# CLK: COVARIANCE PORT
set cov_inputs [get_ports {cov_req_valid cov_req_port[*] cov_tready}]
set cov_outputs [get_ports {cov_req_ready cov_tdata[*] cov_tvalid cov_tlast cov_tuser[*]}]
set_input_delay {*}$clk_outside -max 360 $cov_inputs
set_input_delay {*}$clk_outside -min 0 $cov_inputs
set_output_delay {*}$clk_outside -max 360 $cov_outputs
set_output_delay {*}$clk_outside -min 0 $cov_outputs

# CLK: DOWNLINK BUS
set bus_inputs [get_ports {dl_in_data[*] dl_in_valid dl_in_side[*]}]
set bus_outputs [get_ports {dl_out_data[*] dl_out_valid dl_out_side[*]}]
set_input_delay {*}$clk_outside -max 400 $bus_inputs
set_input_delay {*}$clk_outside -min 0 $bus_inputs
set_output_delay {*}$clk_outside -max 400 $bus_outputs
set_output_delay {*}$clk_outside -min 0 $bus_outputs

# CLK: SCAN INPUTS
# In functional mode the scan inputs reach only the deselected SI pins. They
# get the bus budget so that no input is left without a delay.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 400 $scan_core_inputs
set_input_delay {*}$clk_outside -min 0 $scan_core_inputs

# HCLK: AHB-LITE
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {s_ahb_hresetn s_ahb_hsel s_ahb_haddr[*] s_ahb_hwrite s_ahb_htrans[*] s_ahb_hsize[*] s_ahb_hwdata[*] s_ahb_hready}]
set ahb_outputs [get_ports {s_ahb_hreadyout s_ahb_hresp s_ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# HCLK: SCAN INPUT
set_input_delay {*}$hclk_outside -max 1100 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]

# CROSSINGS
# rst_n is asynchronous and enters a two-flop synchronizer, so only its wire
# to the first stage is bounded.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register handshake crosses between the asynchronous clocks through
# synchronizers with held data. The bound keeps held data no later than
# one core cycle behind its toggle.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
