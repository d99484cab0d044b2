# Spares that the map-saturation change leaves aside. In its first run the router left, after two
# reroutes of the nets involved, a short between the output of spare_c34_12_invx1 and the kept
# wires of _00927_ on M2, and two V5 cut-spacing markers on the output net of spare_r04_03_nor2x1
# (runs/eco-2.rst).
spare_c34_12_invx1
spare_r04_03_nor2x1
# In its second run, with those two aside, the router left a short on M2 at (129.70, 7.74) um
# between the outputs of spare_r01_12_invx1 (gate_3) and spare_r01_04_nor2x1 (gate_16), the same
# after a reroute of both nets (runs/eco-2.rst).
spare_r01_12_invx1
