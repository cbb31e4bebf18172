dewberry-gru design specification
=================================

``dewberry_gru`` is one GRU inference engine of the speech-serving accelerator. It is hardened as a macro on ASAP7 and placed 32 times on the chip, in four rows of eight engines. Each engine serves eight utterances at once, one per row of an 8 by ``C`` output-stationary systolic array of INT8 multiply-accumulates. The weights of the layer arrive on a 64-bit stream that passes through every engine of a row from west to east, so all engines compute with the same weights on different utterances. The core clock ``clk`` runs at 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C.

The ports and registers are given in the Interface page. This page gives the function, the stream formats, the sequencing, the clocks and resets, and the physical plan.

Function
--------

The engine computes one GRU layer in the form that keeps the state product apart from the reset gate (``linear_before_reset = 1`` in ONNX terms). For row *s* with input ``x`` and old state ``h``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Computed as
   * - reset
     - r = sigmoid(Wr x + Ur h + br)
   * - update
     - z = sigmoid(Wz x + Uz h + bz)
   * - candidate
     - n = tanh(Wn x + bnx + r (Un h + bnh))
   * - new state
     - h' = n + z (h - n)

The hidden size H is a multiple of 8 from 8 to 512 and the input size X a multiple of 8 from 8 to 256. Each weight matrix W is H by X and each U is H by H. Every product and rounding below is exact and bit-true, so the reference model and the RTL agree in every bit.

Groups and passes
~~~~~~~~~~~~~~~~~

Neurons are processed in groups of ``C``. Group *g* holds neurons ``j0 = g C`` to ``j0 + n - 1`` with ``n = min(C, H - j0)``, and there are ``ceil(H / C)`` groups. For each group the array runs four passes in this order: r, z, nx and nh. A last group with ``2 n <= C`` is a merged group: it runs r and z in one pass (rz), with r on columns 0 to n - 1 and z on columns n to 2n - 1, followed by nx and nh.

In a pass of length K, row *s* multiplies activation *k* of its stream by the weight of column *c*, for k = 0 to K - 1, and accumulates the sum in 32 bits. Columns at or above ``n`` (or ``2n`` in an rz pass) carry zero weights and their results are discarded.

.. list-table::
   :header-rows: 1

   * - Pass
     - K
     - Activation k
     - Weight of column c
   * - r
     - X + H
     - x[k] for k < X, else a(h[k - X])
     - Wr[j0 + c][k] for k < X, else Ur[j0 + c][k - X]
   * - z
     - X + H
     - as r
     - as r, with Wz and Uz
   * - rz
     - X + H
     - as r
     - r weights of neuron j0 + c for c < n, z weights of neuron j0 + c - n for n <= c < 2n
   * - nx
     - X
     - x[k]
     - Wn[j0 + c][k]
   * - nh
     - H
     - a(h[k])
     - Un[j0 + c][k]

Here ``x[k]`` is the INT8 input element and ``a(h)`` the state value rounded to INT8, both of the row in question.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input x
     - signed 8 bits
   * - state h, gate outputs r, z, n
     - signed 16 bits, Q1.14 (1.0 is 16384)
   * - activation a(h)
     - signed 8 bits, Q1.6
   * - requantized sums
     - signed 16 bits, Q3.12 (1.0 is 4096)
   * - weights
     - signed 8 bits
   * - biases
     - signed 32 bits
   * - accumulators
     - signed 32 bits; K is at most 768, so a sum of INT8 products never overflows
   * - scale
     - unsigned 16 bits, one per gate (registers ``GATE_R``, ``GATE_Z``, ``GATE_NX``, ``GATE_NH``)
   * - shift
     - 0 to 31, one per gate

Rounding and saturation use two operators. ``rhe(v, m)`` divides the signed integer v by 2\ :sup:`m` and rounds half to even: with ``q = floor(v / 2^m)`` and ``rem = v - q 2^m``, the result is ``q + 1`` when ``rem > 2^(m-1)``, or when ``rem = 2^(m-1)`` and q is odd, and q otherwise. ``rhe(v, 0) = v``. ``sat16(v)`` clips to -32768..32767 and ``sat8(v)`` to -128..127.

