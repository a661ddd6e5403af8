tetepare-ulbf integration notes
===============================

``ulbf`` is a hard macro that combines 32 antenna streams into eight layers with
zero-forcing weights that it forms itself. It is a strip of 1084.32 by 135.54 um, eight
times as long as it is tall, and the SoC places one per 100 MHz carrier with the antenna
front end along its south edge and the fronthaul packetizer to the north. Tiles 0 to 3,
the four western tiles, sit on their own supply (VDD_SW), which the chip's power manager
removes when the unit mutes to 16 antennas. These notes give what the chip must provide
and what the hand-off views contain. The ports and registers are specified in the
interface document (tetepare-ulbf interface) and the function in the specification
(tetepare-ulbf specification).

Pins
----

Every signal pin is on the south or the north edge, on M5. The abstract gives each pin's
shape and place.

=====  =================================================================  =====
Edge   Pins                                                               Count
=====  =================================================================  =====
south  ``ant<t>_*`` (69) and ``scan_in``, ``scan_out`` bits ``4t`` to      616
       ``4t + 3``, over tile ``t`` (77 pins over each tile)
south  ``est_*`` and ``scan_in``, ``scan_out`` bits 32 to 35, below the    147
       estimate SRAMs at the east end
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, in the channel      4
       between tiles 4 and 5 (x = 467.9 to 469.3 um)
north  ``lyr_*`` above the output stage                                   39
north  APB, ``irq``, ``pclk``, ``presetn``, ``pm_sw_off_req``,            90
       ``pm_sw_pgood``, further east
=====  =================================================================  =====

That is 767 pins on the south edge and 129 on the north edge. The east and west edges
have none. clk enters where its paths to the tiles and to the top's registers take equal
time, so the SoC's clock must arrive at that pin.

Clocks, modes and port budgets
------------------------------

The block is timed in three modes, each with its own SDC in the hand-off.

=====  ===========================  ========  ========  =====================================
Mode   Case analysis                clk       pclk      Use
=====  ===========================  ========  ========  =====================================
func   ``scan_mode = 0``,           1.0 GHz   100 MHz   all 32 antennas, and every change
       ``scan_en = 0``                                  between 32 and 16 antennas
mute   as func, isolation on and    1.0 GHz   100 MHz   tiles 0 to 3 off, 16 antennas
       tile 4 in head mode
shift  ``scan_mode = 1``,           100 MHz   100 MHz   scan shift and capture
       ``scan_en`` timed
=====  ===========================  ========  ========  =====================================

clk and pclk are asynchronous. The setup uncertainty is 3% of each period
(30 ps on clk and 300 ps on pclk in function, 300 ps on both in shift), the hold
uncertainty 10 ps, and every cell and net is derated by 5% (late 1.05, early 0.95).

A budget is the part of the clock period that belongs to the logic outside the block. An
input may arrive that long after the clock edge, and an output must be there that long
before the next edge. The edge is the clock as it reaches the block's own registers, not
the clk pin. Every budget counts from the register nearest the mean insertion delay
(about 515 ps at SS in the clock plan), which the SDC names as the reference pin of its
delays. The Liberty views carry the insertion delay in their arcs, so a SoC timed with
them needs no correction for it. Hold budgets are zero at every port. The block's own
timing assumes a BUFx4 driver (RVT) on every input and 5 fF on every output.

===================================  ======  ==============  =============
Ports                                Clock   func and mute   shift
===================================  ======  ==============  =============
``ant*_tdata``, ``_tvalid``,         clk     450 ps in       1 ns in
``_tlast``, ``_tuser``
``ant*_tready``                      clk     450 ps out      1 ns out
``est_*`` in, ``est_tready`` out     clk     450 ps          1 ns
``lyr_*`` out, ``lyr_tready`` in     clk     400 ps          1 ns
``apb_*`` in, ``apb_prdata``,        pclk    4.5 ns          1 ns
``apb_pready``, ``apb_pslverr``,
``irq`` out
``scan_in``, ``scan_out`` 0 to 34    clk     100 ps          1 ns
``scan_in``, ``scan_out`` 35         pclk    1 ns            1 ns
``scan_en``                          clk     held at 0       1 ns in
``pm_sw_pgood``, ``pm_sw_off_req``   none    asynchronous    asynchronous
``rst_n``, ``presetn``               none    asynchronous    asynchronous
===================================  ======  ==============  =============

