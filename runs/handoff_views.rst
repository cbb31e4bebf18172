Hand-off views
==============

Release 1.1, run gated
----------------------

``make signoff`` on run ``gated`` (RTL of e11eb72, scripts of 12fae1b) built the views
from its final database in 36 minutes, and they were committed in a9489d9 before its
sign-off command held the committed copies to the built ones (runs/signoff.rst). The LEF
and the pin order are byte for byte release 1.0.1's; the Liberty models and the
constraints are new. The clock insertion that the models carry, at 20 ps of clock slew
(mean of 16,027 ``clk`` and 98 ``axi_clk`` sinks), early and late::

    SS  clk 220.2, 254.8 ps   axi_clk 209.2, 238.1 ps
    TT  clk 174.8, 201.6 ps   axi_clk 172.1, 195.0 ps
    FF  clk 150.1, 172.6 ps   axi_clk 151.4, 171.0 ps

The model error check passes at every corner::

    1362 arcs compared, worst weight_out_data[23] clk early_rise: -0.254 ps (limit 5.0 ps)
    1362 arcs compared, worst weight_in_data[26] clk setup_fall: -0.225 ps (limit 5.0 ps)
    1362 arcs compared, worst weight_in_data[16] clk hold_fall: +0.146 ps (limit 5.0 ps)

The pair check passes at 45 ps between the engines' clock pins, with +413.5 ps of setup
at SS and +26.0 ps of hold at FF (+10.5 ps in release 1.0.1)::

    ok    west to east hold, clk_east later: worst slack 26.0 ps at east/weight_in_data[27] (66 endpoints)
    ok    east to west hold, clk_west later: worst slack 63.6 ps at west/stall_in (1 endpoints)
    worst judged hold slack at ff: 26.0 ps
    check_pair ff: pass

Run pins
--------

