tetepare-ulbf integration notes
===============================

``ulbf`` is a hard macro, a strip eight times as long as it is tall (about 994 by
124 um with the present tile outline), that combines 32 antenna streams into
eight layers with zero-forcing weights it forms itself. The SoC places one per 100 MHz
carrier, with the antenna front end along its south edge and the fronthaul packetizer to
the north. Tiles 0 to 3, the four western tiles, sit on their own supply so that the
chip's power manager can remove it when the unit mutes to 16 antennas. These notes list
what the chip must provide. The ports and registers are specified in the interface
document (tetepare-ulbf interface) and the function in the specification (tetepare-ulbf
specification).

Supplies and power intent
-------------------------

========  ==========================================================================
Supply    Use
========  ==========================================================================
VDD       the top region, tiles 4 to 7, the port strip and the clamps between tiles
          3 and 4, always on while the block is used
VDD_SW    tiles 0 to 3 (``u_tile0`` to ``u_tile3``), switched by the chip's power
          manager
VSS       common ground of both domains
========  ==========================================================================

VDD_SW has the same voltage as VDD, so the block needs no level shifters. The power
switch belongs to the chip and is not part of the macro. Each supply has its own mesh on
M8 and M9 and its own bumps on the 50 um grid, VDD_SW only over tiles 0 to 3. Every output
of tiles 0 to 3 that reaches VDD logic passes an AND clamp on the VDD side, controlled by
the power sequencer, so the chip must not add isolation cells of its own at these
boundaries.

The power intent is written in UPF. It defines the domains ``PD_TOP`` (the whole block)
and ``PD_SW`` (``u_tile0`` to ``u_tile3``). The supply nets and ports, the power states
(both on, VDD_SW off) and the description of the existing clamps as the isolation of
``PD_SW`` are planned.

Power manager
-------------

The block and the chip's power manager talk through a four-phase handshake on two
asynchronous wires.

#. The block raises ``pm_sw_off_req`` when it has isolated tiles 0 to 3 and wants VDD_SW
   removed. The power manager removes VDD_SW and then pulls ``pm_sw_pgood`` low.
#. The block lowers ``pm_sw_off_req`` when it wants VDD_SW back. The power manager
   restores VDD_SW and raises ``pm_sw_pgood`` once the supply is good.

The power manager must meet these rules.

* ``pm_sw_pgood`` changes only in answer to a change of ``pm_sw_off_req``, and never
  glitches. A fall that was not requested puts the sequencer in FAULT and flushes the
  data path, and the block goes on with 16 antennas (see the specification, section Loss
  of VDD_SW).
* Every answer comes within PM_TIMEOUT clk cycles (reset 100,000, 100 us), or the
  sequencer enters FAULT and raises IRQ_STATUS.PM_TIMEOUT.
* Its longest response to an off request, including one that the block withdraws
  halfway, must not exceed PM_OFF_WAIT clk cycles (reset 10,000, 10 us). After every
  rst_n the block drops ``pm_sw_off_req`` and waits that long before it starts to power
  up, so that a request withdrawn by the reset has run its course first. PM_OFF_WAIT
  must be set to the power manager's figure if the reset value is too short.
* ``pm_sw_pgood`` must stay high for PM_PGOOD clk cycles (reset 256) before the block
  starts the clock of tiles 0 to 3. A supply that needs longer to settle after
  ``pm_sw_pgood`` rises needs a larger PM_PGOOD.

``pm_sw_off_req`` comes from a register on clk and never glitches. ``pm_sw_pgood`` passes
a two-flop synchronizer inside the block. In ``scan_mode`` the block holds
``pm_sw_off_req`` low, so VDD_SW must be on during scan test.

Clocks and resets
-----------------

