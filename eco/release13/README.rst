Release 1.3 testbench
=====================

Release 1.3 changes the RTL of release 1.2 in ``rtl.patch``. The own stall rises at 33 free words at the least, so that a row of eight engines keeps every weight word when the source keeps the stall rule (Interface, Handshakes). Frame headers are blocked from the cycle after the core writes ``SIZE``, and a step sets ``END`` and ``SATURATED`` in the cycle in which it updates the counts, the queues, ``QUEUE_EMPTY`` and ``STEP_COUNT``. Two more patches in this folder check both changes at the ports. ``generator.patch`` adds the case ``stepend``, and ``tb.patch`` adds the runs ``sizeblock`` and ``stepend``. ``make eco-sources`` applies them after the patches of release 1.2, and ``make eco-cases`` writes the new case into ``build/eco/src/tests/cases``.

Sign-off takes twelve runs at most, and release 1.2 already has twelve. The run ``sizechange`` therefore goes on with ``sizeblock`` after its own case, and ``saturation`` goes on with ``stepend``. You can run either alone with ``+test=sizeblock`` or ``+test=stepend``.

Case
----

.. list-table::
   :header-rows: 1

   * - Case
     - H
     - X
     - Frames
     - Contents
   * - ``stepend``
     - 8
     - 8
     - 2
     - Unit gates and small weights, with the nx sum of neuron 5 planted on input element 3, as in ``clipping``. It is computed in the step's second-to-last pass. Frame 0 starts rows 0 and 1 with queued lengths of 2 and clips nowhere. Frame 1 has ``ACTIVE`` 0x03 and ``START`` 0x02, so row 0 ends its utterance while row 1 starts on an empty queue, and row 0 clips. After it ``IRQ_STATUS`` reads 0x601, ``REMAINING0`` 0 and ``REMAINING1`` 0xFFFF

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Checks
     - Cycles
   * - ``sizeblock``
     - ``gatechange`` and ``small``, frame 0 of each
     - With the stream stopped and the engine empty, ``SIZE`` is written eight times, alternately from H = X = 16 to H = X = 8 and back. Each time the frame DMA offers the other case's header 0 to 7 cycles after ``s_axi_bvalid`` of the write rises, one offset per write. ``frame_in_ready`` must stay low from that rise until the marker of the new image goes out. A read of ``STATUS`` issued one AXI cycle behind the write is served right after it, and must return bit 2 set. After 24 more cycles ``STATUS`` bit 2 and the old ``SIZE_ACTIVE`` are read again. Once the stream restarts, the header must be taken, ``SIZE_ACTIVE`` must give the new sizes, ``STATUS`` bit 2 must read 0, and the state must match the model. A ninth write pends a change with a header waiting, and a write of the sizes in use must then cancel it. The read behind that write must return bit 2 clear, and the header must be taken within 8 cycles of its ``s_axi_bvalid``, while the stream is still stopped. The frame then runs on the sizes in use
     - 8,400
   * - ``stepend``
     - ``stepend``
     - The case runs once with its register checks. Then both frames are sent again, back to back from a stopped stream, 50 times. In 48 of these, one read of ``IRQ_STATUS``, ``REMAINING0``, ``REMAINING1`` or ``STEP_COUNT`` leaves a fixed number of cycles after the stream starts, at 12 offsets around the end of the second step. Every read must return the value from before that step end or the value from after it, and at each offset the four reads must agree. The first offset must fall before the change and the last one after it, and the step must end in the same cycle as in the two runs without a read
     - 30,800

The two frames go back to back because a step that starts alone on a stopped stream ends on the same ``axi_clk`` phase whatever the phase of its stream, as the Saturation status testbench describes under Limits. Register accesses reach the core on a fixed phase too, so every other cycle of such a step end cannot be read, and on release 1.2 that includes the cycle between the counts and ``END``. When the second step follows the first, its end follows the phase of the stream start, so the 12 offsets reach 12 consecutive cycles.

Run times
---------

The times are for Verilator on the patched RTL at C = 4, as sign-off builds it.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ``sizeblock`` alone
     - 0.2 s
   * - ``stepend`` alone
     - 0.7 s
   * - ``sizechange`` with ``sizeblock``
     - 0.4 s
   * - ``saturation`` with ``stepend``
     - 1.4 s

All twelve runs take 22.0 s of simulation, against 20.8 s before these two were added.

Row of eight engines
--------------------

``tb_stall_row.sv`` chains eight engines as in a row of the chip, with ``stall_in`` of the last tied low and a weight source at the west end that sends a word every cycle. After the cycle in which ``stall_out`` of the first engine rises, the source sends exactly ``STALL_LEVEL`` - 33 more words (none at 33 or less) and then waits for ``stall_out`` to fall, so it sits at the limit of the rule. Each blocked engine is given frame 0 of ``small`` (H = X = 8) without its last word, so that it takes weights and consumes none until the bench sends that word. Each level runs twice, with all eight engines blocked and with the eighth alone, which is the case that the 32 words of the floor are for. Level 33 is also run with the block starting at each position of the row.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Buffer assertion (Verilator ``--assert``)
     - a word is written into a full weight buffer
   * - State words
     - a state word of any engine differs from the case file, over six frames, so that a word lost in the full buffer shows in a later step
   * - Registers
     - ``IRQ_STATUS``, ``STATUS``, ``STEP_COUNT``, ``SIZE_ACTIVE`` or a ``REMAINING`` register of any engine differs after the last frame
   * - Source
     - the source sends more or fewer words after the rise than the rule gives, or ``stall_out`` never rises

``make eco-stall-row`` (part of ``make ci``) runs ``stall_row.sh``. It builds the bench on release 1.3's copy and on a copy of release 1.2's RTL, sweeps ``STALL_LEVEL`` over 0, 1, 2, 3, 16, 32, 33, 34, 35, 64, 100, 256 and 479 on both, feeds the bench ten bad inputs, and ends with ``PASS`` only if release 1.3 passes every level, every bad input is rejected, and release 1.2 loses words. Release 1.2 loses its first word in the first engine at levels 0 to 3 and in the eighth at 16 and 32. On release 1.3 the eighth engine ends with no free word at every level, so the rule has no word to spare. The script takes about 140 s, most of it in the two builds.

Release 1.2
-----------

You can check that both runs fail on release 1.2's RTL with::

    bash eco/release13/release12.sh

The script makes the usual copy in ``build/eco/src`` and a second one in ``build/eco/release12`` that takes every patch but ``eco/release13/rtl.patch``. It builds the bench on each copy with Verilator, runs ``sizeblock`` and ``stepend`` on both, and ends with ``PASS`` only if both runs fail on release 1.2 and pass on release 1.3. It takes about 2.5 minutes, mostly for the two builds. On release 1.2 the runs stop at these lines::

    BENCH FAIL frame header taken 0 cycles after bvalid of the SIZE write rose, with the size change pending (cycle 1247)
    BENCH FAIL IRQ_STATUS read 305 cycles after the stream start gave 00000200, expected 00000000 before the step end or 00000601 after it (cycle 17059)

Limits
------

The first cycle after the core's write comes one cycle before ``s_axi_bvalid`` rises, and the ports do not show it, so the run checks the block only from the rise. A header taken in the cycle of the write itself may still use the old sizes, and no run offers one there.

The write that cancels a change is checked only with the engine empty and the stream stopped. The new case has been run only at C = 4.