``make signoff`` on run ``pins`` (RTL of 10106d8, scripts of b25b808) built the views from
its final database in 14 minutes, four sessions side by side on four threads each (one
session for each corner's model and SPEF, one for the LEF, netlist and pin order, and
one for each mode's constraints), and ran ``make check-model`` and ``make check-pair``
on them among the block's checks. The views under views/ are these (d002d0b). The
sign-off run that followed held the committed copies to the built ones (``rebuilt``,
7 of 7 items passed).

With every port buffer within 5 um of its pin, the model error check passes at every
corner::

    1362 arcs compared, worst weight_out_data[29] clk early_rise: -0.253 ps (limit 5.0 ps)
    1362 arcs compared, worst weight_in_data[32] clk hold_fall: +0.186 ps (limit 5.0 ps)
    1362 arcs compared, worst state_out_ready clk hold_rise: +0.131 ps (limit 5.0 ps)
    check-model: all corners passed

The pair check passes at 45 ps between the engines' clock pins. Its worst slacks are
+415.5 ps of setup at SS (``weight_in_data[13]``, west engine later), +112.5 ps of hold at
SS (``weight_in_data[49]``, east engine later) and +38.4 ps of hold at FF
(``weight_in_data[57]``, east engine later); the stall hop keeps +43.1 ps of hold at FF::

    ok    west to east hold, clk_east later: worst slack 38.4 ps at east/weight_in_data[57] (66 endpoints)
    ok    east to west hold, clk_west later: worst slack 43.1 ps at west/stall_in (1 endpoints)
    check-pair: both corners passed

The LEF check found nothing in the notch::

    views: LEF check passed, nothing in the notch

Built and not committed: dewberry_gru.gds, dewberry_gru.v and dewberry_gru_ss.spef,
_tt.spef and _ff.spef under build/views.

Run leaf
--------

``make views`` wrote the views from a copy of the final database of run ``leaf`` (scripts of cabb12c), with extracted parasitics, in 42 minutes on 4 threads: one session for each corner's model and SPEF, one for the LEF, netlist and pin order, and one for each mode's constraints. ``make check-model`` and ``make check-pair`` then ran on them. The views under views/ are these.

The models
----------

The platform's ``write_timing_model`` is not used. An earlier attempt found it up to 37 ps off the flat timing: it ignores the derates, writes a late clock-to-output arc only, counts the output load twice and, by the sign-off notes, counts the clock port's driving cell into every arc. The models are written instead from the timer's own port slacks, with each port constrained against one clock and no outside delay or uncertainty. The sweep runs over four clock transitions, six data transitions and seven output loads. Setup and hold arcs keep the block's derates. Clock-to-output arcs are written without derates, so that the top's 5% on delay arcs gives the block's early and late figures, and an output whose early and late paths differ gets one arc of each under the mode ``path_side``.

Three traps were met on the way, each seen as a systematic error in ``make check-model``:

- A port load set after the parasitics are read is not seen: the output arcs at 1, 2 and 4 fF came out equal. The sweep now reads the parasitics again after each load, and the check sets its loads before it reads them.
- The cells' pin capacitance has a range, low for early paths and high for late ones. With one capacitance on the clock pins, every arc was 1.7 to 1.9 ps off. The models now carry ``rise_capacitance_range`` and ``fall_capacitance_range``.
- OpenSTA cannot replace an input delay that has a reference pin, and the sign-off helper stops on it. The views and the check read the constraints with their port delays left out and set their own.

Results
-------

.. list-table:: ``make check-model``, model less block, 1,362 arcs a corner
   :header-rows: 1

   * - Corner
     - Worst arc
     - Error (ps)
     - Arcs over 5 ps
     - Worst arc on a port net under 12 fF
   * - SS
     - ``frame_in_data[55]`` setup, falling
     - +18.3
     - 173
     - ``test_mode`` setup, falling, +1.65
   * - TT
     - ``frame_in_data[55]`` setup, falling
     - +15.4
     - 187
     - ``test_mode`` setup, falling, +1.73
   * - FF
     - ``frame_in_data[29]`` setup, falling
     - +12.7
     - 158
     - ``test_mode`` setup, falling, +1.47

The check fails. Every arc over 5 ps is on ``frame_in_*`` or ``state_out_ready``, whose port buffers stand far from their pins: the ``frame_in_*`` buffers lie 78 to 139 um from their pins (the ``weight_in_*`` buffers within 3.6 um), with 12 to 27 fF on the net from the pin. The block's own timing sees the wire's resistance shield part of that capacitance from the BUFx2 driver of the constraints, while a Liberty pin can only carry it whole, so the model's setup arcs there are pessimistic by up to 18.3 ps and its hold arcs optimistic by up to 16.3 ps (SS). Every other arc lies within 0.33 ps, apart from ``test_mode`` (8.8 fF, 1.73 ps). The cause is in the layout: the frame ports' buffers must move to their pins. The integration notes tell the chip team to time the DMA's paths flat until then.

.. list-table:: ``make check-pair``, 45 ps between the engines' clock pins
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +403.2 (``weight_in_data[9]``)
     - +88.8 (``weight_in_data[54]``)
   * - FF
     - not judged, +557.7
     - +13.6 (``stall_in``)

The LEF check in ``make views`` found nothing in the notch, 412 signal pins, and obstructions covering the L less the pins on M1 to M9::

    views: LEF dewberry_gru.lef, 412 signal pins, L of 47430.8 um2, notch (180.792 0) to (241.056 71.55)
    views: LEF check passed, nothing in the notch

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check and fault
     - Outcome
   * - ``make check-model MOVE_ARC='weight_out_data[5]:6'``, the first arc of that pin moved by 6 ps in a copy of each model
     - ``moved arc: weight_out_data[5] clk late_rise: block 413.99 ps, model 420.18 ps`` at SS, and 174 arcs over 5 ps instead of 173
   * - ``make check-pair PAIR_CLOCK_OFFSET=100``, the clock pins 100 ps apart
     - ``FAIL  east to west hold, clk_west later: worst slack -41.4 ps at west/stall_in``, and the weight hop -34.5 ps, at FF
   * - LEF check on a copy of the LEF with one M5 obstruction in the notch
     - ``LEF check failed: 1 shapes in the notch; obstruction on M5 does not cover the L less its pins``
   * - constraints check, with ``write_sdc`` writing a line that sources the helper
     - ``the written constraints still source a helper``

Not checked
-----------

``make check-handoff`` had not yet run in ``make signoff``, and the sign-off command has not yet compared the committed views with a build of its own. The models have mode ``func`` only.
