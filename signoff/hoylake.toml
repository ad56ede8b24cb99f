include = ["signoff/hoylake.limits.toml", "signoff/hoylake_common.toml"]
design = "design.json"

# The build folder, which make passes as -D build=$(BUILD), and the folder
# of the modes' constraints
[vars]
build = "build"
constraints = "constraints"

[files]
synth = "$build/synth/hoylake_chip.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[power]
workload = "test=workload"
