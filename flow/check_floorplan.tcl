# ==============================================================================
# check_floorplan.tcl  Placed level held to the floorplan and scan targets
# ==============================================================================

source [file dirname [info script]]/common.tcl

if {[info exists ::env(DEF)]} {
    read_physical_views
    read_def $::env(DEF)
    set checked $::env(DEF)
} else {
    read_db $build/$::env(STAGE).odb
    set checked $build/$::env(STAGE).odb
}

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set failures {}
set passes   {}

# A miss under a key that signoff/pending lists stands as a listed miss
set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
foreach line [split [read [set handle [open $pending_file]]] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
        lappend pending_keys $key
    }
}
close $handle
set listed {}

proc fail {message {key ""}} {
    if {$key ne "" && $key in $::pending_keys} {
        lappend ::listed "$message (listed as $key)"
        return
    }
    lappend ::failures $message
}

# A pass is noted only where its part of the check added no miss
proc pass {message} {
    if {[llength $::failures] == $::misses_before} {
        lappend ::passes $message
    }
    set ::misses_before [llength $::failures]
}
set misses_before 0

proc microns_box {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells, taps and memories over the core, as the sign-off placement check
# counts it; a cluster starts at 55%
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / (double([$core dx]) * [$core dy])}]
if {$level eq "cluster" && ($utilization < 52.0 || $utilization > 58.0)} {
    fail [format "utilization %.1f%% is not within 52 to 58%%" $utilization]
}
pass [format "utilization %.1f%%%s" $utilization [expr {$level eq "top" ? " (not held at the top)" : ""}]]

# ------------------------------------------------------------------------------
# Macros: halos, rows and orientation
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        fail "$name has no halo"
        continue
    }
    if {[microns [$halo xMin]] < 1.0 || [microns [$halo yMin]] < 1.0 || [microns [$halo xMax]] < 1.0 || [microns [$halo yMax]] < 1.0} {
        fail "$name has a halo under 1 um"
    }
    if {![$macro isFixed]} {
        fail "$name is not fixed"
    }
    set box [$macro getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - [$halo xMin] && [$row_box xMin] < [$box xMax] + [$halo xMax]
            && [$row_box yMax] > [$box yMin] - [$halo yMin] && [$row_box yMin] < [$box yMax] + [$halo yMax]} {
            fail "row [$row getName] enters the keep-out of $name"
            break
        }
    }
}
pass "[llength $macros] macros fixed, each with a halo and no row in it"

