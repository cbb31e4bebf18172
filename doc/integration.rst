Integration
===========

``dewberry_gru`` is hardened as an L-shaped macro of 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um at its south-east corner, where the frame DMA sits. The chip places 32 engines in four rows of eight. The engines of a row abut, so that the weight stream and the stall pass from pin to pin with no wire of the chip's own. This page tells you how to place and connect the engines, and which view serves which step. The ports and registers are given on the Interface page.

Unless a figure names another run, it comes from the views that ``make views`` wrote from the final database of run ``release13``, release 1.3 (views committed in c397cf4), with extracted parasitics. The LEF and the pin order are the same files as those of releases 1.0.1 to 1.2, so the engine's outline, pins and straps are unchanged.

Release 1.3
-----------

Release 1.3 is a new layout of the engine with three changes at the ports. After the cycle in which ``stall_out`` of the first engine rises, your source may send at most min(``STALL_LEVEL``, 512) - 33 more words, and software raises ``STALL_LEVEL`` only while the weight buffer is empty (Placing a row). From the cycle after the core writes ``SIZE``, ``frame_in_ready`` stays low at every frame start until the new sizes are applied, so a frame header that the DMA presents after the write's response is never taken with the old sizes. A step end updates every register that it changes in one cycle, so a read sees all of it or none of it. The Liberty models of release 1.3 also carry arcs that those of releases 1.1 and 1.2 lacked or gave wrong: setup and hold arcs on the AXI4-Lite inputs, ``axi_rst_n`` and ``scan_in[15:14]`` against ``axi_clk``, and the clock pins' fall latency, which the older models gave half a period too late. A chip that was timed or clocked with the older models must be timed and balanced again.

Placing a row
-------------

Place every engine in R0. The LEF gives no symmetry, because a mirrored engine would move its notch and swap the edges of its weight pins. The engines of a row stand at a pitch of 241.056 um, each west edge on the east edge of its neighbour, so a row of eight is 1,928.448 um wide. Leave a channel between the rows: the AXI4-Lite, interrupt, reset and test pins lie on the south edge and the clock pins on the north edge, and the chip routes to them there.

The weight and stall pins of the west and east edges stand at identical offsets, so the pins of two abutted engines touch. They are on M6, 0.032 um wide and 0.2 um deep.

.. list-table:: West and east pins (pin centre from the block origin)
   :header-rows: 1

   * - West edge
     - East edge
     - y (um)
   * - ``weight_in_data[i]``
     - ``weight_out_data[i]``
     - 128.464 + 1.216 i, for i = 0 to 63
   * - ``weight_in_valid``
     - ``weight_out_valid``
     - 206.288
   * - ``weight_in_first``
     - ``weight_out_first``
     - 207.504
   * - ``stall_out``
     - ``stall_in``
     - 208.720

