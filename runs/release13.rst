Release 1.3: layout run and sign-off
====================================

Release 1.3 is laid out as a run of its own, ``release13``, from the RTL of release 1.1 with the patches of eco/saturation and eco/release13 (``make signoff``, flow variant ``release13``). No ECO on release 1.2's database was tried, because the mends change the weight buffer, the framer, the frame loader, the register file, the sequencer and the gate unit, which are spread over most of the block.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Outcome
   * - ``release13a``
     - 70b29ef
     - clock tree
     - stopped: the first version of the size-change block compared the size registers with the sizes in use in the cycle of the frame marker, which put four more logic levels on the path from ``word_first`` through ``apply_size`` and the rewind to the column feed's consume pointer. Repair after the tree stalled at -90 ps at SS
   * - ``release13b``
     - 6006433
     - detailed route
     - the change is registered off the marker path (``size_changed``, ``size_written``, ``derived_ready``). Clock tree +0.408 ps setup, +10.0 ps hold; global route +0.112 ps, +10.001 ps, no overflow, 876,022 um. The machine was shut down during detailed routing, and its build folder was lost
   * - ``release13c``
     - e4968be
     - ECO
     - the stages of run ``release13b`` again, with the same SHA-1 up to global route. Detailed route in about 60 minutes with 0 violations. Before the ECO, setup -21.7 ps and hold -5.2 ps. The ECO made 433 threshold-voltage swaps, 52 slew buffers and 12 hold cells, for +20.8 ps of setup and +5.1 ps of hold, and rerouted 88 nets. The machine was shut down during the ECO's incremental route, and its build folder was lost
   * - ``release13``
     - b318411 (layout), 80970ac (views), c397cf4 (sign-off)
     - sign-off
     - SIGNOFF PASS, 29 checks, with the block's own and hand-off checks passed

Runs ``release13c`` and ``release13`` have the RTL and flow of run ``release13b``. e4968be adds only the README of the row bench, and b318411 changes only the view scripts and the hand-off checks, which run after the final database. The stage databases of the three runs, SHA-1 with the first 20 hex digits:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release13b`` and ``release13c``
     - ``release13``
   * - 1_synth
     - 88534b913da84b4e0e94
     - equal
   * - 2_floorplan
     - beaf1613100e92080f37
     - equal
   * - 3_place
     - c1f59f36e1f5f50692fc
     - equal
   * - 4_cts
     - a739d232f97a20c96928
     - equal
   * - 5_1_grt
     - f6f7056589193981b753
     - 4ff70e179541bc2873cf

The global route of run ``release13`` differs from the other two in its database, though its log gives the same figures: 876,022 um of wire, 77 slew buffers, 101 cells resized, 14 buffers and 235 hold buffers inserted, +0.112 ps of setup and +10.001 ps of hold. It ran while a CI run shared the machine, and took 18 minutes against 15. Where the databases differ was not traced, so the stages after it are this run's own.

Stage times
-----------

