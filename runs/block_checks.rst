Checks of the placed and clocked block
======================================

The block has a few checks of its own besides sign-off. Each prints what it measures,
exits with a non-zero status on a miss, and was seen to fail once on a bad input. The
database checks run inside the flow's environment and judge the variant named by
``FLOW_VARIANT``. ``make checks-after-place`` runs all but the clock check.

.. list-table:: Checks
   :header-rows: 1

   * - Target
     - Script
     - Holds
   * - ``check-clock``
     - ``scripts/check_clock.tcl``
     - mean and largest latency at every register and SRAM clock pin at SS, at most 350 ps;
       their spread, and the offset between the two clocks' means, at most 80 ps
   * - ``check-groute``
     - ``scripts/check_groute.tcl``
     - no overflow after global routing, setup slack at SS and hold slack at FF and SS of
       at least 0 with global-route parasitics
   * - ``check-vt``
     - ``scripts/check_vt.tcl``
     - SLVT at most 28% of the logic cells (taps, fillers, decaps and SRAMs left out)
   * - ``check-utilization``
     - ``scripts/check_utilization.tcl``
     - starting utilization within 2 points of 54% (with the floorplan's hold allowance),
       final utilization at most 70%, both over the L-shaped core
   * - ``check-pins``
     - ``scripts/check_floorplan.tcl``
     - the floorplan check on the detailed placement, which includes equal west and east
       offsets for the 67 weight and stall pairs
   * - ``check-chain``
     - ``scripts/rtl_sim.sh chain``
     - ``weight_out_*`` and ``stall_out`` exactly two cycles after ``weight_in_*`` and
       ``stall_in``, during and after a core reset
   * - ``check-xprop``
     - ``scripts/rtl_sim.sh xprop``
     - no unknown bit on any output but ``weight_out_data``, ``state_out_data`` and
       ``s_axi_rdata``, from the middle of the resets on, through one AXI write and read

The two simulations run in Icarus with four-state values. Icarus cannot read the RTL's
array parameters, so ``rtl_sim.sh`` has Yosys elaborate the RTL with the slang front end
(as synthesis does) and write it out as plain Verilog before any mapping. The SRAMs are
the kit's models with each write replacing the word, and the clock gate is a behavioural
latch model. The chain bench keeps the engine unframed (``weight_in_valid`` and
``weight_in_first`` are never high together), so the engine's own stall stays low and
``stall_out`` must equal ``stall_in`` two cycles earlier. It compares from cycle 2 (data)
and cycle 8 (stall) over 200 cycles, with the core reset held for cycles 0 to 15 and 100
to 115.

Results
-------

The database checks ran on ``base`` (detailed placement) and ``cts1`` (clock tree and
global route).

.. list-table::
   :header-rows: 1

   * - Check
     - Normal input
     - Bad input
   * - ``check-clock``
     - fails on ``cts1``: ``clk`` mean 410.5 ps, largest 470.4 ps, spread 118.0 ps
       (see the clock tree record)
     - ``INSERTION_LIMIT=200 SKEW_LIMIT=5``: ``axi_clk`` fails as well, 7 of 9 checks
   * - ``check-groute``
     - fails on ``cts1``: setup -64.9 ps at SS (the ``rst_n`` bound), overflow 0, hold
       7.0 ps at FF and 15.5 ps at SS (see the global route record)
     - ``SETUP_LIMIT=-70 HOLD_LIMIT=10``: fails on hold at FF alone
   * - ``check-vt``
     - passes, SLVT 0.86% of 129,436 cells after global route (5 cells on ``base``)
     - ``SLVT_LIMIT=0.001``: ``FAIL  SLVT 0.00% of 113087 cells, limit 0.00%``
   * - ``check-utilization``
     - passes, 53.7% at the floorplan and 55.6% after global route
     - ``FINAL_LIMIT=50``: ``FAIL  final utilization 55.5%, limit 50%``
   * - ``check-pins``
     - passes on ``base``, 78 checks
     - ``weight_out_data[5]`` moved by 0.64 um fails (trial placement record)
   * - ``check-chain``
     - passes, 198 cycles compared, 0 errors
     - ``SIM_ARGS=+latency=3``: 299 errors, ``rtl_sim: chain FAILED``
   * - ``check-xprop``
     - passes, 152 cycles checked
     - ``SIM_ARGS=+no_reset=1`` (resets never asserted): every cycle has unknown outputs,
       ``rtl_sim: xprop FAILED``

Make exited with status 2 on every bad input. The first run of the chain bench compared
one cycle off, because the bench drove its inputs in the same time step as the clock edge
and the registers took the new values. It now drives them 1 ps after the edge. The first
``+no_reset=1`` run still passed, because the bench released ``rst_n`` only after the first
clock edge, which gave the synchronizers one reset cycle. It now sets both reset ports
high before time 0 in that case.

On the final database
---------------------

``make signoff`` runs the checks on the final database of the ECO variant. On run ``base``
two of them failed first on faults of their own:

- ``check-utilization`` read 94.7% after routing, because it counted the fill's decap cells
  with the logic. It now leaves FILLER and DECAP cells out alike and reads 53.3%.
- ``check-pins`` lost every scan chain at its first hold buffer, since it looked for the
  next scan input on the flip-flop's own output net. It now follows the chains through
  buffers, as ``check-scan`` does, and passes its 78 checks.

.. list-table:: Block checks on the final database of run base
   :header-rows: 1

   * - Check
     - Result
   * - ``check-xprop``, ``check-chain``
     - pass
   * - ``check-scan``
     - passes, 16 chains, 16,111 flip-flops, 39,313 bits
   * - ``check-utilization``
     - passes, 53.7% at the floorplan, 53.3% after routing
   * - ``check-vt``
     - passes, 1.28% of 116,966 cells SLVT
   * - ``check-clock``
     - fails: clk largest 359.7 ps and skew 93.8 ps, mean 296.4 ps
   * - ``check-pins``
     - passes, nothing of the engine in the notch

``check-clock`` times the tree with placement parasitics and clock wires estimated on M5,
so its figures on the final database equal those after the tree.

Run pins
--------

``make signoff`` ran the block's checks on the final database of run ``pins`` (b25b808).
All passed but ``check-pins``, which traced seven of the sixteen scan chains only part of
the way::

      FAIL  chain 0: 0 flip-flops on , reaches scan_out: 0, ends on
      FAIL  chain 3: 157 flip-flops on clk, reaches scan_out: 0, ends on u_row_feed/record_queue\[25\]$_DFFE_PP_
      FAIL  flip-flops on chains: 8591 of 16111
    check_floorplan: 79 checks, 8 failed

The ECO stage had put HB delay cells in front of six scan inputs (and the apply session
had rerouted the nets around them), and the tracer followed only cells named BUF*. The
scan shift simulation of the same netlist shifted 39,313 bits on all 16 chains without an
error. The tracer now passes HB*xp67 cells as well (d002d0b), and ``make check-pins`` on
the same database passes all 79 checks, 16,111 flip-flops on the chains. The full run has
not been repeated with the new tracer.

.. list-table:: Block checks on the final database of run pins
   :header-rows: 1

   * - Check
     - Result
   * - ``check-xprop``, ``check-chain``
     - pass
   * - ``check-scan``
     - passes, 16 chains, 16,111 flip-flops, 39,313 bits
   * - ``check-utilization``
     - passes, 53.7% at the floorplan, 54.7% after routing
   * - ``check-vt``
     - passes, 2.34% of 117,668 cells SLVT
   * - ``check-clock``
     - passes: clk mean 293.7 ps, largest 324.9 ps, skew 52.1 ps
   * - ``check-pins``
     - fails in the run as above; passes with the new tracer (farthest port buffer 4.7 um from its pin)
   * - ``check-model``, ``check-pair``
     - pass (the hand-off views record)
