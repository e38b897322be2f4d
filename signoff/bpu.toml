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

# chip bumps, three feed points on the M9 strap under each 16 um pad, inside both outlines
# VDD pads sit on a 40 um grid over VDD straps. VSS pads sit on the same grid 20 um away in x and y, over VSS
# straps.
[power]
sources.VDD = [
    ["M9", 15.36, 14.0], ["M9", 15.36, 20.0], ["M9", 15.36, 26.0], ["M9", 15.36, 54.0], ["M9", 15.36, 60.0], ["M9", 15.36, 66.0], ["M9", 15.36, 94.0], ["M9", 15.36, 100.0], ["M9", 15.36, 106.0],
    ["M9", 55.36, 14.0], ["M9", 55.36, 20.0], ["M9", 55.36, 26.0], ["M9", 55.36, 54.0], ["M9", 55.36, 60.0], ["M9", 55.36, 66.0], ["M9", 55.36, 94.0], ["M9", 55.36, 100.0], ["M9", 55.36, 106.0],
    ["M9", 95.36, 14.0], ["M9", 95.36, 20.0], ["M9", 95.36, 26.0], ["M9", 95.36, 54.0], ["M9", 95.36, 60.0], ["M9", 95.36, 66.0], ["M9", 95.36, 94.0], ["M9", 95.36, 100.0], ["M9", 95.36, 106.0],
    ["M9", 135.36, 14.0], ["M9", 135.36, 20.0], ["M9", 135.36, 26.0], ["M9", 135.36, 54.0], ["M9", 135.36, 60.0], ["M9", 135.36, 66.0], ["M9", 135.36, 94.0], ["M9", 135.36, 100.0], ["M9", 135.36, 106.0],
    ["M9", 175.36, 14.0], ["M9", 175.36, 20.0], ["M9", 175.36, 26.0], ["M9", 175.36, 54.0], ["M9", 175.36, 60.0], ["M9", 175.36, 66.0], ["M9", 175.36, 94.0], ["M9", 175.36, 100.0], ["M9", 175.36, 106.0],
    ["M9", 215.36, 14.0], ["M9", 215.36, 20.0], ["M9", 215.36, 26.0], ["M9", 215.36, 54.0], ["M9", 215.36, 60.0], ["M9", 215.36, 66.0], ["M9", 215.36, 94.0], ["M9", 215.36, 100.0], ["M9", 215.36, 106.0],
]
sources.VSS = [
    ["M9", 35.36, 6.0], ["M9", 35.36, 34.0], ["M9", 35.36, 40.0], ["M9", 35.36, 46.0], ["M9", 35.36, 74.0], ["M9", 35.36, 80.0], ["M9", 35.36, 86.0],
    ["M9", 75.36, 6.0], ["M9", 75.36, 34.0], ["M9", 75.36, 40.0], ["M9", 75.36, 46.0], ["M9", 75.36, 74.0], ["M9", 75.36, 80.0], ["M9", 75.36, 86.0],
    ["M9", 115.36, 6.0], ["M9", 115.36, 34.0], ["M9", 115.36, 40.0], ["M9", 115.36, 46.0], ["M9", 115.36, 74.0], ["M9", 115.36, 80.0], ["M9", 115.36, 86.0],
    ["M9", 155.36, 6.0], ["M9", 155.36, 34.0], ["M9", 155.36, 40.0], ["M9", 155.36, 46.0], ["M9", 155.36, 74.0], ["M9", 155.36, 80.0], ["M9", 155.36, 86.0],
    ["M9", 195.36, 6.0], ["M9", 195.36, 34.0], ["M9", 195.36, 40.0], ["M9", 195.36, 46.0], ["M9", 195.36, 74.0], ["M9", 195.36, 80.0], ["M9", 195.36, 86.0],
    ["M9", 235.36, 6.0], ["M9", 235.36, 34.0], ["M9", 235.36, 40.0], ["M9", 235.36, 46.0], ["M9", 235.36, 74.0], ["M9", 235.36, 80.0], ["M9", 235.36, 86.0],
]

# register port crossings, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level_reg"]
reason = "the request level is sampled on clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level_reg"]
reason = "the acknowledge level is sampled on reg_clk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_reg", "u_regs.hold_address[*]_reg", "u_regs.hold_data[*]_reg"]
reason = "loaded one reg_clk cycle before the request level rises and held until it falls, and copied on clk only when the synchronized request first shows"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data[*]_reg"]
reason = "loaded before the acknowledge level rises and held while it is up, and captured on reg_clk only when the synchronized acknowledge first shows"

# resets, sampled on both edges by two-flop reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the D pins of its synchronizers' first stages, which sample both its edges, reg_rst_n on both clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_en holds every synchronized reset inactive during shift, so neither reset pin reaches a flop beyond its synchronizers then"

# address bits 1:0 are zero on every output and ignored on every input
[[allow]]
what = "constant_output"
names = ["ic_req_addr[0]", "ic_req_addr[1]"]
reason = "fetch addresses are word aligned, so bits 1:0 of the request address are always 0"

[[allow]]
what = "unread_input"
names = ["be_redirect_addr[0]", "be_redirect_addr[1]", "be_retire_addr[0]", "be_retire_addr[1]", "be_retire_target[0]", "be_retire_target[1]", "dec_hint_addr[0]", "dec_hint_addr[1]", "dec_hint_target[0]", "dec_hint_target[1]"]
reason = "addresses are word aligned, so bits 1:0 of every address input are ignored"
