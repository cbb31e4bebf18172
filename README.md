# dewberry-gru

dewberry-gru is the GRU inference engine of a speech-serving accelerator, hardened as a macro on ASAP7 for 1.125 GHz and placed 32 times on the chip in four rows of eight. One engine runs a GRU layer (hidden size up to 512, input up to 256) for eight utterances at once on an 8 by 4 output-stationary systolic array of INT8 multiply-accumulates. The weights arrive on a 64-bit stream that passes from engine to engine along a row. Frames come in and new states go out on 64-bit streams to the frame DMA, which sits in a notch at the south-east corner of the L-shaped outline, and software reaches the engine over AXI4-Lite.

![Final layout](runs/final.png)

*Final layout of run `gated`, release 1.1 (RTL of e11eb72, flow scripts of 12fae1b): SRAMs in the north band (dark), gate unit (blue), MAC array (red), row feed (green), column feed (purple), weight chain and buffer (orange), frame loader (brown), state store and state-out (pink), sequencer (cyan), registers and AXI (olive), fill hatched. The notch is the empty south-east corner.*

**Sign-off.** The signed-off release is 1.1, commit a9489d9. Run `gated`, one `make signoff --record` from a clean checkout of 12fae1b with an empty build folder, gave **SIGNOFF PASS (29 checks passed)**, and the block's own checks and the hand-off checks passed. The views that it built were committed (a9489d9) while its make was held between `make views` and the sign-off command, so that `rebuilt` compares the run's own views; run `dcsram`, built apart from the same inputs, has the same database at every stage (runs/signoff.rst). Power at TT on the workload is **63.1 mW**, against 96.0 mW in release 1.0.1 and the goal of 86.4 mW (runs/power.rst). The run took 6 hours 35 minutes on this machine (2.0 GHz). Release 1.0.1 (dafe150) stays in the table below; its LEF and pin order are the same as release 1.1's. The checkout holds no tags.

**Release 1.2 is signed off.** Release 1.2 adds `SATURATED` (`IRQ_STATUS` bit 10, doc/interface.rst) as a functional ECO on release 1.1's final database: the RTL, model, generator and bench changes are patches in eco/saturation, and `make eco-saturation` copies the cones of the new and changed registers into a copy of release 1.1's final database and places, clocks, stitches and routes them with every other cell locked (runs/eco_saturation.rst). Run `release12`, the clean `make signoff --record` of release 1.2 from a clone with an empty build folder, run in parts at make-target boundaries and finished on 8f04b9b, gave **SIGNOFF PASS (29 checks passed; `lock` not applicable in the clone, and passing on the same files in this checkout)**, and the block's own and hand-off checks passed; release 1.1's configuration, signed off in the same folder afterwards, gave SIGNOFF PASS (28 checks, `lock` not applicable) with run `gated`'s figures. Every stage database has the SHA-1 of runs `gated` (release 1.1) and `sat2` (release 1.2), the rebuilt views are byte for byte the committed views/saturation, and the recorded figures are run `sat2`'s (runs/signoff.rst). The goals are met (800 cells added against at most 900, 0 moved, 1,838 nets rerouted against at most 2,300), with setup +21.8 ps at SS, hold +5.1 ps at FF, clock-pin slew 37.7 ps and 63.2 mW. The first routed ECO, run `sat1`, had failed on the slew of clock pins that it hung on distant leaf nets (82.4 ps against 60 ps).

## Releases

