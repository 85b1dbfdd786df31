# Resistance of the power layers

# Set M8 and M9 to the extraction rules' values, in kohm per um like the
# platform's other layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
