# ==============================================================================
# scan_stitch.tcl  Scan chains and scan-enable tree stitched by location
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 2_global_place

set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    }
    return [$iterm getNet]
}

# Items {x y object} sorted by x, cut into equal groups, each sorted by y
proc split_by_columns {items columns} {
    set sorted [lsort -integer -index 0 $items]
    set size   [expr {int(ceil([llength $sorted] / double($columns)))}]
    set groups {}
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $size - 1}]]]
    }
    return $groups
}

# Serpentine through bands of six rows, north to south or south to north
proc serpentine {items direction} {
    set band  [dbu [expr {6 * $::row_height}]]
    set rows  {}
    foreach item $items {
        dict lappend rows [expr {[lindex $item 1] / $band}] $item
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set bands [lreverse $bands]
    }
    set order {}
    set east  1
    foreach index $bands {
        set row [lsort -integer -index 0 [dict get $rows $index]]
        if {!$east} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 2]
        }
        set east [expr {!$east}]
    }
    return $order
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each chain takes one vertical slice of the flops, west to east, and runs
# through it in U turns. In the cluster it runs down the west half of its
# slice and back up the east half, so that it starts and ends at the north
# edge by the scan pins. At the top it starts at its cluster's north edge,
# where the lockup latch leaves it half a cycle: first up and back down the
# part of the slice above the clusters, then down and back up the part
# beside and under them, and from there to the scan output.
set flops {}
foreach inst [instances_of SDFH*] {
    lappend flops [concat [centre $inst] [list $inst]]
}

proc u_turn {items first second} {
    lassign [split_by_columns $items 2] west east
    return [concat [serpentine $west $first] [serpentine $east $second]]
}

set chain_count [dict get {cluster 4 top 16} $level]
set chains {}
foreach slice [split_by_columns $flops $chain_count] {
    if {$level eq "cluster"} {
        lappend chains [u_turn $slice south north]
        continue
    }
    set split_y [[[lindex [instances_of cdu_cluster] 0] getBBox] yMax]
    set low  {}
    set high {}
    foreach item $slice {
        if {[lindex $item 1] <= $split_y} {
            lappend low $item
        } else {
            lappend high $item
        }
    }
    lappend chains [concat [u_turn $high north south] [u_turn $low south north]]
}

# ------------------------------------------------------------------------------
# Chain heads and tails
# ------------------------------------------------------------------------------

# The RTL ties every scan output low; the tie and its buffer go
proc free_output_port {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            foreach input [$driver getITerms] {
                set source [$input getNet]
                if {$source ne "NULL" && [$input isInputSignal]} {
                    $input disconnect
                    if {[llength [$source getITerms]] == 1 && [[lindex [$source getITerms] 0] isOutputSignal]} {
                        set tie [[lindex [$source getITerms] 0] getInst]
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $source
                    }
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    return $net
}

# Cluster: chain k runs from scan_in[k] to a lockup latch that drives
# scan_out[k]. The latch is open while the clock is low, so the next chain's
# first flop, clocked later at the top, still takes the bit of this cycle.
# Top: chain k runs from the scan output of cluster k/4, chain k%4, through
# the top's slice k to scan_out[k]; scan_in[k] reaches the cluster in the RTL,
# which the equivalence of the cluster's inputs needs.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set clusters     [instances_of cdu_cluster]
set chain_index  0
foreach chain $chains {
    set out_net [free_output_port "scan_out\[$chain_index\]"]

    if {$level eq "cluster"} {
        set in_net [port_net "scan_in\[$chain_index\]"]
    } else {
        set cluster [lindex $clusters [expr {$chain_index / 4}]]
        set in_net  [output_net $cluster "scan_out\[[expr {$chain_index % 4}]\]"]

        # The cluster's chain ends in a lockup latch, which leaves half a
        # cycle: the slice goes on at its flop nearest the cluster's pin
        set out_box [[$cluster findITerm "scan_out\[[expr {$chain_index % 4}]\]"] getBBox]
        set out_x   [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
        set out_y   [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
        set nearest {}
        foreach flop $chain {
            lassign [centre $flop] x y
            set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $flop]
            }
        }
        set next  [lindex $nearest 1]
        set chain [linsert [lsearch -all -inline -not -exact $chain $next] 0 $next]
    }

    set previous $in_net
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }

    if {$level eq "cluster"} {
        set last  [lindex $chain end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain_index"]
        [$latch findITerm D]   connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm Q]   connect $out_net
        lassign [centre $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
    } else {
        set port [$block findBTerm "scan_out\[$chain_index\]"]
        $port disconnect
        odb::dbNet_destroy $out_net
        $port connect $previous
    }
    puts "scan_stitch: chain $chain_index has [llength $chain] flops"
    incr chain_index
}

# ------------------------------------------------------------------------------
# Scan-enable tree
# ------------------------------------------------------------------------------

# Placement may have buffered scan_en for fanout; those repeaters go, and the
# enable is rebuilt by location: leaf buffers of about 32 flops, middle
# buffers of about 16 leaves, and one root buffer at the port.
set scan_en     [port_net scan_en]
$scan_en setDoNotTouch 0
set pending     [list [list $scan_en 0]]
set enables     {}
set others      {}
set old_buffers {}
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend old_buffers $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            continue
        }
        if {$inverted} {
            error "scan_stitch: [$inst getName] takes scan_en inverted"
        }
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend enables $iterm
        } elseif {$net ne $scan_en} {
            lappend others $iterm
        }
    }
}

proc build_level {items group_size master prefix} {
    set block   [ord::get_db_block]
    set columns [expr {max(1, int(round(sqrt([llength $items] / double($group_size)))))}]
    set drivers {}
    set index   0
    foreach column [split_by_columns $items $columns] {
        for {set start 0} {$start < [llength $column]} {incr start $group_size} {
            set group  [lrange $column $start [expr {$start + $group_size - 1}]]
            set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
            set net    [odb::dbNet_create $block "${prefix}_net_$index"]
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach item $group {
                set sink [lindex $item 2]
                $sink disconnect
                $sink connect $net
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list $x $y [$buffer findITerm A]]
            incr index
        }
    }
    return $drivers
}

set old_nets {}
foreach buffer $old_buffers {
    lappend old_nets [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $buffer
}

foreach iterm $others {
    $iterm disconnect
    $iterm connect $scan_en
}

set sinks {}
foreach iterm $enables {
    lappend sinks [concat [centre [$iterm getInst]] [list $iterm]]
}
set leaves  [build_level $sinks  32 [$db findMaster BUFx4f_ASAP7_75t_R]  scan_enable_leaf]
set middles [build_level $leaves 16 [$db findMaster BUFx8_ASAP7_75t_R]   scan_enable_middle]
foreach net $old_nets {
    odb::dbNet_destroy $net
}

set root     [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm Y] connect $root_net
foreach item $middles {
    [lindex $item 2] connect $root_net
}
[$root findITerm A] connect $scan_en
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_x  [expr {min(max([$pin_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2000)}]
set root_y  [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - 1000)}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

puts "scan_stitch: scan_en reaches [llength $sinks] flops through [llength $leaves] leaf and [llength $middles] middle buffers"

global_connect
save_stage 2_scan
