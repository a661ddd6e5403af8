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
with 5 and 6.

Ports and registers are specified in the interface document (tetepare-ulbf interface).
The weight formation arithmetic has its own chapter (tetepare-ulbf weight formation).

Data flow
---------

A data subcarrier moves through the block like this.

#. Each tile receives its four antennas on its own 64-bit AXI4-Stream, two beats a
   subcarrier, into an input FIFO of 8 subcarriers. When the second beat of a subcarrier
   is stored, the tile sends a sample event east on the status vector.
#. The scheduler in the top counts, for each tile, the subcarriers that are waiting.
   When every active tile holds one and the output FIFO has room for eight layers, it
   issues a data job: a token on the westward bus.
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
91.7 million subcarriers a second.

Fixed-point formats
-------------------

All values are two's complement. A complex value has its real part (I) in the low half
of its field and its imaginary part (Q) in the high half.

=====================  =========  ==============================================
Quantity               Bits       Notes
=====================  =========  ==============================================
antenna sample x       16 I, 16 Q from the antenna stream
channel estimate h     16 I, 16 Q estimate stream and estimate memory
tile weight w          12 I, 12 Q tile weight sets, weight memory after formation
product w x            29 I, 29 Q exact, ``wr*xr - wi*xi`` and ``wr*xi + wi*xr``
tile part sum          24 I, 24 Q sum of a tile's products of one layer in one job
                                  cycle, arithmetic shift right by 7 (floor)
partial sum            24 I, 24 Q saturating add of the tile part sums along the chain
layer output y         16 I, 16 Q ``(s + 128) >>> 8`` of the partial sum, saturated
=====================  =========  ==============================================

The sum of four products needs 31 bits, so after the shift by 7 a tile part sum always
fits in 24 bits and only the chain adds saturate. Where ``LANES`` is 5 or 6 a layer can
be split over two job cycles. Each part is then shifted and added along the chain on its
own, and the output stage adds the two parts of a layer with saturation to 24 bits before
rounding. The results therefore depend on ``LANES``, and the reference model takes it as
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

Timing
~~~~~~

A tile registers the westward bus once (bus hop of one cycle). A token arrives at a tile
at cycle ``T``: from the bus register if the tile is in head mode, else on ``chain_in``.
The tile drives the token on ``chain_out`` at ``T + 2``. Job cycle ``c`` of that job has
its partial sum on ``chain_in`` at ``T + P + c`` and on ``chain_out`` at
``T + P + c + 2``, where ``P`` is the lane pipeline depth, the same in every tile. The
partial sum therefore takes exactly two cycles from the tile's input port to its output
port (the limit is three). The input partial sum goes through the 24-bit add straight
into a register, and the saturation sits in the second stage, so the path from tile 3
into tile 4 holds only the clamp, the channel wire and the add.

A tile in head mode treats its partial-sum input as zero. The layer tags and valids that
a tile drives come from its own job, never from its input.

Input FIFO
~~~~~~~~~~

The input FIFO holds 8 subcarriers (16 beats) with their marks. ``ant_tready`` is high
while the FIFO has room for a beat and the tile is out of reset. After reset a tile
accepts and drops beats until a beat with ``tuser[0]`` (start of symbol), which it stores
as the first beat of a subcarrier. Beats then alternate between first and second beats
of a subcarrier, and every start-of-symbol beat starts a subcarrier again.