Gate arithmetic
~~~~~~~~~~~~~~~

Each pass result is requantized with the bias, scale and shift of its gate:

``q = sat16(rhe((acc + bias) * scale, shift))``

where ``acc + bias`` is formed in 33 bits and the product in 49 bits, so neither overflows. Then, for each row:

.. list-table::
   :header-rows: 1

   * - Value
     - Computed as
   * - r
     - ``sigmoid_pwl(q_r)``
   * - z
     - ``sigmoid_pwl(q_z)``
   * - candidate input
     - ``t = sat16(q_nx + rhe(r * q_nh, 14))``
   * - n
     - ``tanh_pwl(t)``
   * - new state
     - ``h' = sat16(n + rhe(z * (h - n), 14))``
   * - activation
     - ``a(h) = sat8(rhe(h, 8))``

``h - n`` is formed in 17 bits. For a row that starts an utterance, h is 0 in both the activation and the blend. The new state of an idle row is 0.

From release 1.2 the engine also reports clipping. A step in which ``rhe((acc + bias) * scale, shift)`` of any gate and any active row lies outside -32768 to 32767, so that ``sat16`` changes it, sets ``SATURATED`` in ``IRQ_STATUS`` at its end. Rows that are idle in the step do not count. The Interface page gives the register behaviour under Saturation status.

Piecewise-linear functions
~~~~~~~~~~~~~~~~~~~~~~~~~~

sigmoid and tanh are 32-segment piecewise-linear functions of a Q3.12 input q. The segment is ``i = floor(q / 2048) + 16`` (0 to 31) and the offset in the segment is ``d = q - (i - 16) 2048`` (0 to 2047). The output is

``y = Y0[i] + rhe(S[i] * d, 11)``

in Q1.14. The tables are given on the Activation tables page. They follow from the exact function f at the segment ends ``x_i = (i - 16) / 2``: ``Y0[i] = floor(f(x_i) 16384 + 1/2)`` and ``S[i] = Y0[i+1] - Y0[i]``, with ``Y0[32]`` taken at x = 8. The functions are continuous and never leave [0, 16384] (sigmoid) or [-16384, 16384] (tanh). Note that in the flat ends of tanh the rounded ends can give a slope of 0 next to a slope of 1.

Weight stream
-------------

The stream carries, for every step, the weights and biases of the whole layer, in group order and, within a group, in pass order. A pass is ``ceil(C / 2)`` bias words followed by ``ceil(K C / 8)`` weight words. Bias word *i* holds the bias of column 2i in bits 31:0 and of column 2i + 1 in bits 63:32, with zero for columns that do not exist or are unused. The bias of a column is br, bz, bnx or bnh of its neuron, as the pass gives. Weight byte ``b = k C + c`` of the pass is in word ``floor(b / 8)``, bits ``8 (b mod 8) + 7`` to ``8 (b mod 8)``. The last word of a pass is padded with zeros. ``weight_in_first`` is high on the first word of each step. The words of one step are

``W(H, X, C) = sum over groups and passes of ( ceil(C / 2) + ceil(K C / 8) )``

At H = X = 128 and C = 4 a step is 12,544 words.

Weight chain
~~~~~~~~~~~~

Each engine drives ``weight_out_*`` exactly two cycles after ``weight_in_*`` and ``stall_out`` exactly two cycles after ``stall_in``, ORed with its own stall. These registers have no reset, so a reset of one engine never breaks its row. The chain latency is the same in every instance. The engine's own stall is high in every cycle after one in which the free space of its 512-word weight buffer is below ``STALL_LEVEL``, or below 33 words at a lower level. The free space counts the words that the buffer has read ahead as held and the words in the feeds as gone. When a write raises the stall at the eighth engine of a row, 32 words can still arrive: 28 in the round trip through the seven engines in front of it (two cycles of data and two of stall each), three in its own west, own-stall and ``stall_out`` registers, and the one that the source sends in the cycle in which ``stall_out`` of the first engine rises. The source may therefore send min(``STALL_LEVEL``, 512) - 33 more words after that cycle (Interface, Handshakes). At the reset value of 64 that leaves it 31 words for its turnaround. A raise of ``STALL_LEVEL`` above the free space while the buffer holds words raises the stall with no write and can leave less room than the new level gives the source, so software raises the level only while the buffer is empty.

