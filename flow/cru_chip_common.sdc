# ============================================================================
# cru_chip_common.sdc
# Clocks, ports and crossings of functional and BIST operation
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk  -period 10.0  [get_ports core_clk]
create_clock -name modem_clk -period 40.0  [get_ports modem_clk]
create_clock -name spi_sclk  -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Board
# ============================================================================

# Every signal port has a pad, so port budgets count from the clock's edge
# at its own pin, as the board sees it.

# Capacitance is in pF, the unit of the kit's Liberty.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# modem_clk: west inputs
# ============================================================================

set modem_inputs [get_ports {modem_data[*] modem_sof modem_valid}]
set_input_delay -clock modem_clk -max 18.0 $modem_inputs
set_input_delay -clock modem_clk -min 2.0  $modem_inputs

# ============================================================================
# spi_sclk: north SPI pins
# ============================================================================

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay  -clock spi_sclk -min 0.0  $spi_inputs

# A mode-0 host changes spi_mosi and spi_cs_n after the falling edge, so at
# 10 MHz its data reaches the pin 90 ns after the rising edge that launched
# the bit period, 10 ns before the edge that samples it. Both edges bound it.
set_input_delay  -clock spi_sclk -clock_fall -max 40.0 -add_delay $spi_inputs
set_input_delay  -clock spi_sclk -clock_fall -min 0.0  -add_delay $spi_inputs
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ============================================================================
# core_clk: east tributary outputs
# ============================================================================

set tributaries [get_ports {trib_clk[*] trib_data[*]}]
set_output_delay -clock core_clk -max 8.0 $tributaries
set_output_delay -clock core_clk -min 0.0 $tributaries

# An east output changes at most once in two core cycles (NCO clamp, and
# reset, AIS and enable changes only at a phase wrap), which the testbench
# asserts at the pins in every run, so its setup check is on the second edge.
set_multicycle_path 2 -setup -to $tributaries
set_multicycle_path 1 -hold  -to $tributaries

# ============================================================================
# Levels read without a clock
# ============================================================================

# irq_n, bist_done and bist_fail are levels that the host polls long after
# they settle, so each is only bounded from its register.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {irq_n bist_done bist_fail}]

# ============================================================================
# Asynchronous reset
# ============================================================================

# rst_n asserts asynchronously and is released through the reset
# synchronizers (core and modem) or with spi_sclk idle (SPI), so it has no
# clock of its own and only a bound on its spread.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Crossings between core_clk and modem_clk, spi_sclk
# ============================================================================

# The FIFO's Gray pointers and the SPI request and acknowledge toggles cross
# through two-flop synchronizers, and the data they qualify is held. Each
# crossing is bounded to one core period, so that a pointer's bits or a
# held word arrive within one destination cycle. The modes drop their hold
# checks (flow/cru_chip_crossing_hold.sdc), and the flow keeps them, since
# in scan capture both ends run on core_clk.

# FIFO write pointer and words, modem to core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks modem_clk] -to [get_clocks core_clk]

# FIFO read pointer, core to modem
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks modem_clk]

# SPI request toggle with its held address and data, SPI to core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# SPI acknowledge toggle with the held read data, core to SPI
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
