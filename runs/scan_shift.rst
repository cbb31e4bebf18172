Scan shift simulation
=====================

``make check-scan`` shifts data through every scan chain of the gate-level netlist and
compares each ``scan_out`` bit with the bit that entered its chain. By default it judges
the final netlist (``6_final.v`` of the ECO variant). You can name another netlist with
``SCAN_NETLIST``, or a layout database with ``SCAN_DB``, from which the script first writes
a netlist under ``build/scan/`` without the physical-only cells, as the final stage does.
The check fails when the netlist is missing.

How the check works
-------------------

``scripts/scan_chains.py`` traces each chain in the netlist from ``scan_in[i]`` through
buffers, inverters and the SI to QN hop of each scan flip-flop until it reaches
``scan_out[i]``. Pin directions and cell functions are read from the kit's Liberty files.
Whether a hop inverts is worked out from the flip-flop's state function with SE high, so
every SDFH hop counts as one inversion. The tracer fails on any of these faults:

- a chain is cut, forks, loops, or ends on another chain's ``scan_out`` port
- a scan flip-flop is on no chain, or a register has no scan
- a chain holds flip-flops of the wrong clock (chains 0 to 13 take ``clk`` and 14 and 15
  take ``axi_clk``, each clock pin traced back through buffers and clock gates to its port)
- a chain ends on the first stage of a reset synchronizer (the flip-flop whose D pin is
  reached from ``rst_n`` or ``axi_rst_n`` through buffers)
- a net has two drivers

The length L and the inversion of each chain go to ``scripts/scan_shift_tb.sv``, which
simulates the whole netlist in Verilator with ``scan_en`` and ``test_mode`` high and both
clocks at 100 MHz, rising together. The standard cell models are derived by Yosys
(``read_liberty``) from the SS Liberty files of the threshold voltages that the netlist
uses. The clock gates get a latch model, and the SRAMs are stubs with unknown read data,
because ``test_mode`` keeps them disabled. The testbench sends 0011 repeated for the longest
L plus 16 cycles, then an independent random stream into each chain for twice the longest
L plus 16 cycles. From cycle L on, each ``scan_out`` bit must equal the bit sent L cycles
earlier, inverted for an inverting chain, and every wrong bit is reported with its chain
and cycle.

Verilator has two-state values only. Every flip-flop starts from a random value
(``+verilator+rand+reset+2``), so a ``scan_out`` bit that depends on anything but its chain
input shows up as wrong bits. The Verilator build takes about five minutes and is kept in
``build/scan/sim`` while the netlist, the models and the testbench stay the same.

Runs on the global routes
-------------------------

No variant has reached the final stage yet, so the check ran on netlists written from two
global-route databases, with the check's scripts of this record's commit. The first is run
``base`` (RTL of 10106d8, the designed clock tree, chains reordered by clock leaf). The
second is ``cts1`` (placement of adde664, clock tree settings of 341cb7f), whose chains are
still in the order of the placement stitch::

    make check-scan SCAN_DB=build/flow/results/asap7/dewberry_gru/base/5_1_grt.odb
    make check-scan SCAN_DB=build/flow/results/asap7/dewberry_gru/cts1/5_1_grt.odb

Both pass. The chains of ``clk`` hold 1,143 or 1,144 flip-flops and those of ``axi_clk``
49. A chain of 1,143 is inverting, and one of 1,144 is not.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - cts1
   * - Scan flip-flops, all on the chains
     - 16,111
     - 16,110
   * - Chains of 1,143 flip-flops
     - 0, 4, 9
     - 0, 3, 7, 10
   * - Buffers between stages, per ``clk`` chain
     - 35 to 155
     - 598 to 1,029
   * - Buffers between stages, chains 14 and 15
     - 1 and 2
     - 1 and 4
   * - Bits compared, per ``clk`` chain
     - 2,320 or 2,321
     - 2,320 or 2,321
   * - Bits compared, per ``axi_clk`` chain
     - 3,415
     - 3,415
   * - Bits compared in all
     - 39,313
     - 39,314
   * - Wrong bits
     - 0
     - 0
   * - Run time with the Verilator build
     - 253 s (build 250 s)
     - 307 s (build 304 s)

Each run shifted 3,464 cycles. The synchronizer first stages are ``u_core_reset/stage1``
and ``u_axi_reset/stage1``, and neither ends a chain. The runs used 4 threads on a busy
machine. With the build kept, a run takes about 30 seconds (netlist 7 s, tracing 10 s,
shift 5 s).

::

    check_scan: note, 27 instances share their name with a net, which Verilog forbids; the simulation renames them
    scan_shift: chain 14, 49 flip-flops, inverting, axi_clk, 3415 bits compared, 0 errors (0 unknown)
    scan_shift: 39313 bits compared, 0 errors
    check_scan: 16 chains, 16111 flip-flops, 39313 bits compared, 253 s
    check_scan: PASS