Chain 35 holds the flops of the pclk domain alone, so its scan ports are timed on pclk.
In mute, ``ant0_tready`` to ``ant3_tready`` are clamped low and the block takes nothing
from antenna streams 0 to 3. The block has no symbol number, so while these clamps are
on the front end must discard the beats of streams 0 to 3. When the clamps of a mute release,
the next beat of each of streams 0 to 3 must lie at most 32 beats before or after the next
beat of stream 7 on the common symbol timeline (32 cycles of skew at a beat a cycle, as the
input FIFO allows). From then on the front end keeps every stream contiguous. The block
may reset tiles 0 to 3 again while they wait to join (a rejoin), and it may hold their
streams then, but no port shows this and the front end does nothing about it. The streams
are AXI4-Stream and may be held by ``tready`` at any time. The antenna streams are held for
about 100 cycles after CTRL.ENABLE and during the drain of a mute, streams 4 to 7 at a
start of symbol while tiles 0 to 3 wait to join (about as long as 16 beats of a source
take), and ``est_tready`` is
low from the end of a slot's estimates until the weight former has read them (about
49,000 cycles or more, see the specification, section Formation timeline).

Resets
------

=======  ======  =================================================  ==========================
Reset    Clock   Minimum low time                                   Released
=======  ======  =================================================  ==========================
rst_n    clk     16 cycles of the slower of clk and pclk (160 ns)   third or fourth clk edge
                                                                    after the rise
presetn  pclk    16 cycles of the slower of clk and pclk (160 ns)   second or third pclk edge
                                                                    after the rise
=======  ======  =================================================  ==========================

Both resets are active low, asserted asynchronously and released through two-flop
synchronizers inside the block, so they may rise at any time. The flops behind them have
synchronous resets, so clk and pclk must run during a reset. The length comes from the
APB bridge, whose request and acknowledge must settle through both synchronizers before
the reset ends. What each reset does when it is asserted alone is given in the interface
document, section Resets. In ``scan_mode`` the synchronizers pass both pins straight
through, so the tester drives the resets directly.

rst_n does not reset tiles 0 to 3 directly. It puts the power sequencer in OFF_WAIT with
those tiles isolated, stopped and in reset, and the sequencer powers them up by itself
afterwards (next section). Until they join, the block combines 16 antennas.

Power manager
-------------

The block and the chip's power manager talk through a four-phase handshake on two
asynchronous wires. ``pm_sw_off_req`` comes from a register on clk and never glitches,
and ``pm_sw_pgood`` passes a two-flop synchronizer, so the block sees a change of it two
to three clk cycles late.

#. The block raises ``pm_sw_off_req`` when it has isolated tiles 0 to 3 and wants VDD_SW
   removed. The power manager removes VDD_SW and then pulls ``pm_sw_pgood`` low.
#. The block lowers ``pm_sw_off_req`` when it wants VDD_SW back. The power manager
   restores VDD_SW and raises ``pm_sw_pgood`` once the supply is good.

The block never raises ``pm_sw_off_req`` again before ``pm_sw_pgood`` has answered the
last change. The waits are registers in clk cycles (interface document, section
Registers), and the reset values are these.

===========  ============  =============  ===================================================
Register     Reset value   At 1.0 GHz     Rule for the power manager
===========  ============  =============  ===================================================
PM_TIMEOUT   100,000       100 us         every answer comes within this time, or the
                                          sequencer enters FAULT and raises
                                          IRQ_STATUS.PM_TIMEOUT
