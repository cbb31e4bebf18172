# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Final layout](runs/final.png)

*Final layout of run `pins` (RTL of 10106d8, flow scripts of b25b808): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive), fill hatched. The notch is the empty south-east corner.*

**Release 1.0** (tag `v1.0`: the flow of b25b808, and the views and sign-off record of d002d0b, run `pins`). The block is **not signed off**. `make signoff` from a clean checkout (run `pins`) ended in SIGNOFF FAIL, since the committed views and pending rows were still those of run `leaf`; with the views committed and the pending list brought up to date, the sign-off command on the same database ends in **SIGNOFF OPEN**, with 27 checks passed and two misses open, each listed in signoff/pending with its figure: 36 pins at SS and 39 at FF over the 0.32 ns slew limit (worst 0.3446 ns), and one V1 corner-spacing marker of the deck. Setup and hold are met in both modes at every corner, the clock tree, routing, LVS, IR drop and power pass, and the block's own checks and the hand-off checks pass on its final database (`check-pins` after a fix to its chain tracer, see Open). The hand-off views in views/ were built from run `pins` and match its database (sign-off `rebuilt`). The RTL is frozen (specification, RTL freeze).

## Targets

Figures are from run `pins`: the flow and views of `make signoff` on a clean checkout of b25b808 with an empty build folder, and the sign-off run recorded in runs/signoff.csv on d002d0b (the same database, with the views committed), unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | sign-off bench, `pins`, d002d0b |
| Bit-exact against the model | every state word | all 11 bench runs pass, and the 22 gate-level runs of the synthesised and final netlists | sign-off bench and gatesim, `pins`, d002d0b |
| Core clock at SS | 888.9 ps | setup +20.9 ps at SS, +160.0 ps at TT, +210.2 ps at FF (func); shift +341.6, +375.2, +392.3 ps | full sign-off, `pins`, d002d0b |
| Hold, every corner | met | +18.6 ps at SS, +10.3 ps at TT, +4.9 ps at FF, in both modes | full sign-off, `pins`, d002d0b |
| Slew | at most 0.32 ns | missed: 36 pins at SS (0.3381 ns), 14 at TT, 39 at FF (0.3446 ns) on three nets | full sign-off, `pins`, d002d0b |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles in every cycle of every bench run, and in `make check-chain` | bench checker and `check-chain`, `pins`, b25b808 |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | accepted by sign-off in both modes | full sign-off, `pins`, d002d0b |
| Starting utilization | 54% | 53.7% on the L, with the hold-buffer allowance; 54.7% after routing | `make check-utilization`, `pins`, b25b808 |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 293.7 ps, largest 324.9 ps, skew 52.1 ps; axi_clk: mean 294.6 ps, skew 5.0 ps. Sign-off, extracted: clk mean 253.8 ps, skew 39.5 ps | `make check-clock` and full sign-off, `pins` |
| Clock-pin slew, port-register skew | at most 60 ps at TT, 44.4 ps | 26.5 ps, 21.9 ps | full sign-off, `pins`, d002d0b |
| SLVT share | at most 28% of cells | 2.34% of 117,668 cells | `make check-vt`, `pins`, b25b808 |
| Static IR drop | within 3% per rail | 0.84% (5.9 mV) at 95.8 mW, with the specification's SRAM powers | full sign-off, `pins`, d002d0b |
| Scan chains | 16, every flip-flop, no clock mixing | 16 chains, 16,111 flip-flops, 39,313 bits shifted without error | `make check-scan` on the final netlist, `pins`, b25b808 |
| Liberty models | within 5 ps of the block | worst arc 0.253 ps at SS, 0.186 ps at TT, 0.131 ps at FF (1,362 arcs each) | `make check-model`, `pins`, b25b808 |
| Pair check | two abutted engines meet | setup +415.5 ps at SS; hold +112.5 ps at SS, +38.4 ps at FF, with 45 ps between the clock pins | `make check-pair`, `pins`, b25b808 |
| Cell count | about 48,000 (requirements); 119,267 at C = 4 (specification, Size) | 119,259 at synthesis, 117,977 placed after routing | sign-off `synth_cells`, `pins`, d002d0b |
| Outline | `die_area_um2` at most 51,743 | 51,742.7 | full sign-off, `pins`, d002d0b |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2. Sign-off reports the bounding box as `die_area_um2`.

## Closed

