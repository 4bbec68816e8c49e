# ==============================================================================
# top_gates.tcl  Pose-level exit, gate patch of the routed base top
# ==============================================================================

# Registers take their synthesized names, so that the equivalence proof and
# the frozen-layout check know them. New flops are plain here and become
# scan flops on a clock leaf in the place stage.
set merge      u_result_merge
set dispatcher u_dispatcher

# Flat register names keep their brackets escaped, as the start's do, or
# the layout's names and the extracted parasitics' names part ways
proc flop {name clock_of connections} {
    set name [string map {[ \\[ ] \\]} $name]
    gates::cell DFFHQNx1_ASAP7_75t_R $name [list CLK [gates::pin $clock_of CLK] {*}$connections]
}

proc gate {master name connections} {
    gates::out [gates::cell ${master}_ASAP7_75t_R eco_a_$name [concat $connections [list Y eco_a_$name]]]
}

# ------------------------------------------------------------------------------
# Start signals
# ------------------------------------------------------------------------------

set skid_valid_flop "$merge.skid_valid\$_SDFF_PP0_"
set read_pointer    "$dispatcher.skid_read_pointer\$_SDFFE_PP0P_"

# Result transfer: reset_n & res_valid & res_ready, ahead of its hold buffers
set accept      [gates::unbuffered [gates::pin "$merge.result_accept\$_SDFF_PP0_" D]]
set accept_gate [gates::driver $accept]
if {![string match AND3x* [[$accept_gate getMaster] getName]]} {
    error "top_gates: the result transfer is not an AND3"
}
set reset_n [gates::pin $accept_gate A]
if {[gates::driver [gates::unbuffered $reset_n]] ne [gates::inst _26456_ INVx*]} {
    error "top_gates: pin A of the result transfer is not the core reset"
}

# Skid pop of the base (deal slot), ahead of its buffers
set deal_slot [gates::net _10423_ INVx*]

# The read pointer straight from its flop, ahead of the base's buffers
set pointer_n [gates::pin $read_pointer QN]
set pointer   [gate INVx2 pointer [list A $pointer_n]]

# Sphere accept, complemented, behind two buffers for hold
set accept_sphere_n [gates::net net19815 BUFx*]
if {[gates::unbuffered $accept_sphere_n] ne [gates::net _11521_ NAND2x*]} {
    error "top_gates: the sphere accept is not where expected"
}

# The pose start fields are taken inside their hold buffer chains, and the
# result transfer inside its own, as far as hold at the fast corner allows
set pose_start [gates::after_buffers [gates::port {sph_data[86]}] 5]
set pose_low   [gates::after_buffers [gates::port {sph_data[80]}] 5]
set pose_high  [gates::after_buffers [gates::port {sph_data[81]}] 5]
set accept_late [gates::after_buffers $accept 3]

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# The enable crosses 350 um from the register block down the channel
# between the middle clusters, with a repeater about every 90 um
set exit_enable [gates::pin "u_regs.pose_exit_enable\$_SDFFE_PP0P_" QN]
set enable_far [gates::cell INVx3_ASAP7_75t_R eco_a_exit_enable_d [list A $exit_enable Y eco_a_exit_enable_d]]
gates::at $enable_far 381.0 370.0
set previous eco_a_exit_enable_d
foreach y {280.0 190.0 100.0} {
    set repeater [gates::cell BUFx4_ASAP7_75t_R eco_a_exit_enable_r[expr {int($y)}] \
        [list A $previous Y eco_a_exit_enable_r[expr {int($y)}]]]
    gates::at $repeater 381.0 $y
    set previous eco_a_exit_enable_r[expr {int($y)}]
}
set enable_flop [flop "$dispatcher.exit_enable\$_DFF_P_" $read_pointer [list D $previous QN eco_a_exit_enable_n]]
gates::at $enable_flop 381.0 22.0

for {set pose 0} {$pose < 4} {incr pose} {
    flop "$dispatcher.pose_kill\[$pose\]\$_SDFF_PP0_" $read_pointer [list D eco_a_pose_kill_d$pose QN eco_a_pose_kill_n$pose]
}
flop "$dispatcher.killed_valid\$_SDFF_PP0_" $read_pointer {D eco_a_killed_valid_d QN eco_a_killed_valid_n}
for {set bit 0} {$bit < 16} {incr bit} {
    flop "$dispatcher.killed_ident\[$bit\]\$_DFFE_PP_" $read_pointer [list D eco_a_killed_d$bit QN eco_a_killed_n$bit]
}
for {set bit 0} {$bit < 2} {incr bit} {
    flop "$dispatcher.killed_pose\[$bit\]\$_DFFE_PP_" $read_pointer [list D eco_a_killed_d[expr {16 + $bit}] QN eco_a_killed_n[expr {16 + $bit}]]
}
flop "$merge.killed_turn\$_SDFFE_PP0P_" $skid_valid_flop {D eco_a_killed_turn_d QN eco_a_killed_turn_n}

