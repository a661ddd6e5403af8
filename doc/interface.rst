tetepare-ulbf interface
=======================

This document gives what is seen at the ports and registers of ``ulbf`` and of its tile
``ulbf_tile``. The function behind them is in the specification (tetepare-ulbf
specification).

Ports of ulbf
-------------

=====================  =====  ======  =============================================
Port                   Dir    Width   Function
=====================  =====  ======  =============================================
clk                    in     1       core clock
rst_n                  in     1       core reset, active low, asynchronous assertion
ant{t}_tdata           in     64      antenna stream of tile t (t = 0 to 7)
ant{t}_tvalid          in     1
ant{t}_tlast           in     1       last beat of a symbol
ant{t}_tuser           in     2       bit 0 start of symbol, bit 1 last data symbol
                                      of a slot, both read on a subcarrier's first beat
ant{t}_tready          out    1
est_tdata              in     128     four complex 16-bit estimates
est_tvalid             in     1
est_tlast              in     1       last beat of a slot's estimates
est_tuser              in     8       3:0 subband, 4 first PRB of the subband, 7:5 zero
est_tready             out    1
lyr_tdata              out    32      I in 15:0, Q in 31:16
lyr_tvalid             out    1
lyr_tlast              out    1       layer 7 of a symbol's last subcarrier
lyr_tuser              out    4       2:0 layer, 3 restart
lyr_tready             in     1
pclk                   in     1       APB clock
presetn                in     1       APB reset, active low
apb_psel               in     1
apb_penable            in     1
apb_pwrite             in     1
apb_paddr              in     12
apb_pwdata             in     32
apb_pstrb              in     4
apb_prdata             out    32
apb_pready             out    1
apb_pslverr            out    1
irq                    out    1       level, high while an enabled IRQ_STATUS bit is set
pm_sw_off_req          out    1       request to remove VDD_SW
pm_sw_pgood            in     1       VDD_SW is good, asynchronous
scan_en                in     1
scan_mode              in     1
scan_in                in     36
scan_out               out    36
=====================  =====  ======  =============================================

Antenna beat
~~~~~~~~~~~~

A subcarrier is two beats. Beat 0 carries antennas 0 and 1 of the tile and beat 1
antennas 2 and 3: ``tdata[15:0]`` is I and ``tdata[31:16]`` Q of the first antenna of
the beat, ``tdata[47:32]`` and ``tdata[63:48]`` those of the second.

Layer stream
~~~~~~~~~~~~

The eight layers of a subcarrier leave in order, with the layer index on
``lyr_tuser[2:0]`` and ``lyr_tlast`` on layer 7 of the last subcarrier of a symbol.
``lyr_tuser[3]`` (restart) is set on the first layer after rst_n and on the first layer
after a flush (section Faults), and on no other layer. A symbol that was being sent when
the block was reset or flushed ends without ``lyr_tlast``, so the consumer must take a
layer with the restart bit as the end of any symbol whose ``lyr_tlast`` it has not seen,
and drop that symbol.

Ports of ulbf_tile
------------------

=====================  =====  ======  =============================================
Port                   Dir    Width   Function
=====================  =====  ======  =============================================
clk                    in     1       tile clock (gated in the top for tiles 0 to 3)
rst_n                  in     1       synchronous reset, active low
head_mode              in     1       take tokens from the bus, partial-sum input zero
ant_tdata              in     64
ant_tvalid             in     1
ant_tlast              in     1
ant_tuser              in     2
ant_tready             out    1
bus_in                 in     143     westward bus from the east neighbour
bus_out                out    143     westward bus to the west neighbour
chain_in               in     108     eastward chain from the west neighbour
chain_out              out    108     eastward chain to the east neighbour
status_in              in     32      eastward status vector
status_out             out    32
scan_en                in     1
scan_mode              in     1
scan_in                in     4
scan_out               out    4
=====================  =====  ======  =============================================

The formats of the bus, chain and status words are given in the specification.

Registers
---------

