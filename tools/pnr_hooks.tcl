# ==============================================================================
# pnr_hooks.tcl  Options of the router's own for the layout scripts
# ==============================================================================

# Hold repair pads no end that already meets the margin. Without it every
# call added up to 1% of the area in buffers on ends that met, against
# crosstalk that the sign-off does not time.
set ::hold_repair_options {-hold_missed_only}