The note comes from the ``base`` netlist. The clock balancing gives each delay buffer and
its output net the same name (``*_clock_pad0``), which Verilator rejects. The simulation
reads a copy with those instances renamed, and the tracer reads the netlist as written.

Bad inputs
----------

Each bad netlist is a copy of the ``cts1`` netlist under ``build/scan/`` with one edit. Make
exited with status 2 every time.

.. list-table::
   :header-rows: 1

   * - Input
     - Caught by
     - Result
   * - SI of ``u_gate_unit/g_store[2].g_row[4].reset_entry[5]`` left open
     - tracer
     - chain 2 cut after 524 flip-flops, 620 flip-flops on no chain
   * - SI nets of ``u_axi_reset/stage2`` (chain 14) and of the flip-flop in the first row
       (chain 2) swapped
     - tracer
     - chains 2 and 14 mix the clocks and end on each other's ``scan_out``
   * - SE of the clock gate ``u_gate_unit/g_store[0].g_row[0].u_update_gate/u_icg`` tied low
     - simulation
     - the tracer passes, and chain 1 has 1,175 wrong bits of 2,320
   * - ``SCAN_ARGS="--length 5=1145"`` on the good netlist
     - simulation
     - chain 5 has 1,168 wrong bits of 2,322, and no other chain has any

Lines from the runs::

    scan_chains: chain 2 is cut after u_gate_unit/g_store[2].g_row[2].reset_entry[6]$_DFF_P_, which reaches no scan input and no scan-out port
    scan_chains: 615 more scan flip-flops are on no chain
    scan_chains: FAIL 7 structural faults

    scan_chains: chain 2 must hold clk flip-flops alone, it holds 3 on axi_clk, 524 on clk
    scan_chains: chain 2 ends on scan_out[14]
    scan_chains: FAIL 4 structural faults

    scan_shift: chain 1 cycle 1146: scan_out 0, expected 1 (sent in cycle 2)
    check_scan: FAIL 1175 wrong bits, chains 1, see build/scan/scan_shift.log

    scan_shift: chain 5 cycle 1146: scan_out 1, expected 0 (sent in cycle 1)
    check_scan: FAIL 1168 wrong bits, chains 5, see build/scan/scan_shift.log

Not checked
-----------

The check has not yet run on a final netlist. It covers shift alone, so capture cycles,
the D paths and reset in test are not simulated. The simulation has zero delay, so hold on
the chains is left to the timing sign-off in ``shift``. A chain that ends on a synchronizer
first stage was not built as a bad input. The duplicate names of the clock balancing should
be fixed where they are made, since other readers of the netlist may reject them too.

Release 1.1, run gated
----------------------

``make check-scan`` on the final netlist of run ``gated`` (runs/signoff.rst), among the
block's checks of its ``make signoff``: 16 chains, 16,109 flip-flops, every flip-flop on a
chain, 39,315 bits compared and none wrong, 623 s beside the sign-off command. The clock
gates of release 1.1 change the netlist, so the chains differ from release 1.0.1's in
length and inversion: chains 0, 2, 5, 8 and 11 (1,143 flip-flops) and 14 and 15 (49, on
``axi_clk``) invert, and chains 1, 3, 4, 6, 7, 9, 10, 12 and 13 (1,144) do not::

    scan_shift: chain 0, 1143 flip-flops, inverting, clk, 2321 bits compared, 0 errors (0 unknown)
    scan_shift: chain 1, 1144 flip-flops, non-inverting, clk, 2320 bits compared, 0 errors (0 unknown)
    scan_shift: chain 14, 49 flip-flops, inverting, axi_clk, 3415 bits compared, 0 errors (0 unknown)
    scan_shift: 39315 bits compared, 0 errors
    check_scan: 16 chains, 16109 flip-flops, 39315 bits compared, 623 s
    check_scan: PASS

Release 1.2, run ``sat1``
-------------------------

``make check-scan`` on the final netlist of the saturation ECO (runs/eco_saturation.rst): 16 chains, 16,217 flip-flops, every flip-flop on a chain, the 108 new ones included, 40,839 bits compared and none wrong, 353 s beside the views. Each new flip-flop joined the chain of its nearest register on the same clock root, so twelve clk chains grew, to between 1,145 and 1,178 flip-flops, and their inversion changed where an odd number joined: chains 0, 1, 6, 8, 9, 12 and 13 and the two ``axi_clk`` chains 14 and 15 (49 each, unchanged) invert, and chains 2, 3, 4, 5, 7, 10 and 11 do not::

    scan_chains: 16217 scan flip-flops, 16217 of them on the chains
    check_scan: 16 chains, 16217 flip-flops, 40839 bits compared, 353 s
    check_scan: PASS
