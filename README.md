# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Routed base outline](runs/route_base.png)

The picture is the routed base outline of run `route-12`, its signal wires from M2 (blue) to M7 (red): the
SRAM columns along the south edge with the wide centre channel, the logic strip above them, and the
in-flight queue macro by the west pins. The placed outline of run `place-9` is in `runs/place_base.png`.

## Targets and results

Release 1.0 has not been cut: neither outline is signed off (see State). The RTL is frozen at commit
`b7c4685`; the function and CI figures come from that RTL. Each layout figure names its run, and the run
table (`runs/runs.rst`) and the closure record (`runs/closure.rst`) give each run's commit and settings.
Timing figures rest on typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Base outline | Short outline |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 (bench on RTL, CI) | same netlist |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 (bench on RTL, CI) | same netlist |
| Cells at synthesis (`TargetEntries` 24) | about 50,000 | 46,864 (synthesis of commit `531ad18` onwards, `place-16`); 50,199 placed | same netlist; 50,371 placed (`place-16s`) |
| Starting utilization | 50% base, about 55% short | 50.47% of the frozen core (die 239.112 x 119.070 um, 28,471.1 um2), `place-16` | 54.65% (die 239.112 x 114.480 um, 27,373.5 um2), `place-16s` |
| Die area goal | at most 28,471.1 um2 | 28,471.1 um2 (`route-15` sign-off, `goals` passes) | 27,373.5 um2 (floorplan; no sign-off run) |
| Placed worst setup slack at SS | no worse than -62 ps | -20.7 ps (`place-16`) | -22.3 ps (`place-16s`) |
| Setup slack after the clock tree and repair, SS | 0 | -72.3 ps, placement parasitics (`cts-16`, missed) | -199.4 ps (`cts-16s`, missed: the widened legalization moved cells up to 35 um) |
| SLVT share of cells | at most 35% | 5.44% (`place-16`) | 5.46% (`place-16s`) |
| Clock skew at every corner | at most 80 ps | 68.5 ps SS, 71.7 ps FF on placement parasitics (`cts-16`); routed: 158.0 ps SS in `route-12` by `make check-skew` (missed) | 73.9 ps SS, 56.7 ps FF on placement parasitics (`cts-16s`); not routed |
| Global-route overflow | 0 | 0 (`route-16`) | not run |
| Global-route timing before detailed routing | setup within 62.5 ps, hold met | setup -114.4 ps SS, hold -35.8 ps FF after repair (`route-16`, missed; routed in detail as a trial) | not run |
| Detailed-route markers | 0 | 5 after the router's 64 iterations (`route-16`, trial; missed: five at the seams of the macro stacks, now a grid step apart in the floorplan, not yet routed); 35,811 after the first iteration | not run |
| Routed setup / hold slack | 0 / 0 | -72.3 ps SS / -34.5 ps FF on the flow's own extraction of `route-16`'s routed block with its five markers (missed; no sign-off run); -337.4 ps / -121.9 ps in the `route-15` sign-off | not run |
| DRC, LVS | clean | open: deck findings (M4.AUX.3 447 and more), 997 LVS shorts (`route-15` sign-off) | not run |
| Static IR drop per rail | at most 3% | 1.86% VSS, 1.34% VDD (`route-15` sign-off, met) | not run |
| Proof against the RTL (`rtl`), equivalence, gate simulation | pass | pass (`route-15` sign-off) | not run |
| Idle against full-load standard-cell power | at most 15% | 10.4% (`route-12`, `make check-idle-power`) | not run |
| Pins on their sides, short equal to base | as the plan | 440 pins pass (`route-12`, `make check-pins`) | passes on the floorplan against `route-12`; not run on a routed short outline |
| Scan chains shift end to end | every chain | 8 chains on the routed netlist of `route-12` (`make check-scan`) | not run |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (`signoff run --only mutants`, CI) | same RTL |
| Coverage of lines and branches | 90% | 98.8% / 98.3%, no exclusion (CI) | same RTL |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL, not signed off (`route-15`): 20 checks pass; fail: record; open: routing, drc, lvs, slack, clocks, electrical | no sign-off run |

## State

Nothing is signed off. The base outline's best whole `signoff run` is that of `route-15` (a trial with one
detailed-route iteration and no repair after routing): the proof against the RTL, static drop, equivalence,
gate simulation, power, grid and goals pass, and routing, DRC, LVS, slack, clocks and electrical stay open,
each in `signoff/pending` with its figure and cause. The short outline has reached its clock-tree stage
(`cts-16s`) and has no route, sign-off run or views.

The closure record (`runs/closure.rst`) follows the base outline's fixes class by class. What stands:
the wire estimates now follow the extraction (setup after the tree and routed setup within 1 ps in `route-15`); the
proof against the RTL passes since synthesis keeps the RTL's state encoding; the M8/M9 mesh under the bumps
holds the static drop under 2%; the legalization that moved cells out of their clusters is fixed (setup
after the tree -72.3 ps in `cts-16`, against -336.5 ps in `cts-15`); repair from global routes and a fresh
global route of the repaired block take the global-route timing from -290.0 ps and -158.5 ps (setup at SS,
hold at FF) to -114.4 ps and -35.8 ps (`route-16`). What is open: the router's markers (`route-16` converged from 35,811 to 5
after 64 iterations, all at the seams of the macro stacks, which the floorplan now opens by one
grid step; not yet routed), the clock tree on routed wires (one long clock net
of the predict branch doubles its delay on global routes; a trial tree that moves the buffers of long clock nets,
`cts-17t`, halves the spread of register arrivals on global routes but left setup after repair on global routes
94 ps worse in `route-17g`, so it is not in the flow), hold at the SRAM inputs, and the short outline's
legalization, which moved cells up to 35 um and cost 97 ps of setup.

`make ci`, the test command, passes from a clean clone with an empty home folder (5 min 54 s on commit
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
