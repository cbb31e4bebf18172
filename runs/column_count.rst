Column count
============

The specification plans the engine at about 48,000 cells and lets the column count C move within 3 to 6 once the first synthesis gives the size. The first synthesis of the full RTL at C = 4 (commit 3d713e2, ``make synth``) gave::

   Chip area for top module '\dewberry_gru': 23408.015060
     of which used for sequential elements: 4752.205200 (20.30%)
   121975 2.34E+04 cells

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - whole engine, C = 4
     - 121,975 (10,180 of them buffers from mapping)
   * - flip-flops
     - 16,297
   * - MAC array, 32 cells of 720
     - 23,040
   * - gate unit, four lanes of about 2,900 and their stores
     - about 20,000
   * - SRAM input hold buffers, not yet in
     - about 4,000

Standard cells take 15,152 um2 beside the 8,427 um2 of SRAM footprints, which sized the outline (see the specification, section Floorplan).

The count is 2.5 times the plan. The MAC array scales with C, and so do the gate lanes, while the rest does not. C = 3 would bring the count to roughly 105,000, still far from 48,000, and its step at H = X = 128 takes 33,024 cycles, above the specification's figure of 25,300 cycles. The locked goal holds the step to 25,300 cycles at every C, so C = 3 cannot be signed off. C therefore stays at 4, the nearest column count to the planned size that meets the step time, with 24,576 cycles a step.

Most of the gap lies in the gate lanes, whose 33 by 18-bit requantizing multiplier, PWL multiplier and shared blend multiplier make up about 6,900 cells a lane with speed mapping, and in the 32-bit drain register of every MAC cell. Synthesis without ABC (``SYNTH_ARGS = -noabc``) also maps more cells than an area-driven mapping would. This is listed as open in the README.
