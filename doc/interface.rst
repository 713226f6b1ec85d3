Interface
=========

The AVU is controlled through two clock domains. Operations, samples, results and table loads are transferred on ``clk_core`` with valid/ready handshakes. Registers are accessed on ``clk_reg`` with a four-phase request/acknowledge handshake. This chapter gives everything that can be observed at the ports of ``avu``, and is the reference for the testbench and the reference model.

Ports
-----

A valid/ready transfer completes at a rising edge of its clock at which both valid and ready are high. A source must hold valid and its data stable until the transfer completes. Ready may rise and fall freely.

.. list-table:: Ports of ``avu``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 115.2 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register domain reset, active low
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - Operation handshake
   * - ``op_data``
     - in
     - 64
     - ``clk_core``
     - Operation word
   * - ``sample_in_valid``, ``sample_in_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - Sample input handshake
   * - ``sample_in_data``
     - in
     - 32
     - ``clk_core``
     - Sample, binary32
   * - ``sample_in_channel``
     - in
     - 6
     - ``clk_core``
     - Channel of the sample
   * - ``sample_out_valid``, ``sample_out_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - Result handshake
   * - ``sample_out_data``
     - out
     - 32
     - ``clk_core``
     - Result, binary32
   * - ``sample_out_channel``
     - out
     - 6
     - ``clk_core``
     - Channel of the result
   * - ``table_valid``, ``table_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - Table beat handshake
   * - ``table_data``
     - in
     - 64
     - ``clk_core``
     - Coefficients for lane 0 (bits 31:0) and lane 1 (bits 63:32) of one cluster
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``clk_reg``
     - Register access handshake
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains

Channels, lanes and slots
-------------------------

The AVU has 64 channels. Channel ``c`` is processed by lane ``c / 8`` in accumulator slot ``c % 8``. Lane ``L`` is local lane ``L % 2`` of cluster ``L / 2``. Every lane has eight accumulators (one per slot) and a coefficient memory of 512 words.

Channels ``2p`` and ``2p + 1`` form pair ``p`` (0 to 31). Each pair has a descriptor with a base address, a length and a pointer, which define a circular buffer in the delay-line memory of 4,096 words. The two channels of a pair are interleaved in that buffer. The delay-line memory is built from eight banks of 512 words, and word address ``A`` lies in bank ``A[11:9]``.

Operations
----------

Operations are accepted into a queue of eight entries and executed in order. An operation leaves the queue once the operation before it has issued all its work. The result of every sequence of operations equals the result of executing them one after another. The exceptions are the sample and table rules below, which define how the ports interleave with operations. The class is given by ``op_data[63:60]``. Bits that the tables below do not name are ignored.

.. list-table:: Operation classes
   :header-rows: 1

   * - Class
     - Code
     - Function
   * - FRAME
     - 1
     - FIR pass: for every active slot and every lane, accumulate ``taps`` products of delay-line samples and coefficients
   * - MIX
     - 2
     - One accumulator gets a gain times another accumulator, added to its own value or replacing it
   * - EMIT
     - 3
     - Send the accumulators of the selected slots on ``sample_out``
   * - CLEAR
     - 4
     - Set the accumulators of the selected slots to +0, and optionally the whole delay-line memory
   * - TABLE
     - 5
     - Write a run of coefficient words of one cluster from ``table_``
   * - FENCE
     - 6
     - Wait until every earlier operation has finished, then count
   * - (other)
     - 0, 7 to 15
     - Ignored, and ``ERROR.illegal_op`` is set

.. list-table:: FRAME fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``taps_minus_one``
     - Number of taps minus one (1 to 64 taps)
   * - 15:8
     - ``slots``
     - Active slots, bit ``s`` for slot ``s`` in all eight lanes
   * - 24:16
     - ``coef_base``
     - Coefficient address of tap 0
   * - 32
     - ``clear``
     - Tap 0 adds to +0 in place of the accumulator
   * - 33
     - ``advance``
     - Advance every pointer before the first tap, so that the period's samples become tap 0
   * - 34
     - ``last``
     - Last pass of the sample period, which reopens sample input
   * - 35
     - ``shared``
     - All slots use the same coefficients

