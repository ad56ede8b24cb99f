# Release 1.1: the ECO on the routed release 1.0 database
include = ["signoff/hoylake.limits.toml", "signoff/hoylake_common.toml"]
name = "hoylake-eco"

# The patched copy of the tree, whose design file make writes with paths
# from the project's root
design = "$build/eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/hoylake_chip.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the lock test's noise floor is built from spare cells by metal changes alone on release 1.0's routed database"

# Power takes the workload run by its name, which the cases folder of the
# patched copy lengthens.
