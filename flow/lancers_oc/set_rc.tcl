# Top wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 their resistance and capacitance
# The platform leaves both at zero, and the top routes signals on M8. The resistance is the extraction rules'.
# M8 takes M7's capacitance per micron, which its wider pitch makes slightly pessimistic.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
