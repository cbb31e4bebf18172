# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Final layout](runs/final.png)

*Final layout of run `cuts` (RTL of 10106d8, flow scripts of 0aacd4f): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive), fill hatched. The notch is the empty south-east corner.*

**Sign-off.** Run `slew` was `make signoff` from a clean checkout of 37cfc9e with an empty build folder. It met the slew limit, and its only miss left was two V1.S.2 markers of the deck at clock-gate pins. Run `cuts` reran its ECO stage and everything after it with the fix for those markers (0aacd4f). The first verdict of its `make signoff` was SIGNOFF FAIL, only because the committed views and the pending row were still those of run `slew`; with the views of run `cuts` committed and the pending list empty (b7d12d2), the sign-off command on the same database gives **SIGNOFF PASS** (29 checks passed). The block's own checks and the hand-off checks pass on that database. Since that PASS came on a database of two runs, with the views committed after them, the block counts as signed off only once one `make signoff` from a clean checkout of b7d12d2 gives it at its first verdict, which has not yet been run (see Open). The RTL is frozen (specification, RTL freeze). Release 1.0 (tag `v1.0`) is the earlier, unsigned state of run `pins`.

## Targets

Figures are from run `cuts`: the database of `make signoff` (run `slew` from a clean checkout of 37cfc9e, with its ECO stage and later stages run again on 0aacd4f), and the sign-off run recorded in runs/signoff.csv on b7d12d2 (the same database, with its views committed), unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | sign-off bench, `cuts`, b7d12d2 |
| Bit-exact against the model | every state word | all 11 bench runs pass, and the 22 gate-level runs of the synthesised and final netlists | sign-off bench and gatesim, `cuts`, b7d12d2 |
| Core clock at SS | 888.9 ps | setup +20.0 ps at SS, +176.2 ps at TT, +236.4 ps at FF (func); shift +361.4, +389.1, +403.1 ps | full sign-off, `cuts`, b7d12d2 |
| Hold, every corner | met | +16.4 ps at SS, +11.5 ps at TT, +5.3 ps at FF, in both modes | full sign-off, `cuts`, b7d12d2 |
| Slew | at most 0.32 ns | met at SS, TT and FF (`electrical` passes) | full sign-off, `cuts`, b7d12d2 |
| Deck (DRC) | no class of marker beyond a stock block's | no V1.S.2 marker (two in run `slew`); 0 router markers | full sign-off, `cuts`, b7d12d2 |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles in every cycle of every bench run, and in `make check-chain` | bench checker and `check-chain`, `cuts`, 0aacd4f |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | accepted by sign-off in both modes | full sign-off, `cuts`, b7d12d2 |
| Starting utilization | 54% | 53.7% on the L, with the hold-buffer allowance; 54.7% after routing | `make check-utilization`, `cuts`, 0aacd4f |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 294.2 ps, largest 322.0 ps, skew 49.1 ps; axi_clk: mean 295.9 ps, skew 4.7 ps. Sign-off, extracted: clk mean 253.7 ps, skew 43.9 ps | `make check-clock` and full sign-off, `cuts` |
| Clock-pin slew, port-register skew | at most 60 ps at TT, 44.4 ps | 25.3 ps, 24.1 ps | full sign-off, `cuts`, b7d12d2 |
| SLVT share | at most 28% of cells | 2.36% of 117,682 cells | `make check-vt`, `cuts`, 0aacd4f |
| Static IR drop | within 3% per rail | 0.66% (4.6 mV) at 95.3 mW, with the specification's SRAM powers | full sign-off, `cuts`, b7d12d2 |
| Scan chains | 16, every flip-flop, no clock mixing | 16 chains, 16,111 flip-flops, 39,313 bits shifted without error | `make check-scan` on the final netlist, `cuts`, 0aacd4f |
| Liberty models | within 5 ps of the block | worst arc 0.247 ps at SS, 0.129 ps at TT, 0.135 ps at FF (1,362 arcs each) | `make check-model`, `cuts`, 0aacd4f |
| Pair check | two abutted engines meet | setup +414.6 ps at SS; hold +102.4 ps at SS, +31.3 ps at FF, with 45 ps between the clock pins | `make check-pair`, `cuts`, 0aacd4f |
| Cell count | about 48,000 (requirements); 119,267 at C = 4 (specification, Size) | 119,259 at synthesis, 117,991 placed after routing | sign-off `synth_cells`, `cuts`, b7d12d2 |
| Outline | `die_area_um2` at most 51,743 | 51,742.7 | full sign-off, `cuts`, b7d12d2 |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2. Sign-off reports the bounding box as `die_area_um2`.

## Closed

