Interface
=========

This page gives what you see at the ports and registers of ``dewberry_gru``. It is the reference for integration and for the testbench. The arithmetic and the stream formats are defined in the design specification (the sections Function, Number formats, Weight stream, Frame in, State out and Scheduler). The column count ``C`` is a parameter of the RTL; the hardened macro is built at the value given in the specification.

Ports
-----

All ports except the clocks, the resets and the scan inputs are synchronous to ``clk``, except the AXI4-Lite ports and ``irq``, which are synchronous to ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two outside the block; it rises with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``weight_in_data``
     - in
     - 64
     - clk
     - Weight stream word from the engine to the west
   * - ``weight_in_valid``
     - in
     - 1
     - clk
     - ``weight_in_data`` holds a word
   * - ``weight_in_first``
     - in
     - 1
     - clk
     - Step marker: the word is the first word of a step
   * - ``stall_out``
     - out
     - 1
     - clk
     - Stall to the engine to the west
   * - ``weight_out_data``
     - out
     - 64
     - clk
     - ``weight_in_data`` delayed by exactly two cycles
   * - ``weight_out_valid``
     - out
     - 1
     - clk
     - ``weight_in_valid`` delayed by exactly two cycles
   * - ``weight_out_first``
     - out
     - 1
     - clk
     - ``weight_in_first`` delayed by exactly two cycles
   * - ``stall_in``
     - in
     - 1
     - clk
     - Stall from the engine to the east
   * - ``frame_in_data``
     - in
     - 64
     - clk
     - Frame word from the frame DMA
   * - ``frame_in_valid``
     - in
     - 1
     - clk
     - Frame word valid
   * - ``frame_in_ready``
     - out
     - 1
     - clk
     - The engine takes the word in this cycle if ``frame_in_valid`` is high
   * - ``state_out_data``
     - out
     - 64
     - clk
     - State word to the frame DMA
   * - ``state_out_valid``
     - out
     - 1
     - clk
     - State word valid
   * - ``state_out_last``
     - out
     - 1
     - clk
     - Last word of the state of one step
   * - ``state_out_ready``
     - in
     - 1
     - clk
     - The DMA takes the word in this cycle if ``state_out_valid`` is high
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - Write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi_clk
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - Write strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi_clk
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - Write response: ``00`` OKAY, ``10`` SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi_clk
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - Read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi_clk
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - Read response: ``00`` OKAY, ``10`` SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi_clk
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - axi_clk
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode; holds every SRAM disabled
   * - ``scan_in``
     - in
     - 16
     - clk, axi_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, axi_clk
     - Scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are tied low. The RTL drives ``scan_out`` low. The chains are stitched in the layout, and chains 0 to 13 hold ``clk`` flip-flops and chains 14 and 15 hold ``axi_clk`` flip-flops.

Handshakes
----------

Every valid/ready port follows the AXI4-Stream rule: a word moves in a cycle where valid and ready are both high, valid never waits for ready, and once valid is high the word and valid hold until the word moves. ``frame_in_ready`` may depend only on the engine's own state, never on ``frame_in_valid`` in the same cycle.

The weight stream has no ready. A word moves in every cycle where ``weight_in_valid`` is high. ``weight_in_data`` and ``weight_in_first`` are ignored while ``weight_in_valid`` is low. After the cycle in which ``stall_out`` of the first engine rises, the source may send at most min(``STALL_LEVEL``, 512) - 33 more words (none when ``STALL_LEVEL`` is 33 or less) until ``stall_out`` falls.

Each engine's own stall is high in every cycle after one in which the free space of its 512-word weight buffer is below ``STALL_LEVEL``, or below 33 words when ``STALL_LEVEL`` is lower, and low in every other cycle, so ``STALL_LEVEL`` 0 to 33 act alike. When a write raises the stall, the buffer still has room for 32 words at the eighth engine of a row: four for each engine between the source and this one, three inside the engine, and the word sent in the cycle in which ``stall_out`` rises. The free space is 512 less the words written into the buffer and not yet passed to the feeds, so the words that the buffer has read ahead count as held and the words in the feeds do not. A ``STALL_LEVEL`` above 512 holds the stall high, and the buffer then takes the 479 words that the rule allows. Lower ``STALL_LEVEL`` at any time. Raise it only while the buffer is empty, that is, after the source has stopped at the end of a step and ``STATUS[0]`` reads 0, and before the source sends again. A raise above the free space of a buffer that holds words raises the stall with no write, and the words that the rule then allows can exceed the room.

