tetepare-ulbf specification
===========================

tetepare-ulbf is the uplink zero-forcing combiner of a 32-antenna radio unit. It takes
frequency-domain samples of 32 antennas, forms eight layers per subcarrier with weights
that it computes itself from channel estimates, and sends the layers to the fronthaul
packetizer. It is built as eight identical hardened tiles of four antennas each, chained
along a strip, and a top region at the east end that holds the memories, the weight
engine, the registers and the power sequencer. Tiles 0 to 3 sit on a switchable supply
(VDD_SW), so the unit can mute to 16 antennas at low traffic.

The design is implemented in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).
The hierarchy has two levels, ``ulbf_tile`` (hardened once and placed eight times as
``u_tile0`` to ``u_tile7``) and the top ``ulbf``. The sizing parameter ``LANES`` is the
number of complex multipliers per tile. It is 4 in this design and the RTL also builds
with 5 and 6. Cycle figures in this document are for ``LANES = 4`` unless a line says
otherwise.

The first estimate was 26,000 cells a tile and 17,000 of the top's own, about 225,000
in all. The first synthesis at ``LANES = 4``, the smallest that the plan accepts, gave
42,600 cells a tile and 103,000 of the top's own, about 460,000 in all, so ``LANES``
stays at 4 and these corrected figures are the planned sizes. Most of the top is the
weight formation (two 32 by 18 complex multipliers), the estimate accumulator (eight
scalings in parallel) and the output FIFO in flops, and the ASAP7 mapping without ABC
that the clock needs adds to every count. Neither the function nor the count is padded
or cut to meet the first estimate.

Ports and registers are specified in the interface document (tetepare-ulbf interface).
The weight formation arithmetic has its own chapter (tetepare-ulbf weight formation).
How the design is verified is described in tetepare-ulbf verification, and what a chip
integrator must provide in tetepare-ulbf integration notes.

Data flow
---------

A data subcarrier moves through the block like this.

#. Each tile receives its four antennas on its own 64-bit AXI4-Stream, two beats a
   subcarrier, into an input FIFO of 8 subcarriers. When the second beat of a subcarrier
   is stored, the tile sends a sample event east on the status vector.
#. The scheduler in the top counts, for each tile, the subcarriers that are waiting.
   When every active tile holds one, the subcarrier's weights sit in a tile weight set
   and the output FIFO has room for eight layers, it issues a data job as a token on the
   westward bus.
#. The token travels west one tile a cycle. The head tile (tile 0, or tile 4 while
   muted) takes it from the bus and starts the job. Every other tile starts when the
   token arrives from its western neighbour on the chain.
#. In each of its ``J = ceil(32/LANES)`` job cycles a tile multiplies ``LANES``
   weight and sample pairs, sums the products that belong to one layer, and adds the
   result to the partial sum arriving from the west. With ``LANES = 4`` this is one layer
   a cycle.
#. The partial sums leave tile 7 into the chain receiver, which passes data layers to
   the output stage. The output stage rounds each layer to 16-bit I and Q and sends it on
   the 32-bit layer stream.

At eight cycles a subcarrier the block delivers 125 million subcarriers a second. A
100 MHz carrier needs 273 PRBs of 12 subcarriers in 28 symbols a millisecond, which is
91.7 million subcarriers a second, so the chain is idle for about 27% of the cycles at
the nominal rate.

Fixed-point formats
-------------------

All values are two's complement. A complex value has its real part (I) in the low half
of its field and its imaginary part (Q) in the high half.

=====================  ==========  ==============================================
Quantity               Bits        Notes
=====================  ==========  ==============================================
antenna sample x       16 I, 16 Q  from the antenna stream
channel estimate h     16 I, 16 Q  estimate stream and estimate memory
tile weight w          12 I, 12 Q  tile weight sets, weight memory after formation
product w x            29 I, 29 Q  exact, ``wr*xr - wi*xi`` and ``wr*xi + wi*xr``
tile part sum          24 I, 24 Q  sum of a tile's products of one layer in one job
                                   cycle, arithmetic shift right by 7 (floor)
partial sum            24 I, 24 Q  saturating add of the tile part sums along the chain
layer output y         16 I, 16 Q  ``(s + 128) >>> 8`` of the partial sum, saturated
=====================  ==========  ==============================================

The sum of four products needs 31 bits, so after the shift by 7 a tile part sum always
fits in 24 bits and only the chain adds saturate. Where ``LANES`` is 5 or 6 a layer can
be split over two job cycles. Each part is then shifted and added along the chain on its
own, and the chain receiver adds the two parts of a layer with saturation to 24 bits before
rounding. A Gram entry split the same way is merged the same way before it is stored. The
results therefore depend on ``LANES``, and the reference model takes it as
a parameter.

Saturation of a value to ``n`` bits clamps it to ``[-2^(n-1), 2^(n-1) - 1]`` in each of
I and Q separately.

The tile
--------

Job order
~~~~~~~~~

Products are taken in layer-major order: product ``k`` (0 to 31) is layer ``k / 4`` and
antenna ``k % 4`` of the tile. Lane ``j`` in job cycle ``c`` takes product
``LANES*c + j``, and lanes whose product number is 32 or more are idle. In each job cycle
a tile produces at most two part sums, one for each layer that its lanes touch. Slot 0 of
the chain carries the part of the lowest layer of that cycle and slot 1 the other part,
each tagged with its layer. With ``LANES = 4`` slot 1 is never valid.

Pipeline
~~~~~~~~

A tile registers the westward bus once (bus hop of one cycle). A token arrives at a tile
at cycle ``T``: from the bus register if the tile is in head mode, else on ``chain_in``.
In cycle ``T`` the tile pops one subcarrier from its input FIFO (or one entry of its Gram
sample FIFO) into a sample register, so the FIFO entry is free from ``T + 1``. The tile
drives the token on ``chain_out`` at ``T + 2``.

Job cycle ``c`` of that job has its partial sum on ``chain_in`` at ``T + P + c`` and on
``chain_out`` at ``T + P + c + 2``, where the lane pipeline depth ``P`` is 5 in every
tile. The stages are these.

=========================  ==================================================
Cycle                      Stage
=========================  ==================================================
``T``                      token, sample register loaded
``T + 1 + c``              job cycle ``c``, weight and sample selected
``T + 2 + c``              operand registers
``T + 3 + c``              eight 12 by 8 bit byte products a lane
``T + 4 + c``              complex products and their layer tags
``T + 5 + c``              part sum register (shifted by 7), west partial sum
                           on ``chain_in``
``T + 6 + c``              25-bit sum of the part sum and the west partial sum
``T + 7 + c``              saturated partial sum on ``chain_out``
=========================  ==================================================

The partial sum therefore takes exactly two cycles from the tile's input port to its
output port (the limit is three). The input partial sum goes through the 24-bit add
straight into a register, and the saturation sits in the second stage, so the path from
tile 3 into tile 4 holds only the clamp, the channel wire and the add.

A tile in head mode treats its partial-sum input as zero. The layer tags and valids that
a tile drives come from its own job, never from its input. A token may arrive only in the
last cycle of the previous job or later, which the scheduler's spacing of ``J`` cycles
guarantees.

Input FIFO
~~~~~~~~~~

The input FIFO holds 8 subcarriers (16 beats) with their marks. ``ant_tready`` comes
from a register and is high while the FIFO has room for a whole subcarrier and the tile
is out of reset. After reset a tile accepts and drops beats until a beat with
``tuser[0]`` (start of symbol), which it stores as the first beat of a subcarrier. Beats
then alternate between first and second beats of a subcarrier, and every start-of-symbol
beat starts a subcarrier again.

The depth comes from the credit loop of each tile, which runs from the pop of an entry
to the pop of the subcarrier that refills it. Counting from the pop in cycle ``P0`` in
tile ``t`` with all eight tiles active, the loop is the following.

