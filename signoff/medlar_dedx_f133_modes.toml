[[mode]]
name = "func"
sdc = ["flow/constraints/f133/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/f133/shift.sdc"]
