Clock tree
==========

The tree that the flow builds today is the leaf-level tree of run ``leaf`` (third part).
The first two parts record the trees ``cts1`` and ``base`` that it replaced.

First tree, cts1
----------------

The first clock tree was built on the detailed placement of the current RTL (variant
``base``), in the variant ``cts1``::

    make cts FLOW_VARIANT=cts1 PLACE_VARIANT=base

The run took 16.5 minutes on 8 threads. The tree itself took 43 seconds, and most of the
rest went to hold repair after the constraints were read again. Every figure is at SS with
placement parasitics and clock wires estimated on M5. The SRAM figures are estimates,
because the SRAMs have a typical view only.

Tree structure
^^^^^^^^^^^^^^

Three trial trees were built first on the placement of the earlier netlist (trial 2),
without timing repair. With the settings of ``flow/settings/cts.mk`` alone the builder
put the 269 clock gates on a tree of their own and the registers on another, and the
latency at SS ran from 200 to 555 ps::

    [INFO CTS-0011]  Clock net "clk" for macros has 269 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4499 sinks.
    [INFO CTS-0036]  inserted 73 delay buffers

The latest registers sat behind the gate lanes' clock gates, each of which drives 803
registers (``u_gate_unit/g_lane[*].u_lane/lane_clk``) and needs four levels of buffers
below it. The builder then pads the other branches with delay buffers, up to five in a
row at the root. Level balancing (``-balance_levels``) lifted the earliest registers to
345 ps but left the latest at 553 ps. Larger ICG cells (ICGx4) changed nothing, since the
gate itself takes under 20 ps.

The fix splits every clock gate with more than ``CLOCK_GATE_FANOUT`` (64) registers before
the tree is built (``flow/scripts/pre_cts.tcl``). The copies share the clock, enable and
test enable of the original and each drives one stripe of its registers. On the new
netlist 24 gates became 98. On trial 2 the split took the latency range from 345 to 553 ps
to 323 to 460 ps, with 54 delay buffers instead of 73. A limit of 32 gave the same result.

.. list-table:: Trial trees on the trial 2 placement (clk, SS)
   :header-rows: 1

   * - Tree
     - Earliest register (ps)
     - Latest register (ps)
     - Spread (ps)
   * - settings alone
     - 200
     - 555
     - 355
   * - with level balancing
     - 345
     - 553
     - 208
   * - level balancing, gates split at 64
     - 323
     - 460
     - 136

Result
^^^^^^

``make check-clock`` measures the late arrival of the rising edge at every register and
SRAM clock pin, with the constraints' derates, and holds the mean and the largest to 350
ps and the spread to 80 ps. On ``cts1`` it fails::

    Clock clk: 16020 sinks
      latency mean 410.5 ps, min 352.4 ps (u_weight_buffer/u_weight1/read_data[0]$_DFFE_PP_/CLK), max 470.4 ps (u_frame_store/u_frame1/u_ram/clk)
      latency percentiles (ps): 1% 372.5, 5% 378.0, 50% 411.7, 95% 430.9, 99% 444.5
      FAIL  clk mean insertion delay 410.5 ps, limit 350.0 ps
      FAIL  clk largest insertion delay 470.4 ps, limit 350.0 ps
      FAIL  clk skew 118.0 ps, limit 80.0 ps
    Clock axi_clk: 98 sinks
      ok    axi_clk mean insertion delay 236.1 ps, limit 350.0 ps
      ok    axi_clk skew 6.3 ps, limit 80.0 ps
      FAIL  axi_clk mean less clk mean -174.4 ps, limit 80.0 ps
    check_clock: 9 checks, 4 failed

.. list-table:: Clock latency at SS after the tree
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean (ps)
     - Largest (ps)
     - Spread (ps)
     - Limit
   * - ``clk``
     - 16,020
     - 410.5
     - 470.4
     - 118.0
     - 350 and 80
   * - ``axi_clk``
     - 98
     - 236.1
     - 239.2
     - 6.3
     - 350 and 80

