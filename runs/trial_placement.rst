Trial netlist through placement
===============================

The first runs of the full RTL took the block from synthesis through global and detailed
placement with the designed floorplan. They fixed the outline, showed that the floorplan
check and the early sign-off pass, and gave the first placed timing at SS. Every figure
that rests on SRAM timing is an estimate, because the SRAMs have a typical view only.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS at SS (ps)
     - TNS at SS (ns)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area at the floorplan (um2)
   * - first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 15,152 from synthesis
   * - trial 1, second netlist
     - global placement
     - -370.6 (-134.3 functional)
     - -2,576
     - -12.3
     - not routed
     - not routed
     - 16,492 (54.3%)
   * - trial 2, third netlist
     - global placement
     - not reported
     -
     -
     - not routed
     - not routed
     - 16,086 (53.4%)
   * - trial 2, third netlist
     - detailed placement
     - -187.9
     - -356.4
     - -13.5
     - not routed
     - not routed
     - 16,086 (53.4%)

Synthesis
---------

The first synthesis of the full RTL (four columns) gave 121,967 cells and 15,152 um2 of
standard cells, 16,297 of them flip-flops (4,752 um2), beside the eight SRAMs. That is
about 2.5 times the 48,000 cells of the plan. The RTL changed while the runs went on, so
each trial synthesized it again. The third netlist had 118,091 cells and 23,097 um2 with
the SRAMs' Liberty area, so 14,841 um2 of standard cells. Synthesis maps to LVT alone and
took 8 minutes.

Outline
-------

The outline was sized from the first synthesis. At the floorplan the cells grow by the
scan flip-flops (0.073 um2 a flop, 1,188 um2 in all), and the SRAM inputs will take about
4,000 hold buffers (292 um2 as BUFx2). With the LEF footprints of the SRAMs (8,427 um2)
the L-shaped core must be 25,059 / 0.54 = 46,406 um2.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Width W
     - 241.056 um
   * - Height H
     - 214.650 um
   * - Notch (W/4 by H/3)
     - 60.264 um by 71.550 um
   * - L area of the die
     - 47,431 um2
   * - L area of the core (1.08 um margin)
     - 46,451 um2
   * - Utilization at the floorplan, with the hold allowance
     - 54.3% for the second netlist, 53.4% for the third

Placement
---------

Global placement took 12.6 minutes on 8 threads, and the run from synthesis through
global placement 23 minutes. Resizing and detailed placement took 4 minutes more. Timing
below is at SS with ideal clocks, placement parasitics, 5% derates and 27 ps of setup
uncertainty, with the scan flip-flops and clock gates in and no setup repair yet.

In trial 1, after global placement, the scan enable still fanned out unbuffered to 16,000 flops, so its
paths (-370 ps) hid the functional ones. With scan_en and test_mode at 0 the worst
functional path was -134 ps, a MAC product whose weight register drove 36 fF at a 459 ps
slew, which repair_design mends. After detailed placement in trial 2 the worst paths were
these:

.. list-table:: Worst setup paths at SS after detailed placement
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - u_gate_unit/g_lane[0].u_lane/stage_valid[11]
     - u_weight_buffer/consume_pointer[8]
     - -187.9
   * - u_gate_unit/g_lane[0].u_lane/stage_valid[11]
     - u_weight_buffer/consume_pointer[9]
     - -184.1
   * - (same cone)
     - u_column_feed/byte_data[89]
     - -179.4
   * - (same cone)
     - u_weight_buffer/queue_count[1]
     - -175.1
   * - scan_en
     - u_axi_slave/request_data[23] (SE)
     - -87.2

The worst cone runs through 30 cells in one cycle: the gate lane's valid bits, an OR tree
in the gate unit, the weight framer, the weight buffer, the column feed and back into the
weight buffer's read pointer. It needs a register in the RTL, because repair cannot take
180 ps out of it. SLVT stood at 0.1% of cells.

Checks
------

On the global placement of trial 2, ``make ci-checks`` found no unmatched constraint, unconstrained
endpoint, unclocked register, misplaced or overlapping SRAM, or unconnected supply pin in
either mode, and ``make check-floorplan`` passed all 77 checks. On the detailed placement
with ``CHECK_STAGE=detailed`` it passed all 78, with no cell in the notch or in a keep-out.

To show that the check fails, a scratch copy of the placed database had the pin
``weight_out_data[5]`` moved up by 0.64 um (ten M6 tracks). The check then failed, and
make exited with status 2::

    FAIL  west and east offsets equal for 67 pairs, unequal: {weight_in_data[5]/weight_out_data[5]}
  check_floorplan: 77 checks, 1 failed

To show that ``make ci-checks`` fails, a scratch copy of the constraints had one line added,
``set_false_path -from [get_ports no_such_port]``. The check then failed and make exited with
status 2::

    FAIL: get_ports no_such_port matches nothing
    flow checks (func): 1 failed

The early sign-off ran on the placed database with the [[timing.port]] entries that the
scan ports and the shift mode need::

    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL dewberry_gru_flowtrial (not signed off): 5 passed

Without those entries the sdc check failed: in func no entry gives the scan ports'
budgets, and in shift none gives any port's.

Not run
-------

Clock tree, routing and the post-tree hook were not run. ``make ci-flow`` was not run in
one piece from a clean checkout; its stages were run one by one. The 2.5-fold cell count
against the plan is still open, and the outline follows the count.
