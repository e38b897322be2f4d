# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Routed base outline](runs/route_base.png)

The picture is the routed base outline of run `eco2-18` (`route-18` through both post-route repair rounds), on
the RTL before its mends, its signal wires from M2 (blue) to M7 (red), drawn from the final DEF by
`scripts/layout_picture.py --wires`. The present RTL has no routed layout; its placed base outline (run
`place-30`, drawn by `make picture`) is in `runs/place_base.png`.

## Targets and results

Release 1.0 has not been cut: neither outline is signed off (see State). The RTL was frozen at commit
`b7c4685` and mended after that, in commits `14c9462` to `6882b03`. The function and CI figures come from
the present RTL, and so do the layout figures of the runs whose names end in `-30` or `-30s`. Runs ending in `-29`,
`-29t`, `-29s` and `-29st` are of the RTL of commit `e5d0f00`, which differs from the present one only in
the timing of the hint intake's count of older retires (proved equal at its outputs). Every other layout
figure, each routed one included, is of the RTL before the mends and is kept as the best that the flow has
reached, not as a figure of the present block. The run table (`runs/runs.rst`) and the closure record
(`runs/closure.rst`) give each run's commit and settings. Timing figures rest on typical-only SRAM views
derated by 10%, so they are estimates.

| Target | Limit | Base outline | Short outline |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 (bench on RTL, CI) | same netlist |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 (bench on RTL, CI) | same netlist |
| Cells at synthesis (`TargetEntries` 24) | about 50,000 | 48,293 (synthesis of commit `6882b03`); 52,240 placed (`place-30`); 59,957 routed (`fin-30`, `make check-slvt`) | same netlist; 51,920 placed (`place-30s`) |
| Starting utilization | 50% base, about 55% short | 51.06% by the plan's count on the frozen core (die 239.112 x 119.070 um, 28,471.1 um2), missed: the die-area goal keeps the die of the netlist before the mends (`utilization_frozen_die`); 52.37% of placed cells (`place-30`) | 55.56% by the plan's count (die 239.112 x 114.210 um, 27,309.0 um2, 18 rows or 4.08% of the block's height removed); 56.69% of placed cells (`place-29s`) |
| Die area goal | at most 28,471.1 um2 | 28,471.1 um2 (`goals` passes in the `fin-30` sign-off) | 27,309.0 um2 (`goals` passes in the `fin-30s` sign-off) |
| Placed worst setup slack at SS | no worse than -62 ps | +1.5 ps (`place-30`) | +0.7 ps (`place-30s`) |
| Setup slack after the clock tree and repair, SS | 0 | -178.2 ps, placement parasitics (`cts-30`, missed: all of the 30 worst endpoints are the return stack's restore from the checkpoint macro) | -76.7 ps (`cts-30s`, missed) |
| SLVT share of cells | at most 35% | 10.64% routed (`fin-30`, `make check-slvt`); 6.42% placed (`place-30`) | 9.77% routed (`fin-30s`, `make check-slvt`) |
| Clock skew at every corner | at most 80 ps | routed: 330.3 ps SS, 190.3 ps FF, 235.8 ps TT (`fin-30`, `make check-skew` on the final database with its own SPEF, missed); 69.1 ps SS, 65.4 ps FF on placement parasitics (`cts-30`) | routed: 128.1 ps SS, 105.5 ps FF, 110.4 ps TT (`fin-30s`, `make check-skew`, missed); 64.6 ps SS, 61.0 ps FF on placement parasitics (`cts-30s`) |
| Global-route overflow | 0 | missed: `route-30t` (rules taken off, overflow kept) 111 after repair, which the detailed route of `route-30` cleared; with the committed settings the stage stops on its overflow (`route-29`; `route-30g` with less derating on M4 and M6: 48) | missed: `route-30st` (rules taken off, overflow kept) 555 after repair, 522 before |
| Global-route timing before detailed routing | setup within 62.5 ps, hold met | `route-30t` (overflow kept): setup -237.7 ps SS, hold -129.4 ps SS and -73.1 ps FF after repair (missed) | `route-30st` (overflow kept): setup -233.6 ps SS, hold -25.1 ps FF after repair (missed) |
| Detailed-route markers | 0 | 0 after 13 iterations in 47 minutes (`route-30`), 0 after the post-route round (`eco-30`); `routing` passes in the `fin-30` sign-off (met) | 0 after 22 iterations in 1 h 55 min (`route-30s`, from `route-30st`'s global routes, overflow kept) |
| Routed setup / hold slack | 0 / 0 | -195.0 ps SS / -86.0 ps SS, -50.0 ps FF in the `fin-30` sign-off, without the post-route repair (missed); the committed repair read -645.9 ps / -384.8 ps FF (`eco-30`, its rerouted nets detoured); before the mends: -124.9 ps / -51.9 ps FF (`eco-18`) | -178.0 ps SS / -8.4 ps SS, -19.9 ps FF in the `fin-30s` sign-off, without the post-route repair (missed) |
| DRC, LVS | clean | both pass in the `fin-30` sign-off: no deck finding outside the 18 rules that stock blocks break (the deck on 58 of 288 windows, as the command draws them) | both pass in the `fin-30s` sign-off |
| Static IR drop per rail | at most 3% | 1.88% at most, `ir` passes in the `fin-30` sign-off (met) | 2.29% at most, `ir` passes in the `fin-30s` sign-off (met) |
| Proof against the RTL (`rtl`), equivalence, gate simulation | pass | `fin-30` sign-off: `equiv` and `gatesim` pass; `rtl` fails (243 registers and 112 macro inputs not shown equal: synthesis names the target registers' targets as a memory, `entry_target[0..2][0..367]`, so entries 1 and 2 find no partner; `bpu:rtl`) | `fin-30s` sign-off: `equiv`, `gatesim` and `frozen` pass; `rtl` open for the same cause (243 registers, 110 macro inputs) |
| Idle against full-load standard-cell power | at most 15% | 12.3% (1.444 of 11.697 mW, `fin-30`, `make check-idle-power`, met) | 12.6% (1.432 of 11.323 mW, `fin-30s`, met) |
| Pins on their sides, short equal to base | as the plan | 440 pins on their sides and out of the top 4.86 um in the floorplan (`make check-floorplan`); `make check-pins` passes on `fin-30` and `fin-30s` | the 440 pins keep the base's places (`make check-pins`, met) |
| Scan chains shift end to end | every chain | 8 chains, 7,168 flops, on the final netlist of `fin-30` (`make check-scan`, met) | 8 chains, 7,168 flops (`fin-30s`, met) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (`signoff run --only mutants`, CI) | same RTL |
| Coverage of lines and branches | 90% | 98.8% / 98.6%, no exclusion (CI) | same RTL |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF FAIL, not signed off (`fin-30`): 24 checks pass; failed: `rtl` (`bpu:rtl`), `record` (the record then held `eco2-18`'s figures and now holds this run's); open: slack, clocks (clock slew 146.0 ps at TT), electrical (96 to 179 pins over 320 ps, one output over its capacitance limit) | SIGNOFF FAIL, not signed off (`fin-30s`): 25 checks pass, `frozen` against `fin-30` included; failed: `record` (no short figures were recorded; they now are); open: `rtl`, slack (setup -178.0 ps SS, hold -19.9 ps FF), clocks (clock slew 129.7 ps at TT), electrical (85 to 210 pins over 320 ps, 5 over their capacitance limit) |

## State

Nothing is signed off. The present RTL is routed in the base outline and has had one whole sign-off run
there (`fin-30`), which fails; the short outline is routed with no marker and its whole sign-off run (`fin-30s`) fails on the same items.

The RTL was mended after its freeze. F2 now reads the target that a target register held when the block hit
it, even when a hint rewrites the register at that edge (directed step 43). A virtual branch of an indirect
search is kept in an entry of its own, so it never makes a real branch search or wait (step 44 and the case
`r04_virtual_jump`). A hint's prefill waits for every older retire's training, also behind redirects and
after a push-out from the retire queue (steps 45 and 46). Both resets are sampled at D by their
synchronizers, so every use sees their assertion at a clock edge, and `make check-reset` follows each reset
pin through the RTL and fails on the earlier synchronizers (step 47 covers the reset address's clk-side
synchronizer). Each new step failed on the RTL before its mend. On the present RTL the testbench passes with
no lost cycle, a fetch rate of 58% and a redirect latency of 3 cycles, and CI passes.

The committed flow took the present RTL through synthesis (48,293 cells), placement (`place-30`, setup
+1.5 ps at SS) and the clock-tree stage (`cts-30`: skew 69.1 ps at SS, setup -178.2 ps at SS after repair).
With the committed settings its global route does not clear its overflow (`route-29`; with less derating
on M4 and M6, `route-30g`, 48 of overflow remained), so the routed block was made with
`ROUTE_ALLOW_VIOLATIONS=1 ROUTE_TIMING_GATE=0`: the clock nets' non-default rules taken off and
`route-30t`'s overflow of 111 kept. Its detailed route (`route-30`) reached no marker after 13 iterations in
47 minutes at ten threads. The post-route repair as committed then made timing far worse (`eco-30`: setup
-645.9 ps at SS, hold -384.8 ps at FF), because the 6,007 nets that it strips are routed again
incrementally around the kept routes and detour, so the block was finished without it
(`ROUTE_REPAIR_ROUTED=0`, `fin-30`). Its whole `signoff run` ends `SIGNOFF FAIL`: routing, DRC, LVS, static
drop, equivalence, gate simulation, crossings and 17 other checks pass; `rtl` fails because synthesis names
the target registers' targets as a memory (`entry_target[0..2][0..367]`), so the proof finds no partner for
entries 1 and 2 and cannot show the registers and macro addresses that read them (`bpu:rtl`); setup misses
by 195.0 ps at SS (the retire inputs, with three hold cells on the worst path), hold by 86.0 ps at SS and
50.0 ps at FF, clock slew and pin slew are over their limits, and `make check-skew` reads 330.3 ps at SS on
the final database. `make check-scan`, `check-slvt` and `check-idle-power` pass on it (12.3%). Every item
is in `signoff/pending`; the closure record, step 11, has the figures and the causes.

The short outline (18 rows removed, 4.08% of the block's height) took the same netlist through placement
(`place-30s`, +0.7 ps at SS), the clock-tree stage (`cts-30s`: skew 64.6 ps at SS and 61.0 ps at FF on
placement parasitics, setup -76.7 ps at SS and hold +1.5 ps at FF after repair) and the same trial global
route (`route-30st`: 555 of overflow after repair, setup -233.6 ps at SS). Its detailed route (`route-30s`)
went from 50,097 markers after the first iteration to none after 22 iterations in 1 h 55 min at ten threads;
finished without the post-route repair (`fin-30s`), its whole `signoff run` ends `SIGNOFF FAIL`: 25 checks
pass, among them routing, DRC, LVS, static drop (2.29%), equivalence, gate simulation and `frozen` against the
base's final netlist; `rtl` is open for the same naming cause; setup misses by 178.0 ps at SS (the return
stack's restore), hold by 19.9 ps at FF, clock slew (129.7 ps at TT) and pin slew stay open, and `record`
failed only because no short figures were recorded. Its own checks pass for scan, SLVT (9.77%), idle power
(12.6%) and `make check-pins` (both outlines), and fail for skew (128.1 ps at SS) and utilization.

`make signoff` builds both outlines to GDS, runs `signoff run` on each, and then the project's own checks for
each outline on its own final database; `make check-skew` measures the final database with its own SPEF and
refuses a SPEF that names nets or pins the database lacks (both fault twins ran on `fin-30`). With the
committed defaults it stops at the global route's overflow; for `fin-30` and `fin-30s` its steps ran one by one with the
settings above (`layout_present_rtl`).

Layouts of the RTL before its mends (`route-18` to `eco2-18`, and the SLVT tree's `route-24` to `route-28`)
are kept in the run record and the closure record, steps 1 to 9; they are not figures of the present block.

`make ci`, the test command, passes from a clean clone with an empty home folder (4 min 38 s on commit
`881df72` and 4 min 20 s on commit `ea0a3ec` on a machine of 15 cores, the second beside a sign-off run).

## Using the repository

You need the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` and KLayout's Python module for the layout picture, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state reset run, the reset check and its fault twin, the flow through global placement with its own checks, `signoff run --early` on that database |
| `make check-reset`, `make check-reset-fault` | Follows the assertion of `rst_n` and `reg_rst_n` through the RTL, through logic and through asynchronous flop pins, and fails where either reaches anything but a synchronizer's first stage; the fault twin runs it on synchronizers whose second stage the pin sets at once, as before commit `75a029d` |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global and detailed placement, scan stitching |
| `make cts route-global route eco eco2 finish views` | Clock tree with timing repair, global routing with repair on the global routes (its database carries the routes as guides, so a change to detailed routing alone starts from it), detailed routing, the repair round on the routed block, fill, extraction, GDS, and the hand-off views (abstract LEF, Liberty for each corner, netlist, SPEF, SDC); the second repair round (`eco2`, timed from the first one's extracted wires) runs only with `ECO2=1`, since its run `eco2-18` read worse than the first round alone |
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
