[[mode]]
name = "func"
sdc = ["tests/cases/targets/constraints/dsv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/targets/constraints/dsv_top.shift.sdc"]