- Specification, interface and review table (doc/), with the second reading's cases C1 to C5 settled in the specification, the measured cell count derived in the specification (Size), and the test or run that covers each review case.
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- Full RTL at C = 4 (rtl/), frozen at 10106d8. Unit benches of the datapath and of the frame, state and AXI units (tests/unit/), and the top-level testbench of eleven runs (tb/).
- Mutants: 29 of 30 and 18 of 20 are caught (bars 26 and 14). The three survivors left cannot be seen at the ports (tb/README.rst). Coverage is 99.92% of lines and 98.28% of branches (bar 90%), and runs in CI.
- The flow from RTL to GDS in one `make signoff`: the designed L floorplan with one row pitch between stacked SRAMs, scan flip-flops on 16 chains, a port buffer at every port's pin, buffered trees for `scan_en` and `test_mode`, a leaf-level clock tree with slew repair after it (runs/clock_tree.rst), slew repair with a 20% margin at placement, after the tree and at global route, global and detailed routing on M1 to M7 with no router marker, an ECO stage on the routed database that swaps threshold voltage for setup, buffers nets whose extracted slew is over 300 ps, inserts delay cells for hold and routes again the nets whose VIA12 sits too near a cell's own V1, all routed incrementally (runs/route.rst, runs/signoff.rst), and the final database.
- Timing: setup and hold met in `func` and `shift` at SS, TT and FF with extracted parasitics and 5% OCV, with 20.0 ps of setup at SS (runs/signoff.rst, runs/worst_paths.txt).
- Slew: the 36 to 39 pins over 0.32 ns of run `pins` are gone. The flow's repair works to a 20% margin, and the ECO stage buffered the one net left over its 300 ps target (311 ps, 84 loads, six buffers) in run `slew` (runs/signoff.rst).
- Deck: the V1.S.2 markers of runs `pins` and `slew` came from the router's VIA12 onto the M1 of an ICGx8DC CLK pin, 18 nm diagonally from the V1 that the cell draws in the same pin, where the technology LEF gives the router 18 nm and the deck wants 23 nm. The ECO stage finds such pairs on the routed database and routes their nets again around a V1 blockage. In run `cuts` it found the two pairs that the deck had marked and left none, and the deck found no marker (runs/signoff.rst).
- The clock tree: every register and SRAM clock pin one leaf stage below the tree, within the insertion, skew, clock-pin slew and port-skew limits.
- Routing: the two M4 markers of runs `base` and `leaf` are gone with the gap between stacked SRAMs; the router and the ECO left no marker, and sign-off's routing check passes.
- The block's own checks: clock tree, global route, SLVT share, utilization on the L, pin offsets, port buffers within 10 um of their pins, the notch, chain latency, unknown control outputs after reset, and the scan shift simulation (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-pins`, `check-chain`, `check-xprop`, `check-scan`), each seen to fail once (runs/block_checks.rst, runs/scan_shift.rst, runs/ci.rst). All pass in the full run `cuts` on its final database.
- The ECO stage's marker comparison: 0 markers after the ECO against 0 before on runs `pins`, `slew` and `cuts`, and seen to stop the stage with an allowance of -1 marker (runs/route.rst).
- Hand-off: `make views` builds the GDS, LEF, Liberty models at SS, TT and FF, netlist with supply pins, SPEF per corner, SDC per mode and the pin order; `make check-model`, `check-pair` and `check-handoff` pass, and the integration notes are in doc/integration.rst (runs/handoff_views.rst). The LEF part of review case R9 is closed.
- CI installs missing Debian and Python packages and passed on clean clones with an empty HOME, most recently on b7d12d2 in 16 minutes beside a sign-off run (runs/ci.rst).

## Open

| Item | State |
|---|---|
| One run from a clean checkout | the signed-off database is that of run `slew` (`make signoff` from a clean checkout of 37cfc9e) with its ECO stage and the stages after it run again on 0aacd4f (run `cuts`), and the views and pending list were committed after the run (b7d12d2). One `make signoff` from a clean checkout of b7d12d2, which should repeat both at the pinned thread counts and end in SIGNOFF PASS at its first verdict, takes about 2 hours 45 minutes and has not been run |
| Deck coverage | the deck judges 110 of the block's 550 windows. The ECO stage's own scan covers V1 corner conflicts at cell pins over the whole block, but no other rule outside the sampled windows has been checked |
| LEF outline | the kit defines no OVERLAP layer, so the LEF carries no OVERLAP polygon; its SIZE is the bounding box and obstructions on M1 to M9 cover the L, with nothing in the notch |
| Cell count | 2.5 times the requirement's 48,000 cells. C = 3 would come nearer but misses the step time of 25,300 cycles (33,024), so C stays at 4 (specification, Size) |
| Clock power | 20.4 mW of 95.3 mW in run `cuts`, twice run `base`'s 10.7 mW, from the ICGx8DC gate copies and leaf buffers that hold the clock-pin slew down |
| Mutant survivors | three survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, and frame read captures in idle cycles |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database. `make signoff` rebuilds every stage whose inputs changed down to the GDS (`make synth`, `floorplan`, `place`, `detailed-place`, `cts`, `groute`, `route`, `eco`, `final`), then runs the sign-off command and the block's own checks. On run `slew` it took 2 hours 42 minutes on this machine from an empty build folder (synthesis 3.5 minutes, floorplan 1, placement 8.5, clock tree 6.5, global route 10.5, detailed route 55 at 12 threads, ECO 28, final database and GDS 5, then the views, the sign-off command and the block's and hand-off checks 44 together), so it runs outside CI.

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
