# Lindesberg-FBC chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak power, static drop scales with current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks, by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "clk_host"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "hb0_ck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "hb1_ck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = "panel_pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# hyperbus, both channels, against the forwarded CK at its pin
[[timing.port]]
name = "hb*_dq*"
modes = ["func", "bist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 4.5]
both_edges = true
[[timing.port]]
name = "hb*_rwds"
modes = ["func", "bist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 4.5]
both_edges = true
[[timing.port]]
name = "hb*_cs_n"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]

# panel, against the forwarded pixel clock
[[timing.port]]
name = "panel_r*"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
[[timing.port]]
name = "panel_g*"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
[[timing.port]]
name = "panel_b*"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
[[timing.port]]
name = "panel_de"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
[[timing.port]]
name = "panel_hsync"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
[[timing.port]]
name = "panel_vsync"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]

# host port, per half-cycle of host_sclk
[[timing.port]]
name = "host_io*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
both_edges = true
[[timing.port]]
name = "host_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

# configuration ring
[[timing.port]]
name = "ring_in"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
[[timing.port]]
name = "ring_latch"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
[[timing.port]]
name = "ring_out"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]

# refresh and decode throughput, from the workload's FIGURE lines
[[goal]]
figure = "bench_underflows"
max = 0
[[goal]]
figure = "bench_lane_pixels_per_cycle"
min = 0.95
# outline at the specified 52% core utilization: the die width is set by the south pad row
# (5370.0 um) and the core height by 52% of the routed cell and macro area. Release 1.0's
# outline (die 12,706,924 um2) is the largest allowed; a smaller design takes a shorter core at
# the same utilization, which the project's own check holds to 52% +/- 0.5 points
[[goal]]
figure = "die_area_um2"
max = 12780000
