# Release 1.6: the frozen RTL with eco/rtl.patch (the register files' clock
# gates), eco/handshake.patch (the register handshake against the AHB reset)
# and eco/reset_release.patch (the release of the request flops after the AHB
# reset), applied by make to a copy in build/eco/rtl, through the whole flow.
include = "signoff/sca.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"
stage = "8_final"

[files]
synth = "$flow/sca/1_synth.v"
odb = "$flow/sca/$stage.odb"
gds = "$flow/sca/8_final.gds"

# The power goal of the register files' clock gates (specification,
# Accumulator bank, Register-file clock gates), on the workload at TT.
[[goal]]
figure = "power_mw"
max = 82.0

[[mode]]
name = "func"
sdc = ["flow/sca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sca_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are inserted after synthesis by the scan stage"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# WHITE-BOX CHECKS
# The checks in build/eco/tb/sca_checks.sv and build/eco/tb/sca_regs_checks.sv
# are bound inside the design, which the bench must not do because it also
# runs on the netlists. Coverage runs them on the RTL. The mutant runs use a
# flattened netlist, where the binds find no module. +late_reset_sample makes
# hresetn_q take a fall of s_ahb_hresetn just ahead of an hclk edge one edge
# after the slave's other flops, and after a release that hresetn_q showed on
# one edge it holds the first flop of the request synchronizer over one clk
# edge.
[[extra_bench]]
top = "sca_tb"
files = ["build/eco/tb/sca_tb.sv", "build/eco/tb/sca_checks.sv", "build/eco/tb/sca_regs_checks.sv"]
plusargs = ["+test=hopend_burst", "+test=rst_core +case=merge_sets", "+test=rst_ahb +case=forget2 +late_reset_sample"]

# The scan inputs have no functional budget of their own. In func they reach
# only deselected SI pins, and the SDC gives them the bus and AHB budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle"]
reason = "register access handshake: each toggle passes a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_data", "u_regs.held_write"]
reason = "held in hclk from the request toggle until the acknowledge returns; clk reads them only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_value"]
reason = "held in clk until the next request; hclk loads hrdata only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted at once and released through a synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["u_regs.hresetn_q"]
reason = "fabric reset, registered in hclk on the edge that clears the toggle and released into clk through a synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "s_ahb_haddr[0]", "s_ahb_haddr[1]", "s_ahb_hsize", "s_ahb_htrans[0]",
  "s_ahb_hwdata[2]", "s_ahb_hwdata[3]", "s_ahb_hwdata[4]", "s_ahb_hwdata[5]",
  "s_ahb_hwdata[6]", "s_ahb_hwdata[7]", "s_ahb_hwdata[8]", "s_ahb_hwdata[9]",
  "s_ahb_hwdata[10]", "s_ahb_hwdata[11]", "s_ahb_hwdata[12]",
  "s_ahb_hwdata[13]", "s_ahb_hwdata[14]", "s_ahb_hwdata[15]",
  "s_ahb_hwdata[16]", "s_ahb_hwdata[17]", "s_ahb_hwdata[18]",
  "s_ahb_hwdata[19]", "s_ahb_hwdata[20]", "s_ahb_hwdata[21]",
  "s_ahb_hwdata[22]", "s_ahb_hwdata[23]", "s_ahb_hwdata[24]",
  "s_ahb_hwdata[25]", "s_ahb_hwdata[26]", "s_ahb_hwdata[27]",
  "s_ahb_hwdata[28]", "s_ahb_hwdata[29]", "s_ahb_hwdata[30]",
  "s_ahb_hwdata[31]"
]
reason = "every access is a word access to a word address, NONSEQ and SEQ are alike, and no register has a writable bit above bit 1"

[[allow]]
what = "constant_output"
names = [
  "s_ahb_hrdata[2]", "s_ahb_hrdata[3]", "s_ahb_hrdata[4]", "s_ahb_hrdata[5]",
  "s_ahb_hrdata[6]", "s_ahb_hrdata[7]", "s_ahb_hrdata[9]",
  "s_ahb_hrdata[10]", "s_ahb_hrdata[11]", "s_ahb_hrdata[12]",
  "s_ahb_hrdata[13]", "s_ahb_hrdata[14]", "s_ahb_hrdata[15]",
  "s_ahb_hrdata[16]", "s_ahb_hrdata[17]", "s_ahb_hrdata[18]",
  "s_ahb_hrdata[19]", "s_ahb_hrdata[20]", "s_ahb_hrdata[22]",
  "s_ahb_hrdata[24]", "s_ahb_hrdata[25]", "s_ahb_hrdata[29]",
  "s_ahb_hrdata[31]"
]
reason = "bits that read as zero in every register; the ID register is a constant"

# EQUIVALENCE
[[retimed]]
registers = ["u_select.g_group_layer*.key_q"]
reason = "the beam-index bits of the group sort registers follow from their position and the compare results, and synthesis merges them with one another"
