Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the cluster boundary and the corners, the clock and power plans, and the design's own hazards. Each row gives a failing case that was shown, the fix, and the test or run that covers it. Rows R1 to R11 come from the first review of the plan. Rows S1 to S5 come from a second review of the same plan, and each of their cases held for the plan as it then stood. Rows T1 onward come from a review of the release 1.2 changes (spares, revision register, decoupling), made on the specification, the flow and two builds with spares before the first full run of their layout. The fixes are part of the specification and of the interface chapter.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - TABLE had no length. With four TABLEs queued ahead of 2,048 beats, every beat went to the last cluster. With TABLE then FRAME, beats arrived while the FRAME read the single-port coefficient memory.
     - Serious
     - TABLE carries a beat count of 1 to 512. ``table_ready`` is high only while a TABLE executes, and the next operation starts after its last beat is written.
     - Bench run ``table`` (four queued TABLEs, then a FRAME, every cluster checked)
   * - R2
     - The six-cycle rule checked only the destination, so a MIX issued right after a FRAME read channel 63 before its last tap was written. A cross-lane MIX also met a gather in one operand register.
     - Serious
     - A scoreboard holds every operation that reads or writes an entry with a write in flight. Each class reaches the multiplier a fixed number of cycles after issue, and issues are spaced by those times.
     - Bench run ``mix`` (FRAME, MIX, EMIT, and a chain of dependent cross-lane MIXes)
   * - R3
     - ``frame_cycles`` stopped at the first of 64 results, which hid 63 cycles of output through the single port.
     - Serious
     - The figure runs to the transfer of the 64th result. EMIT sends a slot as soon as its entries are final.
     - Bench run ``workload``, held to 600 cycles by the locked goal
   * - R4
     - With one pointer per pair advancing on each write, samples arriving in descending channel order swapped the two channels of a pair, and a dropped sample shifted the pair for good.
     - Serious
     - Channel ``c`` is written at ``P + (c & 1)``, and all pointers advance by 2 at the start of a FRAME with ``advance``.
     - Bench run ``samples`` (descending order, a dropped sample)
   * - R5
     - A sample accepted in the cycle before a FRAME was written between tap 0 and tap 1, and a descriptor write during a FRAME did the same.
     - Serious
     - A FRAME starts only with the sample write buffer empty. Descriptor writes are held from FRAME start to its last gather grant.
     - Bench runs ``samples`` and ``registers``
   * - R6
     - Cluster 3 could not be wired through the 33 um left below the keep-out, and the 146 south-edge port signals filled one channel.
     - Serious
     - A corridor of at least 60 um is a term of the floorplan derivation. The cluster interface registers moved to the top's strip, each lane has one operand bus, and the south ports are split over three channels.
     - Floorplan derivation with measured areas, and the top's global route with no overflow in the corridor and the channels
   * - R7
     - The top's area estimate ignored the size of scan flops (about 2,500 of them at 63.5 um2 give 233,000 um2 against 182,000 planned).
     - Minor
     - Estimates use 63.5 um2 per scan flop and about 10 um2 per other cell.
     - First-synthesis area report and the outline derivation
   * - R8
     - Ports accepted transfers for two edges after a reset pin was asserted, because the synchronizer takes two edges.
     - Minor
     - The domain is defined to be in reset from the second edge, and transfers at the two edges before are discarded.
     - Bench runs ``reset_core`` and ``reset_reg``
   * - R9
     - The flush-to-zero boundary was ambiguous: 0x3F7FFFFF x 0x00800000 + 0 is normal after IEEE rounding but subnormal before it.
     - Minor
     - Tininess is decided after rounding with an unbounded exponent, in the RTL and in the model.
     - Bench run ``fma`` and the FMA unit test
   * - R10
     - A 0 ns minimum input delay was thought to need many hold buffers at the ports.
     - Minor
     - None needed. Port delays count from the mean clock arrival at the port registers, so the insertion delay is not in the hold check.
     - Fast-corner hold report after clock tree synthesis, with the count of hold buffers at the ports
   * - R11
     - The register stages named in the unit table and the floorplan did not match the five-cycle gather pipeline.
     - Minor
     - The address mux drives the SRAM pins with no register between, and the crossbar select is combinational between the bank read registers and the crossbar registers.
     - Bench results, and the placed timing report of the address path
   * - S1
     - One scoreboard bit per entry cannot track two taps in flight. Issue to write takes 11 cycles and a slot is issued every 8, so the write of tap 62 cleared the mark of tap 63 and a MIX read the sum without tap 63. Waiting on the FRAME's own marks instead costs 704 cycles a frame.
     - Serious
     - Each entry has a two-bit count of pending writes and is final at zero. Taps of the running FRAME do not wait on their own counts and are bound by the six-cycle spacing instead.
     - Bench run ``mix`` (a MIX reading slot 7 issued right after a FRAME)
   * - S2
     - In a period split into two FRAMEs, the first with ``advance``, a next-period sample waiting at the port was written over tap 63 of a pair before the second FRAME read it. A single FRAME still waiting on a bank conflict when sample input reopened had the same fault.
     - Serious
     - FRAME has a ``last`` flag. Sample input stays closed from an advancing FRAME's start to the last gather grant of the FRAME with ``last``, and reopens on a grant, not an issue.
     - Bench run ``samples`` (two-pass period with samples waiting at the port)
   * - S3
     - A missing sample left the word from 64 periods earlier as the newest tap, because the pointer advanced past a word that was not written.
     - Serious
     - Each channel has a written mark. Before an advance, the word of every unmarked channel is copied from the previous period's position, and the marks are cleared.
     - Bench run ``samples`` (a dropped sample)
   * - S4
     - With a FRAME followed directly by a TABLE and ``table_valid`` already high, the second table beat met the FRAME's last gathered samples in the lane register.
     - Serious
     - A TABLE starts only after every earlier operation has read its coefficients and its operands have entered the multipliers.
     - Bench run ``table`` (FRAME followed directly by TABLE)
   * - S5
     - A register-domain reset during a held descriptor write let the abandoned write complete later, and its acknowledge answered the next read.
     - Serious
     - The register port uses a four-phase handshake. The core drops a held access when its synchronized request falls, and after a reset the port waits for the core's acknowledge to fall before it starts. Each reset has a stated minimum length.
     - Bench run ``reset_reg`` (reset during a held write, then a read)
   * - T1
     - Every spare flop has its ``CLK`` on the group's tie-low net, and the timer lists such a pin as an unclocked register pin (``check_setup -no_clock`` on a netlist of one clocked and one spare ``sg13g2_sdfrbpq_1`` with the kit's Liberty reports ``s/CLK``). ``make flat-timing`` runs that check on both levels flat and fails on any line of it, so the 300 spare clock pins (50 in each cluster copy and 100 at the top) fail it, and ``make signoff`` with it. The flow's own ``check_setup`` runs before the spares exist, so no earlier stage shows this.
     - Serious
     - The specification states that spare flops are unclocked registers. Flat timing, and every later ``check_setup`` of the flow, exempt the ``CLK`` pins of ``spare_*`` instances by name and report their count, and fail on any other unclocked pin.
     - ``make flat-timing`` on the databases of the full run, with the exempt count equal to the spare flop count
   * - T2
     - The 110 um reach is not met at the top. On a build of the top with spares, read after the clock tree, 406 of 35,325 logic, buffer and clock cells lie over 110 um from the nearest group centre, the worst 622 um (``wire8558`` at (756.2, 689.9), in the channel between clusters 0 and 1). They are long-wire and clock buffers (``sg13g2_buf_16``, ``buf_8``, ``buf_2``) in the three channels between clusters and in the corridor, and logic in the strip near (845, 1490), from which group 0's centre moved when its cells were legalized apart (T3). The channels and the corridor hold no logic at global placement, so no seed can stand there. A routed cluster with spares passes at 101.7 um.
     - Serious
     - The rule must name what it covers. Either groups are also seeded in the channel pockets and the corridor after they are opened, or the buffers of those regions are left out of the reach by rule and the text says so. The limit is derived again for the rule chosen.
     - ``make check-spares-avu`` on the final database of the full run, which fails as the flow stands
   * - T3
     - A group is set on one point and left to legalization, so it falls apart where the rows are full. On the same top build, 31 of 100 groups have a cell over 20 um from their centre, ``spare_24_nor2_1_0`` stands 158 um east of its group's centre (1723.3, 1501.7), and detailed placement's largest displacement was 153 um. In the routed cluster 10 of 50 groups spread over 20 um (worst 39 um). The reach is measured to the centre, so a logic cell within 110 um of a centre can lie over 200 um from the NOR of that group.
     - Serious
     - Each group is placed into free sites of one row, or two adjacent rows, beside its seed (about 35 um of row at either level) and fixed, so that the decap step, the antenna rounds and the repair stage cannot move it. The text gives the largest distance of a spare cell from its group's centre.
     - ``make check-spares-LEVEL``, extended to hold every spare cell to that distance and to report the spread of each group
   * - T4
     - The corridor is blocked only through global placement, so the check finds no blockage there and "never in the corridor" is assumed. On the same top build, five cells of group 53 lie wholly or partly east of the keep-out's west edge (x = 1,980 um) and below its south edge (y = 1,353.24 um), which is inside the corridor, for example ``spare_53_nor2_1_0`` at (1983.4, 1336.2).
     - Minor
     - Either the text allows spare cells in the corridor, or the check tests the corridor's box (keep-out's west edge to the die edge, cluster row to keep-out) as it tests a blockage, and seeds keep a margin from it.
     - ``make check-spares-avu`` with a corridor test
   * - T5
     - The revision tie pairs are not side by side. The open cell is set beside its partner on the global placement, both are only placed, and detailed placement legalizes them apart. On the same top build the pairs of bits 2 and 3 stand 21.2 and 11.7 um apart (bit 2 ``u_high`` at (52.80, 1625.40), ``u_low`` at (43.20, 1644.30)), over the check's limit of 10 um, and only the pair of bit 7 abuts. The decap step and the antenna rounds legalize again. A change to 0x5A (bits 1, 3, 4 and 6) can still be wired in metal, but the check fails and the text's "side by side" does not hold.
     - Serious
     - After detailed placement the open cell is moved into the site beside its partner, a neighbour moved if needed, and both cells are fixed. The text states the limit of 10 um between the centres of a pair.
     - ``make check-spares-avu`` (pair distance) on the full run, which fails as the flow stands
   * - T6
     - The top's spare group in the specification differs from the flow. The table lists eight cells with ``a22oi_1``, 137.9 um2 and 90 groups. The settings and the top build hold seven cells without it, 127.0 um2 and 100 groups. Both give about 2% (12,411 and 12,701 um2 of 630,400 um2), and the spare check reads the settings, so it passes either way. The base layers are frozen in release 1.2, so the group cannot change later.
     - Serious
     - The group is decided before the run, and the table and the settings are made to agree.
     - ``make check-spares-avu`` (counts and kinds) once both agree, and ``make count-cells-avu``
   * - T7
     - The procedure for using a spare flop is unsafe as written. The nearest leaf net with fewer than eight loads is most often the output of an ``sg13g2_slgcp_1`` with an unrelated enable, or a net of the other clock. ``RESET_B`` stays tied high, so the new bit has no reset. "The nearest chain" may belong to another clock, so shift crosses domains. The chain then grows by one flop, the chain list written by the scan stitch no longer matches, and ``scan-sim-LEVEL`` fails on the length (at the top, a cluster chain counts four times).
     - Minor
     - The text requires an ungated tree net (the input net of a clock gate) of the flop's own clock, or a gated leaf whose enable covers the new logic. ``RESET_B`` stays on the group's high net, and a bit that needs a reset takes that domain's synchronized reset through a spare gate at ``D``. The scan hop stays within a chain of the same clock, and the ECO writes the chain list again from its layout.
     - ``scan-sim-LEVEL`` on an ECO layout with a chain list read from that layout, which needs a new step to write it
   * - T8
     - The revision held by the layout is compared with nothing. The sign-off bench is built without ``REVISION_PARAMETER``, so after a metal change to 0x5A every gate-level run fails at its closing read of ``REVISION`` unless the defaults of ``REVISION`` in ``avu`` and in the testbench change in the same commit, which the text does not require. ``tests/revision/run.sh`` overrides the RTL's default, so it passes whatever that default is, and it runs the RTL only. The tie-cell branch with a bit set (``u_high`` driving) is never synthesized or simulated before the first change.
     - Minor
     - The text requires a revision change to set both defaults with the layout. The spare check reads which cell of each pair drives a load, reports the layout's revision and fails if it differs from the default of ``avu``.
     - ``make check-spares-avu`` with the revision comparison, and the sign-off's gate-level runs at the new default
   * - T9
     - The spare check is weaker than the text. It accepts any input whose net is named ``spare_N_``, so ``RESET_B`` on the low net or a data input on the high net would pass. It does not check that a group's tie nets carry only that group's spare pins, so a functional pin moved onto ``spare_N_low`` would pass. The revision pairs' connections (one output loaded, the other open) are checked at placement only. The builds read show none of these faults, and the tie sharing and tie repair steps skip the do-not-touch ties.
     - Minor
     - The check tests each pin's polarity, the loads of every spare tie net and each revision pair's connections on the final database.
     - ``make check-spares-LEVEL``, extended
   * - T10
     - Decap cells fill every free site within 4 um of a clock driver and 12 um of a bank's supply pins before detailed routing at the top, where the rows above the cluster row were 82.6% full after the tree of ``avu-cts-9``. The same placement on the previous release's top took 2,429 decap cells (about 23,500 um2). The repair stage then places hold buffers and diodes beside their gates with every other cell locked, and the router's antenna rounds legalize every cell. Hold buffers stand at flop inputs, next to the clock drivers whose sites the decaps take. The top has not been routed with decap cells.
     - Serious
     - Before the run, either the top places its decap cells at the final stage in the sites that the repair stage left, which ``avu_cluster-decap-1`` showed to be clean in the kit's DRC deck, or the clock rule is held to a share of the free sites of each region. The text gives the free sites left for the repair stage.
     - The full run's repair stage, with the count and displacement of its hold buffers and diodes compared with ``avu-eco-22``
   * - T11
     - The decap cells stand in dense bands (around 690 clock drivers and 10 um outside the SRAM halos), but the density rules of Activ, GatPoly and Metal1 were run on no layout with them. The maximal deck was run on one window of 589.92 x 300 um, and the sign-off's DRC does not check density.
     - Minor
     - The text lists density as unchecked under the known limits until the rules have been run on a whole cluster with decap cells.
     - A new run of the kit's density rules on the full run's cluster GDS
