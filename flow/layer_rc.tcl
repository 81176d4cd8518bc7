# Upper layer resistance

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that power grid analysis runs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