PM_OFF_WAIT  10,000        10 us          the longest response to an off request, one that
                                          the block withdraws halfway included
PM_PGOOD     256           256 ns         ``pm_sw_pgood`` stays high this long before the
                                          block starts the clock of tiles 0 to 3
===========  ============  =============  ===================================================

A supply that needs longer to settle after ``pm_sw_pgood`` rises needs a larger PM_PGOOD,
and a power manager that answers an off request more slowly needs a larger PM_OFF_WAIT.
A write to these registers takes effect within two cycles, also in a wait that is
running.

Once the sequencer has drained the chain for a mute, it isolates tiles 0 to 3, puts tile
4 in head mode, stops their clock, asserts their reset and raises ``pm_sw_off_req``, all
in one cycle. Isolation, clock stop, reset and the request reach the tiles and the pin
three cycles later, together, and the chain clamp and tile 4's head mode one cycle ahead
of them. The sequencer reaches MUTED when it sees ``pm_sw_pgood`` low. An unmute lowers ``pm_sw_off_req`` and waits until the synchronized
``pm_sw_pgood`` has been high for PM_PGOOD consecutive cycles. It then runs the clock of
tiles 0 to 3 for 16 cycles with their reset asserted, releases the reset and the
isolation of their outputs, and joins them at the next start of symbol.

A reset withdraws a request. When rst_n falls while ``pm_sw_off_req`` is high,
``pm_sw_off_req`` is low from the second or third clk edge of the reset, because its
register stages are reset with the sequencer, while the isolation reaches the tiles from
the fifth. The power manager may be anywhere in its
answer at that moment, so after every rst_n the block keeps ``pm_sw_off_req`` low and
waits PM_OFF_WAIT cycles in OFF_WAIT before it waits for ``pm_sw_pgood``. The power
manager must have finished its answer to the withdrawn request by then, and it must
restore VDD_SW and raise ``pm_sw_pgood`` within PM_TIMEOUT after that. The power-up then takes PM_OFF_WAIT plus PM_PGOOD plus 16 clk cycles from the release, plus
the synchronizer and the three stages to the tiles, if ``pm_sw_pgood`` is already high
(about 10.3 us with the reset values).

``pm_sw_pgood`` must change only in answer to a change of ``pm_sw_off_req``, and it must
never glitch. A fall that was not requested is taken as a loss of VDD_SW. The block
isolates tiles 0 to 3 at once, enters FAULT, raises IRQ_STATUS.PGOOD_LOST, flushes its
data path and goes on with 16 antennas (specification, section Loss of VDD_SW). In
``scan_mode`` the block holds ``pm_sw_off_req`` low, so VDD_SW must be on during scan
test.

Supplies, bumps and isolation
-----------------------------

========  ====================================================================  =====
Supply    Use                                                                   Bumps
========  ====================================================================  =====
VDD       the top region, tiles 4 to 7, the port strip and the clamps between   15
          tiles 3 and 4, always on while the block is used
VDD_SW    tiles 0 to 3 (``u_tile0`` to ``u_tile3``), switched by the chip's     7
          power manager
VSS       common ground of both domains                                         22
========  ====================================================================  =====

VDD_SW has the same voltage as VDD, so the block needs no level shifters. The power
switch belongs to the chip and is not part of the macro. The bumps stand on a 50 um
pitch in two rows, at y = 43.58 and 93.58 um, in 22 columns at x = 25 + 50 ``k`` um, with
VDD and VSS alternating along each row and between the rows. Over tiles 0 to 3 (x below
371.63 um) the power bumps are VDD_SW, and the column at x = 375 um, over the channel
between tiles 3 and 4, is VDD. Each supply has its own mesh on M8 and M9 under its
bumps, and these layers carry nothing but power.

