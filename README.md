# Dickite-BPU

Dickite-BPU is the branch predictor and fetch-address generator of one core of a 32-core server
processor. Every cycle it names the next 32-byte fetch block (two three-slot bundles) and offers it to
the instruction cache above it, steered by 24 target registers written from compiler hints, a 4-way
1,024-branch target buffer, bimodal and global-history direction tables, a 32-entry return stack and
virtual-program-counter tries for indirect branches. A 64-entry in-flight queue keeps the history
checkpoints that repair the front end on a redirect. It is one flat block in ASAP7 with 15 SRAM macros,
built for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

![Placed base outline](runs/place_base.png)

The picture is the placed base outline of run `place-6` (macro band along the south edge, logic strip
above it, in-flight queue macro by the west pins).

## Targets and results

The bench, CI and floorplan figures come from commit `4ddf997` of this repository. The placement figures
come from run `place-6` on the committed RTL. Run `place-5`, on the RTL of commit `fcc20e1` (before the
hint and retire tie order was added to the update path), placed at +2.5 ps, so the placed slack is not
robust yet. Timing figures rest on typical-only SRAM
views derated by 10%, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lost fetch cycles in `test=workload` | 0 | 0 | bench on RTL, `signoff run --only bench` |
| Redirect latency, west pins to north pins | at most 4 cycles | 3 | bench on RTL, every run |
| Cells at first synthesis (`TargetEntries` 24) | about 50,000 | 45,578 (9% under, at the top of the allowed range); 44,110 on the committed RTL | `synth-2`, `place-6` |
| Starting utilization, base outline | 50% | 50.00% (core 229.0 x 114.75 um) | `place-6` floorplan |
| Starting utilization, short outline | about 55% | 54.26% (computed from the base netlist) | `place-6` floorplan |
| Placed worst setup slack at SS | no worse than -62 ps | -353.3 ps, return-stack push (missed); +2.5 ps in `place-5` | `place-6` |
| SLVT share of cells | at most 35% | 9.51% (placement report, no own check yet) | `place-6` |
| Mutants caught (all / control) | 85% / 70% | 83% (25 of 30) / 85% (17 of 20) | `signoff run --only mutants`, CI |
| Clock skew, IR drop, idle power, hold, DRC, LVS | see `signoff/bpu.limits.toml` | not measured yet | no routed database |

## State

The block is not signed off. `make ci` passes from a clean checkout in about 9 minutes, with the mutant
shortfall listed as open. The RTL, the testbench, the reference model, the constraints and the flow
through detailed placement with scan chains stitched are in place. The flow stops at placement, so no
clock tree, routing, GDS or whole sign-off run exists yet. Every open item, with its figure, is listed
in `signoff/pending`.

## Using the repository

You need the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` and KLayout's Python module for the layout picture, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, mutants), the flow through global placement with its own checks, `signoff run --early` on that database |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global and detailed placement, scan stitching |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `python3 model/test_model.py` | Self-test of the reference model |
| `python3 model/gen_cases.py` | Regenerates the directed cases in `tests/cases` |
| `sh tests/macros/run.sh`, `sh tests/regs/run.sh` | Macro model and register-port tests |

Stages redo themselves when the content of their inputs changes. Outputs go to `build/`.

## Documents

The specification is `doc/plan.rst` with the port and register description in `doc/interface.rst`.
The review table is `doc/design_review.rst`. Runs are recorded in `runs/`.
