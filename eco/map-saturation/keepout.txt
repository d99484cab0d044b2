# Cut keep-outs for the stage's detailed routing on release 1.2's base, LAYER X1 Y1 X2 Y2 in um.
# Both runs of eco-2 left a V5 cut-spacing marker (Lef58CutSpacingTable) at (98.736, 61.792) -
# (98.760, 61.824), on whichever new net bent there (gate_46's output in the first run, gate_45's
# in the second), over window bank 3 by the VDD straps at x = 99.8 and y = 62.4 um. The keep-out
# is the marker's box and 0.1 um round it; it stands during routing only (runs/eco-2.rst).
V5 98.636 61.692 98.860 61.924
