# ==============================================================================
# eco.tcl  Late change of one level on its routed database
# ==============================================================================

# Hold is repaired and reported at the fast corner as well as the slow
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl

set stage      $::env(ECO_STAGE)
set eco_dir    $::env(ECO_DIR)
set start      $::env(ECO_START)
set record     $eco_dir/scan_record.tcl
set chain_list $eco_dir/scan_added.txt

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Source of a net behind buffers and inverter pairs: {port NAME} or
# {inst NAME PIN}. Hold and repair buffers on the chains are passed over.
proc scan_source {net} {
    set inverted 0
    while 1 {
        if {$net eq "NULL"} {
            error "eco: a scan pin has no net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            error "eco: net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set inverted [expr {$inverted ^ [string match INV* $master]}]
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {$inverted} {
            error "eco: [$inst getName] reaches a scan pin inverted"
        }
        return [list inst [$inst getName] [[$driver getMTerm] getName]]
    }
}

# Driver of a clock net behind the tree's buffers and inverters, which
# names the clock and its gating
proc clock_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return [list open [$net getName]]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A master swap under the same name, which keeps the signal connections
proc swap_master {inst master} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $twin setLocation {*}$location
        $twin setPlacementStatus PLACED
    }
    return $twin
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_start {} {
    read_db $::start
    set_layer_values
}

# Standard cells with their masters and places, fill and taps left out
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            continue
        }
        dict set places [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# ==============================================================================
# Record of the start's scan structure
# ==============================================================================

# The synthesized netlist of the change has plain flops and scan outputs
# tied low. The start's chains are written down by register name, so that
# the change's netlist can be given the same scan flops, links and lockup
# latches before the router takes it, and keeps the start's own cells.
if {$stage eq "record"} {
    read_start
    set block   [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    file mkdir $eco_dir
    set out [open $record.new w]

    set flops 0
    foreach inst [instances_of SDFH*] {
        set enable [scan_source [[$inst findITerm SE] getNet]]
        if {$enable ne [list port scan_en]} {
            error "eco: [$inst getName] takes its scan enable from $enable"
        }
        puts $out [list flop [$inst getName] [[$inst getMaster] getName] [scan_source [[$inst findITerm SI] getNet]]]
        incr flops
    }
    foreach inst [instances_of DLL*] {
        puts $out [list latch [$inst getName] [[$inst getMaster] getName] [scan_source [[$inst findITerm D] getNet]]]
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            puts $out [list port [$bterm getName] [scan_source [$bterm getNet]]]
        }
    }
    close $out
    file rename -force $record.new $record
    puts "eco: $flops scan flops of $start recorded in $record"
    exit
}

# ==============================================================================
# Netlist with the start's scan structure
# ==============================================================================

if {$stage eq "netlist"} {
    read_physical_views
    read_verilog $::env(ECO_NETLIST)
    link_design $design
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]

    set flops   {}
    set latches {}
    set ports   {}
    set handle  [open $record]
    foreach line [split [read $handle] \n] {
        switch -- [lindex $line 0] {
            flop  { dict set flops   [lindex $line 1] [lrange $line 2 end] }
            latch { dict set latches [lindex $line 1] [lrange $line 2 end] }
            port  { dict set ports   [lindex $line 1] [lindex $line 2] }
        }
    }
    close $handle

    # Synthesis names a register by its RTL name and the kind of flop it
    # inferred. A register whose kind changed with the RTL takes the start's
    # name again, so that it pairs with its placed flop.
    set by_stem {}
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]] && ![dict exists $flops [$inst getName]]} {
            dict lappend by_stem [regsub {\$_[A-Z0-9_]+_$} [$inst getName] {}] $inst
        }
    }
    set renamed 0
    set gone    {}
    dict for {name values} $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set stem [regsub {\$_[A-Z0-9_]+_$} $name {}]
            if {[dict exists $by_stem $stem] && [llength [dict get $by_stem $stem]] == 1} {
                set inst [dict get $by_stem $stem]
                puts "eco: [$inst getName] takes the start's name $name"
                $inst rename $name
                dict unset by_stem $stem
                incr renamed
            } else {
                lappend gone $name
                continue
            }
        }
        set scan [swap_master $inst [$db findMaster [lindex $values 0]]]
        [$scan findITerm SE] connect $scan_en
    }

    # A link from a register that the change removed goes on from that
    # register's own link
    proc resolve {source} {
        while {[lindex $source 0] eq "inst" && [lindex $source 1] in $::gone} {
            set source [lindex [dict get $::flops [lindex $source 1]] 1]
        }
        return $source
    }
    proc source_net {source} {
        set source [resolve $source]
        if {[lindex $source 0] eq "port"} {
            return [[[ord::get_db_block] findBTerm [lindex $source 1]] getNet]
        }
        set inst [[ord::get_db_block] findInst [lindex $source 1]]
        if {$inst eq "NULL"} {
            error "eco: the change's netlist has no [lindex $source 1]"
        }
        return [pin_net $inst [lindex $source 2]]
    }

    dict for {name values} $flops {
        if {$name ni $gone} {
            [[$block findInst $name] findITerm SI] connect [source_net [lindex $values 1]]
        }
    }

    # Scan outputs lose the RTL's tie cells and take the chain ends
    dict for {name source} $ports {
        set bterm [$block findBTerm $name]
        set net   [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match TIE* $master]} {
                odb::dbInst_destroy $driver
                continue
            }
            if {![string match BUF* $master]} {
                error "eco: $name is driven by [$driver getName] ($master), not a tie cell"
            }
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$tie_net getITerms]] == 1} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                if {![string match TIE* [[$tie getMaster] getName]]} {
                    error "eco: the buffer on $name is driven by [$tie getName], not a tie cell"
                }
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
        set source [resolve $source]
        set latch  [lindex $source 1]
        if {[dict exists $latches $latch]} {
            lassign [dict get $latches $latch] master data
            set data [resolve $data]
            set inst [odb::dbInst_create $block [$db findMaster $master] $latch]
            [$inst findITerm D]   connect [source_net $data]
            [$inst findITerm CLK] connect [[[$block findInst [lindex $data 1]] findITerm CLK] getNet]
            [$inst findITerm Q]   connect $net
        } else {
            $bterm disconnect
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
            $bterm connect [source_net $source]
        }
    }

    # Synthesis numbers its gates afresh in each run, and the router pairs
    # cells of one name. The change's own gate numbers are made unique, so
    # that its gates pair with the start's by function alone.
    set prefix $::env(ECO_REVISION)
    set added  {}
    foreach inst [$block getInsts] {
        if {[regexp {^_\d+_$} [$inst getName]]} {
            $inst rename "${prefix}[$inst getName]"
        }
        if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
            lappend added [$inst getName]
        }
    }
    puts "eco: [expr {[dict size $flops] - [llength $gone]}] scan flops kept, $renamed renamed, [llength $gone] removed: $gone"
    puts "eco: [llength $added] plain flops, the change's new ones among them: $added"
    write_verilog $eco_dir/1_netlist.v
    exit
}

