Power
=====

Power at TT on the workload (``[power] workload = "test=workload"``: the bench's sustained
run at H = X = 128, clk at 0.888 ns, 87.9 us), as the sign-off command's power check
measures it, and where it goes.

How the tables are made
-----------------------

``make power-report`` reads the final database, its TT parasitics and the pin activity
that the sign-off command's power check simulated on the workload (all from the sign-off
folder), and runs ``scripts/power_split.tcl`` in OpenROAD: each instance's internal,
switching and leakage power with that activity, as the power check computes it, and
each register's internal power again with its data, scan and output pins held still,
which leaves the part that its clock pin costs. ``scripts/power_groups.py`` sums the
instances by group and by unit, and ``scripts/power_activity.py`` writes the SRAM, clock
gate and ungated register tables below from the same activity. The tables in this page
are their output, pasted.

Groups are found by tracing the clock network from the two clock ports through buffers,
inverters and clock gates: a buffer or inverter on it is a tree cell (the root buffers,
the builder's buffers and dummy loads, the leaf buffers, the SRAM leaf buffers and the
delay pads), an ICG is a clock gate, and the clock-pin part of each register counts as
the clock network. The switching power of a clock net is charged to its driver, so the
registers' clock-pin capacitance sits in the tree and gate rows. Units are the first
level of the hierarchy; top holds the clock tree, the leaf buffers and the port buffers.

The SRAM macros have two parts: their Liberty power, which charges 1.345 pJ on each
clock edge whatever the macro does, and the flat 3.5 mW (256x128) and 2.0 mW (256x64)
that the specification's limits add for each instance (``power.macro_mw``), 22.0 mW in
all, which no design change can move.

Release 1.0.1 (run ``repeat``)
------------------------------

