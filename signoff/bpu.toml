# Dickite-BPU sign-off, one flat level, two outlines
include = ["signoff/bpu.limits.toml", "signoff/$outline.toml"]
name = "bpu-$outline"
design = "design.json"
patience = 4

[vars]
outline = "base"

[files]
synth = "build/flow/synth/bpu_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# SRAM macros, typical view only
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched into eight chains after synthesis, so scan_out is tied low in the RTL"