=====================================================  ===========================
Step                                                   Cycle
=====================================================  ===========================
pop, entry free                                        ``P0``
``ant_tready`` high                                    ``P0 + 1``
first and second beat of the next subcarrier accepted  ``P0 + 1``, ``P0 + 2``
event in the status register of tile ``t``             ``P0 + 3``
event in the scheduler's input register                ``P0 + 11 - t``
scheduler's count updated, job decided                 ``P0 + 12 - t``
token in the scheduler's register                      ``P0 + 13 - t``
pop in tile ``t`` (``8 + 2t`` cycles after the token)  ``P0 + 21 + t``
=====================================================  ===========================

The loop is 21 cycles in tile 0 and 28 in tile 7 (16 in tile 7 while muted). At one job
every 8 cycles the scheduler pops ``ceil(28/8) = 4`` subcarriers in that time, so four
entries keep the chain busy when every source answers ``ant_tready`` at once. We use 8,
which leaves 32 cycles for skew between the antenna streams and for a source that is slow
to answer, and gives binary pointers.

Weights
~~~~~~~

Each tile holds three weight sets, each 8 layers by 4 antennas of 12-bit I and Q (768
bits a set). Sets 0 and 1 serve data jobs in turn, and set 2 serves Gram jobs. Every job
and every weight write names its set. The registers of each set and layer sit behind
their own clock gate, enabled by a write to that set and layer. A tile reset opens every
gate and writes zero into every set in one cycle. A weight write in a tile's bus register
in cycle ``W`` is visible to a job cycle that selects its weights in cycle ``W + 1``.

Gram samples
~~~~~~~~~~~~

A Gram job uses samples sent on the bus instead of antenna samples. Each tile has a Gram
sample FIFO of 4 entries of 128 bits (4 complex 16-bit samples). A bus word of kind Gram
sample addressed to the tile is pushed into it, and each Gram job pops one entry in its
token cycle.

Head mode
~~~~~~~~~

``head_mode`` is a tile input. Tile 0 has it tied high. Tile 4 gets it from the power
sequencer, high while tiles 0 to 3 are off or isolated.

Status vector
~~~~~~~~~~~~~

Each tile drives a 4-bit event when the second beat of a subcarrier enters its FIFO:
bit 0 valid, bit 1 start of symbol, bit 2 last symbol of the slot, bit 3 end of symbol
(the marks of that subcarrier). The status vector is 32 bits.
``status_out = {status_in[27:0], event}`` from a register, so at the top bits
``[4k+3:4k]`` hold the events of tile ``7 - k``.

Westward bus
------------

The bus runs from the top into tile 7 and on to tile 0, registered once in each tile.
A word carries one addressed item and, beside it, an optional job token.

===========  =======  ===================================================================
Field        Bits     Meaning
===========  =======  ===================================================================
data         127:0    payload
index        130:128  layer of a weight write
set          132:131  weight set of a weight write
kind         134:133  0 weight write, 1 Gram sample, 2 and 3 reserved (ignored)
hop          137:135  tiles still to pass, decremented in each tile
valid        138      item present
tok_valid    139      job token present
tok_gram     140      0 data job, 1 Gram job
tok_set      142:141  weight set that the job uses
===========  =======  ===================================================================

The bus is 143 bits wide. The top addresses tile ``t`` with ``hop = 7 - t``. A tile takes
an item whose hop is 0 and clears its valid on ``bus_out``, and otherwise passes it on
with the hop decremented. Tokens pass every tile unchanged. Only a head tile acts on a
bus token.

A weight write carries the four weights of one layer for one tile:
``data[24a+11:24a]`` is I and ``data[24a+23:24a+12]`` is Q of antenna ``a``, and
``data[127:96]`` is zero. A Gram sample carries four 16-bit complex samples in the
antenna stream's layout, antenna ``a`` at ``data[32a+31:32a]``.

The bus into tile 3 passes through the channel between tiles 3 and 4, where the top gates
its ``tok_valid`` with the inverse of tile 4's head mode. Tokens that tile 4 takes while
it is the head therefore never reach tiles 0 to 3.

Items and tokens move west at the same speed. Anything that the top puts on the bus
before a token therefore reaches every tile before that token does, which is what lets a
job follow its weights and its Gram samples without a handshake.

Eastward chain
--------------

===========  =============  ============================================================
Field        Bits           Meaning
===========  =============  ============================================================
tok_valid    0              job token
tok_gram     1              Gram job
tok_set      3:2            weight set
s0_valid     4              slot 0 carries a partial sum
s0_layer     7:5            its layer
s0_i, s0_q   31:8, 55:32    partial sum
s1_valid     56             slot 1 carries a partial sum
s1_layer     59:57          its layer
s1_i, s1_q   83:60, 107:84  partial sum
===========  =============  ============================================================

The chain is 108 bits wide. Jobs leave tile 7 in the order in which they were issued.

Job timing
----------

Cycles are counted from the cycle in which the token stands in the scheduler's register
(cycle 0). The scheduler decides in cycle -1, and its token register drives the bus into
tile 7 directly. The token is in the bus register of tile ``t`` in cycle ``8 - t``. With
all tiles active the head is tile 0, which starts at ``T0 = 8``, and tile ``t`` starts at
``8 + 2t``. While muted the head is tile 4, which starts at 4, and tile ``t`` starts at
``4 + 2(t - 4)``.

The worked timeline of one data job with all tiles active is below. Layer ``c`` follows
layer 0 by ``c`` cycles at every step.

======  ===========================================================================
Cycle   Event
======  ===========================================================================
-1      scheduler decides, takes eight output credits and the tiles' counts
0       token in the scheduler's register and on the bus into tile 7, job entered
        in the chain receiver's queue
1       token in the bus register of tile 7
8       token in the bus register of tile 0, tile 0 pops its subcarrier
12      products of layer 0 in tile 0
15      layer 0 leaves tile 0 on ``chain_out``
22      tile 7 receives the token on ``chain_in`` and pops its subcarrier
29      layer 0 leaves tile 7
30      chain receiver register
31      layer merge register
32      rounding and saturation register, written into the output FIFO
33      layer 0 in the output FIFO
34      layer 0 in the head register of its FIFO bank
35      layer 0 on ``lyr_tdata`` with ``lyr_tvalid`` at the earliest
38      chain receiver reports the job done (last job cycle seen)
39      the scheduler's count of jobs using the job's weight set is lower
======  ===========================================================================

The latency from the token register to the first layer in the output FIFO is therefore
33 cycles with all tiles active and 21 cycles while muted, and ``lyr_tvalid`` follows two
cycles later. Layer 7 of the job is on the layer stream at cycle 42 at the earliest.

The top
-------

Scheduler
~~~~~~~~~

The scheduler keeps one sample count per tile (events seen minus data jobs issued) and
a copy of the marks of each waiting subcarrier. It registers the status vector before
use. A data job is issued when all of the following hold.

* CTRL.ENABLE is set and the power sequencer does not ask to stop.
* At least ``J`` cycles have passed since the last job.
* The output credits allow eight layers.
* A tile weight set holds the weights of the subcarrier's slot and subband.
* Every active tile holds a subcarrier. Active tiles are tiles 4 to 7 while muted and all
  eight otherwise, with the join rule below deciding while tiles 0 to 3 wait to join.

Data jobs take priority over Gram jobs. A Gram job is issued in a cycle with no data
job, at most once every 8 cycles, when the Gram feeder has prepared its column. Gram jobs
do not need CTRL.ENABLE.

The scheduler counts subcarriers from each start of symbol. Subcarrier ``n`` of a symbol
belongs to subband ``n / 216``. The subband count and the PRBs of the last subband come
from the CARRIER register (16 and 3 for a 100 MHz carrier). CARRIER is read while the
block runs, so it must only be written while CTRL.ENABLE and CTRL.FORM_EN are clear and
no estimate beat is being taken.

