Mutants: scan-mode reset and the switch decision
================================================

The mutants run on commit 1fa7967 caught 25 of 30 mutants over all modules (26 needed)
and 17 of 20 in control logic. Two of the survivors change what the specification says
is seen at the ports::

    note: survivor 16 (all): rtl/ulbf_reset_stage.sv:17: u_accumulator_reset_stage.rst_n
          stuck at 1 in 'scan_mode ? rst_n : rst_n_stage', in the logic of
          u_gram_feeder.u_fifo.rst_n
    note: survivor 24 (all): rtl/ulbf_weight_loader.sv:59: u_weight_loader.need_started inverted

With the start flag inverted, the loader decides the switch when the next symbol's first
job is due instead of during the marked symbol. The layers stay right because both slots
hold the same weights in the mute run, and the only cost is a load at the symbol start.
The mute run now holds back the marked symbol's last two subcarriers and requires STATUS
to show slot 1 active before it sends them, since the specification decides the switch
while the last subband of the marked symbol runs. This catches survivor 24.

No run used ``scan_mode``. The resets run now ends with rst_n at its minimum length once
in func and once with ``scan_mode`` high and the streams idle. It counts the clk edges
from the rise of rst_n until ``ant_tready[7:4]`` and ``est_tready`` are high, 4 in func
and 1 in scan on the RTL, and requires exactly three edges between them (two synchronizer
flops and the unit register). CARRIER is written before the scan reset and must read its
reset value after it. These checks fail when the reset stages, or the APB registers'
stage alone, ignore rst_n in scan, but survivor 16 sits only on the branch that resets
the Gram feeder's FIFO. That FIFO is empty whenever the run applies rst_n in scan, so the
mutant still survives. Catching it needs a scan-mode reset in the middle of a
formation's Gram jobs, which no run does yet.

Each new check was seen to fail on an RTL copy with the change made by hand (the reset
stage of every unit ignoring rst_n in scan, the APB registers' stage alone, and the
loader's condition inverted)::

    ERROR 103070.600 ns: est_tready back on edge 0 in scan and 4 in func, expected three edges apart
    ERROR 103319.300 ns: register 014: expected 0000030f under mask 00001f0f, seen 00000c05
    ERROR 132399.300 ns: switch decided within the marked symbol: STATUS bit 10 not 1 after 20000 ns

The run was repeated on commit efa5934 (register stages on the sequencer's outputs and
reset synchronizers by the ports), where the draw holds the same survivors less survivor
24. One of the 26 there is a hang (an APB register state mutant, ended by the BIST run's
watchdog), which the check counts as caught.

==========================  ===============  ===============
Figure                      1fa7967          efa5934
==========================  ===============  ===============
mutants over all modules    25 of 30         26 of 30
mutants in control logic    17 of 20         17 of 20
bench runs passing          10 of 10         10 of 10
==========================  ===============  ===============

The ten bench runs take about 16 s of wall time together.

The remaining survivors were judged as follows. The Givens engine's shift count and the
Gram feeder's busy flag only differ in cycles that nothing reads (the shift is reloaded
before its first valid word, and the busy flag is masked by the formation flag). The layer
merge's pending flag needs 5 or 6 lanes, which sign-off's bench cannot build. In control
logic, the scheduler's start-of-symbol flag of tile 7 only differs while tile 7's FIFO is
empty, when no job can be issued, and the two divider mutants of the Givens parameters left
every formed row bit-exact in the four formation runs. None of these was proved, and the
gate-level runs were not made.

Survivors of the whole run on the final database
------------------------------------------------

The whole sign-off run at commit f8496d7 drew the same mutants and caught 26 of 30, 17
of 20 in control logic. Its survivors are 1, 5, 16 and 30 over all modules and 92, 93
and 95 in control logic.

Survivor 30 inverts the layer merge's pending flag where it is read. With four lanes the
second slot is tied off and the pending part stays zero, so the flag changes nothing that
the sign-off bench, which builds the design as shipped, can see. ``tests/merge_mutant/run.sh``
builds the bench at LANES 5 with the flag inverted and requires a run to fail, and it
runs in ``make ci``:

======================================  ===========================================
Build                                   Result
======================================  ===========================================
LANES 5, mutant                         workload: 8,916 errors; formation_2sb and
                                        formation_fullscale: 192 errors (caught)
LANES 5, no mutant (``--unchanged``)    both runs pass
LANES 4, mutant (``LANES=4``)           both runs pass, so the check fails
======================================  ===========================================

Survivor 16 is the reset stage ignoring rst_n in ``scan_mode``, in the cone of the
Gram feeder. The new run ``+test=scan_reset +seed=5`` applies rst_n in ``scan_mode``
while a formation's Gram jobs are in flight (40 and 133 cycles after the last estimate
beat), requires the registers' reset values with ENGINES_IDLE set and no layer, and then
runs a whole formation against the model. On a copy of the RTL with the feeder's reset
stage mutated, an RTL assertion in tile 4 stops the run at 1,478 ns, and with assertions
off the bench fails with 221 errors (the feeder keeps working through the reset, and the
next formation forms zero rows). A copy that leaves only the feeder's FIFO without the
reset passes: the FIFO drains during any reset longer than about four cycles, because
its reader and the bus driver are in reset, so only its equal pointers are left, which
no port shows. The bench's reset pulses last 159.3 to 160.3 ns, so they can fall short
of the 160 ns minimum by up to 0.7 ns.