For every active slot ``s`` of every lane, tap ``k`` (0 to taps - 1) computes ``acc = fma(x, h, acc)``, where ``acc`` is the accumulator of slot ``s``, ``h`` is the coefficient word at address ``(coef_base + k) mod 512`` when ``shared`` is set and ``(coef_base + 64 s + k) mod 512`` otherwise, and ``x`` is tap ``k`` of the channel ``c = 8 L + s``. With ``clear`` set, tap 0 computes ``acc = fma(x, h, +0)``. Tap ``k`` of channel ``c`` in pair ``p`` reads the delay-line word at address ``(base + ((P - 2 - 2 k + (c & 1)) mod length)) mod 4096``, where ``P`` is the pair's pointer after the advance of this FRAME, if any. Taps are applied in order of ``k``. A FRAME with no active slot performs only its ``advance`` and ``last`` effects, and its sample input window ends in the cycle after its advance is done.

.. list-table:: MIX fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``destination``
     - Destination channel
   * - 13:8
     - ``source``
     - Source channel
   * - 24:16
     - ``gain_address``
     - Address of the gain in the coefficient memory of the destination's lane
   * - 32
     - ``replace``
     - Replace the destination in place of adding to it

MIX computes ``acc[destination] = fma(acc[source], g, acc[destination])``, or ``fma(acc[source], g, +0)`` with ``replace`` set, where ``g`` is the coefficient word at ``gain_address`` in the destination's lane. Source and destination may be the same channel and may lie in any lanes.

.. list-table:: EMIT, CLEAR, TABLE fields
   :header-rows: 1

   * - Class
     - Bits
     - Field
     - Meaning
   * - EMIT
     - 7:0
     - ``slots``
     - Slots to send
   * - CLEAR
     - 7:0
     - ``slots``
     - Slots whose accumulators are set to +0 in all lanes
   * - CLEAR
     - 32
     - ``history``
     - Also set all 4,096 delay-line words to +0 and mark every channel as written
   * - TABLE
     - 1:0
     - ``cluster``
     - Cluster whose coefficient memories are written
   * - TABLE
     - 16:8
     - ``start``
     - Coefficient address of the first beat
   * - TABLE
     - 40:32
     - ``beats_minus_one``
     - Number of beats minus one (1 to 512 beats)

EMIT sends the accumulators of the selected slots in ascending slot order, and within a slot in ascending lane order, so slot ``s`` gives channels ``s``, ``8 + s``, up to ``56 + s``. Each result carries its channel on ``sample_out_channel``. EMIT does not change the accumulators. A result is sent once every earlier operation that writes that accumulator has written it, so results of early slots can leave while later slots of a FRAME are still in progress.

TABLE beat ``i`` (0 to beats - 1) writes ``table_data[31:0]`` to address ``(start + i) mod 512`` of lane 0 of the cluster and ``table_data[63:32]`` to the same address of lane 1.

FENCE finishes when every earlier operation has finished, which includes every accumulator write, every table write and the transfer of every result on ``sample_out``. It then increments ``FENCE_COUNT``.

Arithmetic
----------

The multiply-add is IEEE 754 binary32 fused multiply-add ``fma(x, h, a) = x * h + a`` with a single rounding, round to nearest even, with these exceptions:

- A subnormal input is read as zero of the same sign.
- A finite nonzero result whose magnitude, rounded to 24 significant bits with an unbounded exponent range, is below 2^-126 is flushed to zero of the result's sign (tininess after rounding). The case ``0x3F7FFFFF * 0x00800000 + 0`` is 2^-126 - 2^-150 exactly. It already has 24 significant bits, so it stays below 2^-126 and returns +0, although rounding to the subnormal grid would give 2^-126. The case ``0x3F118E00 * 0x00E12000 + 0`` is 2^-126 - 2^-151 exactly, a tie that rounds to even at 2^-126, and returns ``0x00800000``.
- Every NaN result is the quiet NaN ``0x7FC00000``. This includes ``0 * inf``, ``inf - inf`` and any NaN input.
- An exact zero sum of operands of opposite sign is +0. The sum of two zeros of the same sign keeps that sign.
- Overflow gives infinity of the result's sign.