The sign-off command's own lines on run ``repeat``'s final database (equal, bit for bit,
to run ``order``'s)::

    power   pass   total: 96.03 mW on the run test=workload, mode func, corner TT
    figures: power_mw 96.034, internal_power_mw 54.736, switching_power_mw 18.004,
             leakage_power_mw 1.295, clock_power_mw 21.047, sequential_power_mw 12.790,
             combinational_power_mw 14.854, macro_power_mw 47.344
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and
          power.macro_mw state, if anything, so power and IR drop are estimates

``make power-report`` on the same database and activity gives 95.93 mW, 0.1 mW below the
check (the check's own port constraints are not read):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM macros (Liberty)
     - 8
     - 24.24
     - 0.00
     - 1.03
     - 25.27
   * - SRAM macros (power.macro_mw)
     - 8
     -
     -
     -
     - 22.00
   * - Clock tree buffers and inverters
     - 1,248
     - 9.73
     - 7.52
     - 0.04
     - 17.30
   * - Clock gates
     - 1,009
     - 2.67
     - 0.96
     - 0.09
     - 3.73
   * - Register clock pins
     - 16,111
     - 7.98
     -
     -
     - 7.98
   * - Registers, other than clock pins
     - 16,111
     - 3.47
     - 1.28
     - 0.04
     - 4.80
   * - Combinational logic
     - 100,637
     - 6.58
     - 8.18
     - 0.09
     - 14.85
   * - Clock network (tree, gates and register clock pins)
     -
     - 20.39
     - 8.49
     - 0.13
     - 29.01
   * - Total
     - 119,013
     -
     -
     -
     - 95.93

By unit (mW): top 17.94, MAC array 16.12, state store 14.05, weight buffer 7.97, frame
store 6.63, gate unit 3.86, row feed 2.11, column feed 1.97, frame loader 1.12, state-out
0.67, sequencer 0.53, register file 0.48, weight chain 0.41, AXI slave 0.07. The SRAM
Liberty power sits in the state store, weight buffer and frame store.

The tree's 17.30 mW is 7.66 mW in the builder's 306 SLVT BUFx12, 7.65 mW in the 603 SLVT
BUFx12 leaf buffers of the free-running registers, 1.07 mW in 230 SLVT BUFx4f delay pads
on early leaves, 0.70 mW in 93 dummy loads, 0.18 mW in the eight SRAM leaf buffers and
0.04 mW in the root buffers. The 1,009 clock gates are SLVT ICGx8DC copies, each with a
6.17 fF clock pin against 2.27 fF for ICGx2 to ICGx5.

Where the switching serves no function
--------------------------------------

**SRAMs.** Each cycle of a pass reads one activation word, from the frame buffer for
x and from the state buffer for a(h), and a step at H = X = 128 and C = 4 is 32 groups
of r, z, nx and nh passes: 12,288 frame reads and 12,288 state reads in 24,576 cycles,
one read each cycle. Frames and states alternate between two buffers from step to step,
and a hidden size of 128 uses only the low memory of each state buffer, so each frame
memory and the low state memories read in a quarter of the cycles and the high state
memories never do. The weight buffer writes and reads 12,544 words a step, each
half-buffer a quarter of the cycles. Every access is one that the schedule needs; the
waste is the clock: each macro's clock pin toggled in every cycle, 3.03 mW a macro, 24.2
mW in all, of which 18.1 mW in cycles with no access:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Cycles with CE
     - Cycles with WE
     - Clock edges per cycle
     - Clock driver
     - Clock-pin power (mW)
   * - u_frame_store/u_frame0, u_frame1
     - 25.1%
     - 0.26%
     - 1.000
     - BUFx12_ASAP7_75t_SL
     - 3.03 each
   * - u_state_store/u_state0, u_state2
     - 25.3%
     - 0.26%
     - 1.000
     - BUFx12_ASAP7_75t_SL
     - 3.03 each
   * - u_state_store/u_state1, u_state3
     - 0.0%
     - 0.00%
     - 1.000
     - BUFx12_ASAP7_75t_SL
     - 3.03 each
   * - u_weight_buffer/u_weight0, u_weight1
     - 51.4%
     - 25.79%
     - 1.000
     - BUFx12_ASAP7_75t_SL
     - 3.04 each

**Clock gates.** 11,489 registers sit behind 1,009 gate copies (19 RTL gate families).
Only the MAC array's multiply and accumulate gates are open most of the time (enable
duty 0.993, 2.25 mW of register clock pins); the lane gates are open 10.9% of cycles,
the row feed's FIFO gates 16.5%, the weight buffer's queue 10.2%, and the other 14
families under 5%. Their registers cost 2.8 mW of clock pins in all, but the 1,009 copies
cost 3.73 mW themselves and load the tree above them with 6.2 pF of clock pin.

**Registers behind no gate.** 4,622 registers take every clock edge, 1.15 uW of clock
pin each and 5.3 mW in all, beside the 7.65 mW of the 603 leaf buffers that drive them.
Most of them change in under 1% of cycles:

.. list-table::
   :header-rows: 1

   * - Register bank
     - Registers
     - Output changes per cycle
     - Clock pins (mW)
   * - u_frame_loader/cells (the transpose array)
     - 512
     - 0.0003
     - 0.59
   * - u_state_out/entry_data
     - 384
     - 0.0009
     - 0.44
   * - SRAM read-data registers (eight wrappers)
     - 768
     - 0 to 0.126
     - 0.89
   * - u_register_file/queue_length, u_sequencer/remaining
     - 256
     - 0.0000
     - 0.30
   * - u_state_store/write_word_data
     - 128
     - 0.0026
     - 0.15
   * - u_frame_loader/mem_write_data, u_state_out/state_out_data
     - 128
     - 0.0026, 0.0046
     - 0.14
   * - register file configuration, step count; sequencer step settings and row sets
     - about 380
     - 0.0000
     - 0.44
   * - u_column_feed/byte_data, u_row_feed/skew_act, stage_act, row_act, u_weight_chain
     - 608
     - 0.44 to 0.50
     - 0.69

**Data.** The MAC array's operand registers sit behind gates that are open in 99.3% of
cycles, so the array sees new operands in nearly every cycle because it works in nearly
every cycle: its 16.1 mW serves the function. The weight chain's registers (0.50 changes
per cycle) follow ``weight_in`` in every cycle, valid or not, because the chain must
drive ``weight_out_*`` exactly two cycles after ``weight_in_*`` (specification, Weight
chain), and the bench compares the chain's data in every cycle; they stay as they are.

