# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Final layout](runs/final.png)

*Final layout of run `leaf` (RTL of 10106d8, flow scripts of ab87e7b): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive), fill hatched. The notch is the empty south-east corner.*

The block is **not signed off**. The sign-off of run `leaf` ended in SIGNOFF FAIL with two misses left open: two M4 spacing markers where the stacked SRAM pairs meet, and hold at FF short by 0.024 ps on the `stall_in` port path. The clock tree, the port buffers and the slew now meet every limit, DRC and LVS pass, and the block's own checks all pass. Run `leaf` was built stage by stage with the Makefile's targets in one build folder; `make signoff` has not yet run end to end from a clean checkout. Every miss stands in signoff/pending (runs/signoff.rst). The RTL is frozen (specification, RTL freeze).

## Targets

Figures are from run `leaf` (flow scripts of ab87e7b, sign-off run recorded in runs/signoff.csv at dcb1c5c) unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | bench `workload` in CI, 10106d8 |
| Bit-exact against the model | every state word | all 11 bench runs pass, and the 22 gate-level runs of the synthesised and final netlists | sign-off bench and gatesim, `leaf`, ab87e7b |
| Core clock at SS | 888.9 ps | setup +5.3 ps at SS, +164.9 ps at TT, +230.5 ps at FF (func); shift +350.8 ps and more | full sign-off, `leaf`, ab87e7b |
| Hold, every corner | met | +18.1 ps at SS, +9.8 ps at TT, -0.024 ps at FF on `stall_in` to `u_weight_chain/stall_east` (missed) | full sign-off, `leaf`, ab87e7b |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles in every cycle of every bench run, and in `make check-chain` | bench checker and `check-chain`, `leaf`, ab87e7b |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | accepted by sign-off in both modes | full sign-off, `leaf`, ab87e7b |
| Starting utilization | 54% | 53.7% on the L, with the hold-buffer allowance; 54.8% after routing | `make check-utilization`, `leaf`, ab87e7b |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 295.3 ps, largest 321.4 ps, skew 47.6 ps; axi_clk: mean 296.7 ps, skew 4.8 ps. Sign-off, extracted: clk mean 253.0 ps, skew 43.7 ps | `make check-clock` and full sign-off, `leaf`, ab87e7b |
| Clock-pin slew, port-register skew | at most 60 ps at TT, 44.4 ps | 25.4 ps, 22.3 ps | full sign-off, `leaf`, ab87e7b |
| SLVT share | at most 28% of cells | 2.06% of 118,028 cells | `make check-vt`, `leaf`, ab87e7b |
| Static IR drop | within 3% per rail | 0.96% (6.7 mV) at 96.0 mW, with the specification's SRAM powers | full sign-off, `leaf`, ab87e7b |
| Scan chains | 16, every flip-flop, no clock mixing | 16 chains, 16,111 flip-flops, 39,313 bits shifted without error | `make check-scan` on the final netlist, `leaf`, ab87e7b |
| Liberty models, pair check | within 5 ps, two instances meet | not yet run on this database | |
| Cell count | about 48,000 (requirements); 119,267 at C = 4 (specification, Size) | 119,259 at synthesis, 118,337 placed after routing | sign-off `synth_cells`, `leaf`, ab87e7b |
| Outline | `die_area_um2` at most 51,743 | 51,742.7 | full sign-off, `leaf`, ab87e7b |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2. Sign-off reports the bounding box as `die_area_um2`.

## Closed

- Specification, interface and review table (doc/), with the second reading's cases C1 to C5 settled in the specification, and the measured cell count derived in the specification (Size).
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- Full RTL at C = 4 (rtl/), frozen at 10106d8. Unit benches of the datapath and of the frame, state and AXI units (tests/unit/), and the top-level testbench of eleven runs (tb/).
- Mutants: 29 of 30 and 18 of 20 are caught (bars 26 and 14). The three survivors left cannot be seen at the ports (tb/README.rst). Coverage is 98.98% of lines and 97.52% of branches (bar 90%), and runs in CI.
- The flow from RTL to GDS with the designed L floorplan, scan flip-flops on 16 chains, a port buffer on every port, buffered trees for `scan_en` and `test_mode`, a leaf-level clock tree (runs/clock_tree.rst), global and detailed routing on M1 to M7, an ECO stage on the routed database that swaps threshold voltage for setup and inserts delay cells for hold, and the final database (runs/route.rst).
- The clock tree: every register and SRAM clock pin one leaf stage below the tree, within the insertion, skew, clock-pin slew and port-skew limits (runs/clock_tree.rst, runs/signoff.rst).
- The block's own checks: clock tree, global route, SLVT share, utilization on the L, pin offsets, port buffers and the notch, chain latency, unknown control outputs after reset, and the scan shift simulation (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-pins`, `check-chain`, `check-xprop`, `check-scan`), each seen to fail once (runs/block_checks.rst, runs/scan_shift.rst, runs/ci.rst). All pass on run `leaf`'s final database.
- CI installs missing Debian and Python packages and took 15 minutes on a clean clone with an empty HOME under load (runs/ci.rst).

## Open

| Item | State |
|---|---|
| Routing markers | two M4 spacing markers where the lowest pin wire of the upper SRAM of a stacked pair passes the lower SRAM's obstruction (`u_frame0`, `u_weight0`); the gap between stacked SRAMs is set by the floorplan and is not yet widened |
| Hold | -0.024 ps at FF on `stall_in`; the ECO stage held hold to 0 ps on its own timing, which read this path 2.3 ps high, and now keeps 5 ps |
| Setup margin | +5.3 ps at SS against the +16.8 ps of run `base`, since the ECO stage stopped at its 5 ps margin; it now keeps 20 ps |
| ECO with the new margins | its timing session reached +20.3 ps of setup with 684 swaps and 5.3 ps of hold with two delay cells, one on `stall_east`, but its detailed route took 8 minutes a pass over the whole block and was stopped in its second pass for time (runs/route.rst). The stage now limits the router to 5 passes, not yet run |
| Full run | `make signoff` has not yet run end to end from a clean checkout with the current scripts |
| ECO hold insertion | proven on the flow's small example design only; on run `leaf` it had nothing to insert. Its marker comparison now reads the router's reports, since the router's checker needs 49 GB on this block, and that comparison has not yet been seen to fail |
| Cell count | 2.5 times the requirement's 48,000 cells. C = 3 would come nearer but misses the step time of 25,300 cycles (33,024), so C stays at 4 (specification, Size) |
| Clock power | 21.2 mW of 96.0 mW, twice run `base`'s 10.7 mW, from the ICGx8DC gate copies and leaf buffers that hold the clock-pin slew down |
| Mutant survivors | three survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, and frame read captures in idle cycles |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |
| Hand-off views | LEF, Liberty (SS, TT, FF), SPEF, SDC and the model and pair checks not yet landed |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database. `make signoff` rebuilds every stage whose inputs changed down to the GDS (`make synth`, `floorplan`, `place`, `detailed-place`, `cts`, `groute`, `route`, `eco`, `final`), then runs the sign-off command and the block's own checks. On run `leaf` the stages took about 2 hours on this machine (synthesis to placement 12 minutes, clock tree 6, global route 10, detailed route 56 at 12 threads, ECO and final database 5) and the sign-off run 28 minutes, so it runs outside CI.

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