| Version | Commit | Runs | Verdict | Views |
|---|---|---|---|---|
| 1.0 | e019f62 | `pins` | SIGNOFF OPEN, not signed off: slew on three nets and one deck marker, each listed as pending | views/ at e019f62, from run `pins` |
| 1.0.1 | dafe150 | `order` (clean `make signoff` of b4bc5eb, views committed at e68771e), `repeat` (clean `make signoff` of d516d3d) | SIGNOFF PASS, 30 checks, with the block's own and hand-off checks | views/ at dafe150: LEF, Liberty at SS, TT and FF, SDC per mode and the pin order, from run `order`; run `repeat` rebuilt them equal |
| 1.1 | a9489d9 | `gated` (clean `make signoff --record` of 12fae1b, its views committed at a9489d9 before its sign-off command), `dcsram` (the same databases, built apart); estimates in `gating` and `dcsram` | SIGNOFF PASS, 29 checks, with the block's own and hand-off checks; 63.1 mW | views/ at a9489d9: LEF and pin order as in 1.0.1, Liberty at SS, TT and FF and SDC per mode from run `gated` |
| 1.2 | 8f04b9b | `release12` (clean `make signoff --record` in parts, from c257930 to 8f04b9b, every stage database equal to runs `gated` and `sat2`); `sat2` (the ECO stage of 7b8d521 and the repair, views and sign-off of c257930 on run `gated`'s final database); `sat1` (ec94bfa, a80ae16) | SIGNOFF PASS, 29 checks (`lock` not applicable in the clone), with the block's own and hand-off checks, in run `release12`; 30 checks in run `sat2`; 63.2 mW. Run `sat1`: SIGNOFF FAIL, 28 checks passed (clock-pin slew 82.4 ps) | views/saturation/ at 36fa05c, from run `sat2`, rebuilt byte for byte by run `release12`: LEF and pin order equal to release 1.1's, Liberty at SS, TT and FF and SDC per mode rebuilt |

## Targets

Release 1.1's figures are from run `gated`: one `make signoff --record` from a clean checkout of 12fae1b, recorded in runs/signoff.csv, with the views committed at a9489d9 before its sign-off command, unless the row says otherwise. Release 1.2's are from run `release12`, the clean `make signoff --record` of release 1.2, run in parts and finished on 8f04b9b, recorded in runs/signoff.csv; they equal run `sat2`'s figure for figure, since every stage database of the two runs has the same SHA-1 (runs/signoff.rst, runs/eco_saturation.rst). The last column names release 1.1's run. Release 1.0.1's figures (run `order`) are in runs/signoff.rst.

| Target | Specification | Release 1.1, run `gated` | Release 1.2 ECO, run `release12` | Run, commit |
|---|---|---|---|---|
| Step time, H = X = 128 | at most 25,300 cycles | 24,576 cycles | 24,576 cycles | sign-off bench, `gated`, a9489d9 |
| Bit-exact against the model | every state word | all 11 bench runs pass, and the 22 gate-level runs of the synthesised and final netlists | all 12 patched bench runs pass, `SATURATED` against the model's per-step flags in every run; 24 gate-level runs | sign-off bench and gatesim, `gated`, a9489d9 |
| Core clock at SS | 888.9 ps | setup +21.5 ps at SS, +154.9 ps at TT, +216.2 ps at FF (func); shift +354.2, +383.7, +399.1 ps (release 1.0.1: +21.0 ps at SS) | setup +21.8 ps at SS, +153.7 ps at TT, +215.6 ps at FF (func); shift +353.5, +383.3, +398.8 ps | full sign-off, `gated`, a9489d9 |
| Hold, every corner | met | +13.7 ps at SS, +9.2 ps at TT, +6.1 ps at FF, in both modes | +13.7 ps at SS, +9.2 ps at TT, +5.1 ps at FF, in both modes | full sign-off, `gated`, a9489d9 |
| Slew | at most 0.32 ns | met at SS, TT and FF, worst 0.277 ns (`electrical` passes) | met (`electrical` passes) | full sign-off, `gated`, a9489d9 |
| Deck (DRC) | no class of marker beyond a stock block's | no marker of a rule that stock blocks do not break, in the 110 windows drawn, nor in the 385 windows that the sign-off draw and 29 further seeds judge together (165 never drawn, holding 0.17% of the placed cells); 0 router markers | no marker outside the stock rules in the 110 windows drawn; 0 router markers | full sign-off, `gated`, a9489d9; `make deck-coverage` on its GDS (runs/deck_coverage.rst) |
| Weight and stall chain latency | equal, at most 3 cycles | exactly 2 cycles in every cycle of every bench run, and in `make check-chain` | exactly 2 cycles (`check-chain` on the patched RTL) | bench checker and `check-chain`, `gated`, a9489d9 |
| Port budgets | 310 ps chain and frame streams, 890 ps AXI and irq | accepted by sign-off in both modes | accepted by sign-off in both modes | full sign-off, `gated`, a9489d9 |
| Starting utilization | 54% | 53.0% on the L, with the hold-buffer allowance; 53.1% after routing | 53.0%; 53.4% after the ECO | `make check-utilization`, `gated`, a9489d9 |
| Clock insertion delay, skew | at most 350 ps, within 80 ps | clk: mean 300.1 ps, largest 341.8 ps (a gate-unit register), skew 62.7 ps; axi_clk: mean 304.8 ps, skew 9.6 ps. Sign-off, extracted: clk mean 259.5 ps, skew 57.6 ps. Above the 320 ps and 60 ps aimed at | clk: mean 300.1 ps, largest 341.8 ps, skew 62.7 ps; axi_clk unchanged. Sign-off, extracted: clk mean 259.9 ps, skew 57.6 ps | `make check-clock` and full sign-off, `gated`, a9489d9 |
| Clock-pin slew, port-register skew | at most 60 ps at TT, 44.4 ps | 37.7 ps, 34.5 ps | 37.7 ps (a release 1.1 register; run `sat1`: 82.4 ps, failed); 34.2 ps | full sign-off, `gated`, a9489d9 |
| SLVT share | at most 28% of cells | 1.06% of 114,936 cells | 1.18% of 115,699 cells | `make check-vt`, `gated`, a9489d9 |
| Static IR drop | within 3% per rail | 0.57% (4.0 mV) on VSS, 0.32% on VDD, at 63.1 mW, with the specification's SRAM powers | 0.57% (4.0 mV) on VSS, at 63.2 mW | full sign-off, `gated`, a9489d9 |
| Scan chains | 16, every flip-flop, no clock mixing | 16 chains, 16,109 flip-flops, 39,315 bits shifted without error | 16 chains, 16,217 flip-flops (the 108 new ones included), 40,263 bits shifted without error | `make check-scan` on the final netlist, `gated`, a9489d9 |
| Liberty models | within 5 ps of the block | worst arc 0.254 ps at SS, 0.225 ps at TT, 0.146 ps at FF (1,362 arcs each) | worst arc 0.254 ps at SS, 0.257 ps at TT, 0.146 ps at FF | `make check-model`, `gated`, a9489d9 |
| Pair check | two abutted engines meet | setup +413.5 ps at SS; hold +87.5 ps at SS, +26.0 ps at FF (release 1.0.1: +10.5 ps), with 45 ps between the clock pins | setup +413.6 ps at SS; hold +87.5 ps at SS, +26.0 ps at FF | `make check-pair`, `gated`, a9489d9 |
| Cell count | about 48,000 (requirements); 119,267 at C = 4 (specification, Size, release 1.0.1's RTL) | 116,057 at synthesis, 115,245 placed after routing | 116,651 at synthesis of the patched RTL, 116,008 placed | sign-off `synth_cells` and `placed_cells`, `gated`, a9489d9 |
| Outline | `die_area_um2` at most 51,743 | 51,742.7 | 51,742.7 | full sign-off, `gated`, a9489d9 |
| Power at TT on the workload | at most 86.4 mW from release 1.1 (goal `power_mw`) | 63.1 mW (96.0 mW in release 1.0.1); clock tree and gates 9.6 mW (21.0 mW), above the 9 mW aimed at | 63.2 mW; clock tree and gates 9.6 mW | full sign-off, `gated`, a9489d9; `make power-report` on the same database (runs/power.rst) |

The outline is 241.056 um by 214.650 um, less a notch of 60.264 um by 71.550 um, for an L of 47,431 um2. Sign-off reports the bounding box as `die_area_um2`.

## Closed

- Specification, interface and review table (doc/), with the second reading's cases C1 to C5 settled in the specification, the measured cell count derived in the specification (Size), and the test or run that covers each review case.
- Bit-exact reference model with its self-test, activation tables and test-case generator (model/, tests/).
- Full RTL at C = 4 (rtl/), frozen at 10106d8 for release 1.0.1; the freeze moved to e11eb72 for release 1.1's clock gating, with its reason from the power report (specification, RTL freeze). Unit benches of the datapath and of the frame, state and AXI units (tests/unit/), and the top-level testbench of eleven runs (tb/).
- Mutants: 29 of 30 and 18 of 20 are caught (bars 26 and 14). The three survivors left cannot be seen at the ports (tb/README.rst). Coverage is 99.92% of lines and 98.28% of branches (bar 90%), and runs in CI.
- The flow from RTL to GDS in one `make signoff`: the designed L floorplan with one row pitch between stacked SRAMs, scan flip-flops on 16 chains, a port buffer at every port's pin, buffered trees for `scan_en` and `test_mode`, a leaf-level clock tree with slew repair after it (runs/clock_tree.rst), slew repair with a 20% margin at placement, after the tree and at global route, global and detailed routing on M1 to M7 with no router marker, an ECO stage on the routed database that swaps threshold voltage for setup, buffers nets whose extracted slew is over 300 ps, inserts delay cells for hold and routes again the nets whose VIA12 sits too near a cell's own V1, all routed incrementally (runs/route.rst, runs/signoff.rst), and the final database.
- Timing: setup and hold met in `func` and `shift` at SS, TT and FF with extracted parasitics and 5% OCV, with 21.5 ps of setup at SS and 6.1 ps of hold at FF in release 1.1 (runs/signoff.rst, runs/worst_paths.txt).
- Slew: the 36 to 39 pins over 0.32 ns of run `pins` are gone. The flow's repair works to a 20% margin, and the ECO stage buffered the one net left over its 300 ps target (311 ps, 84 loads, six buffers) in run `slew` (runs/signoff.rst).
- Deck: the V1.S.2 markers of runs `pins` and `slew` came from the router's VIA12 onto the M1 of an ICGx8DC CLK pin, 18 nm diagonally from the V1 that the cell draws in the same pin, where the technology LEF gives the router 18 nm and the deck wants 23 nm. The ECO stage finds such pairs on the routed database and routes their nets again around a V1 blockage. In run `cuts` it found the two pairs that the deck had marked and left none, and the deck found no marker; in run `order` it found and removed two other such pairs, and the deck again found no marker (runs/signoff.rst).
- The clock tree: every register and SRAM clock pin one leaf stage below the tree, within the insertion, skew, clock-pin slew and port-skew limits.
- Routing: the two M4 markers of runs `base` and `leaf` are gone with the gap between stacked SRAMs; the router and the ECO left no marker, and sign-off's routing check passes.
- The block's own checks: clock tree, global route, SLVT share, utilization on the L, pin offsets, port buffers within 10 um of their pins, the notch, chain latency, unknown control outputs after reset, and the scan shift simulation (`make check-clock`, `check-groute`, `check-vt`, `check-utilization`, `check-pins`, `check-chain`, `check-xprop`, `check-scan`), each seen to fail once (runs/block_checks.rst, runs/scan_shift.rst, runs/ci.rst). All pass in runs `order`, `repeat` and `gated` on their final database.
- Deck coverage on release 1.1's GDS: 385 of the 550 windows judged by the sign-off run's draw and 29 further seeds, every window that any of 46 probed seeds draws, with no marker outside the stock rules (runs/deck_coverage.rst). The 165 windows that no seed draws stay open, below.
- The ECO stage's marker comparison: 0 markers after the ECO against 0 before on runs `pins`, `slew`, `cuts`, `order` and `gated`, and seen to stop the stage with an allowance of -1 marker (runs/route.rst).
- Hand-off: `make views` builds the GDS, LEF, Liberty models at SS, TT and FF, netlist with supply pins, SPEF per corner, SDC per mode and the pin order; `make check-model`, `check-pair` and `check-handoff` pass, and the integration notes are in doc/integration.rst (runs/handoff_views.rst). The LEF part of review case R9 is closed.
- Repeatability: the flow sorts pins, scan flops and clock sinks by name (612ac13), and run `repeat`, a clean `make signoff` of d516d3d, rebuilt every stage database of run `order` with the same SHA-1 and gave SIGNOFF PASS at its first verdict; in release 1.1, runs `gated` and `dcsram`, built apart, have the same SHA-1 at every stage (runs/signoff.rst).
- CI installs missing Debian and Python packages and passed on clean clones with an empty HOME, most recently on 970e552 in 31 minutes 55 seconds beside five drc runs (runs/ci.rst).
- Power report of release 1.0.1 by group and by unit, and where its switching serves no function (`make power-report`, runs/power.rst): the SRAM clock pins took 24.2 mW, 18.1 mW of it in cycles with no access, and 4,622 registers took every clock edge though most change in under 1% of cycles. The specification has a Power section that derives the figure by group.
- Release 1.1, power recovery (runs/power.rst): clock gates on the SRAM clocks and read data and on the idle register banks (e11eb72), and clock leaf drivers sized by their load. Power at TT on the workload 63.1 mW against 96.0 mW (goal 86.4 mW), by group before and after (mW): SRAM Liberty 25.27 to 7.23, tree 17.30 to 7.59, clock gates 3.73 to 1.99, register clock pins 7.98 to 5.21, other register power 4.80 to 4.38, combinational logic 14.85 to 14.64, flat SRAM power 22.00 unchanged. Every target of release 1.0.1 stays met in run `gated`, with SIGNOFF PASS.

- Release 1.2 sources (eco/saturation): `SATURATED` in the RTL as a patch to release 1.1's (108 flip-flops: the row mask of every pass in each lane, the step parity and first-pass bit that keep discarded attempts and the next step's clips out, and an exact clip flag from the requantizer), the model's per-step flag, the generator's side files and two new cases, and the bench's check of bit 10 in every run and its run `saturation`, which covers review findings E1, E2, E4 and E5 (doc/design_review.rst, eco/saturation/README.rst). The patched bench passes 16 of 16 items, coverage 3 of 3 and mutants 2 of 2 with no survivor in the new logic, and each new check was seen to fail on release 1.1's RTL or on a flipped model flag. CI applies the patches and runs the saturation configuration's `lock,design,bench`.
- Release 1.2 ECO stage (`make eco-saturation`, runs/eco_saturation.rst): the cones of the new and changed registers found by comparing the two synthesis netlists, copied into release 1.1's final database with the old register-output inverters reused, the dead gates swept, the new cells legalised with every old cell locked, each new flip-flop clocked from the nearest leaf net of its own gate or root with fewer than three new sinks, placed among that leaf's registers and stitched into its neighbour's chain, and routed incrementally, then repaired by release 1.1's timing ECO. Its goals, set before it ran from a written count (review finding E3), are met in run `sat2`: 800 cells added, 0 moved, 1,838 nets rerouted.
- Release 1.2 release run: run `release12`, the clean `make signoff --record` from a clone with an empty build folder, ran in five parts at make-target boundaries (`make groute`, `route`, `eco-synth`, `eco-saturation-final`, then `make signoff SIGNOFF_ARGS=--record`; 7 hours 28 minutes of wall time) and gave SIGNOFF PASS with 29 checks (`lock` not applicable in the clone; it passes on the same files in this checkout) and the block's own and hand-off checks passed. Each stage database has the SHA-1 of runs `gated` and `sat2`, the views are byte for byte the committed ones, and the record equals run `sat2`'s (runs/signoff.rst).
- Release 1.2 sign-off: run `sat2` gave SIGNOFF PASS with 30 checks, and the block's own and hand-off checks passed on its database; the clock-pin slew of run `sat1` (82.4 ps on 20 pins, from ten new flip-flops on one leaf net up to 27 um from its sinks) is 37.7 ps, a release 1.1 register, and its pending row is gone (runs/eco_saturation.rst).

## Open

| Item | State |
|---|---|
| Release 1.2 ECO stage | the copied cones take the read pointer's own output net rather than the placer's buffers behind it, so its QN drove 56 loads at 656 ps until the repair stage's four slew buffers, after 149 threshold-voltage swaps that the buffers may have made unneeded. 610 of the 739 new nets carry escaped brackets in their names, which the flow's timing sessions do not match in the SPEF (STA-1650), so the repair stage timed them without wire parasitics; sign-off extracts its own and is not affected (runs/eco_saturation.rst) |
| Release 1.2 bench | a write of 1 to `SATURATED` in the very cycle of its set may not be reachable from the ports, because step ends follow the phase of `axi_clk`; the top-level bench sweeps writes around the set, and the collision itself is covered by a unit bench of the patched register file (`make eco-unit`, in CI), not at the ports. The core-reset case (E2) is tested at one reset point |
| Deck coverage | the deck judges 110 of the block's 550 windows on each run, and `--seed` draws others. On release 1.1's GDS the sign-off run's own draw and 29 seeds judged 385 windows together with no marker outside the stock rules (`make deck-coverage`, runs/deck_coverage.rst); that is every window that 46 probed seeds draw. 165 windows were never judged: 42 in the empty notch, 68 under the SRAMs (black boxes), and 55 near the die's edges, mostly the south-west corner. Together they hold 197 of the 115,245 placed cells (0.17%), besides fill, decap and tap cells and routing, which the deck has not read; more seeds hardly reach them |
| LEF outline | the kit defines no OVERLAP layer, so the LEF carries no OVERLAP polygon; its SIZE is the bounding box and obstructions on M1 to M9 cover the L, with nothing in the notch |
| Cell count | 2.4 times the requirements' about 48,000 cells: 116,057 at synthesis in release 1.1. C = 3 would come nearer but misses the step time of 25,300 cycles (33,024), so C stays at 4 (specification, Size) |
| Clock power | the tree buffers and clock gates take 9.58 mW in release 1.1 (21.03 mW in release 1.0.1), above the 9 mW aimed at: the builder's 260 SLVT BUFx12 take 5.09 mW, and LVT there would add about 15 ps to an insertion delay that is already 341.8 ps. Not tried |
| Mutant survivors | three survivors that change nothing at the ports: a store clocked on the falling edge, repeated identical writes of an old-state word, and frame read captures in idle cycles |
| Margins | met: the pair check's hold at FF is +26.0 ps (+10.5 ps in release 1.0.1), so the margin between neighbours is used up at about 71 ps between their clock pins. The largest clk insertion, 341.8 ps, and the skew, 62.7 ps, are above the 320 ps and 60 ps aimed at for margin |
| Power grid | narrow M7 straps join M6 to M8, a deviation from the plan's M5, M6, M8 and M9 straps |

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs:

    make ci

It runs the model's self-test, the unit benches, `signoff run signoff/dewberry_gru.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and release 1.2's patches, the unit bench of `SATURATED` in the patched register file and the patched bench (`make eco-cases` and `eco-unit`, then `signoff run signoff/dewberry_gru_saturation.toml --only lock,design,bench`). `make signoff` rebuilds every stage whose inputs changed down to release 1.1's GDS (`make synth`, `floorplan`, `place`, `detailed-place`, `cts`, `groute`, `route`, `eco`, `final`), then release 1.2 on it (`make eco-synth`, `eco-saturation`, `eco-saturation-final`: about 2 hours), builds release 1.2's views (`make eco-views`) and runs its sign-off command and the block's own and hand-off checks on it (`make signoff-eco eco-block-checks`). `make signoff-1.1` signs off release 1.1 the same way. On run `order` it took 4 hours 51 minutes on this machine (2.0 GHz) from an empty build folder to the end of the views (synthesis 9 minutes, floorplan 3, placement 18, clock tree 15, global route 27, detailed route 110 at 12 threads, ECO 70, final database and GDS 6, views 32), and the sign-off command and the block's and hand-off checks take 49 minutes more side by side; run `slew` took 2 hours 42 minutes in all on a faster machine. It therefore runs outside CI. Run `release12`, release 1.2's clean run, took 7 hours 28 minutes of wall time in five parts from an empty build folder to the end of its checks (runs/signoff.rst).

`make power-report` writes the power of every instance on the workload, by group and by unit, with the SRAM, clock gate and ungated register tables, from the sign-off command's folder (runs/power.rst).

`make deck-coverage` runs the sign-off command's drc check on the final GDS with each of the picked seeds (`DECK_SEEDS`), five side by side at three threads each, about 45 minutes a seed, and lists the windows that they and the sign-off run judged, their markers outside the stock rules, and the windows that none judged with the placed cells in them (runs/deck_coverage.rst). It needs a finished `make signoff` and takes about 4 hours 30 minutes on this machine for 29 seeds.

The documents are in doc/: the specification (plan.rst), the interface (interface.rst), the activation tables (tables.rst) and the review table (design_review.rst). Run records are in runs/.