Release 1.1: runs at the clock tree and global route
----------------------------------------------------

Each idea was judged at the clock tree with the workload's activity before any detailed
route. The estimate uses the same two steps as the report: the sign-off command's power
check is run on the clock-tree database (``signoff run`` with a copy of the configuration
whose ``odb`` is ``4_cts.odb``, ``--only power``, its own ``--out``), which simulates that
netlist on the workload and writes its pin activity before it stops at extraction
("extraction found no routed net"); then ``make power-report`` with ``POWER_SPEF=`` on
that database, which estimates the wires from the placement. On release 1.0.1's own
clock-tree database (run ``repeat``, 4_cts.odb) the method gives 96.07 mW against the
signed-off 96.03 mW.

**Run gating** (the RTL and clock tree of e11eb72 with the SRAM gates sized like the
register gates, ICGx5 LVT; a clean synthesis, floorplan and placement in its own build
folder). Synthesis maps 116,065 cells (119,259 in release 1.0.1), since the gated banks
lose their hold multiplexers. Before the tree 1,961 ``clk`` registers are free-running
(4,524 in release 1.0.1) and get 212 leaf buffers (593), and the gates are split into
1,256 copies (1,009): 286 ICGx2, 374 ICGx3, 371 ICGx4 and 225 ICGx5, and 79 BUFx2, 74
BUFx3, 52 BUFx4, 16 BUFx5 and one BUFx6f leaf buffers. The builder made 257 buffers (306)
and the balance 218 delay pads (230). The placed database passes the CI checks of both
modes, the floorplan check (78 checks) and ``signoff run --early`` (4 passed).

Estimate at the clock tree, in mW (release 1.0.1 in brackets): SRAM Liberty 7.23
(25.27), tree 7.88 (17.30), clock gates 1.99 (3.73), register clock pins 5.21 (7.98),
other register power 4.40 (4.80), combinational logic 14.59 (14.85), flat SRAM power
22.00: **63.30 mW** (96.07). Each SRAM's clock now takes one edge in each cycle with an
access (0.251 for a frame memory, 0.253 for a low state memory, 0 for a high one, 0.514
for a weight memory). In the tree the builder's 260 SLVT BUFx12 take 5.43 mW, the 218
pads 0.86 mW and the 222 leaf buffers 1.24 mW.

Clock check at SS on its clock-tree database: ``clk`` mean 299.5 ps, skew 75.8 ps,
largest 354.7 ps at a weight SRAM's clock pin, over the 350 ps limit; the eight SRAM
clock pins lie between 286.5 and 354.7 ps, behind the 99th percentile of the registers
(335.2 ps), because an LVT ICGx5 drives each 25 fF SRAM clock pin. The registers' mean
arrival is the same within 12 ps for every leaf size, so the sizes by load are kept and
only the SRAM gates change (run ``dcsram``). Its timing repair after the tree needed
about 1,500 passes on one path, from the weight chain's ``word_first`` through the
framer and the column feed to the weight buffer's ``queue_head``, and ended at +0.9 ps
setup and -0.6 ps hold. Global route: no overflow (19.3% usage), setup +0.1 ps at SS,
hold +10.0 ps at FF and +25.2 ps at SS (``make check-groute``, 0 failed).