# ------------------------------------------------------------------------------
# Merge: the killed result takes its turn
# ------------------------------------------------------------------------------

# killed_taken = ~skid_valid & killed_valid & (killed_turn | no cluster held)
set skid_valid_n [gates::pin $skid_valid_flop QN]
set held_n {}
for {set cluster 0} {$cluster < 4} {incr cluster} {
    lappend held_n [gates::pin "$merge.held\[$cluster\]\$_SDFF_PP0_" QN]
}
set none_held   [gate AND4x1 none_held [list A [lindex $held_n 0] B [lindex $held_n 1] C [lindex $held_n 2] D [lindex $held_n 3]]]
set some_held   [gate INVx1 some_held [list A $none_held]]
set killed_turn [gate INVx1 killed_turn [list A eco_a_killed_turn_n]]
set killed      [gate INVx1 killed_valid [list A eco_a_killed_valid_n]]
set taken_term  [gate OA21x2 taken_term [list A1 $killed_turn A2 $none_held B $killed]]
set taken       [gate AND2x6 taken [list A $skid_valid_n B $taken_term]]
set taken_n     [gate INVx3 taken_n [list A $taken]]

# The base's pick logic sees the skid busy while the killed result is taken,
# so it picks no cluster then. Its term comes straight from the flops, since
# every result bit's path runs through it.
set waiting_n [gate AO21x1 taken_term_n [list A1 eco_a_killed_turn_n A2 $some_held B eco_a_killed_valid_n]]
set busy_n    [gate AND2x2 skid_busy_n [list A $skid_valid_n B $waiting_n]]
gates::move_loads $skid_valid_n $busy_n

# killed_turn: set by a cluster pick, cleared by a killed transfer
set hold_turn [gate AO22x1 turn_next [list A1 $busy_n A2 $some_held B1 $killed_turn B2 $taken_n]]
gate AND2x2 killed_turn_d [list A $reset_n B $hold_turn]

# The skid word reads as the killed word while the killed result is taken,
# both where the skid register reloads itself and where the result register
# takes it: {6'd0, 1'b1, 7'd0, killed_pose, killed_ident}
for {set bit 0} {$bit < 32} {incr bit} {
    set skid_n [gates::pin "$merge.skid_data\[$bit\]\$_DFFE_PP_" QN]
    if {$bit < 18} {
        set word_n [gate AO22x1 skid_word$bit [list A1 $taken B1 $taken_n A2 eco_a_killed_n$bit B2 $skid_n]]
    } elseif {$bit == 25} {
        set word_n [gate AND2x2 skid_word$bit [list A $skid_n B $taken_n]]
    } else {
        set word_n [gate OR2x2 skid_word$bit [list A $skid_n B $taken]]
    }
    gates::move_loads $skid_n $word_n
}

# A transfer with hits, and its pose
set res_n {}
for {set bit 16} {$bit < 22} {incr bit} {
    dict set res_n $bit [gates::pin "$merge.res_data\[$bit\]\$_DFFE_PP_" QN]
}
set hits [gate NAND4xp75 hits [list A [dict get $res_n 18] B [dict get $res_n 19] C [dict get $res_n 20] D [dict get $res_n 21]]]
set hit_low  [gate INVx1 hit_pose0 [list A [dict get $res_n 16]]]
set hit_high [gate INVx1 hit_pose1 [list A [dict get $res_n 17]]]

# ------------------------------------------------------------------------------
# Dispatcher: kill mask
# ------------------------------------------------------------------------------

set enable [gate INVx1 exit_enable [list A eco_a_exit_enable_n]]
set active [gate AND2x2 mask_active [list A $reset_n B $enable]]

