# Resistance of the power-only layers, which the platform leaves at zero

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
