# ============================================================================
# rehearsal.toml
# Rehearsal change on revision 2.0, not a product change
# ============================================================================
#
# This change rehearses the metal-only stage on the revision 2.0 database.
# It is not a product change. It gives the layout of the CRU_ECO_REHEARSAL
# build of the RTL, in which ID reads 0x4352_0201 and CONTROL[1] is a
# read/write SCRATCH bit with reset 0.
#
# Revision bit 0 moves from the tielo of its pair to the tiehi. In 2.0 the
# register file's configuration registers run on a gated clock, but the
# rehearsal RTL keeps SCRATCH on the free-running core_clk, so its flop
# must hang on the core_clk tree ahead of every clock gate. SCRATCH takes
# the flop of group 110, since the flops of the groups in the SPI slave's
# band (95, 96, 102 and 103) run on spi_sclk and group 110 holds the
# nearest core_clk flop. Its clock net (clknet_6_39_0_core_clk_in_regs in
# the 2.0 database) goes back to the pad through buffers alone. The flop
# keeps its clock, scan data and scan enable, and its Q keeps the chain, so
# the flop holds its value through a mux loop as in 1.1.
#
# The write logic takes the nand2, a nor2 and the a21oi of group 110 beside
# the flop. The decode nets reach the group within about 80 um (_1247_)
# and 170 um (_1666_), and a nand2 nearer the decode would carry its output
# about 200 um to the flop instead. The loop takes the inverse of Q from
# the group's first inverter, since the flop's Q_N lies under base Metal2
# of u_core/u_regs/_2775_ in the routed 2.0 database. The read logic takes
# the a21oi, a nor2 and the mux of group 103, the group nearest the read
# decode, the read data's driver and the SPI slave's capture mux.
#
# On the 1.1 database the stage's first try left a Metal2 short at two
# spare outputs that lie under held base wiring. No output pin that this
# change drives has another net's Metal2 over it in the 2.0 databases, but
# for its own group's tie nets, which the change reroutes. Group 110's
# second nand2, second inverter, xor2 and mux lie under a slip counter
# clock or a reset buffer net in one of them, and are not used.
#
# The read select decodes acc_addr == 1 from _1247_, _0561_ and acc_addr[5],
# as in 1.1. The 2.0 netlist also holds the write decode of CONTROL itself
# (_2814_, the nand2 of _1247_ and _1666_), which would save a gate. The
# change keeps 1.1's logic instead, so that the two rehearsals compare.
#
# The reset comes from u_core/net4103, the reset buffer nearest the flop
# with room for a load in the 2.0 release database (17 um from it): it
# drives four loads, flops and a further reset buffer. The netlist of the
# first 2.0 runs had u_core/net4107 there; in the release netlist that name
# is gone and u_core/u_regs/net4107 drives eight loads.
#
# Existing nets that the change reads, as proved on the base netlist by
# scripts/rehearsal_nets.py:
#
#   u_core/u_regs/_1247_     acc_addr[3:0] == 1
#   u_core/u_regs/_1666_     acc_valid and acc_write with acc_addr[6:4] == 0
#   u_core/u_regs/_0561_     acc_addr[4] == 0 and acc_addr[6] == 0
#   u_core/reg_addr[5]       acc_addr[5]
#   u_core/reg_wdata[1]      acc_wdata[1]
#   u_core/reg_rdata[1]      acc_rdata[1], 0 whenever acc_addr is CONTROL
#   u_core/net4103           core_rst_n, a buffer that resets register flops
#
# New logic:
#
#   scratch_q_n       = inv(scratch_q)                        spare_110_inv_0
#   scratch_write_n   = nand2(_1666_, _1247_)                 spare_110_nand_0
#   scratch_write_low = nor2(scratch_write_n, reg_wdata[1])   spare_110_nor_0
#   scratch_next      = a21oi(scratch_write_n, scratch_q_n, scratch_write_low)
#                                                             spare_110_aoi
#   control_decode_n  = a21oi(_1247_, _0561_, 0)              spare_103_aoi
#   control_read      = nor2(control_decode_n, reg_addr[5])   spare_103_nor_0
#   read_data_1       = mux2(reg_rdata[1], scratch_q, control_read)
#                                                             spare_103_mux
#
# The flop therefore loads acc_wdata[1] on a write to CONTROL and holds
# otherwise. Bit 1 of the read data is SCRATCH for CONTROL and the old bit
# for every other address, and its one load, the SPI slave's capture mux,
# moves to read_data_1. Nets whose names hold brackets are written with
# the escapes of the database.

description = "Rehearsal change (not a product change): metal revision 0x01 and CONTROL[1] SCRATCH"

new_nets = [
    "u_core/u_regs/scratch_write_n",
    "u_core/u_regs/scratch_write_low",
    "u_core/u_regs/scratch_next",
    "u_core/u_regs/scratch_q_n",
    "u_core/u_regs/control_decode_n",
    "u_core/u_regs/control_read",
    "u_core/u_regs/read_data_1",
]

[pins]
# Metal revision 0x01
'rev_pair_0_lo/L_LO'        = "open"
'rev_pair_0_hi/L_HI'        = 'u_core/u_regs/revision\[0\]'

# SCRATCH flop
'spare_110_flop/D'          = "u_core/u_regs/scratch_next"
'spare_110_flop/RESET_B'    = "u_core/net4103"
'spare_110_inv_0/A'         = "spare_110_flop_Q"
'spare_110_inv_0/Y'         = "u_core/u_regs/scratch_q_n"

# Write of CONTROL
'spare_110_nand_0/A'        = "u_core/u_regs/_1666_"
'spare_110_nand_0/B'        = "u_core/u_regs/_1247_"
'spare_110_nand_0/Y'        = "u_core/u_regs/scratch_write_n"
'spare_110_nor_0/A'         = "u_core/u_regs/scratch_write_n"
'spare_110_nor_0/B'         = 'u_core/reg_wdata\[1\]'
'spare_110_nor_0/Y'         = "u_core/u_regs/scratch_write_low"
'spare_110_aoi/A1'          = "u_core/u_regs/scratch_write_n"
'spare_110_aoi/A2'          = "u_core/u_regs/scratch_q_n"
'spare_110_aoi/B1'          = "u_core/u_regs/scratch_write_low"
'spare_110_aoi/Y'           = "u_core/u_regs/scratch_next"

# Read of CONTROL, bit 1. B1 of the a21oi stays on its tie-low net.
'spare_103_aoi/A1'          = "u_core/u_regs/_1247_"
'spare_103_aoi/A2'          = "u_core/u_regs/_0561_"
'spare_103_aoi/Y'           = "u_core/u_regs/control_decode_n"
'spare_103_nor_0/A'         = "u_core/u_regs/control_decode_n"
'spare_103_nor_0/B'         = 'u_core/reg_addr\[5\]'
'spare_103_nor_0/Y'         = "u_core/u_regs/control_read"
'spare_103_mux/A0'          = 'u_core/reg_rdata\[1\]'
'spare_103_mux/A1'          = "spare_110_flop_Q"
'spare_103_mux/S'           = "u_core/u_regs/control_read"
'spare_103_mux/X'           = "u_core/u_regs/read_data_1"
'u_core/u_spi/_795_/A0'     = "u_core/u_regs/read_data_1"
