# Pins whose nets lose their wires before the stage's first detailed route on release 1.2's base.
# The router stopped with DRT-1231 (no access point) at this pin, on a net that the change does
# not touch, in eco-1 and in both runs of eco-2; each stop cost a whole-block route
# (runs/eco-2.rst).
u_search.g_lane[11].u_lane.negative_q[0]$_DFF_P_/SI
