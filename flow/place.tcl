# ==============================================================================
# place.tcl  Timing- and routability-driven global placement
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 1_scan
read_constraints func

# Target density: the rows' own fill with room for buffers, and at least 0.6,
# so that a sparse level keeps its logic near what it joins instead of
# spreading it evenly over the die
set block      [ord::get_db_block]
set row_area   0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set density [format %.2f [expr {min(0.9, max(0.6, $cell_area / $row_area + 0.10))}]]
puts "place: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density $density"

# The scan stitch builds the enable's tree by location afterwards
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

global_placement -timing_driven -routability_driven -density $density

save_stage 2_global_place
