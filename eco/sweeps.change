# =============================================================================
# sweeps.change
# ID 0x000A1302 and SWEEPS load after a port reset, from spares
# =============================================================================

# The ID part is release 1.4's change with the metal revision raised to 2.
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

# Bit 0, metal revision, high in revision 1 and low in revision 2. The OR
# stays as a buffer of the old D, with its B on the group's low tie.
spare      spare_g01_or2_0
net        metal_id_d0
disconnect u_regs.cfg_rdata\[0\]$_DFF_PN0_/D _00450_
connect    spare_g01_or2_0/A _00450_
connect    spare_g01_or2_0/B spare_g01_lo_0
connect    spare_g01_or2_0/X metal_id_d0
connect    u_regs.cfg_rdata\[0\]$_DFF_PN0_/D metal_id_d0

# Bit 1, metal revision 2, as AOI with A2 held high and inverter in g02
spare      spare_g02_aoi21_0
spare      spare_g02_inv_0
net        metal_id_d1_n
net        metal_id_d1
disconnect u_regs.cfg_rdata\[1\]$_DFF_PN0_/D _00461_
connect    spare_g02_aoi21_0/A1 _00461_
connect    spare_g02_aoi21_0/A2 spare_g02_hi_1
connect    spare_g02_aoi21_0/B1 metal_id_sel
connect    spare_g02_aoi21_0/Y metal_id_d1_n
connect    spare_g02_inv_0/A metal_id_d1_n
connect    spare_g02_inv_0/Y metal_id_d1
connect    u_regs.cfg_rdata\[1\]$_DFF_PN0_/D metal_id_d1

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

# -----------------------------------------------------------------------------
# SWEEPS load after a port reset
# -----------------------------------------------------------------------------

# status_open_q is a spare flop in group g01, moved from the clk_core tree to
# the free-running clk_cfg leaf of the apply and acknowledge registers (four
# sinks with it), from its clk_core chain to the clk_cfg chain between the
# snap_ack synchronizer and status_ack_q, and onto status_ack_q's reset. The
# clk_core chain closes over it (spare_g02_dff_0 to u_cmul_x.out_tag[14]).
#   _52285_  inverter, u_regs.status_req_sync to _34397_
#   _52286_  o21ai, enable of the status clock gates:
#            !((status_ack | _34397_) & rst_cfg_sync_n)
# The inverter takes status_req_sync & status_open_q instead, so the gates
# open only with status_open_q set, and _34397_ keeps its one load.
#   status_open_d = !(_34397_ & status_req_sync)
#                 = !status_req_sync | status_open_q
spare      spare_g01_dff_0
spare      spare_g01_nand2_0
spare      spare_g01_xnor2_0
spare      spare_g01_oai21_0
net        metal_status_load_n
net        metal_status_load
net        metal_status_open_d

# Load enable, with the XNOR's B low as an inverter
connect    spare_g01_nand2_0/A u_regs.status_req_sync
connect    spare_g01_nand2_0/B spare_g01_dff_0_q
connect    spare_g01_nand2_0/Y metal_status_load_n
connect    spare_g01_xnor2_0/A metal_status_load_n
connect    spare_g01_xnor2_0/B spare_g01_lo_1
connect    spare_g01_xnor2_0/Y metal_status_load
disconnect _52285_/A u_regs.status_req_sync
connect    _52285_/A metal_status_load

# Flag, set on an edge where the synchronized request is low
connect    spare_g01_oai21_0/A1 _34397_
connect    spare_g01_oai21_0/A2 _34397_
connect    spare_g01_oai21_0/B1 u_regs.status_req_sync
connect    spare_g01_oai21_0/Y metal_status_open_d
connect    spare_g01_dff_0/D metal_status_open_d
connect    spare_g01_dff_0/RESET_B net12191
disconnect spare_g01_dff_0/CLK clock_core_leaf_net_400
connect    spare_g01_dff_0/CLK clock_cfg_leaf_net_626

# Scan chains
disconnect u_cmul_x.out_tag\[14\]$_DFF_P_/SCD spare_g01_dff_0_q
connect    u_cmul_x.out_tag\[14\]$_DFF_P_/SCD spare_g02_dff_0_q
disconnect spare_g01_dff_0/SCD spare_g02_dff_0_q
connect    spare_g01_dff_0/SCD u_regs.snap_ack_sync
disconnect u_regs.status_ack$_DFF_PN0_/SCD u_regs.snap_ack_sync
connect    u_regs.status_ack$_DFF_PN0_/SCD spare_g01_dff_0_q
