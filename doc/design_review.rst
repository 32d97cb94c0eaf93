Design review
=============

The plan was reviewed before the RTL was written by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans and the design's own
hazards. Each finding below has its failing case, its severity, the fix now in
the Specification (or the reason for none) and the test or run that covers it.
Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A pass-through valid gated by its own valid: one beat with
       ``raw_in_valid`` high, then low. Stage 1's gate closes with its valid
       at 1, and ``raw_out_valid`` stays high, so the capture controller takes
       the beat every cycle.
     - serious
     - Only the 256 data flops of each stage are gated, by that stage's
       incoming valid. Both valid flops run on the free-running clock.
     - ``test=pass_through``: single beats and back-to-back bursts separated
       by idle cycles, each beat out exactly once, two cycles later.
   * - The first hop of a run closes a dwell that never opened. It writes back
       a store entry with an offset collected while tracking nothing, sets
       the visited flag and pushes records, so the real first visit is not
       marked.
     - serious
     - A dwell-open flag, cleared at run start. The first hop only opens a
       dwell, and the run stop closes the open one, so *H* hops give *H*
       records per channel. The spacing counter starts saturated.
     - ``test=hop_rules``: two runs back to back with different first states
       (no record, store write or statistics for the opening hop), a run
       stopped mid-dwell; ``record_ratio`` of exactly 1 in
       ``test=workload``.
   * - A core reset alone during a register-port transfer replays the
       request or returns stale data: read A has ``reg_ack`` high and
       ``reg_req`` held when ``rst_core_n`` pulses. The core leaves reset,
       sees the request still high and performs A again; its acknowledge can
       complete read B with A's data, and a run start is applied twice.
     - serious
     - The core responder is armed only after it has seen the request level
       low. A core-in-reset flag in the ``clk_reg`` domain ends a transfer in
       flight with an acknowledge, read data 0 and ``ABORTED``, and holds new
       core requests until the core is out of reset.
     - ``test=resets``: ``rst_core_n`` alone at its minimum length in each
       cycle of a read and of a write, each followed at once by a new
       transfer; the same for ``rst_reg_n`` alone and both together.
   * - The gear window and the settle timer start at the reload, before the
       first detector value of the reloaded phase reaches stage 5. A gear
       length of 1 to 4 boosts nothing, and on a same-state hop with a settle
       count of 3 the loop is declared settled on errors of the old phase.
     - serious
     - The resume strobe in *h* + 21, the first stage-5 cycle carrying an
       error from the reloaded phase, starts the settle timer and the gear
       counter. The gear window counts PI updates from that strobe.
     - ``test=hop_rules,part=settling``: same-state hops with a settle count
       of 3 (no early settle, settle time 0 without a step and at least 2
       with one). The gear revision's runs with
       lengths 1 and 31.
   * - A reload at *h* + 48 leaves 12 PI updates in a 64-cycle dwell. The
       captured offset is 0.35 to 1.31 of the true return error, the residual
       is written into the store and reappears on later visits, and a settle
       count above 13 can never be met.
     - serious
     - The predictor forms its product four bits per cycle and R = 16, which
       gives 43 PI updates per minimum dwell. An unsettled dwell neither
       advances its store nor enters the statistics. The Specification states
       the expected accuracy at the register defaults.
     - ``test=workload``: 64-cycle spacing, coherent tones with known phase
       steps, each record against the model and the error within the stated
       accuracy; ``test=hop_rules,part=settling``: unsettled dwells leave the
       store unchanged.
   * - A settled dwell writes ``P(s) + O`` into the store, and the loop
       leaves about 1% of a phase step uncorrected after the 43 updates of a
       minimum dwell, up to ``SETTLE_THRESHOLD`` / (0.785 *A* 2\ :sup:`32`)
       turn at amplitude *A*. After a first visit from a cleared store the
       step is the state's arbitrary starting phase, so its residual stays in
       the store and the next visit records it as return error: with coherent
       tones at half scale and a true return error of 0, 43 of 63 settled
       returns recorded more than 2\ :sup:`-11` turn, up to 0.00179 turn.
     - serious
     - In each PI update the loop forms the offset plus a store residual
       from the detector value and in-phase product of an earlier sample and
       the table angle that derotated it (Interface, Store residual), and a
       settled close writes ``P(s)`` plus the last update's value, the
       source's phase as measured at the end of the dwell.
     - ``test=workload``: coherent half-scale returns to 39 states of a
       cleared store, each state visited twice two dwells apart, every
       settled return against the source's true return error and every store
       within 2\ :sup:`-12` turn of the source's phase; every run judges its
       settled records against the source. ``make accuracy-bound`` for the
       bound of the Specification.
   * - ``s_axis_tready`` comes from a second synchronizer of ``rst_core_n``.
       Each first stage resolves a release near a ``clk_core`` edge on its
       own, so ready can rise a cycle before or after the sample, hop and
       capture port registers leave reset, and a beat is then handed over
       while the port register is still in reset, or taken in a cycle in
       which ready is low.
     - serious
     - ``s_axis_tready`` is driven by the last stage of the core's reset
       synchronizer, whose output also releases the port registers.
     - The sign-off's crossing check, which finds ``rst_core_n`` entering one
       synchronizer on ``clk_core``. Zero-delay simulation cannot show the
       fault.
   * - Fixed band heights do not fit every core that the sizing rule allows:
       at three channels the core is 1,778 um tall and the stack of fixed
       bands overflows by 55 um.
     - serious
     - The outline comes from the synthesis at the chosen ``CHANNELS``. The
       band heights are derived from the core height, the corridor from its
       track need, and the loop band takes the remainder. The floorplan
       script fails when the stack does not fit.
     - The floorplan check in CI, seen to fail on a core that is too short,
       and the placed layout picture.
   * - Port 1's address pins of the 256x32 table are not all on its north and
       east sides: seven are on the south edge near the south-east corner,
       inside the even loop's strip. Two port-1 address pins of each 512x32
       macro face the loop band.
     - minor
     - The table's south-east corner belongs to the odd loop, and the ties
       for the 512x32 pins sit on the loop-band side.
     - The placement regions of the floorplan script; a routed run without
       violations at those pins.
   * - SRAM power for the drop: sign-off adds the 4 mW to the macro's own
       Liberty power, about 2.3 mW per clocked port, so each SRAM is taken at
       6 to 9 mW.
     - note
     - None: this errs on the safe side and stays as the specification's
       figure.
     - The drop run, whose record states the macro power used.
   * - First visits enter the error statistics: after the stores are
       cleared, a first visit's offset is the state's arbitrary starting
       phase (0.4 turn, say), yet it enters the sum, the sum of squares and
       the worst case and can flag a slip. Up to 2,048 such values keep the
       worst case near half a turn.
     - serious
     - A first visit writes its store (when settled) and is recorded with
       ``first`` set, but never enters ``COUNT``, ``SUM``, ``SUMSQ``,
       ``WORST`` or ``SLIPS``, and never flags a slip.
     - ``test=workload`` and ``test=hop_rules,part=settling``: first visits
       with large starting phases stay out of the statistics, checked
       against the model and the expected sums.
   * - A stop soon after a hop: dwell A settled with 0.1 turn, a hop to B in
       *h*, a stop in *h* + 10. Closing B at once records A's offset as B's
       (its loops have not reloaded yet) and overwrites A's capture while its
       records and histogram update are still pending.
     - serious
     - A stop is held pending until 64 cycles after the last accepted hop,
       with new hops ignored, then closes the dwell. The run is reported
       stopped, and memory writes and a restart are accepted, only when that
       closing sequence has finished.
     - ``test=hop_rules``: a stop written a few cycles after a hop; both
       dwells' records against the model.
   * - Missing samples settle a loop without a signal: with
       ``s_axis_tvalid`` low from the reload to the next hop, each zero
       sample gives a detector output of 0, the loop settles with offset 0
       and the store is written with the visited flag set, so the next real
       visit reports its starting phase as a return error.
     - serious
     - Every missing sample that reaches the detector clears the settled
       status and the run counter, and marks the dwell.
     - ``test=hop_rules,part=settling``: samples missing from the reload to
       the next hop give an unsettled record with ``missing`` set and leave
       the store unchanged.
   * - Settled status latched or live: with a settle count of 8, an
       underdamped loop is in the threshold for updates 10 to 17 and outside
       it at the close. A latched status stores the transient and reports a
       false error on the next visit.
     - serious
     - Settled is the live status at the close. Any value outside the
       threshold clears the status and the count, and the settle time is
       the start of the final in-threshold run.
     - ``test=hop_rules,part=settling``: a disturbance late in a settled
       dwell; the record is unsettled and the store unchanged.
   * - The core-in-reset flag is asserted asynchronously into running
       ``clk_reg`` logic: the state flop may see it while the acknowledge
       flop misses it, so the master waits forever for ``reg_ack`` or the
       abort status is lost.
     - serious
     - The flag passes through two further ``clk_reg`` stages, not reset by
       the core reset, before any protocol logic uses it; the core reset's
       minimum length includes that delay.
     - ``test=resets``: ``rst_core_n`` in each ``clk_reg`` cycle of a
       transfer; exactly one acknowledge and the abort status each time.
       Structure checked by the sign-off crossing check.
   * - A ``clk_reg`` reset changes address and data while the core still
       sees the request: a register write is in flight, ``rst_reg_n`` clears
       the holding registers, and the core samples them as they clear and
       writes 0 to address 0 while a run continues.
     - serious
     - The holding registers on both sides have no reset. The ``clk_reg``
       side loads its holding registers only while idle with the core's
       acknowledge low. The core loads its copies of the request only while
       its responder is idle, so an access keeps them until it ends. An
       access whose request level falls before it ends holds the core's
       acknowledge level high until it has ended, and the ``clk_reg`` side,
       whose acknowledge synchronizer resets to 1, starts no new transfer
       before it sees that level low. The read-data holding register of the
       core has no reset either.
     - ``test=resets``: ``rst_reg_n`` in each cycle of a write; the write is
       performed as requested or not at all, checked by reading back every
       register.
   * - After a ``clk_reg`` reset, a new request could take the acknowledge of
       the dropped one: the core is still performing a memory read that
       waits for the hop sequence, raises its acknowledge, and the new
       transfer returns the old read's data.
     - serious
     - Part of the fix above. It holds for any execution length, also for a
       store access that waits 512 ``clk_core`` cycles for ``CLEAR``.
     - ``test=resets``: ``rst_reg_n`` during a memory read while running,
       then an immediate new read; ``rst_reg_n`` of minimum length during
       ``CLEAR`` after a taken store write and a taken store read, each
       followed at once by a ``GAINS`` read, a store write, a
       ``SETTLE_THRESHOLD`` write or a frequency-table read.
   * - ``clk_core`` (12 ns) and ``clk_reg`` (40 ns) edges coincide every
       120 ns in simulation, where the order of the two edges decides the
       synchronizer outcome, so a cycle-exact comparison of the register
       port would depend on the simulator's event order.
     - minor
     - The testbench offsets ``clk_reg`` so that no edges coincide, and the
       Interface states that a coincident edge may go either way.
     - Every testbench run.
   * - The gear window multiplies the proportional gain by four. At the
       default ``KP_SHIFT`` of 2 the gain per update becomes 0.39 to 0.79 for
       amplitudes between half and full scale, above the 0.347 (2 sin(π/18))
       at which the five-cycle loop stays stable, so the loop rings during the
       window instead of settling faster: at full scale its error grows by
       1.14 per update, and a minimum dwell with a window of 31 updates ends
       with up to 7.8 times its phase step.
     - serious (gear revision)
     - Answered by a programming rule, without a change to the gear RTL:
       ``KP_SHIFT`` of at least 4 while ``GEAR_LENGTH`` is not 0, and
       ``KI_SHIFT`` at least ``KP_SHIFT`` + 3, which
       ``scripts/loop_stability.py`` finds stable at 32 amplitudes up to full
       scale, while ``KP_SHIFT`` 3 is unstable above 0.88 of full scale. The Specification states the rule, the accuracy at
       ``KP_SHIFT`` 4 (7% of the true error plus 2\ :sup:`-11` turn) and what
       the block does below the rule, and the gear model counts boosted
       updates below it.
     - ``make loop-stability`` (seen to fail when ``KP_SHIFT`` 2 is claimed
       stable in the window). The gear revision's ``test=gear`` at
       ``KP_SHIFT`` 4, ``test=gear,part=ringing`` at ``KP_SHIFT`` 2 with a
       window of 31 (every record against the model, each ringing dwell's
       error against the loop equations, long dwells settled and accurate,
       slips counted) and ``test=acquisition`` (``KP_SHIFT`` 4 with windows
       of 8 and 31 held to the stated accuracy). The document Settling of
       the gear revision compares both revisions on one workload.
   * - The gear window of the change order is the counter's nonzero decode,
       and the change order's RTL patch gives each loop's 128 selects that
       decode. The ECO instead registers the window in a flag beside each
       loop's selects, set from the counter's next state. The sign-off's
       register-by-register comparison of the ECO netlist with that RTL finds
       no partner for the four flags and fails the 412 stage-5 registers
       behind them (whole gear sign-off r24).
     - serious (gear revision)
     - The gear RTL patch registers ``gear_window`` in each loop from the
       counter's next state, as the ECO does, so the window is open in the
       same cycles as the Specification's "while the counter is not zero".
       The flag stays in the ECO because the decode in front of the selects
       would add the counter's logic and a 1.9 mm wire to loop 0's stage 5,
       which binds the gear revision at +0.373 ns at the slow corner (r24);
       this is reasoned from r24's paths, and the decoded form was not run.
     - The gear bench (``test=gear`` and its ringing part), ``make
       gear-equiv``, ``signoff run signoff/abiu_pca_gear.toml --only
       equiv,rtl`` (r25) and the whole gear sign-off r26.
   * - The base revision's ``clk_core`` tree, built by the tree builder's own
       choice, has 1,751 buffers for 6,324 flops. Its 1,432 leaf buffers
       drive 4.4 flops each where the flow asks for clusters of 20, every flop
       is 13 to 15 cells below the pin, and the insertion delay is 5.15 ns at
       the slow corner, 43% of the period (run record r38).
     - moderate (clock power and the chip's clock balance, no fault of
       function)
     - A leaf may gather only the flops of its own domain within the cluster
       diameter of 60 um, where a gated domain's flops lie 4 or 5 together,
       and the builder joins the top of the tree in twos and pads the gated
       branches to the free-running ones (r38). Revision B builds the tree to
       the plan in the integration notes (Clock tree, revision B): leaves of
       up to 32 registers bounded by their load rather than a diameter, each
       gate over its own branch buffers and copied where needed, branches of
       up to eight on up to 400 fF, six cells from the pin to every register,
       balanced by sizing on the placement's and the global routes'
       parasitics. Its clock power stays 11.6% under the base's rather than
       25%, because most of it is the switching of the always-clocked wire
       and clock pins, which follows from the base's placement, reused but
       not frozen. A clock-aware placement was not tried (open, r40). The
       base revision keeps its tree, since the gear and metal revisions are
       ECOs on it.
     - ``make clock-tree BUILD=build/b`` (14.7 registers per leaf, six cells
       from the pin, run record r40) and the whole sign-off of revision B
       (``signoff/abiu_pca_b.toml``, run record r41).
   * - 100 MHz grade: input delays of 4.0, 4.5 and 5.0 ns and output delays
       of 5.0 ns, scaled with the period to 40 to 50% of 10 ns, would let a
       port path use up to 1.0 ns more inside the block than the neighbours'
       4.8, 5.4 and 6.0 ns allow, with no sign-off failure.
     - serious (a chip-level timing fault that the block's sign-off would
       not show)
     - The grade's limits and SDC keep the Specification's delays in ns, so
       the block keeps 4.0 to 5.2 ns of each port cycle. Only ``scan_en``,
       the resets, the crossings and the idle scan ports follow the period.
     - The port budgets of the grade's sign-off (run record r46) and the
       port tables at 10 ns in the integration notes.
   * - 100 MHz grade: timed at 10 ns, every loop stage of the released
       layouts but the table stage fails, stage 1 by −1.35, stage 3 by
       −1.00, stage 4 by −1.40, stage 5 by −1.43 ns and the hop reload's
       fan-out by −0.22 ns, and the solver by −1.35 ns (revision B). Stage 3
       is a compressor tree without a final adder and the solver is control
       logic, so faster adders alone do not close the grade.
     - serious (the grade cannot be met by the released netlist)
     - The plan budgets each stage and unit at 10 ns from a baseline timing
       of both released layouts (run record r43, the Closure note, section
       The 100 MHz grade). Synthesis for the grade's clock at high effort for
       speed met every stage with the frozen RTL.
     - Run record r43 (baseline) and the grade's stage table in run records
       r44 and r46.
   * - 100 MHz grade: stage 2 keeps +1.136 ns of 6 ns at 12 ns, about +0.14
       ns of 5 ns at 10 ns on the typical-only macro view. An SRAM clock pin
       150 ps late against the sine and cosine registers, inside the base's
       SRAM window, or 0.15 ns of skew loss would take it below 0.
     - moderate (an estimate on a typical-only view)
     - Stages 1 and 2 are budgeted together at each table port. Each table
       port's clock pin is aimed at its loop's sine and cosine registers and
       held between 0.10 ns early and no later than in revision B's routed
       tree (+0.139, +0.076, +0.042 ns at ss, tt, ff).
     - ``make clocks`` on the grade's layout with the one-sided window
       (``make f100-table-cases`` shows it failing on a window that asks
       0.5 ns of lead), and the stage table of run record r46.
   * - 100 MHz grade: a ``+period_ns=10.0`` added to the bench by hand renames
       every bench run and can disagree with a design description left at
       12.0 ns.
     - minor
     - The grade's design description gives ``clk_core`` a period and
       target of 10.0 ns, and the sign-off adds the period to each bench run.
     - The grade's bench runs in CI and in its sign-off, and the throughput
       goal of 100 Msps per channel (run record r46).
   * - Compact derivative: at the largest 1.5:1 outline under 80% of the
       base's die, the base's rows, tie channel and met3 corridor (250 um)
       leave a loop band of 508 um after snapping, where a table with 60 um
       of spacing above and below needs about 524 um once its top is
       snapped.
     - serious (the base's floorplan cannot be scaled down)
     - The corridor's raw pins take met3 and met1 in turn and its height is
       sized by its wires on both layers (152.32 um); the margins beside the
       macro rows are the halo and two rows of cells. The loop band is
       632.26 um, with 106.20 and 128.56 um under and over each table after
       snapping (the tables one SRAM grid step low, run record r56). The floorplan script checks the stack after snapping and
       stops with "the bands do not fit" (the Specification, Floorplan, The
       compact derivative).
     - ``make compact-floorplan-cases``: a core of 570 rows, one under the
       shortest that fits, stops the floorplan (51.0 um under the table on
       the mended netlist, r56).
       Run record r48.
   * - Compact derivative: with the base's tile share and the table channels
       kept clear, each loop strip has about 84,000 um\ :sup:`2` free for
       85,000 to 90,000 um\ :sup:`2` of placed cells, about 100% after
       repair against a placement density of 0.50, while the check on the
       whole core passes.
     - serious
     - The floorplan script sizes every region from its synthesized cells
       times the growth to routing (1.27) plus taps, against its free area at
       the placement density, spreads the room left over, and stops with
       "the regions do not hold their cells" when one does not fit. On the
       mended netlist the floorplan holds every region at 49.5% or less; the
       register file and the statistics take the north row's west gap.
     - ``make compact-floorplan-cases``: a FIFO region made too small (93.8%)
       stops the floorplan. The placed density by region and the global
       route's overflow of each floorplan tried, run records r48 and r56.
   * - Compact derivative: a die of 2,811.06 x 1,505 um (1.87:1), or one
       with its long side north to south, meets the area limit of
       4,232,800 um\ :sup:`2` and fits neither the slot nor the edges.
     - moderate
     - The derivative's locked limits add a goal on the die's width over its
       height, 1.485 to 1.515. The floorplan script derives the outline from
       both limits (2,518.04 x 1,680.96 um, 1.4980).
     - The derivative's sign-off goals (run record r49).
   * - Compact derivative: the register gap's density box of 1,000 to
       1,250 um by 950 to 1,250 um is in fixed coordinates, and at the
       derivative's outline it falls mostly on the histogram SRAM, while the
       gap's mouth moves to about 703 to 1,008 um.
     - minor
     - The derivative's floorplan script derives the box from the register
       gap's edges (its width, 100 um on either side of its lower edge, at
       30%) and writes it for global placement. The base keeps its box, as
       its layout is released with recorded checksums.
     - The derivative's congestion map and global-route overflow, run record
       r48.
   * - The sign-off admits 1.5 times the ``cells`` setting, so the setting of
       74,000 of the base and the grade admits 111,000 synthesized cells,
       three times the estimate, where the Budgets table said 74,000.
     - minor
     - The Budgets table states the size ratio. The derivative's locked
       limits set it to 1.0, so its ceiling is 74,000. The released limits
       stay as they are.
     - The derivative's sign-off size check (run record r49).
   * - Compact derivative: scan chains are stitched by location after the
       first global placement, so a new floorplan gives a new chain order and
       a frozen-logic comparison with the base's layout would fail on a
       correct layout.
     - minor
     - The derivative's frozen table keeps ports and pin order only. Its
       netlist is proved against synthesis and the RTL with scan held off,
       and its chains are shifted by the project's scan shift script.
     - The derivative's sign-off equivalence and frozen checks and ``make
       compact-scripts`` (scan shift), run record r49.
   * - Revision B's clock power levers as first written (40% of the leaf
       wire, 15% of the upper wire, 15% of the leaf buffers' internal power)
       give 1.35 mW against the 1.37 mW needed, and the upper-wire share has
       no mechanism, since drawing a leaf's flops together leaves the leaves
       and their centres where they were. Without it the sum is 1.08 mW.
     - major
     - The plan counts only levers with a mechanism and aims at about
       1.6 mW: the clustered leaf wire, fewer and fuller leaves, and, where
       the estimate falls short, leaves of ``clkbuf_8`` at most on the
       clustered leaves.
     - The calibrated clock power estimate of each attempt and the sign-off's
       power check (run records r51 and r52).
   * - Revision B's attempts ranked on clock power alone pick a layout that
       misses other goals: on r40's four trees the lowest estimate (tree 3,
       8.40 mW) had 639 buffers, 12.2 flops per leaf and lost 0.24 ns of
       setup.
     - moderate
     - Each attempt is judged at the tree stage and on the global routes on
       every goal that the flow reads there, and only one that meets them all
       is routed. On the clustered layouts the lowest estimate again missed
       (attempt 1: pin slew on 240 registers, setup), and the kept attempt is
       the one that met every goal.
     - The attempt table of run record r51, and the sign-off of run record
       r52.
   * - Revision B bounds the clock slew only at each leaf buffer's output
       (0.24 ns at slow), so the routed repair of pin slew is skipped: r41
       stood at 147.2 ps at typical against 150 ps, and the same tree code on
       the 100 MHz grade gave 183.8 ps on 22 register pins (r45).
     - moderate
     - Revision B's own settings hold the register pins to 0.21 ns at slow,
       size the leaves to it, and repair it on the routed extraction, which
       split 10 far registers off their leaves in the kept layout. The flow's
       clock power report gives the worst pin slew at typical for each
       attempt.
     - The sign-off's clock slew check (131.5 ps, run record r52) and ``make
       b-clock-power`` on each attempt (run record r51).
   * - Revision B's tree, routing and repair scripts are shared with the
       100 MHz grade, which passes ``flow/abiu_pca_b/settings.tcl`` too, so a
       new leaf setting there would rebuild the grade's tree and lose its
       recorded checksums.
     - major
     - ``flow/abiu_pca_b/settings.tcl`` is unchanged. Revision B's new
       settings are in ``flow/abiu_pca_b/clustered.tcl``, which only revision
       B's make rules pass, and every new branch of the shared scripts acts
       only where that file sets its variable.
     - The grade built again from its placement to its recorded DEF (run
       record r51), and ``make signoff`` from a clean clone meeting the
       checksums of r44 and r48 (run record r53).
   * - After the RTL mends changed every mask of the base, the gear and metal
       revisions were laid out from their patched sources by the base's flow,
       each with its own placement and clock tree. Their sign-off
       configurations then kept only ports, pins, pin order and outline, so
       the change order's freeze (clock tree, macros, pins, at most 300
       cells moved) and the metal revision's rule of a change in metal only
       were neither held nor checked, and nothing listed them as missed.
     - major
     - Both revisions are ECOs on the mended base's routed database again:
       the gear patch finds the base's gates by structure and function and
       joins its new flops to existing leaves and chains, and the metal patch
       reconnects spare cells through taps that ``make metal-taps`` shows
       equal to their intended functions. The gear configuration's
       ``[frozen]`` table keeps clock tree, pins, pin order, outline, ports and
       placement, with only the ECO's own cells excepted, and a
       ``cells_moved`` goal of at most 300; the metal configuration keeps base
       layers, clock tree, pins, pin order, outline and ports, freezes via3,
       met4, via4 and met5, and has goals of 0 cells added, removed, resized
       and moved.
     - The gear and metal sign-offs' frozen and goals checks, and ``make
       metal-taps metal-layers`` with their failing cases, run record r57.
   * - A store residual ratio of the loop's table changed by one step (*R*
       of mantissa 22 at 97 instead of 96). The bench drove the loops at a
       few fixed amplitudes, which reached 6 of the 128 residual bins at a
       settled close, so the change passed every run.
     - major
     - The RTL is unchanged. The full-scale run ends with a pass whose
       amplitudes reach each of the 96 bins of leading one 27 to 29 at a
       settled close with ``E >>> 12`` not 0, counted at the reference model,
       and fails unless all 96 are reached.
     - ``test=full_scale`` fails on the changed ratio at 12 ns and at 10 ns,
       and with ``+skip_bin=N`` (run record r58); it fails on each of the 32
       ratios changed by one step up or down at 12 ns, and passes in each
       configuration's whole sign-off, its gate-level runs included (run
       record r59).