Survivors 92 and 95 are in the Givens parameter unit. The unit testbench
``tests/givens_params/run.sh`` checks the module's outputs against the weight formation
chapter's arithmetic (4,000 random operations and the edge operands, with resets and
starts back to back). It fails on survivor 95 (372 errors, the first a reciprocal of 257
that overwrites ``d``), which the top cannot see, because the Givens engine reads ``d``
only in the ``done`` cycle of a rotation, which writes it afresh. Survivor 92 passes it, and
``tests/givens_params/prove_mutant92.sh`` proves by k-induction that it changes no
output of the module (the mutant as read: the ROOT state's load of the dividers' feed
taken in every other state, where DIVIDE and RECIP_ALIGN still win). The same script
with ``--first-match``, where that load overrides DIVIDE, fails as it should.

``signoff run signoff/ulbf.toml --only bench,mutants,coverage -j 8 --out
build/signoff/ulbf_mut6`` on the tree of commit 13da240, which adds these tests:

==========================  ===============  ===============
Figure                      f8496d7 (whole)  with scan_reset
==========================  ===============  ===============
bench runs passing          15 of 15         16 of 16
mutants over all modules    26 of 30         27 of 30
mutants in control logic    17 of 20         17 of 20
lines, branches covered     98.2%, 96.7%     98.2%, 96.7%
==========================  ===============  ===============

Survivor 93 takes tile 7's head start-of-symbol mark without its count. The reading
above, that it only differs while tile 7's FIFO is empty and so changes nothing, is wrong
at the scheduler's ports. ``tests/scheduler/prove_mutant93.sh`` tries a k-induction proof
on a port miter of the scheduler and the mutant, which is undecided, and then replays a
legal sequence (a 16-cycle reset, eight subcarriers of a symbol into every tile, all
issued, then none): at step 75 tile 7's count is zero with its read pointer back on the
symbol's first entry, and ``need_new_symbol`` and ``need_started`` differ. The script
therefore ends ``MUTANT93 PROOF FAIL``, and with ``--unmutated`` (the RTL against itself)
the proof passes. Those two outputs go to the weight loader, where the difference most
likely shifts when the next subband's weights are fetched rather than which data leaves,
which would explain why no bench run sees it. Port traces of 45 bench runs, with tile 7's
source slowed to reach that window, matched the RTL's line for line. It shows only when
CTRL.ENABLE is cleared and set again inside a symbol: the pause clears the weight sets'
tags, and on the restart the mutant's loader sees a new symbol with the slot end marked,
decides the switch during the marked symbol's first subband and reloads it from the new
slot. The new run ``+test=enable_pause`` (``formation_flat``, tile 7 stopped after eight
subcarriers of the marked symbol, ENABLE paused) requires the model's layers, slot 0
still active with SWITCHED clear 400 cycles after the restart, and the switch at the
end. It passes on the RTL and fails on the mutant with 1,954 errors.

The same pause after the switch has been decided, in the marked symbol's last subband,
fails on the RTL itself: the loader reloads that subband under the old slot's tag, but
the weight port reads the active slot, which is already the new one, so subcarriers 224
to 251 leave with the new slot's weights (224 errors, the directed test
``pause_after_switch``). It is design review row DR-20 and a known miss of the directed
bench; the fix needs a new synthesis of the top.

Survivor 1 resets the Givens engine's total_shift to 4 instead of zero.
``tests/givens/prove_mutant1.sh`` proves by k-induction that it changes no output of
``ulbf_givens`` (3 min 29 s). The reading above was wrong here too: the reset value is
not reloaded before use, but passes through low_shift and rounded_shift into the write
data's shift in the first cycles after reset, while the data that travels with it is
still zero, and zero shifted by any amount stays zero; these are the miter's invariants.
The parameter unit and the multiplier are cut out of both copies and driven from shared
free inputs, which is sound because the miter also asserts that both copies give them
equal inputs in every cycle. With ``--stuck`` (total_shift held at 4) the proof fails,
on the induction step only; a port difference for that variant was not searched out.

Survivor 5 reads bit 1 of the Gram feeder's state as 0 in its busy flag, which changes
busy in the WEIGHTS state only. busy is read at the top only in ENGINES_IDLE, next to
``!forming``, and the feeder runs only while forming is set.
``tests/gram_feeder/prove_mutant5.sh`` proves by k-induction that ENGINES_IDLE is the same
with either flag, on a miter of the slot control, the feeder, the formation unit, the
Givens engine's control block and the weight former's busy logic, whose done is bounded
by a second proof on the weight former. It takes about 3 s; with ``--stuck-high`` (the
bit read as 1) it fails just after reset. Its limits: power-up before the first reset is
not covered, and the clock gate cell is modelled as an enable from reading its
description.

Sign-off's bench takes twelve runs at most, so ``formation_flat`` now shares a run with
``formation_2sb`` and ``formation_fullscale``, and the formation test's watchdog is
300 us a case. ``signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage
-j 8 --out build/signoff/ulbf_mut8`` with ``+test=enable_pause`` as well: design 14 of
14, bench 16 of 16 items (12 runs), mutants 27 of 30 over all modules and 18 of 20 in
control logic, coverage unchanged (98.2% of lines, 96.7% of branches). Each of its five survivors now has a test or a proof: 1, 5
and 92 are proved to change nothing that is seen, 30 is caught at LANES 5, and 95 by
the unit testbench of the Givens parameters.
