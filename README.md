# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Final layout](runs/release13.png)

*Final layout of run `release13`, release 1.3 (layout of b318411): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive), fill hatched. The notch is the empty south-east corner.*

**Sign-off.** The signed-off release is 1.3, commit c397cf4. Run `release13` laid release 1.3 out in a clean clone of b318411 with an empty build folder (`make final`, 3 hours 12 minutes), built its views on 80970ac (`make views`, 25 minutes) and, once they were committed at c397cf4, ran `make signoff SIGNOFF_ARGS=--record` on the same folder, which rebuilt no stage and gave **SIGNOFF PASS (29 checks passed)** in 43 minutes, with the block's own checks and the hand-off checks (`check-model`, `check-pair`, `check-crossing`) passed. Setup is +20.8 ps at SS, hold +4.9 ps at FF, and power at TT on the workload 64.6 mW (runs/release13.rst). Release 1.3 keeps every weight word when the source keeps the stall rule, blocks frame headers from the cycle after a `SIZE` write, and sets `END` and `SATURATED` with the rest of a step end. Its Liberty models carry the AXI4-Lite input arcs and the clock pins' fall latency that the models of releases 1.1 and 1.2 lacked or gave wrong, and the integration notes give the offset permitted between the two clock pins (doc/integration.rst, Release 1.3 and Clocks). The checkout holds no tags.

## Releases

| Version | Commit | Runs | Verdict | Views |
|---|---|---|---|---|
| 1.0 | e019f62 | `pins` | SIGNOFF OPEN, not signed off: slew on three nets and one deck marker, each listed as pending | views/ at e019f62, from run `pins` |
| 1.0.1 | dafe150 | `order`, `repeat` | SIGNOFF PASS, 30 checks, with the block's own and hand-off checks | views/ at dafe150, from run `order` |
| 1.1 | a9489d9 | `gated`, `dcsram` | SIGNOFF PASS, 29 checks, with the block's own and hand-off checks; 63.1 mW | views/ at a9489d9, from run `gated` |
| 1.2 | 8f04b9b | `release12` (clean `make signoff --record` in five parts), `sat2`, `sat1` | SIGNOFF PASS, 29 checks (`lock` not applicable in the clone), with the block's own and hand-off checks; 63.2 mW | views/saturation/ at 8f04b9b, from run `sat2`, rebuilt byte for byte by run `release12`; their Liberty models lack the AXI4-Lite input arcs and give the clock pins' fall latency half a period late |
| 1.3 | c397cf4 | `release13` (clean clone: layout of b318411, views of 80970ac, `make signoff --record` of c397cf4); `release13c`, `release13b` (lost when the machine was shut down), `release13a` (stopped at the clock tree) | SIGNOFF PASS, 29 checks, with the block's own and hand-off checks; 64.6 mW | views/ at c397cf4, from run `release13`: LEF and pin order equal to release 1.1's, Liberty at SS, TT and FF and SDC per mode rebuilt |

Releases 1.1 and 1.2 build at e1cb2f9, where `make signoff` lays out release 1.1 and puts release 1.2 on it as an ECO (`make eco-saturation`). The scripts of that ECO stay in the tree (flow/scripts/saturation_*) and run at that commit, outside the build and CI of release 1.3.

## Targets

Release 1.3's figures are from run `release13`, recorded in runs/signoff.csv, and from the block's own and hand-off checks on its final database (runs/release13.rst). Release 1.2's are from run `release12`, its clean `make signoff --record` finished on 8f04b9b (runs/signoff.rst); release 1.1's and 1.0.1's are in runs/signoff.rst.

