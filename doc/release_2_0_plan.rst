=====================================
Release 2.0 plan: finer clock gating
=====================================

Release 1.2 (run 042) takes 39.55 mW on the workload run. The flops take
18.88 mW of it and the clock tree 8.18 mW, and most flops are clocked far
more often than their data changes (integration notes, Clock gating). Release
2.0 adds a clock gate in front of each register group whose load condition is
seldom true, with release 1.2's function at the pins, its pins, pad ring and
outline. Its goal is 32.0 mW or less on the same workload. This plan was
written before the RTL and reviewed as recorded in the design review (R5).

The figures below come from run 042's power tables (``flow/power_tables.py``
on the sign-off power run, its section Finer clock gating) and from reading
the RTL. None of them was simulated or synthesized for this plan.

How gates are made
==================

Every new gate is an instance of ``clock_gate``, the wrapper of
``sg13g2_slgcp_1`` that the 52 gates of release 1.2 already use, with its test
enable on ``scan_en``. A register group ``x`` with load condition ``x_load``
becomes::

    wire x_clk;

    clock_gate u_gate_x (
        .clk_in  (clk),
        .enable  (x_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (x_clk)
    );

    always @(posedge x_clk or negedge rst_n)
        if (!rst_n)
            x <= 0;
        else if (x_load)
            x <= x_next;

The ``if (x_load)`` stays, so a gate that is stuck open changes nothing at
the pins, and synthesis keeps the hold multiplexer in front of each flop as
today. The ``~rst_n`` term follows the existing gates, so a simulation that
starts in reset still clocks the flops. Register names stay as they are,
because the benches, the chain list and sign-off's register match read them.

We instance the gates rather than let synthesis infer them, for four
reasons. The RTL then says which gate clocks which register, and the own
gate-duty check can count each gate's pulses by name. The test enable is
wired in the RTL, where synthesis would tie it off. The hold multiplexer
stays, which inference would remove. And the flow, equivalence and sign-off
treat the new gates exactly as the 52 they already handle.

For a register written under several conditions, ``x_load`` is one wire,
the OR of all of them, and every assignment sits under ``if (x_load)``. The
gate's enable is that same wire, so no load can miss its gate.

Some registers load every cycle today, although their input changes only
after a known event. For these (class B below) the enable is a new one-flop
register or a wider condition that is true in every cycle in which the input
can differ from the register, so each register holds the value that release
1.2 gives it whenever a consumer samples it. Class B registers keep no
``if``: a stuck-open gate then loads them every cycle as in release 1.2, and
no multiplexer is put in front of an SRAM's read data, which must reach
``dout_q`` with no logic before it (section Floorplan of the specification).
Their enables also take the first cycle after reset, and an assertion in the
RTL fires whenever a class B register's input differs from it while its gate
is closed.

Gates under gates
-----------------

The lanes' row, accumulator and pass 2 registers get gates below the lane
gate, clocked by ``lane_clk``. Their enables come from the lane's own flops,
so the gate sits in the same clock domain as its enable. Placing them on
``clk`` instead would AND the lane enable from ``rls_ctrl`` into every one of
them, which is a longer path, for no saving. The notch's request registers
likewise sit under the notch gate.

Registers to gate
=================

A flop's clock part is 3.44 uW at the full ``clk`` rate, plus 0.3 to 0.5 uW
for its share of the leaf buffer. A gate costs 1.58 uW at the rate of its
own clock pin. A gate on N flops with enable duty d pays off when
N (3.74 uW) (1 - d) is more than 1.58 uW, which one flop already meets below
about 50% duty. The enable logic is not in these figures, so we gate groups
of about 8 flops or more, and smaller registers only where they share a group's
enable.

Lanes, under each lane gate (24 gates, 1,872 flops)
---------------------------------------------------

Duties are shares of ``clk`` cycles. A full channel update occurs in 0.3955%
of cycles, and the lane gate is open in 68.42%.

=====  ==========================================  ==========================================  ======  ===========
group  registers (flops a lane)                    enable                                      duty    saving mW
=====  ==========================================  ==========================================  ======  ===========
L1     ``u_row`` of the four slots (128)           ``u_take``                                  1.58%   1.28 to 1.48
L2     ``x_row`` (72) and ``below_row`` (4)        the OR of their eight load conditions       2.77%   0.74 to 0.85
L3     ``v_row`` (72)                              ``m2_op == OP_SCALE``                       1.58%   0.72 to 0.81
L4     ``k_row`` (72)                              ``m2_op == OP_GAIN``                        1.58%   0.72 to 0.81
L5     ``acc`` (54)                                ``m2_op`` is ``OP_PASS1`` or ``OP_GAMMA``   26.9%   0.33 to 0.43
L6     ``t_first``, ``t_pair``, ``write_data``     ``m2_op == OP_PASS2 || t_valid``            25.7%   0.42 to 0.53
=====  ==========================================  ==========================================  ======  ===========

The savings are for the four lanes together.

Regression control, coefficient store, reciprocal and SRAM wrappers (24 gates, 1,025 flops)
-------------------------------------------------------------------------------------------

=====  ======================================================  =====  ===================================================  ======  ===========
group  registers (flops)                                       class  enable                                               duty    saving mW
=====  ======================================================  =====  ===================================================  ======  ===========
C1     ``pair_sums`` (108)                                     A      ``updating && step == GATHER``                       0.40%   0.40 to 0.48
C2     ``g_sum`` (26 used), ``recip_gamma`` (24)               B      three new flops: C1's enable one and two cycles      1.28%   0.18 to 0.23
                                                                      late, and the channel start one cycle late
C3     sequence registers: ``state``, ``channel``,             A      ``frame_seen``, ``state == WAIT`` or the last        5.5%    0.15 to 0.18
       ``stage_sel``, ``sample``, ``s_low`` and flags (44)            step of a running state
C4     ``y``, ``error``, ``notch_ch`` and flags (55)           A      ``running`` and step ``Y_ROUND`` or ``E_STAGE``      0.96%   0.20 to 0.24
C5     ``y_sum`` (54)                                          A      ``running`` and ``Y_FIRST <= step < Y_ROUND``        7.7%    0.19 to 0.21
C6     ``update_cycles_max``, ``frame_cycles_max`` (32)        A      the clears from SPI, or a longer update or frame     0.05%   0.12 to 0.17
C7     weight clear: ``clear_busy``, ``clear_addr`` (11)       A      ``init_start | clear_busy``                          0.06%   0.04 to 0.06
C8     ``gain``, ``wram_wdata`` (50)                           A      ``clear_busy`` or the weight span's even steps       7.2%    0.17 to 0.20
C9     ``wram_addr``, ``wram_en``, ``wram_we`` (11)            A, B   the weight SRAM's four access terms or ``wram_en``   22%     0.03 to 0.04
C10    ``lane_data``, ``lane_slot``, ``lane_column``,          A, B   the five spans, or ``lane_op != OP_IDLE``            59%     0.04 to 0.05
       ``lane_op`` (27)
C11    ``reference_delay`` (18)                                B      a new flop, ``lane_data``'s load one cycle late      59%     0.03
R1     the whole reciprocal (185)                              A      ``start | busy``                                     6.7%    0.64 to 0.83
V1     coefficient store initialization (28)                   A, B   ``init_start | init_busy``, bank 0's                 0.2%    0.10 to 0.17
                                                                      ``init_write`` or ``!init_done``
S1-8   ``dout_q`` of the eight covariance banks (256)          B      a new flop, the read at the macro's pins one         25.3%   0.70 to 0.89
                                                                      cycle late, BIST reads included
S9     ``dout_q`` of the weight SRAM (32)                      B      the same                                             14.0%   0.10 to 0.12
S10    ``dout_q`` of the blanking SRAM (32)                    B      the same                                             0.48%   0.12 to 0.15
S11    ``dout_q`` of the reference SRAM (32)                   B      the same                                             about   0.12 to 0.13
                                                                                                                           1.5%
=====  ======================================================  =====  ===================================================  ======  ===========

Class A registers have a load condition in the RTL, and the enable equals or
covers it. Class B registers load every cycle today, and their enable covers
every cycle in which their input can differ from them. The kit's SRAM models
change ``DOUT`` only at an edge with a read (``MEN`` and ``REN``, or the BIST
port's), so ``dout_q`` can change only in the cycle after a read.

Front end, SPI registers and BIST (9 gates, 428 flops)
------------------------------------------------------

=====  =====================================================  =====================================================  ======  ===========
group  registers (flops)                                      enable                                                 duty    saving mW
=====  =====================================================  =====================================================  ======  ===========
F1     SPI port registers: ``rd_hold``, ``stim_freq``,         ``wr_pulse | rd_pulse``                                0%      0.40 to 0.61
       ``lock_min``, ``pll_*``, ``notch_mu``, ``rls_shift``,
       ``soft_reset`` (107)
F2     SPI copies ``cfg_*`` (73)                              ``frame_done``                                         0.015%  0.27 to 0.42
F3     the whole BIST unit (70), gate in ``hoylake_core``     BIST busy, its request from SPI, the synchronized      0%      0.26 to 0.41
                                                              start pin, or the pin's seen flag
F4     ``frame_count`` (32)                                   ``frame_done``                                         0.015%  0.12 to 0.17
F5     front end initialization (10)                          ``init_start | init_busy``                             0.02%   0.04 to 0.06
F6     frame timer ``slot``, ``slot_bit`` (9)                 the bit end, ``phase == 24``                           4.0%    0.03 to 0.04
F7     blanking SRAM command registers (42)                   ``init_busy``, the blanking sequencer busy, or         1.0%    0.15 to 0.21
                                                              ``ram_en``
F8     reference SRAM command registers (42)                  ``init_busy``, a step of refgen's own sequence, or a   8.5%    0.14 to 0.16
                                                              ``notch_moved``, the notch gate's enable one
                                                              cycle late
F9     notch request registers (43), under the notch gate     ``notch_req``                                          0.48%   0.01 to 0.02
=====  =====================================================  =====================================================  ======  ===========

F1's enable leaves ``wr_addr`` out, so no ``spi_sclk`` path reaches the gate.
The BIST unit has no load conditions, but each of its registers already
holds its value while the unit is idle, so one gate with the unit's busy and
start terms covers it. Its enable also takes busy one cycle late, for the
registers that settle on the edge after the run ends. ``pin_seen`` must stay
in the enable, or a second start from the pin is lost.

The one-flop read registers of the SRAM wrappers (S1 to S11) take no
datapath reset. A BIST run holds ``dp_rst_n`` low throughout, and the March
test's reads must still load ``dout_q``.

Left as they are
----------------

Registers that load in almost every cycle of their gate (the multiplier
pipelines, operand registers, transmitter and receiver frames, blanking
channel state, the covariance banks' addresses), single flops,
synchronizers, reset flops and one-cycle pulses keep their clocks. The
multiplier pipelines and the bank addresses could save another 1.0 to
1.4 mW with enables that change their contents in unused cycles, which we
keep for a later attempt if the goal is missed.

Enable timing
=============

A gate's clock pin lies above its own part of the tree, so it is reached
0.4 to 1.2 ns before its flops at the slow corner, and its enable has that
much less of the 9.434 ns period. The latch gate also needs its enable
before its clock rises. Most enables are one to four gate levels from flops
of the same module (under 1 ns). The deep ones are:

* C6, a 16-bit compare after an 8-bit increment, about ten levels (2 to
  3 ns).
* R1, ``start`` is ``recip_start`` decoded in ``rls_ctrl`` from ``state``,
  ``full`` and ``step``, about four levels, crossing into the reciprocal.
* C3 uses ``state == WAIT`` rather than ``blank_done && ref_ready``, which
  come from the west and east strips, at a cost of about 5% duty.
* F2 and F4 take ``frame_done``, F5 and C7 ``init_start``, F9 ``notch_req``,
  each a flop of another unit with no logic.

None of them reads an SRAM output. The slack of every enable is judged at
placement, and an enable that is long there is taken from a register in the
RTL before layout.

Test
====

Every new gate takes ``scan_en`` as its test enable, which the scan swap
stage checks for every ``sg13g2_slgcp_1`` in the netlist. In shift every gate
is open. In capture each gate follows its functional enable, as the 52 gates
of release 1.2 do. Every flop stays a scan flop on one of the six chains, and
the new one-flop enable registers join them. BIST from SPI and from the test
pins opens the BIST gate (F3), and every SRAM wrapper's read enable includes
the BIST read, so the March test compares fresh data. The chain ends keep
the rule that scan_out is low while ``rst_n`` is low. From release 2.0 the
scan stitching puts an AND gate with ``test_mode`` between each chain's last
flop and its pad, so the scan outputs stand still in operation as in release
1.2, by design rather than by ECO.

Clock tree
==========

The tree gets 57 new gated branches, 109 in all, 24 of them under a lane gate
and one under the notch gate. The flow already places each gate in the
middle of its flops and lets the tree builder balance all branches against
each other, with the spread held to 0.2 ns at both corners and the arrival
to 2.2 to 2.7 ns at the slow corner. A gate under a gate adds one gate delay
(about 0.2 ns) that the builder must take from the branch above. We expect
the arrival to stay in its range, so the port budgets stay as they are. If it
must move, the budgets are derived again.

Power estimate
==============

=========================================  =====  =======  =============
part                                       gates  flops    saving mW
=========================================  =====  =======  =============
lanes L1 to L6                             24     1,872    4.20 to 4.90
regression control, store, reciprocal      13     673      2.29 to 2.88
SRAM wrappers S1 to S11                    11     352      1.04 to 1.29
front end, SPI and BIST F1 to F9           9      428      1.42 to 2.08
total                                      57     3,325    8.95 to 11.15
=========================================  =====  =======  =============

Release 2.0 would then take 28.4 to 30.6 mW against the goal of 32.0 mW. The
estimate leaves out the enable logic, the 16 new one-flop registers (about
0.07 mW) and the tree above the gates, and it assumes that each enable is as
tight as the table says.

Hazards
=======

A gate whose enable misses a load is a functional bug. These are the cases
to watch:

* Registers written under several conditions must have every condition in
  the enable: ``rls_ctrl``'s sequence block (``frame_seen``, ``overrun``,
  ``restart``, the unused state code 3 that only scan loads, for which the
  enable uses ``state[1]``), the weight SRAM's priority chain, which must be
  split in two, and ``gain``, which must leave the weighting block.
* Soft reset, BIST and a repeated ``init_start`` reach these registers
  through ``dp_rst_n`` or through terms that are in their enables.
* SPI writes during a frame: F1 and F2 have independent enables, so a write
  in the cycle of ``frame_done`` still reaches the copies one frame later.
* Blanking that freezes a channel changes only the blanking unit's own
  registers, which keep their gates.
* The SRAM command registers of blanking and refgen must let ``ram_en`` and
  ``ram_we`` fall back to 0 (the ``ram_en`` and ``notch_moved`` terms), or the
  SRAM takes a spurious write.
* BIST's ``check1_ones`` and ``check2_ones`` take their first value at the
  first BIST start instead of one cycle after reset. They matter only with
  ``check*_valid`` set, so the pins do not change.

Checks
======

* The chip bench, unchanged, on the RTL and on both netlists.
* A gate-duty check over the workload run, which counts each gate's pulses
  and fails when a group's duty is above its bound from this plan, so that a
  gate stuck open is seen.
* Two faults in the sign-off configuration: a new gate's enable tied high,
  caught by the gate-duty check, and an enable that misses a load, caught by
  the bench.
* Coverage and mutants at the sign-off bars on the new RTL.