The SRAM clock pins are the latest sinks (414 to 470 ps). Each hangs on the leaf of its
nearest free-running register, which lies 2 to 37 um away across the channel, so the pin
arrives 4 to 60 ps after the mean. Of all sinks, 98% lie between 372 and 445 ps.
``axi_clk`` lands 174 ps before ``clk``, because the builder balances each clock alone,
and the crossings between the AXI slave and the register file see that offset.

To see the check fail on a limit that the tree cannot meet, ``make check-clock
INSERTION_LIMIT=200 SKEW_LIMIT=5`` also fails every ``axi_clk`` item (7 of 9 checks
failed). Either way make exits with status 2.

Timing repair after the tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``post_cts.tcl`` reads the constraints again with the tree built, so the port budgets
count from the mean register arrival, and repairs setup and hold with a hold margin of
10 ps.

.. list-table:: Slack at SS (setup) and over both corners (hold), placement parasitics
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Added cells
   * - tree built, constraints read again
     - -273.1
     - -50,528
     - -108.2
     -
   * - after repair and legalization
     - -63.4
     - -185.4
     - -20.7
     - 48 setup and 11,850 hold buffers, +3.5% area

The worst setup path left is ``rst_n`` to ``u_core_reset/stage1``, which holds the
constraints' 444 ps bound from the pin to the synchronizer's first stage and misses it by
63 ps. That path was not examined further. Hold repair stopped at -20.8 ps on the scan inputs of
``u_frame_store/u_frame0/read_data``::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 7864 endpoints with hold violations.
        final |       0 |   11850 |            0 |    +3.5% | -20.841 | -441.080 | u_frame_store/u_frame0/read_data[44]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After the tree the block has 135,157 cells in 17,332 um2, 55.5% of the L-shaped core with
the SRAMs (53.7% at the floorplan with the hold allowance), and 0.77% of its cells are
SLVT.

Next steps
^^^^^^^^^^

The insertion delay and the skew are still over the specification's limits. The next
attempts, in order:

- put a buffer of its own beside each SRAM clock pin, fed from an early point of the
  tree, so that the SRAMs land on the register mean;
- drive the root from a buffer placed at the ``clk`` pin, since the port's BUFx2 driver
  spends 70 to 80 ps on the wire to the builder's root today;
- delay the ``axi_clk`` tree onto the ``clk`` mean with buffers at its root.

The 11,850 hold buffers are about three times the floorplan's allowance of 4,000 and
follow largely from the spread, so they should fall with it.

Designed tree, run base
-----------------------

The tree was redesigned on the detailed placement of the current RTL, judged in trials
that build the tree and time it with placement parasitics at SS, without repair. Each
trial took about seven minutes on two threads. The figures below are the late arrival of
the rising edge at the 16,020 ``clk`` sinks (registers and SRAM clock pins).

.. list-table:: Tree trials (clk at SS, no repair)
   :header-rows: 1

   * - Trial
     - Change
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Shift inputs short of hold
   * - A
     - root buffer at the pin, scan order by leaf, LVT BUFx12 (settings of cts1)
     - 428.0
     - 362.4
     - 483.6
     - 1,008
   * - B
     - SLVT BUFx12
     - 390.4
     - 337.6
     - 447.1
     - 923
   * - E, F, G
     - gates split at 16 or 24 by halving, clock-gate clustering of 8 or 10 within 30 um
     - 382.6 to 395.8
     - 297.3 to 333.2
     - 446.1 to 447.0
     - 937 to 1,024
   * - H, L
     - builder told to ignore insertion delay
     - 325.4 to 331.4
     - 234.0 to 238.6
     - 378.0 to 397.0
     - 765 to 930
   * - J
     - gates split at 24 drive their registers directly (only the root nets get a tree), SLVT ICGx4
     - 343.6
     - 289.0
     - 397.6
     - 509
   * - M
     - J, root buffer put back at the pin after the tree
     - 293.8
     - 239.6
     - 352.9
     - 540
   * - P
     - M, early leaves padded, late leaf buffers fed one level up, axi_clk delayed onto clk
     - 295.0
     - 267.9
     - 340.2
     - 528

