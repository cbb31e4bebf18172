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
