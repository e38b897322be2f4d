# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Routed base outline](runs/route31_base.png)

The picture is the routed base outline of run `fin-31` (the RTL of commit `cd5a316`), its signal wires from
M2 (blue) to M7 (red), drawn from the final DEF by `scripts/layout_picture.py --wires`. The short outline's
`fin-31s` is drawn the same way in `runs/route31s_short.png`.

## Targets and results

Release 1.0 has not been cut: neither outline is signed off (see State). The RTL was frozen at commit
`b7c4685` and mended after that, in commits `14c9462` to `cd5a316`. The function and CI figures come from
the present RTL, and so do the layout figures of the runs whose names end in `-31` or `-31s`, which ran from
an empty build folder with the committed flow and its defaults. Earlier layout figures are kept in the run
table (`runs/runs.rst`) and the closure record (`runs/closure.rst`) with each run's commit and settings, and
are not figures of the present block. Timing figures rest on typical-only SRAM views derated by 10%, so they
are estimates.

| Target | Limit | Base outline | Short outline |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 (bench on RTL, CI) | same netlist |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 (bench on RTL, CI) | same netlist |
| Cells at synthesis (`TargetEntries` 24) | about 50,000 | 48,204 (`synth-31`); 52,012 placed (`place-31`); 59,550 routed (`fin-31`, `make check-slvt`) | same netlist; 51,945 placed (`place-31s`); 59,487 finished (`fin-31s`, `make check-slvt`) |
| Starting utilization | 50% base, about 55% short | 50.00% by the plan's count (die 241.812 x 119.070 um, sized from the netlist; `make check-utilization`, met) | 54.36% by the plan's count (die 241.812 x 114.210 um, 18 rows or 4.08% of the block's height removed, met) |
| Die area goal | at most 28,900 um2 | 28,792.6 um2 (`goals` passes in the `fin-31` sign-off) | 27,617.3 um2 (`goals` passes in the `fin-31s` sign-off) |
| Placed worst setup slack at SS | no worse than -62 ps | +1.5 ps (`place-31`) | +2.2 ps (`place-31s`) |
| Setup slack after the clock tree and repair, SS | 0 | -168.2 ps, placement parasitics (`cts-31`, missed: the return stack's restore from the checkpoint macro) | -42.6 ps (`cts-31s`, missed) |
| SLVT share of cells | at most 35% | 8.87% routed (`fin-31`, `make check-slvt`); 5.38% placed (`place-31`) | 11.08% finished (`fin-31s`, `make check-slvt`); 5.76% placed (`place-31s`) |
| Clock skew at every corner | at most 80 ps | routed: 152.6 ps SS, 124.9 ps FF, 132.1 ps TT (`fin-31`, `make check-skew` on the final database with its own SPEF, missed); 74.4 ps SS, 63.9 ps FF on placement parasitics (`cts-31`) | routed: 174.3 ps SS, 136.1 ps FF, 148.0 ps TT (`fin-31s`, `make check-skew`, missed); 73.5 ps SS, 64.0 ps FF on placement parasitics (`cts-31s`) |
| Global-route overflow | 0 | 0 after the first global route, 3 after the repair on the global routes (`route-31`, kept for the detailed router; missed) | 109 after the first global route, 70 after the repair (`route-31s`, kept; missed) |
| Global-route timing before detailed routing | setup within 62.5 ps, hold met | after repair: setup -180.1 ps SS, hold -80.7 ps SS and -82.6 ps FF; before it -129.2, -61.1 and -49.2 ps (`route-31`, missed) | after repair: setup -207.6 ps SS, hold -56.2 ps SS and -108.5 ps FF (`route-31s`, missed) |
| Detailed-route markers | 0 | 0 after 10 iterations in 56 minutes (`route-31`); `routing` passes in the `fin-31` sign-off (met) | missed: the detailed route does not converge (159 markers after iteration 14, then 29 minutes on one thread without finishing a tenth of iteration 15, `route-31s2`); `route-31s3` kept 175 markers after 14 iterations, and `routing` fails in the `fin-31s` sign-off (215 markers, all in the north end of the centre channel) |
| Routed setup / hold slack | 0 / 0 | -107.7 ps SS / -62.0 ps SS, -65.3 ps FF in the `fin-31` sign-off, without the post-route repair (missed) | -185.4 ps SS / -28.4 ps SS, -82.7 ps FF in the `fin-31s` sign-off, with 175 router markers kept (missed) |
| DRC, LVS | clean | both pass in the `fin-31` sign-off: no deck finding outside the rules that stock blocks break | both fail in the `fin-31s` sign-off on the kept router markers: 6 deck markers in three rules, 29 shorts (missed) |
| Static IR drop per rail | at most 3% | 1.90% at most, `ir` passes in the `fin-31` sign-off (met) | 1.91% at most, `ir` passes in the `fin-31s` sign-off (met) |
| Proof against the RTL (`rtl`), equivalence, gate simulation | pass | all three pass in the `fin-31` sign-off (met) | all three pass in the `fin-31s` sign-off, and so does `frozen` against `fin-31`'s netlist and pin order (met) |
| Idle against full-load standard-cell power | at most 15% | 13.2% (1.478 of 11.198 mW, `fin-31`, `make check-idle-power`, met) | 12.6% (1.461 of 11.583 mW, `fin-31s`, met) |
| Pins on their sides, short equal to base | as the plan | 440 pins on their sides and out of the top 4.86 um in the floorplan (`make check-floorplan`) | the 440 pins at the base's places, `make check-pins` on `fin-31` and `fin-31s` (met) |
| Scan chains shift end to end | every chain | 8 chains, 7,167 flops, on the final netlist of `fin-31` (`make check-scan`, met) | 8 chains, 7,167 flops (`fin-31s`, met) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 (`signoff run --only mutants` and CI, with directed step 49; 27 of 30 in the `fin-31` sign-off, before it) | 28 of 30 / 18 of 20 in the `fin-31s` sign-off |
| Coverage of lines and branches | 90% | 99.0% / 98.8%, no exclusion (`fin-31` sign-off, CI) | same RTL |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL, not signed off (`fin-31`): 25 checks pass, `rtl` among them; failed: `record` (the record held `fin-30`'s figures and now holds this run's); open: slack, clocks (clock slew 212.2 ps at TT, port skew 71.9 ps against 62.5 ps), electrical (22 to 92 pins over 320 ps) | SIGNOFF FAIL, not signed off (`fin-31s`, 175 router markers kept): 23 checks pass, `rtl`, `frozen` and `ir` among them; failed: `routing`, `drc`, `lvs` (the markers), `record` (now holds this run's figures); open: slack, clocks (clock slew 136.6 ps at TT, port skew 69.7 ps), electrical (120 to 253 pins) |

## State

Nothing is signed off. The present RTL (commit `cd5a316`) is routed in the base outline with no marker, and
its whole sign-off run (`fin-31`) fails on timing, clock slew and pin slew. In the short outline the detailed
route does not converge, so that outline was finished with 175 router markers kept, and its whole sign-off
run (`fin-31s`) fails on routing, DRC and LVS as well.

The RTL was mended after its freeze. F2 now reads the target that a target register held when the block hit
it, even when a hint rewrites the register at that edge (directed step 43). A virtual branch of an indirect
search is kept in an entry of its own, so it never makes a real branch search (step 44 and the case
`r04_virtual_jump`). A search that finds no target goes on at the target of the branch's own entry instead
of waiting for a redirect, so a real indirect entry that the code no longer matches cannot stop fetch (step
48). A hint's prefill waits for every older retire's training, also behind redirects and after a push-out
from the retire queue (steps 45 and 46). Both resets are sampled at D by their synchronizers, so every use
sees their assertion at a clock edge, and `make check-reset` follows each reset pin through the RTL and fails
on the earlier synchronizers (step 47 covers the reset address's clk-side synchronizer). Each new step failed
on the RTL before its mend. Step 49 holds an indirect block in F1 across a hint's lookup of another row of its
global macro, so that a copy of the global counters that loads on every table edge (mutant 7) is caught
whatever the macro drives while idle. The target registers' targets are a packed array, so synthesis keeps one flop
name per entry and signoff's `rtl` proof pairs them. On the present RTL the testbench passes with no lost
cycle, a fetch rate of 61% and a redirect latency of 3 cycles, and CI passes.

The base die follows the netlist at 50% starting utilization (241.812 x 119.070 um, 28,792.6 um2, within the
goal of 28,900 um2), and the short outline removes 18 rows from it. The committed flow, with its defaults,
took both outlines from an empty build folder through synthesis (48,204 cells), placement, the clock-tree
stage and the global route, which now takes the clock nets' non-default rules off and keeps its overflow for
the detailed router. The base's first global route ended with no overflow. Its repair on the global routes
made setup worse by 50.9 ps and hold by 21.5 ps, which is the next cause to take up. The detailed route
(`route-31`) reached no marker after 10 iterations in 56 minutes at eight threads, and the finish stage
leaves out the post-route repair by default, because its incremental reroute detoured on `route-30`
(`eco_repair`). The whole `signoff run` of `fin-31` ends `SIGNOFF FAIL` with 25 checks passing, `rtl`,
routing, DRC, LVS, static drop (1.90%), equivalence, gate simulation, mutants and coverage among them. Setup
misses by 107.7 ps at SS (the return stack's restore from the checkpoint read), hold by 65.3 ps at FF (scan
shift pairs), clock slew by 152 ps at TT and port skew by 9.4 ps, 22 to 92 pins are over the slew limit, and
`record` failed on the previous run's figures, which `runs/signoff.csv` now replaces. `make check-skew` reads
152.6 ps at SS on the final database. `make check-scan`, `check-slvt` (8.87%), `check-utilization` and
`check-idle-power` (13.2%) pass. Every item is in `signoff/pending`, and the closure record, step 12, has the
figures and the causes.

The short outline (18 rows removed, 4.08% of the block's height) took the same netlist through placement
(`place-31s`, +2.2 ps at SS), the clock-tree stage (`cts-31s`: skew 73.5 ps at SS on placement parasitics,
setup -42.6 ps after repair) and the global route (109 of overflow, 70 after the repair). Its detailed route
gives the same markers at eight and twelve threads and stalls at the north end of the centre channel between
global macro 3 and way 0 of the target buffer, where the global route kept its overflow: 159 markers after
iteration 14, then 29 minutes on one thread without finishing a tenth of iteration 15 (`route-31s2`). The
resume from a snapshot does not serve here (`route_resume`). So `route-31s3` stopped after 14 iterations with
its 175 markers kept (`ROUTE_ALLOW_VIOLATIONS=1 ROUTE_END_ITERATION=13`), and `fin-31s` was finished and run
through `signoff run` once: `SIGNOFF FAIL` with 23 checks passing, `rtl`, `frozen`, `equiv`, `gatesim`, `ir` (1.91%) and
`mutants` among them. `routing` (215 markers), `drc` (6 markers) and `lvs` (29 shorts) fail on the markers,
setup misses by 185.4 ps at SS and hold by 82.7 ps at FF, and clock slew, port skew and pin slew are open.
`make check-scan`, `check-slvt` (11.08%), `check-utilization`, `check-pins` and `check-idle-power` (12.6%)
pass on it, and `check-skew` reads 174.3 ps at SS. The hand-off views are written from `fin-31` and read back
within 8.0 ps of the block at SS (`make views views-check`). Each item is in `signoff/pending`, and the
closure record, step 13, has the figures and the cause.

`make signoff` builds both outlines to GDS, runs `signoff run` on each, and then the project's own checks for
each outline on its own final database. For `fin-31` and `fin-31s` its steps ran one by one, with the same
defaults except the short outline's stopped route, so that the two outlines could share the machine
(`layout_present_rtl`).

Layouts of earlier RTL (`route-18` to `eco2-18`, the SLVT tree's `route-24` to `route-28`, and `route-30`
to `fin-30s` of commit `6882b03`) are kept in the run record and the closure record, steps 1 to 11; they are
not figures of the present block.

`make ci`, the test command, passes from a clean clone with an empty home folder (5 min 28 s on commit
`3b7e5c1`, on a machine of 15 cores beside a detailed route).

## Using the repository

You need the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` and KLayout's Python module for the layout picture, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state reset run, the reset check and its fault twin, the flow through global placement with its own checks, `signoff run --early` on that database |
| `make check-reset`, `make check-reset-fault` | Follows the assertion of `rst_n` and `reg_rst_n` through the RTL, through logic and through asynchronous flop pins, and fails where either reaches anything but a synchronizer's first stage; the fault twin runs it on synchronizers whose second stage the pin sets at once, as before commit `75a029d` |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global and detailed placement, scan stitching |
| `make cts route-global route eco eco2 finish views` | Clock tree with timing repair, global routing with repair on the global routes (its database carries the routes as guides, so a change to detailed routing alone starts from it), detailed routing, the repair round on the routed block (it reads and reports only, unless `ROUTE_REPAIR_ROUTED=1`), fill, extraction, GDS, and the hand-off views (abstract LEF, Liberty for each corner, netlist, SPEF, SDC); the second repair round (`eco2`, timed from the first one's extracted wires) runs only with `ECO2=1`, since its run `eco2-18` read worse than the first round alone |
| `make signoff` | Both outlines from a clean tree to GDS, `signoff run` on each, and the project's own checks for each outline on its final database |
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
