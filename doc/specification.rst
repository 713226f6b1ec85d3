Fling-AVU specification
=======================

The AVU (audio vector unit) is a four-cluster FP32 vector unit for an automotive zone-audio DSP. It runs FIR filters, gains and cross-channel mixes over 64 audio channels for the host DSP, which issues decoded vector operations to it. It is built on IHP SG13G2 with the approved subset of the sg13g2 standard cells and closes at 115.2 MHz (8.68 ns) at the slow corner (1.08 V, 125 C). The design holds 16 single-port 512x32 SRAMs (``RM_IHPSG13_1P_512x32_c2_bm_bist``) and 126,087 placed standard cells, fill and antenna diodes aside.

The behaviour at the ports, the operation encoding and the register map are given in the interface chapter. This chapter gives the structure, the pipeline, the floorplan, the clocks and the power plan, with the sizes and margins derived from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells after synthesis
     - Placed cells
   * - Top
     - ``avu``
     - 1
     - 25,103 of its own (locked size 26,000)
     - 38,912 of its own (``avu-eco-11``)
   * - Lane cluster, hardened
     - ``avu_cluster``
     - ``u_cluster0`` to ``u_cluster3``
     - 16,502 each (locked size 36,000)
     - 21,960 each (``avu_cluster-route-6``)

The clusters are hardened once and placed four times. The top sees a cluster through its abstract and its timing models. The parameter ``LANES`` of ``avu_cluster`` (1 or 2) sets the lanes per cluster. It is 2, which gives eight multiply-adds per cycle. With 1 the frame capacity halves to 32 channels.

Cells after synthesis are the standard cells of the flow's flat synthesis of the frozen RTL, macros aside. The sign-off holds each level to 1.5 times its locked size. Placed cells are the standard cells of the final database without fill, tap cells and antenna diodes, counted by class with ``flow/count_cells.tcl`` (``make count-cells-LEVEL``). The figures are those of the layout of record, runs ``avu-eco-22`` and ``avu_cluster-route-20``, which that layout holds.

.. list-table:: Placed standard cells by class
   :header-rows: 1

   * - Class
     - Top
     - One cluster
     - Top and four clusters
   * - Logic, flops and inverters
     - 24,941
     - 16,401
     - 90,545
   * - Buffers and delay cells outside the clock trees
     - 8,319
     - 3,226
     - 21,223
   * - Clock trees, with the clock gates
     - 1,377
     - 690
     - 4,137
   * - Tie cells
     - 1,250
     - 2,233
     - 10,182
   * - Placed cells
     - 35,887
     - 22,550
     - 126,087
   * - Antenna diodes
     - 1,164
     - 427
     - 2,872
   * - Tap cells
     - 0
     - 0
     - 0
   * - Fill
     - 43,472
     - 22,067
     - 131,740
   * - All standard cells
     - 80,523
     - 45,044
     - 260,699

The requirements estimate about 85,000 placed cells. The design holds 126,087, and 90,545 of them are logic. Buffers, clock trees and tie cells make up the other 35,542. The kit has no tap cell, and the sign-off's count of placed cells includes the diodes (37,051 for the top and 22,977 for a cluster).

Function
--------

Channel ``c`` belongs to lane ``c / 8`` and accumulator slot ``c % 8``. The two channels of pair ``p`` share one circular buffer, interleaved, described by a descriptor (base, length, pointer). Lane ``L``'s address generator serves pairs ``4L`` to ``4L + 3``. The reset placement puts those pairs in bank ``L`` with 128 words each, so a 64-tap FRAME meets no bank conflict.

Operations are executed in order, and these rules keep each shared resource to one user at a time:

- Samples are written only while no FRAME is gathering and no sample period is open between an advancing FRAME and the FRAME with ``last``. A FRAME starts only with the sample write buffer empty.
- Descriptor writes from the register port are held over the same window.
- A scoreboard counts, for each of the 64 accumulator entries, the writes issued and not yet made. An operation that reads or writes an entry waits until its count is zero. Taps of the running FRAME are exempt and are spaced by at least six cycles per slot instead.
- Every class reaches the multiplier a fixed number of cycles after issue (gather 5, MIX 7), and the sequencer leaves two idle issue cycles after a MIX, so no two operations meet in one operand register.
- A TABLE starts only after the operand pipelines are empty, and the next operation starts after its last beat is written, so table writes never meet coefficient reads.
- EMIT reads an entry as soon as its count is zero, so early slots leave while later slots finish.

