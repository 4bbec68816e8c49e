# ==============================================================================
# cluster_floorplan.tcl  Cluster outline, memories, pins and taps
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core holds the cells after scan insertion, the taps and the memories at
# the planned utilization. Its shape makes the top exactly 2:1: a top of
# width 2 * top_edge + 4 * W + 3 * cluster_gap and half that height holds the
# south strip, the cluster of height H, the middle strip and the bank row, so
# H = 2 * W - k. With the core margins this fixes both sides from the area.
set utilization  0.55

set cell_area    0.0
set memory_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Scan flops are a quarter larger than the plain ones they replace
set flop_count [llength [instances_of DFFH*]]
set scan_area  [expr {$flop_count * (0.3645 - 0.2916)}]
set tap_area   [expr {0.01 * $cell_area}]
set core_area  [expr {($cell_area + $scan_area + $tap_area + $memory_area) / $utilization}]

set k           [expr {$south_strip + $middle_strip + $node_bank_height + $macro_halo - 1.5 * $cluster_gap - 2 * $core_margin}]
set core_width  [expr {($k + sqrt($k * $k + 8 * $core_area)) / 4}]
set core_width  [expr {$site_width * ceil($core_width / $site_width)}]
set core_height [expr {$row_height * floor((2 * $core_width - $k) / $row_height)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "cluster: cells %.0f um2, scan %.0f um2, memories %.0f um2" $cell_area $scan_area $memory_area]
puts [format "cluster: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layer_values

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Memory pins lie on the west edge in R0; MY turns them east. Each pair faces
# its pins across a channel whose rows stay 14 um wide inside the halos, since
# narrower rows beside a macro get no taps.
set halo         $macro_halo
set channel      [expr {14.04 + 2 * $halo}]
set centre_x     [expr {$die_width / 2}]
set centre_y     [expr {$die_height / 2}]

# place_macro moves each memory a few nm so that its M4 pins lie on tracks
proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    set h [dbu $::halo]
    odb::dbBox_create $inst $h $h $h $h
}

# Sphere queue: the pair stands on the south core edge over the sphere pins
set queue        [instances_of fakeram7_128x64]
set queue_width  [microns [[[lindex $queue 0] getMaster] getWidth]]
set queue_height [microns [[[lindex $queue 0] getMaster] getHeight]]
set queue_x      [strap_clear_x [expr {$centre_x - $channel / 2 - $queue_width}]]
set queue_gap    [expr {$queue_x + $queue_width}]
place_memory [lindex $queue 0] $queue_x                                 $core_margin MY
place_memory [lindex $queue 1] [expr {$queue_gap + $channel}]           $core_margin R0

# Hot store: two facing pairs stacked at the centre, lanes in the four quadrants
set hot          [instances_of fakeram7_256x34]
set hot_width    [microns [[[lindex $hot 0] getMaster] getWidth]]
set hot_height   [microns [[[lindex $hot 0] getMaster] getHeight]]
set hot_bottom   [expr {max($centre_y - $hot_height - $halo, $core_margin + $queue_height + 4 * $halo)}]
set hot_x        [strap_clear_x [expr {$centre_x - $channel / 2 - $hot_width}]]
foreach {west east} $hot row {0 1} {
    set y [expr {$hot_bottom + $row * ($hot_height + 2 * $halo)}]
    place_memory $west $hot_x                                           $y MY
    place_memory $east [expr {$hot_x + $hot_width + $channel}]          $y R0
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# South: sphere input under the queue channel, results to its east, spares to
# its west. North: miss port, hot-store load, status, clock, reset and test.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

set sphere_west  [expr {$queue_gap + $halo}]
set sphere_east  [expr {$queue_gap + $channel - $halo}]
set result_west  [expr {$queue_gap + $channel + $queue_width + $halo}]
set spare_east   [expr {$queue_x - $halo}]

set_io_pin_constraint -region bottom:$sphere_west-$sphere_east \
    -pin_names [port_names {sph_valid sph_ready sph_data*}] -group -order
set_io_pin_constraint -region bottom:$result_west-[expr {$die_width - 10}] \
    -pin_names [port_names {res_valid res_ready res_data*}] -group -order
set_io_pin_constraint -region bottom:10-$spare_east \
    -pin_names [port_names {spare_in*}] -group -order

foreach bus {mreq_* mrsp_* hld_* sts_* cfg_* scan_in* scan_out*} {
    set_io_pin_constraint -region top:* -pin_names [port_names $bus] -group -order
}
set_io_pin_constraint -region top:* -pin_names [port_names {clk rst_n test_mode scan_en}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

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
