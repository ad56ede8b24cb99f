# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![routed layout](doc/layout_routed.png)

The routed layout of release 1.1 (run 040).

The RTL is frozen (see the specification, RTL freeze) and the chip has been
built from it to a merged GDS with pads, seal ring, decap, spares and fill.
The clock tree is designed from the data flow: a trunk from the `clk` pad on
the top metals down the spine to taps in the north strip and the two lane
channels, with the routed tree balanced again (runs 012, 016 and 038).

**Release 1.1 is signed off.** It is release 1.0 with one change: the lock
test of the reference generator holds its threshold `V` at 255 LSB or more,
so that the reset registers serve from 1 to 100 Hz for a stimulation current
with up to 72.9 LSB rms of noise, and the host no longer writes `LOCK_MIN`
at low frequencies (specification, Reference generator). The change is an
ECO on release 1.0's routed database: 31 spare cells rewired by metal alone,
with no cell added, moved or removed (specification, Release 1.1 ECO). The
RTL, bench, model and case changes are a patch in `eco/`, which make applies
to a copy of the frozen tree. A full `make signoff` from a clean checkout of
commit 91b1742 (run 040, 92 minutes) rebuilt release 1.0 with the same final
DEF as run 039, applied the ECO, and gave SIGNOFF PASS for release 1.1 with
31 checks passed and three not applicable. The tapeout check and the three
gate-level runs on the ECO's netlist passed. The release bars (`signoff run --release`) then passed on the same build (SIGNOFF PASS, 32 passed, the record within 2%), with `signoff/pending` empty. The record is
`runs/040_release_1_1.rst`.

Release 1.0 (commit 82abe14, run 039, `runs/039_release_1_0.rst`) still
builds and signs from this tree with `make signoff-1.0`, which on run 040's
build gave SIGNOFF PASS (30 passed, the record within 2% of run 039's) and
passed its own checks.

## Targets and results

Figures come from run 040, the release 1.1 build, made from a clean checkout
of commit 91b1742 by `make signoff SIGNOFF_ARGS=--record`
(`runs/040_release_1_1.rst`, `runs/signoff.csv`), unless another run is
named. Every margin is release 1.0's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 106 MHz, no negative slack | +0.884 ns func and bist, +21.59 ns shift | sign-off slack, run 040 |
| hold, every mode | no negative slack | +0.088 ns fast, +0.166 ns typical, +0.275 ns slow | sign-off slack, run 040 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles, run 040 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles, run 040 |
| latency | at most 11 frames | 10 frames | chip bench, FIGURE latency_frames, run 040 |
| lock at 1 to 100 Hz, reset registers | lost within 4 frames of a stop, never on noise alone | 4 frames at every phase at 1, 10 and 100 Hz with 58 LSB rms; never locked in 1,000,000 frames of noise | model long checks, 35 passed (`doc/model.rst`); bench runs `stimstop1hz`, `stoplock1hz`, `regress1hz`, `noise1hz`, run 040 |
| cells | about 31,000 planned (an estimate), 93,000 sign-off bar | 57,797 synthesized from the frozen RTL (10,330 flip-flops), 57,718 from the patched RTL, 71,332 placed | sign-off size and placement, run 040 |
| ECO | metal alone | 31 spare cells from 6 groups; 0 cells added, removed, resized or moved; 67 nets' wires changed | sign-off frozen and `eco.log`, run 040 |
| utilization | 53% at the scan netlist | 53.45%, core 2,540.16 um, die 3,265.92 um (10,666,233 um2) | CI floorplan check; sign-off goals, run 040 |
| power | reported | 43.09 mW on the workload, 4.86 mW of it in the pad cells | sign-off power, run 040 |
| IR drop | 1.6% per rail at the workload's power | 0.336% on the worst rail (VSS) | sign-off ir, run 040 |
| decap, spares | 60% of filler sites, 200 um | 96.0%, 189.3 um | `make signoff` tapeout check, run 040 |
| TM2.bR | 5 um beside wide TopMetal2 over 50 um | no fault in 316 shapes | tapeout check, run 040 |
| clock tree, slow | spread at most 0.2 ns, arrival 2.2 to 2.7 ns | 2.387 to 2.542 ns, spread 0.155 ns | tapeout check, run 040 |
| clock tree, fast | spread at most 0.2 ns | 1.006 to 1.095 ns, spread 0.089 ns | tapeout check, run 040 |
| DRC | clean on the merged GDS | clean, 3 of 3 items | sign-off drc, run 040 |
| LVS | clean | 26 of 26 items | sign-off lvs, run 040 |
| scan shift, final netlist | every chain | 6 chains, 10,330 flops, shift and capture pass | `make signoff` gate-scan, run 040 |
| unknown outputs after reset | none | none | gate-xcheck, run 040 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, a stuck bit in each SRAM flagged alone | gate-bist, run 040 |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | sign-off coverage, run 040 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 (survivors 5, 10 and 16); 12 of 12 mutants of the new logic | sign-off mutants and faults, run 040 |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | run 040, commit 91b1742 |

## Open

- The static drop on VSS is 0.336%, up from 0.294% in run 016, most likely
  with the power grid's via stacks cut to three cuts to free routing tracks
  (run 038). It is a fifth of the limit, and it was not separated from the
  other changes of run 038.
- The scan outputs follow the chains' last flops in operation and take
  3.53 mW of the pad cells' 4.86 mW. Holding them low outside shift is a
  change to the scan stitching that was not made.
- The notch's RTL check keeps an unknown-value guard, which a random
  two-state start can get past, as the frame timer's did.
- Mutants: the three survivors of the sign-off draw change nothing at the
  pins (`doc/verification.rst`).
- A current of 2^17 LSB, the reset `LOCK_MIN` itself, never locks at
  100 Hz, in either release. At 1 Hz a current needs about 650,000 LSB to
  gain lock and about 755,000 LSB, with the cases' noise, to keep it
  (specification, Reference generator).
- The release run's DRC ran the kit's deck of 591 rules and density. The
  sign-off command leaves out the kit's extra rules for a design of over
  10,000 cells, and they were not run by other means.
- The fast corner's earliest clock arrival moved by 4 ps with the ECO's
  wires, although no clock net was rerouted. It was not traced further.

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
| `make signoff` | release 1.1: release 1.0 rebuilt and compared with run 039, the ECO, its sign-off, then the tapeout check and the three gate-level runs on the ECO (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-1.0` | release 1.0's sign-off and own checks, as run 039 |
| `make eco-tree`, `make eco`, `make eco-gds`, `make eco-handoff` | the patched copy of the tree, the ECO on the final database with routed timing, its GDS, and its hand-off views |
| `make release-1.0-def` | the rebuilt release 1.0 DEF against run 039's checksum |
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