APB registers are 32 bits wide at word addresses. Writes honour ``apb_pstrb``. An access
to an address not listed completes with ``apb_pslverr`` high, reads returning zero.
Every access crosses to the clk domain through the bridge, so ``apb_pready`` stays low
for several pclk cycles. While either domain is in reset the bridge answers every access
with ``apb_pslverr``.

=======  ============  ====  ==============================================================
Offset   Name          Type  Fields
=======  ============  ====  ==============================================================
0x000    ID            RO    0x554C4246
0x004    CTRL          RW    0 ENABLE: scheduler issues data jobs. 1 MUTE: request 16
                             antennas. 2 FORM_EN: form weights when a slot's estimates
                             are complete. Reset 0.
0x008    STATUS        RO    0 MUTED. 7:4 sequencer state. 8 FORMING. 9 FORMED (a formed
                             slot waits for its switch). 10 active weight slot. 11 active
                             slot formed with the 16-antenna mask. 12 BIST_BUSY.
                             13 BIST_DONE. 14 BIST_FAIL (13, 14 and BIST_RESULT hold
                             from the end of a run until BIST starts again or rst_n).
                             15 ENGINES_IDLE. 16 EST_COMPLETE (a slot's estimates are
                             complete, until the weight former has read them or the
                             next estimate beat is taken).
0x00C    IRQ_STATUS    W1C   0 PGOOD_LOST. 1 PM_TIMEOUT. 2 FORMED. 3 SWITCHED. 4 BIST_DONE.
0x010    IRQ_ENABLE    RW    same bits as IRQ_STATUS. Reset 0.
0x014    CARRIER       RW    3:0 subbands minus one (reset 15). 12:8 PRBs in the last
                             subband, 3 to 18 (reset 3).
0x018    WEIGHT_SHIFT  RW    4:0 weight shift, defined in the weight formation chapter (reset 12).
0x01C    PM_PGOOD      RW    15:0 cycles that the synchronized pm_sw_pgood must stay high
                             before the tiles' clock starts (reset 256).
0x020    PM_TIMEOUT    RW    23:0 handshake timeout in clk cycles (reset 100000).
0x024    PM_OFF_WAIT   RW    23:0 cycles that the sequencer stays isolated after a reset
                             before it starts the power-up path (reset 10000).
0x028    BIST_CTRL     W     0 START.
0x02C    BIST_RESULT   RO    11:0 fail flag of each memory (0 to 3 estimate, 4 to 9 weight,
                             10 and 11 workspace).
0x040    MEM_ADDR      RW    7:0 word. 11:8 memory (0 to 3 estimate, 4 to 9 weight).
                             Reset 0.
0x044    MEM_CMD       W     0 READ: word into MEM_DATA. 1 WRITE: MEM_DATA into word.
0x050    MEM_DATA0     RW    bits 31:0 of the word (MEM_DATA1 to 3 at 0x054 to 0x05C).
                             Reset 0.
=======  ============  ====  ==============================================================

Reads of the write-only registers return zero, and writes to read-only registers are
ignored without an error. A MEM_CMD write of zero, or with a zero byte strobe, does
nothing. MEM_CMD with both bits set, or MEM_ADDR naming a memory above 9, completes with
``apb_pslverr``. A READ overwrites MEM_DATA0 to 3. When an interrupt event arrives in the
cycle of the write that clears its IRQ_STATUS bit, the event wins and the bit stays set.

The memory window works only while STATUS.ENGINES_IDLE is set: CTRL.ENABLE clear, no
formation running or due, the weight loader idle, no job left in the chain receiver's
queue, no estimate beat in the estimate accumulator's pipeline and BIST not running. A
formation is due while a slot's estimates are held with FORM_EN set, also while it waits
for the slot switch or for the slot it writes, so ENGINES_IDLE stays clear until it has run
or FORM_EN is cleared. ENGINES_IDLE is a register, so it counts a formation and an estimate
beat from the cycle in which they become due or are accepted, and an access that it grants
never meets a memory access of theirs. An access may therefore fall between the beats of a slot's estimates. A MEM_CMD write or a
BIST_CTRL.START at any other time completes with ``apb_pslverr`` and does nothing.
BIST_CTRL.START while ENGINES_IDLE is set starts March C- on all twelve memories, which
destroys their contents.

