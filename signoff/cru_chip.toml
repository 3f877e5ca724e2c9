# ============================================================================
# cru_chip.toml
# Sign-off configuration of the flat chip with its pad ring
# ============================================================================

include = "signoff/cru_chip.limits.toml"
design  = "design.json"

# The kit's decks on the 7.2 mm2 die run for over an hour.
patience = 4

# The ECO stage repairs the routed base run in a variant of its own.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/cru_chip/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/cru_chip/$variant/6_final.odb"
# The flow's GDS with the seal ring and fill of make finish-gds
gds   = "build/finish/6_final_sealed.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/cru_chip_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/cru_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/cru_chip_shift.sdc"]

# ============================================================================
# Corners: the pad ring's own Liberty
# ============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The kit's extra rule parts (latch-up, slots and the rest) run too, although
# a release of over 10,000 cells may leave them out. Each part runs flat on
# one thread, so they take over an hour on this die.
[decks]
extra_rules = true

# ============================================================================
# Goals
# ============================================================================

# Core power at the workload: sign-off's power less the pads' own
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 40

# ============================================================================
# Timing
# ============================================================================

[[timing.macro_pin]]
name   = ["gen_trib_pad*.u_pad_clk/pad", "gen_trib_pad*.u_pad_data/pad", "u_pad_spi_miso/pad",
          "u_pad_irq_n/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "The board loads each output with 10 pF, beyond the 16 mA pad's Liberty limit (2.1 pF at slow) but inside its delay tables (1 to 15 pF), which time it."

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# A Gray pointer's top bit equals its binary count's, and synthesis keeps
# one register for both under the binary name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_modem_if/write_gray_q*", "u_core/u_modem_if/read_gray_q*",
          "u_core/u_modem_if/write_binary_q[4]", "u_core/u_modem_if/read_binary_q[4]"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_modem_if/entry_q*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_spi/req_toggle_q", "u_core/u_spi/ack_toggle_q"]
reason = "SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_spi/req_write_q", "u_core/u_spi/req_addr_q*", "u_core/u_spi/req_data_q*", "u_core/u_spi/rdata_q*"]
reason = "SPI address, data and read data, held from their toggle until it is acknowledged"

# spi_sclk stops while spi_cs_n is high, so the SPI domain's asynchronous
# release from rst_n never meets a clock edge.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_spi/*"]
modes  = ["func", "bist"]
reason = "SPI domain reset released with spi_sclk idle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through the core and modem reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core/u_regs/modem_reset*"]
modes  = ["func", "bist"]
reason = "MODEM_RESET clears the modem domain through its reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode every domain's reset bypass follows rst_n, a data input timed against core_clk"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops, chains, lockup latches and the scan output muxes are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# ============================================================================
# Hand-off views
# ============================================================================

# make views writes them ahead of the sign-off command; make commit-views
# copies the small ones into views/.
[[rebuilt]]
committed = "views/cru_chip.lef"
built     = "build/views/cru_chip.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"
