# =============================================================================
# id.change
# ID register 0x000A1301 at address 0x6, from spares
# =============================================================================

# Each ID bit that is 1 loads through an OR in front of its read data
# register: D becomes D | read_id. The read mux gives zero at address 0x6, so
# the old D is low whenever read_id is high.

# Decode in groups g02 and g01
# read_id = access & !cfg_we & (cfg_addr == 6), built from the existing nets
#   _18815_  access = cfg_req & !cfg_ack_q
#   _18812_  !cfg_we
#   _18804_  !cfg_addr[3] & cfg_addr[2]
#   net3963  cfg_addr[1]
#   net3962  cfg_addr[0]
spare      spare_g02_and2_0
spare      spare_g02_nand2_0
spare      spare_g02_nor2_0
spare      spare_g01_and2_0
net        metal_id_read
net        metal_id_addr_n
net        metal_id_addr
net        metal_id_sel
connect    spare_g02_and2_0/A _18815_
connect    spare_g02_and2_0/B _18812_
connect    spare_g02_and2_0/X metal_id_read
connect    spare_g02_nand2_0/A _18804_
connect    spare_g02_nand2_0/B net3963
connect    spare_g02_nand2_0/Y metal_id_addr_n
connect    spare_g02_nor2_0/A metal_id_addr_n
connect    spare_g02_nor2_0/B net3962
connect    spare_g02_nor2_0/Y metal_id_addr
connect    spare_g01_and2_0/A metal_id_read
connect    spare_g01_and2_0/B metal_id_addr
connect    spare_g01_and2_0/X metal_id_sel

# Bit 0, metal revision
spare      spare_g01_or2_0
net        metal_id_d0
disconnect u_regs.cfg_rdata\[0\]$_DFF_PN0_/D _00450_
connect    spare_g01_or2_0/A _00450_
connect    spare_g01_or2_0/B metal_id_sel
connect    spare_g01_or2_0/X metal_id_d0
connect    u_regs.cfg_rdata\[0\]$_DFF_PN0_/D metal_id_d0

# Bit 8, base release, as NOR and inverter
spare      spare_g01_nor2_0
spare      spare_g01_inv_0
net        metal_id_d8_n
net        metal_id_d8
disconnect u_regs.cfg_rdata\[8\]$_DFF_PN0_/D _00480_
connect    spare_g01_nor2_0/A _00480_
connect    spare_g01_nor2_0/B metal_id_sel
connect    spare_g01_nor2_0/Y metal_id_d8_n
connect    spare_g01_inv_0/A metal_id_d8_n
connect    spare_g01_inv_0/Y metal_id_d8
connect    u_regs.cfg_rdata\[8\]$_DFF_PN0_/D metal_id_d8

# Bit 9, base release, as AOI with A2 held high and inverter
spare      spare_g01_aoi21_0
spare      spare_g01_inv_1
net        metal_id_d9_n
net        metal_id_d9
disconnect u_regs.cfg_rdata\[9\]$_DFF_PN0_/D _00481_
connect    spare_g01_aoi21_0/A1 _00481_
connect    spare_g01_aoi21_0/A2 spare_g01_hi_1
connect    spare_g01_aoi21_0/B1 metal_id_sel
connect    spare_g01_aoi21_0/Y metal_id_d9_n
connect    spare_g01_inv_1/A metal_id_d9_n
connect    spare_g01_inv_1/Y metal_id_d9
connect    u_regs.cfg_rdata\[9\]$_DFF_PN0_/D metal_id_d9

# Bit 12, base release, as a mux that selects a high tie on read_id
spare      spare_g01_mux2_0
net        metal_id_d12
disconnect u_regs.cfg_rdata\[12\]$_DFF_PN0_/D _00453_
connect    spare_g01_mux2_0/A0 _00453_
connect    spare_g01_mux2_0/A1 spare_g01_hi_1
connect    spare_g01_mux2_0/S metal_id_sel
connect    spare_g01_mux2_0/X metal_id_d12
connect    u_regs.cfg_rdata\[12\]$_DFF_PN0_/D metal_id_d12

# Bit 17, block code
spare      spare_g02_or2_0
net        metal_id_d17
disconnect u_regs.cfg_rdata\[17\]$_DFF_PN0_/D _00458_
connect    spare_g02_or2_0/A _00458_
connect    spare_g02_or2_0/B metal_id_sel
connect    spare_g02_or2_0/X metal_id_d17
connect    u_regs.cfg_rdata\[17\]$_DFF_PN0_/D metal_id_d17

# Bit 19, block code, as a mux that selects a high tie on read_id
spare      spare_g02_mux2_0
net        metal_id_d19
disconnect u_regs.cfg_rdata\[19\]$_DFF_PN0_/D _00460_
connect    spare_g02_mux2_0/A0 _00460_
connect    spare_g02_mux2_0/A1 spare_g02_hi_1
connect    spare_g02_mux2_0/S metal_id_sel
connect    spare_g02_mux2_0/X metal_id_d19
connect    u_regs.cfg_rdata\[19\]$_DFF_PN0_/D metal_id_d19