# Memory pins lie on one long edge; that edge must face the pair's other
# memory across its channel, and the other memory must face back.
proc pin_side {inst} {
    set box  [$inst getBBox]
    set sum  0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin_box [$iterm getBBox]
            set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
    }
    return [expr {$sum / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set memories {}
foreach macro $macros {
    if {[string match fakeram7_* [[$macro getMaster] getName]]} {
        lappend memories $macro
    }
}
foreach memory $memories {
    set box    [$memory getBBox]
    set side   [pin_side $memory]
    set facing ""
    set gap    1e12
    foreach other $memories {
        set other_box [$other getBBox]
        if {$other eq $memory || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap    $distance
            set facing $other
        }
    }
    if {$facing eq "" || [microns $gap] < 14.0 || [microns $gap] > 20.0} {
        fail "[$memory getName] has its pins on the $side edge with no memory facing it across a 14 to 20 um channel"
    } elseif {[pin_side $facing] eq $side} {
        fail "[$memory getName] and [$facing getName] do not face each other"
    }
}
pass "[llength $memories] memories in facing pairs across their pin channels"

if {$level eq "top"} {
    set clusters [instances_of cdu_cluster]
    set previous -1
    foreach cluster $clusters index {0 1 2 3} {
        if {[$cluster getName] ne "u_cluster$index"} {
            fail "cluster $index is [$cluster getName]"
        }
        if {[$cluster getOrient] ne "R0"} {
            fail "[$cluster getName] is turned [$cluster getOrient]"
        }
        if {[[$cluster getBBox] xMin] <= $previous} {
            fail "[$cluster getName] is not east of the cluster before it"
        }
        set previous [[$cluster getBBox] xMin]
    }
    for {set index 1} {$index < [llength $clusters]} {incr index} {
        set channel [microns [expr {[[[lindex $clusters $index] getBBox] xMin] - [[[lindex $clusters [expr {$index - 1}]] getBBox] xMax]}]]
        if {$channel > 12.0 + 1e-3} {
            fail [format "channel %d between clusters is %.2f um, over 12 um" $index $channel] floorplan_channels
        }
    }
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio - 2.0) > 1e-3} {
        fail [format "die is %.4f:1, not 2:1" $ratio]
    }
    pass [format "four clusters west to east, R0, channels at most 12 um, die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
}

# ------------------------------------------------------------------------------
# Pins on their edges
# ------------------------------------------------------------------------------

# The first pattern that a port matches gives its edge
if {$level eq "cluster"} {
    set edges {
        sph_*      south
        res_*      south
        spare_in*  south
        *          north
    }
} else {
    set edges {
        sph_*      south
        res_*      south
        pt_w_*     west
        pt_e_*     east
        *          north
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set at  [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
                   [$box xMin] <= [$die xMin] ? "west"  : [$box xMax] >= [$die xMax] ? "east"  : "inside"}]
    if {$at ne $edge} {
        fail "$name is on the $at edge at [microns_box $box], not on the $edge edge"
    }
}
pass "[llength [$block getBTerms]] ports, each on its edge"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follow each chain from its head: from each net, through repair buffers and
# inverter pairs, to the one scan input or lockup latch that it feeds. The
# chains' polarity is left to the scan shift simulation.
proc chain_loads {net} {
    set loads   {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI" || [string match DLLx* $master] && $pin eq "D"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $loads
}

# Pins that a net reaches through repair buffers
proc chain_pins {net} {
    set pins    {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc chain_ports {net} {
    set ports   {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $ports
}

foreach inst [instances_of SDFH*] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        fail "[$inst getName] has no scan input"
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # The divider's clock flop stays off the chains, since the mux passes clk in shift mode
    if {[string match {u_clock_divider.clock_low*} [$inst getName]]} {
        continue
    }
    if {[regexp {^DFF} $master] && !([string match DFFASRHQN* $master] && [string match *sync* [$inst getName]])} {
        fail "[$inst getName] ($master) is not a scan flop"
    }
}

set chain_count [dict get {cluster 4 top 16} $level]
set seen        0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$level eq "cluster"} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
        set cluster [$block findInst "u_cluster[expr {$chain / 4}]"]
        set head    [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {[$cluster findITerm "scan_in\[[expr {$chain % 4}]\]"] ni [chain_pins $head]} {
            fail "scan_in\[$chain\] does not reach [$cluster getName]"
        }
        set net [[$cluster findITerm "scan_out\[[expr {$chain % 4}]\]"] getNet]
    }
    set length 0
    set latch  ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            if {[llength $loads] > 1} {
                fail "chain $chain forks after $length flops at net [$net getName]"
            }
            break
        }
        set load [lindex $loads 0]
        if {[string match DLLx* [[$load getMaster] getName]]} {
            set latch $load
            set net   [[$load findITerm Q] getNet]
            break
        }
        set net [[$load findITerm QN] getNet]
        incr length
    }
    if {$level eq "cluster" && $latch eq ""} {
        fail "chain $chain does not end in a lockup latch"
    }
    if {$net eq "NULL" || "scan_out\[$chain\]" ni [chain_ports $net]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length == 0} {
        fail "chain $chain holds no flop"
    }
    incr seen $length
}
set flop_count [llength [instances_of SDFH*]]
if {$seen != $flop_count} {
    fail "the chains hold $seen of $flop_count scan flops"
}
pass "$chain_count chains hold all $flop_count scan flops"

# scan_en reaches every scan flop through buffers only, in a tree
set enable_port [[$block findBTerm scan_en] getNet]
set pending     [list $enable_port]
set reached     0
set buffers     0
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
            incr buffers
        } elseif {[string match SDFH* $master]} {
            incr reached
        }
    }
}
if {$reached != $flop_count} {
    fail "scan_en reaches $reached of $flop_count scan flops through buffers"
} elseif {$buffers < $flop_count / 64} {
    fail "scan_en has $buffers buffers for $flop_count flops"
}
pass "scan_en reaches every scan flop through $buffers buffers"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The flow's top layer, the pins under it, and at the top the clusters'
# blockage of M1 to M6, so that over a cluster only M7 is left to the top
set wanted [dict get {cluster M6 top M7} $level]
if {$top_layer ne $wanted} {
    fail "the flow routes up to $top_layer, not $wanted"
}
set top_level [[$tech findLayer $wanted] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                fail "[$bterm getName] has a pin on [[$box getTechLayer] getName], above $wanted"
            }
        }
    }
}
if {$level eq "top"} {
    set cluster_master [[lindex [instances_of cdu_cluster] 0] getMaster]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set covered 0
        foreach box [$cluster_master getObstructions] {
            if {[[$box getTechLayer] getName] eq $layer
                && [$box xMin] <= 0 && [$box yMin] <= 0
                && [$box xMax] >= [$cluster_master getWidth] && [$box yMax] >= [$cluster_master getHeight]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "the cluster's view leaves $layer open to the top"
        }
    }
}
pass "signal routing up to $wanted"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $level, $checked"
foreach message $passes {
    puts "  pass  $message"
}
foreach message $listed {
    puts "  open  $message"
}
foreach message $failures {
    puts "  FAIL  $message"
}
if {[llength $failures] > 0} {
    puts "check_floorplan: FAIL, [llength $failures] misses"
    exit 1
}
puts "check_floorplan: PASS"
