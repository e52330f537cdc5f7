# Resistance of the top power layers

# Lane hold views for the final report
source $::env(HOLD_VIEWS_TCL)

# Give M8 and M9 the extraction rules' resistance (kohm/um)
# The platform leaves them without one, and the drop analysis stops on the straps there (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
