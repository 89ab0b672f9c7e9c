# Kaduna-RFC sign-off at 1.125 GHz
include = ["signoff/rfc.limits.toml", "signoff/rfc_impl.toml"]
design = "design.json"

# Modes, with the root clock period of the grade in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]
vars = { RFC_CLK_PERIOD = "888.888" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]
vars = { RFC_CLK_PERIOD = "888.888" }
