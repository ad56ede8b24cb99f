# Release 3.0: release 2.0's netlist in the compact outline, with a new
# floorplan, pad ring, grid, tree and routing
include = ["signoff/hoylake_3_0.limits.toml", "signoff/hoylake_common.toml"]
name = "hoylake-3-0"

# Release 3.0 is built in release 2.0's copy of the tree, so its design file
# is release 2.0's.
design = "$build/r2/design.json"

# make passes both folders with -D
[vars]
build = "build"
constraints = "build/r2/tree/constraints"

[files]
synth = "$build/r3/synth/hoylake_chip.v"
def = "$build/r3/layout/final.def"
gds = "$build/r3/layout/final.gds"

# Power takes its default, the bench run whose name holds workload, as in
# release 2.0's configuration.

# Release 2.0's power goals, on the same workload
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "pad_power_mw"
max = 1.4

# Release 2.0's faults: the RTL and bench are the same.
[[fault]]
patch = "eco/faults/r2_row_gate_open.patch"
build = "make r2-tree"
command = "make r2-gate-duty"
says = "FAIL group lane_u_rows"

[[fault]]
patch = "eco/faults/r2_port_gate_misses_read.patch"
build = "make r2-tree"
fails = "bench"
