# Rhea-ATU, 1.12 GHz grade: limits from the specification of the grade
# The main clock is the flit rate of a four-lane 112 Gb/s port on the
# 400-bit datapath. The functional port budgets of clk keep their share
# of the cycle of the 1.0625 GHz grade (x 0.9487), rounded up to the
# picosecond. The macro power estimates scale with the clock. The test
# ports, the APB and scan shift clocks, the uncertainty and every other
# limit are those of the block.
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
macro_mw = { fakeram_256x64 = 2.64, fakeram_256x128 = 4.22 }

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.892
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
input_ns  = [0.0, 0.361]
output_ns = [0.0, 0.361]

[[timing.port]]
name      = ["rsp*"]
modes     = ["func"]
input_ns  = [0.0, 0.404]
output_ns = [0.0, 0.404]

[[timing.port]]
name      = ["fill*"]
modes     = ["func"]
input_ns  = [0.0, 0.446]
output_ns = [0.0, 0.446]

[[timing.port]]
name      = ["cpl*"]
modes     = ["func"]
input_ns  = [0.0, 0.314]
output_ns = [0.0, 0.314]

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

# The grade keeps the cycle behavior of the 1.0625 GHz grade, whose
# conflict-free hit answers in 9 cycles.
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 9

# The grade drops into the same place on the chip: the outline of the
# block, 191.646 x 159.570 um (1.2:1).
[[goal]]
figure = "die_area_um2"
max    = 30581
