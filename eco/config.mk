# Functional patch: the layers of its global routes. The pins are on M1 and
# most new nets run a few microns, so M2 to M4 carry them. The detailed
# router sees the base flow's layers, and a rerouted net that ran higher in
# 1.1 (the scan_en port net reaches M7) may keep to them; M8 and M9, the
# power grid's, keep the 1.1 masks.
export ECO_BOTTOM_LAYER = M2
export ECO_TOP_LAYER = M4