Three causes were found in the paths. The builder balanced the clock-gate tree against the
register tree with up to five delay buffers at the root of the register tree (about 120
ps), because each split gate had two or three levels of buffers below it. With the gates
split into groups of at most 24 and only the root nets given a tree (``-clk_nets``), a gate
drives its registers directly, the builder inserted no delay buffer, and the mean fell by
about 50 ps. The builder also moves the root buffer from the pin to the middle of the sinks
and leaves the port's BUFx2 driver with 106 um of wire (86 ps, 159 ps slew)::

     1   24.8  159.4   85.8   85.8 ^ clk (in)
     2    4.5   25.0   41.4  127.2 ^ clk_root_buffer/Y (BUFx24_ASAP7_75t_SL)

Putting it back at the pin (and removing the two wire buffers that the builder's repair
then put on the ``axi_clk`` port net) gained another 50 ps. The last spread came from a
few branches one buffer shallower or deeper than the rest, which the leaf pass evens out.

Ordering each chain by leaf took the leaf changes along the chains from 10,481 to 1,644.

Result
^^^^^^

Run ``base`` built the tree of trial P with timing repair (scripts of commit 5d36a9a)::

    make groute

The tree step took 10 minutes on 8 threads. ``make check-clock`` on its database::

    Clock clk: 16021 sinks
      latency mean 296.4 ps, min 265.9 ps (u_gate_unit/g_lane[1].u_lane/blend_activation[16]$_DFF_P_/CLK), max 359.7 ps (u_gate_unit/g_store[2].g_row[7].input_entry[2]$_DFF_P_/CLK)
      latency percentiles (ps): 1% 270.6, 5% 278.6, 50% 293.4, 95% 327.8, 99% 340.7
      ok    clk mean insertion delay 296.4 ps, limit 350.0 ps
      FAIL  clk largest insertion delay 359.7 ps, limit 350.0 ps
      FAIL  clk skew 93.8 ps, limit 80.0 ps
    Clock axi_clk: 98 sinks
      ok    axi_clk skew 5.7 ps, limit 80.0 ps
      ok    axi_clk mean less clk mean -4.4 ps, limit 80.0 ps

.. list-table:: Clock tree at SS, placement parasitics
   :header-rows: 1

   * - Run
     - clk mean (ps)
     - clk largest (ps)
     - clk skew (ps)
     - axi_clk mean (ps)
     - Hold buffers (tree and global route)
     - Cells after global route
   * - ``cts1``
     - 410.5
     - 470.4
     - 118.0
     - 236.1
     - 11,850 and 1,007
     - 136,217
   * - ``base``
     - 296.4
     - 359.7
     - 93.8
     - 292.0
     - 105 and 449
     - 116,966

The mean meets the specification. The largest arrival and the skew still miss by 9.7 ps
and 13.8 ps. Repair moved and resized cells after the leaf pass, and the latest leaves
left are the input-store clock gates of gate-unit bank 2 (340 to 352 ps), whose registers
spread over up to 15 um. The earliest are gate-lane 1 clock gates at 266 ps.

A second attempt (``base2``) split the gates also by span (20 um), and ran the leaf pass
again after repair, with late clock gates fed one level up as well. It made the skew worse,
176 ps, with a largest arrival of 453 ps: feeding a clock gate from the net above its leaf
buffer gave it that net's long wire. Those changes were dropped, and the flow keeps the tree
of ``base``.

Hold at FF
^^^^^^^^^^

At FF the gated branches run faster than the free-running ones, because the free
branches carry more wire, so a hop from a gated flip-flop to a free one sees up to 86 ps
of skew that SS does not show. Such hops are the worst hold paths left after the tree
(-23.2 ps at ``u_state_store/u_state1/read_data[8]`` SI). The global route's repair
closed them to +10.0 ps.

Leaf-level tree, run leaf
-------------------------