Power sequencer
---------------

The power sequencer runs on clk and owns everything that changes when tiles 0 to 3 lose
or regain VDD_SW: the clamps on their outputs, head mode of tile 4, the clock gate and
reset of tiles 0 to 3, and the handshake with the chip's power manager. The clamps come
in two groups. ``iso_chain`` clamps the partial sum that tile 3 passes to tile 4, and
``iso_io`` clamps the ``ant_tready`` and status outputs of tiles 0 to 3 and their scan
outputs. Every sequencer output comes from a register that is loaded in the same edge as
the state.

The sequencer sits at the east end of the top, up to 1000 um from tile 0, so its outputs
reach their loads through register stages placed along the way. The state table below
gives the values at the sequencer, and its loads see them the number of cycles later
given here.

=================================  ======  ==================================================
Output                             Cycles  Loads
=================================  ======  ==================================================
``iso_io``, clk_en, tiles' rst_n   3       ``ant_tready``, status and scan clamps of tiles 0
                                           to 3, their clock gate, their reset pins
``iso_chain``, ``head4``           2       chain clamps, head mode of tile 4, the token gate
                                           into tile 3
``pm_sw_off_req``                  3       port
flush                              2       reset stages of tiles 4 to 7 and of the flushed
                                           units of the top, output stage, slot control
=================================  ======  ==================================================

Isolation, clock stop, reset and the supply request therefore reach tiles 0 to 3 and the
power manager in the same cycles relative to one another as the sequencer sets them, and
the chain clamps and head mode one cycle ahead of them. Every unit that the flush resets
leaves reset in the same cycle, one cycle after the flush reaches its reset stage. The
scheduler, the weight loader and the slot control use the sequencer's other outputs
directly, which lead those at the tiles.

The handshake has four phases. A high ``pm_sw_off_req`` asks the power manager to remove
VDD_SW, and it answers by pulling ``pm_sw_pgood`` low. A low ``pm_sw_off_req`` asks for
the supply, and ``pm_sw_pgood`` rises once VDD_SW is good. ``pm_sw_pgood`` passes a
two-flop synchronizer, so the sequencer sees a change two to three clk cycles late. The
sequencer never raises ``pm_sw_off_req`` again before the power manager has answered the
last change.

Power-up
~~~~~~~~

After every rst_n the sequencer is isolated, and it runs the power-up path by itself. It
first stays in OFF_WAIT for PM_OFF_WAIT cycles, the power manager's longest response to an
off request, so that a request which the reset withdrew has run its course before the
supply is asked for again. POWER_UP then waits until the synchronized ``pm_sw_pgood`` has
been high for PM_PGOOD consecutive cycles, and CLOCK_START runs the clock of tiles 0 to 3
for 16 cycles with their reset asserted. In JOIN_WAIT the reset is released together with
``iso_io``, so the tiles can fill their FIFOs and report their samples, while tile 4 stays
in head mode and ``iso_chain`` stays on. ``join_wait`` tells the scheduler to issue the
joining job.

When ``join_go`` is high in cycle T, the sequencer enters RUN and ``head4`` and
``iso_chain`` are low at the sequencer from cycle T+1 and at tile 4 from cycle T+3. The
joining token reaches tile 4's bus register in cycle T+4, so tile 4 leaves head mode one
cycle before the token passes it. The token before it passed tile 4 in cycle T+4-J or
earlier, when tile 4 was still the head.

Mute and unmute
~~~~~~~~~~~~~~~

``mute_go`` is a one-cycle pulse from the slot switch. The sequencer keeps it as a
pending mute until it can act, and a cleared CTRL.MUTE (``unmute_req``) withdraws it,
except in RUN. A ``mute_go`` in RUN means that the scheduler has already stopped issuing
at the end of the symbol and waits for the drain, so it is taken even when ``unmute_req``
is high. A mute armed by the slot switch while tiles 0 to 3 are in the chain therefore
always completes, and if CTRL.MUTE was cleared meanwhile, MUTED starts the power-up path
in its first cycle.

