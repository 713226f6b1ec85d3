Verification
============

The AVU is verified at its ports by one self-checking testbench, ``avu_tb`` in ``tb/avu_tb.sv``, against a reference model in ``model/avu_model.py``. Both are written from the interface chapter alone and use no signal inside ``avu``. The model computes every run's expected results ahead of time, and ``model/gen_cases.py`` writes them together with the stimulus into ``tests/cases/``. The testbench reads these files with ``$readmemh``, drives the ports and compares what comes back.

Testbench
---------

The testbench generates ``clk_core`` with the period given by ``+period_ns`` (8.68 ns unless given) and ``clk_reg`` at 20 ns, with different start phases so that the two clocks drift against each other. Inputs are driven 1 ns after a rising edge. Outputs are sampled at the falling edge and judged at the next rising edge, so a transfer is counted at the edge at which valid and ready were both high, whatever the delays of the netlist under test. Each port has its own driver with a queue, which lets operations, samples, table beats, results and register accesses overlap as they do in use.

The following is checked in every run:

- every transfer on ``sample_out`` against the next expected result, channel and data bit-exact, and that no result arrives beyond the last one expected;
- that ``sample_out_valid`` stays high with stable data until its transfer;
- register reads against their expected value, and that ``reg_rdata`` stays stable while ``reg_ack`` and ``reg_req`` are high;
- that ``reg_ack`` rises only for an access in progress and stays high until ``reg_req`` falls;
- that ``op_ready``, ``sample_in_ready``, ``table_ready`` and ``sample_out_valid`` are low from the second ``clk_core`` edge after ``rst_core_n`` falls until the second edge after it rises, and ``reg_ack`` likewise for ``rst_reg_n`` and ``clk_reg``;
- that every run ends with all its stimulus taken and all its results received;
- that ``REVISION`` (0x06) reads the testbench's ``REVISION`` parameter in bits 7:0 and 0 in bits 31:8, at the end of the run before and after a write of the inverted value.

The testbench's ``REVISION`` parameter (0 unless given) is the metal revision of the layout under test. The case files are generated for revision 0, so every read of ``REVISION`` that they contain is judged against the parameter instead. The parameter is passed on to the ``REVISION`` parameter of ``avu`` only when the testbench is built with ``REVISION_PARAMETER`` defined, because a gate-level netlist has no parameter and the sign-off bench must not override one. Without the define the RTL keeps its default of 0, and a build with a non-zero parameter then fails every run.

No output is judged before the first reset has reached the logic, because a gate-level run starts from random flop and memory contents. For the same reason every run clears the delay lines with CLEAR ``history`` and loads every coefficient it uses with TABLE, and no result depends on an accumulator before a CLEAR or a FRAME with ``clear``. The model holds every memory word as undefined until it is written and stops with an error when one is used, so a case that breaks this rule cannot be generated.

A watchdog fails the run when no port makes progress for 40,000 ``clk_core`` cycles, when a register poll has not matched after 2,000 reads, and at 2 ms of simulated time. A run passes when its last line is ``BENCH PASS``. Every failure prints ``BENCH FAIL`` with the time, the ``clk_core`` cycle, the port, the expected and the seen value, and the rule of the interface chapter that was broken. A run stops after eight failures.

Ordering between ports
~~~~~~~~~~~~~~~~~~~~~~

The model executes operations one after another, so the stimulus must make the hardware see samples, beats and register accesses in the same order relative to the operations. The generator inserts a wait for this in every case:

- samples of a period are all accepted before the FRAME that must see them is offered;
- samples of the next period are offered only after sample input has been seen closed for at least 16 cycles with no sample pending, which happens only once the advancing FRAME has started, or after the results of the period have arrived;
- a register access that depends on an operation waits for that operation's results, or polls ``FENCE_COUNT`` or ``STATUS``.

Reference model
---------------

The model holds the delay-line memory, the descriptors with their pointers and written marks, the accumulators, the eight coefficient memories, the registers and the list of results in EMIT order. The multiply-add is computed exactly with rational arithmetic and rounded once. Subnormal inputs are read as zeros of their sign, and a nonzero result is flushed to a zero of its sign when its value rounded to 24 significant bits with an unbounded exponent is below 2^-126. NaN results are 0x7FC00000, and zero signs follow the interface chapter.