Framing
~~~~~~~

The engine counts the words of each step by the sizes in use (``SIZE_ACTIVE``) and C. After a core reset it is unframed and takes no word until a word with ``weight_in_first`` high, which becomes word 0 of a step. Framed, it checks every marker:

.. list-table::
   :header-rows: 1

   * - Word
     - Action
   * - marker after exactly W words of the step
     - word 0 of the next step
   * - word without marker after W words
     - ``FRAMING`` set, the engine becomes unframed and takes no word until the next marker
   * - marker before W words (misplaced)
     - ``FRAMING`` set; the unfinished step restarts at this marker

A restarted step uses the same frame, the same old state, the same row counts and the gate settings copied at its first start. Its weight words before the misplaced marker are discarded, together with any partial results, and nothing of it reaches state-out, the counters or ``SATURATED``. Words are counted while the engine is idle too, so an idle engine keeps its framing. An idle step restarts idle; a frame accepted meanwhile goes to the next step.

Frame in
--------

A frame is one header word followed by ``X / 8`` words for each active row. The header holds the row set of the step that takes the frame: bits 7:0 (``ACTIVE``) mark the active rows and bits 15:8 (``START``) the rows that start a new utterance with a zero state. Other bits are ignored, as are ``START`` bits of inactive rows. The data words follow in block order: for block m = 0 to X/8 - 1, one word for each active row in increasing row order, holding elements 8m to 8m + 7 of that row's input (element 8m + i in bits 8i + 7 to 8i). The frame loader transposes each block, with zero for inactive rows, so that frame memory word k holds element k of all eight rows.

There are two frame buffers. A frame is loaded into the free buffer while the previous step runs. A buffer is free again once the step that took it has issued its last pass. ``frame_in_ready`` is low while no buffer is free, while a size change is pending (at the header only), and while the core is in reset.

State out
---------

After every step with at least one active row, the engine sends its new state as 2H words. For neuron j, word 2j holds rows 0 to 3 and word 2j + 1 rows 4 to 7, row ``4 (w mod 2) + r`` in bits ``16 r + 15`` to ``16 r``. Idle rows are zero. ``state_out_last`` is high on the last word. The state of a step is sent once all of it is written, and it is sent while the next step runs.

Scheduler
---------

A step starts when the engine reaches its first weight word and the previous step has issued all its passes. If a frame header has been accepted that no step has taken yet, the step takes that frame (and waits for its last word) and is an active step. Otherwise it is an idle step: it reads and drops its weight words at up to one a cycle, also those still buffered when the stream stops, reads and writes no state, and waits for neither frames nor state-out, so an idle engine never holds its row. A frame whose ``ACTIVE`` is zero is the header alone and also gives an idle step, with no state-out and no change to the counts.

Active steps read the state buffer that the previous active step wrote and write the other one. Three interlocks hold the feeds, by bubbles:

- An active step reads no state word before the previous active step has written its last state word.
- An active step writes into the buffer that holds the state of the active step two before it, so it issues no pass until state-out has sent that state.
- An active step issues no pass before its frame has been loaded in full.

Utterance counts
~~~~~~~~~~~~~~~~

