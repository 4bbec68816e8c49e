# ==============================================================================
# top_floorplan.tcl  Top outline, clusters, node banks, pins and taps
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]

# place_macro moves each memory a few nm so that its M4 pins lie on tracks
proc place_block {inst x y orientation halo} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    if {[$inst getHalo] eq "NULL"} {
        set h [dbu $halo]
        odb::dbBox_create $inst $h $h $h $h
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The cluster's shape was chosen so that this row and the strips fill a 2:1
# die exactly; a taller cluster would widen the die and its edge margins.
set clusters        [instances_of cdu_cluster]
set banks           [instances_of fakeram7_2048x39]
set cluster_width   [microns [[[lindex $clusters 0] getMaster] getWidth]]
set cluster_height  [microns [[[lindex $clusters 0] getMaster] getHeight]]
set bank_width      [microns [[[lindex $banks 0] getMaster] getWidth]]
set halo            $macro_halo
set bank_channel    14.0

set row_width       [expr {4 * $cluster_width + 3 * $cluster_gap}]
set least_height    [expr {$south_strip + $cluster_height + $middle_strip + $node_bank_height + $halo + $top_edge}]
set die_width       [expr {max($row_width + 2 * $top_edge, 2 * $least_height)}]
set die_width       [expr {2 * $site_width * ceil($die_width / 2 / $site_width)}]
set die_height      [expr {$die_width / 2}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layer_values

# ------------------------------------------------------------------------------
# Clusters and banks
# ------------------------------------------------------------------------------

# Clusters u_cluster0 to u_cluster3 west to east, on the site grid. Each one
# starts at most cluster_gap east of the one before it: place_macro moves a
# block onto the routing tracks, so the gap is measured after it and the
# block goes one site west where that move widened it.
set row_start [expr {($die_width - $row_width) / 2}]
set cluster_x {}
set east_edge {}
foreach cluster $clusters {
    if {$east_edge eq ""} {
        set x [expr {$site_width * round($row_start / $site_width)}]
    } else {
        set x [expr {$site_width * floor(($east_edge + $cluster_gap) / $site_width + 1e-6)}]
    }
    place_block $cluster $x $south_strip R0 $halo
    set west [microns [[$cluster getBBox] xMin]]
    if {$east_edge ne "" && $west - $east_edge > $cluster_gap + 1e-6} {
        place_block $cluster [expr {$x - $site_width}] $south_strip R0 $halo
        set west [microns [[$cluster getBBox] xMin]]
    }
    lappend cluster_x $west
    set east_edge [microns [[$cluster getBBox] xMax]]
}

# Node banks: eight pairs, two over each cluster at a quarter and three
# quarters of its width. Each pair faces its pins (R0: west edge, MY: east)
# across a 14 um channel that holds its arbiter, SEC-DED and read registers.
set bank_y [expr {$die_height - $top_edge - $node_bank_height}]
foreach {west east} $banks pair {0 1 2 3 4 5 6 7} {
    set cluster_left [lindex $cluster_x [expr {$pair / 2}]]
    set centre_x     [expr {$cluster_left + $cluster_width * (0.25 + 0.5 * ($pair % 2))}]
    set x            [strap_clear_x [expr {$centre_x - $bank_channel / 2 - $bank_width}]]
    place_block $west $x                                          $bank_y MY $halo
    place_block $east [expr {$x + $bank_width + $bank_channel}]   $bank_y R0 $halo
}

set strip_bottom [expr {$south_strip + $cluster_height}]
set strip_top    $bank_y
puts [format "top: die %.3f x %.3f um, clusters %.3f x %.3f um, middle strip %.1f to %.1f um" \
    $die_width $die_height $cluster_width $cluster_height $strip_bottom $strip_top]

# ------------------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------------------

# The two register stages stand at a quarter and three quarters of the
# width, each in a 24 um stretch of the middle strip. The wires to the pins
# then take a quarter of the die within the ports' budgets, and the wire
# between the stages half of it in a whole cycle. The credit return runs east
# to west. The stages hold registers alone, found by their names' prefixes.
set stage_width 24.0
foreach {name share prefixes} {
    pass_first  0.25 {u_passthrough.stage_data u_passthrough.stage_side u_passthrough.stage_valid u_passthrough.pt_w_credit}
    pass_second 0.75 {u_passthrough.pt_e_ u_passthrough.stage_credit}
} {
    set x0     [expr {$die_width * $share - $stage_width / 2}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu [expr {$strip_bottom + $halo}]] \
        [dbu [expr {$x0 + $stage_width}]] [dbu [expr {$strip_top - $halo}]]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "top: %s holds %d registers from x %.1f um" $name $count $x0]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# South: spheres and results by the dispatcher and merge. North: node load,
# register block, clock, resets and test. The pass-through enters west and
# leaves east at the height of the middle strip that carries it.
set quarter [expr {$die_width / 4}]
set_io_pin_constraint -region bottom:$quarter-[expr {2 * $quarter}] \
    -pin_names [port_names {sph_valid sph_ready sph_data*}] -group -order
set_io_pin_constraint -region bottom:[expr {2 * $quarter}]-[expr {3 * $quarter}] \
    -pin_names [port_names {res_valid res_ready res_data*}] -group -order

foreach bus {load_* s_axi_aw* s_axi_w* s_axi_b* {s_axi_arvalid s_axi_arready s_axi_araddr*} s_axi_r* scan_in* scan_out*} {
    set_io_pin_constraint -region top:* -pin_names [port_names $bus] -group -order
}
set_io_pin_constraint -region top:* -pin_names [port_names {rst_n s_axi_aresetn s_axi_aclk test_mode scan_en}]

set strip_pins "[expr {$strip_bottom - 10}]-[expr {$strip_top + 10}]"
set_io_pin_constraint -region left:$strip_pins  -pin_names [port_names {pt_w_*}]
set_io_pin_constraint -region right:$strip_pins -pin_names [port_names {pt_e_*}]

# The clock enters at the north edge centre, between two bank pairs
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance        25 \
    -tapcell_master  TAPCELL_ASAP7_75t_R \
    -endcap_master   TAPCELL_ASAP7_75t_R \
    -halo_width_x    $halo \
    -halo_width_y    $halo

save_stage 1_floorplan