The specification allows 3% of static drop per rail at 1.25 times the peak power, which
is 2.4% at the workload's power. The drops of the two levels add, so the limit is shared
between them:

=====================================  ==============  ===================
Level                                  Share of 2.4%   Rails
=====================================  ==============  ===================
top, from the bumps to the tile pins   2.0%            VDD, VDD_SW, VSS
inside a tile                          0.4%            VDD or VDD_SW, VSS
=====================================  ==============  ===================

Both shares start at the bumps. The drop in the package and in the chip's power switch
on VDD_SW is the chip's to budget.

Every output of tiles 0 to 3 that reaches VDD logic passes an AND clamp on the VDD side,
controlled by the power sequencer, so the chip must not add isolation cells of its own
at these boundaries. Every clamp holds zero.

=============  =========================================================  =====
Clamp group    Outputs of tiles 0 to 3                                    Value
=============  =========================================================  =====
``iso_chain``  tile 3's ``chain_out`` (partial sums and token) into       0
               tile 4
``iso_io``     tile 3's ``status_out`` into tile 4, ``ant_tready`` of     0
               tiles 0 to 3 (ports ``ant0_tready`` to ``ant3_tready``),
               ``scan_out`` of tiles 0 to 3 (``scan_out[15:0]``)
=============  =========================================================  =====

While tiles 0 to 3 are isolated in function, ``ant0_tready`` to ``ant3_tready`` and
``scan_out[15:0]`` read 0. The power intent is in the hand-off's UPF. It defines the
domains ``PD_TOP`` (the whole block) and ``PD_SW`` (``u_tile0`` to ``u_tile3``), the
supply ports and nets, the two clamp groups as the isolation of ``PD_SW`` at its parent
with clamp value 0 (the cells are already in the netlist, so nothing is to be mapped),
and the power states ``all_on`` and ``muted`` (VDD_SW off).

Scan
----

============  =====  ==============================================================
Port          Width  Use
============  =====  ==============================================================
scan_mode     1      test mode, low in function
scan_en       1      shift enable, low in function
scan_in       36     chain inputs, bits ``4t + 3 : 4t`` for tile ``t``, 35 to 32 for
                     the top
scan_out      36     chain outputs, same order
============  =====  ==============================================================

The chains shift at 100 MHz. ``scan_mode`` takes tiles 0 to 3 out of isolation and reset,
makes every clock gate transparent and passes the resets straight through (see the
specification, section Scan).

Programming
-----------

Start-up
~~~~~~~~

#. Apply both supplies and hold rst_n and presetn low for at least their minimum lengths
   with both clocks running, then release them.
#. If memory test is wanted, run BIST now (see below), because it destroys the memory
   contents.
#. Write CARRIER (subbands minus one and PRBs of the last subband) and WEIGHT_SHIFT. For
   a 100 MHz carrier the reset values apply: CARRIER = 0x0000030F (16 subbands, 3 PRBs in
   the last) and WEIGHT_SHIFT = 12. Set PM_PGOOD, PM_TIMEOUT and PM_OFF_WAIT if the power
   manager needs other values.
#. Write the weights of slot 0 through the memory window (memories 4 to 6), if data must
   give meaningful layers before the first formed slot switches in. Slot 0 is active
   after reset and the first formation writes slot 1.
#. Set IRQ_ENABLE for the events the software handles (FORMED, SWITCHED, PGOOD_LOST,
   PM_TIMEOUT). The ``irq`` port is high while an enabled event is pending. It is
   synchronized to pclk, so it follows IRQ_STATUS two to three pclk cycles late.
#. Set CTRL.FORM_EN and CTRL.ENABLE (CTRL = 0x5). FORM_EN must be set before the last
   estimate beat of a slot, or those estimates form no weights.
#. Start the antenna and estimate streams. Tiles 4 to 7 run alone until tiles 0 to 3 have
   powered up and joined at a start of symbol.

