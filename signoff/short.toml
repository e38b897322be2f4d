# short outline, next stepping: a strip of at least 4% of the block's height is removed at the top
[files]
odb = "build/flow/short/final.odb"
gds = "build/flow/short/final.gds"

# the base's final netlist placed and routed again
# The start is the base's final DEF, written with final.v from the same database, since a Verilog start cannot
# show the pin order.
[frozen]
start = "build/flow/final.def"
keep = ["logic", "pin_order"]
reason = "the short outline re-implements the base outline's final netlist in the lower die, so only sizes, buffers and the other repair changes may differ, and the north pins keep their order along the lowered edge"
