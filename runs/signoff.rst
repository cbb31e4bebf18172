Sign-off
========

Run release12, in parts
-----------------------

Run ``release12`` is release 1.2's clean ``make signoff --record``: it rebuilds release 1.1
from the frozen files, applies the ECO, signs off the ECO configuration and runs the
block's and hand-off checks on it. The whole run takes about seven and a half hours on this machine,
longer than a working session, so it runs in parts, each a make target that ends at a
stage boundary, in one build folder under /var/cache that no other run writes. Each part
starts from the databases that the part before it left; the make rules redo a stage only
when the content of its inputs changes, and each stage database's SHA-1 below shows that
the parts give what a single run gives. The thread counts are the pinned ones (eight for
the flow, twelve for detailed routing and the ECO routes).

Part 1, on 2026-12-26 from 00:34 to 01:54, was ``make groute`` in a clean clone of c257930
with an empty build folder: synthesis 6 minutes, floorplan 2, placement 18, clock tree 35
and global route 19. Its stage databases have the SHA-1 of run ``gated``'s (below), first
20 hex digits::

    1_synth          22aa3b68adebeeefbc3f
    2_floorplan      d63fc2f179ad85acd8f1
    3_place          2c70d58fced9b37c896d
    4_cts            e981dfa379eb2a5e4af1
    5_1_grt          5195eb536ff344f17848

Part 2, ``make route`` (detailed routing) in the same folder, started at 03:35. A CI
rehearsal ran beside it, and a watcher held the router (SIGSTOP, then SIGCONT) from
03:46:26 to 03:59:49, when its memory passed 5 GB, so that the two together stayed within
the machine's 47 GB; a held process computes nothing, so its result is unchanged.
The route ended at 05:22, 1 hour 47 minutes after its start with 13 of them held, and
its databases have run ``gated``'s SHA-1::

    5_2_route        ae80aedcea781fb22885
    5_route          dba0070b0d9c24d53b6e

Part 3, ``make eco-synth`` in the same folder from 04:08 to 04:13, beside part 2's route,
synthesised the patched RTL. Its netlist and database have the SHA-1 of the ones that runs
``sat1`` and ``sat2`` used::

    1_2_yosys.v      6499298b48284bfe437a
    1_synth          8b6e17468cfceae03899

Part 4, ``make eco-saturation-final`` in the same folder after the clone was brought up to
8f04b9b (the later commits change only the unit bench of ``SATURATED``, the CI target that
runs it, the documents and the committed views and records), ran on 2026-12-26 from 05:45
to 09:02, 3 hours 16 minutes. Release 1.1's ECO stage took 64 minutes (analysis 5, a first
incremental route of 20 that stopped on DRT-1231 at ``scan_en_tree_leaf_net_248``, as in run
``gated``, and a second of 43), its final database and GDS 10; release 1.2's ECO stage took
48 minutes, its repair stage 64 (analysis 4, a first route of 18 that stopped on DRT-1231 at
``scan_en_tree_leaf_net_236``, as in run ``sat2``, and a second of 46) and its final
database and GDS 10. The cone count and the change script equal run ``sat2``'s, and every
database has the SHA-1 of run ``gated`` (release 1.1) or run ``sat2`` (release 1.2)::

    ECO 5_route            18044971782073fe7c8c   (release 1.1)
    6_final                5d055fcb27909912a6e8   (release 1.1)
    saturation 5_route     2b11726a12d3350763c6   (release 1.2 ECO stage)
    repair 5_route         4d1162364e65df9881c8   (release 1.2 repair stage)
    repair 6_final         9f0ebff25fecdef8b6e8   (release 1.2)

Part 5, ``make signoff SIGNOFF_ARGS=--record`` in the same folder, started at 09:02: release
1.2's views, then its sign-off command and the block's and hand-off checks side by side.
Its views took 27 minutes and came out byte for byte equal to the committed views/saturation
(LEF, pin order, Liberty at SS, TT and FF, SDC per mode). The sign-off command (2,223 s) and
the block's and hand-off checks then ran side by side, and the part ended at 10:07, 1 hour
5 minutes after its start. The verdict::

    SIGNOFF PASS dewberry_gru_saturation: 29 passed; not applicable: lock, antenna, levels, faults, record

Run ``sat2`` passed 30 checks: the difference is ``lock``, which the command marks not
applicable when the checkout has no locked limits beside it, as the clean clone under
/var/cache had not. ``signoff run signoff/dewberry_gru_saturation.toml --only lock`` in the
working checkout on the same files (8f04b9b) passed 2 of 2 items, and release 1.1's
configuration 3 of 3. The figures that the run wrote to runs/signoff.csv are the committed ones
of run ``sat2``, line for line, and the worst path of every timing report is the same
(runs/worst_paths_saturation.txt, now written from this run). The block's own and hand-off
checks all passed with run ``sat2``'s figures: ``check-scan`` 16 chains, 16,217 flip-flops,
40,263 bits; ``check-clock`` clk mean 300.1 ps, largest 341.8 ps, skew 62.7 ps;
``check-vt`` SLVT 1.18% of 115,699 cells; ``check-utilization`` 53.0% and 53.4%;
``check-model`` worst arc 0.254, 0.257 and 0.146 ps at SS, TT and FF; ``check-pair`` setup
+413.6 ps at SS, hold +87.5 ps at SS; ``check-chain`` 198 cycles without error;
``check-xprop`` 152 cycles without an unknown control output; and ``check-pins``. The
make output ends ``hand-off checks: all passed`` and ``block checks: all passed``.

