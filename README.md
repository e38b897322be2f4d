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

The function, CI and placement figures come from the committed RTL (commit `f2f1613`, the last one to
change the RTL) and run `place-9`. The clock-tree figures come from run `cts-7`, whose RTL lacks the
training walk's use-counter fix, a rewrite for Icarus with the same logic, and the predict gate's change of
`f2f1613`. Timing figures rest on
typical-only SRAM views derated by 10%, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 | bench on RTL, `signoff run --only bench` |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 | bench on RTL, every run |
| Cells at first synthesis (`TargetEntries` 24) | about 50,000 | 45,578 at the first synthesis (9% under, at the top of the allowed range); 47,554 on the committed RTL | `synth-2`, `place-9` |
| Starting utilization, base outline | 50% | 50.00% (core 236.628 x 114.75 um, die 240.948 x 119.07 um) | `place-9` floorplan, `make check-utilization` |
| Starting utilization, short outline | about 55% | 54.11% | `place-9` floorplan |
| Placed worst setup slack at SS | no worse than -62 ps | +4.0 ps, TNS 0 | `place-9` |
| Global-route overflow after placement | 0 | 2,071 (25% derating, three rip-up rounds; 1,404 in `place-8`) | `place-9`, `make congestion` |
| SLVT share of cells | at most 35% | 5.23% | `place-9`, `make check-slvt` |
| Pins on their sides, equal in both outlines | as the plan | 440 pins pass | `place-9`, `make check-pins` |
| Scan chains shift end to end | every chain | 8 chains (7 x 1,011 on `clk`, 86 on `reg_clk`) | `place-9` netlist, `make check-scan` |
| Control outputs known after each reset | no X | pass | `make four-state` (Icarus), CI |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | `signoff run --only mutants`, CI |
| Coverage of lines and branches | 90% | 98.8% of lines, 98.3% of branches, no exclusion | `signoff run --only coverage`, CI |
| Clock skew at every corner | at most 80 ps | 198.0 ps at SS, 122.3 at FF, 150.1 at TT (missed, both ends at SRAM clock pins) | `cts-7`, `make check-skew` |
| Setup slack after the clock tree and repair at SS | 0 | -227.3 ps at the `clk_predict` root gate's enable (missed); both root gates at more than -360 ps after the tree of `cts-9`, before repair | `cts-7`, `cts-9` |
| Idle against full-load standard-cell power | at most 15% | 16.4% (1.270 of 7.736 mW at TT, placement parasitics; missed) | `cts-7`, `make check-idle-power` |
| Hold, IR drop, DRC, LVS, routed timing, whole sign-off | see `signoff/bpu.limits.toml` | not measured, because routing had not finished | no routed database |

## State

The block is not signed off, and the RTL is not frozen. `make ci` passes from a clean checkout in about
8 minutes (measured on commit `f82d3e3`). The placed design meets the slack, utilization, pin, SLVT and scan
targets, and its global-route overflow fell from 274,467 (`place-6`) to 2,071 (`place-9`), not yet zero. The clock tree, routing,
finishing and hand-off stages are written (`make cts route finish views`), and `make signoff` builds both
outlines from a clean tree, runs the sign-off command on each and then the project's own checks. Neither
has run to the end yet. No database has been routed in detail, so there is no GDS and no whole sign-off
run. The first clock-tree pass showed the root clock gates' enable paths too slow for the tree's insertion
delay, which calls for one more RTL change before the freeze (see `runs/backend.rst`). Every open item,
with its figure, is listed in `signoff/pending`.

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
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the directed cases in `tests/cases` |
| `sh tests/macros/run.sh`, `sh tests/regs/run.sh` | Macro model and register-port tests |

Stages redo themselves when the content of their inputs changes. Outputs go to `build/`.

## Documents

The specification is `doc/plan.rst` with the port and register description in `doc/interface.rst`.
The review table is `doc/design_review.rst`. Runs are recorded in `runs/`.
