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
