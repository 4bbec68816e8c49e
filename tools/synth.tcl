# ==============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ==============================================================================
#
# gatesyn tools/synth.tcl -level cdu_cluster -out DIR -files LIST -sdc FILE
#     [-threads N] [-parameter NAME=VALUE] [-cluster_lib FILE]

set options [dict create -threads 4 -parameter {} -cluster_lib {}]
foreach {key value} $argv {
    dict set options $key $value
}
set level       [dict get $options -level]
set out         [dict get $options -out]
set file_list   [dict get $options -files]
set sdc         [dict get $options -sdc]
set parameter   [dict get $options -parameter]
set cluster_lib [dict get $options -cluster_lib]

set_thread_count [dict get $options -threads]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# Standard cells first, since the first library sets the units (ps, fF)
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libraries $nldm/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$cell_libraries

set memories {fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64}
foreach memory $memories {
    read_liberty $nldm/$memory.lib
}
if {$cluster_lib ne ""} {
    read_liberty $cluster_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

# Scan flops and clock gates come from the layout's scan step and the RTL's
# wrappers only. DFFHQx4 has no scan twin. The small cells are barred as in
# the layout's repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set handle [open $file_list]
set sources [split [string trim [read $handle]]]
close $handle

set read_options [list -top $level]
if {$parameter ne ""} {
    lappend read_options -parameter $parameter
}
if {$level eq "cdu"} {
    lappend read_options -blackbox cdu_cluster
}
read_rtl {*}$read_options {*}$sources

set_reset_inputs [dict get {cdu {rst_n s_axi_aresetn} cdu_cluster {rst_n}} $level]

# Registers pair by name with the RTL for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be taken out
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$level.v
report_results            > $out/results.txt
report_cell_usage -flat   > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate           > $out/estimate.txt

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set counts [dict create total 0 flops 0 latches 0 buffers 0 inverters 0 \
    clock_gates 0 macros 0 ties 0 logic 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts total
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    switch -glob -- $name {
        DFF*    { dict incr counts flops }
        ASYNC*  { dict incr counts flops }
        DHL*    { dict incr counts latches }
        DLL*    { dict incr counts latches }
        ICG*    { dict incr counts clock_gates }
        TIE*    { dict incr counts ties }
        default {
            if {[get_property $cell is_buffer]} {
                dict incr counts buffers
            } elseif {[get_property $cell is_inverter]} {
                dict incr counts inverters
            } else {
                dict incr counts logic
            }
        }
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
dict set counts area_um2 [format %.1f $area]

set handle [open $out/counts.txt w]
dict for {key value} $counts {
    puts $handle [format "%-12s %s" $key $value]
}
close $handle