- Specification, interface and review table (doc/), with the second reading's cases C1 to C5 settled in the specification, the measured cell count derived in the specification (Size), and the test or run that covers each review case.
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- Full RTL at C = 4 (rtl/), frozen at 10106d8. Unit benches of the datapath and of the frame, state and AXI units (tests/unit/), and the top-level testbench of eleven runs (tb/).
- Mutants: 29 of 30 and 18 of 20 are caught (bars 26 and 14). The three survivors left cannot be seen at the ports (tb/README.rst). Coverage is 99.92% of lines and 98.28% of branches (bar 90%), and runs in CI.
- The flow from RTL to GDS in one `make signoff`: the designed L floorplan with one row pitch between stacked SRAMs, scan flip-flops on 16 chains, a port buffer at every port's pin, buffered trees for `scan_en` and `test_mode`, a leaf-level clock tree with slew repair after it (runs/clock_tree.rst), global and detailed routing on M1 to M7 with no router marker, an ECO stage on the routed database that swaps threshold voltage for setup and inserts delay cells for hold, routed incrementally (runs/route.rst), and the final database.
- Timing: setup and hold met in `func` and `shift` at SS, TT and FF with extracted parasitics and 5% OCV, with 20.9 ps of setup at SS (runs/signoff.rst, runs/worst_paths.txt).
- The clock tree: every register and SRAM clock pin one leaf stage below the tree, within the insertion, skew, clock-pin slew and port-skew limits.
- Routing: the two M4 markers of runs `base` and `leaf` are gone with the gap between stacked SRAMs; the router and the ECO left no marker, and sign-off's routing check passes.
- The block's own checks: clock tree, global route, SLVT share, utilization on the L, pin offsets, port buffers within 10 um of their pins, the notch, chain latency, unknown control outputs after reset, and the scan shift simulation (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-pins`, `check-chain`, `check-xprop`, `check-scan`), each seen to fail once (runs/block_checks.rst, runs/scan_shift.rst, runs/ci.rst). All pass on run `pins`'s final database; `check-pins` passed there after its chain tracer learned the ECO's delay cells (below).
- The ECO stage's marker comparison: 0 markers after the ECO against 0 before on run `pins`, and seen to stop the stage with an allowance of -1 marker (runs/route.rst).
- Hand-off: `make views` builds the GDS, LEF, Liberty models at SS, TT and FF, netlist with supply pins, SPEF per corner, SDC per mode and the pin order; `make check-model`, `check-pair` and `check-handoff` pass, and the integration notes are in doc/integration.rst (runs/handoff_views.rst). The LEF part of review case R9 is closed.
- CI installs missing Debian and Python packages and passed on clean clones with an empty HOME: d002d0b in 19 minutes under the load of a sign-off run, and 984a4d8 in 14 minutes with the machine otherwise idle (runs/ci.rst).

## Open

| Item | State |
|---|---|
| Slew | 36 pins at SS over 0.32 ns (worst 0.3381 ns, the 17 loads of an INVx1 in gate lane 3 and four gate-copy enables), 14 at TT and 39 at FF (worst 0.3446 ns, the 77 loads of the BUFx10 `u_column_feed/place9954`). The flow repairs slew on estimated wires with no margin, and the ECO stage does not repair slew. Swapping the three drivers to SLVT on the final database moved the worst pin only from 0.3446 to 0.3422 ns, since the wire dominates, so the fix needs buffering or a slew margin in the flow's repair, which reruns the flow |
| Deck marker | one V1.S.2 corner-to-corner marker at (146.23, 80.83) um in the 110 of 550 windows that the deck samples; the router's checker finds none. Not yet diagnosed |
| `check-pins` in the full run | failed in run `pins`'s `make signoff` because its chain tracer stopped at the ECO's HB delay cells on six scan inputs (seven chains); the same netlist shifted without error in `check-scan`. The tracer now passes HB cells, and `make check-pins` on the same database passes; the full run has not been repeated with it |
| LEF outline | the kit defines no OVERLAP layer, so the LEF carries no OVERLAP polygon; its SIZE is the bounding box and obstructions on M1 to M9 cover the L, with nothing in the notch |
| Cell count | 2.5 times the requirement's 48,000 cells. C = 3 would come nearer but misses the step time of 25,300 cycles (33,024), so C stays at 4 (specification, Size) |
| Clock power | 20.8 mW of 95.8 mW, twice run `base`'s 10.7 mW, from the ICGx8DC gate copies and leaf buffers that hold the clock-pin slew down |
| Mutant survivors | three survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, and frame read captures in idle cycles |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database. `make signoff` rebuilds every stage whose inputs changed down to the GDS (`make synth`, `floorplan`, `place`, `detailed-place`, `cts`, `groute`, `route`, `eco`, `final`), then runs the sign-off command and the block's own checks. On run `pins` it took 3 hours 6 minutes on this machine from an empty build folder (synthesis 4.5 minutes, floorplan 1, placement 10, clock tree 7, global route 12, detailed route 56 at 12 threads, ECO 45, final database and GDS 5, views 14, sign-off 22, block and hand-off checks 10), so it runs outside CI.

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