A reset of tiles 0 to 3 clears their sample counts and marks.

Credit loops and FIFO depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three FIFOs are sized from the loops that refill them. The input FIFO is derived with the
tile above.

The output FIFO holds 64 layers, and a stream register behind it holds one more. The
scheduler holds one output credit per FIFO entry, takes eight for each data job in its
decision cycle, and gets one back two cycles after each layer leaves on the layer
stream. With ``lyr_tready`` high, layer ``c`` of a job leaves at cycle ``35 + c``, so its
credit is usable again at ``37 + c``, 38 to 45 cycles after it was taken. At one job every
8 cycles a decision finds 37 credits still out and needs 8 more, so the loop needs 45
credits. The 64 entries leave 19 layers, which absorb 19 cycles of ``lyr_tready`` low
without slowing the scheduler. With 6 lanes a job takes 6 cycles and the same loop keeps
about 60 credits out (an estimate), which 64 still covers.

The Gram sample FIFO holds 4 entries. A tile holds a Gram sample from the cycle the
sample passes its bus register until the column's token reaches the tile. The Gram feeder
sends a column's samples only while fewer than four columns are in flight, where a
column is in flight from its token's issue until its job leaves tile 7, about 39 cycles.
No tile can therefore hold more than four samples. The feeder needs about 20 cycles for a
column (eight sample words, its read pipeline and the request), so two or three columns
are normally in flight and the fourth entry keeps the limit from slowing the Gram jobs.
The feeder asks for the token two cycles after the column's last sample word has left
its pipeline, so every sample is ahead of its token on the bus.

Weight loader and set release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader works one subband ahead. Each data set carries a tag of slot and subband.
When the first data job of subband ``n`` has been issued, the loader claims the other data
set for subband ``n + 1`` (or subband 0 of the next symbol, after the last subband) and
copies it from the weight memory, 64 bus words (16 rows, each giving one layer to four
tiles). The first job of the next subband names that set, so the swap costs no cycle. A
subband that no set holds is loaded at once. Both tags are cleared while CTRL.ENABLE is
clear.

A load always reads the slot that the new tag names. That is the slot of the symbol the
subband belongs to: the active slot for subband 0 of a new symbol, and for every other
subband the slot that was active at the symbol's first job. The two differ only in the
marked symbol, once the switch has been decided in its last subband. For example, if
CTRL.ENABLE is cleared and set again there, both tags are cleared, and the loader loads
the last subband again from the old slot and then subband 0 of the next symbol from the
new one.

A weight write to a set waits until every issued job that names the set has left tile 7,
because the write moves west and would otherwise reach a tile before a job that still
reads the set. The chain receiver counts, for each set, the jobs that have left tile 7.
This rule holds for the Gram set too.

For example, subband 4 runs on set 0 and subband 5 has been loaded into set 1. The first
job of subband 5 is decided in cycle ``D``, and the loader claims set 0 for subband 6 two
cycles later. The last job of subband 4 was decided at ``D - 8`` and leaves tile 7 at
``D + 31``, so the count of set 0 reaches zero at ``D + 32`` and the first row is read at
``D + 33``. Each row takes one read, one capture and four bus words, six cycles, so the
last word is sent at ``D + 128`` and set 0 holds subband 6 from ``D + 129``.

At full rate an 18-PRB subband lasts ``216 x 8 = 1,728`` cycles, which leaves about
1,600 cycles of margin. The short last subband of 3 PRBs lasts ``36 x 8 = 288`` cycles,
during which subband 0 of the next symbol must be loaded. That leaves 159 cycles, or 154
when the slot switch is decided first (five cycles). A last subband must hold at least
3 PRBs for this reason.

When CTRL.ENABLE is set, no set holds anything, so the loader loads subband 0 of the
active slot into set 0 at once, about 100 cycles, and the first data job waits for it.
The antenna streams meanwhile fill the input FIFOs and are then held by ``ant_tready``.

After rst_n slot 0 is active and the first formation writes slot 1. The weight memory is
not cleared by a reset, so the layers of the first slot are only meaningful if slot 0
was written through the memory window before CTRL.ENABLE.

Chain receiver and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain receiver keeps the issued jobs in order in a queue of 16 and counts the job
cycles of the job at its head. It merges the two parts of a split layer or Gram entry
(``LANES`` above 4), and sends data layers to the output stage and Gram entries to the
Gram store. The output stage rounds and saturates to 16 bits, and writes the layer into
the output FIFO of 64 layers.
The layer stream carries the layers of a subcarrier in order, layer index on
``lyr_tuser``, with ``lyr_tlast`` on layer 7 of the last subcarrier of a symbol.

A single 64:1 read mux of 36 bits does not fit in a cycle at SS, so the FIFO is read in
four banks of 16 entries, entry ``e`` in bank ``e % 4``. Every cycle each bank copies its
oldest unread entry into a head register through a 16:1 mux, and the stream register
takes one of the four heads. Layers are read in order, so a bank is read at most once in
four cycles and its head has reloaded by then. A head shows a new entry one cycle after
the entry is written, so the read side counts entries one cycle late. The heads hold
copies only, and an entry stays in the FIFO until the stream register takes it, so the
credits still count FIFO entries.

The control of the storage is kept in registers so that no control net fans out over
the 2,304 storage flops in the cycle it is used. Each bank holds its read row as a
one-hot register in two copies, each selecting half of the head's 36 bits, and a pop of
the bank rotates both. Each entry has its own write-enable register, decoded one cycle
ahead from the pointer that the write will use. Both are updated in step with the
pointers, so every write, head load and pop happens in the same cycle as with decoded
pointers, and the latencies above hold.

Estimates
~~~~~~~~~

The estimate stream delivers, for each PRB, 64 beats: layer 0 to 7, and within a layer
antenna groups 0 to 7, each beat four complex estimates of antennas ``4g`` to ``4g + 3``.
``est_tuser[3:0]`` is the subband of the PRB and ``est_tuser[4]`` marks the beats of the
first PRB of a subband. ``est_tlast`` marks the last beat of a slot's estimates. A
100 MHz carrier therefore takes ``273 x 64 = 17,472`` beats a slot, 17.5 us at one beat a
cycle.

The position of a beat within its PRB comes from a 6-bit count of accepted beats
(layer in bits 5:3, group in bits 2:0). Only rst_n and an accepted ``est_tlast`` beat
clear it. A source must therefore send whole PRBs. A lost or extra beat shifts every
later beat of the slot, and the next ``est_tlast`` realigns the count.

Each estimate is multiplied by the reciprocal of its subband's PRB count,
``e * R >>> 16`` after adding ``2^15``, with ``R = round(2^16 / n)`` for ``n`` PRBs (3641
for 18, 21845 for 3). Beats of a subband's first PRB are written, and the others added
with saturation to 16 bits, so the estimate memory holds the subband's mean.

The estimate word of subband ``s``, layer ``l`` and group ``g`` lies in estimate memory
``g % 4`` at address ``{s, l, g / 4}``. Consecutive beats therefore go to different
memories, and each memory sees a read, then three cycles later the write, then the next
beat's read. The accumulator takes one beat a cycle. Its last write is done six cycles
after the ``est_tlast`` beat was accepted, when the slot's estimates are complete.

``est_tready`` comes from a register and is low in these cases.

* While rst_n is asserted and in the first cycle after it.
* In the cycle after an ``est_tlast`` beat was accepted, and until that slot's estimates
  are complete.
* From then on while the estimates are held for a formation, that is, when CTRL.FORM_EN
  was set as they completed, until the weight former has read the last subband's
  estimates, or until CTRL.FORM_EN is cleared while no formation runs.
* In the cycle of a memory window access to an estimate memory, and while BIST runs.

A formation starts only for estimates that complete while CTRL.FORM_EN is set. Setting
FORM_EN later does not form weights from estimates that are already complete.

