# ==============================================================================
# check_ir.tcl  Static IR drop of one level against its share
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/check_common.tcl

set stage    $::env(STAGE)
set figures  $::env(CHECK_DIR)/ir_cluster.txt
set work     $::env(CHECK_DIR)/ir_$level
file mkdir $work

# A failed cluster run leaves the top no figures to take
if {$level eq "cluster"} {
    file delete -force $figures
}

# Shares of the 3% limit per rail, and the plan's memory powers in watts
set share        [dict get {cluster 1.0 top 2.0} $level]
set total_share  3.0
set macro_power  {fakeram7_2048x39 5.0e-3 fakeram7_256x34 2.0e-3 fakeram7_128x64 2.5e-3}
set supply       [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]

# Flip-chip bumps of the top, each rail's on a 50 um pitch
set bump_pitch 50.0
set bump_size  16.0

set database $build/$stage.odb
if {![file readable $database]} {
    unreadable ir_$level "no database $database"
    verdict check_ir
}
load_design $stage
read_constraints func
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Power: cells by their activity, memories and clusters as planned
# ------------------------------------------------------------------------------

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Share of the signal nets whose driver took its activity from the dump,
# names compared without their escapes
proc annotated_share {report} {
    set annotated [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(?:vcd|saif)\s+(\S+)\s*$} $line -> pin]} {
            dict set annotated [string map {\\ {}} $pin] 1
        }
    }
    close $file
    set nets   0
    set driven 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers [string map {\\ {}} [$bterm getName]]
            }
        }
        if {[llength $drivers] == 0} {
            continue
        }
        incr nets
        foreach driver $drivers {
            if {[dict exists $annotated $driver]} {
                incr driven
                break
            }
        }
    }
    return [list $driven $nets]
}

# A dump that names too few of the level's nets, an empty one or one of
# the wrong scope, stops the check rather than reading as the timer's
# default activity, and leaves the top no cluster figures
set activity       $::env(ACTIVITY)
set activity_scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : ""}]
set least_share    95.0
if {$activity eq ""} {
    set_power_activity -input -activity $::env(INPUT_ACTIVITY)
    set activity_label "input activity $::env(INPUT_ACTIVITY)"
} else {
    if {![file readable $activity] || [file size $activity] == 0} {
        unreadable activity_$level "no activity in $activity"
        verdict check_ir
    }
    if {[string match *.saif* $activity]} {
        set reader [list read_saif -scope $activity_scope $activity]
    } else {
        set reader [list read_vcd -scope $activity_scope -nets $activity]
    }
    if {[catch $reader message]} {
        unreadable activity_$level "[file tail $activity] at $activity_scope: $message"
        verdict check_ir
    }
    report_activity_annotation -report_annotated > $work/annotated.txt
    lassign [annotated_share $work/annotated.txt] driven nets
    set net_share [expr {$nets == 0 ? 0.0 : 100.0 * $driven / $nets}]
    set activity_label "[file tail $activity] at $activity_scope"
    figure activity_$level [format "%.1f%% of %d nets annotated from %s" $net_share $nets $activity_label]
    if {$net_share < $least_share} {
        unreadable activity_$level [format "%.1f%% of nets annotated from %s, at least %.0f%%" \
            $net_share $activity_label $least_share]
        verdict check_ir
    }
}

set memory_power 0.0
set memories     0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set power [dict get $macro_power $master]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set memory_power [expr {$memory_power + $power}]
        incr memories
    }
}

# Each cluster draws what its own analysis found
set clusters      0
set cluster_total 0.0
if {$level eq "top"} {
    set cluster_power ""
    set cluster_drop  {}
    if {[file readable $figures]} {
        set file [open $figures]
        foreach line [split [read $file] \n] {
            regexp {^power_w\s+(\S+)$} $line -> cluster_power
            if {[regexp {^drop_pct\s+(VDD|VSS)\s+(\S+)$} $line -> net value]} {
                dict set cluster_drop $net $value
            }
        }
        close $file
    }
    if {![is_number $cluster_power]} {
        unreadable ir_top "no cluster power in $figures"
        verdict check_ir
    }
    foreach inst [instances_of cdu_cluster] {
        set_pdnsim_inst_power -inst [$inst getName] -power $cluster_power
        set cluster_total [expr {$cluster_total + $cluster_power}]
        incr clusters
    }
}