Run ``base`` missed three of the clock limits. The sign-off run found 151.2 ps of
clock-pin slew at TT (limit 60 ps) on 126 gate-lane registers, port registers up to 71.0
ps from the mean (limit 44.4 ps), and ``make check-clock`` found a largest insertion of
359.7 ps (limit 350 ps) and 93.8 ps of skew (limit 80 ps). A split gate-lane gate drove
12 or 13 registers, but they were scattered over the SRAM band, and the ICGx4 drove up to
90 fF of wire. Free-running registers sat on the builder's leaf buffers while gated ones
sat one stage deeper, behind their gate.

The leaf level was rebuilt (``flow/scripts/pre_cts.tcl``), so that every register and SRAM
clock pin sits exactly one leaf stage below the tree:

- each clock gate is split into ICGx8DC copies, each driving at most 16 registers within
  25 um (width plus height);
- the free-running registers get BUFx12 leaf buffers grouped the same way;
- each SRAM gets a BUFx12 leaf buffer at its clock pin.

The builder then sees 1,619 leaf inputs instead of 16,020 clock pins. The trials below
built the tree on the detailed placement of run ``leaf`` and timed it at SS with placement
parasitics, without repair (a script of about three minutes on four threads). The figures
are the late arrival at the 16,021 ``clk`` register pins.

.. list-table:: Tree trials on the leaf level (clk at SS, no repair)
   :header-rows: 1

   * - Trial
     - Change
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - 1
     - leaf level, tree settings of run ``base``, leaf pass as in ``base``
     - 266.6
     - 329.0
     - 421.2
   * - 2
     - fanout limit of 8 on the tree's buffers
     - 270.9
     - 301.3
     - 341.4
   * - 3
     - fanout limit of 6
     - 274.6
     - 298.6
     - 357.8
   * - 4
     - limit of 8, buffers 40 um apart
     - 306.7
     - 329.2
     - 366.6
   * - 6
     - limit of 8, buffers 90 um apart
     - 251.3
     - 291.2
     - 327.1
   * - 7
     - as 6, leaf pass pads in passes and feeds no leaf higher up
     - 264.8
     - 291.5
     - 327.1
   * - 8
     - as 7, buffers 120 um apart
     - 258.5
     - 294.7
     - 321.4

In trial 1 the builder's H-tree stopped at 16 branches, each of whose last buffers drove
15 to 24 cluster buffers spread over a 60 by 55 um region. One such stage took 116 ps::

    clkbuf_4_13__f_clk_root/A                  183.1  (189.9, 150.8)  fanout 2
    clkbuf_leaf_80_clk_root/A                  299.1  (132.6, 181.8)  fanout 24
    u_gate_unit/g_lane[3].u_lane/g_word[5].u_row_gate/u_icg/CLK  392.6

The builder takes that fanout, and the size of its sink clusters, from the design's fanout
limit, so ``pre_cts.tcl`` sets a limit of eight for the tree alone and ``post_cts.tcl``
lifts it again. The leaf pass of run ``base`` fed late leaf buffers from the net above
them, which loaded that net and made the other leaves on it later (trials 1 to 3). It now
only pads early leaves, in passes until none is more than 20 ps early, and counts the late
ones. Longer spans between the tree's buffers cut the insertion delay (trials 4, 6 and 8).
The flow takes trial 8 with an early margin of 20 ps.

Result
^^^^^^

Run ``leaf`` built the tree with timing repair (``make cts``, 5.6 minutes on 8 threads).
``make check-clock`` on its database::

    Clock clk: 16021 sinks
      latency mean 295.3 ps, min 273.8 ps (u_gate_unit/g_lane[3].u_lane/stage_valid[15]$_SDFF_PP0_/CLK), max 321.4 ps (u_mac_array/g_row[6].g_column[1].u_cell/valid_out$_SDFF_PP0_/CLK)
      latency percentiles (ps): 1% 276.5, 5% 279.3, 50% 295.2, 95% 310.0, 99% 313.7
      ok    clk mean insertion delay 295.3 ps, limit 350.0 ps
      ok    clk largest insertion delay 321.4 ps, limit 350.0 ps
      ok    clk skew 47.6 ps, limit 80.0 ps
    Clock axi_clk: 98 sinks
      ok    axi_clk skew 4.8 ps, limit 80.0 ps
      ok    axi_clk mean less clk mean 1.4 ps, limit 80.0 ps
    check_clock: 9 checks, 0 failed

