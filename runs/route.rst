Detailed route, ECO and final database
======================================

Runs slew and cuts
------------------

Detailed routing of run ``slew`` took 54.6 minutes at 12 threads and ended with no marker
after its passes (45,132 at the first, 0 at the last), as in run ``pins``. Its ECO stage
swapped 537 cells to SLVT, buffered one net whose extracted slew was 311 ps (six BUFx4f
on its 84 loads) and put 15 hold cells in, all routed in the first attempt with no new
marker. Setup came to +20.0 ps and hold to +5.3 ps in the stage's own timing, and no pin
was left over the slew target of 300 ps.

Run ``cuts`` ran the ECO stage again with the search for V1 conflicts at cell pins. It
found the two pairs that the deck had marked in run ``slew``, routed their two clock leaf
nets again with the 37 nets of the ECO cells, and left no conflict and no router marker.
The records of both runs, with the report lines, are in the sign-off record.

Run pins
--------

Run ``pins`` (RTL of 10106d8, scripts of b25b808) is the first run of ``make signoff``
from a clean checkout with an empty build folder, started at 17:46. Its SRAM columns have
one row pitch (2.16 um) between the stacked SRAMs, and its port buffers stand at their
pins.

The detailed route took 55 minutes 26 seconds on 12 threads and 43.7 GB. Its first pass
left 45,857 markers, and the fifth pass none. The two M4 spacing markers of runs ``base``
and ``leaf`` at the joints of the stacked SRAMs are gone::

    [INFO DRT-0199]   Number of violations = 45857.
    [INFO DRT-0199]   Number of violations = 8340.
    [INFO DRT-0199]   Number of violations = 6593.
    [INFO DRT-0199]   Number of violations = 315.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The signal wires are 653,369 um long, with 1,252,567 vias.

The ECO stage's timing session, with the margins of 20 ps of setup and 5 ps of hold,
swapped 521 cells to SLVT in one round and put 25 delay cells (20 HB1xp67, 4 HB2xp67, one
HB3xp67) in front of the loads under 5 ps of hold, each checked against its setup::

    eco: round 1, setup -14.3 ps, hold 0.5 ps, 0 cells swapped
    eco: round 2, setup 20.9 ps, hold 0.5 ps, 521 cells swapped
    eco: hold round 2, setup 20.9 ps, hold 5.2 ps, 25 cells inserted

The first apply session stopped after 12 minutes on a pin without an access point, on a
net that no delay cell touched, as the sign-off notes describe::

    [ERROR DRT-1231] Pin u_mac_array/g_row\[3\].g_column\[3\].u_cell/accumulator\[4\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0058] eco: DRT-1231 on scan_en_tree_leaf_net_351, listed for attempt 2

The second attempt removed that net's wires as well and routed 51 nets again. Its router
left 200 markers after the first pass and none after the fourth, within the limit of
five passes, and the stage found no marker beyond those of the routed database (none)::

    eco: 0 router markers after the ECO, 0 before

The stage took 45 minutes in all, 30 of them in the second attempt, and the final
report, which now reads the block's constraints and the SPEF for each corner, gave the
same slacks as the apply session: +20.89 ps of setup and +4.91 ps of hold over both
corners.


Run base
--------

Run ``base`` was routed from its global route (see the global route record) with the
flow's detailed router on 12 threads, then filled, passed through the ECO stage and written
out as the final database and GDS::

    make route      # here started by hand on the stored global route, NUM_CORES=12
    make final      # ECO stage (variant base_eco), final report, GDS

Detailed route
--------------

The router took 1 hour 55 minutes and 43.7 GB. Its first pass left 45,612 markers, mostly
end-of-line keep-out on M2 at the cell pins, and the third pass brought them to a handful.
Two metal spacing markers on M4 stayed through the last of the 64 passes::

    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M4
    Metal Spacing        2

The signal wires are 651,523 um long, with 1,243,706 vias, and nothing is routed above M7.
Fill placed 162,970 filler and decap cells. ASAP7 has no antenna rules, so antenna repair
found nothing.

ECO stage
---------

The ECO stage (``flow/scripts/eco.tcl``) extracts the routed database, times both corners
and swaps the combinational cells of each failing setup path from LVT to SLVT. The two
flavours share their layout but for the implant, so no wire moves and no routing is
needed. The first version used the resizer's own repair with incremental global routing,
as the flow does before routing. Tried on the kit's small example design, it stopped in
every form: with ``RSZ-0074`` (no global route to a pin) under ``global_route
-start_incremental``, and with a fault in the global router's callback
(``grt::GlobalRouter::addDirtyNet``) without it, on a pin swap, a rebuffer and a plain cell
swap alike. The stage therefore makes its own swaps and times again after each round.

::

    eco: round 1, setup -6.9 ps, hold -2.5 ps, 0 cells swapped
    eco: round 2, setup 8.7 ps, hold -2.5 ps, 71 cells swapped
    eco: 71 cells swapped from _L to _SL
    eco: 27 nets renamed apart from instances

