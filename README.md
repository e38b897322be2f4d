# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Routed base outline](runs/route_base.png)

The picture is the routed base outline of run `eco2-18` (`route-18` through both post-route repair rounds), its signal wires from M2 (blue) to M7 (red), drawn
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
| Cells at synthesis (`TargetEntries` 24) | about 50,000 | 46,864 (synthesis of commit `531ad18` onwards); 50,467 placed (`place-18`), 58,346 routed (`eco2-18`, `make check-slvt`; 58,096 in `eco-18`) | same netlist; 50,371 placed (`place-16s`) |
| Starting utilization | 50% base, about 55% short | 50.47% of the frozen core (die 239.112 x 119.070 um, 28,471.1 um2), `place-16` | 54.65% (die 239.112 x 114.480 um, 27,373.5 um2), `place-16s` |
| Die area goal | at most 28,471.1 um2 | 28,471.1 um2 (`route-15` sign-off, `goals` passes) | 27,373.5 um2 (floorplan; no sign-off run) |
| Placed worst setup slack at SS | no worse than -62 ps | +2.6 ps (`place-18`) | -22.3 ps (`place-16s`); +2.3 ps and -14.6 ps in the trials `place-18s` and `place-19s` |
| Setup slack after the clock tree and repair, SS | 0 | -31.2 ps, placement parasitics (`cts-24`, SLVT tree buffers, missed); -86.1 ps with LVT tree buffers (`cts-18`, repeated by `cts-21`) | -199.4 ps (`cts-16s`, missed: the widened legalization moved cells up to 35 um); -210.9 ps and -81.6 ps in the trials `cts-18s` and `cts-19s` |
| SLVT share of cells | at most 35% | 7.08% (`eco2-18`, `make check-slvt`) | 5.46% (`place-16s`) |
| Clock skew at every corner | at most 80 ps | 79.4 ps SS, 66.9 ps FF on placement parasitics (`cts-24`; 94.1 and 80.5 ps in `cts-18`); routed: 274.0 ps SS, 205.1 ps FF, 229.5 ps TT in `eco2-18` by `make check-skew` (missed; 244.5 ps SS in `eco-18`; 205.3 ps SS in `route-18`) | 73.9 ps SS, 56.7 ps FF on placement parasitics (`cts-16s`); not routed |
| Global-route overflow | 0 | 0 (`route-18`) | 4,215 after two rip-up rounds (`cts-18s`, diagnostic; `route-18s` stopped after 30 rounds), 6,115 in the trial `cts-19s` (missed) |
| Global-route timing before detailed routing | setup within 62.5 ps, hold met | setup -126.7 ps SS, hold -35.6 ps FF after repair (`route-24`, missed); -118.5 ps and -176.0 ps in `route-18`; both routed in detail as trials past the gate | not run |
| Detailed-route markers | 0 | 0 after 14 iterations (`route-18`), 0 after the first post-route round's 15 (`eco-18`) and after the second round's 22 (`eco2-18`, met; `routing` check passes); the SLVT tree's `route-25` stopped at 242 after ten iterations | not run |
| Routed setup / hold slack | 0 / 0 | -158.2 ps SS / -71.3 ps FF in the `eco2-18` sign-off (missed); -124.9 ps / -51.9 ps in `eco-18`'s; best setup -94.8 ps in `route-18`, before the repair | not run |
| DRC, LVS | clean | both pass in the `eco2-18` sign-off, as in `eco-18`'s and `route-18`'s: no deck finding outside the stock classes (the deck on 58 of 288 windows, as the command draws them), 0 shorts, 0 of 58,855 nets open | not run |
| Static IR drop per rail | at most 3% | `ir` passes in the `eco2-18` and `eco-18` sign-offs; 1.87% VSS, 1.58% VDD in `route-18`'s (met) | not run |
| Proof against the RTL (`rtl`), equivalence, gate simulation | pass | pass (`eco2-18` sign-off) | not run |
| Idle against full-load standard-cell power | at most 15% | 11.8% (1.138 of 9.614 mW, `eco2-18`, `make check-idle-power`) | not run |
| Pins on their sides, short equal to base | as the plan | 440 pins pass (`route-12`, `make check-pins`); on `eco-18` the check cannot run without the short outline's final database | passes on the floorplan against `route-12`; not run on a routed short outline |
| Scan chains shift end to end | every chain | 8 chains, 7,160 flops, on the final netlist of `eco2-18` (`make check-scan`) | not run |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (`signoff run --only mutants`, CI) | same RTL |
| Coverage of lines and branches | 90% | 98.8% / 98.3%, no exclusion (CI) | same RTL |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN, not signed off (`eco2-18`): 25 checks pass; open: slack (setup -158.2 ps SS, hold -71.3 ps FF), clocks (port skew 187.5 ps SS; clock slew now passes, 211.1 ps on 69 pins in `eco-18`), electrical (12 to 14 pins over 320 ps, one output over its capacitance limit) | no sign-off run |

## State

