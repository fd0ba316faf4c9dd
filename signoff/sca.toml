include = "signoff/sca.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sca/1_synth.v"
odb = "build/flow/sca/6_final.odb"
gds = "build/flow/sca/6_final.gds"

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

# The scan inputs have no functional budget of their own. In func they reach
# only deselected SI pins, and the SDC gives them the bus and AHB budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