| Target | Specification | Release 1.3, run `release13` | Release 1.2, run `release12` |
|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | 24,576 cycles |
| Bit-exact against the model | every state word | all 12 bench runs pass, with `sizeblock` and `stepend` inside `sizechange` and `saturation`, and the 24 gate-level runs of the synthesised and final netlists | all 12 bench runs, 24 gate-level runs |
| Weight stream at the stall rule | no word lost in a row of eight when the source sends at most min(`STALL_LEVEL`, 512) - 33 words after `stall_out` rises and software raises `STALL_LEVEL` only while the weight buffer is empty (Interface, Handshakes) | every word kept in a row of eight, all engines or one blocked, at the 13 levels swept from 0 to 479 (`make eco-stall-row`); levels above 479 and raises of `STALL_LEVEL` are not run | words lost at levels 0 to 3, 16 and 32 |
| Core clock at SS | 888.9 ps | setup +20.8 ps at SS, +141.4 ps at TT, +200.6 ps at FF (func); shift +342.4, +375.9, +393.0 ps | setup +21.8 ps at SS |
| Hold, every corner | met | +21.9 ps at SS, +14.4 ps at TT, +4.9 ps at FF, in both modes | +5.1 ps at FF |
| Slew | at most 0.32 ns | worst 0.284 ns at SS, 0.280 ns at FF (`electrical` passes) | met |
| Deck (DRC) | no class of marker beyond a stock block's | no marker of a rule that stock blocks do not break, in the 110 windows drawn; 0 router markers | the same |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles (`make check-chain` and the bench's chain checker) | exactly 2 cycles |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | accepted by sign-off in both modes | accepted |
| Starting utilization | 54% | 53.8% on the L; 54.0% after routing | 53.0%; 53.4% after the ECO |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 298.9 ps, largest 333.0 ps, skew 55.4 ps; axi_clk: mean 300.5 ps, skew 20.3 ps (`make check-clock`). Sign-off, extracted, SS: clk mean 260.6 ps | clk: mean 300.1 ps, largest 341.8 ps, skew 62.7 ps |
| Clock-pin slew, port-register skew | at most 60 ps at TT, 44.4 ps | 42.1 ps; 43.1 ps at SS, 1.3 ps inside the limit | 37.7 ps; 34.2 ps |
| SLVT share | at most 28% of cells | 1.07% of 118,449 cells (`make check-vt`) | 1.18% of 115,699 cells |
| Static IR drop | within 3% per rail | 1.40% (9.8 mV) on VSS, 0.32% on VDD | 0.57% on VSS |
| Scan chains | 16, every flip-flop, no clock mixing | 16 chains, 16,212 flip-flops, 39,548 bits shifted without error (`make check-scan`) | 16 chains, 16,217 flip-flops |
| Liberty models | within 5 ps of the block | every one of the 1,588 port arcs that the block needs, and no other, worst 0.250 ps at SS, 0.227 ps at TT, 0.165 ps at FF; 32 clock-tree-path values within 0.001 ps (`make check-model`) | fail the same check: 226 arcs of 57 ports missing, clock fall latency half a period late |
| Pair check | two abutted engines meet | setup +404.7 ps at SS; hold +98.3 ps at SS, +24.9 ps at FF, with 45 ps between the clock pins (`make check-pair`) | hold +26.0 ps at FF |
| Clock pin offset | stated in the integration notes | `axi_clk` at most 24.5 ps later or 28.2 ps earlier than `clk`, bound at FF (`make check-crossing`) | not stated |
| Cell count | about 48,000 (requirements); 96,000 planned in the locked limits | 119,538 at synthesis, 118,449 placed after routing | 116,651 at synthesis, 116,008 placed |
| Outline | `die_area_um2` at most 51,743 | 51,743 | 51,742.7 |
| Power at TT on the workload | at most 86.4 mW (goal `power_mw`) | 64.6 mW | 63.2 mW |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2. Sign-off reports the bounding box as `die_area_um2`.

## Closed

