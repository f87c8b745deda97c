# the speed grade at clk_1x 0.9 ns, on the same layout; the planted faults of the
# project's checks run under the block's configuration
include = ["signoff/zanzibar_prml_fast.limits.toml", "signoff/zanzibar_prml.layout.toml", "signoff/zanzibar_prml.design.toml"]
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