Run ``release13``, in a clean clone of b318411 with an empty build folder under /var/cache, eight threads for the flow and twelve for detailed routing and the ECO routes, started on 2026-12-27 at 00:24.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 5
     - 119,538 cells
   * - Floorplan
     - 2
     -
   * - Placement
     - 16
     - global placement 12 minutes, beside a CI run
   * - Clock tree
     - 9
     - setup +0.4 ps, hold +10.0 ps (flow's own timing, SS and FF)
   * - Global route
     - 18
     - setup +0.1 ps, hold +10.0 ps, no overflow
   * - Detailed route
     - 87
     - 0 violations after the fourth optimization iteration (45,673 after the first pass), peak 43.7 GB
   * - ECO
     - 48
     - setup -21.7 to +20.8 ps and hold -5.2 to +5.1 ps (flow's own timing, extracted): 433 cells swapped to SLVT, 52 slew buffers on 12 nets with 743 pins over 300 ps, 12 hold cells, 88 nets routed again, 0 router markers after and before, 0 V1 conflicts
   * - Final database and GDS
     - 7
     - final report: setup +20.77 ps, hold +4.89 ps
   * - Views
     - 25
     - ``make views`` on 80970ac, four sessions of four threads
   * - Sign-off command and checks
     - 43
     - ``make signoff SIGNOFF_ARGS=--record`` on c397cf4, with the committed views: SIGNOFF PASS, block and hand-off checks passed

From an empty build folder to the GDS took 3 hours 12 minutes, and to the end of the checks 4 hours 20 minutes. ``make signoff`` rebuilt no stage of the layout and no view.

Sign-off
--------

::

    PASS  slack        33 of 33 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 622 s
    PASS  clocks       16 of 16 items passed, 1538 s
    PASS  ir           2 of 2 items passed, 2151 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dewberry_gru: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run ``release13``
     - Release 1.2, run ``release12``
   * - Setup, func, SS / TT / FF (ps)
     - +20.8 / +141.4 / +200.6
     - +21.8 / +153.7 / +215.6
   * - Hold, both modes, SS / TT / FF (ps)
     - +21.9 / +14.4 / +4.9
     - +13.7 / +9.2 / +5.1
   * - Worst slew (ns)
     - 0.284 at SS
     - below 0.32
   * - Clock-pin slew at TT (ps)
     - 42.1
     - 37.7
   * - clk port-register skew at SS (ps, limit 44.4)
     - 43.1
     - 34.2
   * - Static IR drop, VSS / VDD
     - 1.40% (9.8 mV) / 0.32%
     - 0.57% / 0.32%
   * - Power at TT on the workload (mW)
     - 64.6
     - 63.2
   * - Cells at synthesis
     - 119,538
     - 116,651
   * - Wire length (um)
     - 672,032
     - 657,986
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - run on release 1.1's RTL and the patched copy, see runs/signoff.rst
   * - Coverage, lines / branches
     - 99.92% / 97.71%
     - see runs/signoff.rst

The worst setup path runs from a gate lane's ``stage_mode`` register into the PWL unit's ``saved_sum``, and the worst hold path at FF from the requantizer's ``result`` into ``gated_requantized`` of lane 1. The clk port-register skew at SS has 1.3 ps left under its limit. The drop on VSS is 1.40% at a clock leaf buffer, against 0.57% in release 1.2, still under half the limit of 3%; where it rose was not traced.

``make power-report`` on the sign-off folder splits the power at TT on the workload by group (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 1.1, run ``gated``
   * - SRAM macros, Liberty
     - 7.23
     - 7.23
   * - Clock tree buffers and inverters
     - 8.34
     - 7.59
   * - Clock gates
     - 1.99
     - 1.99
   * - Register clock pins
     - 5.23
     - 5.21
   * - Registers, other than clock pins
     - 4.38
     - 4.38
   * - Combinational logic
     - 15.31
     - 14.64
   * - SRAM macros, flat
     - 22.00
     - 22.00
   * - Sum
     - 64.47
     - 63.03

The sum is 0.11 mW below the sign-off figure of 64.58 mW. The tree has 954 buffers and inverters against 823 in release 1.1 and takes 0.75 mW more. Why the builder made more was not traced.

Hand-off checks
---------------

``make check-handoff`` ran inside ``make signoff`` and passed: pins (79 checks), chain, ``check-model``, ``check-pair`` and ``check-crossing``.

.. list-table:: check-model (model less block)
   :header-rows: 1

   * - Corner
     - Port arcs
     - Worst port arc (ps)
     - Clock tree path values, worst (ps)
   * - SS
     - 1,588 of 1,588
     - -0.250, ``scan_out[13]`` early clock-to-output, rising
     - 32, 0.000
   * - TT
     - 1,588 of 1,588
     - +0.227, ``weight_in_data[42]`` hold, falling
     - 32, 0.000
   * - FF
     - 1,588 of 1,588
     - +0.165, ``weight_in_data[42]`` hold, falling
     - 32, 0.000

The block needs 1,190 arcs of 298 ports against ``clk`` and 398 arcs of 100 ports against ``axi_clk``, 412 ports in all with the 11 unread inputs and the 2 tied outputs. ``check-crossing`` found at SS, TT and FF a permitted offset of ``axi_clk`` against ``clk`` of 71.2, 46.8 and 24.5 ps later and 48.7, 36.0 and 28.2 ps earlier, each confirmed on the timer with a worst crossing slack of 0.0 ps at the offset and -1.0 ps at 1 ps more. ``check-pair`` gave setup +404.7 ps at SS and hold +98.3 ps at SS and +24.9 ps at FF, with 45 ps between the clock pins.

Each check was seen to fail, on the final database of this run with the SS views, in a variant of its own:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The SS model that release 1.2's scripts (e4968be) write from this database
     - ``check_models ss: FAIL``: 226 needed arcs of 57 ports missing, first ``axi_rst_n`` and ``s_axi_araddr``; the 16 clock tree path fall values of ``clk`` 444.4 ps and of ``axi_clk`` 888.9 ps above the block's. Its 1,362 arcs that exist lie within 0.250 ps, and its rise values equal the mended model's
   * - ``MOVE_ARC=s_axi_awvalid:6``
     - FAIL, worst ``s_axi_awvalid`` ``axi_clk`` setup, rising, +6.010 ps
   * - ``MOVE_ARC=clk:6``
     - FAIL, ``clk`` min rise clock tree path +6.000 ps at every clock transition
   * - ``CROSSING_SHIFT=2``
     - FAIL, worst crossing slack -2.0 ps at both moved offsets

Not checked
-----------

The deck judged its own draw of 110 of the 550 windows, and no further seed was run on release 1.3's GDS. The cause of the different global-route database was not traced. The views were built once, so their repeatability rests on the runs of earlier releases.

