# Hoylake-ARF

Hoylake-ARF is a 32-channel stimulation-artifact rejection chip for tACS-EEG
amplifiers in IHP SG13G2. Four 24-bit ADCs bring in 32 EEG channels and a
fifth the stimulation current, all on TDM serial ports at 16 kSPS. Every
channel is blanked, regressed against sixteen references that follow the
stimulation current (recursive least squares on four MAC lanes) and notched,
and the cleaned samples leave on four TDM ports ten frames later. The core
runs at 106 MHz from a pad, with eleven SRAMs, inside a 56-pad ring.

![routed layout](doc/layout_routed.png)

The routed layout of release 3.0 (run 051), drawn by
`flow/picture_routed.py` from its final DEF. Release 2.0's, in the outline
fixed at RTL freeze, is `doc/layout_routed_2_0.png`.

The chip has been built to a merged GDS with pads, seal ring, decap, spares
and fill. The clock tree is designed from the data flow: a trunk from the
`clk` pad on the top metals down the spine to taps in the north strip and
the two lane channels, with the routed tree balanced again (runs 012, 016,
038 and 043).

**Release 3.0 passes sign-off, and one own check is open.** A
clean-checkout `make signoff SIGNOFF_ARGS=--release` of commit ba46950 (run
054, 61 minutes) built release 3.0 and gave SIGNOFF PASS with the release
bars: 31 checks passed, three not applicable, the record within its bounds
of run 052's rows, and `signoff/pending` empty for the run. The die is
8.96 mm2 against the goal of 9.0 mm2, and both power goals are met
(29.35 mW against 32.0 mW, pads 1.33 mW against 1.4 mW). The tapeout check,
the scan shift, unknown-output and BIST runs and the gate-duty check passed
on its final netlist, but the scan output run failed its rule on chain 4,
so `make signoff` ended FAILED. That miss is listed first under Open
below. `signoff/pending` stays empty, because sign-off accepts only rows that
name one of its own checks, and a row for the scan output run stopped it
with an error.

Release 3.0 puts release 2.0's netlist, byte for byte, into a compact
outline for die cost: a core of 2,268.00 um square in a die of 2,993.76 um,
8.96 mm2 against 10.67 mm2 (`doc/release_3_0_plan.rst`, reviewed as design
review R6; specification, Release 3.0 compact outline). The trial (run 050)
took the planned square outline and the review's taller one to global route;
both routed, and the square was taken for its timing. The layout (run 051)
widened the spine and the upper lane channel by a gcell each where they met
one track over capacity, made the spare groups cover every row, and repairs
hold on the balanced tree, which took the blanking SRAM's data inputs from
+0.001 to +0.081 ns at the fast corner. Its clock reaches the flops about
0.2 ns later than release 2.0's, so its arrival range is 2.4 to 2.9 ns, with
the port budgets derived again. The first sign-off (run 052) found GatPoly
at 13.2% of the smaller die against the kit's 15%, so the GDS now lays
GatPoly fill over the Activ fill (16.9%), and found the scan output run
blind on chain 4, which stays open (run 053). The package and board need
the new bond pad centres (*Hoylake-ARF release 3.0 pin order and pad
placement*), in the same order.

Release 2.0 was signed off by run 049, a clean-checkout `make signoff
SIGNOFF_ARGS=--release` of commit e4c60e3, now `make signoff-2.0`. Releases
1.0, 1.1, 1.2 and 2.0 still rebuild from their frozen RTL and scripts: `make
releases` rebuilt all four with the final DEFs of runs 039, 040, 042 and
049, byte for byte, in clean clones of commits 89db78a and ba46950 (5
minutes each). Their
sign-offs are `make signoff-1.0` to `make signoff-2.0`.

## Targets and results

