# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply layers the extraction rules' resistance
# The platform leaves M8 and M9 without one, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
