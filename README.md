# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![placed layout](doc/layout_placed.png)

The design is at the trial-netlist stage: the full RTL passes its chip bench
and is synthesized and placed on its floorplan with scan and clock gates in.
It has also been routed to a merged GDS with pads, seal ring, decap, spares
and fill (runs 007 to 009), but the first full sign-off failed (run 008) and
the rebuilt layout has only partial sign-off runs, so it is not signed off.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed | 106 MHz, WNS no worse than -0.47 ns | +0.632 ns func and bist after detailed placement, before the clock tree | `make place` (commit 4bc7be3) |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | chip bench `workload`, FIGURE update_cycles (commit 4bc7be3) |
| frame schedule | at most 6,625 cycles | 5,593 cycles | chip bench `workload`, FIGURE frame_cycles (commit 4bc7be3) |
| latency | at most 11 frames | 10 frames | chip bench, FIGURE latency_frames (commit 4bc7be3) |
| cells | about 31,000 planned, 93,000 sign-off bar | 57,774 synthesized at four lanes (commit 89882bb) | runs/005 |
| utilization | 53% at the scan netlist | 53.45%, core 2,540.16 um, die 3,265.92 um | CI floorplan check (commit 4bc7be3); outline from runs/001 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off run tb2-mutants (RTL 4bc7be3, bench ab3db0b) |
| coverage | 90% lines and branches | passed | sign-off run func1 (commit ac09eba) |
| setup and hold, every mode, slow and fast | slack not negative | func/bist +0.843 ns setup, +0.059 ns hold; shift +25.20 / +0.059 ns | sign-off slack, run 009 (commit 0baf51a) |
| full sign-off | SIGNOFF PASS | FAIL: netlist names and off-grid fill; timing, LVS, antennas, routing passed | run 008 |
| decap, spares | 60% of filler sites, 200 um | 96.7%, 188.0 um | make tapeout, run 009 |
| DRC, IR drop, power, gate-level bench | sign-off | not yet run on the run-009 layout | signoff/pending |

## Open

- The run-009 layout still needs a full sign-off: DRC with the rounded fill,
  gate-level runs, power and IR drop have not run on it, and global routing
  left 6 gcell edges over the adjusted capacity.
- Two scan chains end on flops without reset, so `scan_out` is not low while
  `rst_n` is low on the netlist; the gate-level bench will see it.
- The RTL is not frozen. The core was sized at the first synthesis and the
  current netlist fills it to 53.45%, the edge of CI's 53 +- 0.5% check; the
  outline is derived again at freeze.
- Mutants: 27 of 30 and 20 of 20 caught; the three survivors change nothing
  at the pins (`doc/verification.rst`).
- At 1 Hz the lock test needs `LOCK_MIN` raised for a noisy current
  (`doc/specification.rst`, reference generator); the model's long checks
  list two such misses.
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
| `make tapeout`, `make signoff` | the project's own tapeout checks, and the full sign-off run with them |
| `make picture` | the layout picture |
| `python3 model/test_model.py` | the model's own checks |
| `python3 model/gen_cases.py` | writes the bench cases into `tests/cases` |

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: pins, serial ports, SPI and registers
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/constraints.rst`: the timing budgets and exceptions
- `doc/model.rst`, `doc/verification.rst`, `doc/ci.rst`
- `runs/`: the table of runs and a record of each run that decided something
