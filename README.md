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
the present RTL, and so do the layout figures of the runs whose names end in `-30`. Runs ending in `-29`,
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
| Cells at synthesis (`TargetEntries` 24) | about 50,000 | 48,293 (synthesis of commit `6882b03`); 52,240 placed (`place-30`); before the mends: 46,864, 58,346 routed (`eco2-18`, `make check-slvt`) | same netlist; 51,582 placed (`place-29s`) |
| Starting utilization | 50% base, about 55% short | 51.06% by the plan's count on the frozen core (die 239.112 x 119.070 um, 28,471.1 um2), missed: the die-area goal keeps the die of the netlist before the mends (`utilization_frozen_die`); 52.37% of placed cells (`place-30`) | 55.56% by the plan's count (die 239.112 x 114.210 um, 27,309.0 um2, 18 rows or 4.08% of the block's height removed); 56.69% of placed cells (`place-29s`) |
| Die area goal | at most 28,471.1 um2 | 28,471.1 um2 (floorplan of `place-30`; the `goals` item passed in the `route-15` sign-off) | 27,309.0 um2 (floorplan of `place-29s`; no sign-off run) |
| Placed worst setup slack at SS | no worse than -62 ps | +1.5 ps (`place-30`), +1.9 ps (`place-29`); +2.6 ps before the mends (`place-18`) | -1.8 ps (`place-29s`); -22.3 ps before the mends with 17 rows removed (`place-16s`) |
| Setup slack after the clock tree and repair, SS | 0 | -178.2 ps, placement parasitics (`cts-30`, missed: all of the 30 worst endpoints are the return stack's restore from the checkpoint macro), -106.6 ps in `cts-29`; before the mends: -31.2 ps (`cts-24`) | -67.6 ps (`cts-29s`, missed); before the mends with 17 rows removed: -199.4 ps (`cts-16s`) |
| SLVT share of cells | at most 35% | 6.42% placed (`place-30`); before the mends: 7.08% routed (`eco2-18`, `make check-slvt`) | 6.04% placed (`place-29s`) |
| Clock skew at every corner | at most 80 ps | 69.1 ps SS, 65.4 ps FF on placement parasitics (`cts-30`; 70.3 and 69.0 ps in `cts-29`); before the mends, routed: 274.0 ps SS, 205.1 ps FF, 229.5 ps TT in `eco2-18` by `make check-skew` on the tree stage's database with the final SPEF (missed) | 62.6 ps SS, 63.2 ps FF on placement parasitics (`cts-29s`); not routed |
| Global-route overflow | 0 | `route-30t` (the present RTL, rules taken off, overflow kept): 111 after repair, 79 after its first global route; `route-29` did not clear its overflow in 30 rounds and was stopped while the router dropped the clock nets' non-default rules, and its trial without them (`route-29t`) kept 35 (155 after repair); before the mends: 0 (`route-18`, `route-24`) | `route-29s` did not clear its overflow and was stopped; its trial without the rules (`route-29st`) kept 503 after its first global route, and it was stopped in its repair |
| Global-route timing before detailed routing | setup within 62.5 ps, hold met | `route-30t` (overflow kept): setup -237.7 ps SS, hold -129.4 ps SS and -73.1 ps FF after repair (missed), -592.7 ps and -267.9 ps on its first global route; `route-29t` (overflow kept): setup -386.8 ps SS, hold -205.6 ps FF after repair (missed); before the mends: setup -126.7 ps SS, hold -35.6 ps FF (`route-24`, missed) | `route-29st` (overflow kept): setup -154.0 ps SS, hold -252.7 ps FF on its first global route, stopped in its repair |
| Detailed-route markers | 0 | before the mends: 0 after 14 iterations (`route-18`), 0 after the first post-route round's 15 (`eco-18`) and after the second round's 22 (`eco2-18`, met; `routing` check passes); the SLVT tree's `route-25` stopped at 242 after ten iterations | not run |
| Routed setup / hold slack | 0 / 0 | before the mends: -158.2 ps SS / -71.3 ps FF in the `eco2-18` sign-off (missed); -124.9 ps / -51.9 ps in `eco-18`'s; best setup -94.8 ps in `route-18`, before the repair | not run |
| DRC, LVS | clean | before the mends: both pass in the `eco2-18` sign-off, as in `eco-18`'s and `route-18`'s: no deck finding outside the stock classes (the deck on 58 of 288 windows, as the command draws them), 0 shorts, 0 of 58,855 nets open | not run |
| Static IR drop per rail | at most 3% | before the mends: `ir` passes in the `eco2-18` and `eco-18` sign-offs; 1.87% VSS, 1.58% VDD in `route-18`'s (met) | not run |
| Proof against the RTL (`rtl`), equivalence, gate simulation | pass | gate simulation of the synthesized netlist of commit `e5d0f00` passes every bench run from four initial states (`signoff run --only gatesim`; its final-netlist item needs a final database); before the mends: all three pass (`eco2-18` sign-off) | not run |
| Idle against full-load standard-cell power | at most 15% | before the mends: 11.8% (1.138 of 9.614 mW, `eco2-18`, `make check-idle-power`) | not run |
| Pins on their sides, short equal to base | as the plan | 440 pins on their sides and out of the top 4.86 um in the floorplan of `place-29` (`make check-floorplan`); `make check-pins` needs both outlines' final databases and has not run on the present RTL | the short floorplan of `place-29s` keeps the base's 440 pin places (`make check-floorplan`); not routed |
| Scan chains shift end to end | every chain | before the mends: 8 chains, 7,160 flops, on the final netlist of `eco2-18` (`make check-scan`) | not run |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (`signoff run --only mutants`, CI) | same RTL |
| Coverage of lines and branches | 90% | 98.8% / 98.6%, no exclusion (CI) | same RTL |
| Whole sign-off, both modes, every corner | SIGNOFF PASS | no run on the present RTL; before the mends: SIGNOFF OPEN, not signed off (`eco2-18`): 25 checks pass; open: slack (setup -158.2 ps SS, hold -71.3 ps FF), clocks (port skew 187.5 ps SS), electrical (12 to 14 pins over 320 ps, one output over its capacitance limit) | no sign-off run |

## State

Nothing is signed off, and the present RTL has no routed layout.

The RTL was mended after its freeze. F2 now reads the target that a target register held when the block hit
it, even when a hint rewrites the register at that edge (directed step 43). A virtual branch of an indirect
search is kept in an entry of its own, so it never makes a real branch search or wait (step 44 and the case
`r04_virtual_jump`). A hint's prefill waits for every older retire's training, also behind redirects and
after a push-out from the retire queue (steps 45 and 46). Both resets are sampled at D by their
synchronizers, so every use sees their assertion at a clock edge, and `make check-reset` follows each reset
pin through the RTL and fails on the earlier synchronizers (step 47 covers the reset address's clk-side
synchronizer). Each new step failed on the RTL before its mend. On the present RTL the testbench passes with
no lost cycle, a fetch rate of 58% and a redirect latency of 3 cycles, and CI passes.

The committed flow took the present RTL from an empty build folder through synthesis (48,293 cells),
placement (`place-30`, setup +1.5 ps at SS) and the clock-tree stage (`cts-30`: skew 69.1 ps at SS and
65.4 ps at FF on placement parasitics, setup -178.2 ps at SS and hold -18.2 ps at FF after repair), at eight
threads; `place-29` and `cts-29` (ten threads) read +1.9 ps, 70.3 ps and -106.6 ps on the RTL of commit
`e5d0f00`. In both, the worst setup endpoints after the tree are the return stack's restore from the
checkpoint macro, whose nets the placement repair buffers differently from run to run. The global route
does not clear its overflow with the committed settings: `route-29` spent its 30 rip-up rounds and then
dropped the clock nets' non-default rules one net at a time (three nets and 114 rounds in 80 minutes) and was
stopped, where `route-24` before the mends had ended with none. Its trial with the rules taken off and
overflow kept (`route-29t`) left 155 of overflow and read setup -386.8 ps at SS and hold -205.6 ps at FF on
its guides. On the present RTL the same trial (`route-30t`) left 111 of overflow after repair and read
setup -237.7 ps at SS and hold -129.4 ps at SS and -73.1 ps at FF on its guides, so no detailed route was
started. No final database and no whole `signoff run` of the present RTL exist, and `make signoff` has not
run (`signoff/pending`, `layout_present_rtl`). The grown netlist on the frozen die reads 51.06% of starting
utilization against 50% +- 0.5 (`utilization_frozen_die`). The closure record, step 10, has the figures and
the paths.

The short outline now removes 18 rows (4.860 um, 4.08% of the block's height), where 17 rows had removed 4%
of the core but only 3.85% of the block. On the RTL of commit `e5d0f00` its placement (`place-29s`) reads
-1.8 ps at SS and its tree stage (`cts-29s`) skew 62.6 ps at SS and 63.2 ps at FF, setup -67.6 ps at SS and
hold +5.0 ps at FF after repair. Its global route (`route-29s`) did not clear its overflow either, as with
17 rows removed, and was stopped; its trial without the rules (`route-29st`) kept 503 of overflow after its
first global route and was stopped in its setup repair.

The layouts before the mends show what the flow reaches; they are not figures of the present block. Their
latest whole `signoff run` (`eco2-18`, `route-18`'s routed block through both post-route repair rounds)
passed routing (0 markers), DRC (outside the classes that stock blocks break), LVS, static drop, the proof
against the RTL, equivalence and gate simulation, and read setup -158.2 ps at SS, hold -71.3 ps at FF, port
skew 187.5 ps and 12 pins over 320 ps of slew, each open in `signoff/pending`. The best routed setup of a
whole run was `eco-18`'s (-124.9 ps at SS, hold -51.9 ps at FF). The SLVT clock tree of commit `fef2a68`,
which the committed flow builds, was never routed to the end before the mends: its detailed route
(`route-25` to `route-28`) stopped at 97 markers in one strip at the top of the centre channel (closure
record, step 9).

On this machine a detailed route of the base outline outlasts a session's working time
(`detailed_route_time`). The router writes a snapshot after every iteration, and `make route ROUTE_RESUME=1`
goes on from the last one when the global routes, settings, tools and platform are unchanged.

`make signoff` builds both outlines to GDS, runs `signoff run` on each, and then the project's own checks for
each outline on its own final database; `make check-skew` measures the final database with its own SPEF and
refuses a SPEF that names nets or pins the database lacks.

`make ci`, the test command, passes from a clean clone with an empty home folder (4 min 25 s on commit
`582f85b` on an idle machine of 15 cores; 6 min 47 s on commit `6882b03` and 5 min 44 s on commit `30119a1`,
each beside layout runs).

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
