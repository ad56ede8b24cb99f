# Release 2.0: finer clock gating, with release 1.2's function at the pins, a
# new RTL freeze and a new layout
include = ["signoff/hoylake.limits.toml", "signoff/hoylake_common.toml"]
name = "hoylake-2-0"

# The copy of release 1.2's tree with release 2.0's RTL, whose design file
# make writes with paths from the project's root
design = "$build/r2/design.json"

# make passes both folders with -D
[vars]
build = "build"
constraints = "build/r2/tree/constraints"

[files]
synth = "$build/r2/synth/hoylake_chip.v"
def = "$build/r2/layout/final.def"
gds = "$build/r2/layout/final.gds"

# Power takes its default, the bench run whose name holds workload. The design
# file names each run with its cases folder, so the run cannot be named here
# as "test=workload".

# Power goals of the release, against release 1.2's 39.55 mW of run 042
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "pad_power_mw"
max = 1.4

# A gate stuck open changes nothing at the pins: the u rows' gate of every
# lane tied open must fail the gate-duty check's group of those gates. The
# fault's build copies the tree again with the patched RTL.
[[fault]]
patch = "eco/faults/r2_row_gate_open.patch"
build = "make r2-tree"
command = "make r2-gate-duty"
says = "FAIL group lane_u_rows"

# An enable that misses a load: the SPI port registers' gate left shut on
# reads must fail the bench.
[[fault]]
patch = "eco/faults/r2_port_gate_misses_read.patch"
build = "make r2-tree"
fails = "bench"
