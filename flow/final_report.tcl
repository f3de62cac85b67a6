# M8 and M9 carry only the supply mesh. The platform gives them no resistance, which stops
# the drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
