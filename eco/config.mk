# Release 1.2 functional patch: the layers it may route on. The pins are on
# M1 and the new nets run a few microns, so M2 to M4 carry them, and M5 and
# above keep the 1.1 masks.
export ECO_BOTTOM_LAYER = M2
export ECO_TOP_LAYER = M4
