Release 1.2: saturation status ECO
==================================

Release 1.2 adds ``SATURATED`` (``IRQ_STATUS`` bit 10) to release 1.1 as a functional ECO on release 1.1's final database (run ``gated``, 6_final.odb SHA-1 5d055fcb27909912a6e8). The RTL, model, generator and testbench changes are the patches in ``eco/saturation``. The stage is ``make eco-saturation`` (flow/scripts/saturation_cones.py and saturation_eco.tcl), and its sign-off configuration is ``signoff/dewberry_gru_saturation.toml``.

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
