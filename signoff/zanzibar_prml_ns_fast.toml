# the north-south derivative at the 0.9 ns speed grade
include = ["signoff/zanzibar_prml_ns_fast.limits.toml", "signoff/zanzibar_prml_ns.layout.toml", "signoff/zanzibar_prml.design.toml"]
design = "design_fast.json"

# the constraints' mode variables: clk_1x's period and setup uncertainty, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_1X_PERIOD = "900", CLK_1X_SETUP_UNCERTAINTY = "27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_1X_PERIOD = "900", CLK_1X_SETUP_UNCERTAINTY = "27" }