Release 3.0's figures come from run 052, the clean-checkout `make signoff
SIGNOFF_ARGS=--record` of commit 89db78a, unless another run is named
(`runs/052_release_3_0_first_signoff.rst`), and the DRC and the verdict in
the last rows from run 054, the clean-checkout `make signoff
SIGNOFF_ARGS=--release` of commit ba46950, which built the same final DEF
(`runs/054_release_3_0.rst`). Release 2.0's figures (run 048) stand beside them.

| target | limit | release 3.0 | release 2.0 | run |
|---|---|---|---|---|
| die | at most 9.0 mm2 (release 3.0's goal) | 8,962,599 um2, 2,993.76 um square | 10,666,233 um2 | sign-off goals, run 052 |
| core clock, slow corner | 106 MHz, no negative slack | +0.946 ns func and bist, +21.44 ns shift | +0.857 ns, +21.55 ns | sign-off slack, run 052 |
| hold, every mode | no negative slack | +0.084 ns fast, +0.135 ns typical, +0.227 ns slow | +0.032 ns fast, +0.061 ns typical, +0.101 ns slow | sign-off slack, run 052 |
| channel update | at most 512/L + 72 = 200 cycles | 174 cycles | 174 cycles | chip bench `workload`, run 052 |
| frame schedule | at most 6,625 cycles | 5,593 cycles | 5,593 cycles | chip bench `workload`, run 052 |
| latency | at most 11 frames | 10 frames | 10 frames | chip bench, run 052 |
| power on the workload | at most 32.0 mW | 29.35 mW | 28.99 mW | sign-off power and goals, run 052 |
| pad cells on the workload | at most 1.4 mW | 1.33 mW | 1.33 mW | sign-off power and goals, run 052 |
| cells | about 31,000 planned (an estimate), 62,000 sign-off bar | 58,054 synthesized (10,350 flip-flops, 109 clock gates), release 2.0's netlist byte for byte | 58,054 | `make r3-synth`; sign-off size, run 052 |
| utilization | four points over the start (71.13%) | 70.00% at final; 67.13% at the scan netlist | 55.81% of 57%; 53.52% | tapeout check, run 052 |
| IR drop | 1.6% per rail at the workload's power | 0.21% VDD, 0.23% VSS; within 150 um of the core's corners at most 0.10% | 0.290% VDD, 0.279% VSS | sign-off ir, run 052 |
| decap, spares | 60% of filler sites, 200 um | 92.4%, 190.0 um (123 groups) | 96.2%, 186.4 um | tapeout check, run 052 |
| clock tree, slow | spread at most 0.2 ns; arrival 2.4 to 2.9 ns (2.2 to 2.7 ns for release 2.0) | 2.608 to 2.786 ns, spread 0.178 ns | 2.377 to 2.572 ns, spread 0.195 ns | tapeout check, run 052 |
| clock tree, fast | spread at most 0.2 ns | 1.104 to 1.200 ns, spread 0.095 ns | 1.007 to 1.112 ns, spread 0.105 ns | tapeout check, run 052 |
| clock gate enables | no negative slack | +0.918 ns setup, +0.296 ns hold | +0.698 ns, +0.296 ns | `make r3-enables`, run 051's build |
| TM2.bR | 5 um between wide TopMetal2 lines | 0 faults among 349 shapes | 0 faults | tapeout check, run 052 |
| DRC | clean on the merged GDS | clean, 3 of 3 items (the kit's deck and density; GatPoly 16.9% with the new fill); the extra rules clean on run 052's GDS before the fill | clean, 3 of 3 items | sign-off drc, runs 052 and 054 |
| LVS | clean | 26 of 26 items | 26 of 26 items | sign-off lvs, run 052 |
| scan shift, final netlist | every chain | 6 chains of 1,725 flops, shift and capture pass | 6 chains of 1,725 flops | `make signoff` gate-scan, run 052 |
| unknown outputs after reset | none | none | none | gate-xcheck, run 052 |
| memory BIST, final netlist | all eleven SRAMs pass | 23 runs pass, a stuck bit in each SRAM flagged alone | 23 runs | gate-bist, run 052 |
| scan outputs in operation | 0 while `test_mode` is low, every chain end seen at both values | **missed**: every sample right (0 wrong of 6,519), but chain 4's end stays at 1 through capture, so the run's own rule fails | the same | gatesim and `gate-scan-out`, runs 052 and 054 |
| clock gates | a gate stuck open seen | every group under its bound | every group under its bound | gate-duty, run 052 |
| coverage | 90% lines and branches | 99.26% lines, 96.34% branches | 99.26%, 96.34% | sign-off coverage, run 052 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (survivors 5, 6, 18 and one control) | 27 of 30, 19 of 20 | sign-off mutants, run 052 |
| faults | each caught | 2 of 2 | 2 of 2 | sign-off faults, run 052 |
| full sign-off | SIGNOFF PASS, and `make signoff`'s own checks | SIGNOFF PASS with the release bars, 31 passed; `make signoff` FAILED on the scan output run | SIGNOFF PASS with the release bars | run 054 |

## Open

- **The scan output run fails on release 3.0's netlist, so `make signoff`
  ends FAILED although sign-off passes.** Every sample of scan_out was right
  (0 wrong of 6,519 in run 052), but the run also requires each chain end
  at 0 and at 1 in capture, and chain 4's last 89 flops are transmitter
  registers that hold one value through every capture. Ending the chains on
  datapath registers passed the run on the stitched netlist but gave no
  closed layout: one gcell edge over, or a slow clock spread of 0.212 ns
  (run 053). The fix needs its own layout work.
- Release 3.0's clock arrives 2.608 to 2.786 ns after the pad at the slow
  corner, over release 1.0's range of 2.2 to 2.7 ns. The range for release
  3.0 is 2.4 to 2.9 ns, and the port budgets were derived again for it and
  stand (constraints document, Port budgets). The latest path passes eleven
  cells below the trunk centre, and no change to the tree was tried.
- The spine and the upper lane channel are one gcell wider than planned,
  because the two met one track over capacity at bank 5's corner (run 051).
  That junction is still the hottest spot of the congestion map.
- Release 3.0's hold repair on the balanced tree is a step of the balance
  stage (56 buffers in run 051), not a separate ECO on the routed database.
- The tall outline of the review (R6-1) was taken to global route only
  (run 050). The delay line turned beside blanking (R6-12) was not tried.
- The static drop's worst points sit in the upper lane channel by the spine
  (0.21% and 0.23%), and the grid stage warns of three rails beside the small
  SRAMs with no via up over two strap pitches (PDN-0257), where release 2.0
  had two.
- Release 2.0's own open items stand for release 3.0, whose RTL is the
  same: no formal proof that each gate's enable covers every load of its
  registers (design review R5-7), the gate-duty check runs on the RTL only,
  and mutants 5, 18 and control 93 survive the bench while mutant 6 is
  caught only by the gate-duty check, run once by hand.
- The SRAMs' hold of their read data between reads, on which release 2.0's
  read registers rely, was read in the kit's models and not in a datasheet.
- A current of 2^17 LSB, the reset `LOCK_MIN` itself, never locks at
  100 Hz, in any release (specification, Reference generator).
- The release runs' DRC ran the kit's deck and density. The sign-off command
  leaves out the kit's extra rules for a release of over 10,000 cells. Run
  052 ran them on release 3.0's layout before the GatPoly fill and they found
  nothing; on the filled GDS the maximal deck's GatPoly fill widths, spaces
  and end caps were not run, and the fill keeps them by construction.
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
| `make signoff` | release 3.0: release 2.0's copy of the tree, synthesis, layout and GDS in the compact outline in `build/r3`, its sign-off, then the tapeout check, four gate-level runs and the gate-duty check on its final netlist (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` judges the release bars) |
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
