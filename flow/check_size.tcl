# ==============================================================================
# check_size.tcl  Placed cells, SLVT share and utilization of one level
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/check_common.tcl

set stage   $::env(STAGE)
set figures $::env(CHECK_DIR)/size_cluster.txt

# Planned cells as the specification corrects them from the measured
# counts, and the share by which a count may stand off its plan
set planned      {cluster 70000 top 45000 total 325000}
set tolerance    0.10
set slvt_limit   0.25

# A failed cluster run leaves the top no figures to take
if {$level eq "cluster"} {
    file delete -force $figures
}

set database $build/$stage.odb
if {![file readable $database]} {
    unreadable size_$level "no database $database"
    verdict check_size
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Standard cells, without taps, fillers and blocks
# ------------------------------------------------------------------------------

set cells    0
set slvt     0
set used     0.0
set clusters 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {$name eq "cdu_cluster"} {
        incr clusters
    }
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set core        [$block getCoreArea]
set utilization [expr {100 * $used / (double([$core dx]) * [$core dy])}]

proc judge_count {key count plan} {
    set low  [expr {round($plan * (1 - $::tolerance))}]
    set high [expr {round($plan * (1 + $::tolerance))}]
    judge $key [expr {$count >= $low && $count <= $high}] \
        [format "%d placed cells against %d planned (%d to %d)" $count $plan $low $high]
}

if {$cells == 0} {
    unreadable size_cells_$level "no standard cell in $database"
    verdict check_size
}

judge_count size_cells_$level $cells [dict get $planned $level]
judge size_slvt_$level [expr {double($slvt) / $cells <= $slvt_limit}] \
    [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]

# ------------------------------------------------------------------------------
# Cluster: utilization, and its figures for the top
# ------------------------------------------------------------------------------

# Utilization has no limit after the floorplan, whose check holds the
# cluster's start at 55%
if {$level eq "cluster"} {
    figure size_utilization_cluster [format "%.1f%% of the core, cells, taps and memories at %s" $utilization $stage]
    set file [open $figures w]
    puts $file "stage $stage"
    puts $file "cells $cells"
    puts $file "slvt  $slvt"
    close $file
}

# ------------------------------------------------------------------------------
# Top: the whole unit, with each cluster instance counted
# ------------------------------------------------------------------------------

if {$level eq "top"} {
    set cluster_cells ""
    if {[file readable $figures]} {
        set file [open $figures]
        foreach line [split [read $file] \n] {
            regexp {^cells\s+([0-9]+)$} $line -> cluster_cells
        }
        close $file
    }
    if {![string is integer -strict $cluster_cells]} {
        unreadable size_cells_total "no cell count of the cluster in $figures"
    } elseif {$clusters != 4} {
        unreadable size_cells_total "$clusters cluster instances at the top, not 4"
    } else {
        set total [expr {$cells + $clusters * $cluster_cells}]
        figure size_cells_unit [format "%d at the top and %d x %d in the clusters" $cells $clusters $cluster_cells]
        judge_count size_cells_total $total [dict get $planned total]
    }
}

verdict check_size
