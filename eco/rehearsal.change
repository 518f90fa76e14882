# =============================================================================
# rehearsal.change
# Two inverter pairs from spares on the released block
# =============================================================================

# Across groups g02 and g01, 300 um apart
spare      spare_g02_inv_0
spare      spare_g01_inv_0
net        metal_1_mid
net        metal_1_out
connect    spare_g02_inv_0/A net12217
connect    spare_g02_inv_0/Y metal_1_mid
connect    spare_g01_inv_0/A metal_1_mid
connect    spare_g01_inv_0/Y metal_1_out
disconnect wire14115/A net12217
connect    wire14115/A metal_1_out

# Inside channel Y, both from group g00
spare      spare_g00_inv_0
spare      spare_g00_inv_1
net        metal_2_mid
net        metal_2_out
connect    spare_g00_inv_0/A net11580
connect    spare_g00_inv_0/Y metal_2_mid
connect    spare_g00_inv_1/A metal_2_mid
connect    spare_g00_inv_1/Y metal_2_out
disconnect wire13807/A net11580
connect    wire13807/A metal_2_out