Software queues the length in steps of each row's next utterance in ``QUEUE``\ *s*. When an active step ends (its last state word is written), the engine updates each of its active rows. A row in ``START`` takes the queued length L and clears the queue's valid bit; if the queue was empty it sets ``QUEUE_EMPTY`` and takes L = 0. Its remaining count becomes ``L - 1`` modulo 2\ :sup:`16`. A row not in ``START`` decrements its remaining count modulo 2\ :sup:`16`. A row whose count becomes 0 has ended its utterance and sets ``END``\ *s*, which raises ``irq`` when enabled. The step sets ``SATURATED`` if it clipped a requantized sum of one of its active rows (release 1.2), also when it sets no ``END`` bit. All these updates and the count in ``STEP_COUNT`` take effect in one cycle, so a register read returns either none of them or all of them. The frame DMA then starts the row's next utterance with a ``START`` bit. A length of 0 counts as 65,536 steps.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 888.9 ps
     - 10 ns
   * - ``axi_clk``
     - 1,777.8 ps, rising with every other rising edge of ``clk``
     - 10 ns

The two clocks come from one source and are timed together as related clocks. The AXI4-Lite slave runs on ``axi_clk`` and reaches the register file in the core domain by a four-phase request and acknowledge handshake that is timed synchronously. Every AXI output and ``irq`` is driven by an ``axi_clk`` register next to its pin, because a core register launched on the ``clk`` edge between two ``axi_clk`` edges would leave -28 ps of the 890 ps output budget.

Each reset is synchronized to its own clock by a two-stage synchronizer, and every other flip-flop takes it synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles, with both clocks running
     - Clears the core: registers to their reset values, weight buffer empty and unframed, frames dropped, steps and state-out stopped, and clips not yet reported dropped. The state memories keep stale contents, so the first frame after a core reset must start every active row. The weight chain passes on unchanged. The AXI slave sees the core reset at most three ``clk`` cycles after ``rst_n`` falls. An access that the core has answered by then completes with its normal response, and every other accepted access is answered with SLVERR. No new address is accepted until the core is out of reset.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles, with both clocks running
     - Clears the AXI slave and ``irq``. Responses not yet taken are lost. The core keeps running, and an access that the core has already begun completes there.

From at most three cycles of its clock after a reset port falls until up to three cycles after it rises, the ports behind it accept no transfer: ``frame_in_ready`` and ``state_out_valid`` are low, the weight buffer takes no word, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low (during either reset).

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are 1. Every flip-flop is on one of 16 scan chains, and no chain mixes the two clocks. Every clock gate takes ``scan_en`` on its test enable, and ``test_mode`` holds every SRAM disabled.

Port budgets and margins
------------------------

Every port budget counts from the mean clock arrival at the port registers. A 310 ps budget leaves the engine 888.9 - 310 - 27 = 551.9 ps of the period for its own part of a chain or frame port path, after the setup uncertainty. That is room for one register next to the pin and a buffer or two, not for logic, so every chain and frame port is registered at its pin, with nothing between the register and the pin but buffers. The AXI ports and ``irq`` get 890 ps of the 1,777.8 ps AXI period, 860.8 ps after uncertainty, and are driven by ``axi_clk`` registers. ``scan_en`` and ``test_mode`` change only between shift and capture and take 100 ps outside. The scan data ports take half of the core period outside.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left for the engine (func, SS)
   * - Weight and stall chain
     - 310 ps in and out
     - 551.9 ps
   * - Frame in, state out
     - 310 ps in and out
     - 551.9 ps
   * - AXI4-Lite, ``irq``
     - 890 ps of the AXI period
     - 860.8 ps
   * - ``scan_in``, ``scan_out``
     - 444 ps
     - 417.9 ps

Timing is signed off at SS with maximum RC, at TT, and at FF with minimum RC, with 5% derates on cells and nets, early and late, and 10% on the SRAMs, which have a typical view only. Figures that rest on SRAM timing are therefore estimates. The clock tree's insertion delay must be at most 350 ps, so that the engines of a row balance, and its skew within 80 ps. SLVT cells may make up at most 28% of the cells, and LVT is unrestricted.

Size
----

