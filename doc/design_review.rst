Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the cluster boundary and the corners, the clock and power plans, and the design's own hazards. Each row gives a failing case that was shown, the fix, and the test or run that covers it. Rows R1 to R11 come from the first review of the plan. Rows S1 to S5 come from a second review of the same plan, and each of their cases held for the plan as it then stood. The fixes are part of the specification and of the interface chapter.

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
