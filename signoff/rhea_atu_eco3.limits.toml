# Rhea-ATU address translation unit, ECO 3 (scrubber repair, scan-enable timing): limits from the specification, as for the block
kind = "block"
kit = "asap7"
cells = 100000

# ---------------------------------------------------------------- corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ---------------------------------------------------------------- bars
[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram_256x128 = 4.0 }

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports
[[timing.port]]
name   = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["rsp*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["fill*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["cpl*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["p*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_translations_per_cycle"
min    = 1.4

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 10

# Outline fixed at RTL freeze: 191.646 x 159.570 um (1.2:1), sized at
# 52 % starting utilization.
[[goal]]
figure = "die_area_um2"
max    = 30581
