# ==============================================================================
# detail_place.tcl  Electrical repair and legal placement
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 2_scan
read_constraints func

# The divider flop drives the clk_axi mux directly: a buffer there would
# delay clk_axi against clk
if {$level eq "top"} {
    set_dont_touch [get_nets -of_objects [get_pins u_clock_divider.u_clk_mux/B1]]
}

# Every switching port is driven or received by a cell of its own
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
