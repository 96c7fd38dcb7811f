# The platform's RC table ends at M7, so the final report's drop analysis
# stops (PSM-0021) on the M8 and M9 straps. These are the kit's extraction
# rules' sheet values for the two layers, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