Weight memory
~~~~~~~~~~~~~

The weight memory has two slots of three 256x128 memories read side by side, a 384-bit
row. Slot 0 is memories 0 to 2 and slot 1 memories 3 to 5, the first of each holding row
bits 127:0. A slot holds 16 subbands of 16 rows: subband ``s`` row ``r`` is at address
``{s, r}``. Weight ``k = 32 l + a`` (layer ``l``, antenna ``a``) lies in row ``k / 16`` at
bits ``24 (k % 16) + 23 : 24 (k % 16)``, I in the low 12 bits. While a slot is being
formed, rows 0 to 7 of each subband hold its Gram matrix, column ``j`` in row ``j``, entry
``i`` at bits ``48 i + 47 : 48 i`` (24-bit I low).

Weight formation
~~~~~~~~~~~~~~~~

A formation starts when a slot's estimates are complete with CTRL.FORM_EN set, the
forming slot is free (the previous formation has switched in) and no formation runs. It
latches the 16-antenna mask when CTRL.MUTE is set or tile 4 is in head mode. It then
runs:

#. Gram jobs, one a subband. The Gram feeder waits until no job uses the Gram set and
   loads ``conj(h)`` rounded to 12 bits into the Gram set of every tile (zero for masked
   tiles). The conjugate is taken first, so the weight is ``sat((hI + 8) >>> 4, 12)`` in
   I and ``sat((8 - hQ) >>> 4, 12)`` in Q. It then sends eight Gram columns. Column ``j``
   gives each tile its four estimates of layer ``j`` as Gram samples, and the chain
   returns ``G[i][j]`` for ``i = 0..7``. The chain receiver stores column ``j`` in row
   ``j`` of the subband in the forming slot. While tile 4 is the head, only tiles 4 to 7
   get Gram samples.
#. When every Gram row is stored, up to a slot after the start, WEIGHT_SHIFT is latched
   and the Givens engine starts. For each subband it loads ``G`` into one of two
   workspaces, reduces ``[G | I]`` to ``[R | Q^H]``, and back-substitution gives ``G^-1``.
#. The weight former computes ``W = G^-1 H^H`` one complex multiply-accumulate a cycle,
   reading ``H`` again from the estimate memory, and writes the subband's 16 rows of
   weights over its Gram rows. Masked tiles get zero weights.

The arithmetic of steps 2 and 3 is given in the weight formation chapter. When the former
has read the last subband's estimates, the estimate memory is free for the next slot.

Slot switch
~~~~~~~~~~~

``ant_tuser[1]`` marks the last data symbol of a slot. When the loader fetches subband 0
for a symbol that follows such a symbol, the block decides the switch once: if a formation
has completed, the formed slot becomes active for the whole next slot, else the old one
stays active. The decision comes while the last subband of the marked symbol runs, and it
holds for every subband of the next slot and for a mute that it arms. Only the first job
of a marked symbol marks the slot end for the slot control; the symbol's later jobs,
including those after the decision, leave it alone, so the unmarked symbol that follows
never decides again. A pause of CTRL.ENABLE inside the marked symbol keeps the mark, and a
flush keeps it too (section Loss of VDD_SW). Gram jobs of the next formation are held
until the finished slot has been switched in, so they never overwrite finished weights.

The next formation writes the old slot, which the rest of the marked symbol still reads
after the decision (section Weight loader and set release). It therefore starts only
once the scheduler has left the marked symbol and no load from the old slot is running.
This delays it by at most the length of the last subband (288 cycles for 3 PRBs at full
rate). A pause of CTRL.ENABLE inside the marked symbol delays it until the symbol has been
combined.

Formation timeline
~~~~~~~~~~~~~~~~~~

The figures below are derived from the RTL's pacing and the formation chapter's schedule.
None of them has been measured yet.

=====================================  ==================  ================================
Step                                   Cycles              Basis
=====================================  ==================  ================================
estimate stream, 273 PRBs              17,472              one beat a cycle
last write, estimates complete         6                   accumulator pipeline
formation start                        2                   slot control registers
Gram jobs, 16 subbands                 about 4,500         about 280 a subband (64 weight
                                                           words and eight columns) while
                                                           the chain has idle cycles
Givens engine and weight former        about 44,000        weight formation chapter,
                                                           section Schedule
wait for the switch decision           up to 500,000       one slot
load of subband 0 from the new slot    about 130           loader
=====================================  ==================  ================================

Gram jobs take the chain's idle cycles, which are about 27% at the nominal rate, but only
a sounding symbol (35,700 cycles with no data) guarantees them. In the best case, weights
are therefore formed about 49,000 cycles after ``est_tlast`` and come into use at the next
slot boundary. In the worst case the Gram jobs wait a whole slot for a sounding symbol and
the finished slot waits almost a whole slot for its boundary, about 1.05 million cycles
(2.1 slots) from ``est_tlast`` to weights in use. ``est_tready`` stays low from
``est_tlast`` until the former has read the last subband, about 49,000 cycles in the best
case and a slot more in the worst.

Mute and unmute
---------------

The power sequencer's states, outputs and handshake are given in the power sequencer
section of the interface document. This section gives the rules that decide when they act
on the data path.

A mute is requested by setting CTRL.MUTE. It acts in these steps.

#. The next formation that starts latches the 16-antenna mask.
#. When the slot switch brings in a slot formed with that mask while CTRL.MUTE is still
   set, the mute is armed. STATUS bit 11 shows the mask of the active slot.
#. If tiles 0 to 3 are in the chain, the scheduler issues no job after the job that ends
   the symbol in progress (the last symbol of the old slot). The sequencer drains until
   no token is pending, no job is in flight and the output stage is empty, then isolates
   tiles 0 to 3, puts tile 4 in head mode, stops their clock, asserts their reset and
   requests the supply off. The drain holds issue for about 40 cycles plus the time the
   consumer takes to empty the output FIFO, so the input FIFOs fill and ``ant_tready``
   falls for that time.
#. If tiles 0 to 3 are not in the chain (they are still powering up or waiting to join),
   the mute acts at once without a drain.

An unmute is requested by clearing CTRL.MUTE. Before the switch it keeps the mute from
being armed, although the formed slot keeps its 16-antenna mask. In MUTED it starts the
power-up path at once, and in POWER_DOWN it waits until ``pm_sw_pgood`` has fallen or the
timeout has expired. A drain that has begun completes the mute first.

Once the switch has armed the mute while tiles 0 to 3 are in the chain, the mute always
completes. The scheduler stops issuing at the end of the symbol and only the drain lets
it go on, so the sequencer never withdraws a mute that reaches it in RUN. If CTRL.MUTE
was cleared after the switch, the sequencer drains, powers tiles 0 to 3 down and starts
the power-up path as soon as it reaches MUTED.

Tiles 0 to 3 then come back through the power-up path. Their reset is released together
with ``iso_io``, so they drop beats until a start of symbol, fill their FIFOs and report
their samples, while tile 4 stays the head and ``iso_chain`` stays on. The joining job
gives them the active slot's weights (section Join rule), and every formation that starts
before they join latches the 16-antenna mask, so the block combines 16 antennas until a
slot formed with the 32-antenna mask switches in.

Join rule
~~~~~~~~~

While tiles 0 to 3 wait to join, tiles 4 to 7 go on alone. Which start of symbol the join
takes is decided from stream positions, which stalls of ``lyr_tready``, pauses of
CTRL.ENABLE, backlogs and source rates cannot change. From the release of the clamps that
ends a mute, the join tracker counts the beats taken at the ports of streams 0 to 3 and 7,
and it goes on counting through every rejoin and realignment until the tiles join or the
sequencer leaves CLOCK_START and JOIN_WAIT. The front end places streams 0 to 3 only at
that release (tetepare-ulbf integration notes, section Clocks, modes and port budgets), so
the offset of each stream against stream 7 stays fixed from then on, however often the
tiles are reset.