The model takes the layout's metal revision (0 unless given) and returns it from ``REVISION`` in bits 7:0. Writes and resets leave it unchanged.

``STALL_CYCLES`` is modelled as one cycle for every extra gather on a bank in every gather group. ``STATUS`` and ``FRAME_CYCLES`` depend on timing and are checked against bounds. For ``frame_cycles`` the model gives a lower bound from the issue rate, one gather group a cycle with a slot issued at most once every six cycles, and one result a cycle on ``sample_out`` (568 cycles for 64 taps and eight slots). The upper bound is the specification's limit of 600 cycles.

``python3 model/avu_model.py`` runs the model's self-test. It checks the multiply-add against 39 hand-worked cases (the flush boundary, zeros and their signs, infinities, NaNs, overflow, ties and the single rounding) and against about 5,600 random cases where binary64 holds the exact sum. It also checks the missing-sample copy, the frame-cycle bound and that ``REVISION`` holds its value through writes and resets.

Cases
-----

``python3 model/gen_cases.py`` writes ``NAME_stim.hex`` and ``NAME_results.hex`` for every run. The generator uses fixed seeds and rounds every value that comes from a library function (sine, cosine, Gaussian noise) to a coarse grid, so its output is the same on every machine. ``python3 model/gen_cases.py --check`` writes nothing and exits with status 1 when a committed file differs from what it would write, or is missing.

A stimulus word has 128 bits: the command in bits 127:120, flags in 119:112, a 16-bit argument in 111:96, a 32-bit value in 95:64 and 64 bits of data. A result word holds a valid bit, the channel and the data in bits 40, 37:32 and 31:0.

.. list-table:: Stimulus commands
   :header-rows: 1

   * - Code
     - Command
     - Meaning
   * - 0x01, 0x02, 0x03
     - OP, SAMPLE, BEAT
     - Queue an operation, a sample or a table beat. Flag 0x80 keeps it for the discard window of the next core reset. Flag 0x01 on OP requires the operation to be accepted exactly one edge after the last sample.
   * - 0x04
     - REG
     - Queue a register access. Flag 0x01 is a write. Flags 3:1 select an equality check under a mask, a range, a poll until equal, or a range up to the last figure. Flag 0x10 requires the acknowledge to come after sample input reopens (a held write), and flag 0x20 before (a read during a FRAME). With flag 0x40 the request is held high through the next register reset, and no acknowledge may follow. Flag 0x80 keeps the access for the next core reset.
   * - 0x11, 0x13 to 0x16
     - WAIT
     - Wait until the samples or the register accesses are taken, until a number of results has arrived, for a number of cycles, or until sample input has closed.
   * - 0x17
     - WAIT_EDGE
     - Offer the next stimulus at a given edge after the anchor. The run fails if that edge has passed. With flag 0x01 the next operation must be accepted at exactly that edge.
   * - 0x24
     - ANCHOR
     - Take the accept edge of the next operation as edge 0 for WAIT_EDGE.
   * - 0x20
     - OUT_READY
     - ``sample_out_ready`` high, random with a given percentage, or low.
   * - 0x21 to 0x23
     - MARK, FIGURE
     - Record the accept edge of the next operation and the transfer edge of a result, and print their difference as a figure.
   * - 0x30, 0x31, 0x32
     - RESET
     - Reset the core domain, the register domain, or both. On a register reset, flag 0x01 makes the host give up its access at the first ``clk_reg`` edge after the pin falls, and flag 0x02 lets the pin fall a given number of ``clk_reg`` cycles after ``reg_req`` rises.

Runs
----