The depth comes from the credit loop. A subcarrier that completes in tile 0 is seen by
the scheduler at most 10 cycles later (status hop per tile and the scheduler's register).
The job token then needs 9 cycles to reach tile 0 (top register and eight bus hops), and
tile 7 starts the job 14 cycles after tile 0. The tile holds the entry through the 8
cycles of the job. The loop is at most about 43 cycles, during which the source can send
43/8 = 5.4 subcarriers at full rate, so the FIFO needs at least 6. We use 8, which leaves
two subcarriers for skew between the antenna streams and gives binary pointers.

Weights
~~~~~~~

Each tile holds three weight sets, each 8 layers by 4 antennas of 12-bit I and Q (768
bits a set). Sets 0 and 1 serve data jobs in turn, and set 2 serves Gram jobs. Every job
and every weight write names its set. The registers of each set and layer sit behind
their own clock gate, enabled by a write to that set and layer. A tile reset writes zero
into every set.

Gram samples
~~~~~~~~~~~~

A Gram job uses samples sent on the bus instead of antenna samples. Each tile has a Gram
sample FIFO of 4 entries of 128 bits (4 complex 16-bit samples). A bus word of kind Gram
sample addressed to the tile is pushed into it, and each Gram job pops one entry.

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

===========  =====  =====================================================================
Field        Bits   Meaning
===========  =====  =====================================================================
data         127:0  payload
index        130:128 layer of a weight write
set          132:131 weight set of a weight write
kind         134:133 0 weight write, 1 Gram sample, 2 and 3 reserved (ignored)
hop          137:135 tiles still to pass, decremented in each tile
valid        138    item present
tok_valid    139    job token present
tok_gram     140    0 data job, 1 Gram job
tok_set      142:141 weight set that the job uses
===========  =====  =====================================================================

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

Eastward chain
--------------

===========  =======  ============================================================
Field        Bits     Meaning
===========  =======  ============================================================
tok_valid    0        job token
tok_gram     1        Gram job
tok_set      3:2      weight set
s0_valid     4        slot 0 carries a partial sum
s0_layer     7:5      its layer
s0_i, s0_q   31:8, 55:32  partial sum
s1_valid     56       slot 1 carries a partial sum
s1_layer     59:57    its layer
s1_i, s1_q   83:60, 107:84  partial sum
===========  =======  ============================================================

The chain is 108 bits wide. Jobs leave tile 7 in the order in which they were issued.

The top
-------

Scheduler
~~~~~~~~~

The scheduler keeps one sample count per tile (events seen minus data jobs issued) and
a copy of the marks of each waiting subcarrier. A data job is issued when every active
tile holds a subcarrier and the output credits allow eight layers. Active tiles are
tiles 4 to 7 while muted and all eight otherwise. Data jobs take priority over Gram jobs.
At most one job is issued every ``J`` cycles, and a Gram job is issued at most once every
8 cycles and only while the Gram sample FIFOs have room.

The scheduler counts subcarriers from each start of symbol. Subcarrier ``n`` of a symbol
belongs to subband ``n / 216``. The subband count and the PRBs of the last subband come
from the CARRIER register (16 and 3 for a 100 MHz carrier).

A reset of tiles 0 to 3 clears their sample counts and marks.

Weight loader and set release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader works one subband ahead. When the first data job of subband ``n`` is issued,
it loads the weights of subband ``n + 1`` (or subband 0 of the next symbol, after the last
subband) from the active weight slot into the idle data set, 64 bus words (8 tiles by 8
layers). The first job of the next subband names that set, so the swap costs no cycle.

The chain receiver counts, for each set, the jobs that have left tile 7. A weight write to
a set waits until every issued job that names the set has left tile 7. This rule holds for
the Gram set too.

Chain receiver and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain receiver keeps the issued jobs in order. It sends data layers to the output
stage, and Gram entries to the Gram store. The output stage merges the two parts of a
layer (``LANES`` above 4), rounds and saturates to 16 bits, and writes the layer into an
output FIFO of 64 layers. The layer stream carries the layers of a subcarrier in order,
layer index on ``lyr_tuser``, with ``lyr_tlast`` on layer 7 of the last subcarrier of a
symbol. The scheduler holds one output credit per free FIFO entry and takes eight for each
data job. The loop from an issued job to its first layer in the FIFO and back is 40 to 47
layers, so the FIFO needs at least 56; we use 64.

Estimates
~~~~~~~~~

The estimate stream delivers, for each PRB, 64 beats: layer 0 to 7, and within a layer
antenna groups 0 to 7, each beat four complex estimates of antennas ``4g`` to ``4g + 3``.
``est_tuser[3:0]`` is the subband of the PRB and ``est_tuser[4]`` marks the beats of the
first PRB of a subband. ``est_tlast`` marks the last beat of a slot's estimates.

Each estimate is multiplied by the reciprocal of its subband's PRB count,
``e * R >>> 16`` after adding ``2^15``, with ``R = round(2^16 / n)`` for ``n`` PRBs (3641
for 18, 21845 for 3). Beats of a subband's first PRB are written, and the others added
with saturation to 16 bits, so the estimate memory holds the subband's mean.

The estimate word of subband ``s``, layer ``l`` and group ``g`` lies in estimate memory
``g % 4`` at address ``{s, l, g / 4}``. Consecutive beats therefore go to different
memories, and each memory sees a read, then three cycles later the write, then the next
beat's read. The accumulator takes one beat a cycle.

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

A formation starts when a slot's estimates are complete, the forming slot is free (the
previous formation has switched in) and the engines are idle. It latches the antenna mask
from CTRL.MUTE (16 antennas when set). It then runs:

#. Gram jobs, one a subband. The Gram feeder loads ``conj(h)`` rounded to 12 bits into
   the Gram set of every tile (zero for masked tiles). The conjugate is taken first, so
   the weight is ``sat((hI + 8) >>> 4, 12)`` in I and ``sat((8 - hQ) >>> 4, 12)`` in Q. It
   then sends eight Gram columns. Column ``j`` gives each tile its four estimates of
   layer ``j`` as Gram samples, and the chain returns ``G[i][j]`` for ``i = 0..7``. The
   chain receiver stores column ``j`` in row ``j`` of the subband in the forming slot.
#. For each subband, the Givens engine loads ``G`` into one of two workspaces, reduces
   ``[G | I]`` to ``[R | Q^H]``, and back-substitution gives ``G^-1``.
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
stays active. Gram jobs of the next formation are held until the finished slot has been
switched in, so they never overwrite finished weights.

Mute and unmute
~~~~~~~~~~~~~~~

See the power sequencer section of the interface document for the handshake.
CTRL.MUTE requests 16 antennas. A mute takes effect at the first slot switch that brings
in weights formed with the 16-antenna mask: the scheduler stops issuing after the last
job of the old slot, the chain and output stage drain, and the sequencer isolates tiles 0
to 3, puts tile 4 in head mode, stops their clock, asserts their reset and requests the
supply off. An unmute powers tiles 0 to 3 up at once. After their reset is released their
``ant_tready`` and status outputs pass again, they drop beats until a start of symbol,
and the first data job whose subcarrier starts a symbol in all eight FIFO heads clears
head mode and isolation. Their weights are zero until a slot formed with the 32-antenna
mask switches in.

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
them can be a scan flop. ``pm_sw_pgood`` enters through a two-flop synchronizer. Tiles 0
to 3 get their own reset from the power sequencer.

Scan
----

Every flop outside the synchronizers is a scan flop. Each tile has 4 chains, which go
straight to top ports, and the top has 4 of its own: ``scan_in[4t+3:4t]`` and
``scan_out[4t+3:4t]`` belong to tile ``t`` and bits 35 to 32 to the top. ``scan_mode``
forces isolation, head mode and the tiles' reset off and holds ``pm_sw_off_req`` low.
Clock gates take their test enable from ``scan_mode``.