In RUN a pending mute moves to DRAIN, where ``stop_issue`` is high until the top reports
``drained``. POWER_DOWN then isolates tiles 0 to 3, puts tile 4 in head mode, stops their
clock, asserts their reset and raises ``pm_sw_off_req``, all in the same cycle. The
sequencer reaches MUTED when the synchronized ``pm_sw_pgood`` falls. A mute that arrives
during the power-up path acts once JOIN_WAIT is reached, and goes straight to POWER_DOWN
because tiles 0 to 3 carry no job yet.

In MUTED, ``unmute_req`` drops ``pm_sw_off_req`` and starts the power-up path at
POWER_UP. An unmute that arrives in POWER_DOWN waits there until ``pm_sw_pgood`` has
fallen or the timeout expires. DRAIN finishes the mute even if ``unmute_req`` rises.

Faults
~~~~~~

A fall of the synchronized ``pm_sw_pgood`` in CLOCK_START, JOIN_WAIT, RUN or DRAIN was
not requested. The sequencer isolates at once, enters FAULT and raises IRQ_STATUS.PGOOD_LOST.
A second synchronizer of ``pm_sw_pgood`` beside the clamps sets ``iso_io`` by itself, so
``ant_tready`` and the scan outputs of tiles 0 to 3 are clamped on the second or third clk
edge after the fall. Head mode and the chain clamp follow the table above, five or six
edges after the fall.

A fall in RUN or DRAIN also starts a flush, because jobs may be passing through tiles 0
to 3. The flush output is high for 16 cycles from the first cycle in FAULT. It
resets tiles 4 to 7, the scheduler, the bus driver, the chain receiver, the weight loader
and the Gram feeder, empties the output FIFO and restarts a formation that is still in
its Gram phase. In ``scan_mode`` the flush and the second synchronizer's clamps are forced
off. The specification gives what each unit loses and the order in cycles
(tetepare-ulbf specification, section Loss of VDD_SW). At the ports the flush is seen as
follows.

* ``ant_tready`` of tiles 4 to 7 is low while the tiles are flushed. The tiles then drop
  beats until a start of symbol, and the block goes on with 16 antennas from that symbol.
* A layer that the layer stream offers when the flush reaches the output stage stays on
  the stream until it is taken. The layers of the cut symbol that have not reached the
  stream are dropped, the symbol ends without ``lyr_tlast``, and the first layer after the
  flush carries the restart bit ``lyr_tuser[3]``.
* The registers, the memories, the estimate stream and the APB are not affected. A
  formation that restarts keeps STATUS.FORMING set throughout.

If the four tiles turn out to have taken different starts of symbol, after a flush or
after rst_n, the scheduler asks for one more flush, the realignment, under the rule of the
specification's section Loss of VDD_SW. It acts like the first flush without an interrupt. In JOIN_WAIT it also sends the
sequencer back to CLOCK_START, so that tiles 0 to 3 are reset again.

POWER_UP and POWER_DOWN each last at most PM_TIMEOUT cycles. At the timeout the sequencer
enters FAULT and raises IRQ_STATUS.PM_TIMEOUT. A timeout starts no flush.

FAULT holds tiles 0 to 3 isolated, stopped and in reset with ``pm_sw_off_req`` high, and
the block goes on with 16 antennas meanwhile. FAULT moves to MUTED when it has lasted
PM_OFF_WAIT cycles, CTRL.MUTE is set and the synchronized ``pm_sw_pgood`` is low, so
that the power manager has finished the off request before the supply is asked for
again. Clearing CTRL.MUTE then starts the power-up path as from any mute. A mute or an
unmute pending at the fault is dropped. rst_n leaves FAULT as it leaves every state.

States
~~~~~~

The state code is read in STATUS[7:4]. STATUS.MUTED is high while the sequencer holds tile
4 in head mode.