The tracker keeps, for each of streams 0 to 3, the position of the start of symbol that
its tile stored since its last reset, and for stream 7 the position of its last start of
symbol. A start that stream 7 delivered before the release has a negative position. The
last start of stream 7 is the one at the head of tile 7 whenever the scheduler sees a
start there, because the input FIFO and the event path hold fewer subcarriers than the
shortest symbol. A start of streams 0 to 3 belongs to the symbol of stream 7's last start
when their positions differ by at most 35 beats, to the next symbol when it lies later,
and to an earlier one when it lies before. Each stream stands within 32 beats of stream 7,
and the starts of two symbols lie at least 72 beats apart (one subband of 3 PRBs), so a gap
of at least 5 beats separates the window from the starts of the neighbouring symbols.

Two rules keep the four tiles on one symbol while they wait.

* A stream is held (``tready`` low, and ``tvalid`` low at its tile) while its next beat
  lies one symbol and 34 beats past stream 7's last start, as CARRIER gives the symbol's
  length, or 34 beats past stream 7's next beat while no start of stream 7 has been seen
  since rst_n. A start can then only belong to stream 7's last symbol, the next one or an
  earlier one, and the tiles can still store the next symbol's start while tiles 4 to 7
  are held.
* The start flag of a beat is hidden from the tile when the beat belongs to a symbol
  that tiles 4 to 7 will not join, or to one that the tiles lost in a reset. Tiles 4 to 7
  will not join a symbol earlier than stream 7's last, since their heads are past it, and
  they will not join stream 7's last symbol once it is passed: the scheduler has issued
  its first job without tiles 0 to 3 (in CLOCK_START or after a decision to run it
  alone), or has asked for a rejoin at it, or a flush has emptied the FIFOs of tiles 4 to
  7 after stream 7 delivered that start. At each rejoin or realignment the tracker notes
  the latest symbol that any of tiles 0 to 3 had stored. Their streams are past those
  starts, so every tile then drops up to the start of the symbol after it, also a tile
  that had stored an earlier one. The flags are judged from CLOCK_START on, so the first
  beat after a release is judged as well.

When the heads of the FIFOs of tiles 4 to 7 all mark a start of symbol, each of tiles 0
to 3 is compared with it. A tile is on that symbol, ahead of it (its start lies after the
window, or it has none yet and either the next beat of its stream lies after the window
or that symbol's start is hidden from it), or behind it (its start lies before the
window). A tile that is none of these has not reached the start yet. The scheduler then
decides as follows.

* If all of tiles 0 to 3 are ahead, the symbol runs on tiles 4 to 7 alone.
* If any of them is behind, it holds a start that tiles 4 to 7 have passed, and the
  scheduler asks the sequencer to reset tiles 0 to 3 again (``rejoin``, back to
  CLOCK_START without a flush).
* If all four are on that symbol, their heads hold its first subcarrier and no Gram column
  is being sent, it issues the joining job for all eight tiles. This job clears head mode
  and ``iso_chain`` at the sequencer from the cycle after the token register, and at tile
  4 two cycles later, so the token reaches tile 4 one cycle after tile 4 has left head
  mode.
* Otherwise it waits until every tile is on the symbol, ahead of it or behind it. The
  symbol then runs on tiles 4 to 7 alone if none of tiles 0 to 3 is on it, and the
  scheduler asks for a rejoin if some are and others are not. The decision to run alone
  holds until the start has left the heads.

The wait is measured in stream positions, so it covers every legal placement at any
source rate. A stream of tiles 0 to 3 has at most 32 beats to go to the start, and its
event then takes up to 11 cycles to reach the scheduler (section Input FIFO). Tiles 4 to
7 go on filling their FIFOs meanwhile, so their streams are held for at most about the
time that 16 beats of a source take, plus those 11 cycles. A join needs matching positions,
so it never pairs two symbols. Each rejoin moves the tiles on by one symbol at most, and
the positions of a JOIN_WAIT saturate after 2^20 beats of a stream.

For example, stream 7 takes the start of symbol 23 in CLOCK_START, and tiles 4 to 7 issue
its first job alone before the release. Streams 0 to 3 are released 12 to 24 beats behind
stream 7, still in symbol 22. Symbol 23 is passed, so all four tiles drop its start and
the rest of it. When the heads of tiles 4 to 7 mark symbol 24, the scheduler waits until
all four tiles have stored its start, up to 24 beats later, and the join takes it.

In a second example, tiles 4 to 7 stand still over the release with the first beat of
symbol 1 at their ports. Stream 3 offers that beat too, and streams 0 to 2 offer its
second to fourth beats. Tile 3 stores the start of symbol 1, while tiles 0 to 2 drop
beats until they are held 34 beats into symbol 1. Once stream 7 takes the start of
symbol 1, tiles 0 to 2 go on past the window and are ahead, so at the start of symbol 1
in the heads the scheduler asks for a rejoin. The tracker notes symbol 1 as lost, symbol 1
runs on tiles 4 to 7 alone, all four tiles store the start of symbol 2, and the join takes
it.

The joining job also waits until the weight set that it uses has been written since
tiles 0 to 3 left reset. If the set was written before, the scheduler asks the loader to
write it again, so tiles 0 to 3 combine with the active slot's weights from the joining
subcarrier on.

Gram columns do not wait for the join. Before it they go to tiles 4 to 7 alone, so a
formation that starts in JOIN_WAIT completes with the 16-antenna mask even while
CTRL.ENABLE is clear. The Gram feeder decides whether tiles 0 to 3 get a column's samples
in the cycle in which it starts the column, so a column is being sent from the first cycle
in which the feeder could start it (fewer than four columns in flight) until its token is
in the scheduler's register. The joining job can therefore wait for the rest of a
subband's columns.

Loss of VDD_SW
~~~~~~~~~~~~~~

A fall of ``pm_sw_pgood`` that was not requested takes tiles 0 to 3 out of the chain at
once, with no drain. When it comes in RUN or DRAIN, jobs may be passing through those
tiles. A job whose token had passed tile 4 on the bus (cycle 4 of its
timeline) but had not come back to tile 4 on the chain (cycle 16) when the chain clamp
rose is lost, which is one or two jobs at full rate, and jobs that tile 4 had started add
a zero partial sum from tile 3. A lost job would keep its entry in the chain receiver's
queue, its count of jobs using its weight set and its eight output credits, and it would
leave in each FIFO of tiles 4 to 7 a subcarrier that the scheduler has already counted
as taken. Tile 3's outputs are not trusted either between the fall and the clamp.

We therefore flush the data path and start again on tiles 4 to 7 at the next start of
symbol, as after a reset of those tiles. The flush resets the units below for 16 cycles.
Everything else keeps its state: the registers, the estimate accumulator, every memory,
the slot control (active slot, formed slot, held estimates and a pending slot end), the
Givens engine and weight former, and the BIST. No rst_n and no new programming are
needed. A fall in CLOCK_START or JOIN_WAIT needs no flush, because tile 4 is still the
head and no job passes tiles 0 to 3 (a joining token issued in the cycle of the fall is
taken by tile 4 as the head), and a fall in POWER_DOWN was requested.

==================  =====================================================================
Unit                Flush
==================  =====================================================================
tiles 4 to 7        reset: input FIFOs, Gram sample FIFOs, weight sets (zero), pipelines,
                    bus and status registers
scheduler           reset: sample counts and marks of every tile, position (the next job
                    starts a symbol), 64 output credits, counts of jobs per set, token,
                    pending mute and join. The join tracker's stream positions are kept.
bus driver          reset: waiting items and token dropped
chain receiver      reset: job queue, job cycle count, merge registers, Gram column
weight loader       reset: both tags cleared, a load in progress dropped
Gram feeder         reset
output stage        rounding registers and layer FIFO emptied. The stream register keeps
                    a layer that it offers until ``lyr_tready`` takes it, and that layer
                    returns no output credit.
