include = ["signoff/txiq.limits.toml", "signoff/txiq_crossings.toml", "signoff/txiq_common.toml"]
design = "design.json"
patience = 4

# the flow's build folder under build/, so that a trial build can be judged with -D build=NAME
[vars]
build = "flow"

[files]
synth = "build/$build/results/sky130hd/txiq/base/1_2_yosys.v"
odb = "build/$build/results/sky130hd/txiq/base/6_final.odb"
gds = "build/$build/results/sky130hd/txiq/base/6_final.gds"
