# Release 1.1: the ECO on the routed release 1.0 database
include = ["signoff/hoylake.limits.toml", "signoff/hoylake_common.toml"]
name = "hoylake-eco"

# The patched copy of the tree, whose design file make writes with paths
# from the project's root
design = "$build/eco/design.json"

[vars]
build = "build"
constraints = "constraints"

[files]
synth = "$build/eco/synth/hoylake_chip.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the lock test's noise floor is built from spare cells by metal changes alone on release 1.0's routed database"

# Power takes its default, the run whose name holds workload. Every run's
# plusargs here also name the patched copy's cases folder.

# Mutants of the new logic, each of which the bench must catch. The patches
# edit the patched copy of the tree in the build folder, so they assume the
# build folder of make's default, build.

[[fault]]
patch = "eco/faults/least_small_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/least_small_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/least_small_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level0_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level1_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level7_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level7_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level8_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/level8_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/zero_bit0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/zero_bit17.patch"
fails = "bench"