Delay lines and samples
-----------------------

A sample for channel ``c`` in pair ``p`` is written to the delay-line word at address ``(base + P + (c & 1)) mod 4096``, where ``base`` and ``P`` are the pair's descriptor in the cycle after the sample is accepted, and the channel is marked as written. A second sample for the same channel before the next advance overwrites the first. The order in which channels arrive has no effect.

An advancing FRAME sets every pointer to ``(P + 2) mod length`` and clears every written mark before its first tap. A channel that was not marked as written repeats the previous period's value: the AVU copies the word at offset ``(P - 2 + (c & 1)) mod length`` of its pair to offset ``P + (c & 1)``, where ``P`` is the pointer before the advance. The copies start at the advance and take only the bank cycles that gathers leave free, at most one channel every three cycles. Sample writes wait until every copy is made, because with a buffer of four words the next sample of a channel takes the word that its copy reads. Until a channel's copy is made, every tap that reads the copy's target word reads the source word in its place, so taps always see the repeated value, whatever the pair's length and the number of taps. While a copy is pending, ``STATUS.idle`` reads 0, descriptor writes are held, and a FRAME with ``advance`` waits for the copies before it advances. A reset or a CLEAR with ``history`` marks every channel as written and leaves no copy pending. The pointer must be even and below the length. Other pointer values give unspecified delay-line addresses for that pair's samples and taps, and have no other effect.

Sample input is closed (``sample_in_ready`` low) in these cases, and open in every other cycle:

- from the start of any FRAME until the cycle after its last gather is granted a bank,
- from the start of a FRAME with ``advance`` until the cycle after the last gather grant of the next FRAME with ``last`` (which can be the same FRAME),
- while a CLEAR with ``history`` runs,
- while a copy of a missing sample waits to start, except in the two cycles in which the copy engine prepares the copy ahead of it,
- while the sample write buffer is full, and while the core domain is in reset.

A CLEAR with ``history`` starts only when every accepted sample has been written.

A FRAME starts once the operation before it has issued all its work, or, after a FRAME, once that FRAME's last gather is granted. Its first tap waits until every accepted sample has been written, every earlier write to its active slots is made and its advance is done. A sample accepted before a FRAME starts is therefore always seen by it, and no sample is written between the first and the last tap of a sample period.

Table loads
-----------

``table_ready`` is high only while a TABLE executes and beats remain. A TABLE starts executing only after every earlier operation has read its coefficients and its operands have entered the multipliers. The next operation starts only after the last beat of the TABLE is written. Table beats offered while no TABLE executes wait.

Results
-------

Results leave in the order in which EMIT operations name them. ``sample_out_valid`` stays high with stable data until the transfer completes. Back-pressure on ``sample_out_ready`` delays later operations but loses no result.

Registers
---------

A register access starts when ``reg_req`` rises with ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable. The AVU raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` is valid from the rising edge of ``reg_ack`` until ``reg_req`` falls. The host then lowers ``reg_req``, and the AVU lowers ``reg_ack``. The host must keep ``reg_req`` high until ``reg_ack`` rises, and may raise ``reg_req`` again only after ``reg_ack`` has fallen. An access starts on a rising edge of ``reg_req`` only, so a request that the host holds high through a reset of the register domain is not started again. The host lowers ``reg_req`` and raises it for a new access. The address, direction and write data must stay stable while ``reg_req`` is high. An access passes through two synchronizers in each direction and takes at most four ``clk_reg`` cycles and four ``clk_core`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack`` when the core does not hold it. ``clk_reg`` may stop while no register access is in progress.