A run is selected with ``+test=NAME``, and ``+seed=N`` sets the random choices of the testbench (``sample_out_ready`` patterns, reset timing, and ``reg_wdata`` during reads). The rows in the table below give the finding of the design review that each run answers.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 50 10 28

   * - Run
     - Contents
     - Finding
     - Passes when
   * - ``workload``
     - CLEAR with history, full TABLEs of all four clusters with separate FIR coefficients for every slot, then twelve sample periods with their samples in random order, each closed by a FRAME of 8 slots and 64 taps with ``clear``, ``advance`` and ``last``, and an EMIT of all slots. The next period's samples wait at the port during each FRAME. Period 6 has no sample for channels 5, 42 and 63, period 8 has none at all, period 10 has none for the 16 channels 1, 5, 9 and so on to 61, and the others have all 64. Periods 3, 6, 8 and 10 are measured, each after a complete period, with the unit idle (``STATUS`` polled), an empty queue and the EMIT right behind the FRAME. Four loaded periods follow, with 3 (channels 5, 42 and 63), 16, 40 and then all 64 channels left without a sample: four 64-tap passes with their EMITs on edges 0 to 7 after the anchor (the first with ``advance``, the last with ``last``, the other three with ``shared`` coefficients), the next period's samples offered from edge 8, and a measured FRAME accepted at edge 2,400 without waiting for ``STATUS.idle``.
     - R3, R11
     - Results match, every measured ``frame_cycles`` lies in 568 to 600, ``FRAME_CYCLES`` is at least 511 and at most that frame's ``frame_cycles``, ``STALL_CYCLES`` is 0
   * - ``mix``
     - FRAME, then a MIX that reads slot 7 of lane 7, then EMIT. A sum tree of dependent cross-lane MIXes over the eight lanes of slot 7 issued right after a FRAME, a replacing self-MIX, 72 random dependent MIXes with and without ``replace``, and a second sum tree after a FRAME without ``clear``.
     - R2, S1
     - Results match
   * - ``table``
     - Four queued TABLEs, one per cluster, then a FRAME. Beats offered before a FRAME that is followed directly by a TABLE, then a FRAME with the new coefficients. A 512-beat TABLE that wraps at address 511, FRAMEs with separate slot coefficients that wrap, and one-beat TABLEs between FRAMEs.
     - R1, S4
     - Results match
   * - ``backpressure``
     - EMITs of all slots and of single slots with ``sample_out_ready`` high 30%, 70% and 10% of the time, CLEAR and MIX right after an EMIT, and ``sample_out_ready`` held low for 400 cycles with results queued.
     - R3
     - Results match
   * - ``conflict``
     - Pairs of lanes 0 and 1 placed four to a bank in banks 0 and 1, so that every gather group meets one conflict. Then lanes 2 and 3 also share banks 2 and 3, then the natural placement again.
     - R3
     - Results match, ``STALL_CYCLES`` is 512, then between 512 and 1,024, then 0. ``conflict_frame_cycles`` is printed
   * - ``registers``
     - Reads of all 256 addresses after reset, writes and reads of every descriptor including pointer bit 0, writes to read-only registers (``REVISION`` among them) and unmapped addresses, ERROR set by classes 0, 7, 8 and 15 and cleared only by writing 1, FENCE_COUNT. Reads during a FRAME, and descriptor writes during a FRAME that the next period must use.
     - R5
     - Values match, ``REVISION`` reads the testbench's parameter after reset and after the write, the descriptor write is acknowledged only after sample input reopens, reads during the FRAME are acknowledged before
   * - ``fma``
     - 576 multiply-adds through one-tap FRAMEs: the flush boundary cases of the interface chapter, 86 cases near 2^-126, zeros of both signs, infinities, NaNs with payloads, subnormal inputs, overflow, cancellation, single rounding and ties, random operands, and 64 cancellations. In these the addend is the exact negated product of two 12-bit significands, which must give +0, or the rounded negated product of two full significands, as it is or one or two units away. The last 128 cases place the leading bit of the exact sum at every position from the last bit of the product to 73 places above it, and then at random positions, so that normalization is exercised at every shift. Below 23 places the sum is the exact remainder of a cancellation, built from significands of 1 + u and 1 + v (or 2 - v) units, whose product has u v as its low bits. The addend is loaded by a first FRAME with coefficient 1.0 (or -2^-126 times 0.5 for -0). Every lane has its own multiply-add, so the run is repeated eight times with the cases moved one lane further each time, and the coefficients are loaded again for each placement.
     - R9
     - Results match
   * - ``samples``
     - A period in descending channel order, two dropped samples and a sample sent twice, a FRAME accepted one edge after its last sample, a two-pass period (FRAME with ``advance`` over slots 0 to 3, FRAME with ``last`` over slots 4 to 7) with the next period waiting at the port, slots 4 to 7 first, and a burst of samples straight into a FRAME. Last, a period with no sample at all, and once its results are out, a read of ``STATUS`` while the missing words are copied, writes of ``DESC_PTR`` of pairs 31 and 0 (two words further on) that the copies hold, then a second read of ``STATUS`` and a period that uses the new pointers. Three steps follow on short buffers: pair 0 at 8 words with a 64-tap FRAME whose taps wrap to the word of a missing channel 0 before its copy, with passes without ``advance`` behind it; pair 31 at 4 words with channel 63's next sample offered while its copy is pending; and all 32 pairs at 4 words with the next period's samples in random order and a pass without ``advance`` before the copies are done.
     - R4, R5, S2, S3
     - Results match, the FRAME follows its last sample by exactly one edge, ``STATUS`` reads not idle with an empty queue right after the results and idle with an empty queue behind the pointer writes
   * - ``reset_core``
     - ``rst_core_n`` for 4 cycles while results stream and operations wait, with a FENCE, an EMIT and two samples offered at the two edges after the pin falls. ``rst_core_n`` for 30 cycles while a TABLE waits for beats, with two beats, a sample and register reads offered. ``rst_core_n`` for 4 cycles in the middle of a FRAME. ``rst_core_n`` for 4 cycles while MIXes run in every lane, with a CLEAR and an EMIT of all slots offered in the first cycle after it, so that a lost operation that still wrote an accumulator would show. An access on the operation and sample ports in the first cycle after each reset.
     - R8
     - Results match with the transfers of the discard window without effect, ``FENCE_COUNT``, ``ERROR`` and ``DESC_PTR`` read their reset values, register reads started during the reset are acknowledged after it, the first operation and sample are accepted at the third edge
   * - ``reset_reg``
     - ``rst_reg_n`` for 4 cycles while a descriptor write is held by a FRAME, then a read of that descriptor in the first cycle after the reset. A read request held high through a register reset. Eight more register resets at different points of a read, with results streaming. Then a host that gives up its access at the first ``clk_reg`` edge after the pin falls: once on a descriptor write that a FRAME holds, and on writes of a register's own value with the pin falling 0, 1, 2, 3, 4 and 6 ``clk_reg`` cycles after ``reg_req`` rises, each followed by a pointer write and reads.
     - R8, S5
     - The held write has no effect and the read returns the old value, the request held through the reset gets no acknowledge, results match
   * - ``reset_both``
     - Both resets at their minimum lengths, with the pins falling within 30 ns of each other in an order drawn from the seed, 0 to 17 half ``clk_reg`` cycles after a register access starts, so that every phase of the access is met. Samples, a FRAME and a TABLE are in flight. Every reset is followed by reads of the reset values and a full check of one period.
     - R8, S5
     - Values and results match
   * - ``corners``
     - Ignored operation bits set, a buffer that wraps at word 4095, buffers of 64, 32 and 2 words, a pointer written odd, pointers written two steps before they wrap, a FRAME with no slot (every sample of the period missing), FRAMEs with one and two active slots and 1 to 64 taps, a replacing self-MIX, a CLEAR of each single slot after a FRAME that fills all eight, each followed by an EMIT of all slots, FENCE with ``STATUS.idle``, a FENCE that waits for results held by ``sample_out_ready``, and 32 EMITs behind held results that fill the queue. Last, every pair is given a buffer of 512 words with its pointer written to 508, and in the next period, at pointer 510, only the even channels are sent. Every pointer bit of every pair is then 1 while a sample is written and while a missing sample is copied.
     - S3
     - Results and values match, ``FENCE_COUNT`` stays at 3 while results are held, ``STATUS`` shows a full queue (``queue_level`` 8)

