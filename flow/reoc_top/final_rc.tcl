# ----------------------------------------------------------------------
# final_rc.tcl  reoc_top M8 and M9 resistance for drop analysis
# ----------------------------------------------------------------------

# kohm per um, as in the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