Reads of unmapped addresses return 0. Writes to unmapped addresses and to read-only registers are acknowledged and have no effect.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x41565531
     - Identification
   * - 0x01
     - ``STATUS``
     - RO
     - 0x00000001
     - Bit 0 ``idle`` (queue empty, no operation executing, no result waiting, no copy of a missing sample pending), bits 4:1 ``queue_level`` (0 to 8, not counting the executing operation), bit 5 ``frame_active`` (a FRAME executes, from its start to its last accumulator write), bit 6 ``history_locked`` (sample input is closed between an advancing FRAME and the last gather grant of the FRAME with ``last``)
   * - 0x02
     - ``ERROR``
     - RW1C
     - 0
     - Bit 0 ``illegal_op``, set by an operation of an unknown class, cleared by writing 1
   * - 0x03
     - ``FRAME_CYCLES``
     - RO
     - 0
     - Cycles from the start of the last FRAME to its last accumulator write, counting while the FRAME runs. A FRAME with no active slot counts to the end of its advance
   * - 0x04
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles in which the last FRAME's gathers waited for a bank, counting while the FRAME runs, 0 for a FRAME with no active slot
   * - 0x05
     - ``FENCE_COUNT``
     - RO
     - 0
     - Number of finished FENCE operations, modulo 2^32
   * - 0x06
     - ``REVISION``
     - RO
     - ``REVISION`` (0 in release 1.2)
     - Bits 7:0 ``revision``, the metal revision of the layout, which the parameter ``REVISION`` of ``avu`` gives. Bits 31:8 read 0
   * - 0x40 + ``p``
     - ``DESC_CFG[p]``
     - RW
     - base 128 ``p``, length code 63
     - Bits 11:0 ``base``, bits 23:16 ``length_code``. The buffer holds ``2 (length_code + 1)`` words
   * - 0x60 + ``p``
     - ``DESC_PTR[p]``
     - RW
     - 0
     - Bits 8:0 ``pointer``. Bit 0 reads 0 and ignores writes

Bits that the map does not name read 0 and ignore writes.

The reset values place pair ``p`` at 128 ``p`` with a length of 128 words, so lane ``L``'s pairs lie in bank ``L`` and a FRAME meets no bank conflict.

A write to a descriptor register is held, with ``reg_ack`` low, while sample input is closed by a FRAME (the first two cases in the list of the previous section) and while a copy of a missing sample is pending. It is performed and acknowledged when both have ended. Reads are never held. No order is defined between register accesses and operations, since they arrive in different clock domains. ``STATUS``, ``FRAME_CYCLES`` and ``STALL_CYCLES`` show the state at the cycle in which the core performs the read.

Resets
------

Each reset pin is asserted asynchronously and is synchronized by two flops in its own domain, so a domain is in reset from the second rising edge of its clock after the pin falls until the second rising edge after the pin rises. A transfer into the AVU that completes at the first or second edge after the pin falls is discarded. A result transferred at those edges is valid. While a domain is in reset, every ready or acknowledge output of that domain is low and every valid output is low. The first transfer can complete at the third edge after the pin rises.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - The queue, the executing operation, all accumulators, descriptors, written marks, counters and waiting results are lost, and registers take their reset values. The delay-line and coefficient memories keep their contents. A register access that is waiting for the core is performed after the reset ends.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - The register port forgets its access. An access that the core holds is dropped and has no effect. A write that the core does not hold may have been performed. After the reset, the port starts a new access only once the core has lowered its own acknowledge of the old one. The length covers the core's two synchronizer edges and one edge to drop its acknowledge (about 26 ns) plus two ``clk_reg`` edges for that acknowledge to reach the port, so a shorter reset can let the old acknowledge answer a new access.
   * - both
     - 4 cycles of each clock
     - As above. The two pins may rise and fall in any order.

Frame timing
------------

Each cycle the AVU issues one gather group, which is one tap of one slot in all eight lanes, so it performs eight multiply-adds per cycle. The slots of a FRAME are issued in round-robin order, taps outer. A slot is issued at most once every six cycles, so a FRAME with fewer than six active slots has idle cycles. A bank conflict delays a group by one cycle for each extra gather on the bank that the group uses most, because each bank grants one gather a cycle and the banks work in parallel.

The figure ``frame_cycles`` is counted from the edge at which a FRAME with all eight slots and 64 taps is accepted on ``op_`` (queue empty, an EMIT of all eight slots queued behind it) to the edge at which its 64th result is transferred on ``sample_out`` with ``sample_out_ready`` held high. The specification's limit is 600 cycles, whichever channels of the period have no sample.