The multiply-add is binary32 with a single rounding (round to nearest even). Subnormal inputs are read as zero, results that are tiny after rounding with an unbounded exponent are flushed to zero, and every NaN result is the canonical quiet NaN. The reference model (``model/avu_model.py``) computes the exact product and sum before the single rounding and applies the same rules.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Contents
     - Cells
   * - Register port
     - ``avu_reg_port``
     - top, ``clk_reg``
     - Request capture, four-phase handshake to ``clk_core`` through synchronizers, read data held for the return
     - 328
   * - Register file
     - ``avu_reg_file``
     - top
     - Control, status, counters, descriptor window
     - 609
   * - Operation queue
     - ``avu_op_queue``
     - top
     - Eight entries of 64 bits
     - 876
   * - Sequencer
     - ``avu_sequencer``, ``avu_scoreboard``
     - top
     - Decode, FRAME loop (taps outer, slots inner), MIX, EMIT, CLEAR, TABLE, FENCE, 64 two-bit write counts
     - 2,928
   * - Descriptors
     - ``avu_descriptors``
     - top
     - 32 pairs in flops, pointer advance
     - 4,945
   * - Address generators
     - ``avu_addr_gen``
     - top
     - Eight, one per lane, one circular address per cycle
     - 5,558 for eight
   * - Bank arbiter
     - ``avu_bank_arbiter``
     - top
     - Conflict check over eight gathers and one side request, grant, stall
     - 1,252
   * - Delay-line banks
     - ``avu_delay_memory``
     - top
     - Eight ``avu_sram_512x32`` with a read register at each bank's output pins
     - 306 and eight SRAMs
   * - Crossbar
     - ``avu_crossbar``
     - top
     - 8x8, 32 bits, bank to lane, select between the bank read registers and the crossbar registers
     - 5,655
   * - Sample input
     - ``avu_sample_in``
     - top
     - Port register, sample write buffer, written marks, missing-sample copy, history clear
     - 3,599
   * - Cluster interface
     - ``avu_cluster_if``
     - top (strip)
     - Command registers, lane registers (crossbar, shuffle or table data onto each lane's operand bus), result registers
     - 2,488 for four
   * - Lane shuffle
     - ``avu_lane_shuffle``
     - top (strip)
     - 8x8, 32 bits, lane to lane, for MIX
     - 940
   * - Sample output, table load
     - ``avu_sample_out``, ``avu_table_load``
     - top
     - Result FIFO, skid register and port register, table port register
     - 1,456 and 204
   * - Lane
     - ``avu_lane``, ``avu_fma``, ``avu_accumulator_file``
     - cluster
     - Coefficient memory, operand registers, six-cycle FMA, eight accumulators
     - 8,327 (lane 0) and 8,205 (lane 1), each with one SRAM besides
   * - Cluster control
     - ``avu_cluster_control``
     - cluster
     - Command decode, table writes into the coefficient memories
     - 50

The cell counts come from the flow's synthesis of the frozen RTL with the hierarchy kept at the units and ``LANES`` at 2 (``make unit-cells-LEVEL``, ``flow/unit_cells.tcl``). They are standard cells, macros aside. The two reset synchronizers take 19 cells more and each level's own module 4. Cell mapping does not reach across a unit boundary, so the top's units, which exchange wide buses, add up to 31,167 cells against 25,103 in the flat synthesis, and the cluster's to 16,586 against 16,502. The flat synthesis gives the size of each level, and the units give its shares. Commit 3a21b01 changed the sample input after the layout of record, and it then counts 3,327 cells and the flat top 25,012.

The SRAMs, clock gates and synchronizers are used only through ``avu_sram_512x32``, ``avu_clock_gate`` and ``avu_sync``. The SRAM wrapper ties the BIST inputs inactive and ``A_DLY`` high, and disables the memory while ``test_mode`` is high.

Pipeline
--------

A gather group is the eight lanes' reads for one slot and tap. Without a bank conflict it takes five cycles from address issue to operand at the multiplier.

.. list-table:: Gather and coefficient paths (edge numbers from the issue edge)
   :header-rows: 1

   * - Edge
     - Gather
     - Coefficient
   * - 0
     - Address register in the address generator (issue)
     - Issue register in the sequencer
   * - 1
     - Conflict check, grant and address mux drive the bank pins directly
     - Command register
   * - 2
     - Bank read register at the SRAM output pins (6.4 ns clock to output at the slow corner)
     - Command register in the strip above the cluster
   * - 3
     - Crossbar register, after a combinational select
     - Coefficient SRAM in the cluster clocked with the decoded address
   * - 4
     - Lane register in the strip
     - Coefficient read register
   * - 5
     - Operand register at the multiplier
     - Operand register at the multiplier

The conflict check, the grant and the stall of all eight gathers happen in the issue cycle. The stall freezes only the address registers and the sequencer. A lane granted in a stalled cycle keeps its data in its crossbar register, and the group moves on when it is complete, so a conflict reaches the clusters as a bubble and no stall signal crosses a cluster boundary.

The FMA writes its accumulator six cycles after its operand register loads. Stage 1 holds Booth recoding and the first half of the partial-product tree, stage 2 the rest of the tree and the addend alignment, stage 3 the wide addition, stage 4 the leading-zero count and normalization, stage 5 rounding and special cases, and stage 6 the accumulator write. The addend is read from the accumulator file in the cycle after the operand register loads, so a slot can be issued again six cycles after its previous tap.

Frame cycles
------------

A 64-channel, 64-tap frame issues 512 gather groups. Counted from the edge at which the FRAME is accepted (queue empty, EMIT of all channels queued behind it), the budget is:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Queue, decode and advance
     - about 4
   * - Issue of slot 0's last tap (504 groups before it)
     - 504
   * - Gather and FMA of that tap, to its write count falling to zero
     - 8
   * - EMIT read to the result at the port
     - 6
   * - 64 results through the one output port
     - 64
   * - Total
     - about 586

The advance copies nothing ahead of the first tap, because the 14 spare cycles would not cover the copies of more than a few missing channels. Each lane's address generator instead takes the pending marks at frame start, and every tap of a channel with a pending copy that reads the copy's target word reads the word one period back, which holds the value that the copy will write. The copies start at the advance and take the side port in bank cycles that the gathers leave free. One copy is prepared (descriptor select, target, addresses) while the one before it reads and writes, so the side port takes a copy every three cycles, and 64 copies need about 192 free cycles. A 48 kHz period of 2,400 cycles with four 64 x 64 frames at the reset placement has about 350 cycles without gathers, which hold the copies and the next period's 64 sample writes, so the next advance does not wait. Sample writes go after the copies, since with a buffer of four words a channel's next sample takes the word that its copy reads.

The specification's limit is 600 cycles, which leaves about 14 cycles for bank conflicts, so the sustained workload uses the reset placement. The register ``FRAME_CYCLES`` counts from FRAME start to its last accumulator write, near 525.

Cell list
---------

The approved list is written by ``flow/approved_cells.tcl`` from the installed Liberty at build time. It removes tri-state cells, the bus holder, all latches except inside the integrated clock gates, the 4-input mux, the flop with asynchronous set and the smallest drive of every inverter and buffer, which includes the one-drive delay cells. The clock gates ``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1`` stay. Hold is fixed with ``sg13g2_buf_2`` and larger. Scan chains get no lock-up latches, so no chain crosses between clock domains. ``flow/check_cells.tcl`` counts non-approved instances after every stage of each level and writes the cell-usage report.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8.68 ns
     - 50 ns
     - 0.26 ns
     - 0.05 ns
   * - ``clk_reg``
     - 20 ns
     - 50 ns
     - 0.6 ns
     - 0.05 ns

``clk_core`` comes from the audio PLL (2,400 times 48 kHz) and ``clk_reg`` is asynchronous to it. ``clk_core`` is built as a top-level tree that drives the four cluster clock pins, the eight banks and the top's registers. Each cluster builds its own tree, and the top balances against the latency in the cluster's timing models. The bank clocks arrive early relative to their read registers, because the 6.4 ns read leaves about 1.5 ns for the path to the read register once derates and uncertainty are taken. ``clk_reg`` has its own small tree at the west edge. The fanout limit of 8 of the cell library binds the trees.

Each reset pin is synchronized by two plain flops in its own domain. Every flop's reset pin is tied inactive, so reset inside the design is synchronous. In test mode the pin drives the reset directly, so that scan controls it. The masks that hold the ready and valid outputs low during reset always take the synchronized reset, so that no output port has a combinational path from a reset pin in test mode.

Only the register port crosses between the domains. Its request and acknowledge levels pass through ``avu_sync``. Address, direction, write data and read data are held stable while the level that qualifies them is high, so they cross without synchronizers and are bounded by a maximum delay of one ``clk_core`` period.

Cluster port budgets
--------------------

Every signal pin of a cluster faces a register in the top's strip, so each path across the cluster boundary runs from a strip register into the cluster, or from the cluster into a strip register, within one ``clk_core`` period. The cluster's constraints split that period at its pins. The budgets count from the cluster's own mean clock arrival, taken over its 2,011 registers with the SRAMs left out, in the same way as the top's budgets count from the top's registers. The same figures hold in ``shift``, where the longer period leaves the setup side slack.

.. list-table:: Split of the 8.68 ns period at a cluster's pins
   :header-rows: 1

   * - Path
     - Top's share
     - Cluster's share
     - Cluster constraint
   * - Strip register to cluster register, setup
     - 2.8 ns, the strip register's clock-to-output and the route down to the pin
     - 5.88 ns from the pin to the capture register, of which the uncertainty takes 0.26 ns
     - input delay, maximum 2.8 ns
   * - Strip register to cluster register, hold
     - the data may change from 0.55 ns (slow), 0.3 ns (typical) or 0.2 ns (fast) before the mean arrival
     - the hold of its registers against that early change
     - input delay, minimum -0.55, -0.3 or -0.2 ns by corner
   * - Cluster register to strip register, setup
     - 2.0 ns, the route up from the pin and the strip register's setup
     - 6.68 ns from the clock edge to the pin, of which the uncertainty takes 0.26 ns
     - output delay, maximum 2.0 ns
   * - Cluster register to strip register, hold
     - the strip register's hold, met if the pin holds until the mean arrival
     - the pin holds its value until the mean arrival
     - output delay, minimum 0.0 ns

The shares are measured on the routed top of record, ``avu-eco-11``, timed flat with the clusters' own netlists and extraction in both modes and at all three corners. Against each cluster's mean arrival, midway between the early and the late arrival as the constraints count it, the strip registers reach the data pins at most 2.64 ns after it (slow corner, ``u_cluster3/lane_command[31]``). They reach them at least 0.50 ns before it at the slow corner (``u_cluster1/lane_command[28]``), 0.27 ns at the typical and 0.18 ns at the fast corner, since the early offset scales with the delays of the corner. Taken instead as the input delay at which the cluster's own timing of a pin equals the flat timing of it, the limits are 2.73 ns, and -0.44, -0.23 and -0.13 ns. The input budgets take the wider of each pair and add 0.02 to 0.07 ns. A single minimum for all corners would hold the fast corner, where the hold repair works, to the slow corner's 0.55 ns. In run ``avu_cluster-grt-1`` that took 1,505 more hold buffers than the previous budgets and left the global route too congested for the antenna repair. The constraints therefore take the minimum of the corner that a session times, and a session of several corners, as in the flow's repair, takes the fast corner's. The sign-off times each corner in a session of its own. On the output side the top needs at most 1.61 ns after a pin (slow corner, ``u_cluster3/lane_result[61]``) and holds no output past 0.28 ns before the mean arrival (fast corner), so the output budgets cover it as they are.

The cluster's timing models give each setup and hold arc as a table over the data pin's transition, from 0.02 ns to the slowest transition that the top may give the cluster's pins: 0.8 ns (slow), 0.5 ns (typical) and 0.3 ns (fast). ``avu-eco-11`` reaches 0.76, 0.44 and 0.26 ns at the data pins. The clock pin is taken at 0.13, 0.08 and 0.05 ns, and the top's clock pins stay within those figures. The cluster has models for each mode: the flow and the sign-off read those of ``func``, which keep every check, and the model check reads those of ``shift`` in that mode, since the shift mode's case analysis removes checks inside the cluster. The top timed with the models must agree with flat timing within 0.05 ns in every path group, mode and corner (Integration notes, Hand-off views).

Timing margins
--------------

The flow repairs setup after placement to no margin, after the clock tree to 0.25 ns, on global routes and on the extracted routes to 0.05 ns, and hold to 0.05 ns at every stage. The margin after the tree covers the setup that the top lost from its tree's placement estimate to the extraction of its routed layout (0.205 ns in run ``avu-eco-11``). Global routes read setup worse than the extraction (-0.284 ns against +0.239 ns in ``avu-eco-19``), so their margin stays small, and setup repair on the extracted routes only resizes cells and swaps pins, so that few wires are routed again. Setup repair holds ``scan_en`` and ``test_mode`` at 0, because the shift mode times the test paths at 50 ns, and hold repair leaves them free for the shift paths. Hold on a scan hop is repaired with buffers that drive the capturing register's scan input alone, ahead of the general hold repair, so that no hold buffer delays a register's functional loads.

The flow runs each level at a fixed thread count (cluster 4, top 8). Two clean checkouts of one commit built equal clusters and equal top databases through global route, where the second was stopped, and a clean checkout of the next commit, whose flow differs only in the repair stage, equalled them through detailed routing. So the spread between clean runs of one commit was zero in these runs. Earlier clean runs had differed by one mirrored cell in the cluster, and the top's global-route repair then ended anywhere between +0.002 ns and -2.29 ns. The flow's changes since then (run records, closure of the top) left the top at +0.344 ns setup and +0.034 ns hold at the sign-off (``avu-eco-19``). The clean runs of c116b29 and a8178f5, whose flows differ only in the repair stage's antenna rounds, built equal clusters and equal top databases through detailed routing, and the layout of record, ``avu-eco-22``, signs off at +0.348 ns setup and +0.014 ns hold (slow corner).

Scan and clock gating
---------------------

Clock gates are placed through ``avu_clock_gate`` on ``sg13g2_slgcp_1`` at each lane's operand and FMA stages, each accumulator entry, each descriptor, the operation queue entries and the crossbar, shuffle and FIFO registers. Their test enable is ``scan_en``. Every flop is a scan flop. Chains are stitched by location per clock domain, four in each cluster, and the top's ``scan_in[3:0]`` run through the four clusters in series. At the top each chain walks its columns in bands of 20 um and takes the gated flops of every 96 along that walk group by group, ahead of the flops on the clock's own net, because a gated flop is clocked later and a hop from an ungated flop to a gated one needs hold buffers. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 by case analysis, and in ``func`` mode both are 0.

Metal revision
--------------

The register ``REVISION`` reads the metal revision of the layout, which is 0 in release 1.2. Each of its eight bits comes from a pair of tie cells, one ``sg13g2_tiehi`` and one ``sg13g2_tielo``, which abut in one row and are fixed there (``u_reg_file.g_revision[i].u_tie.u_high`` and ``u_low``). The bit's net joins one cell of the pair, and the other cell is kept with its output open. A metal-only ECO sets a new revision by moving the net of each changed bit to the other cell of its pair, so no base layer is touched.

The RTL takes the revision as the parameter ``REVISION`` of ``avu``, which must equal the revision of the layout, so that the RTL, the reference model and the testbench read the value that the layout holds. A revision change therefore sets the defaults of ``REVISION`` in ``avu`` and in the testbench in the same commit as the layout, and the spare check fails on a layout whose ties hold another value than the RTL's default. The tie cells are instantiated only under the define ``AVU_TIE_CELLS``, which the flow's synthesis sets, and synthesis fails unless every bit keeps both cells and drives the read path from one of them. Simulation, lint and formal runs read each bit as a constant.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix after tape-out can be made in the metal and via masks alone. Each group holds one cell of each kind in the table, chosen from the most used functions and drives in the cell-usage report of release 1.1, and its own ``sg13g2_tielo`` and ``sg13g2_tiehi``. Every input of a group is held by its own tie cells, the flop's ``RESET_B`` high and all other inputs low, and every output is open. NAND, NOR and the and-or-invert cells build any small function, the XNOR serves comparisons and counters, the buffer repairs hold or drive, and the scan flop adds a state bit.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Cells of a group (one of each)
     - Group area
     - Groups
   * - ``avu``
     - ``sg13g2_sdfrbpq_1``, ``nand2_1``, ``o21ai_1``, ``a21oi_1``, ``nor2_1``, ``inv_2``, ``buf_2``
     - 127.0 um2
     - 100
   * - ``avu_cluster``
     - ``sg13g2_sdfrbpq_1``, ``nand2_1``, ``nor2_1``, ``xnor2_1``, ``inv_2``, ``o21ai_1``, ``buf_2``
     - 132.5 um2
     - 50

The areas include the two tie cells. The counts give about 2% of each level's standard-cell area of release 1.1 (630,400 um2 at the top, 332,600 um2 in the cluster).

The groups are placed after global placement, while the level's placement blockages still stand. The first group stands at the logic cell nearest the centroid of the level's logic, and each further group at the logic cell farthest from every group so far. Six rounds then move each seed to the allowed cell nearest the middle of the cells it serves, and keep the round with the smallest reach. Last, each seed moves within 15 um to the cell whose surroundings hold the least cell area, so that a group takes its rows where placement left room. Logic cells here are gates and flops, so buffers, tie cells and diodes seed no group. A seed keeps 10 um clear of every macro and placement blockage, and at the top a cell with a cluster less than 45 um away on both its west and its east side stands in a channel between clusters and seeds no group, since the channels' pocket rows are kept for the port nets' long-wire buffers. The groups therefore stand only where logic stands, which is the strip, the corridor, the bank channel, the gap east of the bank block's channel and the west end at the top and both lane regions in the cluster, and never in the keep-out, the blocked gaps of the bank block or the channels between clusters. Each group is set on free sites of two adjacent rows around its seed, about 17 um of each row, and fixed, so that no later legalization moves it. The rows at the seed can be cut short by a bank's halo or held by the bank read registers, which stay fixed through global placement, so each line takes the free span of its row that lies nearest the seed, and the group takes the pair of rows within eight rows of the seed whose lines lie nearest it. At the top the logic is then placed again around the fixed groups. Added to a finished global placement, the groups took room in the strip's full east end, the tree stage's legalization pushed gates into the gap beside bank 7 and into the corridor, and the first global route overflowed by 1,600 to 3,000 (runs ``avu-grt-42`` and ``avu-grt-46``). Placed again, it overflowed 81 times and the repair rounds ended at -0.037 ns (``avu-grt-47``). Keeping the groups out of the strip's last 150 um before the corridor instead left 16 overflows in the first route, but its repair rounds ran away to -57 ns (``avu-grt-48``). On the top's global placement of release 1.2 the seeds leave every counted logic cell within 83.2 um (run ``avu-grt-42``).

``make check-spares-LEVEL`` holds the final database to the following rules:

- every logic cell (gate or flop) lies within 110 um of the centre of a group, and every spare cell within 25 um of its own group's centre. At placement the seeds leave every logic cell within 100 um, and the logic that the repairs move stands a little farther out. Buffers and clock cells (clock gates and tree buffers) are left out, since the long-wire buffers of the channels stand where no logic is, and so are the few port gates in the channels between clusters, which the check counts.
- the count of groups and of cells in each group matches the settings, each spare input is held by the right tie cell of its own group, each spare tie net reaches its own group's cells alone, and every spare output is open.
- no spare cell overlaps a macro or a placement blockage, and at the top none stands within 10 um of the keep-out.
- at the top, the two cells of each revision pair stand within 10 um of each other, exactly one of them drives a load, and the revision that the ties hold equals the default of ``REVISION`` in ``avu``.

``make count-cells-LEVEL`` counts spares as a class of their own, and the cell-usage reports give each cell's spare count. The timer lists the spare flops' clock pins as unclocked, and flat timing allows exactly those pins and fails on any other.

A spare flop's clock input is tied low, so the flop is no sink of the clock tree and stays out of its balance. An ECO that uses it joins its ``CLK`` to a net of the flop's own clock: the input net of a clock gate (an ungated tree net), or a gated leaf whose enable covers the new logic, in either case one with fewer than eight loads, since the library's fanout limit of 8 binds the tree. ``RESET_B`` stays on the group's high net, and a bit that needs a reset takes that domain's synchronized reset through a spare gate at ``D``. The scan enable and scan input are tied low, so the flop stays off the chains. An ECO that must scan it moves one hop of a chain of the same clock, the next flop's ``SCD``, to the spare flop's ``Q``, joins the spare's ``SCD`` and ``SCE`` to the hop's source and ``scan_en``, and writes the chain list again from the changed layout so that the scan shift test counts the longer chain.

Floorplan
---------

The top outline is landscape at 1.3 to 1. A process monitor takes a keep-out in the north-east corner, one quarter of the width by one third of the height, with no cells, macros, signal routing or straps below TopMetal2. The four clusters stand in one row along the south edge with 40 um channels between them (covered by 20 um cluster halos), and cluster 3 lies below the keep-out. The eight banks form the bank block in the north-west, in two rows of four with their pin edges facing a central channel (north row R0, south row MX). The channel holds the bank read registers, address generators, arbiter and crossbar select. A strip runs between the bank block and the cluster row and continues east under the keep-out as a corridor of at least 60 um to cluster 3, so the crossbar to cluster 3 runs around the keep-out's south-west corner. The strip holds the cluster interface registers above each cluster and the lane shuffle. The operation queue, sequencer, descriptors and register port sit at the west end next to their pins. Operations, register port, clocks, resets and test ports are on the west edge. The sample and table ports stand at the bottoms of the three channels between clusters, one group to a channel.

Every cluster signal pin is on the cluster's north edge. Inside a cluster lane 0 takes the north half and lane 1 the south half. The two coefficient SRAMs stand back to back across the middle, lane 0's mirrored (MX) so that its pins face north, with a corridor beside them for lane 1's signals.

The RTL of both levels is frozen as of commit 5b416be. An RTL change after the freeze needs a reason from a report, a review finding or a failing test, named in its commit, and commit 3a21b01 made one such change to the sample input buffer, for the setup paths of run ``avu-eco-11``. Both outlines are derived from the frozen RTL's synthesis, with the cell area after scan replacement. A cluster's standard cells fill 52% of the core area that its SRAMs and their halos leave free, and the top's fill the core area that the clusters, banks, halos and the keep-out leave free. The flow repeats the derivation from the measured area of each synthesis (``flow/avu_cluster/floorplan.tcl`` and ``flow/avu/floorplan.tcl``). The locked limits hold each level's die area as a goal, at most 727,000 um2 for ``avu_cluster`` and 5,360,000 um2 for ``avu``, and the outlines below meet them at 726,947 um2 and 5,359,200 um2. The top's die is the smallest whose free area holds its cells at 58% utilization, and at most the goal. With the cells of the current RTL the goal binds, which gives 2,640 x 2,030 um and about 59% utilization. The floorplan check holds the starting utilization to the level's target (52% and 58%) +- 3% of that free area.

.. list-table:: Cluster outline, from the frozen synthesis
   :header-rows: 1

   * - Term
     - Value
   * - Standard cells after scan replacement
     - 259,675 um2
   * - Free area at 52%
     - 259,675 / 0.52 = 499,375 um2
   * - Two SRAMs with 10 um halos
     - 2 x 436.64 x 211.34 = 184,559 um2
   * - Core area
     - 683,934 um2
   * - Narrowest core width (SRAM, two halos, 76.8 um corridor for lane 1's 80 signals at a quarter of the Metal2 and Metal4 tracks)
     - 513.60 um, which gives a core 1,334 um tall
   * - Height cap from the top (below)
     - 1,207 um, so the core widens to 566.88 um and is 1,209.60 um tall (320 rows)
   * - Die, with 11.52 um and 11.34 um margins
     - 589.92 x 1,232.28 um

The narrowest cluster is too tall for the top. Its row, with the 20 um halo and the 60 um corridor, would end about 100 um above the keep-out line of the top outline below. The cluster is therefore widened at the same area until the row fits.

.. list-table:: Top outline, from the frozen synthesis
   :header-rows: 1

   * - Term
     - Value
   * - Top cells after scan replacement in release 1.1, at 54%
     - 481,168 / 0.54 = 891,052 um2
   * - Four clusters with 20 um halos
     - 4 x 629.92 x 1,272.28 = 3,205,738 um2
   * - Eight banks with 5 um halos
     - 8 x 426.64 x 201.34 = 687,198 um2
   * - Die, the smallest at 1.3 to 1 on a 10 um step whose core (15.36 um and 15.12 um margins) holds the three terms above and the keep-out
     - 2,640 x 2,030 um
   * - Core, and the keep-out's part of it
     - 2,609.28 x 1,999.76 = 5,217,934 um2, of which 644.64 x 661.55 = 426,458 um2
   * - Free core area
     - 5,217,934 - 426,458 - 3,205,738 - 687,198 = 898,540 um2, so the cells start at 53.6%
   * - Keep-out
     - 660.00 x 676.76 um from x = 1,980.00 um, keep-out line at y = 1,353.24 um
   * - Cluster row in width
     - 120.3 um to spare
   * - Cluster row and corridor in height
     - 45.8 um to spare, with a corridor of 105.8 um
   * - Bank block, four columns with 60 um gaps, 40 um clear of the keep-out
     - 4 x 416.64 + 3 x 60 = 1,846.56 um wide, from x = 93.12 um
   * - Bank channel, for the channel units' share of the cells at 54%
     - 103,771 / (0.54 x 1,846.56) = 104.1 um, 107.28 um on the row grid
   * - Strip between bank block and cluster row
     - 250.94 um

The 60 um gaps between bank columns carry the crossbar's lane buses down through the south row on Metal2 and Metal4, and the 40 um gap east of the block joins the east end of the bank channel to the strip and the corridor. Over a bank the SRAM obstructs Metal4 in stripes 0.26 um apart, so no crossing can run there, and the flow obstructs Metal4 over every bank for both routers. TopMetal1 is routed on tracks 3.28 um apart, its wire width plus spacing. The global router counts TopMetal1 and Metal4 at their full capacity, because it rounds each 7.2 um cell's capacity down, and TopMetal1, which is the only vertical layer over the banks, has two tracks in a cell, so that a derating of 0.1 took 42% of it. With 30 um gaps and that Metal4 counted as free, the detailed route left 4,513 violations over the banks. With 10 um gaps and the block against the keep-out, the middle of the block overflowed at global route, and nets from the channel's east end to cluster 3 were routed through the keep-out. The gap beside the south row is blocked softly through placement, so that the placement stage's long-wire buffers can still stand there, and outright from the clock tree stage on. In release 1.2 the tree stage's repair filled the strip's east end past 80%, its legalization put 80 to 120 gates into the softly blocked gap, and the first global route overflowed by 400 to 1,600 there and through the keep-out's corner, with or without spare cells (runs ``avu-grt-40`` to ``avu-grt-43``). Blocked outright, the gap held no gate and the first route had no overflow (``avu-grt-45``).

The west column below 700 um is blocked through global placement and opened afterwards for repair and clock buffers. Cells placed low in the west column lay 600 um and more from their pins, and their nets crossed the cluster row, which has no tracks for them. The corridor is open to global placement and holds the sample output buffer and cluster 3's interface registers. Blocked, it left the strip at a uniform density of 0.88 to 0.99 at the area goal, the strip's units spilled into the bank channel, and 970 nets crossed the south bank row (run ``avu-eco-24``). Open, it took 1,907 cells, 808 nets crossed the row, and the first global route had 2 overflows (run ``avu-grt-72``).

Clusters route signals on Metal1 to Metal5 and build their grid on Metal5 and TopMetal1. The top may use Metal1 to TopMetal2.

Power
-----

The cluster's grid uses Metal1 rails, Metal5 straps, which also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps that are the cluster's supply pins. The top adds TopMetal1 and TopMetal2 straps and joins the clusters' TopMetal1 pins from TopMetal2. TopMetal2 straps are fed at their ends on the die edge, where the SoC grid meets them. Only TopMetal2 straps cross the keep-out. TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side by side for over 50 um (TM2.bR). The static IR-drop limit of 3% is split into 1.5% at each level, because the drops of the two levels add. Strap and via currents are held to the DC current limits of the technology LEF.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed in free sites, first within 4 um of every driver of a clock net and then along the macros' supply pins, within 20 um of the SRAMs' pin shapes in a cluster (10 um outside the halo) and within 12 um of the banks' pin shapes at the top. The cluster places them after global routing and before detailed routing, so that the router sees their Metal1. The top places them at the final stage, after its repair stage, because its rows are about 83% full and decap cells beside the clock drivers would take the sites that the repair stage's hold buffers and diodes need. The settings ``decap_cells``, ``decap_rules`` and ``decap_stage`` of each level name the cells, this order and the stage. The other free sites take plain fill at the final stage.

A decap cell is a pair of MOS capacitors between ``VDD`` and ``VSS``. The kit's standard-cell netlist gives ``sg13g2_decap_4`` an NMOS of 0.42 x 1.0 um and a PMOS of 1.0 x 1.0 um, and ``sg13g2_decap_8`` twice that gate area (2.84 um2). Their capacitance was simulated at 1 MHz with the kit's low-voltage MOS models (SG13G2 device library, PSP 103.6, corner sections ``mos_ss``, ``mos_tt`` and ``mos_ff``). The oxide thicknesses of those models (2.24 nm NMOS, 1.97 nm PMOS) give 24.0 and 48.0 fF as the oxide capacitance, and the simulated values are about 75% of that.

.. list-table:: Capacitance of one decap cell (fF)
   :header-rows: 1

   * - Corner
     - ``sg13g2_decap_4``
     - ``sg13g2_decap_8``
   * - Slow, 1.08 V, 125 C
     - 17.07
     - 33.77
   * - Typical, 1.20 V, 25 C
     - 17.92
     - 35.47
   * - Fast, 1.32 V, -40 C
     - 18.62
     - 36.87

.. list-table:: Decap cells placed, capacitance at the typical corner
   :header-rows: 1

   * - Level and rule
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance (pF)
   * - Cluster, beside clock drivers
     - 926
     - 668
     - 44.81
   * - Cluster, along the SRAMs' supply pins
     - 50
     - 41
     - 2.51
   * - One cluster
     - 976
     - 709
     - 47.32
   * - Four clusters
     - 3,904
     - 2,836
     - 189.3

The cluster's figures are those of run ``avu_cluster-route-22``, whose 686 clock drivers and 208 SRAM supply pin shapes took them. At the slow and fast corners one cluster holds 45.06 and 49.19 pF. The top's decap cells are placed by its final stage, and its figures are those of the run that places them.

The kit's DRC deck finds no M1.b marker, and no marker of any rule on a decap cell, both with the decap cells placed before detailed routing (run ``avu_cluster-decap-2``) and with them placed after routing as fill, where the final stage places fill (``avu_cluster-decap-1``). The sign-off's LVS passes on both layouts. The density rules of Activ, GatPoly and Metal1 have not been run on a layout with decap cells.

On the bench's workload at the typical corner, with ``clk_core`` at 8.68 ns, the AVU draws 106.8 mW. This is the figure of the top's sign-off on its layout of record (``avu-eco-11``), and it contains the clusters. The top's power check computes the top's own cells and banks from the extracted layout and counts each cluster instance at the 17.0 mW of the cluster's sign-off (``avu_cluster-route-6``), which is the power of ``u_cluster0`` on the same workload.

.. list-table:: Power on the workload, typical corner (mW)
   :header-rows: 1

   * - Part
     - Standard cells
     - SRAMs
     - Total
   * - Top, own cells and eight banks
     - 20.74
     - 18.09
     - 38.83
   * - One cluster, two coefficient memories
     - 12.51
     - 4.49
     - 17.00
   * - Four clusters
     - 50.04
     - 17.96
     - 68.01
   * - AVU
     - 70.79
     - 36.05
     - 106.84

The SRAMs take 36.05 mW, 34% of the total, and their figures rest on the kit's SRAM Liberty at the typical corner. The top's own standard cells draw 8.97 mW in the clock trees, 9.54 mW in the flops and 2.23 mW in combinational logic. The activity comes from a simulation without cell delays, so glitch power is left out.
