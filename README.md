# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Routed base outline](runs/route_base.png)

The picture is the routed base outline of run `route-18`, its signal wires from M2 (blue) to M7 (red), drawn
from the final DEF by `scripts/layout_picture.py --wires`. The placed outline of run `place-9` is in `runs/place_base.png`.

## Targets and results

Release 1.0 has not been cut: neither outline is signed off (see State). The RTL is frozen at commit
`b7c4685`; the function and CI figures come from that RTL. Each layout figure names its run, and the run
table (`runs/runs.rst`) and the closure record (`runs/closure.rst`) give each run's commit and settings.
Timing figures rest on typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Base outline | Short outline |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 (bench on RTL, CI) | same netlist |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 (bench on RTL, CI) | same netlist |
| Cells at synthesis (`TargetEntries` 24) | about 50,000 | 46,864 (synthesis of commit `531ad18` onwards); 50,467 placed (`place-18`), 57,301 routed (`route-18` sign-off) | same netlist; 50,371 placed (`place-16s`) |
| Starting utilization | 50% base, about 55% short | 50.47% of the frozen core (die 239.112 x 119.070 um, 28,471.1 um2), `place-16` | 54.65% (die 239.112 x 114.480 um, 27,373.5 um2), `place-16s` |
| Die area goal | at most 28,471.1 um2 | 28,471.1 um2 (`route-15` sign-off, `goals` passes) | 27,373.5 um2 (floorplan; no sign-off run) |
| Placed worst setup slack at SS | no worse than -62 ps | +2.6 ps (`place-18`) | -22.3 ps (`place-16s`); +2.3 ps in the trial `place-18s` |
| Setup slack after the clock tree and repair, SS | 0 | -86.1 ps, placement parasitics (`cts-18`, missed) | -199.4 ps (`cts-16s`, missed: the widened legalization moved cells up to 35 um); -210.9 ps in the trial `cts-18s` |
| SLVT share of cells | at most 35% | 6.26% (`route-18`, `make check-slvt`) | 5.46% (`place-16s`) |
| Clock skew at every corner | at most 80 ps | 94.1 ps SS, 80.5 ps FF on placement parasitics (`cts-18`); routed: 205.3 ps SS, 176.3 ps FF, 185.2 ps TT in `route-18` by `make check-skew` (missed) | 73.9 ps SS, 56.7 ps FF on placement parasitics (`cts-16s`); not routed |
| Global-route overflow | 0 | 0 (`route-18`) | not run |
| Global-route timing before detailed routing | setup within 62.5 ps, hold met | setup -118.5 ps SS, hold -176.0 ps FF after repair (`route-18`, missed; routed in detail as a trial past the gate) | not run |
| Detailed-route markers | 0 | 0 after 14 iterations (`route-18`, met; `routing` check passes in its sign-off run) | not run |
| Routed setup / hold slack | 0 / 0 | -94.8 ps SS / -119.6 ps FF in the `route-18` sign-off (missed; the post-route repair stops, see State) | not run |
| DRC, LVS | clean | both pass in the `route-18` sign-off: no deck finding outside the stock classes (the deck on 58 of 288 windows, as the command draws them), 0 shorts, 0 of 58,855 nets open | not run |
| Static IR drop per rail | at most 3% | 1.87% VSS, 1.58% VDD (`route-18` sign-off, met) | not run |
| Proof against the RTL (`rtl`), equivalence, gate simulation | pass | pass (`route-18` sign-off) | not run |
| Idle against full-load standard-cell power | at most 15% | 11.2% (1.058 of 9.466 mW, `route-18`, `make check-idle-power`) | not run |
| Pins on their sides, short equal to base | as the plan | 440 pins pass (`route-12`, `make check-pins`); on `route-18` the check cannot run without the short outline's final database | passes on the floorplan against `route-12`; not run on a routed short outline |
| Scan chains shift end to end | every chain | 8 chains, 7,160 flops, on the final netlist of `route-18` (`make check-scan`) | not run |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (`signoff run --only mutants`, CI) | same RTL |
| Coverage of lines and branches | 90% | 98.8% / 98.3%, no exclusion (CI) | same RTL |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL, not signed off (`route-18`): 22 checks pass; fail: routing, drc and lvs only because their pending rows had nothing left to fail under (removed since); open: slack, clocks, electrical | no sign-off run |

