# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![routed layout](doc/layout_routed.png)

The routed layout of release 1.2 (run 041).

The RTL is frozen (see the specification, RTL freeze) and the chip has been
built from it to a merged GDS with pads, seal ring, decap, spares and fill.
The clock tree is designed from the data flow: a trunk from the `clk` pad on
the top metals down the spine to taps in the north strip and the two lane
channels, with the routed tree balanced again (runs 012, 016 and 038).

**Release 1.2 is signed off.** It is release 1.1 with the six `scan_out`
pads held at 0 outside test: a gate at each chain's end passes the chain to
its pad only while `test_mode` is high (specification, Test). In release 1.1
the pads followed the chains in operation and drove the board's 10 pF for
nothing, 3.53 mW of the workload's 43.09 mW. Release 1.2 takes 39.55 mW, of
which the pad cells take 1.33 mW. The change is an ECO on release 1.1's
routed database: six spare MUX2 cells rewired by metal alone, with no cell
added, moved or removed, and the RTL unchanged (specification, Release 1.2
ECO). The bench's new checks and the functional constraints of the gated
outputs are patches in `eco/`, applied after release 1.1's to a copy of the
tree. A full `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit 3353d2b (run 042, 98 minutes) rebuilt release 1.0 and release 1.1 with
the same final DEFs as runs 039 and 040, applied the ECO, and gave SIGNOFF
PASS for release 1.2 with the release bars: 32 checks passed, two not
applicable, the record within 2% of run 041's and `signoff/pending` empty.
Both power goals of the release are met. The tapeout check, the three
gate-level runs and the new scan output run on the ECO's netlist passed. The
record is `runs/042_release_1_2.rst`. The first clean run (run 041, commit
431bb6f) failed only its faults check, through a fault that did not name a
file that it reads (`runs/041_release_1_2_first_signoff.rst`).

**Release 2.0 is built and not yet signed off.** It is a new RTL freeze
with 57 more clock gates on the registers that seldom load, for a workload
power goal of 32.0 mW, with release 1.2's function at the pins, its pins and
its outline (`doc/release_2_0_plan.rst`, the specification's RTL freeze and
Release 2.0 clock gating). Its RTL is `release2/rtl`, whole. Its layout
takes 29.05 mW on the workload (run 045), meets setup by +0.874 ns and hold
by +0.053 ns in sign-off (run 044), and its clock spread is 0.173 ns at the
slow corner (run 043). The first clean `make signoff` (run 044, commit
bb2ce44) stopped its power and IR checks on a configuration error, which
commit 4078940 fixed. The release run, a clean `make signoff
SIGNOFF_ARGS=--release`, is run 048. `make signoff` now builds and signs
release 2.0, after rebuilding releases 1.0 to 1.2. Release 1.2's sign-off
is `make signoff-1.2`. The figures in the table below are release 1.2's.

Release 1.1 (commit 91b1742, run 040, `runs/040_release_1_1.rst`) and
release 1.0 (commit 82abe14, run 039, `runs/039_release_1_0.rst`) still build
and sign from this tree with `make signoff-1.1` and `make signoff-1.0`. Run
042 rebuilt both layouts to their runs' DEFs. Their configurations now take
the constraint folder from a variable, and on run 042's build their timing
and constraint checks (`--only slack,sdc,constrained,exceptions`) passed
again. Their full sign-offs were not run after that change.

## Targets and results

Figures come from run 042, the release 1.2 build, made from a clean checkout
of commit 3353d2b by `make signoff SIGNOFF_ARGS=--release`
(`runs/042_release_1_2.rst`, `runs/signoff.csv`), unless another run is
named. Every margin is release 1.1's, except the shift mode's, which gives
0.33 ns to the new gates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 106 MHz, no negative slack | +0.884 ns func and bist, +21.26 ns shift | sign-off slack, run 042 |
| hold, every mode | no negative slack | +0.088 ns fast, +0.166 ns typical, +0.275 ns slow | sign-off slack, run 042 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles, run 042 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles, run 042 |
| latency | at most 11 frames | 10 frames | chip bench, FIGURE latency_frames, run 042 |
| lock at 1 to 100 Hz, reset registers | lost within 4 frames of a stop, never on noise alone | 4 frames at every phase at 1, 10 and 100 Hz with 58 LSB rms; never locked in 1,000,000 frames of noise | model long checks, 35 passed (`doc/model.rst`); bench runs `stimstop1hz`, `stoplock1hz`, `regress1hz`, `noise1hz`, run 042 |
| power on the workload | at most 39.8 mW (release 1.2's goal) | 39.55 mW (43.09 mW in release 1.1) | sign-off power and goals, run 042 |
| pad cells on the workload | at most 1.4 mW (release 1.2's goal) | 1.33 mW, the six `scan_out` pads 0.00 mW | sign-off power and goals, run 042; `flow/power_tables.py` |
| scan outputs in operation | 0 while `test_mode` is low | 0 in every bench run on both netlists, and with `scan_en` high | bench check in gatesim; `make gate-scan-out`, run 042 |
| cells | about 31,000 planned (an estimate), 93,000 sign-off bar | 57,797 synthesized from the frozen RTL (10,330 flip-flops), 57,718 from the patched RTL, 71,332 placed | sign-off size and placement, run 042 |
| ECO | metal alone | 6 spare MUX2 from 6 groups, each group keeping 10 free cells; 0 cells added, removed, resized or moved; 23 nets' wires changed | sign-off frozen and `eco.log`, run 042 |
| utilization | 53% at the scan netlist | 53.45%, core 2,540.16 um, die 3,265.92 um (10,666,233 um2) | CI floorplan check; sign-off goals, run 042 |
| IR drop | 1.6% per rail at the workload's power | 0.336% on the worst rail (VSS) | sign-off ir, run 042 |
| decap, spares | 60% of filler sites, 200 um | 96.0%, 189.3 um | `make signoff` tapeout check, run 042 |
| TM2.bR | 5 um beside wide TopMetal2 over 50 um | no fault in 318 shapes | tapeout check, run 042 |
| clock tree, slow | spread at most 0.2 ns, arrival 2.2 to 2.7 ns | 2.387 to 2.542 ns, spread 0.155 ns | tapeout check, run 042 |
| clock tree, fast | spread at most 0.2 ns | 1.006 to 1.095 ns, spread 0.089 ns | tapeout check, run 042 |
| DRC | clean on the merged GDS | clean, 3 of 3 items | sign-off drc, run 042 |
| LVS | clean | 26 of 26 items | sign-off lvs, run 042 |
| scan shift, final netlist | every chain | 6 chains, 10,330 flops, shift and capture pass | `make signoff` gate-scan, run 042 |
| unknown outputs after reset | none | none | gate-xcheck, run 042 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, a stuck bit in each SRAM flagged alone | gate-bist, run 042 |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | sign-off coverage, run 042 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 (survivors 5, 10 and 16); 2 of 2 faults of the ECO caught | sign-off mutants and faults, run 042 |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 32 passed | run 042, commit 3353d2b |

## Open

- The static drop on VSS is 0.336%, up from 0.294% in run 016, most likely
  with the power grid's via stacks cut to three cuts to free routing tracks
  (run 038). It is a fifth of the limit, and it was not separated from the
  other changes of run 038.
- Release 2.0 is not laid out to sign-off yet: its first layout misses the
  slow-corner clock spread (0.228 ns against 0.2), and no sign-off power
  figure exists for it yet.
- Release 2.0 has no formal proof that each gate's enable covers every load
  of its registers (design review R5-7).
- Up to release 1.2 the notch's RTL check keeps an unknown-value guard,
  which a random two-state start can get past. Release 2.0's check waits for
  the first reset instead.
- Mutants: the three survivors of the sign-off draw change nothing at the
  pins (`doc/verification.rst`).
- A current of 2^17 LSB, the reset `LOCK_MIN` itself, never locks at
  100 Hz, in any release. At 1 Hz a current needs about 650,000 LSB to
  gain lock and about 755,000 LSB, with the cases' noise, to keep it
  (specification, Reference generator).
- The release run's DRC ran the kit's deck of 591 rules and density. The
  sign-off command leaves out the kit's extra rules for a design of over
  10,000 cells, and they were not run by other means.
- The fast corner's earliest clock arrival moved by 4 ps with release 1.1's
  wires, although no clock net was rerouted. It was not traced further.
- The release 1.2 checks have known gaps (`doc/verification.rst`, Weaknesses
  of the release 1.2 checks): no cell delays in the gate-level runs, and a
  pulse under 1 ps is missed by the bench's check. The edges of
  `test_mode`'s tree, which no mode times, were measured by `make
  hold-test-mode` only.
- The layout tool's read-back of the hand-off abstract and models was not
  repeated on release 1.2's views.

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
| `make signoff` | release 2.0: its copy of the tree, synthesis, layout and GDS, its sign-off, then the tapeout check, four gate-level runs and the gate-duty check, all in the copy (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` judges the release bars) |
| `make signoff-1.2` | release 1.2: releases 1.0 and 1.1 rebuilt and compared with runs 039 and 040, the ECO, its sign-off, then the tapeout check and four gate-level runs on the ECO |
| `make r2-tree`, `make r2-synth`, `make r2-place`, `make r2`, `make r2-gds`, `make r2-handoff` | release 2.0: the copy of the tree with `release2/rtl`, synthesis, placement with timing by mode, the routed layout with routed timing, the merged GDS and the hand-off views, all in `build/r2` |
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
- `doc/interface.rst`: pins, serial ports, SPI and registers
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/constraints.rst`: the timing budgets and exceptions
- `doc/integration.rst`: the hand-off views and what a board or package designer needs
- `doc/pinout.rst`: the pin order and pad placement
- `doc/model.rst`, `doc/verification.rst`, `doc/ci.rst`
- `runs/`: the table of runs and a record of each run that decided something
