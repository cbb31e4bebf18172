Release 1.2: saturation status ECO
==================================

Release 1.2 adds ``SATURATED`` (``IRQ_STATUS`` bit 10) to release 1.1 as a functional ECO on release 1.1's final database (run ``gated``, 6_final.odb SHA-1 5d055fcb27909912a6e8). The RTL, model, generator and testbench changes are the patches in ``eco/saturation``. The stage is ``make eco-saturation`` (flow/scripts/saturation_cones.py and saturation_eco.tcl), and its sign-off configuration is ``signoff/dewberry_gru_saturation.toml``. Run ``sat1`` failed sign-off on the clock-pin slew of its new flip-flops; run ``sat2``, with each new flip-flop placed on a leaf of its own, gave SIGNOFF PASS with the goals met. The clean release run, ``release12``, rebuilt every stage database with the SHA-1 of runs ``gated`` and ``sat2`` and gave SIGNOFF PASS with the same figures (runs/signoff.rst).

The count behind the goals
--------------------------

The goals on ``cells_added`` and ``nets_rerouted`` were set and committed before the ECO's first routed run, from the count below. The cone figures come from saturation_cones.py on the two synthesis netlists. The net figures come from the stage run with ``ECO_EDIT_ONLY=1``, which stops after the edits and placement, before any wire is removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Source
   * - New flip-flops
     - 108
     - 26 in each of the four gate lanes (pass mask 8, pass parity and first-pass bit 2, step parity 1, stage bits 12, flags 2, the requantizer's range bit 1), 2 in the gate unit (commit strobe and parity), 2 in the register file (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 10)
   * - Changed registers of release 1.1
     - 2
     - ``acknowledge_data[10]`` (read data) and ``interrupt``, whose cones read a new flip-flop
   * - Cone gates copied
     - 615
     - The union of the cones of the 110 registers above, down to register outputs and ports. Buffers are not copied
   * - Register-output inverters
     - 249 reused, 16 added
     - An inverter on the QN of a release 1.1 register is taken from the database, where one exists
   * - Gates removed
     - 37
     - The old cones of the two changed registers, in the register file, which drive nothing after the edits
   * - Release 1.1 signal nets whose pins change
     - 554
     - Boundary nets that gain a load, the 108 scan-in nets that a new flip-flop cuts, the scan-enable leaf nets that it joins, the inputs of the removed gates and the old data nets of the changed registers
   * - Clock leaf nets joined
     - at most 108
     - Each new flip-flop joins the leaf net of its nearest neighbour on the same clock gate or root

The goals, with their allowances:

.. list-table::
   :header-rows: 1

   * - Goal
     - Ceiling
     - Derivation
   * - ``cells_moved``
     - 0
     - Every cell of release 1.1 is locked while the new cells are legalised
   * - ``cells_added``
     - 900
     - 739 new cells, and 160 for hold and repair buffers (about 1.5 per new flip-flop, since each joins a scan chain with a short link)
   * - ``nets_rerouted``
     - 2,300
     - 554 + 108 nets that the edits touch, 160 nets that hold buffers cut, and 1,478 (1.8 per touched net) for neighbours whose wires the router moves in its repair passes. No wire is held

Run ``sat1``
------------

Run ``sat1`` is the first routed ECO, from commit 401dc50 on run ``gated``'s final database, at twelve threads for routing. The edits, placement and hookups took two minutes, and the whole stage 50 minutes, 37 of them in detailed routing. The stage log gives::

    eco: 739 cells added, 108 of them flip-flops
    eco: 37 gates removed
    eco: new cells placed at most 4.70 um from the middle of their nets
    eco: 1331 nets touched
    [INFO DRT-0199]   Number of violations = 4013.
    [INFO DRT-0199]   Number of violations = 828.
    [INFO DRT-0199]   Number of violations = 757.
    [INFO DRT-0199]   Number of violations = 92.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The 1,331 touched nets are the 739 new nets, 554 signal nets of release 1.1 and 38 clock leaf nets. Each new flip-flop took the leaf net of the nearest release 1.1 register on the same clock gate (clone) or root, between 2 and 27 um away, and joined the scan chain ahead of its nearest register of the same root. The router started from 4,013 violations, against 46 in release 1.1's own timing ECO, because every touched net was routed from scratch among the old wires, and its five passes cleared them.

The repair stage (release 1.1's timing ECO, run again on this database) then found setup at -186.0 ps and hold at -28.8 ps::

    eco: 57 pins on 1 nets over the slew target of 300 ps
    eco: u_gate_unit/_00084_, 645.4 ps, 56 loads in 4 clusters, setup at the loads -124.9 ps before
    eco: 4 slew buffers inserted
    eco: hold round 2, setup 21.8 ps, hold 5.0 ps, 84 cells inserted

``u_gate_unit/_00084_`` is the QN of the descriptor queue's read pointer. In release 1.1 the placer had put buffers behind it, and the ECO connected the copied head multiplexers of the four lanes (pass mask, first-pass bit) to the register's own net rather than behind those buffers, so one SDFHx1 drove 56 loads. The stage's threshold-voltage swaps run before its slew repair, so 202 cells of the failing paths went to SLVT before the four slew buffers mended the cause. The 84 delay cells sit on the scan-in and data pins of new flip-flops, whose links to their neighbours are short.

The repair stage's route started from 202 router violations and ended with none, and the final stage wrote the database, its netlist and GDS. The ECO and repair stages, final database and GDS took 1 hour 55 minutes.

Sign-off of run ``sat1``
------------------------

``signoff run signoff/dewberry_gru_saturation.toml --record`` on the final database of run ``sat1``, after ``make eco-views`` had built its views and they were copied to views/saturation, took 36 minutes and gave::

    FAIL  frozen       5 of 7 items passed, 674 s
            fail clock_tree: 106 changes: u_gate_unit.g_lane[0].u_lane.pass_active[0]$_DFF_P_ (added), ...
            fail listed: 11 frozen.except names that match no change: u_gate_unit.g_lane?[0-3]?.u_lane.pass_active?[0-7]?$_DFF_P_, ...
    FAIL  clocks       14 of 16 items passed, 1377 s
            fail slew/func/TT: 82.439 ps (at most 60), u_gate_unit/g_lane[0].u_lane/pass_first$_DFF_P_/CLK; 20 of 16217 pins over
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL dewberry_gru_saturation (not signed off): 28 passed; failed: frozen, clocks; not applicable: antenna, levels, faults, record

Every other check passed, the bench (16 runs), coverage, mutants, gate-level simulation, ``equiv`` against the patched synthesis and ``rtl`` against the patched RTL among them. The frozen table's exceptions had used ``?`` and character classes for the brackets of the names, which sign-off does not match; with ``*`` patterns in their place, ``signoff run --only frozen`` passes (below). The ECO's figures against its goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run ``sat1``
   * - ``cells_added``
     - at most 900
     - 827 (108 flip-flops, 615 cone gates, 16 inverters, 4 slew buffers, 84 delay cells)
   * - ``cells_removed``
     -
     - 37
   * - ``cells_resized``
     -
     - 202 (threshold-voltage swaps of the repair stage)
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``nets_rerouted``
     - at most 2,300
     - 1,859

Timing and clock figures before and after, from the sign-off runs of ``gated``, ``sat1`` and ``sat2`` (below) and the block's and hand-off checks on their databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``gated``)
     - Release 1.2 ECO (``sat1``)
     - Release 1.2 ECO (``sat2``)
   * - Setup, func, SS / TT / FF (ps)
     - +21.5 / +154.9 / +216.2
     - +21.8 / +154.3 / +216.3
     - +21.8 / +153.7 / +215.6
   * - Setup, shift, SS / TT / FF (ps)
     - +354.2 / +383.7 / +399.1
     - +352.5 / +382.7 / +398.3
     - +353.5 / +383.3 / +398.8
   * - Hold, SS / TT / FF (ps), both modes
     - +13.7 / +9.2 / +6.1
     - +13.7 / +9.2 / +5.1
     - +13.7 / +9.2 / +5.1
   * - clk insertion, largest and mean (``check-clock``, ps)
     - 341.8, 300.1
     - 341.8, 300.2
     - 341.8, 300.1
   * - clk skew (``check-clock``; sign-off, extracted) (ps)
     - 62.7; 57.6
     - 62.7; 57.6
     - 62.7; 57.6
   * - Clock-pin slew at TT (ps)
     - 37.7
     - 82.4, 20 pins over 60
     - 37.7, none over 60
   * - Port-register skew (ps)
     - 34.5
     - 34.1
     - 34.2
   * - Pair check hold at FF / SS, setup at SS (ps)
     - +26.0 / +87.5, +413.5
     - +26.0 / +87.5, +413.6
     - +26.0 / +87.5, +413.6
   * - Liberty model, worst arc at SS / TT / FF (ps)
     - 0.254 / 0.225 / 0.146
     - 0.340 / 0.225 / 0.146
     - 0.254 / 0.257 / 0.146
   * - Power at TT on the workload (mW)
     - 63.12
     - 63.19
     - 63.18
   * - Cells at synthesis, placed
     - 116,057, 115,245
     - 116,651, 116,035
     - 116,651, 116,008

The block's own checks and the hand-off checks passed on the ECO database: ``check-scan`` (16 chains, 16,217 flip-flops), ``check-clock``, ``check-vt`` (SLVT 1.23%), ``check-utilization`` (53.4% after the ECO), ``check-pins``, ``check-model``, ``check-pair``, and ``check-chain`` and ``check-xprop`` on the patched RTL. The LEF and the pin order that ``make eco-views`` wrote equal release 1.1's byte for byte.

Run ``sat1``'s layout picture, with its 827 new cells marked, and its worst paths are in runs/ at a80ae16; the files there now hold run ``sat2``'s (below).

The clock-pin slew
~~~~~~~~~~~~~~~~~~

A timing session on the final database with the flow's extracted parasitics at TT lists the same 20 pins as sign-off, from 82.4 ps down to 60.5 ps. Fourteen hang on one leaf net of lane 0's pass clock gate, ``pass_clk_split1``: its four release 1.1 registers (two ``pass_mode`` and two ``pass_bias`` bits, 76.3 to 76.9 ps) and ten of the new pass registers (mask, parity and first-pass bit). The other six are new pass registers of lane 2 on one leaf of its gate. The ECO gave each new flip-flop the leaf net of its nearest release 1.1 register on the same gate, but it placed the new flip-flops at the middle of their data nets, up to 27 um from that register, so ten sinks and their wire went onto one clone of the gate. The miss stood in signoff/pending with its figure until run ``sat2`` (below) removed its cause.

The stage now chooses the leaf first and places the flip-flop there: each new flip-flop takes the nearest leaf net of its own gate or root that has taken fewer than three new sinks, starts at the place of that leaf's nearest register, and the new gates are placed again at the middle of their nets before legalisation. The edits of the changed stage were run alone (``make eco-saturation-edit``) and timed with placement parasitics at TT, against the edits of run ``sat1`` timed the same way:

.. list-table::
   :header-rows: 1

   * - Edits
     - Worst clock-pin slew (ps)
     - Clock pins over 50 ps
     - Most new sinks on one leaf
   * - run ``sat1``
     - 72.5 (``pass_first`` of lane 0)
     - 41
     - 10
   * - leaf chosen first
     - 36.2 (an SRAM clock gate of release 1.1)
     - 0
     - 3

Run ``sat2`` below ran the changed stage through its route, repair and sign-off.

Run ``sat2``
------------

Run ``sat2`` is the changed ECO stage of 7b8d521 on run ``gated``'s final database, followed by the repair stage, the final database and GDS, the views and the sign-off command, at the same thread counts as run ``sat1`` (twelve for routing, four for each view). The repair stage and everything after it ran from c257930, which changes no script of 7b8d521. The ECO stage took 53 minutes, the repair stage 82, the final database and GDS 5, the views 21 and each sign-off run 35.

The ECO stage
~~~~~~~~~~~~~

::

    eco: 739 cells added, 108 of them flip-flops
    eco: 37 gates removed
    eco: new cells placed at most 4.81 um from the middle of their nets
    eco: 1361 nets touched
    [INFO DRT-0199]   Number of violations = 4335.
    [INFO DRT-0199]   Number of violations = 862.
    [INFO DRT-0199]   Number of violations = 786.
    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.

The cells, the removed gates and the cones are those of run ``sat1``. Each new flip-flop now took the nearest leaf net of its own gate or root with fewer than three new sinks, so 30 more leaf nets were touched (1,361 against 1,331). The router left two Metal Spacing markers between ``scan_en_tree_leaf_net_329`` and VSS on M3, which the repair stage's route then cleared.

The repair stage
~~~~~~~~~~~~~~~~

::

    eco: round 1, setup -194.1 ps, hold -25.6 ps, 0 cells swapped
    eco: 149 cells swapped from _L to _SL
    eco: u_gate_unit/_00084_, 656.3 ps, 56 loads in 4 clusters, setup at the loads -130.3 ps before
    eco: 4 slew buffers inserted
    eco: hold round 2, setup 21.7 ps, hold 5.1 ps, 57 cells inserted
    [ERROR DRT-1231] Pin u_gate_unit/g_store\[0\].g_bank\[1\].hold_entry\[7\]$_DFF_P_/SE does not have access point
    eco: attempt 2, 1 nets without pin access in earlier attempts
    [INFO DRT-0199]   Number of violations = 290.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router markers after the ECO, 2 before

The read pointer's QN (``u_gate_unit/_00084_``) again drove 56 loads at 656 ps, as in run ``sat1``: the copied head multiplexers of the four lanes still take the register's own net, not the placer's buffers behind it, so the threshold-voltage swaps ran first (149 cells to SLVT, 202 in run ``sat1``) and the four slew buffers then mended the cause. The 57 delay cells (84 in run ``sat1``) sit on scan-in and data pins of new flip-flops. The first incremental route stopped on DRT-1231 at the scan-enable pin of a release 1.1 register; the stage's retry, which release 1.1's run ``gated`` needed too, routed that net again in a second attempt, whose route ended with no marker.

The flow's timing sessions of this stage read the extracted SPEF and warn (STA-1650) that they find no net for names such as ``sat/u_gate_unit/g_lane\[2\].u_lane/_2532_``: of the 739 new nets, 610 carry escaped brackets in their names, the SPEF writes them with an escaped dot as well, and the reader does not match them back. The repair stage therefore timed those nets without wire parasitics, in run ``sat1`` as well. The sign-off command extracts and reads its own parasitics and gives no such warning, so its figures below stand; the stage's own estimate was 21.7 ps of setup against 21.8 ps at sign-off. This is listed as a weakness of the stage: the new nets should take names without brackets.

Sign-off of run ``sat2``
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-views`` rebuilt the Liberty models at SS, TT and FF, the SDC per mode, the netlist, the SPEF, the LEF and the pin order from the final database, and they were copied to views/saturation; the LEF and the pin order equal release 1.1's byte for byte. The first ``signoff run signoff/dewberry_gru_saturation.toml --record`` gave::

    FAIL  clocks       16 of 17 items passed, 1276 s
            fail pending/slew/*/TT: nothing fails under the pending row dewberry_gru_saturation:clocks:slew/*/TT: remove the row
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL dewberry_gru_saturation (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

The clock-pin slew of run ``sat1`` was gone (37.7 ps at most, a release 1.1 register, none of 16,217 pins over 60 ps), and the sign-off command asked for the pending row to go. With the row removed, the second run on the same database and views gave::

    PASS  frozen       7 of 7 items passed, 581 s
    PASS  clocks       16 of 16 items passed, 1411 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dewberry_gru_saturation: 30 passed; not applicable: antenna, levels, faults, record

Every check passed: the bench (16 runs), coverage, mutants, gate-level simulation (24 runs), ``equiv`` against the patched synthesis, ``rtl`` against the patched RTL, ``frozen`` with no change outside the listed flip-flops and removed gates, ``rebuilt`` against the committed views, timing, clocks, power, IR drop, routing, drc and lvs among them. Its figures are in runs/signoff.csv. The stage databases of run ``sat2``, for comparison with the clean release run, first 20 hex digits of their SHA-1: ECO stage ``5_route`` 2b11726a12d3350763c6, repair stage ``5_route`` 4d1162364e65df9881c8, ``6_final`` 9f0ebff25fecdef8b6e8.

The ECO's figures against its goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run ``sat1``
     - Run ``sat2``
   * - ``cells_added``
     - at most 900
     - 827
     - 800 (108 flip-flops, 615 cone gates, 16 inverters, 4 slew buffers, 57 delay cells)
   * - ``cells_removed``
     -
     - 37
     - 37
   * - ``cells_resized``
     -
     - 202
     - 149 (threshold-voltage swaps of the repair stage)
   * - ``cells_moved``
     - at most 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 2,300
     - 1,859
     - 1,838

Setup in ``func`` at SS is +21.8 ps against release 1.1's +21.5 ps and the +16.8 ps that release 1.2 must hold; hold is met at every corner, +5.1 ps at FF against +6.1 ps in release 1.1, on a scan-in pin of a new flip-flop (``stage_parity[4]`` of lane 2). The timing and clock figures are in the table above. The block's own checks and the hand-off checks passed on run ``sat2``'s database: ``check-scan`` (16 chains, 16,217 flip-flops, the 108 new ones included, 40,263 bits shifted without error), ``check-clock`` (clk largest 341.8 ps, mean 300.1 ps, skew 62.7 ps), ``check-vt`` (SLVT 1.18% of 115,699 cells), ``check-utilization`` (53.0% at the floorplan, 53.4% after the ECO), ``check-pins``, ``check-model`` (worst arc 0.254, 0.257 and 0.146 ps at SS, TT and FF), ``check-pair`` (hold +26.0 ps at FF and +87.5 ps at SS, setup +413.6 ps at SS), and ``check-chain`` and ``check-xprop`` on the patched RTL.

.. image:: eco_saturation.png

The final layout of run ``sat2`` with the 800 cells that release 1.1's final database lacks drawn in black, each at least 2 um wide (``scripts/layout_picture.py --new-since``). Most sit in and beside the gate unit's lanes, some among the MAC array's registers whose leaf nets they share, and the rest in the register file at the bottom. The worst path of each timing report is in worst_paths_saturation.txt.

Release run
~~~~~~~~~~~

Runs ``sat1`` and ``sat2`` are not the clean ``make signoff --record`` that the release needs: release 1.1's database was reused from run ``gated`` rather than rebuilt, and the stages ran as separate make targets. The clean run ``release12`` started from an empty build folder with a clone of c257930 and finished on 8f04b9b in five parts at make-target boundaries; every stage database, release 1.1's and release 1.2's, has the SHA-1 of runs ``gated`` and ``sat2``, its views equal the committed ones byte for byte, and its sign-off record equals run ``sat2``'s (runs/signoff.rst). Its verdict counts 29 checks, not 30, because ``lock`` is not applicable in a clone without the locked limits beside it; the lock check passes on the same files in the working checkout.