**Run uniform** (every gate copy ICGx5, leaf buffers BUFx4, BUFx5 and BUFx8, from run
gating's placement) was stopped in its timing repair after the tree, at -46 ps and not
converging; run gating's arrivals by leaf size had answered its question.

**Run dcsram** (run gating's placement with the clock tree of the committed flow: the
eight SRAM gates SLVT ICGx8DC, every other leaf driver as in run gating). Clock check at
SS on its clock-tree database (``make check-clock``, 9 checks, 0 failed): ``clk`` mean
300.1 ps, largest 341.8 ps at a register, skew 62.7 ps; the SRAM clock pins lie between
283.7 and 331.1 ps; ``axi_clk`` mean 304.8 ps, skew 9.6 ps, 4.7 ps after the ``clk``
mean. Release 1.0.1 (run ``order``): ``clk`` mean 294.1 ps, largest 333.6 ps, skew 60.3
ps. The builder made 257 buffers and the balance 232 pads; 17 leaves end more than 35 ps
after the mean. Timing repair after the tree again took about 1,500 passes on the
``queue_head`` path and ended at +0.04 ps setup and +9.1 ps hold.

Estimate at the clock tree, in mW: SRAM Liberty 7.23, tree 8.01, clock gates 2.01,
register clock pins 5.21, other register power 4.40, combinational logic 14.56, flat SRAM
power 22.00: **63.41 mW**, 32.6 mW (34%) below release 1.0.1's 96.07 mW by the same
method. The tree and the gates together take 10.02 mW against 21.03 mW in release 1.0.1
by this count (13.4 mW when summed by cell kind instead of by tracing the network),
above the 9 mW aimed at: of the tree's 8.01 mW, the
builder's 260 SLVT BUFx12 take 5.46 mW, the 232 pads 0.93 mW, the 222 leaf buffers 1.24
mW and 104 dummy loads 0.34 mW; the 1,248 register gates take 1.96 mW and the eight SRAM
gates 0.05 mW.

Global route: no overflow (19.3% usage); setup -0.8 ps at SS, hold +10.0 ps at FF and
+19.0 ps at SS (``make check-groute``: the setup item fails against its 0 ps limit;
release 1.0.1 had +0.4 ps here, and its ECO stage on the routed database ended at +21.0
ps). Detailed routing, the ECO stage and the final database of run dcsram were started
at once from this database.

Detailed route (12 threads): 1 hour 50 minutes (release 1.0.1's run ``repeat``: 2 hours 18
minutes), peak 42.8 GB, 31,085 markers after the first pass, 291 after the fourth and 0
after the ninth; the router's report is empty. The ECO stage's extraction of the routed
database gave setup -14.1 ps at SS and hold +2.8 ps at FF; its VT swaps (488 cells, LVT to
SLVT; 302 in run ``order``) brought setup to +21.5 ps, and one hold cell brought hold to
+6.1 ps (run ``order``: +21.0 and +5.2 ps at the same point); its V1 scan found no corner
conflict on 34,002 nets. The session of run dcsram ended while the ECO stage's
incremental route ran; the next session ran the ECO stage and the final database again
from the same routed database (``make final``), below.

Release 1.1: run dcsram's final database
----------------------------------------

The ECO stage again swapped 488 cells to SLVT and put in one hold cell, and found no V1
corner conflict. Its incremental route stopped once with DRT-1231 (no pin access on
``scan_en_tree_leaf_net_248``, a net that the ECO did not touch); the stage's second
attempt removed that net's wires too and routed it on its guides, as the stage is
written to do. The two attempts took 33 and 45 minutes at 12 threads and each peaked at
about 41 GB. The stage ended with 0 router markers, 0 V1 conflicts and no pin over its
slew target, and the flow's final report read setup +21.50 ps at SS and hold +6.08 ps at
FF. Synthesis, floorplan, placement, clock tree and global route of the clean ``make
signoff`` of 12fae1b (run ``gated``, runs/signoff.rst) have the same SHA-1 as run
dcsram's.

The sign-off command's power check on this final database (``signoff run
signoff/dewberry_gru.toml --only power -j 2``, its own ``--out``)::

    PASS  power        4 of 4 items passed, 844 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and
                  power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=63.124
    power_mw 63.124, internal_power_mw 25.578, switching_power_mw 14.362,
    leakage_power_mw 1.184, clock_power_mw 9.586, sequential_power_mw 9.627,
    combinational_power_mw 14.640, macro_power_mw 29.271

