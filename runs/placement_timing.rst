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

Trial 4 (commit 10106d8, the flow of a clean checkout as CI runs it, then ``make detailed-place``) met the aim for this stage of -44 ps::

   worst slack max -41.24
   worst slack min -7.78
   tns max -3606.89

   Startpoint: u_weight_chain/word_valid$_DFF_P_
   Endpoint: u_column_feed/spare[53]$_DFFE_PP_
    67.04 ^ u_weight_chain/word_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   292.22 ^ u_weight_buffer/u_framer/_1766_/Y (AND4x1_ASAP7_75t_L)
   489.74 v u_weight_buffer/_2871_/Y (AOI21x1_ASAP7_75t_L)
   608.60 v u_column_feed/_05316_/Y (INVx4_ASAP7_75t_L)
   880.29 v u_column_feed/spare[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -41.24   slack (VIOLATED)

The worst cone now starts at the registered weight word and runs through the framer's step decision, the buffer's skip and the column feed's byte queue. It is 25 cells, and timing repair after the clock tree is expected to close it. If it does not, the framer's decision can be registered, because the buffer writes a word one cycle after it arrives and has room for a cycle more.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
   * - trial 3
     - -138.8
     - -24.05
     - -12.5
   * - trial 4
     - -41.2
     - -3.61
     - -7.8

No setup or hold repair and no clock tree were run in any trial, so the figures are before repair.
