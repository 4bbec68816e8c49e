# ==============================================================================
# eco_gates.tcl  Procedures of a hand-written gate patch on a routed database
# ==============================================================================
#
# A gate patch edits the routed start in place: it adds cells, moves the
# loads of start nets to new nets and ties off or removes what the change
# frees. Every start cell keeps its name, master and place. The patch names
# start objects by register, port and pin, and checks the masters it relies
# on, so that a start that differs from the one it was written for stops it
# with an error instead of a wrong netlist.

namespace eval gates {
    variable created {}
    variable touched {}
    variable removed {}
    variable pinned  {}
}

proc gates::block {} {
    return [ord::get_db_block]
}

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------

# Instance by name, with its master checked against a pattern
proc gates::inst {name {master *}} {
    set inst [[gates::block] findInst $name]
    if {$inst eq "NULL"} {
        error "gates: no instance $name in the start"
    }
    set actual [[$inst getMaster] getName]
    if {![string match $master $actual]} {
        error "gates: $name is $actual, not $master"
    }
    return $inst
}

# Net on a pin of an instance (an instance object or name)
proc gates::pin {inst pin} {
    if {[string match _*_p_odb__dbInst $inst] == 0} {
        set inst [gates::inst $inst]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "gates: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "gates: pin $pin of [$inst getName] is unconnected"
    }
    return $net
}

# Net of a top-level port
proc gates::port {name} {
    set bterm [[gates::block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "gates: no connected port $name"
    }
    return [$bterm getNet]
}

# Net by name, with its driver's master checked
proc gates::net {name {master *}} {
    set net [[gates::block] findNet $name]
    if {$net eq "NULL"} {
        error "gates: no net $name in the start"
    }
    set driver [gates::driver $net]
    if {$driver ne "NULL" && ![string match $master [[$driver getMaster] getName]]} {
        error "gates: net $name is driven by [[$driver getMaster] getName], not $master"
    }
    return $net
}

# Instance that drives a net, or NULL for a port
proc gates::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Net behind a chain of buffers: the output of the first cell upstream that
# is no buffer, or the port's net
proc gates::unbuffered {net} {
    while 1 {
        set driver [gates::driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [gates::pin $driver A]
    }
}

# Net ahead of a chain of single-load buffers, such as an input port's hold
# and input buffers: the first net that feeds anything else
proc gates::buffered {net} {
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue } else { set iterm }
        }]
        if {[llength $loads] != 1} {
            return $net
        }
        set load [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            return $net
        }
        set net [gates::out $load]
    }
}

# Net after a given number of single-load buffers downstream of a net, such
# as a point inside an input's chain of hold buffers
proc gates::after_buffers {net count} {
    for {set step 0} {$step < $count} {incr step} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue } else { set iterm }
        }]
        set load [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            error "gates: [$net getName] is not followed by $count single-load buffers"
        }
        set net [gates::out $load]
    }
    return $net
}

# True value of a flop's QN: the output of an inverter that it already
# drives, or of a new one
proc gates::true_of {qn name} {
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [gates::out $inst]
        }
    }
    return [gates::out [gates::cell INVx1_ASAP7_75t_R $name [list A $qn Y $name]]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Nets and instances share one name space in the netlist, so every net that
# a patch names gets the suffix _net
proc gates::net_name {name} {
    return [expr {[string match *_net $name] ? $name : "${name}_net"}]
}

# New net; its name is unique in the start
proc gates::new_net {name} {
    set name [gates::net_name $name]
    if {[[gates::block] findNet $name] ne "NULL" || [[gates::block] findInst $name] ne "NULL"} {
        error "gates: the name $name is taken already"
    }
    set net [odb::dbNet_create [gates::block] $name]
    lappend gates::touched $net
    return $net
}

# Net that the patch created under a name
proc gates::named {name} {
    set net [[gates::block] findNet [gates::net_name $name]]
    if {$net eq "NULL"} {
        error "gates: the patch made no net $name"
    }
    return $net
}

# New cell with its pins on nets: gates::cell MASTER NAME {PIN NET ...}.
# A NET that is a plain name and not yet in the block is created.
proc gates::cell {master name connections} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "gates: no master $master"
    }
    if {[[gates::block] findInst $name] ne "NULL" || [[gates::block] findNet $name] ne "NULL"} {
        error "gates: the name $name is taken already"
    }
    set inst [odb::dbInst_create [gates::block] $lib_master $name]
    foreach {pin net} $connections {
        if {![string match _*_p_odb__dbNet $net]} {
            set found [[gates::block] findNet [gates::net_name $net]]
            set net [expr {$found eq "NULL" ? [gates::new_net $net] : $found}]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "gates: $master has no pin $pin"
        }
        $iterm connect $net
        lappend gates::touched $net
    }
    lappend gates::created $inst
    return $inst
}

# Output net of a new cell
proc gates::out {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "gates: [$inst getName] has no connected output"
}

# One input pin of a start cell onto another net
proc gates::move_pin {inst pin net} {
    if {[string match _*_p_odb__dbInst $inst] == 0} {
        set inst [gates::inst $inst]
    }
    set iterm [$inst findITerm $pin]
    lappend gates::touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# True when a load leads only to scan inputs, directly or through buffers
proc gates::scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [gates::out $inst]
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ![gates::scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Every functional load of a start net onto a new net. Loads that lead only
# to scan inputs stay, and so does any pin listed in keep ({INST PIN ...}).
proc gates::move_loads {from to {keep {}}} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [gates::scan_only $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $gates::created $inst] >= 0} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[lsearch -exact $keep "[$inst getName] $pin"] >= 0} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    if {[llength [$from getBTerms]] > 0} {
        error "gates: net [$from getName] drives a port, which move_loads does not move"
    }
    lappend gates::touched $from $to
    return $moved
}

# A start cell that the change frees, with its output net if that has no
# other pin
proc gates::remove {inst} {
    if {[string match _*_p_odb__dbInst $inst] == 0} {
        set inst [gates::inst $inst]
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    lappend gates::removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            set gates::touched [lsearch -all -inline -not -exact $gates::touched $net]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        } else {
            lappend gates::touched $net
        }
    }
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# A new cell at a given place in microns, which gates::place keeps
proc gates::at {inst x y} {
    set units [[gates::block] getDbUnitsPerMicron]
    $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend gates::pinned $inst
}

# Each new cell goes to the mean place of the start cells it connects to,
# new neighbours counted once placed. Clock, scan-enable and other nets of
# more than 40 pins are left out of the mean. The stage legalizes afterwards
# with every start cell locked.
proc gates::place {} {
    set placed {}
    foreach inst $gates::created {
        dict set placed $inst [expr {[lsearch -exact $gates::pinned $inst] >= 0}]
    }
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $gates::created {
            if {[lsearch -exact $gates::pinned $inst] >= 0} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL}} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in {CLK SE SI} || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $placed $neighbour] && ![dict get $placed $neighbour]} {
                        continue
                    }
                    set box [$other getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $xs] == 0} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    dict for {inst done} $placed {
        if {!$done} {
            error "gates: [$inst getName] connects to nothing placed"
        }
    }
}