## State

Nothing is signed off. The base outline's best whole `signoff run` is that of `route-18`, the first route
since `route-12` that the router finished with no marker. Routing, DRC (outside the classes that stock
blocks break), LVS, static drop, the proof against the RTL, equivalence, gate simulation, power, grid and
goals pass there. Slack, clocks and electrical stay open, each in `signoff/pending` with its figure and
cause. `route-18` was built through `make` as a trial with two settings off: `ROUTE_TIMING_GATE=0`,
because its global routes missed the gate (setup -118.5 ps, hold -176.0 ps), and `ROUTE_REPAIR_ROUTED=0`,
because the post-route repair of the `eco` stage stops on the routed block with GRT-0703 or RSZ-0074 in
every order tried so far. The short outline has reached its clock-tree stage (`cts-16s`, and the trial
`cts-18s`) and has no route, sign-off run or views.

The closure record (`runs/closure.rst`) follows the base outline's fixes class by class. What stands:
the wire estimates follow the extraction; the proof against the RTL passes since synthesis keeps the RTL's
state encoding; the M8/M9 mesh under the bumps holds the static drop under 2%; the legalization no longer
moves cells out of their clusters; repair on global routes with a fresh global route of the repaired block
brings the routed block within about 100 ps of setup; and the macro stacks, a grid step apart, let the
router converge (0 markers after 14 iterations in 2 h 48 min). What is open: the clock tree's long nets
(the builder moves branch buffers that fall on the SRAM band to the nearest channel, and one such leaf net,
`clknet_1_1__leaf__43814__copy1`, gives 451 ps of clock slew, the worst hold miss and the 205 ps of routed
skew; three attempts on these nets, `cts-17`, `cts-19t` and `cts-20t`, have not closed it), the post-route
repair, hold, and the short outline's legalization.

`make ci`, the test command, passes from a clean clone with an empty home folder (9 min 2 s at two threads on commit `d7b8c83`; 5 min 54 s at the default threads on commit
`9159b16`).

## Using the repository

You need the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` and KLayout's Python module for the layout picture, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state reset run, the flow through global placement with its own checks, `signoff run --early` on that database |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global and detailed placement, scan stitching |
| `make cts route finish views` | Clock tree with timing repair, routing, fill, extraction, GDS, and the hand-off views (abstract LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make signoff` | Both outlines from a clean tree to GDS, `signoff run` on each, and the project's own checks |
| `make project-checks`, `make project-checks-fault` | The project's own measurements (scan shift, SLVT share, utilization, pins, skew, idle power), and each of them failing on a bad input |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make congestion` | Global route of the placed block and a usage map of the horizontal and vertical tracks |
| `CHECK_DB=build/flow/cts.odb openroad -exit scripts/clock_arrivals.tcl` | Register and SRAM clock arrivals on the placement estimate and on global routes |
| `CHECK_DB=build/flow/cts.odb CLOCK_STAGES_OUT=FILE openroad -exit scripts/clock_stages.tcl` | Delay of every clock net's stage on the placement estimate and on global routes, from the net that grows most |
| `python3 scripts/worst_paths.py build/signoff/bpu-base/timing NAME runs/paths` | Worst slack, TNS and worst path of each mode, corner and check from a sign-off run's timing tables |
| `python3 scripts/marker_map.py build/flow/reports/route_drc.rpt` | Counts the detailed router's markers by rule and layer, and maps them over the die in 10 um bins |
| `$PYTHON_EXE scripts/layout_picture.py --wires build/flow/final.def runs/route_base.png` | Draws the routed block's signal wires (without `--wires`, the placed cells of a DEF) |
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the directed cases in `tests/cases` |
| `sh tests/macros/run.sh`, `sh tests/regs/run.sh` | Macro model and register-port tests |

Stages redo themselves when the content of their inputs changes. Outputs go to `build/`.

## Documents

The specification is `doc/plan.rst` with the port and register description in `doc/interface.rst`.
The review table is `doc/design_review.rst`. Runs are recorded in `runs/`.
