include = "signoff/sca.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sca/1_synth.v"
odb = "build/flow/sca/6_final.odb"
gds = "build/flow/sca/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