====  ===========  =========  ======  =====  ======  ======  =======  ====  ====  =====
Code  State        iso_chain  iso_io  head4  clk_en  rst_n   off_req  stop  join  MUTED
====  ===========  =========  ======  =====  ======  ======  =======  ====  ====  =====
0     OFF_WAIT     1          1       1      0       0       0        0     0     1
1     POWER_UP     1          1       1      0       0       0        0     0     1
2     CLOCK_START  1          1       1      1       0       0        0     0     1
3     JOIN_WAIT    1          0       1      1       1       0        0     1     1
4     RUN          0          0       0      1       1       0        0     0     0
5     DRAIN        0          0       0      1       1       0        1     0     0
6     POWER_DOWN   1          1       1      0       0       1        0     0     1
7     MUTED        1          1       1      0       0       1        0     0     1
8     FAULT        1          1       1      0       0       1        0     0     1
====  ===========  =========  ======  =====  ======  ======  =======  ====  ====  =====

In the table clk_en is the clock gate enable of tiles 0 to 3, rst_n their reset, off_req
``pm_sw_off_req``, stop ``stop_issue`` and join ``join_wait``. Codes 9 to 15 are never
entered. The flush is not a state. It runs beside FAULT after a fall, and beside any state
for a realignment.

Transitions
~~~~~~~~~~~

In each state the conditions are tested in the order given, so a lost power-good wins
over everything else and ``join_go`` wins over a pending mute. "pgood" is the
synchronized ``pm_sw_pgood``, "realign" is the scheduler's request for a realignment
flush, and "rejoin" its request to reset tiles 0 to 3 again without a flush.

===========  ===========  ===================================================  ===========
From         To           Condition                                            Event
===========  ===========  ===================================================  ===========
any          OFF_WAIT     rst_n
OFF_WAIT     POWER_UP     PM_OFF_WAIT cycles in the state
POWER_UP     CLOCK_START  pgood high for PM_PGOOD consecutive cycles
POWER_UP     FAULT        PM_TIMEOUT cycles in the state                       PM_TIMEOUT
CLOCK_START  FAULT        pgood low                                            PGOOD_LOST
CLOCK_START  JOIN_WAIT    16 cycles in the state
JOIN_WAIT    FAULT        pgood low                                            PGOOD_LOST
JOIN_WAIT    CLOCK_START  realign or rejoin
JOIN_WAIT    RUN          ``join_go``
JOIN_WAIT    POWER_DOWN   pending mute
RUN          FAULT        pgood low                                            PGOOD_LOST,
                                                                               flush
RUN          DRAIN        pending mute
DRAIN        FAULT        pgood low                                            PGOOD_LOST,
                                                                               flush
DRAIN        POWER_DOWN   ``drained``
POWER_DOWN   MUTED        pgood low
POWER_DOWN   FAULT        PM_TIMEOUT cycles in the state                       PM_TIMEOUT
MUTED        POWER_UP     ``unmute_req``
FAULT        MUTED        PM_OFF_WAIT cycles in the state, CTRL.MUTE set,
                          pgood low
===========  ===========  ===================================================  ===========

The counts start in the first cycle of a state, and a count of 0 acts as 1. With the
reset values the block powers up in 10,000 + 256 + 16 cycles after rst_n plus the
synchronizer delay and the three stages to the tiles, if ``pm_sw_pgood`` is already high,
and then waits for the joining job. A register write takes effect within two cycles, also
in a wait that is running.

Resets
------

Each clock domain has its own active-low reset pin, asserted asynchronously and released
through a two-flop reset synchronizer. The pclk domain leaves reset on the second or
third pclk edge after presetn rises. In the clk domain every unit takes the reset through
a register of its own placed beside it, so the clk domain leaves reset one edge later, on
the third or fourth clk edge after rst_n rises. Every flop behind the synchronizers has a
synchronous reset. In scan_mode the synchronizers and the unit registers pass the pins
straight through.

