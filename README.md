# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Placed engine](runs/placed.png)

*Detailed placement of commit 10106d8 (run `trial 4`): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive). The notch is the empty south-east corner.*

The block is **not signed off**. It has reached global routing in a trial (no overflow, WNS -64.9 ps after repair); the clock tree misses its insertion and skew targets, and detailed routing and the full sign-off run are open.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | bench `workload` in CI, 10106d8 |
| Bit-exact against the model | every state word | all 11 bench runs pass | `signoff --only bench` in CI, 10106d8 |
| Core clock at SS | 888.9 ps | WNS -41.2 ps, TNS -3.61 ns after detailed placement, before any setup repair or clock tree (aim at this stage: -44 ps) | `trial 4`, 10106d8 |
| Hold at FF | met | -7.8 ps after placement, before hold repair | `trial 4`, 10106d8 |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles in every cycle of every bench run, and in `make check-chain` | bench checker in CI, 10106d8 |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | constrained and accepted by the early sign-off (SIGNOFF PARTIAL, every judged check passes) | `signoff --early` on `trial 4`, with the constraints of the current commit |
| Starting utilization | 54% | 53.4% on the L, with the hold-buffer allowance | `trial 4`, 10106d8 |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 410.5 ps, largest 470.4 ps, skew 118.0 ps; axi_clk: 236.1 ps, skew 6.3 ps (missed) | `cts1` on the `trial 3` placement, scripts of 341cb7f |
| SLVT share | at most 28% of cells | 0.86% after global route with repair | `cts1`, scripts of 341cb7f |
| Static IR drop | within 3% per rail | not yet run | |
| Liberty models, pair check | within 5 ps, two instances meet | not yet written | |
| Cell count | about 48,000 | 121,975 at first synthesis (C = 4) | first synthesis, 3d713e2 |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2.

## Closed

- Specification, interface and review table (doc/), with the second reading's cases C1 to C5 settled in the specification.
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- Full RTL at C = 4 (rtl/), unit benches of the datapath and of the frame, state and AXI units (tests/unit/), and the top-level testbench of eleven runs (tb/).
- Mutants: 29 of 30 and 18 of 20 are caught (bars 26 and 14). The three survivors left cannot be seen at the ports (tb/README.rst). Coverage is 98.98% of lines and 97.52% of branches (bar 90%), not yet in CI.
- Flow through detailed placement with the designed L floorplan, scan flip-flops and 16 stitched chains. CI runs it through global placement with the flow checks, the floorplan check and the early sign-off.
- The block's own checks of the clock tree, global route, SLVT share, utilization, chain latency and unknown control outputs after reset (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-chain`, `check-xprop`), each seen to fail once (runs/block_checks.rst). The scan shift simulation through every chain is not yet written.

## Open

| Item | State |
|---|---|
| Cell count | 2.5 times the planned 48,000 cells. C = 3 would come nearer but misses the specification's step time of 25,300 cycles (33,024), so C stays at 4. |
| Mutant survivors | three survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, and frame read captures in idle cycles |
| Coverage in CI | passes when run, joins CI at RTL freeze |
| Clock tree | clk insertion 410.5 ps mean and skew 118 ps, against 350 ps and 80 ps; repair added 11,850 hold buffers, three times the allowance (runs/clock_tree.rst) |
| Global route | no overflow; WNS -64.9 ps after repair, on the reset synchronizer's 444 ps bound and the weight buffer (runs/global_route.rst) |
| Detailed route, ECO, GDS | not yet run |
| Placed setup timing | -41.2 ps before repair; the worst cone runs from the weight word's valid bit through the framer and the buffer into the column feed |
| Full sign-off | not yet run; no SIGNOFF PASS |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |
| Hand-off views | LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC not yet written |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database. Other targets: `make synth`, `make floorplan`, `make place`, `make detailed-place`, `make timing-report`.

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