# Pose start of pose p: sphere accept & sph_data[86] & sph_data[81:80] == p
set start_n  [gate INVx1 pose_start_n [list A $pose_start]]
set low_n    [gate INVx1 start_pose0_n [list A $pose_low]]
set high_n   [gate INVx1 start_pose1_n [list A $pose_high]]
set starting [gate NOR2x1 pose_starting [list A $accept_sphere_n B $start_n]]
set field_low  [list $pose_low $low_n]
set field_high [list $pose_high $high_n]
set hit_field_low  [list [dict get $res_n 16] $hit_low]
set hit_field_high [list [dict get $res_n 17] $hit_high]

for {set pose 0} {$pose < 4} {incr pose} {
    set low  [expr {$pose & 1}]
    set high [expr {$pose >> 1}]
    set match [gate NOR2x1 start_match$pose [list A [lindex $field_low $low] B [lindex $field_high $high]]]
    set kept  [gate AOI21x1 kill_kept$pose [list A1 $starting A2 $match B eco_a_pose_kill_n$pose]]
    set set_bit [gate AND4x1 kill_set$pose [list A $accept_late B $hits \
        C [lindex $hit_field_low $low] D [lindex $hit_field_high $high]]]
    gate OA21x2 pose_kill_d$pose [list A1 $kept A2 $set_bit B $active]
}

# ------------------------------------------------------------------------------
# Dispatcher: head of a killed pose
# ------------------------------------------------------------------------------

proc skid_n {entry bit} {
    gates::pin "u_dispatcher.skid_data\[[expr {$entry * 128 + $bit}]\]\$_DFFE_PP_" QN
}

# Whether each skid entry's pose is killed, ahead of the read pointer
set entry_killed   {}
set entry_killed_n {}
for {set entry 0} {$entry < 2} {incr entry} {
    set low_n  [skid_n $entry 80]
    set high_n [skid_n $entry 81]
    set low    [gates::true_of $low_n eco_a_entry${entry}_pose0]
    set high   [gates::true_of $high_n eco_a_entry${entry}_pose1]
    set pair0  [gate AO22x1 entry${entry}_pair0_n [list A1 $low A2 eco_a_pose_kill_n1 B1 $low_n B2 eco_a_pose_kill_n0]]
    set pair1  [gate AO22x1 entry${entry}_pair1_n [list A1 $low A2 eco_a_pose_kill_n3 B1 $low_n B2 eco_a_pose_kill_n2]]
    set killed_n [gate AO22x1 entry${entry}_killed_n [list A1 $high A2 $pair1 B1 $high_n B2 $pair0]]
    lappend entry_killed_n $killed_n
    lappend entry_killed [gate INVx1 entry${entry}_killed [list A $killed_n]]
}
set head_killed   [gate AO22x2 head_killed [list A1 $pointer A2 [lindex $entry_killed 1] B1 $pointer_n B2 [lindex $entry_killed 0]]]
set head_killed_n [gate AO22x2 head_killed_n [list A1 $pointer A2 [lindex $entry_killed_n 1] B1 $pointer_n B2 [lindex $entry_killed_n 0]]]

# ------------------------------------------------------------------------------
# Dispatcher: pops
# ------------------------------------------------------------------------------

set count_n0 [gates::pin "$dispatcher.skid_count\[0\]\$_SDFF_PP0_" QN]
set count_n1 [gates::pin "$dispatcher.skid_count\[1\]\$_SDFF_PP0_" QN]
set occupied  [gate NAND2x1 skid_occupied [list A $count_n0 B $count_n1]]
set kill_room [gate AND2x2 kill_room [list A $occupied B eco_a_killed_valid_n]]
set kill_pop  [gate AND2x2 kill_pop [list A $kill_room B $head_killed]]

# The skid pops on a deal or a kill; the bus deals only a live head
set pop       [gate AO22x2 pop [list A1 $head_killed A2 $kill_room B1 $head_killed_n B2 $deal_slot]]
set pop_n     [gate AOI22x1 pop_n [list A1 $head_killed A2 $kill_room B1 $head_killed_n B2 $deal_slot]]
set deal      [gate AND2x2 deal_pop [list A $deal_slot B $head_killed_n]]
set deal_n    [gate NAND2x1 deal_pop_n [list A $deal_slot B $head_killed_n]]
set no_kill   [gate NAND2x1 no_kill_deal [list A $deal_slot B $head_killed]]

foreach {inst pin net} [list \
        _43118_ B2 $pop _43118_ A2 $pop_n \
        _31182_ B $pop_n _34811_ CI $pop_n \
        _34819_ A3 $deal _34827_ A1 $deal _34819_ B2 $deal_n _34828_ A3 $deal_n] {
    gates::move_pin [gates::inst $inst] $pin $net
}