=========  ===========================  ===================================================
Port       Requirement                  Notes
=========  ===========================  ===================================================
clk        1.0 GHz, 100 MHz in shift    enters at the middle of the south edge
pclk       100 MHz                      asynchronous to clk
rst_n      active low, asynchronous     resets the clk domain
presetn    active low, asynchronous     resets the APB slave, asynchronous to rst_n
=========  ===========================  ===================================================

Both resets are released through synchronizers inside the block, so they may rise at any
time. Their minimum low times, and what each does when it is asserted alone, are given in
the interface document, section Resets. After rst_n the block powers tiles 0 to 3 up by
itself, which takes PM_OFF_WAIT plus PM_PGOOD plus 16 clk cycles once ``pm_sw_pgood`` is
high (about 10.3 us with the reset values). Until then it combines 16 antennas.

Port timing
-----------

The budgets below are the specification's port limits. A budget is the part of the clock
period that belongs to the logic outside the block: an input may arrive that long after
the clock edge, and an output must be there that long before the next edge. Hold budgets
are zero at every port. The block's own timing assumes a BUFx4 driver (RVT) on every
input and a 5 fF load on every output.

===================================  ======  ==============  ==============
Ports                                Clock   Input budget    Output budget
===================================  ======  ==============  ==============
``ant*`` (eight antenna streams)     clk     450 ps          450 ps
``est_*``                            clk     450 ps          450 ps
``lyr_*``                            clk     400 ps          400 ps
``apb_*``                            pclk    4.5 ns          4.5 ns
``irq``                              pclk                    4.5 ns
``pm_sw_pgood``                      none    asynchronous
``pm_sw_off_req``                    none                    asynchronous
``rst_n``, ``presetn``               none    asynchronous
===================================  ======  ==============  ==============

The antenna ports stand over their tiles on the south edge, and the estimate ports south
below the estimate memories at the east end. The layer ports leave north above the output
stage, and the APB, interrupt and handshake ports north further east. The streams are
AXI4-Stream and may be held by ``tready`` at any time. The antenna streams are held for
about 100 cycles after CTRL.ENABLE and during the drain of a mute, and ``est_tready`` is
low from the end of a slot's estimates until the weight former has read them (about
49,000 cycles or more, see the specification, section Formation timeline).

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
specification, section Scan). The scan outputs of tiles 0 to 3 read zero while those tiles
are isolated in function.

Programming
-----------

Start-up
~~~~~~~~

#. Apply both supplies and hold rst_n and presetn low for at least their minimum lengths,
   then release them.
#. If memory test is wanted, run BIST now (see below), because it destroys the memory
   contents.
#. Write CARRIER (subbands minus one and PRBs of the last subband) and WEIGHT_SHIFT. For
   a 100 MHz carrier the reset values apply: CARRIER = 0x0000030F (16 subbands, 3 PRBs in
   the last) and WEIGHT_SHIFT = 12. Set PM_PGOOD, PM_TIMEOUT and PM_OFF_WAIT if the power
   manager needs other values. A write to them takes effect within two cycles, also in a
   wait that is running.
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
streaming. WEIGHT_SHIFT is latched when a formation starts and can be written at any
time.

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
joins them at a start of symbol, when STATUS bits 7:4 read 4 (RUN) and STATUS.MUTED
falls. Tiles 0 to 3 carry zero weights until a slot formed after the join switches in,
which STATUS bit 11 shows by falling.

FAULT (STATUS bits 7:4 read 8) is left by rst_n, or towards MUTED once CTRL.MUTE is set
while ``pm_sw_pgood`` is low. After IRQ_STATUS.PM_TIMEOUT the block goes on with 16
antennas and the software may reset it when convenient. After IRQ_STATUS.PGOOD_LOST the
block has flushed its data path by itself: the symbol that was being sent ends without
``lyr_tlast``, the next layer carries the restart bit ``lyr_tuser[3]``, and the block goes
on with 16 antennas from the next start of symbol. The packetizer must drop a symbol that
a restart bit ends. To bring tiles 0 to 3 back, set CTRL.MUTE and clear it once the power
manager has had time to restore VDD_SW.