CARRIER may change only while CTRL.ENABLE and CTRL.FORM_EN are clear and no estimates are
streaming. WEIGHT_SHIFT can be written at any time. A formation latches it when its Gram
rows are all stored and the Givens engine starts, up to a slot after the formation
starts, so a write while STATUS.FORMING is set may still reach the formation under way.

A slot's weights are formed once its estimates are complete and switch in at the next
slot boundary after the formation. IRQ_STATUS.FORMED marks a formed slot and
IRQ_STATUS.SWITCHED its switch. STATUS bit 10 gives the active slot.

Mute and unmute
~~~~~~~~~~~~~~~

To mute, set CTRL.MUTE and leave ENABLE and FORM_EN set. The next formation latches the
16-antenna mask, and when its slot switches in, tiles 0 to 3 leave the chain at the end
of the symbol and VDD_SW is requested off. STATUS.MUTED (bit 0) rises when tile 4 takes
over as head, and STATUS bits 7:4 read 7 (MUTED) once the power manager has answered.
Once the switch has armed the mute, clearing CTRL.MUTE no longer stops it. The block
completes the mute and then powers tiles 0 to 3 up again at once, as for an unmute.

To unmute, clear CTRL.MUTE. The block requests VDD_SW at once, brings tiles 0 to 3 up and
joins them at a start of symbol (antenna streams 0 to 3 aligned as given in section
Clocks, modes and port budgets), when STATUS bits 7:4 read 4 (RUN) and STATUS.MUTED
falls. Tiles 0 to 3 take the active slot's weights at the join, and those are zero on
antennas 0 to 15 until a slot formed after the join switches in, which STATUS bit 11
shows by falling.

FAULT (STATUS bits 7:4 read 8) is left by rst_n, or towards MUTED once CTRL.MUTE is set,
the sequencer has been in FAULT for PM_OFF_WAIT cycles and ``pm_sw_pgood`` is low. After
IRQ_STATUS.PM_TIMEOUT the block goes on with 16 antennas and the software may reset it
when convenient. After IRQ_STATUS.PGOOD_LOST the block has flushed its data path by
itself: the symbol that was being sent ends without ``lyr_tlast``, the next layer carries
the restart bit ``lyr_tuser[3]``, and the block goes on with 16 antennas from the next
start of symbol. The packetizer must drop a symbol that a restart bit ends. To bring
tiles 0 to 3 back, set CTRL.MUTE and clear it once the power manager has had time to
restore VDD_SW.

Memory test
~~~~~~~~~~~

BIST runs March C- on all twelve memories at once through their wrappers. It starts with
a write of 1 to BIST_CTRL while STATUS.ENGINES_IDLE is set (interface document, section
Registers). STATUS.BIST_BUSY is set while it runs, during
which ``est_tready`` is low. At the end STATUS.BIST_DONE is set, IRQ_STATUS.BIST_DONE is
raised, and BIST_RESULT has a fail flag for each memory, also summarized in
STATUS.BIST_FAIL. These three hold until BIST starts again or rst_n, and clearing
IRQ_STATUS.BIST_DONE leaves them.

====  ==========  ===================  ======
Bit   Memory      Macro                Words
====  ==========  ===================  ======
0-3   estimate    fakeram_256x128      256
4-9   weight      fakeram_256x128      256
10    workspace   fakeregfile_128x64   128
11    workspace   fakeregfile_128x64   128
====  ==========  ===================  ======

A 256-word memory takes 2,560 cycles of March C- (five reads and five writes of every
word), and the workspaces run the same sequence on their 128 words. The memory contents
are lost, so the weights of slot 0 must be written again afterwards.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from their final
databases, and ``make mbist`` runs the memory test on the final netlists. The folder
holds one subfolder a level and a manifest.

