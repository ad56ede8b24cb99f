# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![routed layout](doc/layout_routed.png)

The routed layout of release 2.0 (runs 047 to 049), drawn by
`flow/picture_routed.py` from its final DEF.

The chip has been built to a merged GDS with pads, seal ring, decap, spares
and fill. The clock tree is designed from the data flow: a trunk from the
`clk` pad on the top metals down the spine to taps in the north strip and
the two lane channels, with the routed tree balanced again (runs 012, 016,
038 and 043).

**Release 2.0 is signed off.** A clean-checkout `make signoff
SIGNOFF_ARGS=--release` of commit e4c60e3 (run 049, 62 minutes) rebuilt
releases 1.0, 1.1 and 1.2 with the final DEFs of runs 039, 040 and 042,
built release 2.0 and gave SIGNOFF PASS with the release bars: 31
checks passed, three not applicable, the record within its bounds of run
047's rows and `signoff/pending` empty. Both power goals are met (28.99 mW
against 32.0 mW, pads 1.33 mW against 1.4 mW), and the tapeout check, the
four gate-level runs and the gate-duty check passed on its final netlist.
The clean run before it (run 048, commit 538a933) passed every check but the
record, whose rows were those of an earlier layout.

Release 2.0 is a new RTL freeze for power: 57 more clock gates, 109 in all,
on the registers that seldom load, with release 1.2's function at the pins,
its pins, pad ring and outline (`doc/release_2_0_plan.rst`; specification,
RTL freeze and Release 2.0 clock gating). Its RTL is `release2/rtl`, whole,
and `make r2-diff` shows it against release 1.2's. It takes 28.99 mW on the
workload, against release 1.2's 39.55 mW and the goal of 32.0 mW, a saving
inside the plan's estimate of 8.95 to 11.15 mW (integration notes, Finer
clock gating, measured). It is built in a copy of release 1.2's tree whose
RTL folder is replaced by `release2/rtl`, so its bench, cases, model and
constraints are release 1.2's. Every gate is a `clock_gate` instance with its
test enable on `scan_en`, each register keeps its load condition, and a
gate-duty check counts each gate's pulses on the workload, so that a gate
stuck open, which changes nothing at the pins, is seen. The scan outputs are
held at 0 outside test by an AND gate at each chain's end, made by the scan
stitching, and the lock floor of release 1.1 stands in the RTL.

Releases 1.0, 1.1 and 1.2 still rebuild from the frozen RTL and scripts:
`make releases-1x` rebuilt all three with the final DEFs of runs 039, 040 and
042, byte for byte, in a clean clone of commit bb2ce44 and again inside runs 048 and 049. Their sign-offs are `make signoff-1.0`, `make signoff-1.1` and `make
signoff-1.2`, as in runs 039, 040 and 042.

## Targets and results

Figures come from run 048, the clean-checkout `make signoff
SIGNOFF_ARGS=--release` of commit 538a933 (`runs/048_release_2_0_signoff.rst`),
unless another run is named. Run 049, the same command on a clean checkout of
commit e4c60e3, whose code is 538a933's, built the same final DEF and gave
the verdict in the last row (`runs/049_release_2_0.rst`). Run 047 recorded
the sign-off figures of that layout (`runs/signoff.csv`). Release 1.2's
figures (run 042) stand beside them.