The requirements plan the engine at about 48,000 cells. At C = 4 the synthesized netlist of the frozen RTL has 119,267 cells, and that count, not the plan's, sizes the outline. It divides as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Derivation
   * - MAC array
     - 33,829
     - 32 cells of 1,057 (a Booth multiplier of 337 and a 32-bit accumulate and drain of 720), and 5 shared
   * - Gate unit
     - 44,182
     - four lanes of 10,968 to 11,064 (requantizing, activation and blend multipliers), and 108 shared
   * - Feeds, frame and state units, sequencer, register file, AXI slave, weight chain
     - 41,256
     -
   * - Whole engine
     - 119,267
     - of which 16,375 flip-flops and 269 clock gates

The MAC array and the gate lanes scale with C and the rest does not. C = 3 would come to roughly 105,000 cells, but its step at H = X = 128 takes 33,024 cycles, above the limit of 25,300, so C stays at 4. The engine is not padded or cut to the planned count.

Floorplan
---------

The outline is an L: a rectangle of width W and height H less a notch of W/4 by H/3 at the south-east corner, where the frame DMA sits. Nothing of the engine lies in the notch: no cell, row, tap, strap or wire.

The outline follows from the first synthesis of the full RTL at C = 4 (see the run records). The standard cells came to 15,152 um2 and the SRAM footprints (LEF) to 8,427 um2. Scan flip-flops add about 1,190 um2 and the SRAM inputs will take about 4,000 hold buffers (about 290 um2). At the starting utilization of 54% the L-shaped core must then hold about 46,400 um2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Width W
     - 241.056 um (a multiple of the 0.864 um grid)
   * - Height H
     - 214.650 um (a multiple of the 0.81 um grid)
   * - Notch
     - 60.264 um by 71.550 um
   * - L area of the die
     - 47,431 um2
   * - L area of the core, 1.08 um margin
     - 46,451 um2

The SRAMs stand in a north band one state SRAM high (84 um), so that no stack of macros sets the height. From west to east the band holds a strip of cell rows 14 um wide for the west registers of the weight chain, the two frame SRAMs stacked in one column, the four state SRAMs in two back-to-back pairs, the two weight SRAMs stacked in one column, and cell rows at the east edge for the east registers. The SRAM pins are all on one edge, so each column or pair is turned (MY where needed) to face a vertical channel, and pin escape runs on M5 and M7 straight down into the logic band. The channels are sized by the pins that they take (140 for a 256x64 and 268 for a 256x128). Each SRAM has a keep-out of 1.08 um. The logic band below holds the MAC array, the gate lanes, the feeds, the frame loader and state-out by the notch edges, and the AXI slave and register file by the south edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``weight_in_*``, ``stall_out``
     - west, northern two thirds
     - M6
   * - ``weight_out_*``, ``stall_in``
     - east, at the same y offsets as their west partners
     - M6
   * - ``frame_in_*``
     - notch west edge
     - M4
   * - ``state_out_*``
     - notch north edge
     - M5
   * - ``s_axi_*``, ``irq``, resets, test ports
     - south
     - M5 and M7
   * - ``clk``, ``axi_clk``
     - north, over the middle channel
     - M7

The south-edge pins stand in name order from west to east, on M5 and M7 in turn.

Signals route on M1 to M7. The power grid has rails on M1 and M2, straps on M5 and M6, M5 straps over the SRAMs that tie their M4 supply stripes to the M6 straps, and M8 (horizontal) and M9 (vertical) straps over the L that are the block's supply pins and continue across abutted engines. Because M6 and M8 both run east to west, narrow M7 straps under the M9 straps join them. The straps are clipped to the L.

Clock tree
----------

Each clock enters at its pin on the north edge and drives an SLVT BUFx24 root buffer next to the pin, so the port's own driver sees one short wire. Every register and SRAM clock pin sits exactly one leaf stage below the tree. About 14,000 of the 16,019 ``clk`` sinks sit behind clock gates, the eight SRAMs among them (Power). Each gate is split before the tree is built into copies that share its clock, enable and test enable, each placed at the middle of a compact group of registers. The free-running registers get leaf buffers in the same way. A group holds at most 16 clock pins within 25 um (width plus height), found by halving the group along its longer side.