Figures
-------

``workload`` prints ``FIGURE frame_cycles N`` once, at the end of the run, which becomes ``bench_frame_cycles``. Each measured frame counts from the edge at which its FRAME is accepted on ``op_`` into an empty queue, with the EMIT of all eight slots offered in the next cycle, to the edge at which the 64th result is transferred with ``sample_out_ready`` held high. Every measured frame is checked against its bounds and printed as a note, and the figure is the largest of the eight, so a period with missing samples counts as much as a complete one. The lower bound of 568 cycles holds for all eight, because a missing sample changes neither the issue rate nor the number of results. ``conflict`` prints ``FIGURE conflict_frame_cycles N`` for the same measurement with every gather group in conflict, and has no bound.

Running
-------

The cases are regenerated and checked with:

.. code-block:: sh

   python3 model/avu_model.py
   python3 model/gen_cases.py
   python3 model/gen_cases.py --check

The testbench is built with Verilator (``--binary --timing -DFUNCTIONAL``) from ``tb/avu_tb.sv``, the RTL and the PDK's SRAM models (``RM_IHPSG13_1P_512x32_c2_bm_bist.v`` and ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``), and run from the repository's root, for example ``obj/avu_tb +test=reset_both +seed=1 +period_ns=8.68``. The twelve runs take about 4 s of simulation together on the RTL.