- Specification, interface, integration notes and review table (doc/), with the second reading's cases C1 to C5 and the seven cases of the specification gaps settled in the specification and the interface, and the test or run that covers each review case.
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- RTL at C = 4: release 1.1's (rtl/, frozen at e11eb72) with the patches of release 1.2 (eco/saturation, `SATURATED`) and release 1.3 (eco/release13). Release 1.3 raises the own stall at 33 free words at the least, so that a row of eight engines keeps every weight word when the source keeps the stall rule; blocks frame headers from the cycle after the `SIZE` write; and sets `END` and `SATURATED` in the cycle of the rest of a step end (Interface, Handshakes and Size changes; specification, Utterance counts).
- Release 1.3 tests: the row of eight engines at the stall rule (`make eco-stall-row`, in CI) keeps every word at the 13 levels swept from 0 to 479 with all engines or one blocked, where release 1.2's RTL loses words at levels 0 to 3, 16 and 32; the bench runs `sizeblock` and `stepend` fail on release 1.2's RTL and pass on release 1.3's (`make eco-release12-runs`, in CI); both checks were seen to fail on bad inputs (eco/release13/README.rst).
- Testbench: the eleven runs of release 1.1 with the checks of releases 1.2 and 1.3, twelve runs in sign-off (tb/, eco/). Mutants on release 1.3's RTL: 29 of 30 caught over all modules and 17 of 20 in control logic (bars 26 and 14), with four survivors that the ports cannot show (tb/README.rst). Coverage is 99.92% of lines and 97.71% of branches (bar 90%), and runs in CI.
- The flow from RTL to GDS in one `make signoff`: the L floorplan, scan flip-flops on 16 chains, port buffers, a leaf-level clock tree with slew repair after it, routing on M1 to M7, an ECO stage on the routed database (threshold-voltage swaps for setup, buffers on nets over 300 ps of extracted slew, delay cells for hold, and the nets whose VIA12 sits too near a cell's own V1 routed again), and the final database (runs/clock_tree.rst, runs/route.rst, runs/signoff.rst).
- Release 1.3 layout and sign-off, run `release13` (runs/release13.rst): SIGNOFF PASS with 29 checks, setup and hold met in `func` and `shift` at SS, TT and FF with extracted parasitics and 5% OCV, 0 router markers, 0 pins over the slew limit, and every goal met.
- Liberty models of release 1.3: setup and hold arcs on the AXI4-Lite inputs, `axi_rst_n` and `scan_in[15:14]` against `axi_clk`, and the clock pins' fall latency counted from the falling edge, with each SRAM clock pin counted once. `make check-model` finds the arcs that the block needs from its own netlist, independently of the model writer, and compares the clock pins' clock-tree-path arcs with the insertion measured at the sinks. On run `release13` every corner's model has the 1,588 needed arcs and no other, within 0.25 ps, and the 32 clock-tree-path values within 0.001 ps; the models that release 1.2's scripts write from the same database fail it (226 arcs of 57 ports missing, fall latency 444.4 ps and 888.9 ps late), and so do models with one arc moved by 6 ps.
- Clock pin offset: `make check-crossing` reports the worst slack of the paths between `clk` and `axi_clk` at each corner and the offset that the chip may leave between the two pins each way, confirmed on the timer (doc/integration.rst, Clocks). On run `release13` the offset is 24.5 ps later and 28.2 ps earlier, bound at FF; with both offsets moved by 2 ps the check fails.
- The block's own checks: clock tree, global route, SLVT share, utilization on the L, pin offsets, port buffers near their pins, the notch, chain latency, unknown control outputs after reset, and the scan shift simulation (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-pins`, `check-chain`, `check-xprop`, `check-scan`), each seen to fail once (runs/block_checks.rst, runs/scan_shift.rst). All pass on run `release13`'s final database.
- Hand-off: `make views` builds the GDS, LEF, Liberty models at SS, TT and FF, the netlist with supply pins, SPEF per corner, SDC per mode and the pin order, and `make check-handoff` runs `check-pins`, `check-chain`, `check-model`, `check-pair` and `check-crossing` (runs/handoff_views.rst, runs/release13.rst).
- Repeatability: the flow sorts pins, scan flip-flops and clock sinks by name, and runs built apart have the same SHA-1 at every stage (`repeat` and `order`, `gated` and `dcsram`, `release12` and `sat2`, and `release13` and `release13b` up to the clock tree, where their global routes differ in the database but not in any figure of the log).
- CI installs missing Debian and Python packages and passed on a clean clone with an empty HOME, most recently on 09fc537 in 19 minutes 50 seconds (runs/ci.rst).
- Power: release 1.1's clock gates on the SRAM clocks and idle register banks and its leaf drivers sized by load brought 96.0 mW to 63.1 mW at TT on the workload, against the goal of 86.4 mW (runs/power.rst). Release 1.3 takes 64.6 mW.
- Releases 1.0.1, 1.1 and 1.2 signed off (runs/signoff.rst, runs/eco_saturation.rst).

## Open

| Item | State |
|---|---|
| Mutant survivors | four survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, frame read captures in idle cycles, and weight memory 1 read in idle cycles (tb/README.rst) |
| Stall rule at the eighth engine | the own stall's floor of 33 words is exact for a row of eight: in the row bench, with the source sending every word that the rule allows, the eighth engine ends with 0 free words, so there is no word of margin beyond eight engines (eco/release13/README.rst) |
| Stall rule, inputs not run | the row bench sweeps `STALL_LEVEL` up to 479 and writes it only before the stream starts. At levels 480 to 1023 the cap of 479 words, and after a raise of `STALL_LEVEL` the rule that it is raised only with the buffer empty, rest on the buffer's 512 words and the own stall's logic, not on a run (Interface, Handshakes) |
| Release 1.2 bench | a write of 1 to `SATURATED` in the very cycle of its set may not be reachable from the ports, because step ends follow the phase of `axi_clk`; the collision is covered by the unit bench of the register file (`make eco-unit`, in CI), not at the ports. The core-reset case (E2) is tested at one reset point |
| Deck coverage | the deck judges 110 of the block's 550 windows on each run. On release 1.1's GDS the sign-off run's draw and 29 further seeds judged 385 windows with no marker outside the stock rules (runs/deck_coverage.rst). Release 1.3's GDS was judged only in the sign-off run's own draw |
| LEF outline | the kit defines no OVERLAP layer, so the LEF carries no OVERLAP polygon; its SIZE is the bounding box and obstructions on M1 to M9 cover the L, with nothing in the notch |
| Cell count | 2.5 times the requirements' about 48,000 cells: 119,538 at synthesis. C = 3 would come nearer but misses the step time of 25,300 cycles (33,024), so C stays at 4 (specification, Size). The locked limits plan 96,000 cells, which is not the requirements' figure either, and signoff/pending lists that as a row of the project's own |
| Clock power | the tree buffers and inverters (954) take 8.34 mW and the clock gates 1.99 mW in release 1.3, 10.33 mW against 9.58 mW in release 1.1 and the 9 mW aimed at (`make power-report` on run `release13`'s sign-off folder). LVT tree buffers in place of the builder's SLVT BUFx12 were not tried |
| Margins | met, with little to spare: the clk port-register skew is 43.1 ps at SS against 44.4 ps, hold at FF +4.9 ps, and the pair check's hold at FF +24.9 ps, so the margin between neighbours is used up at about 70 ps between their clock pins |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage` on release 1.3's sources, the flow through global placement with its checks, `signoff run --early` on the placed database, the unit bench of `SATURATED`, the row of eight engines at the stall rule (`make eco-stall-row`) and the runs `sizeblock` and `stepend` on release 1.2's and release 1.3's RTL (`make eco-release12-runs`).

Release 1.3's sources are release 1.1's RTL, model, generator and bench with the patches of eco/saturation and eco/release13, which `make eco-sources` applies to a copy in build/eco/src. `make signoff` rebuilds every stage whose inputs changed down to the GDS (`make synth`, `floorplan`, `place`, `detailed-place`, `cts`, `groute`, `route`, `eco`, `final`), builds the views (`make views`), and runs the sign-off command, the block's own checks and the hand-off checks (`make check-handoff`: pins, chain, `check-model`, `check-pair`, `check-crossing`). On run `release13` it took 4 hours 20 minutes on this machine from an empty build folder to the end of the checks (synthesis 5 minutes, floorplan 2, placement 16, clock tree 9, global route 18, detailed route 87 at 12 threads, ECO 48, final database and GDS 7, views 25, sign-off command and checks 43). It therefore runs outside CI. `make views-commit` copies the views that are committed into views/.

`make power-report` writes the power of every instance on the workload, by group and by unit, with the SRAM, clock gate and ungated register tables, from the sign-off command's folder (runs/power.rst).

`make deck-coverage` runs the sign-off command's drc check on the final GDS with each of the picked seeds (`DECK_SEEDS`), five side by side at three threads each, about 45 minutes a seed, and lists the windows that they and the sign-off run judged, their markers outside the stock rules, and the windows that none judged with the placed cells in them (runs/deck_coverage.rst).

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the integration notes (integration.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