Every stream port is gated by a synchronizer placed beside it, which closes the port as
rst_n falls, and by the register of the unit behind it, which keeps it closed until the
unit has left reset. Tiles 4 to 7, the estimate accumulator and the output stage take
their reset from these synchronizers, and the other units from the core synchronizer. In
simulation they all release on the same edge. In silicon, when rst_n rises close to a clk
edge, a unit behind a port may leave reset one cycle before or after the others, which is
harmless because none of them takes or sends anything before its stream delivers data.
The ports of tiles 0 to 3 are also held by ``iso_io`` from the fifth clk edge of the reset
until the tiles have powered up again.

=======  =========================================================================
Reset    Minimum low time
=======  =========================================================================
rst_n    16 cycles of the slower of clk and pclk (160 ns in func and mute)
presetn  16 cycles of the slower of clk and pclk (160 ns in func and mute)
=======  =========================================================================

Both lengths come from the APB bridge, because every other flop needs at most five edges
of its own clock (the register stages of the sequencer's outputs, which have no reset
except those of ``pm_sw_off_req``).
The bridge holds a request until the clk side acknowledges it, and each side sees the
other only through a two-flop synchronizer (up to three cycles of its own clock).

For rst_n, the pclk side needs up to three pclk cycles to see the reset and one more to
withdraw a pending request. The withdrawn request must then pass the clk side's
synchronizer, up to three clk cycles, before the clk domain leaves reset, or the clk side
would take the old request again. That is at most 4 pclk and 3 clk cycles less the 3 clk
cycles of the release, about 40 ns in func and in shift.

For presetn, the pclk side withdraws its request at the first pclk edge of the reset,
but the clk side may still take it up to three clk cycles later and then needs up to
seven more to answer. The pclk side must not send the next request before that answer
is visible to it, up to three pclk cycles later, and it can send one two pclk cycles after
presetn rises. With both clocks at 10 ns this asks for 11 cycles of reset. We specify
16 cycles of the slower clock for both resets to leave margin.

Tiles 0 to 3 are not reset by rst_n directly. rst_n puts the sequencer in OFF_WAIT with
their clock stopped and their reset asserted, and their flops are cleared in CLOCK_START
before the reset is released.

A flush (section Faults) is a reset of part of the clk domain from inside, through the
reset stages of the units that it clears. It lasts 16 cycles, as the reset of tiles 0 to 3
in CLOCK_START does, which covers the deepest pipeline that it clears (a tile's own).
Its port rules are these. The antenna ports of tiles 4 to 7 are closed while the
tiles are flushed. The layer stream's register is not flushed, so a transfer that it has
offered completes. The estimate stream and the APB are not affected.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =================================================================================
Reset     Effect
========  =================================================================================
rst_n     The clk domain returns to its reset state. The registers take their reset
          values, so CTRL.ENABLE is cleared and no job is issued. The sequencer enters
          OFF_WAIT with tiles 0 to 3 isolated and ``pm_sw_off_req`` low. BIST stops and
          its results are cleared. The stream ports hold tready low. The pclk side
          answers every access with ``apb_pslverr``. The first layer after the reset
          carries the restart bit.
presetn   The APB slave and its side of the bridge are reset. The registers live in the
          clk domain and keep their values. ``apb_pready`` and ``apb_pslverr`` are high
          and ``apb_prdata`` zero from the fall of presetn until the second pclk edge
          after it rises, so every access completes at once with an error.
========  =================================================================================

An access that meets rst_n completes with ``apb_pslverr`` and ``apb_prdata`` zero,
unless the clk side had answered it at least three pclk cycles before the reset reached
the pclk side, in which case it completes normally. A read therefore never returns a
value that the reset has changed. A write that meets either reset is performed completely
or not at all, and a write that meets rst_n is then overwritten by the reset values.

After rst_n rises, an access completes with ``apb_pslverr`` until the pclk side has seen
the release, at most 3 clk and 3 pclk cycles later. An access whose setup phase starts in
that window completes either normally or with ``apb_pslverr``. After presetn rises, an
access in the first two pclk cycles completes with ``apb_pslverr``, and later ones
normally.
