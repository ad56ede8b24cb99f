# Release 2.1: the bist_start pin counts as high through a reset, by an ECO
# on the routed release 2.0 database
include = ["signoff/hoylake.limits.toml", "signoff/hoylake_common.toml"]
name = "hoylake-2-1"

# The copy of release 2.0's tree with release 2.1's RTL and bench patches,
# whose design file make writes with paths from the project's root
design = "$build/r21/design.json"

# make passes both folders with -D
[vars]
build = "build"
constraints = "build/r21/tree/constraints"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "$build/r21/synth/hoylake_chip.v"
def = "$build/r21/layout/final.def"
gds = "$build/r21/layout/final.gds"

# The three flops keep their cells and places and take the names that
# synthesis gives a register with reset value 1.
[frozen]
start = "$build/r2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
except = [
  "u_core.u_start_sync.stage1*",
  "u_core.u_start_sync.stage2*",
  "u_core.u_mbist.pin_seen*",
]
reason = "the start synchronizer and pin_seen hold their complement through a spare inverter and metal changes alone on release 2.0's routed database, and are renamed as registers that reset to 1"

# Release 2.0's power goals, on the same workload
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "pad_power_mw"
max = 1.4

# The mend taken out again, each half alone: the bench's run of the pin
# across a reset must fail. The patches edit the patched copy of the tree in
# the build folder of make's default.
[[fault]]
patch = "eco/faults/r21_seen_resets_low.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/r21_sync_resets_low.patch"
fails = "bench"

# Release 2.0's faults, on release 2.1's copy
[[fault]]
patch = "eco/faults/r2_row_gate_open.patch"
build = "make r21-tree"
command = "make r21-gate-duty"
says = "FAIL group lane_u_rows"

[[fault]]
patch = "eco/faults/r2_port_gate_misses_read.patch"
build = "make r21-tree"
fails = "bench"