The pass-through registers of the weight chain have no reset. ``weight_out_*`` equals ``weight_in_*`` of two cycles before and ``stall_out`` equals ``stall_in`` of two cycles before ORed with the engine's own stall of two cycles before, in every cycle, also during and after either reset.

Registers
---------

The registers are 32 bits wide, at 12-bit byte addresses on the AXI4-Lite port. Address bits 1 and 0 are ignored. A field not listed reads 0 and ignores writes. A write with ``s_axi_wstrb`` other than ``1111`` changes nothing and answers SLVERR, also at a read-only register. An access to an address not in the table answers SLVERR, and a read of it returns 0. A write to a read-only register changes nothing and answers OKAY. All registers are in the core clock domain and return to their reset values on the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4752_00\ *C*
     - [31:16] 0x4752, [7:0] the column count ``C``
   * - 0x004
     - ``SIZE``
     - RW
     - 0x0080_0080
     - [9:0] hidden size H, [24:16] input size X, as requested. Applied as given under Size changes
   * - 0x008
     - ``SIZE_ACTIVE``
     - RO
     - 0x0080_0080
     - [9:0] H and [24:16] X in use
   * - 0x00C
     - ``STALL_LEVEL``
     - RW
     - 0x0000_0040
     - [9:0] stall threshold in words of free weight-buffer space, 33 at least; raise it only while the weight buffer is empty (Handshakes)
   * - 0x010
     - ``GATE_R``
     - RW
     - 0x0000_0001
     - [15:0] scale (unsigned), [20:16] shift of the reset gate's requantizer
   * - 0x014
     - ``GATE_Z``
     - RW
     - 0x0000_0001
     - as ``GATE_R``, update gate
   * - 0x018
     - ``GATE_NX``
     - RW
     - 0x0000_0001
     - as ``GATE_R``, input part of the candidate
   * - 0x01C
     - ``GATE_NH``
     - RW
     - 0x0000_0001
     - as ``GATE_R``, state part of the candidate
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [7:0] ``END``: the utterance of row *s* has ended, [8] ``FRAMING``: a step marker was out of place or missing, [9] ``QUEUE_EMPTY``: a row started with no queued length, [10] ``SATURATED``: a step clipped a requantized sum of an active row (release 1.2)
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [10:0] enables of the ``IRQ_STATUS`` bits
   * - 0x028
     - ``STATUS``
     - RO
     - 0
     - [0] a step, active or idle, is running, [1] framed to the weight stream, [2] a size change is pending, [15:8] active rows of the last step that started (0 after an idle step), [23:16] queue valid per row
   * - 0x02C
     - ``STEP_COUNT``
     - RO
     - 0
     - [31:0] steps with at least one active row that have ended, modulo 2\ :sup:`32`
   * - 0x040 + 4\ *s*
     - ``QUEUE0`` to ``QUEUE7``
     - RW
     - 0
     - [15:0] length in steps of the next utterance of row *s*, [31] valid (read only). A write sets valid, and a start of the row clears it and leaves the length
   * - 0x060 + 4\ *s*
     - ``REMAINING0`` to ``REMAINING7``
     - RO
     - 0
     - [15:0] steps left in the current utterance of row *s*

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its enable. It is driven by an ``axi_clk`` register and follows ``IRQ_STATUS`` within four ``clk`` cycles.

Gate and size registers
~~~~~~~~~~~~~~~~~~~~~~~

``GATE_R`` to ``GATE_NH`` are copied into the working set at each step start, so a write takes effect from the next step that starts after it and never changes a step that is running. ``STALL_LEVEL`` and ``IRQ_ENABLE`` take effect at once.

Size changes
~~~~~~~~~~~~

