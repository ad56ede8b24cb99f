# Release 1.2: the scan outputs held low in operation, by an ECO on the
# routed release 1.1 database
include = ["signoff/hoylake.limits.toml", "signoff/hoylake_common.toml"]
name = "hoylake-scan-hold"

# The copy of the tree with release 1.1's patch and release 1.2's bench and
# constraint patches, whose design file make writes with paths from the
# project's root
design = "$build/scan_hold/design.json"

# make passes both folders with -D
[vars]
build = "build"
constraints = "build/scan_hold/tree/constraints"

# The RTL is release 1.1's, so its synthesized netlist is the reference.
[files]
synth = "$build/eco/synth/hoylake_chip.v"
def = "$build/scan_hold/layout/final.def"
gds = "$build/scan_hold/layout/final.gds"

[frozen]
start = "$build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the scan outputs are gated with test_mode by spare cells and metal changes alone on release 1.1's routed database"

# Power goals of the release, from run 040's instance table: 43.09 mW in all,
# of which the pads take 4.86 mW and the six scan output pads 3.53 mW
[[goal]]
figure = "power_mw"
max = 39.8

[[goal]]
figure = "pad_power_mw"
max = 1.4

# The ECO built with one chain's output left ungated must fail the bench's
# scan output check on the final netlist. The fault's build reruns the ECO
# alone, on release 1.1's database, in the build folder of make's default.
[[fault]]
patch = "eco/faults/scan_out_hold_ungated.patch"
build = "make -o build/scan_hold/layout/start.odb build/scan_hold/layout/final.odb"
needs = ["build/scan_hold/layout/start.odb"]
fails = "gatesim:final/test=workload,cases=cases"

# A gate on scan_en in place of test_mode passes the bench, since every run
# keeps both pins low. The gate-level scan output run catches it. Its run
# without the fault reads the final netlist, which a copy of a large build
# holds only when named.
[[fault]]
patch = "eco/faults/scan_out_hold_scan_en.patch"
build = "make -o build/scan_hold/layout/start.odb build/scan_hold/layout/final.odb"
needs = ["build/scan_hold/layout/start.odb", "build/scan_hold/layout/final.v"]
command = "make hold-gate-scan-out"
says = "test_mode low: scan_out"
