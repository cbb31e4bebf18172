Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second reading of the plan added the cases C1 to C5. The review of the saturation status that release 1.2 adds as an ECO gave E1 to E5. Each row gives the failing case, its severity, the fix that the design now carries, and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At X = H = 8 the next step reads the state of neurons 4 to 7 about 12 cycles after it starts, before their write-back, and at X = 8, H = 256 the write-back lands on the SRAM that the array is reading.
     - serious
     - An active step reads no state word before the previous active step has written its last one.
     - ``small`` (X = H = 8, then X = 8, H = 256), bit-exact
   * - R2
     - At C = 6, H = 512, X = 256 an r tile is 579 words, more than the 512-word buffer, so a start rule that waits for the whole tile never starts and the stall holds the row.
     - serious
     - A valid bit travels with each k-step, the feeds issue bubbles, and a pass starts as soon as its first words are there. The buffer is a FIFO with a watermark.
     - ``large`` (H = 512, X = 256, gaps and stalls)
   * - R3
     - Reads every second cycle and stream writes every cycle meet on one single-port bank, and neither can wait.
     - serious
     - A read-ahead queue reads from the bank that the stream is not writing.
     - ``workload`` (one word a cycle whenever not stalled)
   * - R4
     - At C = 6 and H = X = 128, 22 groups of 768 cycles (16,896) exceed the scaled limit of 16,867 cycles.
     - serious
     - A last group of at most C/2 neurons runs r and z in one pass (16,640 cycles).
     - ``workload`` FIGURE step_cycles at the chosen C
   * - R5
     - A reset of one engine drops the words in flight, and the engines east of it misread every later word. A configuration write mid-stream does the same.
     - serious
     - Pass-through registers without reset, a step marker on the first word of each step, resynchronization at a marker with a framing error, and configuration applied at a step start.
     - ``core_reset``, ``framing``
   * - R6
     - With no active row the engine starts no pass, its buffer fills and its stall holds the shared stream.
     - serious
     - An idle step reads and drops its words at the stream's pace and keeps its count.
     - ``idle``
   * - R7
     - ``irq`` from a core register launched at 888.9 ps leaves -28 ps of the 890 ps budget.
     - serious
     - Every AXI output and ``irq`` comes from an ``axi_clk`` register next to its pin.
     - Sign-off timing of ``s_axi_*`` and ``irq`` in ``func`` on the routed run ``base``: worst output setup slack +619 ps (``s_axi_wready``, SS) and +716 ps on ``irq``, worst output hold +43 ps (``s_axi_rdata[7]``, FF)
   * - R8
     - Two state SRAMs stacked on the west edge leave no room for the west chain registers and force about 1,100 nets across the SRAMs on M6; frame pins on a vertical edge were given vertical layers.
     - serious
     - SRAMs in a north band with vertical escape channels, cell rows along the west edge, and M4 or M6 pins on vertical edges.
     - Floorplan check in CI, placement congestion map, placed port timing
   * - R9
     - Straps over the whole bounding box cross the frame DMA's notch.
     - serious
     - Straps, rows and taps are clipped to the L.
     - Floorplan check in CI (nothing in the notch), ``make check-pins`` on the final database of run ``pins`` (no cell, row, strap, via or pin in the notch), the sign-off routing check (no wire outside the L), and the LEF check of ``make views`` on run ``pins`` (no pin or obstruction in the notch; the kit has no OVERLAP layer, so two obstruction rectangles give the L)
   * - R10
     - Results draining one row a cycle with the skew collide in one drain register.
     - serious
     - Each cell keeps its finished sum in its own drain register, and each column presents one row a cycle as the rows finish, so no two sums share a register.
     - ``small`` (shortest passes, X = 8), bit-exact
   * - R11
     - The kit's SRAM model ORs a write into the old word and drives X while the enable is low.
     - minor
     - Simulations use a corrected model, and the wrappers capture read data only in the cycle after a read.
     - Every bench run
   * - R12
     - The plan sized the SRAMs by Liberty area (8,256 um2) instead of the LEF footprint (8,427 um2).
     - minor
     - The outline is sized from the LEF footprints.
     - Floorplan check in CI (utilization on the L)
   * - R13
     - About 850 SRAM inputs need about 50 ps of hold at every corner, roughly 4,000 buffers not seen in the first cell count.
     - minor
     - The column count and the outline allow for these buffers.
     - First synthesis record in runs
   * - R14
     - The SRAMs have only a typical view.
     - minor
     - Sign-off derates them by 10%, and figures that rest on SRAM timing are marked as estimates.
     - Timing runs
   * - C1
     - The engine and the frame DMA can disagree on which rows a frame holds when software queues a row while the frame is loading, and every later word is then taken for the wrong row.
     - serious
     - Each frame begins with a header word that gives the step's active rows and the rows that start. The loader and the scheduler take the row set from it alone.
     - ``utterances``
   * - C2
     - A new input size written during a step applies at the next marker, after the next frame has begun loading with the old size, so the loader swallows the following frame.
     - serious
     - A size change is held pending, no frame header is accepted while it is pending, and it is applied at a marker while the engine is empty.
     - ``sizechange``
   * - C3
     - With eight-product passes, a drain that moves sums toward row 0 one row a cycle makes a sum meet the next pass's sum in row 0's register.
     - serious
     - Already handled by the drain of R10, which never moves a sum between rows.
     - ``small`` (shortest passes), bit-exact
   * - C4
     - A core reset alone while an AXI access is accepted loses the request or its acknowledge, and the master waits for ever.
     - serious
     - The AXI side answers every accepted access with SLVERR when it sees the core reset, and returns its handshake to idle. Such a write may or may not have taken effect.
     - ``resets`` (core reset in each cycle of an AXI transfer)
   * - C5
     - A misplaced marker leaves open whether the unfinished step is repeated or skipped, and the DMA and the engine can choose differently.
     - serious
     - The misplaced marker restarts the unfinished step with the same frame, old state and counts. Its partial results and earlier words are discarded.
     - ``framing``
   * - E1
     - A lane keeps a row mask only for the nh write-back and loads it at nh passes. In group 0 of a step, a starting row's clip is then masked by the previous step's mask, and a row that has just ended is counted.
     - serious
     - Each lane holds the row mask of every pass with its other pass settings.
     - ``saturation``, case ``clipedges``: row 6 ends, and in a later step starts again, in back-to-back steps at H = X = 16, each time with a clip only in neuron 0's r sum. The ending row's bias alone clips and must leave ``SATURATED`` clear, and the starting row must set it
   * - E2
     - A flag clocked by a lane's gated clock stops with the lane at a core reset. It keeps its power-up value or a 1 taken at the reset edge, and since a set wins over a write of 1, software cannot clear it.
     - serious
     - Each lane's flag is qualified by the lane's reset-cleared stage valid on the free-running clock.
     - ``saturation``: a core reset 90 words into a step whose every sum clips, with a read of ``IRQ_STATUS`` waiting through the reset (taken 6 cycles after ``rst_n`` rises, reads 0), four more reads, and a clean step that must leave ``SATURATED`` clear
   * - E3
     - A goal on rerouted nets taken from the synthesized cone alone leaves out the clock, scan-enable and chain nets that each new flip-flop cuts or joins, the hold and repair buffers, and the neighbours' wires that the router moves, so it fails on the first run.
     - serious
     - The goals are set from a written count of all of these with a stated allowance, or the other wires are held.
     - The ECO's own sign-off run with its goals, set before the first routed run: run ``sat2`` meets them with 800 cells added (at most 900), 0 moved (at most 0) and 1,838 nets rerouted (at most 2,300)
   * - E4
     - The passes of a step attempt that the framing discards are still requantized, so their sums could set the bit while the model computes only the restarted step.
     - minor
     - Flags are collected per step, cleared when an attempt is discarded, and committed at the step's end.
     - ``saturation``, case ``clipedges``: two steps begin on an image whose every sum clips, and a marker misplaced after 168 of 224 words restarts them on the real image. ``SATURATED`` stays clear after the first and is set after the second, whose restarted step clips. ``framing`` (markers misplaced at random, ``gatechange`` clips)
   * - E5
     - With short passes the next step's first pass can finish before the current step ends, so a flag taken at one step's end can carry the next step's clip.
     - minor
     - The flag carries its step and is committed at that step's end.
     - ``saturation``, case ``clipping``: back-to-back steps at H = X = 8 with a clip only in the first pass of the second. ``irq``, with ``SATURATED`` alone enabled, must rise after the first step's last state word. Every run compares ``SATURATED`` with the OR of the model's flags since the last clear at its register checks