The stage also renames the 27 nets that the clock tree's leaf pads named after their own
buffers (``*_clock_pad0``), which a Verilog netlist cannot hold. The scan shift check found
them in a netlist written before the ECO.

The ECO inserts no hold buffer, since that needs new wires. The -2.5 ps of hold at FF that
the routed database shows is left open.

Final report
------------

The flow's own final report deletes every routing obstruction and stopped on the ones that
OpenROAD reserves for the L-shaped die over the notch::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/scripts/final_report.tcl`` replaces it. It keeps those obstructions, writes the
final database, DEF, netlist and parasitics, and times the result once: setup +8.7 ps and
hold -4.1 ps, with one parasitic set read for both corners. The sign-off figures are in the
sign-off record.

Not run
-------

No hold buffers were added after routing, and no second router pass was tried on the two
M4 markers.

Run leaf
--------

Run ``leaf`` (scripts of ab87e7b) was routed by the Makefile's stages in one build folder
(``make cts``, ``make groute``, ``make route``, ``make final``), each started as the one
before ended and none edited by hand.

The router took 55.6 minutes on 12 threads and 43.3 GB, against 1 hour 55 minutes for run
``base``. Its first pass left 46,154 markers and the second 8,285. The same two M4 spacing
markers as in run ``base`` stayed through the 64 passes::

    violation type: Metal Spacing
        srcs: inst:u_weight_buffer/u_weight1/u_ram net:u_weight_buffer/u_weight0/macro_data\[0\]
        bbox = (209.0880, 169.4400) - (209.1120, 169.4880) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_frame_store/u_frame1/u_ram net:u_frame_store/u_frame0/macro_data\[0\]
        bbox = (31.8160, 169.4400) - (31.8400, 169.4880) on Layer M4

Both lie where the lowest pin wire of the upper SRAM of a stacked pair (``macro_data[0]``
of ``u_weight0`` and ``u_frame0``) passes the obstruction of the lower SRAM. They follow
from the gap between the two SRAMs of a column, which the floorplan sets, and the router
cannot clear them. They are open until the stacked pairs get a wider gap. The signal
wires are 656,240 um long with 1,258,281 vias, and fill placed 159,441 filler and decap
cells.

The first ECO attempt counted the routed database's markers with the router's own checker
(``drt::check_drc``), which the kernel stopped at 49 GB::

    Out of memory: Killed process 31788 (openroad.bin) total-vm:49697612kB, anon-rss:49000836kB

The stage now compares the markers of its own detailed route with those of the routed
stage's last iteration. On run ``leaf`` it needed no hold cell. It swapped 64 cells to
SLVT in one round::

    eco: round 1, setup -13.7 ps, hold 2.3 ps, 0 cells swapped
    eco: round 2, setup 5.3 ps, hold 2.3 ps, 64 cells swapped
    eco: hold round 1, setup 5.3 ps, hold 2.3 ps, 0 cells inserted

The ECO stage and the final database took 4.7 minutes. The final report of this run read
the flow's own constraints and the SPEF once, and gave -2.9 ps of hold against the ECO
session's +2.3 ps. It now reads the block's constraints and the SPEF for each corner, as
the ECO session does.

With the margins raised to 20 ps of setup and 5 ps of hold, the ECO stage ran again on
run ``leaf``'s routed database. Its timing session swapped 684 cells and put two HB1xp67
delay cells in front of the two loads under 5 ps::

    eco: round 2, setup 20.3 ps, hold 2.3 ps, 684 cells swapped
    eco: HB1xp67_ASAP7_75t_L before u_weight_chain/stall_east$_DFF_P_/D, hold 3.4 to 13.0 ps, setup 386.0 to 366.0 ps
    eco: hold round 2, setup 20.3 ps, hold 5.3 ps, 2 cells inserted

The apply session placed the cells within 0.41 um of their loads and routed four nets
again, but its detailed route worked over the whole block, about 8 minutes and 41 GB a
pass, and left 16 markers after the first pass. It was stopped in its second pass to keep
the session's time, so this ECO has no database and no sign-off. The stage now limits the
router to ``ECO_ROUTE_END_ITERATION`` (5) passes, which has not yet run.

ECO marker comparison seen to fail
----------------------------------

The ECO stage compares the markers of its own detailed route with those of the routed
database and stops when it adds more than ``ECO_NEW_MARKERS``. To see it fail, the apply
session ran again on a copy of run ``pins``'s ECO inputs (scratch variant, attempt 2 with
the listed net) with an allowance of -1 marker, which no route can meet. It routed as
before, to no marker after the fifth pass, and then stopped with exit status 2 and wrote
no database::

    make ... run RUN_SCRIPT=flow/scripts/eco_apply.tcl ECO_NEW_MARKERS=-1
    eco: 0 router markers after the ECO, 0 before
    [ERROR FLW-0056] eco: the ECO added 0 routing markers