Run ``release12`` thus gave release 1.2's SIGNOFF PASS from a clean clone and an empty build
folder, with the SHA-1 of runs ``gated`` and ``sat2`` at every stage database. Its parts took
7 hours 28 minutes of wall time in sequence (part 1 1 hour 20 minutes, part 2 1 hour 47 with
13 minutes held, part 4 3 hours 16, part 5 1 hour 5; part 3 ran beside part 2).
Release 1.1's configuration was signed off in the same folder after part 5: ``make
signoff-1.1 SIGNOFF_ARGS=--record`` from 10:07 to 11:18, on release 1.1's final database
(SHA-1 5d055fcb27909912a6e8, equal to run ``gated``'s). Its views (31 minutes) are byte
for byte the committed views/, the block's own and hand-off checks passed, and the verdict::

    SIGNOFF PASS dewberry_gru: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Run ``gated`` passed 29, ``lock`` included, which is not applicable in the clone (see above).
The release 1.1 figures that it wrote to runs/signoff.csv are run ``gated``'s, line for line.

Run gated
---------

Run ``gated`` is release 1.1's full run: ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of 12fae1b (the RTL of e11eb72 and its clock tree) with an empty build folder
under /var/cache, at the pinned thread counts (eight for the flow, twelve for detailed
routing and the ECO stage's route). It ran from 05:58 to 12:36, 6 hours 35 minutes: synthesis 8 minutes,
floorplan 3, placement 23, clock tree 41, global route 21, detailed route 1 hour 49
minutes (of which 5.5 minutes held, see below), ECO 99 (analysis 7, a first incremental
route of 32 that stopped on DRT-1231 at ``scan_en_tree_leaf_net_248``, a second of 61),
final database and GDS 9, views 36, and the sign-off command and the block's and
hand-off checks 48 minutes side by side.

Its stage databases have the same SHA-1 as run ``dcsram``'s, which was built from the
same inputs in another build folder (runs/power.rst). First 20 hex digits::

    1_synth          22aa3b68adebeeefbc3f
    2_floorplan      d63fc2f179ad85acd8f1
    3_place          2c70d58fced9b37c896d
    4_cts            e981dfa379eb2a5e4af1
    5_1_grt          5195eb536ff344f17848
    5_2_route        ae80aedcea781fb22885
    5_route          dba0070b0d9c24d53b6e
    ECO 5_route      18044971782073fe7c8c
    6_final          5d055fcb27909912a6e8

The two GDS files differ only in the dates of their 196 library and structure headers
(BGNLIB, BGNSTR); every other record is equal (SHA-1 83883e7bbf68c84340c9 of the records
without those headers, for both).

Held stages
~~~~~~~~~~~

Run ``dcsram``'s ECO stage ran beside this run. Both incremental routes of that stage
peaked at about 41 GB, as does this run's detailed route, so a watcher held this run's
router (SIGSTOP, then SIGCONT) from 07:34:14 to 07:39:47, while ``dcsram``'s route
finished. A held process computes nothing, so the result is unchanged; the stage times
above include the hold.

The views that the run built were committed before its sign-off command. The committed
views were release 1.0.1's, and the sign-off command's ``rebuilt`` check holds the
committed views to the ones that the run builds. The run's top make was therefore held
(SIGSTOP) while its ``make views`` ran (11:11:39 to 11:47:59), so that it could not go on; the
views that it had just built were committed (a9489d9) and the clone fast-forwarded to
that commit, which changes views/ and documents and no input of the flow; and the make
was let go on (SIGCONT, 11:48:01) into its sign-off command and the block's checks. On
this run ``rebuilt`` therefore shows that the committed views are the run's own. That
they repeat is shown by run ``dcsram``: the same final database from another build
folder, from which ``make views`` writes the same views.

The sign-off command's first verdict, and the block's and hand-off checks::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        33 of 33 items passed, 1038 s
    PASS  gatesim      22 of 22 items passed, 1574 s
    PASS  power        4 of 4 items passed, 1814 s
    PASS  clocks       16 of 16 items passed, 2054 s
    PASS  drc          3 of 3 items passed, 2167 s
    PASS  ir           2 of 2 items passed, 2642 s
    PASS  routing      5 of 5 items passed, 2726 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dewberry_gru: 29 passed; not applicable: frozen, antenna, levels, faults, record
    hand-off checks: all passed
    block checks: all passed

``--record`` wrote the figures to runs/signoff.csv (``record`` is then not applicable).
The goals: ``power_mw`` 63.124 (at most 86.4), ``bench_step_cycles`` 24,576 (at most
25,300), ``die_area_um2`` 51,743 (at most 51,743).

.. list-table:: Worst slack of run gated, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +21.5
     - +13.7
   * - func
     - TT
     - +154.9
     - +9.2
   * - func
     - FF
     - +216.2
     - +6.1
   * - shift
     - SS
     - +354.2
     - +13.7
   * - shift
     - TT
     - +383.7
     - +9.2
   * - shift
     - FF
     - +399.1
     - +6.1

.. list-table:: Main figures, release 1.0.1 (run order) against release 1.1 (run gated)
   :header-rows: 1

   * - Figure
     - Run ``order``
     - Run ``gated``
   * - Power at TT, workload activity (mW)
     - 96.0, clock 21.0
     - 63.1, clock 9.6
   * - Setup at SS, hold at FF, func (ps)
     - +21.0, +5.0
     - +21.5, +6.1
   * - ``make check-clock``: clk mean, largest, skew (ps)
     - 294.1, 333.6, 60.3
     - 300.1, 341.8, 62.7
   * - Sign-off, extracted: mean clk arrival at SS, skew (ps)
     - 255.1, 51.5
     - 259.5, 57.6
   * - Clock-pin slew at TT (ps, limit 60)
     - 28.2
     - 37.7
   * - Port-register skew (ps, limit 44.4)
     - 31.2
     - 34.5
   * - Static IR drop
     - 1.45% (10.1 mV)
     - 0.57% (4.0 mV)
   * - ``synth_cells``, placed cells
     - 119,259, 119,005
     - 116,057, 115,245
   * - ``cell_area_um2``
     - 16,864.4
     - 16,071.0
   * - Signal wire length (um)
     - 659,435
     - 646,741
   * - SLVT share (``make check-vt``)
     - 2.25%
     - 1.06%
   * - Pair check, hold at FF (ps)
     - +10.5
     - +26.0
   * - Markers in the sampled windows, other than stock ones
     - 0
     - 0

The ECO stage swapped 488 cells to SLVT (302 in run ``order``) and put in one hold cell
(three). The clock-pin slew rose from 28.2 to 37.7 ps at TT; the leaf drivers of release 1.1 are
LVT gates and buffers sized by their load, where release 1.0.1's were all SLVT ICGx8DC and
BUFx12. It stays within the 60 ps limit. The largest ``clk`` insertion (341.8 ps) and the skew
(62.7 ps) are within their limits of 350 and 80 ps but above the 320 and 60 ps aimed at.
The worst paths are in runs/worst_paths.txt.


Run repeat
----------

Run ``repeat`` is ``make signoff`` from a clean clone of d516d3d (the flow of b4bc5eb, the
views of run ``order``) with an empty build folder under /var/cache, at the same thread
counts as run ``order``. Its first verdict is SIGNOFF PASS, and the block's own checks
and the hand-off checks pass::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_step_cycles=24576 synth_cells=1.1926e+05 die_area_um2=51743 ... power_mw=96.034 period_ns=0.8889 setup_slack_ns=0.020958 hold_slack_ns=0.004981 timed_endpoints=85522
    SIGNOFF PASS dewberry_gru: 30 passed; not applicable: frozen, antenna, levels, faults
    block checks: all passed

Every stage database has the SHA-1 of run ``order``'s, from synthesis to the final
database (first 20 hex digits)::

    1_synth         8f7f289ba28bf2c435f8
    2_floorplan     0e087121d2b19269ffe9
    3_place         a989615e59dda1db13ae
    4_cts           5cdbb9a510e428387a61
    5_1_grt         1c4190ed4c556e8a1150
    5_route         9433f1ccb5fa929dcd0f
    ECO 6_1_fill    d6059723d597a3fb20e4
    6_final         54b12f2b880b302012cd

The views that it built equal the committed ones (``rebuilt``), and its figures equal
those recorded from run ``order`` (``record``), so every figure of run ``order`` below
stands for run ``repeat`` too. The run took 6 hours 36 minutes on this machine (2.0 GHz)
with nothing else running: synthesis 7 minutes, floorplan 4, placement 17, clock tree 15,
global route 24, detailed route 2 hours 18 minutes, ECO 75, final database and GDS 7,
views 37, the sign-off command 46 and the block's checks 26.

Run order
---------

Why the runs did not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The records of runs ``slew`` and ``cuts`` said that one ``make signoff`` from a clean
checkout should repeat them exactly at the pinned thread counts. It could not. A clean
rerun of aa750b2 was stopped once its floorplan could be compared with run ``slew``'s:
the two differed in 143 pin positions on the south edge and in nothing else. The
floorplan script sorted the port handles of the AXI, interrupt, reset, scan and test
pins, and a handle's text carries its address, so those pins took another order along
the edge in each run. Every later stage then differed, and the views committed from one
run could never equal those of the next, which the sign-off command's ``rebuilt`` check
asks for.

612ac13 sorts the south-edge pins by name. It also takes the scan flops that share a
coordinate, the clock sinks of the clock-balance step and the insertion sums of the
Liberty models in name order, since ``all_registers`` returns them in no fixed order.
Two clean clones of 612ac13, run side by side and stopped after the clock tree, gave
databases with the same SHA-1 at every stage, from synthesis to the clock tree.

The run
~~~~~~~

Run ``order`` is ``make signoff`` from a clean clone of b4bc5eb (612ac13 and a line of
the specification) with an empty build folder under /var/cache, eight threads for the
flow and twelve for detailed routing. It ran from 05:47 to 10:38, to the end of the
views: synthesis 9 minutes, floorplan 3, placement 18 (beside a CI rehearsal), clock
tree 15, global route 27, detailed route 1 hour 50 minutes, ECO 70, final database and
GDS 6, views 32. This machine ran at 2.0 GHz and took about twice as long per stage as
the machine of run ``slew`` (2 hours 42 minutes in all).

Its stage checksums equal those of the two clones of 612ac13 through the clock tree
(the ORFS log table, first 20 hex digits)::

    1_synth         8f7f289ba28bf2c435f8
    2_1_floorplan   333362d81a0b023abe75
    3_3_place_gp    42a3bf43a02a71f89f53
    3_5_place_dp    a989615e59dda1db13ae
    4_1_cts         5cdbb9a510e428387a61
    5_1_grt         1c4190ed4c556e8a1150
    5_2_route       e06c0f96116714c007d2
    5_3_fillcell    9433f1ccb5fa929dcd0f

Global route had no overflow and 861,558 um of wire, as in an earlier clean run of
612ac13 that stopped during detailed routing. Detailed routing ended with no marker.
The ECO stage swapped 302 cells to SLVT, buffered three nets over its slew target of
300 ps (the worst 321.4 ps, 13 buffers) and put in three hold cells at weight-buffer SRAM
data inputs, and found and removed two V1 corner conflicts at clock-gate pins::

    eco: V1 of clknet_leaf_138_clk_root 18.4 nm from the cut of u_weight_buffer/g_queue\[0\].u_entry_gate/u_icg
    eco: V1 of clknet_leaf_33_clk_root 20.6 nm from the cut of u_gate_unit/g_queue\[1\].u_entry_gate/u_icg_split1
    eco: 24 nets routed again
    eco: 0 V1 conflicts at cell pins after the ECO, 2 before
    eco: 0 router markers after the ECO, 0 before
    eco: 0 pins over the slew target of 300 ps after the ECO, worst 0.0 ps

The flow's own timing of the final database gave setup +20.96 ps and hold +5.27 ps.

``make signoff`` went on to the sign-off command, whose ``rebuilt`` check failed at once,
as it had to, on the views of run ``cuts`` still committed. The run was stopped there,
two minutes into the sign-off command, to save the 45 minutes that its first verdict
would have taken. The views were committed (e68771e), the clone was brought up to that
commit, which changes no input of the flow, and the sign-off command and the block's
checks ran on the same database, side by side::

    signoff run signoff/dewberry_gru.toml --record
    SIGNOFF PASS dewberry_gru: 29 passed; not applicable: frozen, antenna, levels, faults, record
    block checks: all passed

The two took 49 minutes side by side, under a CI rehearsal. ``rebuilt`` passed on all
seven committed views. The block's checks gave: ``check-clock`` (clk mean 294.1 ps,
largest 333.6 ps at a weight SRAM's clock pin, skew 60.3 ps; axi_clk 2.7 ps above clk),
``check-vt`` (2.25% SLVT), ``check-utilization`` (53.7% at the floorplan, 54.9% final),
``check-pins`` (79 checks), ``check-chain``, ``check-xprop``, ``check-scan`` (39,313
bits, no error), ``check-model`` (worst arc 0.250 ps) and ``check-pair`` (setup +398.9 ps
at SS, hold +10.5 ps at FF).

The largest insertion, 333.6 ps, is within the limit of 350 ps but above the 320 ps that
the closure issue aimed at for margin, and the pair check's hold at FF fell from +31.3 ps
in run ``cuts`` to +10.5 ps, so the hold margin between neighbours is now used up at
about 55 ps between the clock pins rather than 76 ps. Both are met; neither was worked on.

This PASS was on the database of one clean run, but with the views committed after it, so
it was not the first verdict of one ``make signoff`` from a clean checkout. Run ``repeat``
(above) is that run.

.. list-table:: Worst slack of run order, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +21.0
     - +24.8
   * - func
     - TT
     - +197.6
     - +14.8
   * - func
     - FF
     - +263.1
     - +5.0
   * - shift
     - SS
     - +334.4
     - +24.8
   * - shift
     - TT
     - +370.7
     - +14.8
   * - shift
     - FF
     - +389.7
     - +5.0

.. list-table:: Main figures, run cuts against run order
   :header-rows: 1

   * - Figure
     - Run ``cuts``
     - Run ``order``
   * - Mean clk arrival at SS, skew (ps)
     - 253.7, 43.9
     - 255.1, 51.5
   * - Clock-pin slew at TT (ps, limit 60)
     - 25.3
     - 28.2
   * - Port-register skew (ps, limit 44.4)
     - 24.1
     - 31.2
   * - ``cell_area_um2``
     - 16,779.9
     - 16,864.4
   * - Placed cells
     - 117,991
     - 119,005
   * - Signal wire length (um)
     - 648,384
     - 659,435
   * - Power at TT, workload activity (mW)
     - 95.3, clock 20.4
     - 96.0, clock 21.0
   * - Static IR drop
     - 0.66% (4.6 mV)
     - 1.45% (10.1 mV)
   * - Markers in the sampled windows, other than stock ones
     - 0
     - 0
   * - Setup at SS, func (ps)
     - +20.0
     - +21.0
   * - Hold at FF (ps)
     - +5.3
     - +5.0




Run cuts
--------

Run ``cuts`` is ``make signoff`` on 0aacd4f in the build folder of run ``slew``. The
stage checksums showed that only the ECO stage's inputs had changed, so it ran the ECO
stage and everything after it, from 02:03 to 03:25 (1 hour 22 minutes): ECO 34 minutes,
final database and GDS 4, views 14, sign-off 22 and the block's checks 8. The ECO
session made the same swaps, slew buffers and hold cells as in run ``slew``, and the
apply session found and removed the two V1 conflicts::

    eco: 2 V1 corner conflicts at cell pins, on 34234 nets checked
    eco: V1 of clknet_leaf_206_clk_root 18.4 nm from the cut of u_column_feed/g_desc\[1\].u_fields_gate/u_icg_split5
    eco: V1 of clknet_leaf_75_clk_root 20.6 nm from the cut of u_gate_unit/g_store\[2\].g_row\[0\].u_update_gate/u_icg
    eco: 39 nets routed again
    eco: 0 V1 corner conflicts at cell pins, on 34239 nets checked
    eco: 0 V1 conflicts at cell pins after the ECO, 2 before
    eco: 0 router markers after the ECO, 0 before

Setup and hold stayed at +20.0 ps and +5.3 ps in the flow's own timing. The first verdict::

    SIGNOFF FAIL dewberry_gru (not signed off): 28 passed; failed: drc, rebuilt; not applicable: frozen, antenna, levels, faults

``drc`` failed only because nothing was left under the V1.S.2 row, and ``rebuilt``
because the ``func`` SDC view names another register at the mean ``clk`` arrival, as two
clock leaf nets had been routed again. The Liberty models moved by less than 0.01 ps.

With the views of run ``cuts`` committed and the pending list empty (b7d12d2), the
sign-off command on the same database took 23 minutes and gave::

    signoff run signoff/dewberry_gru.toml --record
    SIGNOFF PASS dewberry_gru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The block's checks and the hand-off checks of ``make signoff`` all passed on this
database: ``check-clock`` (clk mean 294.2 ps, largest 322.0 ps, skew 49.1 ps; axi_clk
1.7 ps above clk), ``check-vt`` (2.36% SLVT), ``check-utilization`` (53.7% at the
floorplan, 54.7% final), ``check-pins``, ``check-chain``, ``check-xprop``,
``check-scan`` (39,313 bits, no error), ``check-model`` (worst arc 0.247 ps) and
``check-pair`` (setup +414.6 ps at SS, hold +31.3 ps at FF).

The ECO's search is seen to find conflicts on a bad input: on the routed database of run
``slew`` it found exactly the two pairs that the deck had marked. A run of the deck's own
V1 rules over the whole GDS of run ``slew`` (klayout, four threads, 10.7 GB) had not
finished after 56 minutes and was stopped to free memory for the ECO's route, so the
deck's other rules have been judged only in the 110 sampled windows.

What is not yet done is one ``make signoff`` from a clean checkout of b7d12d2. It should
repeat run ``slew`` and the ECO of run ``cuts`` exactly at the pinned thread counts, and so
give SIGNOFF PASS at its first verdict, but it has not been run.

.. list-table:: Worst slack of run cuts, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +20.0
     - +16.4
   * - func
     - TT
     - +176.2
     - +11.5
   * - func
     - FF
     - +236.4
     - +5.3
   * - shift
     - SS
     - +361.4
     - +16.4
   * - shift
     - TT
     - +389.1
     - +11.5
   * - shift
     - FF
     - +403.1
     - +5.3

.. list-table:: Main figures, run pins against run cuts
   :header-rows: 1

   * - Figure
     - Run ``pins``
     - Run ``cuts``
   * - Mean clk arrival at SS, skew (ps)
     - 253.8, 39.5
     - 253.7, 43.9
   * - Clock-pin slew at TT (ps, limit 60)
     - 26.5
     - 25.3
   * - Port-register skew (ps, limit 44.4)
     - 21.9
     - 24.1
   * - ``cell_area_um2``
     - 16,795.4
     - 16,779.9
   * - Placed cells
     - 117,977
     - 117,991
   * - Signal wire length (um)
     - 653,382
     - 648,384
   * - Power at TT, workload activity (mW)
     - 95.8, clock 20.8
     - 95.3, clock 20.4
   * - Static IR drop
     - 0.84% (5.9 mV)
     - 0.66% (4.6 mV)
   * - Pins over the slew limit (SS, TT, FF)
     - 36, 14, 39
     - 0, 0, 0
   * - V1.S.2 markers in the sampled windows
     - 1
     - 0 (2 in run ``slew``)
   * - Setup at SS, func (ps)
     - +20.9
     - +20.0
   * - Hold at FF (ps)
     - +4.9
     - +5.3


Run slew
--------

Run ``slew`` is ``make signoff`` from a clean checkout of 37cfc9e with an empty build
folder under /var/cache, eight threads for the flow and twelve for detailed routing. It
ran from 22:47 to 01:29 (2 hours 42 minutes) and carried two fixes for the slew miss of
run ``pins``:

- every ``repair_design`` of the flow (placement, after the tree, global route) now
  works to a slew margin of 20%, since run ``pins`` met 0.32 ns on estimated wires and
  missed it by up to 7.7% once extracted;
- the ECO stage buffers each net whose extracted slew is over 300 ps, cutting its loads
  into clusters of at most 16 along the longer side of their box, with a BUFx4f at the
  middle of each, and reports the pins left over after its route.

The margin made the flow's repair find more to do, and the ECO stage found one net left::

    3_4_place_resized   [INFO RSZ-0034] Found 78 slew violations.   Inserted 161 buffers in 77 nets.
    4_1_cts             [INFO RSZ-0034] Found 19 slew violations.   Inserted 119 buffers in 17 nets.
    5_1_grt             [INFO RSZ-0034] Found 7 slew violations.    Inserted 10 buffers in 7 nets.
    5_4_eco             eco: u_column_feed/net13276, 311.1 ps, 84 loads in 6 clusters, setup at the loads 278.4 ps before
    5_5_eco_apply_1     eco: 0 pins over the slew target of 300 ps after the ECO, worst 0.0 ps

The ECO stage also swapped 537 cells to SLVT and put in 15 hold cells, all routed in the
first attempt with no router marker. Global route had no overflow, with setup +0.1 ps and
hold +10.0 ps on its estimates, as in run ``pins``.

Before the ECO stage ran on the block, it was tried on a routed copy of the flow's own
``gcd`` with a target of 45 ps (67 pins on 2 nets over it, 3 buffers, none over it after
the route), and its report parser was seen to stop on an unread line::

    [ERROR FLW-0060] eco: unread line in the slew report: u2/A 300.000 320.500 -20.500 (VIOLATED) extra

The first verdict, in ``make signoff``::

    SIGNOFF FAIL dewberry_gru (not signed off): 27 passed; failed: electrical, rebuilt; open: drc; not applicable: frozen, antenna, levels, faults

``electrical`` failed only because nothing was left under the slew row, and ``rebuilt``
because the committed views were those of run ``pins``. The block's checks and the
hand-off checks all passed, ``check-pins`` included. With the views committed and the
slew row removed (9ff5d15), the sign-off command on the same database gave::

    signoff run signoff/dewberry_gru.toml --record
    SIGNOFF OPEN dewberry_gru (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, levels, faults, record

The one miss left is two V1.S.2 markers of the deck, where run ``pins`` had one::

    fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (146.12, 85.49) in dewberry_gru, (55.79, 177.49) in dewberry_gru

Both lie at the CLK pin of an ICGx8DC clock-gate copy. The cell draws its own V1 in that
pin, and the router dropped a VIA12 onto the pin's M1 4 nm to the side and 18 nm above
it. The technology LEF gives V1 one spacing of 18 nm, so the router sees no fault, while
the deck wants 23 nm between corners at M2 line ends. A scan of every routed V1 on the
34,239 nets that reach a cell with V1 in its pins found exactly these two pairs in the
whole block (18.4 and 20.6 nm)::

    clknet_leaf_206_clk_root  u_column_feed/g_desc[1].u_fields_gate/u_icg_split5   18.4 nm
    clknet_leaf_75_clk_root   u_gate_unit/g_store[2].g_row[0].u_update_gate/u_icg   20.6 nm

The ECO stage therefore looks for such pairs on the routed database, puts a V1 blockage
5 nm around the cell's cut, removes the wires of the conflicting net, routes it again with
the hold cells, and takes the blockages out before it writes the database (0aacd4f). The
router keeps its 18 nm from the blockage, which is 23 nm from the cut.

Run pins
--------

Run ``pins`` is the first ``make signoff`` from a clean checkout (b25b808) with an empty
build folder linked under /var/cache, eight threads for the flow and twelve for detailed
routing. It ran from 17:46 to 20:52: synthesis, floorplan, placement, tree, global and
detailed route, ECO, final database and GDS, the views, the sign-off command and the
block's checks. Its sign-off ended in SIGNOFF FAIL with 25 checks passed::

    SIGNOFF FAIL dewberry_gru (not signed off): 25 passed; failed: routing, drc, slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults

``routing`` and ``slack`` failed only because nothing failed any more under their pending
rows (the two M4 markers and the hold miss of run ``leaf``), and ``rebuilt`` because the
committed views were still those of run ``leaf``. The block's checks failed only in
``check-pins``, whose chain tracer stopped at the ECO's delay cells (the block checks
record); the scan shift simulation of the same netlist passed.

The views were committed, the two rows dropped and the two new misses listed
(d002d0b), and the sign-off command ran again on the same database::

    signoff run signoff/dewberry_gru.toml --record
    SIGNOFF OPEN dewberry_gru (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, levels, faults, record

It took 28 minutes beside a CI rehearsal. Two misses are open:

- ``electrical``: slew over 0.32 ns on three nets::

      fail slew/func/SS: 36 pins over; worst u_gate_unit/g_lane[3].u_lane/_4358_/A1 0.3381 ns (at most 0.32), ...
      fail slew/func/TT: 14 pins over; worst u_column_feed/_05791_/A 0.3285 ns (at most 0.32), ...
      fail slew/func/FF: 39 pins over; worst u_column_feed/_05791_/A 0.3446 ns (at most 0.32), ...

  The drivers are an INVx1 with 17 loads in gate lane 3 (``_4249_``), the AND2x2 with 23
  loads that drives the gate-copy enables of ``g_queue[0]`` (``_09969_``), and the BUFx10
  ``u_column_feed/place9954`` with 77 loads. The flow's own timing of the final database
  gives the same slews (0.3446 ns at FF on ``_05791_/A``), so the miss is in the flow's
  repair, which works on estimated wires with no slew margin, and in the ECO stage, which
  does not look at slew. An experiment on the final database swapped the three drivers to
  SLVT: the worst pin moved only from 0.3446 to 0.3422 ns, since the wire dominates. The
  fix needs the nets buffered, either by the flow's repair with a slew margin or by an
  ECO that inserts buffers and routes them, and has not yet been made.

- ``drc``: one marker of a rule that stock blocks never break, in the 110 of 550 windows
  that the deck samples::

      fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (146.23, 80.83) in dewberry_gru; stock blocks have none

  The router's checker found no marker, and no ECO cell lies within 50 um. It has not yet
  been diagnosed.

.. list-table:: Worst slack, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +20.9
     - +18.6
   * - func
     - TT
     - +160.0
     - +10.3
   * - func
     - FF
     - +210.2
     - +4.9
   * - shift
     - SS
     - +341.6
     - +18.6
   * - shift
     - TT
     - +375.2
     - +10.3
   * - shift
     - FF
     - +392.3
     - +4.9

The worst path of each mode and corner is in runs/worst_paths.txt: setup at SS in
``func`` from a MAC cell's weight register to the next row's product register, hold at
FF into the weight buffer's SRAM from the weight chain.

.. list-table:: Main figures, run leaf against run pins
   :header-rows: 1

   * - Figure
     - Run ``leaf``
     - Run ``pins``
   * - Mean clk arrival at SS, skew (ps)
     - 253.0, 43.7
     - 253.8, 39.5
   * - Clock-pin slew at TT (ps, limit 60)
     - 25.4
     - 26.5
   * - Port-register skew (ps, limit 44.4)
     - 22.3
     - 21.9
   * - ``cell_area_um2``
     - 16,818.1
     - 16,795.4
   * - Placed cells
     - 118,337
     - 117,977
   * - Signal wire length (um)
     - 656,241
     - 653,382
   * - Power at TT, workload activity (mW)
     - 96.0, clock 21.2
     - 95.8, clock 20.8
   * - Static IR drop
     - 0.96% (6.7 mV)
     - 0.84% (5.9 mV)
   * - Setup at SS, func (ps)
     - +5.3
     - +20.9
   * - Hold at FF (ps)
     - -0.024
     - +4.9

Run leaf
--------

The second full sign-off ran on the final database and GDS of run ``leaf`` (RTL of
10106d8, flow scripts of ab87e7b) in both modes at SS, TT and FF::

    signoff run signoff/dewberry_gru.toml --record

It took 28 minutes and ended in SIGNOFF FAIL, with 24 checks passed. The clock, slew and
port-buffer misses of run ``base`` are gone, and sign-off asked for their pending rows to
be removed, which failed ``clocks`` and ``electrical`` in this run. ``rebuilt`` failed
because the configuration in the work tree already named hand-off views that were not yet
built. Two misses are left open:

- ``routing``: two M4 spacing markers at the joints of the stacked SRAM pairs (the
  detailed route record), the only markers of the router's checker::

      fail rules/Metal_Spacing/M4: 2 ... inst:u_frame_store/u_frame1/u_ram and u_frame_store/u_frame0/macro_data[0] at 31.828 169.464 um, inst:u_weight_buffer/u_weight1/u_ram and u_weight_buffer/u_weight0/macro_data[0] at 209.100 169.464 um

- ``slack``: hold at FF misses by 0.024 ps on one port path in both modes::

      fail hold/func/FF: -2.4e-05 ns (at least 0), stall_in to u_weight_chain/stall_east$_DFF_P_/D; 1 of 51189 endpoints miss

  The ECO stage held hold to 0 ps on its own timing, where this path read at least 2.3 ps
  more. The stage now keeps 5 ps of hold and 20 ps of setup.

The deck found no judged marker in the 110 of 550 windows that it samples, and the trace
against the database passed. The block's own checks (``make block-checks`` on the final
database) all passed, ``check-clock`` among them.

.. list-table:: Worst slack, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +5.3
     - +18.1
   * - func
     - TT
     - +164.9
     - +9.8
   * - func
     - FF
     - +230.5
     - -0.024
   * - shift
     - SS
     - +350.8
     - +18.1
   * - shift
     - TT
     - +382.2
     - +9.8
   * - shift
     - FF
     - +398.0
     - -0.024

.. list-table:: Main figures, run base against run leaf
   :header-rows: 1

   * - Figure
     - Run ``base``
     - Run ``leaf``
   * - Mean clk arrival at SS, skew (ps)
     - 263.1, 101.0
     - 253.0, 43.7
   * - Clock-pin slew at TT (ps, limit 60)
     - 151.2
     - 25.4
   * - Port-register skew (ps, limit 44.4)
     - 71.0
     - 22.3
   * - ``cell_area_um2``
     - 16,162.2
     - 16,818.1
   * - Placed cells
     - 117,275
     - 118,337
   * - Signal wire length (um)
     - 651,524
     - 656,241
   * - Power at TT, workload activity (mW)
     - 85.5, clock 10.7
     - 96.0, clock 21.2
   * - Static IR drop
     - 0.94% (6.6 mV)
     - 0.96% (6.7 mV)
   * - Setup at SS, func (ps)
     - +16.8
     - +5.3

The clock power doubled, since the ICGx8DC copies and the BUFx12 leaf buffers that
hold the clock-pin slew down switch more capacitance than the ICGx4 gates that drove
their registers directly. Setup at SS fell to +5.3 ps because the ECO stage stopped at its
margin of 5 ps. Its new margin of 20 ps has not yet run.

Run base
--------

The first full sign-off ran on the final database and GDS of run ``base`` (RTL of
10106d8, flow scripts of 20ec08c, constraints of 5d36a9a) in both modes at SS, TT and FF::

    signoff run signoff/dewberry_gru.toml -j 10 --record

It took 85 minutes on 10 threads and ended in SIGNOFF FAIL, with 20 checks passed and eight failed (gatesim, structure, routing, drc, lvs, slack, clocks, electrical). Its figures are in runs/signoff.csv. The
checks that passed include lock, size, design, bench, coverage, mutants, crossings,
equivalence, rtl, placement, macros, grid, power, the static drop, parasitics, corners,
sdc, constrained and exceptions.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - ``die_area_um2`` (the bounding box; the L is 47,431 um2)
     - 51,742.7
   * - ``cell_area_um2``, ``macro_area_um2``
     - 16,162.2 and 8,426.9
   * - Placed cells
     - 117,275
   * - Signal wire length
     - 651,524 um, none above M7
   * - Power at TT, workload activity
     - 85.5 mW, of which the SRAMs 47.4 mW and the clock 10.7 mW
   * - Static IR drop
     - 0.94% (6.6 mV), limit 3%
   * - Mean clk arrival at SS, skew
     - 263.1 ps, 101.0 ps
   * - Clock-pin slew at TT
     - 151.2 ps

Timing
~~~~~~

.. list-table:: Worst slack, extracted parasitics
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +16.8
     - -7.5
   * - func
     - TT
     - +162.7
     - -4.3
   * - func
     - FF
     - +238.0
     - -5.5
   * - shift
     - SS
     - +344.6
     - -7.5
   * - shift
     - TT
     - +375.3
     - -4.3
   * - shift
     - FF
     - +391.9
     - -5.5

Setup is met everywhere. The one hold miss in each mode and corner is the same path,
``scan_in[0]`` straight into the scan input of ``u_frame_loader/cells[17]``, because the
scan inputs have no port buffer (see Electrical). The AXI and ``irq`` outputs (review case
R7) have at least +619 ps of setup slack (``s_axi_wready`` at SS, ``irq`` +716 ps) and +43
ps of hold slack (``s_axi_rdata[7]`` at FF).

Misses
~~~~~~

.. list-table:: Failed checks of the full run
   :header-rows: 1

   * - Check
     - Items failed
     - Finding
     - State
   * - structure
     - 2
     - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, and address bits 1 and 0 and write data bits 31 to 25 are unread, as the interface specifies
     - listed under ``[[allow]]`` with their reasons; ``--only structure`` then passes 7 of 7
   * - gatesim
     - 22
     - every run failed at cycle 1 on a state word taken while the core reset was low, where gate-level flip-flops start at random values or ones
     - the testbench takes no word in the core reset (8c2bcd0); ``--only gatesim`` on the same netlists then passes 22 of 22
   * - lvs
     - 1
     - 16 wires or vias of the database missing from the GDS on M2
     - see Layout
   * - drc
     - 7
     - V1.M2.EN.2 30,701, M3.S.6 2,554, M2.S.6 580, V1.S.3 12, M4.S.2 2, M2.S.2 1 (in 110 of 550 windows), and the same 16 missing wires
     - see Layout
   * - electrical
     - 5
     - three clock-gate test enables in ``u_mac_array/g_row[5].g_column[0]`` at 0.3237 ns of slew (limit 0.32 ns), and 17 ports without a port buffer (``scan_in[*]`` among them)
     - pending
   * - slack
     - 6
     - the hold path above
     - pending
   * - routing
     - 16
     - 43,066 markers of the router's own checker, most of them corner spacing on M2 to M4
     - see Layout
   * - clocks
     - 5
     - clk port registers up to 71.0 ps from the mean at SS (limit 44.4 ps, 147 of 16,013 over), and clock-pin slew of 151.2 ps at TT (limit 60 ps, 126 pins)
     - pending

The clock slew and port skew come from the tree design: a split clock gate drives up to 24
registers with no buffer below it, which keeps every branch at one depth but leaves the
gate-lane registers with a slow edge. Both point to fewer registers for each gate, or a
leaf buffer below the larger gates.

Layout
~~~~~~

The ECO stage extracted the routed database and then wrote it. Extraction drops the
router's small patch shapes from the database in memory, so the final database and GDS
lost them, and the deck and the router's checker found the V1 enclosure and corner spacing markers. The ECO stage
now writes the cells to swap in a file, and a second session (``eco_apply.tcl``) applies
them to the routed database as read. The GDS of that run grew from 186 to 203 MB. The
deck, the layout-versus-database check and the timing were run again on it with ``--only``;
their results follow in the next section.

Rerun of the layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff run signoff/dewberry_gru.toml --only structure,drc,lvs,slack -j 6 --out build/signoff/layout_fix

On the final database of the corrected ECO stage:

- structure passes 7 of 7 items, with the listed ports.
- lvs passes its trace of the GDS against the database (``gds/wires``). Its only failed
  item was the pending row for the missing wires, which nothing failed under, so the row
  was removed.
- slack is unchanged: setup +16.8 ps, hold -7.5 ps at SS on the same scan input.
- drc passes: the deck, on 110 of the die's 550 windows as sign-off samples them, finds no
  judged marker (1,855 s). Its pending row was removed.
- The router's checker (routing) was not run again, so its row stays pending with the first
  run's 43,066 markers.

Not run
~~~~~~~

No hold buffer was added after routing, and no full sign-off has run on the final database
of the corrected ECO stage. The LEF, the Liberty models, the model error and the pair check
are not yet written.