Nothing is signed off. The base outline's latest whole `signoff run` is that of `eco2-18`: the committed
flow (commit `a75c12b`) took `route-18`'s routed block through both post-route repair rounds (`eco-18`, then
`eco2-18`). Routing (0 markers), DRC (outside the classes that stock blocks break), LVS, static drop, the proof
against the RTL, equivalence, gate simulation, power, grid and goals pass, and the clock-slew item of `clocks`
now passes. Slack, clocks (port skew) and electrical stay open, each in `signoff/pending` with its figure and
cause. The best whole run on setup stays `eco-18` (-124.9 ps at SS, hold -51.9 ps at FF, commit `c7eae57`),
whose first round mended most of the hold miss of `route-18` (-119.6 ps at FF). Both runs were built through
`make` with `ROUTE_TIMING_GATE=0`, because `route-18`'s global routes missed the gate (setup -118.5 ps, hold
-176.0 ps).

Since commit `fef2a68` the clock tree is built of SLVT buffers. On the same placement (rebuilt from an
empty build folder as `place-21`, equal to `place-18`) the tree stage then reads setup -31.2 ps at SS after
repair against -86.1 ps, skew 79.4 ps against 94.1 ps at SS and insertion delay 432.8 ps against 471.2 ps
(`cts-24` against `cts-21`), and after the routing stage's repair its second global route reads setup
-126.7 ps at SS and hold -35.6 ps at FF against -118.5 ps and -176.0 ps in `route-18` (closure record, step 6).
Its detailed route had reached 1,081 markers after four iterations in 2 h 55 min (`route-18`: 871 at the same
point, and no marker after 14 iterations in 2 h 48 min) when the session's time ran out, and it was stopped.
Since commit `98598f9` global and detailed routing are separate stages (`make route-global`, `make route`), and
`route-25` routed the same global routes in detail again: 242 markers after ten iterations and 5 h 26 min
(`route-18`: 33), stopped at the session's end (closure record, step 7). So the SLVT tree has no routed figure
and no sign-off run, and on this machine, which runs the test command at half the speed of the one that ran
`route-18`, a detailed route of the block outlasts a session's working time (`signoff/pending`,
`detailed_route_time`). Since commit `b9663c8` the router writes a snapshot after every iteration and
`make route ROUTE_RESUME=1` goes on from the last one. `route-26` routed the same global routes a third time
with snapshots (the same markers as `route-25` at every iteration, 242 after its tenth iteration when it
was stopped at the session's end); its snapshot after the fifth iteration (587 markers), extracted and timed by
`scripts/snapshot_timing.tcl`, reads setup -106.5 ps at SS, hold -24.0 ps at FF and skew 196.8 ps at SS, so
the SLVT tree mends hold on routed wires but keeps neither its balance nor setup (closure record, step 8). A plain resume of its last snapshot (`route-27`) spent
two incremental iterations of about half an hour that changed nothing and stopped in the third with DRT-1231;
since commit `15d79f1` a resume runs in the router's single steps, and `route-28` took the snapshot from 242
to 97 markers after iteration 12 in 2 h 36 min, where the router stopped mending: 95 of them lie in one strip at
the top of the centre channel, where the tree builder stacked the root and level-two buffers of several gated
subtrees with their double-spaced trunks (closure record, step 9). Its snapshot after iteration 12, extracted and timed the same way, reads setup -106.6 ps at SS, hold -24.7 ps at
FF and skew 196.3 ps at SS, within 1 ps of the one after the fifth iteration, and is kept for the next resume.
Timed on their guides, those global routes miss setup first on input paths of the
retire group that cross the block with one buffer every 80 to 120 um (-151.7 ps at SS) and on the resteer
loop into the target-buffer macros (-123.9 ps), each with 60 to 70 ps of clock arrival against it from the
tree's delay buffers.

A second repair round, `make eco2` (commit `a75c12b`, run only with `ECO2=1` since commit `2d07dce`), follows on the first round's routed and extracted
block: it reads the SPEF before the SDC (so the port budgets take sign-off's reference register), splits the
slow clock nets into pin groups of at most 20 um, buffers the long wires of failing setup paths, and repairs
setup and hold. Its run `eco2-18` routed its 2,258 changed nets to no marker in 4 h 30 min, but on its
extracted wires it reads setup -158.2 ps at SS (290 endpoints, TNS -11.10 ns) and hold -71.3 ps at FF, worse
than `eco-18`, where its estimates had read -70.8 ps and +10.1 ps: its wire buffers on nets that cross the
SRAM band cannot stand on the wire, and their new nets are timed from estimates that miss the detour (closure
record, step 5). Its whole sign-off run reads setup -158.2 ps at SS, hold -71.3 ps at FF, port skew 187.5 ps and 12 pins over 320 ps at SS, and its clock-slew item passes. The first round reads the SPEF before the SDC since commit `8fc93d1`,
and the second round has a slew step since commit `4b1f594`; neither has run through the flow. `eco-18` keeps the best routed setup of a whole run (-124.9 ps at SS).

The short outline has no route: its global route does not clear its overflow (4,215 after two rip-up rounds
against 328 for the base, and `route-18s` spent its 30 rounds without clearing it). Capping the west strip
below the checkpoint macro (trial `cts-19s`) cleared that strip and improved the tree stage's setup to
-81.6 ps, but moved the overflow into the centre channel (6,115). The short outline's demand on the tracks is
10 to 12% above the base's on 5% fewer tracks; it has no sign-off run, no views, and `make check-pins` and
`equiv` against the base have not run on it.

The closure record (`runs/closure.rst`) follows the base outline's fixes class by class. What stands:
the wire estimates follow the extraction; the proof against the RTL passes since synthesis keeps the RTL's
state encoding; the M8/M9 mesh under the bumps holds the static drop under 2%; the legalization no longer
moves cells out of their clusters; the macro stacks, a grid step apart, let the router converge; and the
post-route stage runs on the routed block and its changed nets route to no marker. What is open: the clock
tree's long nets (three attempts before routing, `cts-17`, `cts-19t` and `cts-20t`, and the post-route clock
step of `eco-18` have not closed them), the post-route repair's estimates and the long wires that it may not
buffer, setup and hold, and the short outline's routability.

`make ci`, the test command, passes from a clean clone with an empty home folder (11 min 2 s on commit `15d79f1` beside a detailed route on one thread, 9 min 48 s on commit `e5db878`, 7 min 57 s on commit `a57882c` and 8 min 47 s on commit `eba5851` on an idle machine of 15 cores, 8 min 16 s on commit `fef2a68` beside a detailed route at twelve threads; 4 min 13 s on commit `64a6f23` on an earlier machine).

## Using the repository

You need the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` and KLayout's Python module for the layout picture, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state reset run, the flow through global placement with its own checks, `signoff run --early` on that database |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global and detailed placement, scan stitching |
| `make cts route-global route eco eco2 finish views` | Clock tree with timing repair, global routing with repair on the global routes (its database carries the routes as guides, so a change to detailed routing alone starts from it), detailed routing, the repair round on the routed block, fill, extraction, GDS, and the hand-off views (abstract LEF, Liberty for each corner, netlist, SPEF, SDC); the second repair round (`eco2`, timed from the first one's extracted wires) runs only with `ECO2=1`, since its run `eco2-18` read worse than the first round alone |
| `make signoff` | Both outlines from a clean tree to GDS, `signoff run` on each, and the project's own checks |
| `make project-checks`, `make project-checks-fault` | The project's own measurements (scan shift, SLVT share, utilization, pins, skew, idle power), and each of them failing on a bad input |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make congestion` | Global route of the placed block and a usage map of the horizontal and vertical tracks |
| `make route ROUTE_RESUME=1` | Goes on with a stopped detailed route from its last iteration snapshot (`build/flow/route_snapshots/drt_iterN.odb`), if the snapshot's key (`build/flow/stamps/route_snapshot.hash`: the global routes, the layer settings, tools and platform) matches; it stops with an error if it does not, or if there is no snapshot. A fresh route writes a snapshot after every iteration; a resumed one runs in the router's single steps (one incremental step, then the router's schedule from the iteration after the snapshot's) and writes its snapshot when it ends. `ROUTE_RESUME_MINUTES=M` starts no further iteration once the longest so far would pass M minutes; `ROUTE_RESUME_UNROUTE='inst/pin ...'` removes the wires of those pins' nets first, for a resume that stopped with DRT-1231; an unknown pin stops the stage with an error (seen) |
| `CHECK_DB=build/flow/route_snapshots/drt_iterN.odb PATHS_OUT=DIR openroad -exit scripts/snapshot_timing.tcl` | Timing of an unfinished detailed route: extracts the snapshot's wires as the routing stage does and writes the slack at each corner, endpoint tables, the worst paths in full and the SPEF; nets under a marker are timed on their unfinished wires, so the figures are no sign-off figure |
| `CHECK_DB=build/flow/route_global.odb PATHS_OUT=DIR openroad -exit scripts/global_route_paths.tcl` | Timing of the global-route database on its own guides: slack at each corner, endpoint tables of setup and hold, and the worst paths in full |
| `CHECK_DB=build/flow/cts.odb openroad -exit scripts/clock_arrivals.tcl` | Register and SRAM clock arrivals on the placement estimate and on global routes |
| `CHECK_DB=build/flow/cts.odb CLOCK_STAGES_OUT=FILE openroad -exit scripts/clock_stages.tcl` | Delay of every clock net's stage on the placement estimate and on global routes, from the net that grows most |
| `CHECK_DB=build/flow/eco.odb CHECK_SPEF=build/flow/eco.spef CLOCK_PATHS_OUT=FILE openroad -exit scripts/clock_paths.tcl`, then `python3 scripts/clock_paths_summary.py FILE` | Every clock pin of a routed block traced back to the clock pin: late arrival at SS, the tree builder's delay stages, the flow's balance stages and the post-route clock-step buffers on its path, grouped by root gate |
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