Reset masks in test mode
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_mask/run.sh`` builds ``avu_reset_mask_tb`` (``tests/reset_mask/avu_reset_mask_tb.sv``) with the same Verilator options and SRAM models, and runs it with ``test_mode`` held at 1. The testbench sets every ready and valid output high, with a result held by ``sample_out_ready`` low, a TABLE waiting for its beats and a read of ``ID`` acknowledged with ``reg_req`` still high. It then lowers ``rst_reg_n`` alone, ``rst_core_n`` alone, and both together, each between clock edges and for six cycles. While the pins move, every other input is still, and ``reg_ack``, ``op_ready``, ``sample_in_ready``, ``table_ready`` and ``sample_out_valid`` may change only at a rising edge of their own clock. Each must be low from the second edge after its pin falls until the second edge after the pin rises, and ``op_ready`` and ``sample_in_ready`` must be high again after that. The script prints ``reset_mask: PASS`` or ``reset_mask: FAIL`` and exits with status 1 on a failure, a missing tool or file, or a run that ends without the PASS line. ``RESET_MASK_RTL`` names another folder that holds the RTL files. CI runs it, and it takes about 30 s on two threads.

The sign-off runs use revision 0. ``tests/revision/run.sh`` builds the testbench with ``-DREVISION_PARAMETER -GREVISION=N`` for every revision it is given, 1 and 165 (0xA5) unless given, and runs ``registers`` on each build. CI runs it, and every build takes about 15 s on two threads. ``REVISION_RTL`` names another folder that holds the RTL files.

Coverage
--------

Line and branch coverage over all runs together is measured by the coverage check of ``signoff``, which CI runs on both levels. On the frozen RTL it reads 99.2% of lines and 97.6% of branches of the top and 100% of both in the cluster, against a bar of 90% of each (``signoff run signoff/avu.toml --only coverage``, and likewise for ``avu_cluster``).

Mutants
-------

The mutants check of ``signoff`` runs its mutants through the twelve runs of ``avu_tb``. The cluster has no bench of its own, so at the cluster level the same runs test it in place in the top. With the default draw at the top the runs catch 30 of 30 mutants over all modules, with two more proved equivalent by the check, and 20 of 20 in control logic (commit f8f0ab6). In the cluster they catch 30 of 30 and 18 of 20 on the RTL of commit 2baf65d, and the cluster's RTL has not changed since. The two control mutants that survive in the cluster cannot be reached with legal inputs, so no bench case can catch them. Each is proved output-equivalent to the RTL instead and stays listed as a survivor.

