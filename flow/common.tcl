# ==============================================================================
# common.tcl  Libraries, technology and settings shared by every stage
# ==============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set level      $::env(LEVEL)
set build      $::env(BUILD_DIR)
set corner     SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

set design     [dict get {cluster cdu_cluster top cdu} $level]
set top_layer  [dict get {cluster M6 top M7} $level]
set memories   {fakeram7_256x34 fakeram7_128x64 fakeram7_2048x39}

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Top geometry, which also shapes the cluster
# ------------------------------------------------------------------------------

# Four clusters in a row, 7 um from the west and east edges and 12 um apart,
# over the 24 um south strip; the node banks stand 7 um under the north edge,
# over the 26 um middle strip. Rows, halos and straps follow the site grid.
set top_edge         7.0
set cluster_gap      12.0
set south_strip      24.0
set middle_strip     26.0
set node_bank_height 166.6
set macro_halo       1.08
set core_margin      1.08
set site_width       0.054
set row_height       0.27
set strap_pitch      5.4

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------

# The memories have a typical view only, which every corner reads. A stage
# that repairs hold loads the slow and the fast corner together (CORNERS).
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner  [lindex $corners 0]
}
set corner_flag {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach library_corner $corners {
    if {[llength $corners] > 1} {
        set corner_flag [list -corner $library_corner]
    }
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            read_liberty {*}$corner_flag [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_${date}.lib*]
        }
    }
    foreach memory $memories {
        read_liberty {*}$corner_flag $platform/lib/NLDM/$memory.lib
    }
    if {$level eq "top"} {
        read_liberty {*}$corner_flag $::env(CLUSTER_LIB_$library_corner)
    }
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $::memories {
        read_lef $::platform/lef/$memory.lef
    }
    if {$::level eq "top"} {
        read_lef $::env(CLUSTER_LEF)
    }
}

proc set_layer_values {} {
    source $::platform/setRC.tcl
    # M8 and M9 have no resistance in the technology LEF
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Wires of the top over 40 um lay 47% on M6, 19% on M4, 12% on M5 and
    # 10% on M7 in its routed layout, about 18 ohm/um, where the platform's
    # estimate takes 32 and so buffered them twice as densely as needed
    if {$::level eq "top"} {
        set_wire_rc -signal -layer M5
    }
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    # Repair takes neither the platform's small cells nor clock gates
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
    # The top's long wires drew repair to SLVT cells, over 30% of its cells
    # against the limit of 25%, so its repairs keep to RVT and LVT
    if {$::level eq "top"} {
        set_dont_use {*_ASAP7_75t_SL}
    }
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Options that the router's own hook adds to each hold repair
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
}

# Scan data pins and the rest of the register and partition inputs. The
# chains are repaired with a margin of their own, since a chain path is a
# short wire between neighbours and is timed alike in both modes.
proc scan_data_pins {} {
    set pins {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc functional_data_pins {} {
    set pins {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ne "SI"} {
            lappend pins $pin
        }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cdu_cluster"] -filter "direction == input"] {
        if {![string match scan_* [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc functional_outputs {} {
    set ports {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc load_design {stage} {
    read_db $::build/$stage.odb
    set_layer_values
}

proc read_constraints {mode} {
    read_sdc $::env(SDC_[string toupper $mode])
}

proc save_stage {stage} {
    write_db  $::build/$stage.odb
    write_def $::build/$stage.def
}

# Instances of the matching masters, by name with numbers in value order
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend sorted [dict get $found $name]
    }
    return $sorted
}

# Left edge for a memory near x whose M4 supply pins no M5 strap only grazes:
# it stands 1.5 um into a strap period, clear of both straps of the pair
proc strap_clear_x {x} {
    set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
    return [expr {$core_x + $::strap_pitch * round(($x - $core_x - 1.5) / $::strap_pitch) + 1.5}]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}
