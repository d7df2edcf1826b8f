include = ["signoff/xbar-c.limits.toml", "signoff/xbar.common.toml"]
name = "xbar-c"
design = "design-c.json"

# The rounds are judged one by one on their own databases (-D stage=6_eco_c1).
[vars]
stage = "6_final"

# Revision C is not synthesized again, so its layout is compared with A's
# netlist.
[files]
synth = "build/flow/results/asap7/xbar/a/1_2_yosys.v"
odb = "build/flow/results/asap7/xbar/c/$stage.odb"
gds = "build/flow/results/asap7/xbar/c/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]
vars = { XBAR_REV = "c" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]
vars = { XBAR_REV = "c" }

# ECO on revision B's signed-off database
# B's rules hold: macros, pins, outline, clock tree and every start cell's
# place are kept, each resized cell stays at its origin, and added cells are
# not judged by placement. V7 to M9 carry only the supply mesh.
[frozen]
start = "build/flow/results/asap7/xbar/b/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# Instance limit: 4% of revision B's 52,969 instances without fill, tap and
# decap cells (revision A's 52,951 and the 18 cells that B's rounds added, run
# b-area-1). Sign-off compares the final layout with B's, so a cell touched in
# several rounds counts once.
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2118

# The workload runs at revision C's period, so that power and drop are C's
[power]
workload = "test=workload +period_ns=1.1363"