A write to ``SIZE`` that changes H or X sets the size-change-pending bit in ``STATUS`` from the next cycle. From the cycle after the write until the bit clears, ``frame_in_ready`` stays low at every frame start, so no frame is loaded with the old sizes. The new sizes are applied, and the bit cleared, at the first step marker that arrives while the engine is empty and the pass lengths of the new sizes are derived, which takes five cycles after the write. The engine is empty with no active step in flight, no frame held, state-out idle and the gate unit idle. Idle steps and words in the weight buffer do not count, because they can only belong to idle steps, and the marker that applies the new sizes drops them. If that marker cuts short an idle step, it also sets ``FRAMING``. This also lets an engine that was reset while the stream runs take new sizes at its first marker, where it would otherwise find every marker misplaced under the reset sizes. A write of the sizes in use sets no pending change and cancels one that is pending. The state memories are not resized, so the first frame after a size change must start every active row. H must be a multiple of 8 from 8 to 512 and X a multiple of 8 from 8 to 256; other values are taken as written and give undefined results.

Saturation status
~~~~~~~~~~~~~~~~~

``SATURATED`` exists from release 1.2. It tells you that a step clipped at least one requantized sum, so that you can revisit the scale and shift of the gates. The engine sets it at the end of an active step in which the requantizer clipped a value ``q`` of a row that is active in that step. A value is clipped when ``rhe((acc + bias) * scale, shift)`` lies outside -32768 to 32767 before ``sat16``. Every gate counts (r, z, nx and nh, and both halves of a merged rz pass), and so does every lane.

The bit is set in the cycle in which the step's ``END`` bits are set, also when the step sets no ``END`` bit. With short passes (H = X = 8) the next step's first pass can finish before the current step ends, and a clip in that pass is reported with the next step. ``IRQ_ENABLE`` bit 10 enables the bit into ``irq`` as for the other bits, and you clear it by writing 1.

Two kinds of clip never set the bit. The accumulators of rows that are not active in a step still hold the bias, and clipping there is ignored. The passes of a step attempt that a misplaced marker discards are ignored as well, so only the restarted step can set the bit. Idle steps set nothing.

A core reset clears the bit together with every clip still on its way from the lanes, also one from a pass that the reset cuts off. ``IRQ_STATUS`` therefore reads 0 in the first cycle after any core reset.

Collisions
----------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and AXI read valid in the same cycle
     - The slave serves one access at a time. A write whose address and data are both held goes first, so a read of the same register returns the written value.
   * - A write to ``IRQ_STATUS`` and a hardware event setting the same bit in one cycle
     - The bit is set. This holds for ``END``, ``FRAMING``, ``QUEUE_EMPTY`` and ``SATURATED`` alike.
   * - A write to a ``GATE_*`` register and a step start in the same cycle
     - The step uses the old value; the new value applies from the next step start.
   * - A write to ``QUEUE``\ *s* and a step end that starts row *s* in the same cycle
     - The step end takes the old queue entry (or finds the queue empty), and the written length stays queued.
   * - A write to ``QUEUE``\ *s* while the queue is valid
     - The new length replaces the old one.
   * - A row's end and a write to its ``QUEUE`` register
     - Independent. The end sets ``END``\ *s*; the queue entry is taken only at the next start of row *s*.
   * - Frame-in while state-out is held by ``state_out_ready`` low
     - Independent. Frames keep loading into the free frame buffer; a step waits only as given by the interlocks.
   * - A misplaced step marker during a step
     - The step restarts at that marker with the same frame and the same old state, as given in the specification under Framing. Clips in the passes before the marker do not set ``SATURATED``.
   * - A core reset while an AXI access is accepted and not yet answered
     - The slave answers the access with SLVERR. A write may or may not have taken effect. An access counts as accepted once any of its channels (AW, W or AR) has been taken, and an address taken in the cycle in which the core reset begins is answered the same way.
   * - A ``SIZE`` write and a frame header taken in the same cycle
     - The header is taken with the old sizes. That frame is used with the old sizes, and the new sizes apply once it has been consumed and the engine is empty. A header still waiting when the write is answered is held until the new sizes apply.
   * - A ``SIZE`` write and a step marker within five cycles of it
     - The marker may be taken with the old sizes. The new sizes then apply at the next marker that finds the engine empty.
   * - A read address while a write response waits for ``s_axi_bready``
     - The read is served without waiting for the write response. Responses on B and R are independent.