| target | limit | release 2.0 | release 1.2 | run |
|---|---|---|---|---|
| core clock, slow corner | 106 MHz, no negative slack | +0.857 ns func and bist, +21.55 ns shift | +0.884 ns, +21.26 ns | sign-off slack, run 048 |
| hold, every mode | no negative slack | +0.032 ns fast, +0.061 ns typical, +0.101 ns slow | +0.088 ns fast, +0.166 ns typical, +0.275 ns slow | sign-off slack, run 048 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles, run 048 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles, run 048 |
| latency | at most 11 frames | 10 frames | 10 frames | chip bench, FIGURE latency_frames, run 048 |
| power on the workload | at most 32.0 mW (release 2.0's goal) | 28.99 mW | 39.55 mW | sign-off power and goals, run 048 |
| pad cells on the workload | at most 1.4 mW | 1.33 mW | 1.33 mW | sign-off power and goals, run 048 |
| scan outputs in operation | 0 while `test_mode` is low | 0 in every bench run on both netlists and in the scan output run | the same | gatesim and `gate-scan-out`, run 048 |
| clock gates | a gate stuck open seen | every group under its bound; the lanes' `u` row gate tied open fails its group at 68.42% against 1.62% | none | `make r2-gate-duty`, `r2-gate-duty-badinput`; fault `r2_row_gate_open`, run 048 |
| cells | about 31,000 planned (an estimate), 93,000 sign-off bar | 58,054 synthesized (10,350 flip-flops, 109 clock gates); by unit in the specification, Cells by unit | 57,682 (10,330) | `make r2-synth`; sign-off size, run 048 |
| utilization | 57% at final | 55.81% at final; 53.52% at the scan netlist, in release 1.0's outline | 55.8% | tapeout check, run 048 |
| IR drop | 1.6% per rail at the workload's power | 0.290% VDD, 0.279% VSS | 0.214% VDD, 0.336% VSS | sign-off ir, run 048 |
| decap, spares | 60% of filler sites, 200 um | 96.2%, 186.4 um | 96.0%, 189.3 um | tapeout check, run 048 |
| clock tree, slow | spread at most 0.2 ns, arrival 2.2 to 2.7 ns | 2.377 to 2.572 ns, spread 0.195 ns | 2.387 to 2.542 ns, spread 0.155 ns | tapeout check, run 048 |
| clock tree, fast | spread at most 0.2 ns | 1.007 to 1.112 ns, spread 0.105 ns | 1.006 to 1.095 ns, spread 0.089 ns | tapeout check, run 048 |
| clock gate enables | no negative slack | +0.698 ns setup, +0.296 ns hold | not measured | `make r2-enables` on run 047's build |
| DRC | clean on the merged GDS | clean, 3 of 3 items (591 rules and density) | clean | sign-off drc, run 048 |
| LVS | clean | 26 of 26 items | 26 of 26 items | sign-off lvs, run 048 |
| scan shift, final netlist | every chain | 6 chains of 1,725 flops, shift and capture pass | 6 chains, 10,330 flops | `make signoff` gate-scan, run 048 |
| unknown outputs after reset | none | none | none | gate-xcheck, run 048 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, a stuck bit in each SRAM flagged alone | 23 runs | gate-bist, run 048 |
| coverage | 90% lines and branches | 99.26% lines, 96.34% branches | 99.2%, 98.6% | sign-off coverage, run 048 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (survivors 5, 6, 18 and 93) | 27 of 30 and 20 of 20 | sign-off mutants, run 048 |
| faults | each caught | 2 of 2 | 2 of 2 | sign-off faults, run 048 |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 passed; tapeout check and own checks passed | SIGNOFF PASS with the release bars | run 049, commit e4c60e3 |

## Open

- Release 2.0's hold margin at the fast corner is +0.032 ns (run 047),
  against release 1.2's +0.088 ns. The tightest path runs from a blanking
  command register behind its new gate to the blanking SRAM's data input. No
  hold repair beyond the flow's own was made on the routed layout.
- Release 2.0's slow-corner clock spread is 0.195 ns against the limit of
  0.2 ns, after a delay cell in front of the north tap (runs 043 and 047).
- Release 2.0 has no formal proof that each gate's enable covers every load
  of its registers (design review R5-7). One load wire per register makes it
  hold by construction, and assertions on the registers that loaded every
  cycle check the other direction in every bench run.
- The gate-duty check runs on the RTL only, and a group's duty is an
  average over its gates (verification document, Weaknesses of the release
  2.0 checks).
- Mutants of release 2.0's draw that survive the bench: 5 and 18 (as
  release 1.0's 5 and 16) and control 93 change nothing at the pins. Mutant 6
  (`wram_en` stuck at 1) is caught by the gate-duty check, run once by
  hand, which the sign-off draw does not run.
- The static drop on VSS: full-width via stacks would take it from 0.260% to
  0.218% on run 044's layout but overflow one gcell edge, so the three-cut
  stacks stay (run 046). The worst point sits on a rail beside bank 5 that
  the grid's own log flags.
- The SRAMs' hold of their read data between reads, on which release 2.0's
  read registers rely, was read in the kit's models and not in a datasheet.
- A current of 2^17 LSB, the reset `LOCK_MIN` itself, never locks at
  100 Hz, in any release. At 1 Hz a current needs about 650,000 LSB to
  gain lock and about 755,000 LSB, with the cases' noise, to keep it
  (specification, Reference generator).
- The release runs' DRC ran the kit's deck of 591 rules and density. The
  sign-off command leaves out the kit's extra rules for a design of over
  10,000 cells, and they were not run by other means.
- The release 1.2 checks have known gaps (`doc/verification.rst`): no cell
  delays in the gate-level runs, and a pulse under 1 ps is missed by the
  bench's scan output check.
- `tb/unit`'s benches leave release 2.0's new `scan_en` ports open and are
  not run by any target.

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
| `make signoff` | release 2.0: releases 1.0 to 1.2 rebuilt and compared, release 2.0's copy of the tree, synthesis, layout and GDS, its sign-off, then the tapeout check, four gate-level runs and the gate-duty check, all in the copy (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` judges the release bars) |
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
- `doc/interface.rst`: pins, serial ports, SPI and registers
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/constraints.rst`: the timing budgets and exceptions
- `doc/integration.rst`: the hand-off views and what a board or package designer needs
- `doc/pinout.rst`: the pin order and pad placement
- `doc/model.rst`, `doc/verification.rst`, `doc/ci.rst`
- `runs/`: the table of runs and a record of each run that decided something