# A killed head leaves the bus without a valid
for {set cluster 0} {$cluster < 4} {incr cluster} {
    set flop [gates::inst "$dispatcher.cluster_valid\[$cluster\]\$_SDFFE_PP0P_"]
    set next [gates::pin $flop D]
    set gated [gate AND2x2 cluster_valid_d$cluster [list A $next B $no_kill]]
    gates::move_pin $flop D $gated
}

# ------------------------------------------------------------------------------
# Dispatcher: KILLED result register
# ------------------------------------------------------------------------------

set lingers [gate NOR2x1 killed_lingers [list A eco_a_killed_valid_n B $taken]]
gate OA21x2 killed_valid_d [list A1 $kill_pop A2 $lingers B $reset_n]

# One-hot selects, so that an AOI222 of complements gives the true value
set load_one  [gate AND2x2 killed_load1 [list A $kill_pop B $pointer]]
set load_zero [gate AND2x2 killed_load0 [list A $kill_pop B $pointer_n]]
set keep      [gate INVx2 killed_keep [list A $kill_pop]]
for {set bit 0} {$bit < 18} {incr bit} {
    set field [expr {$bit < 16 ? 64 + $bit : 80 + $bit - 16}]
    gates::cell AOI222xp33_ASAP7_75t_R eco_a_killed_next$bit [list \
        A1 $load_one A2 [skid_n 1 $field] B1 $load_zero B2 [skid_n 0 $field] \
        C1 $keep C2 eco_a_killed_n$bit Y eco_a_killed_d$bit]
}

# ------------------------------------------------------------------------------
# Kill mask to the clusters
# ------------------------------------------------------------------------------

# The clusters' spare inputs lie on their south edges, 17 to 587 um along
# the channel that holds the dispatcher at about 383 um. Each bit is driven
# east and west with a repeater about every 100 um. The tie cells go.
set clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
for {set pose 0} {$pose < 4} {incr pose} {
    set y [expr {19.0 + 0.27 * $pose}]
    foreach cluster $clusters {
        set iterm [[gates::inst $cluster] findITerm "spare_in\[$pose\]"]
        set tie   [gates::driver [$iterm getNet]]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "top_gates: spare_in\[$pose\] of $cluster is not tied low"
        }
        $iterm disconnect
        gates::remove $tie
    }
    set root [gates::cell INVx4_ASAP7_75t_R eco_a_mask_root$pose [list A eco_a_pose_kill_n$pose Y eco_a_mask$pose]]
    gates::at $root 383.0 $y
    foreach {name x source} [list east 485.0 mask west 285.0 mask west2 185.0 mask_west west3 90.0 mask_west2] {
        set repeater [gates::cell BUFx4_ASAP7_75t_R eco_a_mask_$name$pose [list A eco_a_$source$pose Y eco_a_mask_$name$pose]]
        gates::at $repeater $x $y
    }
    foreach cluster $clusters net [list mask_west3 mask_west mask mask_east] {
        [[gates::inst $cluster] findITerm "spare_in\[$pose\]"] connect [gates::named eco_a_$net$pose]
    }
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# The KILLED register sits in the skid's corner, whose clock leaves carry
# about 45 sinks each at the slew limit. Its flops are spread over nearby
# leaves, about three to a leaf and six to the half-empty leaf 151, each
# beside a start flop of that leaf and with its weak next-state gate.
gates::place

proc leaf_anchor {leaf} {
    set flops {}
    foreach iterm [[gates::net clknet_leaf_${leaf}_clk BUF*] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [$iterm getInst]
        }
    }
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    set units [[gates::block] getDbUnitsPerMicron]
    return [list [expr {[lindex $best 1] / double($units)}] [expr {[lindex $best 2] / double($units)}]]
}

set killed_leaves {151 151 151 151 151 151 146 146 146 143 143 142 142 144 144 141 140 139}
for {set bit 0} {$bit < 18} {incr bit} {
    set name [expr {$bit < 16 ? "killed_ident\[$bit\]" : "killed_pose\[[expr {$bit - 16}]\]"}]
    lassign [leaf_anchor [lindex $killed_leaves $bit]] x y
    gates::at [gates::inst "$dispatcher.$name\$_DFFE_PP_"] $x $y
    gates::at [gates::inst eco_a_killed_next$bit] $x $y
}
