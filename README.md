# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![routed layout](doc/layout_routed.png)

The RTL is frozen (see the specification, RTL freeze) and the chip has been
built from it to a merged GDS with pads, seal ring, decap, spares and fill.
The clock tree is designed from the data flow: a trunk from the `clk` pad on
the top metals down the spine to taps in the north strip and the two lane
channels, with the routed tree balanced again (runs 012, 016 and 038).

**Release 1.0 is signed off.** A full `make signoff` from a clean checkout of
commit 82abe14 (run 039, 113 minutes) gave SIGNOFF PASS with 29 checks
passed and five not applicable, and the tapeout check and the three
gate-level runs that follow it passed. The hand-off views, the integration
notes and the pin order were made from that build. The release bars
(`--release`) were not run, because `signoff/pending` still lists the lock
test at 1 Hz with the reset `LOCK_MIN` (see Open below). The record is
`runs/039_release_1_0.rst`.

## Targets and results

Figures come from run 039, the release build, made from a clean checkout of
commit 82abe14 by `make signoff SIGNOFF_ARGS=--record`
(`runs/039_release_1_0.rst`, `runs/signoff.csv`), unless another run is
named.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 106 MHz, no negative slack | +0.884 ns func and bist, +21.59 ns shift | sign-off slack, run 039 |
| hold, every mode | no negative slack | +0.088 ns fast, +0.166 ns typical, +0.275 ns slow | sign-off slack, run 039 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles, run 039 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles, run 039 |
| latency | at most 11 frames | 10 frames | chip bench, FIGURE latency_frames, run 039 |
| cells | about 31,000 planned (an estimate), 93,000 sign-off bar | 57,797 synthesized (10,330 flip-flops; sign-off counts 57,833), 71,332 placed; by unit in the specification, Cells by unit | `make synth`; sign-off size and placement, run 039 |
| utilization | 53% at the scan netlist | 53.45%, core 2,540.16 um, die 3,265.92 um (10,666,233 um2) | CI floorplan check; sign-off goals, run 039 |
| power | reported | 43.09 mW on the workload, 4.86 mW of it in the pad cells | sign-off power, run 039 |
| IR drop | 1.6% per rail at the workload's power | 0.214% on VDD, 0.336% on VSS | sign-off ir, run 039 |
| decap, spares | 60% of filler sites, 200 um | 96.0%, 189.3 um | `make tapeout`, run 039 |
| TM2.bR | 5 um beside wide TopMetal2 over 50 um | no fault in 316 shapes | `make tapeout`, run 039 |
| clock tree, slow | spread at most 0.2 ns, arrival 2.2 to 2.7 ns | 2.387 to 2.542 ns, spread 0.155 ns | `make tapeout`, run 039 |
| clock tree, fast | spread at most 0.2 ns | 1.002 to 1.095 ns, spread 0.093 ns | `make tapeout`, run 039 |
| DRC | clean on the merged GDS | clean, 3 of 3 items (749 bond-pad markers inside the kit's pad cells noted, not counted) | sign-off drc, run 039 |
| LVS | clean | 26 of 26 items | sign-off lvs, run 039 |
| scan shift, final netlist | every chain | 6 chains, 10,330 flops, shift and capture pass | `make gate-scan`, run 039 |
| unknown outputs after reset | none | none | `make gate-xcheck`, run 039 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, from pin and SPI, a stuck bit in each SRAM flagged alone | `make gate-bist`, run 039 |
| coverage | 90% lines and branches | 99.2% lines, 98.6% branches | sign-off coverage, run 039 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 (survivors 5, 10 and 16) | sign-off mutants, run 039 |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | run 039, commit 82abe14 |

The clock arrival range was 2.0 to 2.5 ns until run 038. Every arrival up to
run 018 had been read with the vias of the platform's RC script, a tenth of
the kit's resistance, and read with the kit's, runs 016 and 018 reached their
flops at up to 2.539 and 2.598 ns. The range moved up with the tree, at the
same width, and the port budgets were looked at again
(`runs/038_via_resistance_and_trunk.rst`, `doc/constraints.rst`).

## Open

- At 1 Hz the lock test needs `LOCK_MIN` raised for a noisy current. The
  specification has the host write `LOCK_MIN` of at least 3.5 sigma / sin(w)
  below 3.95 Hz, and the model's long checks pass at that value. The three
  checks at the reset value still fail and stay listed (`signoff/pending`,
  `model-long-checks`, with three attempts). So the release bars
  (`--release`) were not run on release 1.0.
- The static drop on VSS rose to 0.336% (run 016: 0.294%, run 011 about
  0.25%), most likely with the power grid's via stacks cut to three cuts to
  free routing tracks. It is a fifth of the limit, and it was not separated
  from the other changes of run 038.
- The scan outputs follow the chains' last flops in operation and take
  3.53 mW of the pad cells' 4.86 mW. Holding them low outside shift is a
  change to the scan stitching that was not made.
- The notch's RTL check keeps an unknown-value guard, which a random
  two-state start can get past, as the frame timer's did.
- Mutants: the survivors change nothing at the pins (`doc/verification.rst`).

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
| `make signoff` | the full sign-off run, then the tapeout check and the three gate-level runs (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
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
