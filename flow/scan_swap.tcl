# ==============================================================================
# scan_swap.tcl  Plain flops replaced by their mux-D scan twins
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 1_pdn

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin has more pins than the flop, so it is made anew under the
# flop's name and takes over the flop's connections and placement region.
proc replace_flop {inst twin} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    return $scan
}

# DFFHQN and SDFH both give the complement of the captured bit on QN, so the
# functional path keeps its polarity; the chain inverts at every scan flop.
# DFFHQx4 has Q and no twin: its SDFHx4 gets an inverter ahead of D.
# Flops with an asynchronous clear are the reset synchronizers' first stages
# and stay as they are.
set swapped    0
set inverted   0
set kept       {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # The divider's clock flop drives only the clk_axi mux, which passes clk
    # in shift mode, so it stays off the chains and its clock net stays short
    if {[string match {u_clock_divider.clock_low*} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {[regexp {^(DFFASRHQN|ASYNC_DFFH)} $name]} {
        lappend kept [$inst getName]
        continue
    }
    if {[regexp {^DFFL|^SDFL} $name]} {
        error "scan_swap: [$inst getName] is a falling-edge flop, which the chains do not take"
    }
    if {![regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> complement drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    if {$complement eq "N"} {
        set scan [replace_flop $inst $twin]
    } else {
        set q_net [[$inst findITerm Q] getNet]
        set d_net [[$inst findITerm D] getNet]
        [$inst findITerm Q] disconnect
        [$inst findITerm D] disconnect
        set scan [replace_flop $inst $twin]
        set inverter   [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] scan_polarity_$inverted]
        set d_inverted [odb::dbNet_create $block scan_polarity_net_$inverted]
        [$inverter findITerm A] connect $d_net
        [$inverter findITerm Y] connect $d_inverted
        [$scan findITerm D] connect $d_inverted
        if {$q_net ne "NULL"} {
            [$scan findITerm QN] connect $q_net
        }
        incr inverted
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

foreach name $kept {
    if {![string match *sync* $name] && ![string match {u_clock_divider.clock_low*} $name]} {
        error "scan_swap: $name has an asynchronous clear outside a reset synchronizer"
    }
}

puts "scan_swap: $swapped flops now scan flops, $inverted of them with an inverter ahead of D"
puts "scan_swap: [llength $kept] flops kept off the chains: [join $kept {, }]"

global_connect
save_stage 1_scan
