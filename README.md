# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Placed base outline](runs/place_base.png)

The picture is the placed base outline of run `place-9`: the macro band along the south edge with the
wide centre channel, the logic strip above it, and the in-flight queue macro by the west pins.

## Targets and results

The RTL is frozen at commit `b7c4685`. The function and CI figures come from that RTL. The layout figures
come from runs `place-12` and `cts-12`, made with the committed flow, and from `place-11`, `cts-11` and
`route-11`, made with the flow of commit `6cec1f5`, before the synthesis change of `runs/idle_power.rst`. Timing figures rest on typical-only
SRAM views derated by 10%, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 | bench on RTL, `signoff run --only bench` |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 | bench on RTL, every run |
| Cells at first synthesis (`TargetEntries` 24) | about 50,000 | 45,578 at the first synthesis (9% under, at the top of the allowed range); 47,081 on the frozen RTL, 48,185 placed | `synth-2`, `place-11` |
| Starting utilization, base outline | 50% | 50.00% (core 234.792 x 114.750 um, die 239.112 x 119.070 um, 28,471.1 um2); 50.01% in `place-11` | `place-12` floorplan, `make check-utilization` on `place-11` |
| Starting utilization, short outline | about 55% | 54.15%; 54.14% in `place-11` | `place-12`, `place-11` floorplans |
| Placed worst setup slack at SS | no worse than -62 ps | +1.7 ps, TNS 0; +4.8 ps in `place-11` | `place-12`, `place-11` |
| SLVT share of cells | at most 35% | 5.27% | `place-11` |
| Scan chains shift end to end | every chain | 8 chains (7 x 1,011 on `clk`, 86 on `reg_clk`) | `place-11` netlist, `make check-scan` |
| Control outputs known after each reset | no X | pass | `make four-state` (Icarus), CI |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | `signoff run --only mutants`, CI |
| Coverage of lines and branches | 90% | 98.8% of lines, 98.3% of branches, no exclusion | `signoff run --only coverage`, CI |
| Clock skew at every corner | at most 80 ps | 69.8 ps at SS, 64.6 at FF, 62.9 at TT; 77.5, 57.4 and 61.9 in `cts-11` (placement parasitics) | `cts-12`, `cts-11`, `make check-skew` |
| Setup slack after the clock tree and repair at SS | 0 | -2.2 ps, TNS -2.2 ps; -16.4 ps in `cts-11` (missed) | `cts-12`, `cts-11` |
| Idle against full-load standard-cell power | at most 15% | 10.5% (0.733 of 6.972 mW at TT, placement parasitics); 16.9% in `cts-11` (missed) | `cts-12`, `cts-11`, `make check-idle-power` |
| Global-route overflow | 0 | 0 | `route-11` |
| Pins on their sides, equal in both outlines | as the plan | 440 pins pass | `place-9`, `make check-pins` |
| Timing on the global routes, after their repair | 0 | setup -157.3 ps at SS, hold -80.9 ps at FF (missed) | `route-11` |
| Detailed-route markers | 0 | 51,273 after the first of eight iterations, mostly on M2; the run was stopped in its second | `route-11` |
| Hold, IR drop, DRC, LVS, routed timing, whole sign-off | see `signoff/bpu.limits.toml` | not measured, because no detailed route has finished | none |

## State

The block is not signed off. The RTL is frozen at commit `b7c4685` (see `doc/plan.rst`), after two
changes that the first clock-tree pass called for: every root-gate enable is now an OR of registered flags,
and the retire queue captures the retire pins on the ungated trunk (`runs/enables.rst`). The clock tree was
rebuilt from a trunk to the root gates and a free-branch buffer, which took insertion delay from 532 to 427
ps and skew from 199 to 78 ps (`runs/clock_tree.rst`). `make ci` passes from a clean checkout with an empty home folder
(8 minutes on commit `6cec1f5`, 11 minutes 24 seconds on commit `747b6b9` beside a detailed route).

Run `route-11` routed `cts-11` globally without overflow, but its first detailed-route iteration took 73
minutes and left 51,273 markers, and the run was stopped in its second iteration (`runs/route.rst`). So
there is no GDS and no whole sign-off run yet. Its flow leaves flops with a synchronous reset without a
fine gate, so idle power misses the 15% limit at 16.9% (`cts-11`). The committed synthesis folds the reset
into the enable, and `cts-12` reads 10.5%, but `cts-12` has not been routed. Every open item, with its
figure, is listed in `signoff/pending`.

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
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the directed cases in `tests/cases` |
| `sh tests/macros/run.sh`, `sh tests/regs/run.sh` | Macro model and register-port tests |

Stages redo themselves when the content of their inputs changes. Outputs go to `build/`.

## Documents

The specification is `doc/plan.rst` with the port and register description in `doc/interface.rst`.
The review table is `doc/design_review.rst`. Runs are recorded in `runs/`.