slot control        a formation in its Gram phase is restarted (below)
sequencer outputs   the second synchronizer's clamps and the flush are forced off in
                    ``scan_mode``
==================  =====================================================================

The sequencer drives the flush for 16 cycles and it passes two register stages, like head
mode, and then each unit's reset stage. The cycles below count from cycle 0, the first
cycle in FAULT, which begins on the third or fourth clk edge after the fall.

=====  ======================================================================================
Cycle  Event
=====  ======================================================================================
< 0    ``ant_tready``, status and scan of tiles 0 to 3 clamped by the second synchronizer
0      sequencer in FAULT, flush high at the sequencer in cycles 0 to 15, PGOOD_LOST event
2      chain clamp and head mode at tile 4, IRQ_STATUS.PGOOD_LOST set
3      tiles 0 to 3 stopped and in reset, ``pm_sw_off_req`` high. Flushed units in reset,
       ``ant_tready`` of tiles 4 to 7 low, output FIFO empty. A layer that the stream
       register offers in this cycle stays there until it is taken
19     flushed units out of reset. The loader starts on subband 0 of the next symbol, after
       deciding a pending slot switch, under its usual rules (so only while CTRL.ENABLE
       is set)
20     ``ant_tready`` of tiles 4 to 7 high again, each tile dropping beats until a start of
       symbol
=====  ======================================================================================

Every flushed unit has therefore left reset by the 23rd clk edge after the fall. The load
of subband 0 then takes about 100 cycles, as after CTRL.ENABLE is set, and the first job
waits until each of tiles 4 to 7 holds the first subcarrier of the next symbol. From there
the block combines 16 antennas with tile 4 as the head, using the active slot's weights.
Tiles 0 to 3 contribute zero, so a slot formed for 32 antennas gives the layers of its
weights on antennas 16 to 31 only, until a slot formed with the 16-antenna mask switches
in.

On the layer stream the cut symbol keeps the layers that had left the output stage before
cycle 3 and the layer in the stream register. They left tile 3 at least seven cycles
before the fall, so they are exact 32-antenna layers. The rest of the cut symbol is
dropped, and it ends without ``lyr_tlast``. The next layer is layer 0 of the first
subcarrier of the restarted symbol, and it carries ``lyr_tuser[3]``. The consumer takes
that bit as the end of any symbol whose ``lyr_tlast`` it has not seen. The bit is set on
the first layer after rst_n as well. It is not held in the output FIFO. The output stage
keeps a restart flag, set by rst_n and by the flush and cleared when a layer that carries
it is taken, and puts it on the layer in the stream register. A fall can cost the cut
symbol and at most two more: the next symbol, whose start the flushed FIFOs may have held,
and one more after a realignment (below). The consumer sees one restart bit for all of
them.

The slot control keeps a slot end that the cut symbol had marked, so the switch is decided
at the first symbol after the restart. A last-of-slot symbol that is cut before its first
job has left no mark, and the formed slot then switches in one slot later.

Fall during a formation
^^^^^^^^^^^^^^^^^^^^^^^

A formation whose Gram rows are not all stored when the flush reaches the slot control
(cycle 3) has lost its Gram columns in flight and the Gram sets of tiles 4 to 7. The slot
control keeps FORMING set and starts the formation again from the held estimates in cycle
19, whether or not FORM_EN is still set, so the estimates stay held, ENGINES_IDLE stays
low and no BIST or memory window access can reach them meanwhile. The restart latches the mask again, which is the 16-antenna mask because tile
4 is in head mode, and every Gram row of the forming slot is written again. A formation
whose Gram rows were all stored before cycle 3 needs no tile. It completes with the mask
that it latched, and its slot switches in at the next marked symbol like any other. If
that was the 32-antenna mask, its weights are not zero-forcing for the 16 antennas that
remain, exactly like an active slot formed for 32 antennas, until the next slot's
formation, which latches the 16-antenna mask, switches in.

Alignment of tiles 4 to 7
^^^^^^^^^^^^^^^^^^^^^^^^^

The streams of tiles 4 to 7 may be up to 32 cycles apart (section Input FIFO). If a
start of symbol reaches them around the flush, some of them can take it before cycle 3 and
lose it with their FIFO, while the others take it after cycle 20. The first ones then
drop beats to the following start of symbol, and the four tiles would combine different
symbols. A rst_n in mid-traffic splits them the same way.

After every reset of the scheduler except a realignment (after rst_n and after a flush
that a fall caused) the scheduler checks this once. No data job is issued before each of
tiles 4 to 7 holds a subcarrier, so the first tile to take a start of symbol fills its
FIFO and waits. If another tile still holds nothing 28 cycles after a FIFO of tiles 4 to 7
became full, the scheduler asks for a second flush, the realignment. That flush acts
exactly like the first but raises no interrupt and is not checked again.

The window holds for every legal skew, source rate and backlog, because it starts from a
full FIFO, not from the start of symbol. A tile on the same symbol completes its first
subcarrier at most 32 cycles after the full tile did, so at most 18 cycles after the full
tile's sixteenth beat, and the scheduler counts it at most 21 cycles after it counted the
full FIFO. A tile that lost the start was at most one subcarrier into the symbol at the
flush when the sources have a backlog, because the FIFOs were then full, and it drops the
rest of the symbol at one beat a cycle at most. For one subband of 3 PRBs that takes it at
least 55 cycles past the full tile's sixteenth beat. When the sources have no backlog,
its source produces the next start of symbol more than 200 cycles later. The realignment
closes every ``ant_tready`` about 5 cycles after the window ends, 37 cycles after that
sixteenth beat, and holds them closed from its cycle 3 to its cycle 20, so all four tiles
are inside the symbol and drop to the same next start of symbol.

A realignment while tiles 0 to 3 wait to join sends the sequencer back to CLOCK_START, so
that they drop to that start of symbol too.

Way back to 32 antennas
^^^^^^^^^^^^^^^^^^^^^^^

FAULT holds tiles 0 to 3 isolated, stopped and in reset with ``pm_sw_off_req`` high. The
software brings them back without rst_n. It sets CTRL.MUTE, which moves the sequencer to
MUTED once it has been in FAULT for PM_OFF_WAIT cycles and the synchronized
``pm_sw_pgood`` is low, and then clears CTRL.MUTE, which starts the power-up path as an
unmute does. The wait lets the power manager finish the off request that FAULT raised
before the supply is asked for again, as OFF_WAIT does after rst_n, and it also covers a
FAULT entered from a timeout. A mute or an unmute that was pending at the fault is
dropped, so after a fall during a drain the software also sets and clears CTRL.MUTE. If
CTRL.MUTE is set when the wait ends, FAULT moves to MUTED at once. rst_n still acts as
before: it returns the clk domain to its reset state, and the sequencer powers tiles 0 to
3 up by itself.

Clocks and resets
-----------------

=======  ======  =====================================  =============================
Clock    Port    Period                                 Domain
=======  ======  =====================================  =============================
clk      clk     1.0 ns (func, mute), 10 ns (shift)     tiles and top
pclk     pclk    10 ns                                  APB slave and its bridge side
=======  ======  =====================================  =============================

clk and pclk are asynchronous. ``rst_n`` resets the clk domain and ``presetn`` the pclk
domain. Each is asserted asynchronously and released through a two-flop reset
synchronizer. Registers behind the synchronizers have synchronous resets, so every one of
them can be a scan flop. ``pm_sw_pgood`` enters through a two-flop synchronizer.

The block is timed in three modes.

=====  ===========================================  ==================================
Mode   Case analysis                                Purpose
=====  ===========================================  ==================================
func   ``scan_mode = 0``, ``scan_en = 0``           all 32 antennas, and every change
                                                    between 32 and 16 antennas
mute   ``scan_mode = 0``, ``scan_en = 0``,          tiles 0 to 3 off, 16 antennas
       isolation on, tile 4 in head mode
