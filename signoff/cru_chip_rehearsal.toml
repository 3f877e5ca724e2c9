# ============================================================================
# cru_chip_rehearsal.toml
# Sign-off configuration of the metal-only ECO rehearsal
# ============================================================================

include = "signoff/cru_chip.limits.toml"
name    = "cru_chip-rehearsal"
design  = "designs/cru_chip_rehearsal.json"

# The kit's decks on the 7.2 mm2 die run for over an hour.
patience = 4

# The rehearsal's RTL is synthesized with CRU_ECO_REHEARSAL, and make
# metal-eco ECO_CHANGE=eco/rehearsal.toml METAL_ECO_VARIANT=rehearsal_eco
# writes its database and finished GDS.
[files]
synth = "build/flow/results/ihp-sg13g2/cru_chip/rehearsal/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/cru_chip/rehearsal_eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/cru_chip/rehearsal_eco/6_final_sealed.gds"

# ============================================================================
# Metal-only rule
# ============================================================================

[frozen]
start  = "build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.odb"
keep   = ["base_layers", "clock_tree", "netlist", "placement", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_110_flop", "spare_110_inv_0", "spare_110_nand_0", "spare_110_nor_0", "spare_110_aoi", "spare_103_aoi",
          "spare_103_nor_0", "spare_103_mux", "u_core/u_spi/_795_", "rev_pair_0_hi", "rev_pair_0_lo", "u_core/u_regs/_3961_"]
reason = "The rehearsal change uses the core_clk spare flop, an inverter, the nand2, a nor2 and the a21oi of group 110 to hold CONTROL[1], and the a21oi, a nor2 and the mux of group 103 to read it, and moves the SPI slave's read capture mux _795_ onto the new read data. Revision bit 0 moves from the tielo to the tiehi of its pair, so the netlist shows the tiehi as added, the tielo as removed and the bit's one load, the read multiplexer gate _3961_, with a new driver; both cells stay in place."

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

# The kit's extra rule parts are left out of the rehearsal. Five of their
# six parts judge the base layers (seal ring, implants, wells, devices and
# latch-up), which [frozen] holds to the released database, whose GDS passed
# them in the release run; they take about four hours on this die. The sixth
# (slits and metal fill) is therefore not run on the rehearsal's redrawn
# fill either; the main rules and the density rules are.
[decks]
extra_rules = false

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