Memory test
~~~~~~~~~~~

BIST runs March C- on all twelve memories through their wrappers. It starts with a write
of 1 to BIST_CTRL while STATUS.ENGINES_IDLE is set (CTRL.ENABLE clear, no formation, the
estimate accumulator idle). STATUS.BIST_BUSY is set while it runs, during which
``est_tready`` is low. At the end STATUS.BIST_DONE is set, IRQ_STATUS.BIST_DONE is
raised, and BIST_RESULT has a fail flag for each memory (0 to 3 estimate, 4 to 9 weight,
10 and 11 workspace), also summarized in STATUS.BIST_FAIL. The memory contents are lost,
so the weights of slot 0 must be written again afterwards.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed tools.

=======  ======================================================================  =============================
View     Contents                                                                Make target
=======  ======================================================================  =============================
GDS      ``ulbf`` with the tiles merged in, and ``ulbf_tile``                    ``gds-top``, ``gds-tile``
LEF      ``ulbf`` abstract for the SoC (``build/ulbf/ulbf.lef``)                 ``abstract-top``
LEF      ``ulbf_tile`` abstract for the top                                      ``abstract-tile``
Liberty  ``ulbf`` at SS, TT and FF, functional mode (``ulbf_SS.lib`` and so on)  ``abstract-top``
Liberty  ``ulbf_tile`` at SS, TT and FF                                          ``abstract-tile``
netlist  synthesized ``ulbf_tile`` and ``ulbf``                                  ``synth-tile``, ``synth-top``
netlist  final netlists after routing and ECOs (``final.v`` of each level)       ``gds-tile``, ``final-top``
SPEF     extracted parasitics of each level (``final.spef``)                     ``gds-tile``, ``final-top``
SDC      ``ulbf`` in func, mute and shift, ``ulbf_tile`` in func and shift       ``flow/constraints``
UPF      ``ulbf``, its domains                                                   ``flow/ulbf``
=======  ======================================================================  =============================

Each Liberty view is written in a session of its own corner, from the final database and
its extracted parasitics, with the inputs driven ideally. The models are at nominal delay:
``write_timing_model`` leaves out the 5% on-chip-variation derate of the constraints, so
the SoC's own derate must cover the arcs. The clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` give the spread of the insertion delay over the registers inside
(about 436 to 865 ps at SS). Every view that contains the SRAMs rests on their
typical-only abstracts, so their timing is an estimate.

Inside the top, the tiles are timed through their own views, which are written the same
way, a corner a session, but carry the tile's own derate in their setup and hold arcs.
``write_timing_model`` sets the constraints' derates aside (a view written with them
and one written without were the same to the byte), so the session writes the view a
second time with every cell and net delay annotated at 0.95 of its early and 1.05 of its
late value, and takes the setup and hold arcs from that one. A setup arc then holds the
late data path and the early clock inside the tile, and a hold arc the early data path
and the late clock, so both sides of the derate are there. The clock-to-output arcs stay
nominal, because the top derates a macro's delay arcs itself (never its check arcs).
They hold a single, late value, so an output's earliest change reads as that value less
5% at the top.

What the tile's views cannot show is how the top's clock tap and port drivers load and
slow the tile's first cells, because each arc is a single number timed from an ideal
clock pin and ideal input slews. Every port budget of the tile keeps 10 ps of its margin
for that (tetepare-ulbf specification, section Budgets between tile and top), and the
tile's clock pin drives one buffer beside it, so the pin is a small load. On the earlier
tile, whose pin net held about 100 um of wire, the views read 49.5 ps more slack than
flat timing at an antenna pin (run record "Top, third pass", section "Flat timing at SS:
the antenna-port miss traced"): 19.2 ps of it was the tile's derate, which the views now
carry, and 33.0 ps the model of the clock pin.
