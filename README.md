# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![routed layout](doc/layout_routed.png)

The routed layout of release 2.1 (run 055), drawn by
`flow/picture_routed.py` from its final DEF (`make r21-picture`). It is
release 2.0's layout with a metal change; release 3.0's compact layout is
`doc/layout_routed_3_0.png`.

The chip has been built to a merged GDS with pads, seal ring, decap, spares
and fill. The clock tree is designed from the data flow: a trunk from the
`clk` pad on the top metals down the spine to taps in the north strip and
the two lane channels, with the routed tree balanced again (runs 012, 016,
038 and 043).

**Release 2.1 is signed off.** A clean-checkout `make -j 2 signoff
SIGNOFF_ARGS=--release` of commit c26a326 (run 056, 76 minutes) gave
SIGNOFF PASS with the release bars (32 passed; rebuilt and levels not
applicable; record 21 of 21 against run 055's rows), and the tapeout check,
the scan shift, unknown-output, scan output and BIST runs and the gate-duty
check passed on its final netlist: `make signoff: release 2.1 sign-off and
own checks passed`. Release 2.1 is what `make signoff` builds and signs. It is
release 2.0 with the start of a BIST run from the `bist_start` pin mended:
a pin that is high when `rst_n` ends, left high after a run or raised during
the reset, no longer starts a run (specification, Release 2.1 ECO). The RTL
change and the bench's new runs are patches to a copy of release 2.0's tree,
and the layout change is an ECO on release 2.0's routed database by a spare
inverter and metal changes alone, so release 2.1 keeps the outline fixed at
RTL freeze: a core of 2,540.16 um square at 53.52% starting utilization in a
die of 3,265.92 um. Run 055, the clean-checkout `--record` run of commit
91d8d43 (108 minutes, with the kit's extra DRC rules), passed the same way
and wrote the rows that run 056 was held to.

Release 3.0 put release 2.0's netlist into a compact outline of 8.96 mm2
for die cost (`doc/release_3_0_plan.rst`; specification, Release 3.0
compact outline). It does not meet the specification's floorplan target,
a square core at 53% starting utilization in the die fixed at RTL freeze:
it starts at 67.13% and ends at 70.00% of a 2,268 um core. Its scan output
run also fails on chain 4, and it lacks release 2.1's mend. It is not
signed off, and its misses stand in `signoff/pending`. Its flow steps and
settings (`COMPACT_OUTLINE` and the rest) stay in the tree, outside CI, and
`make signoff-3.0` still builds and judges it: run 054 ran it in full at
commit ba46950, and `make ci-r3-flow ci-r3-floorplan` ran its flow through
detailed placement at commit 91d8d43, where the floorplan check failed on
its 67.13%.

Releases 1.0, 1.1, 1.2 and 2.0 still rebuild from their frozen RTL and
scripts: `make releases` rebuilt all four with the final DEFs of runs 039,
040, 042 and 049, byte for byte, in a clean clone of commit fa018e8 (7
minutes). Their sign-offs are `make signoff-1.0` to `make signoff-2.0`.

## Targets and results

Release 2.1's figures come from run 055 (`runs/055_release_2_1_record.rst`),
whose final DEF and figures run 056 (`runs/056_release_2_1.rst`) rebuilt
and held within 2%, and release 3.0's from runs 052 and 054, which stand
beside them for comparison.

| target | limit | release 2.1 | release 3.0 (not signed off) | run |
|---|---|---|---|---|
| floorplan | square core at 53% starting utilization, die fixed at RTL freeze | 2,540.16 um square core, 53.52% at the scan netlist (one row-grid step either way: 52.27%, 54.82%); die 10,666,233 um2, the outline fixed at RTL freeze | **missed**: 2,268.00 um core at 67.13%; die 8,962,599 um2 | tapeout check and sign-off goals, runs 055 and 052 |
| final utilization | at most 57% | 55.81% | **missed**: 70.00% | tapeout check, runs 055 and 052 |
| core clock, slow corner | 106 MHz, no negative slack | +0.857 ns func and bist, +21.55 ns shift | +0.946 ns, +21.44 ns | sign-off slack, runs 055 and 052 |
| hold, every mode | no negative slack | +0.032 ns fast, +0.061 ns typical, +0.101 ns slow | +0.084, +0.135, +0.227 ns | sign-off slack, runs 055 and 052 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | 174 cycles | chip bench `workload`, run 055 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | 5,593 cycles | chip bench `workload`, run 055 |
| latency | at most 11 frames | 10 frames | 10 frames | chip bench, run 055 |
| `bist_start` across `rst_n` | a level held across a reset starts no run | the bench's `bist` run passes both cases | **missed**: it has release 2.0's RTL, on which the run fails in both cases | chip bench `bist`, run 055 |
| power on the workload | at most 32.0 mW | 28.99 mW | 29.35 mW | sign-off power and goals, runs 055 and 052 |
| pad cells on the workload | at most 1.4 mW | 1.33 mW | 1.33 mW | sign-off power and goals, runs 055 and 052 |
| cells | about 31,000 planned (an estimate), 62,000 sign-off bar | 58,155 synthesized from the mended RTL; the ECO's netlist is release 2.0's with three flops rewired and one spare inverter used | 58,090 (release 2.0's netlist) | sign-off size, run 055 |
| IR drop | 1.6% per rail at the workload's power | 0.29% on the worse rail | 0.21% VDD, 0.23% VSS | sign-off ir, runs 055 and 052 |
| decap, spares | 60% of filler sites, 200 um | 96.2%, 186.4 um (144 groups) | 92.4%, 190.0 um | tapeout check, run 055 |
| clock tree, slow | spread at most 0.2 ns, arrival 2.2 to 2.7 ns | 2.377 to 2.572 ns, spread 0.195 ns | 2.608 to 2.786 ns, spread 0.178 ns (its own range 2.4 to 2.9 ns) | tapeout check, run 055 |
| clock tree, fast | spread at most 0.2 ns | 1.007 to 1.112 ns, spread 0.105 ns | 1.104 to 1.200 ns, spread 0.095 ns | tapeout check, run 055 |
| TM2.bR | 5 um between wide TopMetal2 lines | 0 faults among 323 shapes | 0 faults among 349 shapes | tapeout check, run 055 |
| DRC | clean on the merged GDS | clean, 3 of 3 items, the kit's extra rules included | clean, 3 of 3 items | sign-off drc, runs 055 and 054 |
| LVS | clean | 26 of 26 items | 26 of 26 items | sign-off lvs, runs 055 and 052 |
| ECO | metal changes alone on release 2.0's database | 1 spare inverter, 4 loads moved, 7 nets routed again; 0 cells moved or resized, base layers unchanged | | ECO log and sign-off frozen, run 055 |
| scan shift, final netlist | every chain | 6 chains of 1,725 flops, shift and capture pass | the same | gate-scan, run 055 |
| unknown outputs after reset | none | none | none | gate-xcheck, run 055 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, a stuck bit in each SRAM flagged alone | 23 runs | gate-bist, run 055 |
| scan outputs in operation | 0 while `test_mode` is low, every chain end seen at both values | pass | **missed**: chain 4's end stays at 1 through capture | gate-scan-out, runs 055 and 054 |
| clock gates | a gate stuck open seen | every group under its bound | the same | gate-duty, run 055 |
| coverage | 90% lines and branches | 99.26% lines, 96.34% branches | 99.26%, 96.34% | sign-off coverage, run 055 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (survivors 5, 6, 18 and control 93) | 27 of 30, 19 of 20 | sign-off mutants, run 055 |
| faults | each caught | 4 of 4, both halves of the `bist_start` mend among them | 2 of 2 | sign-off faults, run 055 |
| full sign-off | SIGNOFF PASS, and `make signoff`'s own checks | SIGNOFF PASS with the release bars, own checks passed | not signed off | runs 056 and 055 |

## Open

- **Release 3.0 is not signed off.** It misses the floorplan target (67.13%
  at the scan netlist and 70.00% at final in a die of 8,962,599 um2, where
  the specification asks for a square core at 53% and at most 57% in the
  die fixed at RTL freeze) and its scan output run, whose every sample was
  right (0 wrong of 6,519) but which never sees chain 4's end at 0 in
  capture, because that chain's last 89 flops are transmitter registers that
  hold one value through every capture (runs 052 to 054). It also has
  release 2.0's `bist_start` fault. The three misses stand in
  `signoff/pending`.
- Release 2.0's open items stand for release 2.1: no formal proof that each
  gate's enable covers every load of its registers (design review R5-7),
  the gate-duty check runs on the RTL only, and mutants 5, 18 and control
  93 survive the bench while mutant 6 is caught only by the gate-duty check,
  run once by hand.
- The bench's second part of the `bist` run reads `STATUS` once, 1,300
  cycles after each release, and not at exactly 1,027, and a late restart
  of the workload shows in only one output frame a case.
- The SRAMs' hold of their read data between reads, on which release 2.0's
  read registers rely, was read in the kit's models and not in a datasheet.
- A current of 2^17 LSB, the reset `LOCK_MIN` itself, never locks at
  100 Hz, in any release (specification, Reference generator).
- The release 1.2 checks have known gaps (`doc/verification.rst`): no cell
  delays in the gate-level runs, and a pulse under 1 ps is missed by the
  bench's scan output check.
- `tb/unit`'s benches leave release 2.0's new `scan_en` ports open, so
  `make unit` runs them on release 1.0's RTL, which they were written for
  (verification document, Unit benches). Tried once by hand on release 2.0's
  RTL, two of the seven failed, and the causes were not looked into.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
platform in `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in `tools/README.rst`, the only folder that
names them.

| command | what it does |
|---|---|
| `make ci` | the test command: CI's checks (`doc/ci.rst`) |
| `make synth` | synthesis of `hoylake_chip` into `build/synth` |
| `make place` | floorplan, pad ring, macros, power grid, scan and placement into `build/layout`, with timing by mode |
| `make route`, `make final`, `make gds` | clock tree, routing, the final database with routed timing, the merged GDS with seal ring and fill |
| `make tapeout`, `make tapeout-badinput` | the project's own layout measurements, and each of them failing on a bad input |
| `make gate-scan`, `make gate-xcheck`, `make gate-bist` | scan shift and capture, unknown outputs after reset, and memory BIST on the final netlist |
| `make signoff` | release 2.1: release 2.0 rebuilt and compared with run 049's DEF, release 2.1's patched copy, its synthesis, the ECO and GDS in `build/r21`, its sign-off, then the tapeout check, four gate-level runs and the gate-duty check on the ECO's final netlist (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` judges the release bars) |
| `make r21-tree`, `make r21-synth`, `make r21`, `make r21-gds`, `make r21-tapeout`, `make r21-handoff`, `make r21-enables`, `make r21-picture` | release 2.1 in `build/r21`: the copy of release 2.0's tree with `eco/bist_pin_rtl.patch` and `eco/bist_pin_bench.patch`, its synthesis, the ECO on release 2.0's final database with routed timing, the merged GDS, the tapeout check, the hand-off views, the clock gate enables, and the README's picture |
| `make signoff-3.0` | release 3.0: synthesis, layout and GDS in the compact outline in `build/r3`, its sign-off, then the tapeout check, four gate-level runs and the gate-duty check; it fails on the floorplan target and the scan output run (Open) |
| `make signoff-2.0` | release 2.0: releases 1.0 to 1.2 rebuilt and compared, release 2.0's copy of the tree, synthesis, layout and GDS, its sign-off, then the tapeout check, four gate-level runs and the gate-duty check, all in the copy |
| `make releases` | releases 1.0, 1.1, 1.2 and 2.0 rebuilt by their own flows and compared with the final DEFs of runs 039, 040, 042 and 049 |
| `make r3-floorplan`, `make r3-place`, `make r3-route`, `make r3`, `make r3-gds`, `make r3-handoff`, `make r3-enables`, `make r3-regions` | release 3.0 in `build/r3`: through the grid, placement with timing by mode, global route, the routed layout, the merged GDS, the hand-off views, the clock gate enables, and cell area and density by unit and region (`R3_OUTLINE=tall` takes the trial's other outline) |
| `make BUILD/layout/global_route.congestion.png`, `make sram-hold-global_route`, `make sram-hold-final` | the congestion map of a global route, and hold on the north SRAMs' inputs |
| `make unit`, `make unit-badinput` | the unit benches of `tb/unit` on release 1.0's RTL, and the SPI bench failing on a faulty copy |
| `make signoff-1.2` | release 1.2: releases 1.0 and 1.1 rebuilt and compared with runs 039 and 040, the ECO, its sign-off, then the tapeout check and four gate-level runs on the ECO |
| `make r2-tree`, `make r2-synth`, `make r2-place`, `make r2`, `make r2-gds`, `make r2-handoff` | release 2.0: the copy of the tree with `release2/rtl`, synthesis, placement with timing by mode, the routed layout with routed timing, the merged GDS and the hand-off views, all in `build/r2` |
| `make r2-enables` | setup and hold at every clock gate's enable on release 2.0's final database |
| `make handoff-readback`, `make handoff-readback-badinput` | the layout tool's read-back of the abstract and models, and its failing on cut copies (in release 2.0's copy through `make r2-handoff`) |
| `python3 flow/power_compare.py --groups release2/tb/gate_groups.txt POWER NETLIST ACTIVITY POWER NETLIST ACTIVITY` | two releases' power tables side by side |
| `make r2-diff` | release 2.0's RTL as a diff against release 1.2's, in `build/r2/rtl.diff` |
| `make r2-gate-duty`, `make r2-gate-duty-badinput`, `make r2-notch-badinput` | each gate's pulses over the workload against its group's bound, the same with a gate tied open, and the notch's check firing on a fault |
| `make releases-1x` | releases 1.0, 1.1 and 1.2 rebuilt and compared with the DEFs of runs 039, 040 and 042 |
| `make signoff-1.1`, `make signoff-1.0` | release 1.1's and release 1.0's sign-off and own checks, as runs 040 and 039 |
| `make eco-tree`, `make eco`, `make eco-gds`, `make eco-handoff` | release 1.1: the patched copy of the tree, the ECO on release 1.0's final database with routed timing, its GDS, and its hand-off views |
| `make hold-tree`, `make hold`, `make hold-gds`, `make hold-handoff` | release 1.2: the same on release 1.1's final database |
| `make hold-gate-scan-out`, `make hold-gate-badinput`, `make hold-badinput`, `make hold-test-mode` | the scan outputs against the test pins on release 1.2's netlist and on release 1.1's, the ECO refusing a chain end without reset, and the slew of `test_mode`'s tree |
| `make release-1.0-def`, `make release-1.1-def` | the rebuilt release 1.0 and 1.1 DEFs against runs 039's and 040's checksums |
| `python3 flow/power_tables.py POWER NETLIST` | the workload's power by unit, by kind and by clock gate from a sign-off power folder |
| `make frame-timer-badinput` | the frame timer's checks, each seen to fire on a fault after reset |
| `make handoff`, `make handoff-figures` | the hand-off views: GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode, and the figures at the pins (`doc/integration.rst`) |
| `make pinout`, `make pinout-badinput` | the pin order and pad placement tables, checked against the board's sides (`doc/pinout.rst`) |
| `make picture`, `make picture-routed` | the placed and routed layout pictures |
| `python3 model/test_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases` |

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/release_2_0_plan.rst`: the plan of release 2.0's clock gating, as reviewed
- `doc/release_3_0_plan.rst`: the plan of release 3.0's compact outline, as reviewed
- `doc/interface.rst`: pins, serial ports, SPI and registers
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/constraints.rst`: the timing budgets and exceptions
- `doc/integration.rst`: the hand-off views and what a board or package designer needs
- `doc/pinout.rst`: the pin order and pad placement
- `doc/model.rst`, `doc/verification.rst`, `doc/ci.rst`
- `runs/`: the table of runs and a record of each run that decided something
