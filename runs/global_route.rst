Global route
============

Run base
--------

The designed tree of run ``base`` (see the clock tree record) was routed globally with
repair in 25 minutes on 8 threads. ``make check-groute``::

    ok    overflow 0 at 19.45% usage
    FAIL  setup at slow: worst slack -19.0 ps, limit 0.0 ps
    ok    hold at fast: worst slack 10.0 ps, limit 0.0 ps
    ok    hold at slow: worst slack 20.3 ps, limit 0.0 ps

The reset inputs now take their input delay from the ideal clock edge, so the 444 ps bound
covers the wire from the pin alone, and both synchronizers meet it with over 340 ps to
spare. Five endpoints miss setup, all in the gate lanes' multipliers (``u_gate_unit/g_lane[3].u_lane/u_multiplier/saved_sum[22]`` at -19.0 ps,
the others within 5.2 ps), for a TNS of -33.5 ps. Repair added 449 hold buffers. The
block has 116,966 cells, of which 1.22% are SLVT, at 53.3% utilization of the L-shaped core
with the SRAMs. Detailed routing started from this database.

Run cts1, on the first clock tree
---------------------------------

The clock tree database of ``cts1`` (see the clock tree record) was routed globally with
repair, with signals on M2 to M7 (the platform keeps M1 for pins) and the grid alone on
M8 and M9::

    make groute FLOW_VARIANT=cts1

The run took 35 minutes on 8 threads: 11 minutes of pin access, 1.5 minutes of routing
and 18 minutes of timing repair, most of it hold. The figures below are from ``make
check-groute``, which times the stored global route in a session of its own. The SRAM
figures are estimates, because the SRAMs have a typical view only.

Congestion
^^^^^^^^^^

The router needed three extra iterations to clear its first overflow, and the final
report shows none::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 3/30
    [INFO GRT-0096] Final congestion report:
    Total          5718478       1124946           19.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 856550 um

Usage is 19.7% of the derated resources over M2 to M7. ASAP7 has no antenna rules, so
the antenna repair found nothing (``Found 0 net violations``).

Timing
^^^^^^

.. list-table:: Slack after global route with repair
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
   * - clock tree, placement parasitics
     - -63.4
     - -185.4
     - -20.7 (both corners)
     -
   * - global route, before repair
     - -72.2
     - -5,299
     - -22.2 (both corners)
     -
   * - global route, after repair
     - -64.9
     - -245.8
     - 7.0
     - 15.5

::

    ok    overflow 0 at 19.67% usage
    FAIL  setup at slow: worst slack -64.9 ps, limit 0.0 ps
    ok    hold at fast: worst slack 7.0 ps, limit 0.0 ps
    ok    hold at slow: worst slack 15.5 ps, limit 0.0 ps
    check_groute: 1 failed

Hold repair added 1,007 buffers to the 11,850 of the tree step. Two groups of setup paths
are left:

- ``rst_n`` to ``u_core_reset/stage1`` misses the constraints' 444 ps bound by 64.9 ps,
  as after the tree. ``axi_rst_n`` meets its bound by 83.7 ps.
- The weight buffer's read pointer and count (``u_weight_buffer/consume_pointer[*]``,
  ``queue_count[2]``) miss by 12 to 15 ps, the cone that the trial placement record
  already named.

After the global route the block has 136,217 cells in 17,417 um2, 55.6% of the L-shaped
core, and 0.86% of the cells are SLVT.

Check faults
^^^^^^^^^^^^

The first version of the check read ``route.guide`` with ``read_guides`` before estimating
parasitics. That replaces the guides stored in the database with guides that carry no
vias, and the router warned::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

The timing that followed (setup +18.3 ps, the reset bound met by 103 ps, hold -39.2 ps at
FF) did not match the router's own session, so the check now estimates from the stored
guides. Its figures then equal the flow's final repair line (-64.9 ps). With
``SETUP_LIMIT=-70 HOLD_LIMIT=10`` the check fails on hold at FF alone (7.0 against 10 ps),
which shows that each item can pass and fail.

Not run
^^^^^^^

Detailed routing of this database was started on 8 threads and stopped after 54 minutes,
at 80% of its first pass (26,720 markers, 38 GB), to free the memory for run ``base``, so
there is no DRC count. The insertion delay and skew misses of the tree are carried into
this database unchanged.

Run leaf
--------

Run ``leaf`` carries the port buffers, the test enable trees and the leaf-level clock tree
(runs/clock_tree.rst) into the global route (``make groute``, 10 minutes on 8 threads).
The first pass overflowed and four extra iterations cleared it. Repair then resized 64
cells, added 11 buffers for setup and 173 for hold::

    [INFO RSZ-0094] Found 173 endpoints with setup violations.
    [INFO RSZ-0046] Found 195 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 173 hold buffers.

``make check-groute``::

    ok    overflow 0 at 19.63% usage
    ok    setup at slow: worst slack 0.2 ps, limit 0.0 ps
    ok    hold at fast: worst slack 10.0 ps, limit 0.0 ps
    ok    hold at slow: worst slack 26.1 ps, limit 0.0 ps
    check_groute: 0 failed

.. list-table:: Global route, run base against run leaf (SS setup, FF hold, placement-based estimate)
   :header-rows: 1

   * - Figure
     - Run ``base``
     - Run ``leaf``
   * - Setup WNS (ps)
     - -19.0
     - +0.2
   * - Hold (ps)
     - 10.0
     - 10.0
   * - Overflow
     - 0
     - 0
   * - Hold buffers (tree and global route)
     - 105 and 449
     - 1,940 and 173
   * - Cells (``make check-utilization``)
     - 116,966
     - 124,809
   * - Utilization of the L with the SRAMs
     - 53.3%
     - 54.8%
   * - SLVT share
     - 1.28% (after the ECO)
     - 2.01%

The tree step's worst setup paths before repair were the enables of the split gate-lane
clock gates. A gate-lane gate's enable now reaches more than 100 copies through an INVx1 and an
AO21x2 that synthesis sized for one pin (353 ps of slew at SS), and repair buffered them.
The extra cells are the 766 gate copies, 584 leaf buffers, 275 pads and 131 test-enable
leaves of the new leaf level, and the hold buffers of the tree step.

Run pins
--------

The global route of run ``pins`` (scripts of b25b808) had no overflow in its first pass
and the same use of the layers as run ``leaf``, M2 the most at 36.9%::

    M2              963447        355500           36.90%             0 /  0 /  0
    M3             1252879        409934           32.72%             0 /  0 /  0
    M4              994006        178645           17.97%             0 /  0 /  0
    Total          5708096       1115296           19.54%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 854292 um

Its repair reached +0.07 ps of setup and 10.0 ps of hold at the flow's two corners, with
130 hold buffers, and the stage took 12 minutes 15 seconds on 8 threads.
