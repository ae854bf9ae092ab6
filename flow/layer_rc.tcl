source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the supply layers no resistance, which stops the grid's
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