Two mutants of the top that survived earlier draws are now caught by the bench. A ``STATUS.idle`` that ignores pending copies (``copies_pending`` stuck at 0 in ``rtl/avu.sv`` line 177) fails ``samples`` at the first ``STATUS`` read after the period with no sample, which then finds ``idle`` set. The full flag of the sample write buffer stuck so that it never rises (``rtl/avu_sample_in.sv`` line 185) could not be reached while the advance copied the missing samples with sample input closed, and was proved equivalent in use. Since commit dcd872b the copies run with sample input open, so a copy holds the side port while samples arrive and four samples fill the buffer. The mutant then fails ``workload`` at result 473 (channel 11) and ``samples`` at result 133 (channel 40) with wrong data, and its proof has been removed.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 38 30 20

   * - Level
     - Mutant
     - Reason
     - Proof
   * - ``avu_cluster``
     - ``'!reset' stuck at 1`` in the operand valid of lane 1 (``rtl/avu_lane.sv`` line 83)
     - The stage is empty when the lane's reset arrives
     - ``lane_operand_valid_reset``
   * - ``avu_cluster``
     - ``u_control.reset stuck at 0 in '!reset'`` in the coefficient valid of lane 0 (``rtl/avu_lane.sv`` line 57)
     - The stage is empty when the lane's reset arrives
     - ``lane_coefficient_valid_reset``

Each proof is a SymbiYosys run in ``tests/formal/mutants/NAME/`` with the smtbmc engine on z3 in ``prove`` mode (k-induction). Yosys elaborates the RTL, copies it, and builds the mutant in the copy by reconnecting the data input of the one register that the mutant changes. ``equiv_make -make_assert`` then asserts in every step that each named signal of the original equals its namesake in the mutant, which takes in every output and every named register. Both copies start from zeros, as in the sign-off's own proofs. ``clk_core`` is generated in the harness and the clock gates are modelled as the latch and AND of ``sg13g2_slgcp_1``, so the gated registers load only when their gate is open.

Units that play no part in the argument are cut out as shared black boxes. Their inputs stay among the compared signals, and their outputs become free inputs that both copies share. Because a unit's inputs are equal in every cycle, the cut covers any contents and any value it could return, and it hides no difference. The proofs cut the coefficient SRAMs and the FMA units.

The proofs place the cluster behind its strip (``avu_cluster_if``), since every copy stands behind one in the top, with the command registers that the Pipeline section of the specification places in the strip above the cluster. Every input of the strip is free, the core reset and the test pins included, so these proofs rest on no input assumption. The strip drops every lane command from the first cycle of the core reset, while the reset reaches the lanes two edges later, through the strip's register and the cluster's own. The coefficient and operand stages therefore hold no valid bit when the reset reaches them. When the harness drives the cluster's ports directly, both proofs fail within three cycles, on a MAC in the cycle in which the cluster's ``core_reset`` is high or in the cycle before it rises. No chapter defines the cluster's ports apart from the strip, and a bench of the cluster's own that drove that sequence would test an input the design never receives.

``tests/formal/mutants/run.sh`` runs every proof, or the ones named, and exits with status 1 unless SymbiYosys reports PASS for each. On the current RTL both proofs pass, in 18 s for ``lane_coefficient_valid_reset`` and 7 s for ``lane_operand_valid_reset``. A reachable mutation makes the same harnesses fail with a trace within five cycles, as seen for the lane 1 operand valid stuck at 0 and for both cluster mutants with the cluster's ports driven directly.

Sample input equivalence
------------------------

``tests/formal/sample_in_equivalence/run.sh`` compares ``rtl/avu_sample_in.sv`` with the sample input as it was before commit 3a21b01 moved the descriptor select one edge early. The previous version copied a missing sample ahead of the advance, and the current one copies it after the advance in bank cycles left free by the gathers, so the two versions agree only in periods in which every channel is written. The proof therefore assumes that every advance finds all 64 written marks set in the cycle in which it takes effect, which still admits an advance requested while the last samples wait in the write buffer. Each version is held to this by its own marks, so the assumption does not rest on the equality being proved. Under this assumption, and with ``scan_en`` low, SymbiYosys proves by k-induction (smtbmc on z3, depth 4) that every output the two versions share is equal in every cycle after the first reset, that ``copy_pending`` and ``copies_pending`` stay 0, and that the copy's prepare and access stages stay idle. The write buffer has no reset, so the side address is compared only while ``side_valid`` is high and the write data only while a write is offered. The copy of a missing sample is left to the bench, for example ``corners``.