Every engine drives ``weight_out_*`` exactly two ``clk`` cycles after ``weight_in_*``, and ``stall_out`` exactly two cycles after ``stall_in``, in every instance (``make check-chain`` on run ``release13``, and the testbench's chain checker in every cycle of every run). A word therefore leaves the eighth engine of a row 16 cycles after it enters the first, and a stall raised at the east end of a row reaches the source 16 cycles later. After the cycle in which ``stall_out`` of the first engine rises, your source may send at most min(``STALL_LEVEL``, 512) - 33 more words, which holds for a row of up to eight engines (Interface, Handshakes). At the reset value of 64 that is 31 words. Raise ``STALL_LEVEL`` only while the weight buffer is empty, after the source has stopped at the end of a step and ``STATUS[0]`` reads 0, and before the source sends again; lower it at any time. The chain registers have no reset, so a reset of one engine never breaks its row.

Clock arrival between neighbours
--------------------------------

The chain ports are registered at their pins, so a chain hop is one register-to-register path from one engine into the next. ``make check-pair`` times it with the engines' Liberty models and propagated clocks, at SS for setup and at SS and FF for hold, with 27 ps of setup and 8 ps of hold uncertainty and the top's 5% derate on delay arcs.

The registers of a hop may lie as far apart in clock arrival as the skew limit of 80 ps allows within one tree. The two engines' own trees take 5% of up to 350 ps of insertion early on one side and late on the other, 35 ps, and the models carry that in their arcs. The remaining 45 ps may lie between the ``clk`` pins of two neighbours, either way round. Your tree must deliver ``clk`` to neighbouring engines within 45 ps of each other.

.. list-table:: Pair check at 45 ps between the clock pins (run ``release13``)
   :header-rows: 1

   * - Check
     - Corner
     - Worst slack (ps)
     - Where
   * - Setup
     - SS
     - +404.7
     - ``weight_in_data[13]`` of the east engine, west engine later
   * - Hold
     - SS
     - +98.3
     - ``weight_in_data[51]`` of the east engine, east engine later
   * - Hold
     - FF
     - +24.9
     - ``weight_in_data[51]`` of the east engine, east engine later

At FF the weight hop keeps +24.9 ps of hold and the stall hop +52.9 ps (``stall_in`` of the west engine, west engine later), so the hold margin is used up at about 70 ps between the clock pins.

Frame DMA and the notch
-----------------------

The notch runs from (180.792, 0) to (241.056, 71.550) um. Nothing of the engine lies in it: no cell, row, wire or strap in the layout, and no pin or obstruction in the LEF. The frame DMA fills it, bounded by the notch's west and north edges and by the west edge of the next engine of the row.

.. list-table:: Notch edge pins
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Offset (um)
   * - ``frame_in_data[0]`` to ``[63]``, ``frame_in_valid``, ``frame_in_ready``
     - notch west edge (x = 180.792), M4, 0.024 um wide
     - y = 1.980 + 1.008 k, for k = 0 to 65 in that order
   * - ``state_out_data[0]`` to ``[63]``, ``state_out_valid``, ``state_out_last``, ``state_out_ready``
     - notch north edge (y = 71.550), M5, 0.024 um wide
     - x = 182.796 + 0.816 k, for k = 0 to 66 in that order

Both streams are budgeted 310 ps outside the engine, in and out, counted from the mean ``clk`` arrival at the engine's port registers. Clock the DMA on ``clk`` and balance its registers to that mean.

Clocks
------

``clk`` and ``axi_clk`` enter on M7 at the middle of the north edge, at x = 120.080 um and 121.104 um. Each drives an SLVT BUFx24 root buffer next to its pin. Balance the engines to the insertion delay below, which the models also carry as clock tree path arcs on the clock pins. The figures are the mean arrival at the register and SRAM clock pins, with the block's 5% derates, for a 20 ps transition at the pin. Every register of the engine takes the rising edge. The fall figures are the tree's delay for a falling edge, counted from that edge at the pin, and lie 8 to 26 ps above the rise figures. Balance to the rise figures. A tree builder that takes a macro's insertion as the mean of rise and fall, as OpenROAD's does, clocks the engine up to 13 ps early.

.. list-table:: Insertion delay, early and late (ps, from the models of run ``release13``)
   :header-rows: 1

   * - Clock, edge
     - SS
     - TT
     - FF
   * - ``clk``, 16,122 sinks, rise
     - 221.3, 255.9
     - 175.4, 202.2
     - 150.3, 172.7
   * - ``clk``, fall
     - 235.6, 272.2
     - 186.0, 214.5
     - 158.7, 182.8
   * - ``axi_clk``, 98 sinks, rise
     - 214.9, 244.4
     - 177.1, 200.6
     - 155.9, 176.0
   * - ``axi_clk``, fall
     - 238.5, 270.4
     - 195.0, 220.7
     - 170.5, 192.6

``axi_clk`` is ``clk`` divided by two from the same source, and each of its rising edges must coincide with a rising edge of ``clk`` at the engine's pins. The AXI slave and the register file cross between the two clocks in both directions and are timed as one synchronous domain, so an offset between the two pins moves slack from one direction to the other. ``make check-crossing`` gives the worst slack of the crossing paths at each corner and the offset that it permits each way, and confirms each on the timer, with the offset and with 1 ps more.

.. list-table:: Crossing paths and permitted offset of ``axi_clk`` against ``clk`` (ps, run ``release13``, ``make check-crossing``)
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk``, setup, hold
     - ``axi_clk`` to ``clk``, setup, hold
     - ``axi_clk`` later, at most
     - ``axi_clk`` earlier, at most
   * - SS
     - 318.5, 86.2
     - 71.2, 48.7
     - 71.2
     - 48.7
   * - TT
     - 410.5, 46.8
     - 291.9, 36.0
     - 46.8
     - 36.0
   * - FF
     - 508.2, 24.5
     - 397.0, 28.2
     - 24.5
     - 28.2

Deliver ``axi_clk`` to each engine no more than 24.5 ps after ``clk`` and no more than 28.2 ps before it. These figures use the whole slack of the crossing paths, with the block's own uncertainty and derates, so leave your own margin inside them.

Power grid
----------

The block's supply pins are its M8 and M9 straps, 1.6 um wide at a pitch of 10.8 um. M8 runs east to west and M9 north to south.

.. list-table:: Straps (lower or left edge from the block origin)
   :header-rows: 1

   * - Net
     - M8, y (um)
     - M9, x (um)
   * - ``VSS``
     - 2.28 + 10.8 k, k = 0 to 19
     - 2.28 + 10.8 k, k = 0 to 21
   * - ``VDD``
     - 5.48 + 10.8 k, k = 0 to 19
     - 5.48 + 10.8 k, k = 0 to 21

The M8 straps reach the west and east edges, so they continue across the engines of a row at the same y. M9 straps run the full height and meet your grid in the channels between the rows. The notch interrupts both: M8 straps below y = 71.550 um end at x = 179.792 um, and M9 straps east of x = 180.792 um start at y = 72.550 um. Because the engine's width is not a multiple of 10.8 um, the M9 pitch is not continuous from one engine to the next, so connect each engine's M9 straps where they are. The pad layer above M9 is free over the whole engine for your bumps or straps.

The block is held to a static drop of 3% per rail, measured from its own straps. Run ``release13`` read 1.40% (9.8 mV) on VSS and 0.32% on VDD at 64.6 mW, taking each 256x128 SRAM (the four state SRAMs) at 3.5 mW and each 256x64 SRAM (the two frame and two weight SRAMs) at 2.0 mW, 22 mW in all. Your grid's drop down to the straps comes on top of the engine's own.

Resets
------

Each reset is synchronized inside the engine to its own clock by two stages, so you can drive it asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles, with both clocks running
     - Clears the core. Frames, steps and state-out stop, and the weight chain passes on unchanged.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles, with both clocks running
     - Clears the AXI slave and ``irq``. The core keeps running.

The order of release is free. While the core is in reset the AXI slave takes no new address, and the core never waits for the slave. From at most three cycles after a reset falls until up to three cycles after it rises, the ports behind it accept no transfer. At power-up, hold both resets low with both clocks running for at least 8 cycles of each clock. Because the state memories keep stale contents, the first frame after a core reset must start every active row.

Scan
----

Every flip-flop is on one of 16 scan chains, and no chain mixes the clocks. In functional use, tie ``scan_en`` and ``test_mode`` low. For shift, hold both high and run both clocks at 100 MHz. ``scan_in`` and ``scan_out`` take 444 ps outside the engine, and ``scan_en`` and ``test_mode`` 100 ps.

.. list-table:: Chains (run ``release13``, ``make check-scan`` on the final netlist)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 13
     - ``clk``
     - 1,151
   * - 14 and 15
     - ``axi_clk``
     - 49

The scan flip-flops have an inverting output, so a chain may invert its data. In release 1.3 every chain inverts (the scan shift simulation of run ``release13``); in earlier releases some chains do not.

Views
-----

``make views`` builds every view into build/views from the final database. The LEF, the Liberty models, the constraints and the pin order are committed under views/, and sign-off holds the committed copies to the built ones.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``dewberry_gru.lef``
     - SIZE of the bounding box, every signal pin, the M8 and M9 straps as ``VDD`` and ``VSS`` pins, obstructions on M1 to M9 over the L less the pins
     - placement and routing of the chip
   * - ``dewberry_gru_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one model per corner, mode ``func``: every port with its capacitance, setup and hold arcs on the inputs, clock-to-output arcs on the outputs, the insertion delay of both clocks
     - timing of the chip, one corner per session
   * - ``dewberry_gru_func.sdc``, ``_shift.sdc``
     - the block's constraints of each mode with every figure resolved
     - the budgets at the engine's ports, and flat timing with the netlist and SPEF
   * - ``dewberry_gru_pins.txt``
     - every signal pin with its edge, layer, offset and width
     - the pin offsets of the DMA and of the neighbours
   * - ``dewberry_gru.v`` (built only)
     - netlist with supply pins
     - LVS, power connectivity and gate-level simulation
   * - ``dewberry_gru_ss.spef``, ``_tt``, ``_ff`` (built only)
     - extracted parasitics; the kit has one set of extraction rules, so the three are alike
     - flat timing of the chip with the netlist
   * - ``dewberry_gru.gds`` (built only)
     - the layout
     - the chip's GDS merge

The kit defines no OVERLAP layer, so the LEF carries no OVERLAP polygon. Its obstructions cover the L on every metal layer instead, in two rectangles on M1 to M3 and cut back around the pins above.

Using the models
~~~~~~~~~~~~~~~~

Read one model per timing session, together with the cell libraries of the same corner. Derate delay arcs by 5% and timing checks not at all, as the chip's constraints do. The setup and hold arcs of a model already carry the block's own derates, and its clock-to-output arcs carry none, so your derates bring them to the block's signed-off figures. An output whose early and late paths differ has one arc of each, told apart by the mode ``path_side``. Select no mode, and the timer takes the later arc for setup and the earlier one for hold.

The tables span 10 to 80 ps of clock transition, 5 to 160 ps of data transition and 0.5 to 32 fF of load. The clock transition at the engine's pins should stay within the 60 ps that sign-off allows at the block's own clock pins. The SRAMs have a typical view only, so every figure that rests on SRAM timing is an estimate. No port arc passes an SRAM, since every port is registered at its pin.

``make check-model`` holds each model to the block's own timing at the same corner, under the port drivers and loads of the constraints (a BUFx2 driver and 4 fF), and fails on an arc more than 5 ps away. It takes the arcs that the block needs from the netlist, not from the model writer: setup and hold against each clock whose registers an input reaches, and clock-to-output arcs from each clock whose registers drive an output. A needed arc that the model lacks fails the check, and so does an arc that no path needs. The clock tree path arcs of both clock pins, rise and fall, early and late, are compared at every clock transition of their tables with the mean insertion measured at the sinks. The eleven inputs that the engine does not read (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:25]``) and the two tied outputs (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``) have no arc.

On run ``release13`` each corner's model carries all 1,588 port arcs that the block needs (1,190 arcs of 298 ports against ``clk`` and 398 arcs of 100 ports against ``axi_clk``) and no other, and its 32 clock tree path values match the block to within 0.001 ps.

.. list-table:: Model error on run ``release13`` (model less block)
   :header-rows: 1

   * - Corner
     - Worst port arc
     - Error (ps)
   * - SS
     - ``scan_out[13]``, early clock-to-output, rising
     - -0.250
   * - TT
     - ``weight_in_data[42]`` hold, falling
     - +0.227
   * - FF
     - ``weight_in_data[42]`` hold, falling
     - +0.165

The models of releases 1.1 and 1.2 fail this check. Written by release 1.2's scripts from release 1.3's final database, the SS model lacks 226 needed arcs of 57 ports, and its clock tree path fall figures lie 444.4 ps (``clk``) and 888.9 ps (``axi_clk``) above the block's, half a period of each clock.