**63.12 mW against 96.03 mW, 34.3% less, within the goal of 86.4 mW.** ``make
power-report`` on the same database, parasitics and activity gives 63.03 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM macros (Liberty)
     - 8
     - 6.20
     - 0.00
     - 1.03
     - 7.23
   * - Clock tree buffers and inverters
     - 823
     - 3.66
     - 3.91
     - 0.01
     - 7.59
   * - Clock gates
     - 1,256
     - 0.92
     - 1.06
     - 0.01
     - 1.99
   * - Register clock pins
     - 16,109
     - 5.21
     - 0.00
     - 0.00
     - 5.21
   * - Registers, other than clock pins
     - 16,109
     - 3.03
     - 1.30
     - 0.05
     - 4.38
   * - Combinational logic
     - 97,057
     - 6.51
     - 8.04
     - 0.09
     - 14.64
   * - Clock network (tree, gates, register clock pins)
     -
     - 9.79
     - 4.97
     - 0.02
     - 14.78
   * - Sum of the table
     - 115,253
     - 25.53
     - 14.32
     - 1.18
     - 41.03
   * - SRAM macros (power.macro_mw of the limits)
     - 8
     -
     -
     -
     - 22.00
   * - Sum with the flat SRAM power
     -
     -
     -
     -
     - 63.03

Before and after, by group (``make power-report`` on each signed-off or final database
with its own workload activity, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1 (run ``repeat``)
     - Release 1.1 (run ``dcsram``)
     - Change
   * - SRAM macros (Liberty)
     - 25.27
     - 7.23
     - -18.04
   * - SRAM macros (power.macro_mw)
     - 22.00
     - 22.00
     - 0
   * - Clock tree buffers and inverters
     - 17.30
     - 7.59
     - -9.71
   * - Clock gates
     - 3.73
     - 1.99
     - -1.74
   * - Register clock pins
     - 7.98
     - 5.21
     - -2.77
   * - Registers, other than clock pins
     - 4.80
     - 4.38
     - -0.42
   * - Combinational logic
     - 14.85
     - 14.64
     - -0.21
   * - Total (``make power-report``)
     - 95.93
     - 63.03
     - -32.90
   * - Total (sign-off power check, ``power_mw``)
     - 96.03
     - 63.12
     - -32.91
   * - Sign-off's ``clock_power_mw``
     - 21.05
     - 9.59
     - -11.46

By unit (mW, release 1.0.1 in brackets): MAC array 15.50 (16.12), top 8.26 (17.94),
weight buffer 4.80 (7.97), gate unit 2.75 (3.86), state store 2.69 (14.05), frame store
1.96 (6.63), row feed 1.95 (2.11), column feed 1.93 (1.97), frame loader 0.41 (1.12),
weight chain 0.40 (0.41), state-out 0.14 (0.67), sequencer 0.10 (0.53), register file
0.08 (0.48), AXI slave 0.07 (0.07).

The tree buffers and clock gates together take 9.58 mW (21.03 mW in release 1.0.1), just
above the 9 mW aimed at. Of the tree's 7.59 mW, the builder's 260 SLVT BUFx12 take 5.09
mW, the 235 SLVT BUFx4f delay pads 0.92 mW, the 222 LVT leaf buffers (BUFx2 to BUFx6f)
1.22 mW, the 104 dummy-load inverters 0.32 mW and the two root buffers 0.04 mW; of the gates' 1.99 mW, the 1,248
LVT register gate copies (286 ICGx2, 374 ICGx3, 371 ICGx4, 217 ICGx5) take 1.94 mW and
the eight SLVT ICGx8DC SRAM gates 0.05 mW. Each SRAM's clock takes one edge in each
cycle with an access (0.251 edges a cycle for a frame memory, 0.253 for a low state
memory, 0 for a high one, 0.514 for a weight memory), and 2,059 registers are left
behind no gate (4,622), the largest banks being the column feed's ``byte_data`` and the
row feed's ``skew_act``, which change in about half the cycles.

Ideas not taken
---------------

- LVT buffers in the builder's tree: the LVT BUFx12 spends about 15 to 25% less internal
  energy than the SLVT one, which would take about 1 mW off the builder's 5.46 mW, but
  it is 12 to 14% slower, which on four to five levels adds about 15 ps to every
  insertion delay. With the largest ``clk`` insertion at 341.8 ps against the 350 ps
  limit, this was not tried.
- Fewer gate copies for gates that are seldom open: a single gate with leaf buffers below
  it would save each copy's clock pin, but puts its registers a stage deeper than the
  rest of the tree. Not tried.
- Operand holding: the MAC array's operand registers are behind gates open 99.3% of
  cycles, and the weight chain must follow ``weight_in`` in every cycle, so the report
  shows no data toggling while its valid is low that a hold would remove.
