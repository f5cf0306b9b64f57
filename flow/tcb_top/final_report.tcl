# Final report settings of the top
# The platform gives M8 and M9 no resistance, and the grid analysis stops on
# them. The figures are the extraction rules' sheet values for those layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