shift  ``scan_mode = 1``, ``scan_en`` timed as an    scan shift and capture at 100 MHz
       input on clk
=====  ===========================================  ==================================

Isolation and head mode get no case value in func. Their paths from the sequencer's
registers through the clamps and into tile 4 switch in func whenever tiles 0 to 3 leave
or join, so they are timed there like any other register path.

The minimum length of each reset and what a reset of one domain alone does are given in
the section Resets of the interface document. Tiles 0 to 3 are reset by the sequencer,
which runs their clock for 16 cycles with their reset asserted before it releases it, so
every flop of their pipelines and FIFOs is cleared.

Clocking
~~~~~~~~

clk enters on the south edge in the channel between tiles 4 and 5 (x = 468 um). A buffer
beside the pin drives three parts, laid along the port strip.

* An H-tree to the eight tile pins. Its root stands midway between the clock pins of
  tiles 3 and 4, its halves midway between those of tiles 1 and 2 and of tiles 5 and 6,
  its pairs midway between neighbouring pins, and each pin has a buffer of its own
  beside it. Every pin is reached over the same buffers and 395 um of wire, so the pins
  are balanced by construction. The node of tiles 0 to 3 is their clock gate, enabled by
  the sequencer, and the node of tiles 4 to 7 is a buffer of the gate's delay.
* An arm, 434 um east and 68 um north, to the root of the east region's tree. The tree
  builder makes that tree for the top's registers, in clusters of at most 12 sinks within
  40 um, and clocks the formation's clock gate early by the latency of the gate's own
  subtree. Each SRAM clock pin has a buffer of its own beside it, fed at the depth of
  the register leaves nearby.
* Taps for the registers in the port strip (the sequencer's last stages, the clamps'
  stages and the reset synchronizers of tiles 4 to 7), each delayed to the east
  registers' mean arrival.

Skew between port registers of neighbouring tiles, and across the strip, must stay
within 30 ps, because every hop between tiles is a single-cycle path. The tiles'
registers and the top's are therefore balanced at their means, and the clock pin stands
where its two paths take equal time.

The arrival follows from the strip's length and from two trees. At SS, with clock wires
estimated on M5, a spine stage (a BUFx16f driving 90 um of wire) takes 40 to 43 ps, about
0.46 ps a micron. The tile pins are seven stages and 395 um from the clock pin, about
285 ps, and the tile's own tree adds 226 ps (its view's early and late 196 and 256 ps),
so its registers see about 510 ps. The east root is seven stages and 502 um from the pin,
about 265 ps, and the east region's tree below it is eight levels deep for 12,000 sinks,
about 250 ps, so the top's registers see about 515 ps. Moving the pin one tile pitch east
takes a stage off the arm and adds one to the H-tree's trunk, which is how the pin's place
was chosen.

About 400 ps at every register is not within reach of these wires. The farthest tile pin
(x = 74 um) and the east root (x = 902 um, 68 um up) are 896 um of spine apart, about
410 ps, and the trees below them add 226 and 250 ps, so with the pin placed to balance
the two sides, each comes to about 445 ps before the buffer at the pin, the clock gate
and the H-tree's branching, which add about 50 ps more. A straight spine would save only the
branching, since it must delay its near taps to its far one. The routed spine, which the
router can lay on M6 and M7 at about 60% of the estimate's resistance, is expected to take
part of the difference back. The targets are therefore about 285 ps at the tile pins
(the eight within 10 ps) and about 515 ps at every register of the die, the tiles' and
the top's means within 20 ps of each other.

On-chip variation is timed with 5% derates, late at the launch and early at the capture.
Each picosecond of clock that a path's two registers do not share therefore costs
0.05 ps of setup margin at each end where it stands, and as much of hold margin. A port
path shares no clock with the logic outside the die, so the whole insertion of its
register counts: 25.8 ps of a port budget at 515 ps, against 36.6 ps at the 732 ps of
the previous tree, where the port into tile 2 lost 61.3 ps between the early and late
arrivals at its pin. Between neighbouring tiles the H-tree shares all but the pin
buffers of tiles 0 and 1 (and of each other pair), all but about 70 ps on each side of
tiles 1 and 2, and all but about 190 ps on each side of tiles 3 and 4, whose halves part
at the root.

Budgets between tile and top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile port is timed twice: inside the tile against the budget of the tile's constraints,
and at the top through the tile's views. The budgets are derived from the top's side, so
that a tile that meets them and a top that meets its own limits also meet timing when
the die is timed flat. Figures are at SS in picoseconds, and a budget counts from the
mean clock arrival at the tile's own registers, as every port budget does.

The clock plan (section Clocking) fixes the terms. clk reaches every tile pin about
285 ps after the port, the tile's tree adds about 226 ps, and the top's registers sit at
a mean of about 515 ps. We allow 20 ps of skew between the mean of a
tile's registers and that of the top's. The spine from the port to each tap is shared by
all its branches, and the branch from the spine to a tile pin (the tap buffer, and for
tiles 0 to 3 the clock gate, about 50 ps in all) is not. A path pays 5% on the part of
its clock that its two ends do not share, late at the launch and early at the capture.
A port that the top times from the mean of its own registers shares no clock with the
tile, since logic outside the die launches or captures it. The tile's own timing already
counts one term: it times its inputs from the late arrival at its reference register and
its outputs against the same late arrival, 11.3 ps (5% of 226 ps) over the mean.

With ``D`` the part of the path outside the tile, ``S`` the skew allowance, ``U`` the
clock not shared at each end and ``L`` the tile's tree of 226 ps, a budget needs

* input: ``D + S + 0.05 U(launch) + 0.05 U(pin) - 0.05 L``
* output: ``D + S + 0.05 U(pin) + 0.05 L + 0.05 U(capture)``
* hop between neighbours: ``T - u + D + S + 0.05 (U(launch) + U(capture))`` for both
  budgets together, since the hop is timed once, with one uncertainty ``u`` of 30 ps,
  and the reference terms of the two tiles cancel

=====================================  =========  =====  ======  =====  ======  ======
Ports                                  ``D``      ``S``  Derate  Need   Budget  Margin
=====================================  =========  =====  ======  =====  ======  ======
antenna stream into the tile           500        20     28.7    548.7  560     11.3
``ant_tready`` out                     510        20     51.3    581.3  592     10.7
hop between tiles: chain, status, bus  60         20     19      1,069  1,080   11
bus from the top into tile 7           150        20     3.7     173.7  280     106.3
chain, status from tile 7 to the top   150        20     26.3    196.3  800     603.7
``rst_n``, ``head_mode``               150        20     3.7     173.7  500     326.3
``scan_in`` in func                    150        20     28.7    198.7  500     301.3
``scan_out`` in func                   160        20     51.3    231.3  500     268.7
``scan_in``, ``scan_en``,              1,060      20     51.3    1,131  5,000   3,869
``scan_out`` in shift
=====================================  =========  =====  ======  =====  ======  ======

The parts outside the tile are these. The antenna stream has the top's 450 ps port limit
and 50 ps for the port buffer, a hold buffer and the wire up to the tile, and
``ant_tready`` 60 ps for its clamp, the port buffer and the wire. A hop has the channel
wire, a repair buffer and, between tiles 3 and 4, the clamp. The bus driver, the chain
receiver and the register stages of ``rst_n`` and ``head_mode`` are registers of the top
about 100 um from the tile pin at most, which we take as 150 ps of clock-to-output, wire
and setup. The scan ports have the top's limit of a tenth of the period, 100 ps in func
and 1 ns in shift.