Each leaf driver is sized by its load, estimated as its group's clock-pin capacitance (0.49 fF a register, 25 fF an SRAM) plus a wire of the group's span times one plus half the square root of its pin count, at 0.17 fF/um. Gate copies are LVT ICGx2 up to 8 fF, ICGx3 up to 12 fF, ICGx4 up to 16 fF and ICGx5 up to 24 fF; ICGx2 to ICGx5 all have a 2.27 fF clock pin, against 6.17 fF for ICGx8DC. Only the SRAMs' gates, with 25 fF each, take SLVT ICGx8DC, so that the SRAM clock pins do not land behind the registers. Leaf buffers are LVT BUFx2 up to 8 fF, BUFx3 up to 12 fF, BUFx4 up to 16 fF, BUFx5 up to 20 fF, BUFx6f up to 24 fF and BUFx8 up to 32 fF. Every leaf stage thus works at about the same effort, so the leaf delays stay close, and small groups load the tree above them less than the SLVT BUFx12 and ICGx8DC of release 1.0.1 did.

The tree above the leaves is built of SLVT BUFx12 only, with buffers at most 120 um apart and at most eight loads on each of its buffers. After the tree, each leaf is judged by the mean arrival at its registers, and a leaf more than 20 ps early gets delay buffers at its input, in passes until none is left. The ``axi_clk`` tree is short, so buffers are added ahead of its root buffer until its mean lies within 10 ps of the ``clk`` mean, which keeps the register-file crossings on one edge.

The scan enable and the test mode each have a buffered tree of their own, built ahead of resizing: LVT BUFx4f leaf buffers for groups of at most 32 pins within 30 um, and BUFx8 buffers above them, at most 12 to a net. The clock-gate copies made for the clock tree hang their test enables on leaf buffers of their own, fed from the nearest leaf of that tree.

The scan chains are stitched by location before the tree exists. After it, each chain keeps its flip-flops, but the flip-flops on one leaf are made consecutive, so most shift paths start and end on one leaf and need no hold buffer. Every input and output port except the two clocks has a buffer next to its pin. The flow buffers its ports before the chains exist, so the stitching step buffers the scan ports itself, and each chain reaches its ``scan_in`` and ``scan_out`` pins through a port buffer.

Power
-----

Power is judged at TT on the workload, the bench's sustained run at H = X = 128 with clk at 0.888 ns, from the activity of the final netlist and its extracted parasitics. Release 1.0.1 takes 96.0 mW there and release 1.1 is held to at most 86.4 mW. The figure is the sum of these groups (release 1.0.1's signed-off database; release 1.1's estimate at the clock tree and its final database, both of run ``dcsram``; in mW):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0.1
     - 1.1 estimate
     - 1.1 final
     - What sets it
   * - SRAM macros, specification's flat power
     - 22.00
     - 22.00
     - 22.00
     - 3.5 mW for each 256x128 and 2.0 mW for each 256x64, fixed by the limits
   * - SRAM macros, Liberty
     - 25.27
     - 7.23
     - 7.23
     - 1.345 pJ on each clock edge and 1.03 mW of leakage. Each macro is clocked only in cycles with an access: one read a cycle in all for the activations, and 12,544 weight words written and read a step, so a frame memory and a low state memory are clocked in 25% of cycles, a high state memory (unused at H = 128) in none and a weight memory in 51%
   * - Clock tree buffers and inverters
     - 17.30
     - 8.01
     - 7.59
     - the builder's SLVT BUFx12 above the leaves, the leaf buffers of the free-running registers and the delay pads on early leaves
   * - Clock gates
     - 3.73
     - 2.01
     - 1.99
     - one ICG copy for each compact group of gated registers; each copy's clock pin toggles in every cycle
   * - Register clock pins
     - 7.98
     - 5.21
     - 5.21
     - 1.15 uW for each register that takes every edge; about 2,060 are left, and the gated ones cost their gate's enable duty
   * - Registers, other than clock pins
     - 4.80
     - 4.40
     - 4.38
     - data changes
   * - Combinational logic
     - 14.85
     - 14.56
     - 14.64
     - the MAC array's multipliers and adders, which work in 99.3% of cycles, and the gate unit
   * - Total
     - 95.93
     - 63.41
     - 63.03
     -

