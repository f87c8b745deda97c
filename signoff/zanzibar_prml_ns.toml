# the north-south derivative at clk_1x 1.0 ns, on its layout closed at the 0.9 ns grade
include = ["signoff/zanzibar_prml_ns.limits.toml", "signoff/zanzibar_prml_ns.layout.toml", "signoff/zanzibar_prml.design.toml"]
design = "design.json"

# the constraints' mode variables: clk_1x's period and setup uncertainty, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_1X_PERIOD = "1000", CLK_1X_SETUP_UNCERTAINTY = "30" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_1X_PERIOD = "1000", CLK_1X_SETUP_UNCERTAINTY = "30" }
