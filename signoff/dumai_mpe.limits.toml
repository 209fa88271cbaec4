# Dumai-MPE sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.62

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.259]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["pi_clk"]
modes = ["func", "bist"]
period_ns = 17.24
uncertainty_ns = [0.05, 0.518]

[[timing.clock]]
name = ["po_clk"]
modes = ["func", "bist"]
period_ns = 17.24
uncertainty_ns = [0.05, 0.518]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = ["pi_*"]
modes = ["func", "bist"]
input_ns = [1.0, 7.8]

[[timing.port]]
name = ["po_*"]
modes = ["func", "bist"]
output_ns = [0.0, 6.9]

[[timing.port]]
name = ["spi_*", "tap_*"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "pass_cycles_at_16_lanes"
value = "bench_pass_cycles * bench_lanes / 16"
max = 1040

# Outline at RTL freeze: core 3,199.68 x 1,708.56 um from 52 % utilization, die 3,950.40 x 2,450.00 um
[[goal]]
figure = "die_area_um2"
max = 9678500