.. list-table:: Clock tree before and after, placement parasitics
   :header-rows: 1

   * - Figure
     - Run ``base``
     - Run ``leaf``
   * - clk mean insertion at SS (ps)
     - 296.4
     - 295.3
   * - clk largest insertion at SS (ps)
     - 359.7
     - 321.4
   * - clk skew at SS (ps)
     - 93.8
     - 47.6
   * - axi_clk mean less clk mean (ps)
     - -4.4
     - 1.4
   * - largest clock-pin slew at TT (ps)
     - 151.2 (sign-off, extracted)
     - 19.0
   * - SRAM clock pins at SS (ps)
     - not recorded
     - 279.0 to 321.3
   * - clock gates and leaf buffers
     - 269 gates split into about 1,030
     - 766 gate copies, 584 leaf buffers, 8 SRAM buffers, 275 pads
   * - hold buffers after the tree
     - 105
     - 1,940

The clock-pin slew at TT is from a timing of the same database with the TT libraries
(largest 19.0 ps, at ``u_row_feed/hold_word[95]``). The extracted figures of the sign-off
run, and the port-register skew, are in the run's sign-off record.

Enable nets of the gate copies, run pins
----------------------------------------

The first attempt of run ``pins`` (scripts of 262b41d) left setup at -52.7 ps after the
tree, where run ``leaf`` had ended at +0.9 ps. Its worst path ended on the enable of a gate
copy in lane 2 (``u_lane_gate/u_icg_split39/ENA``), driven by an OAI21x1 that had 51 loads::

        51   94.3  993.4  300.6  979.7 ^ u_gate_unit/g_lane[2].u_lane/_4642_/Y (OAI21x1_ASAP7_75t_SL)
                     1114.7  192.2 1172.0 ^ u_gate_unit/g_lane[2].u_lane/u_lane_gate/u_icg_split39/ENA (ICGx8DC_ASAP7_75t_SL)
                                    -64.9   slack (VIOLATED)

``pre_cts.tcl`` gives each copy of a clock gate the original's enable net. The placement's
repair saw that net with one load; after the split it reaches every copy across the SRAM
band, and the flow runs no slew repair after the tree. Timing repair alone worked on it
for 1,236 iterations and stopped at -52.7 ps (``RSZ-0062``). The attempt was stopped at
global route.

``post_cts.tcl`` now runs the resizer's slew and capacitance repair once the tree is
built, ahead of timing repair. On the first attempt's tree it brought the worst slack from
-64.9 to -30.1 ps, on ``frame_in_valid`` into the frame loader, with the port buffer now at
its pin. In the second attempt (scripts of b25b808) it buffered 13 nets with 85 buffers,
and timing repair then reached +0.4 ps of setup and 10.0 ps of hold (+0.5 ps and 9.7 ps
after legalization), with 2,022 hold buffers. The tree's balancing pass added 184 delay
buffers on early leaves and left no leaf more than 35 ps late, and ``axi_clk`` came within
0.1 ps of the ``clk`` mean after three delay buffers.

On the final database, ``make check-clock`` at SS gave a ``clk`` mean of 293.7 ps, a
largest insertion of 324.9 ps (``u_state_store/u_state1/u_ram/clk``) and 52.1 ps of skew,
and an ``axi_clk`` mean 0.9 ps above the ``clk`` mean. The sign-off run, extracted, gave a
mean of 253.8 ps, 39.5 ps of skew, 26.5 ps of clock-pin slew at TT and 21.9 ps of
port-register skew (the sign-off record).
