Design review
=============

The plan was reviewed against the requirements before design work started, by working
concrete cases through it: ordinary operation, limits, errors and mode changes, and the
budgets. Each row gives the failing case that was found, its severity, the change made
to the plan (or the reason for none) and the test or run that covers it. A cover marked
"planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With two weight sets a tile's idle set had three writers. A Gram job wrote
       ``conj(H0)`` into the set that already held the next subband's weights, and the
       swap made it active for 216 subcarriers. A weight write sent west right behind a
       swap job also reached tile 7 before that job had used the old set.
     - high
     - Three sets per tile, two for data and one for Gram jobs. Every job and weight
       write names its set, and a write waits until every job using the set has left
       tile 7.
     - ``+test=streams`` (subband swaps under back-pressure) and ``+test=gram_gaps``
       (Gram jobs in idle gaps at subband ends while data runs)
   * - DR-02
     - At 8 cycles a subcarrier no chain cycle is idle, so Gram jobs that only used idle
       cycles never ran and est_tready stayed low.
     - medium
     - Gram jobs run when the chain is free, which a sounding symbol guarantees
       (35,700 cycles), and each G waits in its subband's rows of the forming slot.
     - ``+test=workload`` (sounding gap, at most 8.0 cycles a subcarrier) and
       ``+test=formation`` with formation_flat (slot switch seen)
   * - DR-03
     - A 4-subcarrier input FIFO gave 7.0 cycles a subcarrier only at a 2-cycle hop with
       the entry freed at once. The credit loop of 35 to 43 cycles gave 8.75 to 10.75.
       A 48-layer output FIFO had almost no slack over its 40 to 47 layer loop.
     - high
     - Input FIFO of 8 subcarriers and output FIFO of 64 layers, derived from the credit
       loops in the specification.
     - ``+test=workload`` with every tvalid and lyr_tready high. Planned: the same
       with one extra register in the tile's partial-sum path
   * - DR-04
     - The estimate sum over 18 PRBs needs 21 bits and the word holds 16, and the 3-PRB
       last subband came out 15.6 dB louder than the rest.
     - medium
     - Each PRB's estimate is scaled by the reciprocal of its subband's PRB count before
       the add, so the memory holds the mean.
     - ``+test=formation`` with formation_flat and formation_fullscale
   * - DR-05
     - With 5 or 6 lanes a Gram column finishes 8 entries in 6 or 7 cycles, and
       back-to-back columns overran the workspace's single write port.
     - low
     - Gram columns at most one every 8 cycles, and the chain receiver buffers a whole
       column before its row is written.
     - ``tb/lanes.sh`` (the bench's runs on builds with LANES 5 and 6). No direct check
       of one workspace write a cycle
   * - DR-06
     - After unmute the scheduler still held the credits of tiles 0 to 3 from before the
       mute, and each muted stream held one stale beat, so tiles 0 to 3 ran a subcarrier
       behind until rst_n.
     - high
     - The tiles' reset clears their credits, tiles drop beats until a start of symbol,
       and the joining job is the first one whose subcarrier starts a symbol in all
       eight FIFO heads.
     - ``+test=mute`` (streams 0 to 3 holding beats at the off request, unmute, the
       32-antenna case bit-exact afterwards) and the tile's assertion that no data job
       finds its FIFO empty
   * - DR-07
     - An unmute 200 ns after a mute saw power-good still high and released the tiles
       while VDD_SW was falling. A rst_n alone while muted restarted the tiles with no
       supply.
     - high
     - Four-phase handshake. The sequencer's reset state is isolated, and it leaves it
       only through the power-up path after the synchronized power-good has stayed high
       for a set count.
     - power sequencer unit bench (every transition, rst_n alone in every state).
       Planned: ``+test=mute`` with the power manager model and no unknown value in an
       always-on flop
   * - DR-08
     - A mute in the middle of a formation mixed 32- and 16-antenna Gram columns, and
       weights formed while muted reloaded non-zero columns into tiles 0 to 3.
     - medium
     - Mute and unmute take effect at a slot switch. A formation latches its antenna
       mask, and masked tiles get zero Gram weights and zero weight columns.
     - ``+test=formation`` with formation_mask16 (mask latched). Planned: mute
       requested during a formation, next slot's weights against the 16-antenna model
   * - DR-09
     - In shift the isolation, head mode, tile reset and pm_sw_off_req came from
       sequencer flops that shift, so the clamps corrupted the chains of tiles 0 to 3.
       Scan outputs of tiles 0 to 3 were not clamped.
     - medium
     - scan_mode forces isolation, head mode and the tiles' reset off and holds
       pm_sw_off_req low in a wrapper at the sequencer's outputs. Scan outputs of tiles 0
       to 3 are clamped.
     - power sequencer unit bench (``scan_mode`` overrides). Planned: scan shift
       simulation through every chain
   * - DR-10
     - The locked cell counts are twice the planned size, and sign-off accepts 1.5 times
       that.
     - low
     - None. The counts are estimates and the lock is a ceiling against a runaway
       netlist. LANES sets the size.
     - first synthesis record in runs/ (42,830 cells a tile, 117,466 of the top's own,
       LANES kept at 4)
   * - DR-11
     - With one feed point per bump the top's SRAM current alone read about 1.8% of drop,
       and tiles 0 to 3 had four or five VDD_SW bumps.
     - high
     - Bumps feed the mesh across their pads, M8 and M9 form a dense mesh, bump columns
       at x = 25 + 50k um, and the split is 2.0% top and 0.4% tile.
     - planned: early power-grid analysis with the bump feed points; sign-off's ir check
   * - DR-12
     - The 2.4% limit at workload power equals 3% at 1.25 times peak only if the workload
       is the peak case, and a full-rate run had the weight engine idle.
     - medium
     - The sustained workload overlaps full-rate data with the Givens engine, the weight
       former and the estimate stream, and the power window covers that overlap.
     - ``+test=workload`` (formation running at the window start, window figures).
       Planned: the power report's instances
   * - DR-13
     - Tiles and SRAMs fill 71.8% of the first die, so sign-off's utilization can never
       read 54% at the top.
     - medium
     - The top's utilization is its cells and SRAMs over the die less the tile outlines,
       measured by the project's floorplan check, and the outline is recomputed from the
       first synthesis.
     - floorplan check on the placed tile. Planned: the same on the placed top
   * - DR-14
     - A formation started as soon as the next slot's estimates were complete. When the
       previous formed slot was still waiting for its switch, the new Gram jobs stored
       their rows in the forming slot, which was that finished slot, and overwrote
       weights that were about to come into use.
     - high
     - Gram jobs of a formation are held until the finished slot has switched in. The
       estimates wait meanwhile behind est_tready.
     - directed test ``gram_hold`` (a second estimate set completes while the formed
       slot waits, then the layers on that slot and both slots' rows)
   * - DR-15
     - An unmute cleared isolation together with head mode at the joining job. The
       joining job needs every FIFO head to show a start of symbol, but tiles 0 to 3
       report their samples on the status vector and take beats on ant_tready, both
       behind their own clamps, so the join never came.
     - high
     - The tready, status and scan clamps have their own control and are released with
       the tiles' reset. The partial-sum clamp and head mode stay on until the joining
       job.
     - power sequencer unit bench (outputs in JOIN_WAIT) and ``+test=mute`` (tiles 0 to
       3 join and 32 antennas return)
   * - DR-16
     - An rst_n while the off request was raised returned the sequencer to its reset
       state, which lowered the request and, with power-good still high, started the
       clock of tiles 0 to 3 and released their reset while their supply was being
       removed.
     - high
     - After every reset the sequencer stays isolated for PM_OFF_WAIT, the power
       manager's longest off response, before it starts the power-up path.
     - power sequencer unit bench (rst_n alone in every state) and directed test
       ``reset_off_request`` (rst_n 10 cycles after the off request, power-good falling
       2 us after it)
   * - DR-17
     - The slot switch was taken at the slot boundary, but the loader fetches subband 0
       of the next symbol while the last subband of the present one runs. Subband 0 of
       the new slot's first symbol then used the old slot's weights, and the rest of the
       symbol the new ones.
     - medium
     - The switch is decided once, when the loader fetches subband 0 after a symbol
       marked last-of-slot, and the decision holds for the whole slot and for the mute
       that it arms.
     - ``+test=formation`` with formation_flat (a marked symbol, then a whole symbol on
       the formed slot) and ``+test=mute`` (slot 1 active before the marked symbol's last
       two subcarriers arrive)
   * - DR-18
     - An unrequested fall of power-good while tiles 0 to 3 are in the chain isolates
       them at once. One or two jobs whose tokens had passed tile 4 on the bus never
       come back, yet keep their queue entry, their weight-set count and their credits.
       Later layers are attributed to the wrong job, and the loader never releases the
       set, so the combiner stops at the next subband.
     - high
     - The fall starts a flush of 16 cycles that resets
       tiles 4 to 7, the scheduler, the bus driver, the chain receiver, the weight loader
       and the Gram feeder, empties the output FIFO and restarts a formation that is in
       its Gram phase, which then latches the 16-antenna mask. The block starts again on
       tiles 4 to 7 at the next start of symbol, and ``lyr_tuser[3]`` marks the first
       layer after the cut symbol. A second flush realigns tiles 4 to 7 when a start of
       symbol falls between them. Setting and clearing CTRL.MUTE brings tiles 0 to 3
       back without rst_n.
     - directed tests ``pgood_fault`` (a fall in each of the eight cycles of the job
       spacing, the cut symbol, the restart bit, a whole 16-antenna symbol after it and
       the way back to 32 antennas) and ``pgood_stall`` (the same with ``lyr_tready``
       low), and the bench's restart-bit check
   * - DR-19
     - The func mode's case analysis held isolation off and head mode low. Constants
       remove the clamp gates' control and tile 4's head-mode paths from timing, so the
       paths from the sequencer's registers through the clamps and into tile 4 were
       never timed, although they switch in func whenever the tiles leave or join.
     - medium
     - No case value on isolation or head mode in func. They are timed from their
       registers. Because the sequencer is up to 1000 um from tile 0, isolation, the
       clock enable and the reset of tiles 0 to 3 pass three register stages and head
       mode and the chain clamp two, with the off request delayed to match. A second
       power-good synchronizer beside the I/O clamps keeps an unrequested loss isolated
       within three cycles.
     - top func constraints (case values on the scan pins only), ``+test=mute`` and
       ``+test=resets`` (power-down order, clamps while VDD_SW is off), and the top's
       placement, where every path of func meets at SS with ideal clocks (the last
       stages fixed under tiles 0 to 3). Planned: sign-off's timing of the top in func
       with the clock tree
   * - DR-20
     - CTRL.ENABLE is cleared and set again in the last subband of a last-of-slot
       symbol, after the switch to a formed slot has been decided. The pause clears
       both set tags, so the loader loads that subband again under the old slot's tag,
       but the weight port reads the active slot, which is already the new one. The
       rest of the marked symbol leaves with the new slot's weights.
     - medium
     - The loader reads the slot that its tag names, through the weight port
       multiplexer. The next formation writes that old slot, so it starts only once the
       scheduler has left the marked symbol and no load reads the old slot. Found after
       the RTL freeze, so the top needs a new synthesis.
     - directed tests ``pause_after_switch`` (subcarriers 224 to 251 of the marked symbol
       on slot 0's weights) and ``pause_pending`` (the same pause while the next
       estimates wait for their formation, which must not start)
   * - DR-21
     - Review of the DR-18 flush. A fault moves to MUTED 16 cycles after it raised
       ``pm_sw_off_req``, and an unmute then withdraws the off request long before the
       power manager's longest response, the case that OFF_WAIT exists for. The same
       holds after a timeout.
     - medium
     - FAULT leads to MUTED only after PM_OFF_WAIT cycles in the state, with CTRL.MUTE
       set and power-good low. A mute or unmute pending at the fault is dropped.
     - sequencer unit bench (FAULT lasts PM_OFF_WAIT cycles before MUTED; FAULT holds
       while CTRL.MUTE is clear), ``pgood_fault`` (the way back to 32 antennas)
   * - DR-22
     - Review of the DR-18 flush. The restart of a formation cleared FORMING for a few
       cycles, which let ENGINES_IDLE read true (a BIST start or a memory window write
       could destroy the held estimates) and, with FORM_EN cleared, let ``est_tready``
       rise over them.
     - medium
     - A restarted formation keeps FORMING set and restarts from the held estimates
       whatever FORM_EN.
     - directed test ``pgood_gram`` (fall in the Gram phase with FORM_EN cleared:
       FORMING stays set, and the formed rows equal the model's 16-antenna rows)
   * - DR-23
     - Review of the DR-18 flush. A rst_n in mid-traffic can leave tiles 4 to 7 on
       different starts of symbol, exactly as a flush can, but the alignment check ran
       only after a fall.
     - medium
     - The scheduler checks the alignment after every reset except a realignment, so
       after rst_n too (the window itself is set by DR-28).
     - directed test ``realign_reset`` (rst_n after the start of a symbol reached tiles 4
       to 6 but not tile 7, with the alignment window ending once in OFF_WAIT and once in
       JOIN_WAIT: one flush of 17 cycles, then all 32 antennas against the model)
   * - DR-24
     - Review of the DR-18 flush, lesser cases. A fall in JOIN_WAIT flushed although no
       job passes tiles 0 to 3. The second power-good synchronizer and the flush were
       not overridden in ``scan_mode``. The restart bit's place and the number of
       symbols that a fall can cost were not stated, and the pin counts missed the
       fourth ``lyr_tuser`` bit.
     - low
     - No flush for a fall in JOIN_WAIT (the scheduler drops its joining state).
       ``scan_mode`` forces the flush and that synchronizer's clamps off. The restart
       flag is held in the output stage, at most three symbols are lost behind one
       restart bit, and the north edge has 129 pins.
     - sequencer unit bench (no flush in JOIN_WAIT, flush forced off in scan_mode)
   * - DR-25
     - A formation started while tiles 0 to 3 wait to join, with CTRL.ENABLE clear,
       never ends (STATUS stays 0x00010131). Gram jobs need no CTRL.ENABLE and go to
       tiles 4 to 7 alone while tile 4 is the head, but the Gram feeder holds every
       column until the join, and the join is a data job that needs CTRL.ENABLE.
     - medium
     - The Gram feeder no longer waits for the join. Its columns go to tiles 4 to 7
       alone while tile 4 is the head, so the formation completes with the 16-antenna
       mask. A column counts as being sent from the cycle in which the feeder could start
       it, because that cycle decides whether tiles 0 to 3 get its samples, and the
       joining job waits for it. The feeder had waited for the join because a join
       issued in that cycle sent the column's token to tiles 0 to 3 with no samples.
     - directed test ``join_wait_formation`` (FORMED set in JOIN_WAIT, and the 16 formed
       rows equal the model's 16-antenna rows)
   * - DR-26
     - Every job of a marked symbol sets the loader's slot-end mark again, including the
       jobs after the switch is decided, so the next, unmarked symbol decides again in its
       last subband. A formation that completes before that subband is switched in one
       slot early, and that symbol and the rest of the slot use its weights.
     - high
     - The scheduler marks the slot end only on the first job of a marked symbol
       (the plan, section Slot switch). A pause inside the marked symbol and a flush
       keep the mark in the slot control.
     - directed test ``slot_switch_once`` (formation B completes while the symbol after
       the marked one waits at its last subband: that symbol and two more unmarked ones
       must keep A's weights, and B is switched in only at the next marked symbol). It
       failed on the RTL before the fix and passes after it, with the other 11 directed
       tests
   * - DR-27
     - Tiles 0 to 3 join one symbol late when their streams lag those of tiles 4 to 7 by
       more than about 16 cycles. The join rule took three subcarriers in each of tiles 4
       to 7, with none in tiles 0 to 3, to mean that tiles 0 to 3 came up after the start
       of symbol, which covers 16 to 24 cycles at full rate (6 with the fastest sources),
       less than the 32 cycles of skew. Tiles 0 to 3 then stored that symbol and joined
       it to the next one of tiles 4 to 7.
     - high
     - At a start in the heads of tiles 4 to 7 the scheduler waits until stream
       positions show, for each of tiles 0 to 3, whether it took that start or its stream
       is past it. If only some of them took it, the scheduler asks the sequencer to reset
       them again (``rejoin``, back to CLOCK_START without a flush).
     - directed test ``join_lag`` (lags of streams 0 to 3 across 0 to 32 cycles at full
       rate and with faster sources: one symbol of tiles 0 to 3 and 4 to 7 on every layer
       from the join on); sequencer unit bench (rejoin)
   * - DR-28
     - After a flush or rst_n, tiles 4 to 7 can stay on different symbols. The alignment
       check inferred a split from time: a tile that lost the start had to hold nothing
       for 256 cycles, and the realignment was to land inside the symbol 256 cycles after
       the split. Sources with a backlog deliver at one beat a cycle, and one subband of
       3 PRBs lasts 288 cycles at full rate, so a split tile could reach the next start
       within 256 cycles, or the realignment could split the tiles again.
     - high
     - The window starts when a FIFO of tiles 4 to 7 becomes full, which happens only
       when no job can run, and ends 28 cycles later. A tile on the same symbol holds its
       first subcarrier by then, and a tile that lost the start is still at least 18
       cycles from the next one when the realignment closes the streams.
     - directed tests ``realign_backlog`` (sources with a backlog, a fall between the
       starts of tiles 4 to 6 and tile 7, also after a ``lyr_tready`` stall and a rst_n
       in traffic) and ``realign_short`` (3 PRBs at full rate, tile 4 26 cycles ahead),
       and ``realign_reset``
   * - DR-29
     - The tiles' functional checks fire in ``scan_mode``, which is legal input:
       ``slot0_latency`` in tile 4 after a power-up timeout and ``scan_mode`` with
       ``scan_en`` low, and the job checks of the tile control and the top's chain
       receiver in the same run. ``token_after_job_end`` was skipped in every cycle in
       which head mode changed, at every join and planned mute too.
     - low
     - Every functional check of the tiles, the chain receiver, the Gram feeder and the
       formation unit is off in ``scan_mode``. ``token_after_job_end`` looks one cycle
       back and lets only a rise of head mode pass that a reset follows.
     - directed test ``scan_mode_checks``
   * - DR-30
     - ``scan_en`` was held by case analysis in every mode of the top, so no setup or
       hold check reached the scan flops' SE pins or the tiles' ``scan_en`` pins, while
       it changes around every capture edge of a stuck-at pattern. The tile's port
       budgets rested on clock figures of 200, 200 and 400 ps, where the clock plan now
       has 285, 226 and 515 ps, which left ``ant_tready`` 1.3 ps short.
     - medium
     - ``scan_en`` is an input on clk in the top's shift mode with 1 ns, as ``scan_in``.
       The budget table is derived again, and the antenna inputs and ``ant_tready`` of
       the tile get 560 and 592 ps.
     - sign-off of both levels (shift mode of the top, port budgets of the tile)
