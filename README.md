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
built from it to a merged GDS with pads, seal ring, decap, spares and fill
(run 011, commit 6a61304). Its full sign-off run gave SIGNOFF PASS, with 29
checks passed and 5 not applicable (runs/011). The project's own gate-level scan,
unknown-output and memory BIST runs pass on the final netlist, and its
tapeout check misses one target, the clock tree's spread, by 9 ps, so the
chip is not yet signed off by `make signoff` as a whole.

## Targets and results

Figures without another run named come from run 011: the layout built at
commit 6a61304 in `build/r011`, its sign-off run with `--record`, and
`make tapeout`, `gate-scan`, `gate-xcheck` and `gate-bist` on it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 106 MHz, no negative slack | +0.849 ns func and bist, +21.60 ns shift | sign-off slack, run 011 |
| hold, every mode, fast corner | no negative slack | +0.061 ns at the fast corner, +0.118 ns typical, +0.205 ns slow | sign-off slack, run 011 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles (RTL 4bc7be3) |
| frame schedule | at most 6,625 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles (RTL 4bc7be3) |
| latency | at most 11 frames | 10 frames | chip bench, FIGURE latency_frames (RTL 4bc7be3) |
| cells | about 31,000 planned, 93,000 sign-off bar | 57,797 synthesized, 70,831 placed standard cells | RTL freeze (specification); `make tapeout`, run 011 |
| utilization | 53% at the scan netlist | 53.45%, core 2,540.16 um, die 3,265.92 um (10,666,233 um2) | RTL freeze (specification), CI floorplan check |
| IR drop | 1.6% per rail at the workload's power | 0.22% on VDD, 0.25% on VSS, at 44.2 mW | sign-off ir, run 011 |
| decap, spares | 60% of filler sites, 200 um | 96.7%, 188.1 um | `make tapeout`, run 011 |
| TM2.bR | 5 um beside wide TopMetal2 over 50 um | no fault in 375 shapes | `make tapeout`, run 011 |
| clock tree | spread at most 0.2 ns, arrival 2.0 to 2.5 ns (slow) | 2.204 to 2.413 ns, spread 0.209 ns: missed | `make tapeout`, run 011 |
| DRC, LVS | clean on the merged GDS | clean: DRC 3 of 3 decks, LVS 26 of 26 items (749 bond-pad markers inside the kit's pad cells noted, not counted) | sign-off drc, lvs, run 011 |
| scan shift, final netlist | every chain | 6 chains, 10,330 flops, shift and capture pass | `make gate-scan`, run 011 |
| unknown outputs after reset | none | none in 87,235 samples | `make gate-xcheck`, run 011 |
| memory BIST, final netlist | all eleven SRAMs pass | pass from pin and SPI; a stuck bit in each SRAM flagged alone | `make gate-bist`, run 011 |
| coverage | 90% lines and branches | passed | sign-off coverage, run 011 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off mutants, run 011 |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS (115 minutes, 4 cores) | run 011 |

## Open

- `make signoff` fails on the project's own tapeout check until the clock
  spread below is met, although the sign-off command passes.
- The clock tree of `clk` spreads 0.209 ns at the slow corner, 9 ps over the
  specification's bound. The tree builder's own estimate was 71 ps, and
  routing added the rest. Evening the routed tree cut the spread to 0.139 ns
  but took the latest arrival to 2.656 ns, over the 2.5 ns that the port
  budgets assume (`signoff/pending`, `runs/011`).
- At 1 Hz the lock test needs `LOCK_MIN` raised for a noisy current
  (`doc/specification.rst`, reference generator); the model's long checks
  list two such misses.
- The frame timer's RTL assertions fire before the first reset when the
  four-state simulator starts from some random states.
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
| `make signoff` | the full sign-off run, then the tapeout check and the three gate-level runs |
| `make handoff` | the hand-off views: GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode (`doc/integration.rst`) |
| `make picture`, `make picture-routed` | the placed and routed layout pictures |
| `python3 model/test_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases` |

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: pins, serial ports, SPI and registers
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/constraints.rst`: the timing budgets and exceptions
- `doc/integration.rst`: the hand-off views
- `doc/model.rst`, `doc/verification.rst`, `doc/ci.rst`
- `runs/`: the table of runs and a record of each run that decided something