The 1.0.1 column is ``make power-report`` on the signed-off database (96.03 mW in the sign-off command's power check). The estimate is the same script on the clock-tree database of run ``dcsram`` with placement parasitics and the activity of its netlist, a method that gives 96.07 mW on release 1.0.1's clock-tree database. The final column is the same script on run ``dcsram``'s final database with its extracted TT parasitics and the workload activity of its final netlist, 63.12 mW in the sign-off command's power check, which the clean run of release 1.1 rebuilt (runs/power.rst).

Throughput
----------

A step at H = X = 128 and C = 4 is 32 groups of 768 cycles, 24,576 cycles of multiply-accumulate, against the limit of 25,300 cycles. Passes therefore follow one another with no bubble, and steps overlap: the next step's first pass starts as the last pass of the step before issues. The limit scales as ``25,300 x 4 / C`` for other column counts. At C = 6 the last group of H = 128 holds two neurons, and the merged rz pass brings the step to 16,640 cycles, below the scaled limit of 16,867.

Verification
------------

The reference model computes every state-out word from the weights, biases, frames and registers, bit for bit, and from release 1.2 it reports for each step whether the step clipped a requantized sum of an active row. The testbench drives the ports only, and checks every state-out word against the model's and ``SATURATED`` against the model's flags. It reports ``FIGURE step_cycles N``, the time between two ``state_out_last`` words in steady state of the sustained workload at H = X = 128, with the DMA always ready.

RTL freeze
----------

The RTL was frozen as of commit 10106d8, the last change to ``rtl/`` of release 1.0.1, with the outline of the Floorplan section (241.056 um by 214.650 um less the notch). The first full pass through routing asked for no RTL change: after the ECO stage, setup is met in both modes at every corner, and the misses left lie in the clock tree, the scan ports and the layout. A later change to ``rtl/`` needs a reason from a timing or sign-off report, a review finding or a failing test, and is listed here with that reason. Coverage runs in CI from the freeze on.

Changes after the freeze:

- Release 1.1, clock gating for power (the power report of release 1.0.1, runs/power.rst). Each SRAM wrapper clocks its macro through a clock gate enabled by the chip enable, because the macro's clock pin costs 1.345 pJ on each edge and the eight macros took 24.2 mW on the workload, 18.1 mW of it in cycles with no access; and it clocks its read-data register through a gate enabled by the read's return. The frame loader's transpose array and memory write word, state-out's three returned words and its output word, the state store's write word, the register file's configuration, queues and step count, and the sequencer's step settings, row sets and utterance counts each get a clock gate enabled by their write condition (with the core reset where they reset), because these registers changed in under 1% of the workload's cycles yet took every clock edge. The RTL freeze moves to e11eb72, the commit that makes these changes; the function at the ports is unchanged, and the bench and unit benches pass.
- Release 1.2, ``SATURATED`` as a functional ECO (the saturation status above and review findings E1 to E5). ``rtl/`` stays at e11eb72, and the change is ``eco/saturation/rtl.patch``. Each gate lane holds the row mask, a step parity and a first-pass bit with its pass settings, carries the row's mask bit, parity and first-pass bit down to the requantizer's last stage, and there ORs clipping of an active row into one of two flags by step parity. The first row of a step attempt restarts its step's flag, so rows of a discarded attempt ahead of it are dropped. The requantizer reports clipping exactly, including -32768.5 rounding to -32768. The gate unit commits the flag of the oldest step in flight in the cycle of the step's ``END`` bits, and the register file adds bit 10 to ``IRQ_STATUS`` and ``IRQ_ENABLE``. The patch adds 108 flip-flops. The flags reset with the core on the free-running clock.
