# Kaduna-RFC sign-off of the 1.25 GHz speed grade
include = ["signoff/rfc_1250.limits.toml", "signoff/rfc_impl.toml"]
design = "designs/rfc_1250.json"

# Modes, with the root clock period of the grade in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]
vars = { RFC_CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]
vars = { RFC_CLK_PERIOD = "800" }
