# ============================================================================
# cru_chip_crossing_hold.sdc
# No hold checks between the unrelated functional clocks
# ============================================================================

# FIFO write pointer and words, modem to core
set_false_path -hold -from [get_clocks modem_clk] -to [get_clocks core_clk]

# FIFO read pointer, core to modem
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks modem_clk]

# SPI request toggle with its held address and data, SPI to core
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# SPI acknowledge toggle with the held read data, core to SPI
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
