# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Final layout](runs/final.png)

*Final layout of run `base` (RTL of 10106d8, flow scripts of 20ec08c): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive), fill hatched. The notch is the empty south-east corner.*

The block is **not signed off**. Its first full pass runs from the RTL to a routed database and GDS, and the full sign-off run on it ended in SIGNOFF FAIL. Setup is met in both modes at SS, TT and FF. Hold misses by 7.5 ps on one unbuffered scan input, the clock tree misses its skew, slew and port-skew limits, and the first GDS failed the kit's deck, which the corrected ECO stage's GDS passes. Every miss stands in signoff/pending (runs/signoff.rst). The RTL is frozen (specification, RTL freeze).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | bench `workload` in CI, 10106d8 |
| Bit-exact against the model | every state word | all 11 bench runs pass, and the 22 gate-level runs of the synthesised and final netlists | sign-off bench and gatesim, `base`, 8c2bcd0 |
| Core clock at SS | 888.9 ps | setup +16.8 ps at SS, +162.7 ps at TT, +238.0 ps at FF (func) | full sign-off, `base`, 20ec08c |
| Hold, every corner | met | -7.5 ps at SS, -4.3 ps at TT, -5.5 ps at FF, all on `scan_in[0]` to one scan input (missed) | full sign-off, `base`, 20ec08c |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles in every cycle of every bench run, and in `make check-chain` | bench checker and `check-chain`, 8c2bcd0 |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | accepted by sign-off in both modes; AXI and irq outputs +619 ps setup, +43 ps hold | full sign-off, `base`, 20ec08c |
| Starting utilization | 54% | 53.7% on the L, with the hold-buffer allowance; 53.3% after routing | `make check-utilization`, `base`, 6420012 |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 296.4 ps, largest 359.7 ps, skew 93.8 ps (missed); axi_clk: mean 292.0 ps, skew 5.7 ps. Sign-off, extracted: clk mean 263.1 ps, skew 101.0 ps | `make check-clock` and full sign-off, `base`, 20ec08c |
| SLVT share | at most 28% of cells | 1.28% of 116,966 cells after the ECO | `make check-vt`, `base`, 20ec08c |
| Static IR drop | within 3% per rail | 0.94% (6.6 mV) at 85.5 mW, with the specification's SRAM powers | full sign-off, `base`, 20ec08c |
| Scan chains | 16, every flip-flop, no clock mixing | 16 chains, 16,111 flip-flops, 39,313 bits shifted without error | `make check-scan` on the final netlist, `base`, fa03f5c |
| Liberty models, pair check | within 5 ps, two instances meet | not yet run | |
| Cell count | about 48,000 | 121,975 at first synthesis (C = 4); 116,966 after global route | first synthesis, 3d713e2; `base` |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2. Sign-off reports the bounding box as `die_area_um2` = 51,742.7.

## Closed

- Specification, interface and review table (doc/), with the second reading's cases C1 to C5 settled in the specification.
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- Full RTL at C = 4 (rtl/), frozen at 10106d8. Unit benches of the datapath and of the frame, state and AXI units (tests/unit/), and the top-level testbench of eleven runs (tb/).
- Mutants: 29 of 30 and 18 of 20 are caught (bars 26 and 14). The three survivors left cannot be seen at the ports (tb/README.rst). Coverage is 98.98% of lines and 97.52% of branches (bar 90%), and runs in CI.
- The flow from RTL to GDS with the designed L floorplan, scan flip-flops on 16 chains, a designed clock tree (runs/clock_tree.rst), global and detailed routing on M1 to M7, an ECO stage on the routed database and the final database (runs/route.rst). `make signoff` runs it from a clean checkout.
- The block's own checks: clock tree, global route, SLVT share, utilization on the L, pin offsets and the notch, chain latency, unknown control outputs after reset, and the scan shift simulation (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-pins`, `check-chain`, `check-xprop`, `check-scan`), each seen to fail once (runs/block_checks.rst, runs/scan_shift.rst).
- The full sign-off run in both modes at SS, TT and FF (runs/signoff.rst, runs/signoff.csv).

## Open

| Item | State |
|---|---|
| Cell count | 2.4 times the planned 48,000 cells. C = 3 would come nearer but misses the specification's step time of 25,300 cycles (33,024), so C stays at 4. |
| Mutant survivors | three survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, and frame read captures in idle cycles |
| Clock tree | largest insertion 359.7 ps and skew 93.8 ps against 350 ps and 80 ps; sign-off finds 151 ps of clock slew at TT behind the split clock gates (limit 60 ps) and 71 ps of port-register skew (limit 44 ps) |
| Hold | -7.5 ps on `scan_in[0]`, which has no port buffer; the ECO stage swaps cells and adds no buffer |
| GDS against the deck, router markers | on the first final database: 16 wires missing from the GDS, about 33,850 deck markers (mostly V1 enclosure by M2) and 43,066 router markers, traced to the ECO stage writing its database after extraction, which drops the router's patches. The corrected stage's GDS passes the trace against the database and the deck (110 of 550 windows); the router's checker has not yet run on it (runs/signoff.rst) |
| Port buffers and slew | 17 ports (the scan inputs among them) have no port buffer, and three clock-gate test enables reach 0.324 ns of slew against 0.32 ns |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |
| Hand-off views | LEF, Liberty (SS, TT, FF), SPEF, SDC and the model and pair checks not yet written |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database. `make signoff` rebuilds every stage whose inputs changed down to the GDS (`make synth`, `floorplan`, `place`, `detailed-place`, `cts`, `groute`, `route`, `eco`, `final`), then runs the sign-off command and the block's own checks. It takes about five hours on this machine (detailed routing about two, the sign-off run one and a half), so it runs outside CI.

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
