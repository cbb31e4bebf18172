Placed timing and the size-change check
=======================================

Trial 2 ended at -187.9 ps after detailed placement. Its worst cone started at the gate lanes' valid bits, ran through the OR tree of the gate unit's busy flag into the check that applies a size change at a step marker (``engine_empty``), and from there through the weight framer, the weight buffer's skip logic and the column feed back into the buffer's read pointer: 30 cells in one cycle.

Trial 3 (commit adde664) registered the gate unit's busy flag. The worst path moved to the next input of the same check, the state-out busy flag, and detailed placement gave::

   worst slack max -138.76
   worst slack min -12.47
   tns max -24051.66

   Startpoint: u_state_out/state_out_valid$_SDFFE_PP0P_
   Endpoint: u_weight_buffer/queue_count[2]$_SDFF_PP0_
     0.00    ^ u_state_out/state_out_valid$_SDFFE_PP0P_/CLK
   175.33    v u_state_out/_4417_/Y (OR5x1_ASAP7_75t_L)
   389.78    v u_weight_buffer/u_framer/_1691_/Y (AND4x1_ASAP7_75t_L)
   559.20    ^ u_weight_buffer/_2871_/Y (AOI21x1_ASAP7_75t_L)
   713.90    ^ u_column_feed/_05316_/Y (INVx4_ASAP7_75t_L)
   972.52    ^ u_weight_buffer/queue_count[2]$_SDFF_PP0_/D
   -138.76   slack (VIOLATED)

The scan enable paths of trial 2 (-87 ps into the AXI slave's scan flip-flops) closed once ``scan_en`` and ``test_mode`` took no outside delay, at +315 ps.

The fix for trial 4 registers the whole busy part of the check: the step, gate-unit and state-out flags are ORed and registered for two cycles, and only ``loader_empty``, a register of the frame loader, stays direct. A step can only start on a held frame, which ``loader_empty`` shows at once, and at a step end the flags hand over within a cycle, so two clean cycles mean that the engine is empty. All eleven bench runs pass with the change, among them the size changes of ``small`` and ``sizechange`` and the reset with a size rewrite of ``core_reset``.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS (ps)
     - TNS (ns)
   * - trial 2
     - gate lane valid bits to the buffer's read pointer
     - -187.9
     - -356.4
   * - trial 3
     - state-out valid to the buffer's queue count
     - -138.8
     - -24.05

Trial 4 had not been run to detailed placement when this was written. No setup or hold repair and no clock tree were run in any trial, so the figures are before repair.
