# ABRAXAS-AQ final report settings

# Give the M8 and M9 straps the extraction rules' resistance, since the platform leaves them at zero and the drop analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
