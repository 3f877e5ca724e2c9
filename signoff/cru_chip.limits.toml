kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 10
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40
[[timing.clock]]
name = ["modem_clk"]
modes = ["func", "bist"]
period_ns = 40
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["modem_data*", "modem_sof", "modem_valid"]
modes = ["func", "bist"]
input_ns = [2.0, 18.0]
[[timing.port]]
name = ["trib_data*", "trib_clk*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 8.0]
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_modem_bytes_per_clock"
min = 1.0
[[goal]]
figure = "bench_bist_cycles"
max = 12000
[[goal]]
figure = "die_area_um2"
max = 7191200
