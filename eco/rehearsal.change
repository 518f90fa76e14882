# =============================================================================
# rehearsal.change
# Two inverter pairs from spares on the released block
# =============================================================================

# Across groups g14 and g16, into the enable of three clock gates and a
# fanout buffer
spare      spare_g14_inv_0
spare      spare_g16_inv_0
net        metal_1_mid
net        metal_1_out
connect    spare_g14_inv_0/A net13667
connect    spare_g14_inv_0/Y metal_1_mid
connect    spare_g16_inv_0/A metal_1_mid
connect    spare_g16_inv_0/Y metal_1_out
disconnect u_store.u_gate_e1.u_cell_region21/GATE net13667
connect    u_store.u_gate_e1.u_cell_region21/GATE metal_1_out
disconnect u_store.u_gate_e1.u_cell_region22/GATE net13667
connect    u_store.u_gate_e1.u_cell_region22/GATE metal_1_out
disconnect u_store.u_gate_e1.u_cell_region17/GATE net13667
connect    u_store.u_gate_e1.u_cell_region17/GATE metal_1_out
disconnect fanout13674/A net13667
connect    fanout13674/A metal_1_out

# Inside channel Y, both from group g15
spare      spare_g15_inv_0
spare      spare_g15_inv_1
net        metal_2_mid
net        metal_2_out
connect    spare_g15_inv_0/A _25094_
connect    spare_g15_inv_0/Y metal_2_mid
connect    spare_g15_inv_1/A metal_2_mid
connect    spare_g15_inv_1/Y metal_2_out
disconnect _43530_/A_N _25094_
connect    _43530_/A_N metal_2_out
disconnect _43535_/A _25094_
connect    _43535_/A metal_2_out
