# Final report setup

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the
# power grid analysis can run (PSM-0021 otherwise)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