# ==============================================================================
# Netlist into the routed start, new cells beside their logic
# ==============================================================================

if {$stage eq "place"} {
    read_start
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set before [cell_places]

    # The fillers give way to the new cells and come back at the end
    remove_fillers
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-$top_layer 0.20
    global_route -start_incremental

    # A level with a hand-written gate patch takes it in place of the
    # change's synthesized netlist, which then serves the equivalence proof
    # alone
    set gate_patches [expr {[info exists ::env(ECO_GATES)] ? $::env(ECO_GATES) : {}}]
    if {[llength $gate_patches] > 0} {
        source [file join [file dirname [info script]] eco_gates.tcl]
        foreach patch $gate_patches {
            puts "eco: gate patch $patch"
            source $patch
        }
        gates::place
        puts "eco: the gate patch added [llength $gates::created] cells and removed [llength $gates::removed]"
    } else {
        puts "eco: [eco_take_netlist $eco_dir/1_netlist.v] nets change their pins"
    }

    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            lappend new_cells $inst
        }
    }

    # The top's repairs keep to RVT and LVT, so its new cells do as well
    if {$level eq "top"} {
        foreach inst $new_cells {
            if {[regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin]} {
                $inst swapMaster [$db findMaster $twin]
            }
        }
    }

    # --------------------------------------------------------------------------
    # New flops on clock leaves and chains
    # --------------------------------------------------------------------------

    # A new flop takes the clock leaf and the scan-enable leaf of the nearest
    # start flop of the same clock and gating, and joins the chain ahead of
    # it. The nets of the leaf and of the link are routed again.
    set leaf_sources {}
    set scan_flops   {}
    foreach inst [instances_of SDFH*] {
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $leaf_sources [$net getName]]} {
            dict set leaf_sources [$net getName] [clock_source $net]
        }
        lappend scan_flops [list {*}[centre $inst] [dict get $leaf_sources [$net getName]] $inst]
    }

    set touched {}
    set added   {}
    if {[llength $gate_patches] > 0} {
        lappend touched {*}$gates::touched
    }
    foreach inst $new_cells {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master]} {
                error "eco: new register [$inst getName] ($master) has no scan twin here"
            }
            continue
        }
        lassign [centre $inst] x y
        set source  [clock_source [[$inst findITerm CLK] getNet]]
        set nearest {}
        foreach item $scan_flops {
            lassign $item fx fy fsource flop
            if {$fsource ne $source} {
                continue
            }
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $flop]
            }
        }
        if {$nearest eq {}} {
            error "eco: no start flop shares the clock $source of [$inst getName]"
        }
        set next [lindex $nearest 1]

        set scan [swap_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
        set clock_net [[$next findITerm CLK] getNet]
        set enable    [[$next findITerm SE] getNet]
        set link      [[$next findITerm SI] getNet]
        set old_clock [[$scan findITerm CLK] getNet]
        [$scan findITerm CLK] disconnect
        [$scan findITerm CLK] connect $clock_net
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $link
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect [pin_net $scan QN]
        if {$old_clock ne "NULL" && [llength [$old_clock getITerms]] + [llength [$old_clock getBTerms]] <= 1} {
            lappend touched $old_clock
        }
        lappend touched $clock_net $enable $link [pin_net $scan QN]
        lappend added [list [$scan getName] [$next getName] [$clock_net getName] $source]
        lappend scan_flops [list {*}[centre $scan] $source $scan]
    }

    set handle [open $chain_list w]
    foreach item $added {
        puts $handle [join $item "\t"]
    }
    close $handle
    puts "eco: [llength $added] new flops joined the chains and clock leaves"

    # --------------------------------------------------------------------------
    # Input buffers on ports that the change starts to use
    # --------------------------------------------------------------------------

    # Every input port of the base meets a buffer first. A port that led
    # nowhere in the base, such as a cluster's spare_in, takes one beside
    # its pin when the change connects it.
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads   [$net getITerms]
        set changed 0
        foreach iterm $loads {
            if {![dict exists $before [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {!$changed || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
            continue
        }
        set box [$bterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -location [list $x $y] -buffer_name input_$name -net_name ${name}_buffered
        incr port_buffers
    }
    puts "eco: $port_buffers input ports took a buffer"

    # --------------------------------------------------------------------------
    # Legal places for the new cells only
    # --------------------------------------------------------------------------

    set new_names {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set new_names [$inst getName] 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net of a new or moved cell is routed again
    dict for {name unused} $new_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
    set rewired 0
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco: wires of $rewired more nets taken up for routing"

    global_connect
    global_route -end_incremental -congestion_report_file $eco_dir/2_place_congestion.rpt
    check_placement -verbose

    write_db  $eco_dir/2_place.odb
    write_def $eco_dir/2_place.def
    exit
}

# ==============================================================================
# Routing of the changed nets, and repair of what the change broke
# ==============================================================================

if {$stage eq "route"} {
    read_db $eco_dir/2_place.odb
    set_layer_values
    set ::clock_tree_built 1
    read_constraints func
    file mkdir $eco_dir/reports

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    $top_layer \
        -output_drc           $eco_dir/reports/3_route_drc.rpt \
        {*}[route_time_limit 1800]

    set faults [wiring_faults]
    puts "eco: wiring faults $faults"
    if {$faults > 0} {
        error "eco: $faults nets are open or not fully routed"
    }

    extraction_rules $platform/rcx_patterns.rules
    extract_for_timing $platform/rcx_patterns.rules
    read_constraints func
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "eco: routed setup %.2f ps, hold %.2f ps" $setup $hold]
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end

    # Repair runs only where the change broke timing, since the start met
    # both. It aims at the margins of the base's repair on routed wires.
    if {$level eq "top"} {
        set setup_margin 20
        set hold_margin  10
    } else {
        set setup_margin 3
        set hold_margin  5
    }
    if {$setup < 0 || $hold < 0} {
        eco_repair_routed $platform/rcx_patterns.rules $setup_margin $hold_margin
        extract_for_timing $platform/rcx_patterns.rules
        read_constraints func
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    write_db  $eco_dir/3_route.odb
    write_def $eco_dir/3_route.def
    exit
}

# ==============================================================================
# Shift-mode hold of the chains
# ==============================================================================

# New links join neighbours on one leaf or on near leaves. The chains and
# the data inputs of the change's new flops are judged here, and repaired
# only where one misses. The base's other functional paths met in shift
# mode already. A new clk_axi flop of ECO B, fed from an input port, missed
# shift-mode hold by 46 ps in flat timing when only the chains were judged,
# because in shift mode the register block's clock comes later through the
# divider's output cell.
if {$stage eq "shift"} {
    read_db $eco_dir/3_route.odb
    set_layer_values
    set ::clock_tree_built 1
    read_constraints shift
    extraction_rules $platform/rcx_patterns.rules
    extract_for_timing $platform/rcx_patterns.rules

    set new_flops {}
    set handle [open $chain_list]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set new_flops [string map {\\ {}} [lindex [split $line \t] 0]] 1
        }
    }
    close $handle
    set held_pins {}
    foreach pin [functional_data_pins] {
        set owner [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if {![dict exists $new_flops $owner]} {
            lappend held_pins $pin
        }
    }
    puts "eco: [dict size $new_flops] new flops keep their data inputs in the shift-mode check"
    set_false_path -hold -to $held_pins
    set_false_path -hold -to [functional_outputs]
    set hold [sta::worst_slack -min]
    puts [format "eco: chain and new flop hold %.2f ps" $hold]
    if {$hold < 0} {
        eco_repair_hold_routed $platform/rcx_patterns.rules [expr {$level eq "top" ? 10 : 5}]
        extract_for_timing $platform/rcx_patterns.rules
    }
    report_worst_slack -min

    write_db  $eco_dir/3_shift.odb
    write_def $eco_dir/3_shift.def
    exit
}

# ==============================================================================
# Fill, final checks, parasitics and the final netlist
# ==============================================================================

if {$stage eq "final"} {
    read_db $eco_dir/3_shift.odb
    set_layer_values
    set ::clock_tree_built 1
    read_constraints func

    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                      FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose

    write_db      $eco_dir/4_final.odb
    write_def     $eco_dir/4_final.def
    write_verilog $eco_dir/4_final.v

    # Chains followed from their heads to the scan outputs, with the new
    # flops that each one holds
    set added {}
    set handle [open $chain_list]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set added [lindex [split $line \t] 0] 1
        }
    }
    close $handle
    proc next_link {net} {
        set pending [list $net]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                    return [list inst $inst]
                }
                if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        return {}
    }
    set block [ord::get_db_block]
    set heads {}
    foreach inst [instances_of SDFH*] {
        set source [scan_source [[$inst findITerm SI] getNet]]
        if {[lindex $source 0] ne "inst" || ![string match SDFH* [[[$block findInst [lindex $source 1]] getMaster] getName]]} {
            lappend heads $inst
        }
    }
    set report [open $eco_dir/reports/chains.txt w]
    set walked 0
    foreach head $heads {
        set inst   $head
        set length 0
        set new    {}
        while 1 {
            incr length
            if {[dict exists $added [$inst getName]]} {
                lappend new [$inst getName]
            }
            set link [next_link [[$inst findITerm QN] getNet]]
            if {[lindex $link 0] eq "port"} {
                set end [lindex $link 1]
                break
            }
            set inst [lindex $link 1]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set end [lindex [next_link [[$inst findITerm Q] getNet]] 1]
                break
            }
            if {$length > 100000} {
                error "eco: the chain from [$head getName] does not end"
            }
        }
        incr walked $length
        puts $report [format "%-16s %6d flops, %d new %s" $end $length [llength $new] [join $new " "]]
    }
    close $report
    set total [llength [instances_of SDFH*]]
    puts "eco: [llength $heads] chains hold $walked of $total scan flops"
    if {$walked != $total} {
        error "eco: [expr {$total - $walked}] scan flops lie on no chain"
    }

    file mkdir $eco_dir/reports
    route_check $eco_dir/reports/4_final_drc.rpt
    if {[file size $eco_dir/reports/4_final_drc.rpt] > 0} {
        error "eco: the router's check leaves violations in $eco_dir/reports/4_final_drc.rpt"
    }

    extraction_rules $platform/rcx_patterns.rules
    extract_for_timing
    write_spef $eco_dir/4_final.spef

    # Port budgets count from the clock arrivals, read after extraction
    read_constraints func
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    exit
}

error "eco: unknown ECO_STAGE $stage"