Two mutations of the current RTL are run in bounded mode to depth 30 against the outputs alone, and each must give a counterexample: a sample that takes the copy's descriptor select (``copy_select``), and an odd channel written over its even neighbour (``odd_channel``). Both fail at the side address within five cycles, so the assumption leaves the sample writes open to the comparison. The script fails unless the proof passes by induction and both mutations give a counterexample, and it fails when a run ends without a status, as at the time-out of 900 seconds. The three runs take about 30 seconds.

Reading of the interface chapter
--------------------------------

The testbench and the model read the following points of the interface chapter as stated here.

- "One cycle for each extra gather on a bank" can be read as a sum over the banks of a group or as the largest number on any one bank. The model counts the sum, and where two banks each receive two gathers, ``STALL_CYCLES`` is accepted anywhere from one to two cycles per group.
- ``STATUS.history_locked`` is checked only where it must be 0 (after reset and when the unit is idle after a FRAME with ``last``).
- A host that meets a register reset during an access keeps ``reg_req`` high until the register domain is in reset and then lowers it, so it never sees the acknowledge of that access. In one case of ``reset_reg`` it keeps ``reg_req`` high for 30 ``clk_reg`` cycles after the reset instead, and no acknowledge may come.
- Descriptor bits that the register map does not name are written as 0 and expected to read 0.
- The unit is assumed to buffer fewer than 24 EMITs (192 results) beyond its queue while ``sample_out_ready`` is low, so that 32 EMITs fill the queue.
- After a FRAME with no active slot, the next samples are offered only after a FENCE behind it has finished, so the end of its sample-input window is not checked to the cycle.
- A descriptor write that is held only by the copying of missing samples is acknowledged while sample input is open, so flag 0x10 of REG cannot show that hold. The ``samples`` run shows it with two reads of ``STATUS`` around the writes. The first is started when the last result of the period with no sample arrives and must find ``idle`` clear, and the second is started after the writes are acknowledged and must find it set. Without the hold, the second read would be performed before the copies end. The next period's results show that the copies used the old pointers.
- In a period with no sample the gathers of the FRAME take every bank cycle, so the 64 copies run after its last gather grant, at one every three cycles. In the RTL the last copy is made 191 ``clk_core`` cycles after that grant, and the last result leaves 71 cycles after it, so the copies end about 120 cycles after the result. The first read of ``STATUS`` is acknowledged within 16 cycles of that result: up to one ``clk_reg`` cycle before the host raises ``reg_req``, then at most four ``clk_reg`` and four ``clk_core`` cycles (136 ns at 8.68 ns and 20 ns). This leaves a margin of about 100 cycles.
- Before the first four measured FRAMEs of ``workload`` the testbench polls ``STATUS`` until ``idle`` is 1 and ``queue_level`` is 0. The four after the loaded periods are accepted at edge 2,400 whatever the copies' state, so they show whether the copies of a loaded period end in time.

Not covered
-----------

The scan inputs are held at 0 and ``test_mode`` at 0, so scan shift is covered by its own simulation and not here, and the reset masks in test mode by ``tests/reset_mask`` (see Running). Register accesses are not checked for their latency, only for order, values and the hold of descriptor writes. ``STATUS.queue_level`` is checked only at 0 and 8. No run uses a pointer that is odd or beyond its buffer's length in a FRAME, because the result is unspecified. The cycles in which a full sample write buffer closes sample input are not checked, only the results behind them. The reset of the valid bits in a lane's coefficient and operand stages cannot be observed at the ports, because these stages are already empty when the reset arrives. The section on mutants gives the proofs. The frame-cycle figures are bounded by the specification and the issue rate, not predicted cycle by cycle.
