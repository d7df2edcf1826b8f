include = ["signoff/xbar-b.limits.toml", "signoff/xbar.common.toml"]
name = "xbar-b"
design = "design-b.json"

# Revision B is not synthesized again, so its layout is compared with A's
# netlist.
[files]
synth = "build/flow/results/asap7/xbar/a/1_2_yosys.v"
odb = "build/flow/results/asap7/xbar/b/6_final.odb"
gds = "build/flow/results/asap7/xbar/b/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]
vars = { XBAR_REV = "b" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]
vars = { XBAR_REV = "b" }

# ECO on revision A's signed-off database
# Macros, pins, outline, clock tree and every start cell's place are kept. The
# rounds keep each resized cell at its origin and undo any resize that would
# need to move, and added cells are not judged by placement, so no exception
# is listed. V7 to M9 carry only the supply mesh.
[frozen]
start = "build/flow/results/asap7/xbar/a/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# Instance limit: 4% of revision A's 52,951 instances without fill, tap and
# decap cells (run a-area-2: 52,939 standard cells and 12 macros). Sign-off
# compares the final layout with the start, so a cell touched in several
# rounds counts once.
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2118

# The workload runs at revision B's period, so that power and drop are B's
[power]
workload = "test=workload +period_ns=1.1764"
