# ----------------------------------------------------------------------------
# mlb_deep.limits.toml    Limits of the deep-buffer derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 86000

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The derivative runs core_clk at 1.25 GHz and cfg_clk at half of it, with
# 3% of each period as setup uncertainty. tod_clk and scan shift are as
# released.

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name           = "tod_clk"
modes          = ["func"]
period_ns      = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name           = ["core_clk", "cfg_clk", "tod_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The budgets outside the block stay as released, because the neighbours'
# clock-to-output, the wire between blocks and the spine skew do not
# shrink with the period.

[[timing.port]]
name      = "mir_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "lb_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "tod_load_*"
modes     = ["func"]
input_ns  = [0.0, 1.120]
output_ns = [0.0, 1.120]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The die-area goal of the derivative's outline joins at its RTL freeze.

[[goal]]
figure = "bench_intake_gbps"
min    = 640.0

[[goal]]
figure = "bench_loopback_gbps"
min    = 640.0

[[goal]]
figure = "bench_max_first_beat_latency_cycles"
max    = 10

[[goal]]
figure = "bench_max_grant_to_beat_cycles"
max    = 4