========================================  ====================================================
File                                      Contents
========================================  ====================================================
``ulbf/ulbf.gds``                         layout of the block with the tiles merged in. The
                                          SRAM cells are empty, because the kit has only
                                          their abstracts
``ulbf/ulbf.lef``                         abstract for the SoC
``ulbf/ulbf_SS.lib``, ``_TT``, ``_FF``    timing model at each corner, functional mode
``ulbf/ulbf.v``                           final netlist after routing and ECOs
``ulbf/ulbf.spef``                        extracted parasitics of the top level
``ulbf/ulbf_func.sdc``, ``_mute``,        constraints of each mode
``_shift``
``ulbf/ulbf.upf``                         power intent
``ulbf_tile/``                            the same views of the tile (GDS, LEF, Liberty,
                                          netlist, SPEF), and its SDC in func and shift
``MANIFEST``                              sha256 and size of every file, the commit and the
                                          database folders they came from
``logs/``                                 the SDC measurements and checks
========================================  ====================================================

The tile's views are for reading the top's netlist. The tile has no mute mode of its
own, because it is either on or off. The kit's extraction rules hold a single corner, so
one SPEF a level serves SS, TT and FF. The top's SPEF covers its own nets, and the tiles'
nets are in the tile's SPEF, to be read once for each instance ``u_tile0`` to
``u_tile7``. The manifest's commit reads "modified" when the checkout differed from it.

Each SDC is self-contained. The project's constraints find the reference register of the
port budgets with a procedure of the sign-off installation, so the hand-off's copy is
generated by a script that measures that register on the final database and writes its
pin into the delays. ``make handoff`` reads every copy in plain sta with the hand-off's
Liberty, netlist and SPEF, and fails on any error or warning. Times are in ps and
capacitances in fF, the units of the kit's Liberty. Note that in shift OpenSTA with the
kit's Liberty passes no clock through a clock gate whose test enable is held at 1, so
the registers behind the clock gates lose their clock in that mode unless the Liberty is
corrected.

What the Liberty views leave out
--------------------------------

Each Liberty view of the top is written in a session of its own corner, from the final
database and its extracted parasitics, with the functional constraints and ideal inputs
(no driving cell, since the model would otherwise add the driver's delay to every arc).
Several things are therefore not in it.

* The models are at nominal delay. The 5% on-chip-variation derate of the constraints,
  and the 10% that they put on the typical-only SRAM models, are left out, so the SoC's
  own derate must cover the arcs.
* The SRAMs have only typical abstracts in the kit, so every arc through an SRAM is an
  estimate at every corner.
* The mute and shift modes have no views. The arcs are those of the functional mode.
* The insertion delay sits in the arcs, and the clock pin's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` give its spread over the registers inside.
* The views carry no power figures.

Inside the top, the tiles are timed through their own views, which are written the same
way but carry the tile's own derate in their setup and hold arcs. The tile's session
writes each view twice, once at nominal delay and once with every cell and net delay
annotated at 0.95 of its early and 1.05 of its late value, and takes the setup and hold
arcs from the second. A setup arc then holds the late data path and the early clock
inside the tile, and a hold arc the early data path and the late clock. The
clock-to-output arcs stay nominal, because the top derates a macro's delay arcs itself
and never its check arcs. They hold a single, late value, so an output's earliest change
reads as that value less 5% at the top.

What a tile's view cannot show is how the top's clock tap and port drivers load and slow
the tile's first cells, because each arc is a single number timed from an ideal clock pin
and ideal input slews. Every port budget of the tile keeps 10 ps of its margin for that
(specification, section Budgets between tile and top), and the tile's clock pin drives
one buffer beside it, so the pin is a small load.

Open items
----------

* The hand-off was last made from the third pass of the top and the tile of the same
  pass, not from the databases of the rebuild at the present die.
* The block is not signed off. The open sign-off items stand in the README.
* Static drop of each rail on the present die, against the shares above.
* The memory test on the final netlists of the rebuild.