# The timer's macro group holds the memories' own tables, which the plan's
# powers replace
report_power -format json -digits 6 > $work/power.json
set file [open $work/power.json]
set power_report [read $file]
close $file
set cell_power ""
if {[regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $power_report -> total_power]
    && [regexp {"Macro":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $power_report -> timer_macro_power]} {
    set cell_power [expr {$total_power - $timer_macro_power}]
}
if {![is_number $cell_power]} {
    unreadable ir_$level "no total and macro power in $work/power.json"
    verdict check_ir
}
set level_power [expr {$cell_power + $memory_power + $cluster_total}]
set parts [format "cells %.1f mW (%s, wires %s), %d memories %.1f mW" \
    [expr {1e3 * $cell_power}] $activity_label $wires $memories [expr {1e3 * $memory_power}]]
if {$clusters > 0} {
    append parts [format ", %d clusters %.1f mW" $clusters [expr {1e3 * $cluster_total}]]
}
figure power_$level [format "%.1f mW: %s" [expr {1e3 * $level_power}] $parts]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Bumps of a net stand on every other of its M9 straps, VDD on the even
# ones and VSS on the odd ones, so that the two rails form a checkerboard
proc write_bumps {net voltage parity offset path} {
    set columns {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
            dict lappend columns $x [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set file  [open $path w]
    set bumps 0
    set index 0
    foreach x [lsort -real [dict keys $columns]] {
        if {$index % 2 == $parity} {
            foreach range [dict get $columns $x] {
                lassign $range y_min y_max
                for {set y [expr {$y_min + $offset}]} {$y <= $y_max - $::bump_size / 2} {set y [expr {$y + $::bump_pitch}]} {
                    puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $::bump_size $voltage]
                    incr bumps
                }
            }
        }
        incr index
    }
    close $file
    return $bumps
}

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------

set rails [dict create VDD [list $supply 0 [expr {$bump_pitch / 4}]] VSS [list 0.0 1 [expr {3 * $bump_pitch / 4}]]]
set drops {}
dict for {net setting} $rails {
    lassign $setting voltage parity offset
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages $work/$net.voltage.csv
    set errors   $work/$net.errors.txt
    file delete -force $voltages $errors

    if {$level eq "top"} {
        set bumps [write_bumps $net $voltage $parity $offset $work/$net.bumps.csv]
        if {$bumps == 0} {
            unreadable ir_${level}_$net "no M9 strap of $net to carry a bump"
            continue
        }
        set source_label "$bumps bumps of $bump_size um on M9"
        set sources [list -vsrc $work/$net.bumps.csv]
    } else {
        set source_label "its M6 supply straps"
        set sources [list -source_type FULL]
    }

    if {[catch {analyze_power_grid -net $net -error_file $errors -voltage_file $voltages {*}$sources} message]} {
        unreadable ir_${level}_$net "analysis stopped: $message"
        continue
    }
    if {[file exists $errors] && [file size $errors] > 0} {
        unreadable ir_${level}_$net "grid faults in $errors"
        continue
    }

    # Worst pin: the lowest on the supply, the highest on ground
    set worst ""
    set pins  0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![is_number $value]} {
            continue
        }
        incr pins
        set drop [expr {abs($voltage - $value)}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    close $file
    if {$pins == 0} {
        unreadable ir_${level}_$net "no pin voltage in $voltages"
        continue
    }
    set percent [expr {100 * $worst / $supply}]
    dict set drops $net $percent
    judge ir_${level}_$net [expr {$percent <= $share}] \
        [format "%.2f%% (%.1f mV of %.2f V) at %s, at most %.1f%%, fed at %s" \
            $percent [expr {1e3 * $worst}] $supply $corner $share $source_label]
}

# ------------------------------------------------------------------------------
# Cluster figures for the top, and the sum of both levels
# ------------------------------------------------------------------------------

if {$level eq "cluster"} {
    set file [open $figures w]
    puts $file "stage    $stage"
    puts $file "power_w  $level_power"
    dict for {net percent} $drops {
        puts $file "drop_pct $net $percent"
    }
    close $file
}

if {$level eq "top"} {
    foreach net {VDD VSS} {
        if {![dict exists $drops $net] || ![dict exists $cluster_drop $net]} {
            unreadable ir_sum_$net "no drop of both levels on $net"
            continue
        }
        set sum [expr {[dict get $drops $net] + [dict get $cluster_drop $net]}]
        judge ir_sum_$net [expr {$sum <= $total_share}] \
            [format "%.2f%% at the top and in a cluster together, at most %.1f%%" $sum $total_share]
    }
}

verdict check_ir