The derate column follows from the clock. A port that the chip launches or captures pays
5% of the top's 515 ps and of the pin's 285 ps (40 ps), and the tile's 11.3 ps is taken
off at an input and added at an output (28.7 ps in, 51.3 ps out). A hop pays 5% on the
clock that its two tiles do not share, which is largest between tiles 3 and 4, whose
halves of the tree part at the root, about 190 ps on each side (19 ps). A path between a
top register and a tile pays 5% on the top register's 250 ps below the spine and on the
50 ps branch, with the tile's 11.3 ps taken off at an input and added at an output
(3.7 ps in, 26.3 ps out).

Every margin keeps at least 10 ps for what the tile's views cannot show. The views carry
the tile's own derate in their setup and hold arcs, but their arcs are single numbers
timed from an ideal clock pin and ideal input slews, so the top cannot see how its tap
and its drivers load and slow the tile's first cells (tetepare-ulbf integration notes,
section Hand-off views). The tile's clock pin drives one buffer beside it to keep that
error small.

Hold budgets are zero. A tile repairs hold at its ports against an input that changes
right at its registers' mean, and the top holds its own paths into the tiles through the
views, whose hold arcs carry the tile's derate.

Floorplan
---------

The die is a strip eight times as long as it is tall, with the antenna front end to the
south and the fronthaul packetizer to the north. Tile 0 is at the west end and the top at
the east end. From south to north come a port strip, the row of tiles, and a half-row
margin.

The outline follows from the routed tile, which held 6,462 um2 of cells and so needs
11,141 um2 at the 58% target. The tile is placed at 88.56 by 126.36 um (11,190 um2, 1640
sites by 468 rows).
The figures below follow from that outline. Those that rest on the top's cell area or on
the SRAM abstracts are estimates until the top has been synthesized and placed.

=========================================  ==========================================
Quantity                                   Value
=========================================  ==========================================
tile outline                               88.56 x 126.36 um (468 rows of 0.27 um)
tile pitch                                 94.176 um (channels of 5.616 um)
port strip                                 y 0 to 8.10 um, tiles at y = 8.64 um
die height                                 8.64 + 126.36 + 0.54 = 135.54 um
die width (8:1)                            1084.32 um
tile ``t`` lower left corner               x = 0.54 + 94.176 t, y = 8.64
top region                                 x from 753.95 um to the east edge
die area                                   146,969 um2
tile outlines, eight                       89,524 um2
top's own area (die less tile outlines)    57,445 um2
SRAMs, ten 16.72 x 84.0, two 8.36 x 33.6   14,607 um2 (25.4% of the top's own area)
top cells allowed at 54%                   16,414 um2
=========================================  ==========================================

Utilization is defined by the project, because sign-off's figure counts the tiles as
macros. A tile's utilization is its standard-cell area over its outline, at most 58%. The
top's utilization is its standard-cell and SRAM area over the die less the tile outlines,
at most 54%. The port strip and the channels count as top area. The project's floorplan
check measures both.

Regions
~~~~~~~

======================  ===================================================================
Region                  Contents
======================  ===================================================================
port strip              VDD, the antenna port buffers, the ``ant_tready`` clamps, the
                        clock spine and the register stages of the sequencer's outputs
tile ``t``              ``u_tile<t>``, R0
channels among 0 to 3   no cells (VDD_SW tiles on both sides)
channel 3 to 4          VDD rows for the clamps on the outputs of tile 3
top                     from west to east: chain receiver, scheduler, bus driver and output
                        stage, three pairs of weight SRAMs, a column with the two
                        workspaces, the Givens engine, the weight former, APB, BIST and the
                        sequencer, then two pairs of estimate SRAMs with the accumulator
======================  ===================================================================

Each SRAM pair stands back to back, the west one in R0 and the east one mirrored (MY), so
that the pins of both face outward into a logic channel. Pair ``p`` of the weight SRAMs
holds bits ``128p + 127 : 128p`` of both slots, so the slot select sits beside it. The
two workspaces are mirrored so that their pins face the Givens engine. Every logic
channel in the top is at least 14 um wide.

The top region must be wide enough for its SRAM columns and seven logic channels, which
is ``10 x 16.72 + 8.36 + 7 x 14 = 273.6`` um. With a tile of width ``w`` and height
``h`` the top region is ``8 (h - w) + 3.78`` um wide, so the tile must be at least 33.7 um
taller than it is wide. The outline of 88.56 by 126.36 um is 37.8 um taller than it is
wide, which meets this.

Pins
~~~~

Tile pins are placed by the tile floorplan. The chain and status inputs and the bus
output are on the west edge, and their partners on the east edge at the same heights, so
the top joins neighbours with straight wires across the channel. Bits alternate between
M4 and M6. Antenna, clock, reset, head mode and scan pins are on the south edge on M5.

=====  ===================================================  ======
Edge   Tile pins                                            Count
=====  ===================================================  ======
west   ``chain_in`` 108, ``status_in`` 32, ``bus_out`` 143  283
east   ``chain_out``, ``status_out``, ``bus_in``            283
south  antenna stream 69, clk, rst_n, head_mode,            82
       scan_en, scan_mode, ``scan_in`` 4, ``scan_out`` 4
north  none                                                 0
=====  ===================================================  ======

On the west edge the status pins take the band from 6% to 20% of the height, the chain
22% to 52% and the bus 54% to 96%, about 0.35 um a pin, so each layer carries a pin every
0.7 um.

=====  ==========================================================  ======
Edge   Top pins                                                    Count
=====  ==========================================================  ======
south  ``ant<t>_*`` (69) and ``scan_in``, ``scan_out`` bits         616
       ``4t`` to ``4t + 3`` over each tile ``t``
south  ``est_*`` and top scan bits 35 to 32, below the estimate     147
       SRAMs
south  clk, rst_n, scan_en, scan_mode, channel of tiles 4 and 5    4
north  ``lyr_*`` above the output stage                            39
north  APB, irq, pclk, presetn, ``pm_sw_off_req``,                 90
       ``pm_sw_pgood`` above the sequencer
=====  ==========================================================  ======

That is 767 pins south and 129 north, 896 in all, on M5 and M4.

Power grid
~~~~~~~~~~

Tiles route on M1 to M6 and have their power pins on M6, straps on a 5.4 um pitch. The
top routes up to M7. M7 straps run on a tenth of the tile pitch, so every channel gets
one VDD and one VSS strap at its middle. M8 (horizontal) and M9 (vertical) carry only
power, a dense mesh on a 5.4 um pitch fed by bumps on a 50 um pitch in two rows (columns
at ``x = 25 + 50k`` um), with VDD and VSS alternating. Over tiles 0 to 3 (x below
371.63 um) the power bumps are VDD_SW and carry that domain's own mesh, which gives 7
columns and 7 VDD_SW bumps with the present outline. VDD reaches the port strip and
channel 3 to 4 over tiles 0 to 3 by straps of its own, and the VSS rows of M8 are joined
across the edge of the switched region. Each bump feeds the mesh across its whole pad, and
sign-off is given those feed points.

The static drop limit of 3% at 1.25 times peak power is 2.4% at the workload's power,
shared as 2.0% for the top from its bumps to the tile pins and 0.4% inside a tile.

Scan
----

Every flop outside the synchronizers is a scan flop. Each tile has 4 chains, stitched at
placement in four bands by x, which go straight to top ports. The top has 4 chains of its
own. ``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]`` belong to tile ``t`` and bits 35 to 32
to the top, 36 chains in all. Chains stay inside their level and their power domain.

``scan_mode`` does the following, in a wrapper at the sequencer's outputs and in the
clock and reset wrappers.

* Isolation (``iso_chain`` and ``iso_io``) is off and tile 4 is out of head mode, so the
  chains and outputs of tiles 0 to 3 pass.
* The reset of tiles 0 to 3 is released and ``pm_sw_off_req`` is held low.
* Every clock gate, including the one of tiles 0 to 3, is transparent (test enable).
* The reset synchronizers pass ``rst_n`` and ``presetn`` straight through.

The scan outputs of tiles 0 to 3 are clamped by ``iso_io`` like their other outputs.
