# GRID RESISTANCE
# The platform leaves M8 and M9 without resistance, and the final report's drop analysis stops on
# them (PSM-0021). They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
