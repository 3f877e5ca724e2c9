# ============================================================================
# rehearsal.toml
# Rehearsal change on revision 1.1, not a product change
# ============================================================================
#
# This change rehearses the metal-only stage on the revision 1.1 database.
# It is not a product change. It gives the layout of the CRU_ECO_REHEARSAL
# build of the RTL, in which ID reads 0x4352_0101 and CONTROL[1] is a
# read/write SCRATCH bit with reset 0.
#
# Revision bit 0 moves from the tielo of its pair to the tiehi. SCRATCH
# takes the flop of group 88, since the flops of the groups in the SPI
# slave's band run on spi_sclk and group 88 holds the nearest core_clk flop
# (leaf clknet_leaf_522 in the 1.1 database, a plain buffer tree like the
# register file's leaves). The flop keeps its clock, scan data and scan
# enable, and its Q keeps the chain. The write logic takes the nand2 nearest
# the write decode (group 96) and two gates of group 88 beside the flop; the
# read logic takes two gates of group 96 and the mux of group 95.
#
# On the 1.1 database the stage's first try used group 88's nand2 and group
# 96's mux: the router left a Metal2 short at each of their outputs, which lie
# under held base wiring (u_core/u_regs/_0541_ and net5882). The cells used
# now have output pins with no other net's Metal2 over them.
#
# The read select decodes acc_addr == 1 from _1247_, _0548_ and acc_addr[5]
# rather than from the page decode nets. Each buffered copy of the page
# decode already drives the Liberty limit of eight loads, the base wiring
# of _0550_ runs on Metal5, which the change would then reroute, and the
# router reached _0659_'s driver at two points of its pin, which the stage
# takes for an open net.
#
# Existing nets that the change reads, as proved on the base netlist by
# scripts/rehearsal_nets.py:
#
#   u_core/u_regs/_1247_     acc_addr[3:0] == 1
#   u_core/u_regs/_1659_     acc_valid and acc_write with acc_addr[6:4] == 0
#   u_core/u_regs/_0548_     acc_addr[4] == 0 and acc_addr[6] == 0
#   u_core/reg_addr[5]       acc_addr[5]
#   u_core/reg_wdata[1]      acc_wdata[1]
#   u_core/reg_rdata[1]      acc_rdata[1], 0 whenever acc_addr is CONTROL
#   u_core/u_regs/net3772    core_rst_n, a buffer that resets register flops
#
# New logic:
#
#   scratch_write_n   = nand2(_1659_, _1247_)                 spare_96_nand_0
#   scratch_write_low = nor2(scratch_write_n, reg_wdata[1])   spare_88_nor_1
#   scratch_next      = a21oi(scratch_write_n, scratch_q_n, scratch_write_low)
#                                                             spare_88_aoi
#   control_decode_n  = a21oi(_1247_, _0548_, 0)              spare_96_aoi
#   control_read      = nor2(control_decode_n, reg_addr[5])   spare_96_nor_0
#   read_data_1       = mux2(reg_rdata[1], scratch_q, control_read)
#                                                             spare_95_mux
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
'spare_88_flop/D'           = "u_core/u_regs/scratch_next"
'spare_88_flop/RESET_B'     = "u_core/u_regs/net3772"
'spare_88_flop/Q_N'         = "u_core/u_regs/scratch_q_n"

# Write of CONTROL
'spare_96_nand_0/A'         = "u_core/u_regs/_1659_"
'spare_96_nand_0/B'         = "u_core/u_regs/_1247_"
'spare_96_nand_0/Y'         = "u_core/u_regs/scratch_write_n"
'spare_88_nor_1/A'          = "u_core/u_regs/scratch_write_n"
'spare_88_nor_1/B'          = 'u_core/reg_wdata\[1\]'
'spare_88_nor_1/Y'          = "u_core/u_regs/scratch_write_low"
'spare_88_aoi/A1'           = "u_core/u_regs/scratch_write_n"
'spare_88_aoi/A2'           = "u_core/u_regs/scratch_q_n"
'spare_88_aoi/B1'           = "u_core/u_regs/scratch_write_low"
'spare_88_aoi/Y'            = "u_core/u_regs/scratch_next"

# Read of CONTROL, bit 1. B1 of the a21oi stays on its tie-low net.
'spare_96_aoi/A1'           = "u_core/u_regs/_1247_"
'spare_96_aoi/A2'           = "u_core/u_regs/_0548_"
'spare_96_aoi/Y'            = "u_core/u_regs/control_decode_n"
'spare_96_nor_0/A'          = "u_core/u_regs/control_decode_n"
'spare_96_nor_0/B'          = 'u_core/reg_addr\[5\]'
'spare_96_nor_0/Y'          = "u_core/u_regs/control_read"
'spare_95_mux/A0'            = 'u_core/reg_rdata\[1\]'
'spare_95_mux/A1'            = "spare_88_flop_Q"
'spare_95_mux/S'             = "u_core/u_regs/control_read"
'spare_95_mux/X'             = "u_core/u_regs/read_data_1"
'u_core/u_spi/_841_/A0'     = "u_core/u_regs/read_data_1"
