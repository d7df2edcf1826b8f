include = ["signoff/xbar.limits.toml", "signoff/xbar.common.toml"]
name = "xbar-$rev"
design = "design.json"

[vars]
rev = "a"

[files]
synth = "build/flow/results/asap7/xbar/$rev/1_2_yosys.v"
odb = "build/flow/results/asap7/xbar/$rev/6_final.odb"
gds = "build/flow/results/asap7/xbar/$rev/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]
vars = { XBAR_REV = "$rev" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]
vars = { XBAR_REV = "$rev" }

[power]
workload = "test=workload"
