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
The clock tree is designed from the data flow: a trunk from the `clk` pad
down the spine to taps in the north strip and the two lane channels, with
the routed tree balanced again (runs 012 and 016).

**Not signed off.** The last full `make signoff` from a clean checkout
(commit 3977e15, run 016, 125 minutes) gave SIGNOFF FAIL on one check: DRC
found five Metal1 wires 0.2 um below the row-1 banks, against the 0.22 um of
rule M1.e. All other 28 checks and every own check passed. The fix, a Metal1
obstruction along the macros' long edges (commit c4a4eb5, run 018), passed
DRC, slack, clocks and the electrical checks in a partial sign-off, with
hold at the fast corner down to +0.050 ns; its full clean-checkout `make
signoff` has not been run. See Open below.

## Targets and results

Figures come from run 016 as built from a clean checkout of commit 3977e15
by `make signoff SIGNOFF_ARGS=--record` (`runs/016_release_build.rst`,
`runs/signoff.csv`), unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 106 MHz, no negative slack | +0.872 ns func and bist, +21.20 ns shift | sign-off slack, run 016 |
| hold, every mode | no negative slack | +0.084 ns fast, +0.151 ns typical, +0.254 ns slow | sign-off slack, run 016 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles, run 016 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles, run 016 |
| latency | at most 11 frames | 10 frames | chip bench, FIGURE latency_frames, run 016 |
| cells | about 31,000 planned (an estimate), 93,000 sign-off bar | 57,797 synthesized (10,330 flip-flops), 70,548 placed standard cells; by unit in the specification, Cells by unit | `make synth`; `make tapeout`, run 016 |
| utilization | 53% at the scan netlist | 53.45%, core 2,540.16 um, die 3,265.92 um (10,666,233 um2) | CI floorplan check; sign-off goals, run 016 |
| IR drop | 1.6% per rail at the workload's power | 0.185% on VDD, 0.294% on VSS, at 47.35 mW | sign-off ir, run 016 |
| decap, spares | 60% of filler sites, 200 um | 95.9%, 189.9 um | `make tapeout`, run 016 |
| TM2.bR | 5 um beside wide TopMetal2 over 50 um | no fault in 288 shapes | `make tapeout`, run 016 |
| clock tree, slow | spread at most 0.2 ns, arrival 2.0 to 2.5 ns | 2.199 to 2.352 ns, spread 0.153 ns | `make tapeout`, run 016 |
| clock tree, fast | spread at most 0.2 ns | 0.948 to 1.036 ns, spread 0.088 ns | `make tapeout`, run 016 |
| DRC | clean on the merged GDS | **5 M1.e markers** in run 016; clean in run 018 with the fix (3 of 3 items; 749 bond-pad markers inside the kit's pad cells noted, not counted) | sign-off drc, runs 016 and 018 |
| LVS | clean | 26 of 26 items | sign-off lvs, run 016 |
| scan shift, final netlist | every chain | 6 chains, 10,330 flops, shift and capture pass | `make gate-scan`, run 016 |
| unknown outputs after reset | none | none | `make gate-xcheck`, run 016 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, from pin and SPI, a stuck bit in each SRAM flagged alone | `make gate-bist`, run 016 |
| coverage | 90% lines and branches | passed | sign-off coverage, run 016 |
| mutants | 26 of 30 and 14 of 20 | passed (survivors 5, 10 and 16) | sign-off mutants, run 016 |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL on drc alone | run 016, commit 3977e15 |

## Open

- The landing head has no full clean-checkout `make signoff`. Run 016's
  (commit 3977e15) failed on DRC alone, with five 0.16 um Metal1 wires 0.2 um
  from the row-1 banks (rule M1.e asks 0.22 um). The fix of commit c4a4eb5
  passed DRC and timing in a partial sign-off in run 018
  (`runs/018_metal1_beside_macros.rst`), where hold at the fast corner fell
  to +0.050 ns, 11 ps under run 011's. A full run of the head is the next
  work (`signoff/pending`).
- Release 1.0 is not made: the release bars (`--release`) need an empty
  `signoff/pending`, and the hand-off views and integration notes are those
  of run 016, the layout with the DRC fault.
- At 1 Hz the lock test needs `LOCK_MIN` raised for a noisy current. The
  specification now has the host write `LOCK_MIN` of at least 3.5 sigma /
  sin(w) below 3.95 Hz, and the model's long checks pass at that value. The
  three checks at the reset value still fail and stay listed
  (`signoff/pending`, `model-long-checks`).
- The power in the pad cells rose from 3.70 to 8.83 mW between runs 011 and
  016, probably because the scan outputs follow the chains' last flops in
  operation and the chains run in a new order. It was not looked into.
- The notch's RTL check keeps an unknown-value guard, which a random
  two-state start can get past, as the frame timer's did.
- Mutants: the survivors change nothing at the pins (`doc/verification.rst`).
- Misses and their figures stand in `signoff/pending`.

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
