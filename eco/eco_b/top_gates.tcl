# ==============================================================================
# top_gates.tcl  Sticky overflow status as gates on the top
# ==============================================================================

namespace eval sticky {
    variable tables {}
    variable full   0
    variable cache  {}
}

# ------------------------------------------------------------------------------
# Logic walks
# ------------------------------------------------------------------------------

# Master name without drive strength and threshold voltage
proc sticky::kind {inst} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name {} name
    regsub {x[0-9p]+f?$} $name {} name
    return $name
}

proc sticky::combinational {kind} {
    return [regexp {^(INV|BUF|HB[0-9]|N?AND[2-5]|N?OR[2-5]|XN?OR2|(AO|OA)I?[0-9]+|A2O1A1I|A2O1A1O1I|O2A1O1I|TIEHI|TIELO)$} $kind]
}

proc sticky::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Net behind buffers and inverters, with the number of inverters passed
proc sticky::trace {net} {
    set inversions 0
    while {[set inst [gates::driver $net]] ne "NULL"} {
        set kind [sticky::kind $inst]
        if {![regexp {^(INV|BUF|HB[0-9])$} $kind]} {
            break
        }
        incr inversions [expr {$kind eq "INV"}]
        set net [gates::pin $inst A]
    }
    return [list $net [expr {$inversions % 2}]]
}

# Inputs of the combinational cone of a net: ports, flop outputs and nets
# of cells without a model here
proc sticky::support {net {depth 0}} {
    set inst [gates::driver $net]
    if {$inst eq "NULL" || ![sticky::combinational [sticky::kind $inst]] || $depth > 16} {
        return [list $net]
    }
    set leaves {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaves {*}[sticky::support [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $leaves]
}

# Truth tables over the given leaf nets, each a free variable and a bit of
# the row number
proc sticky::over {leaves} {
    variable tables
    variable full
    variable cache
    set size   [expr {1 << [llength $leaves]}]
    set full   [expr {(1 << $size) - 1}]
    set tables {}
    set cache  {}
    set bit 0
    foreach leaf $leaves {
        set run   [expr {1 << $bit}]
        set table [expr {((1 << $run) - 1) << $run}]
        for {set width [expr {2 * $run}]} {$width < $size} {incr width $width} {
            set table [expr {$table | ($table << $width)}]
        }
        dict set tables $leaf $table
        incr bit
    }
    return $full
}

proc sticky::leaf {net} {
    variable tables
    return [dict get $tables $net]
}

# Truth table of a net, or {} where its cone reaches other inputs
proc sticky::evaluate {net {depth 0}} {
    variable tables
    variable cache
    if {[dict exists $tables $net]} {
        return [dict get $tables $net]
    }
    if {[dict exists $cache $net]} {
        return [dict get $cache $net]
    }
    set result {}
    set inst [gates::driver $net]
    if {$inst ne "NULL" && [sticky::combinational [sticky::kind $inst]] && $depth < 16} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set value {}
            if {[$iterm getNet] ne "NULL"} {
                set value [sticky::evaluate [$iterm getNet] [expr {$depth + 1}]]
            }
            if {$value eq {}} {
                set inputs {}
                break
            }
            dict set inputs [[$iterm getMTerm] getName] $value
        }
        if {[dict size $inputs] > 0 || [string match TIE* [sticky::kind $inst]]} {
            set result [sticky::gate [sticky::kind $inst] $inputs]
        }
    }
    dict set cache $net $result
    return $result
}

proc sticky::gate {kind inputs} {
    variable full
    set values [dict values $inputs]
    switch -regexp -matchvar parts -- $kind {
        {^INV$}            { return [expr {$full ^ [dict get $inputs A]}] }
        {^(BUF|HB[0-9])$}  { return [dict get $inputs A] }
        {^TIEHI$}          { return $full }
        {^TIELO$}          { return 0 }
        {^(N?)(AND|OR)[2-5]$} {
            set result [lindex $values 0]
            foreach value [lrange $values 1 end] {
                set result [expr {[lindex $parts 2] eq "AND" ? $result & $value : $result | $value}]
            }
            return [expr {[lindex $parts 1] eq "N" ? $full ^ $result : $result}]
        }
        {^X(N?)OR2$} {
            set result [expr {[dict get $inputs A] ^ [dict get $inputs B]}]
            return [expr {[lindex $parts 1] eq "N" ? $full ^ $result : $result}]
        }
        {^(AO|OA)(I?)[0-9]+$} {
            set groups {}
            dict for {pin value} $inputs {
                dict lappend groups [string index $pin 0] $value
            }
            set result {}
            foreach group [dict values $groups] {
                set term [lindex $group 0]
                foreach value [lrange $group 1 end] {
                    set term [expr {[lindex $parts 1] eq "AO" ? $term & $value : $term | $value}]
                }
                if {$result eq {}} {
                    set result $term
                } else {
                    set result [expr {[lindex $parts 1] eq "AO" ? $result | $term : $result & $term}]
                }
            }
            return [expr {[lindex $parts 2] eq "I" ? $full ^ $result : $result}]
        }
        {^A2O1A1I$} {
            dict with inputs {
                return [expr {$full ^ ((($A1 & $A2) | $B) & $C)}]
            }
        }
        {^A2O1A1O1I$} {
            dict with inputs {
                return [expr {$full ^ (((($A1 & $A2) | $B) & $C) | $D)}]
            }
        }
        {^O2A1O1I$} {
            dict with inputs {
                return [expr {$full ^ ((($A1 | $A2) & $B) | $C)}]
            }
        }
    }
    error "sticky: no model of $kind"
}

# Nets within reach of the roots that have the table or its complement,
# nearest first: {NET INVERTED ...}. The leaves are set by sticky::over.
proc sticky::search {roots table {reach 6}} {
    variable full
    set found {}
    set seen  {}
    set front $roots
    for {set level 0} {$level < $reach} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![sticky::combinational [sticky::kind $inst]]} {
                    continue
                }
                set out [sticky::output $inst]
                if {$out eq "NULL" || [dict exists $seen $out]} {
                    continue
                }
                dict set seen $out 1
                set value [sticky::evaluate $out]
                if {$value eq {}} {
                    continue
                }
                if {$value == $table} {
                    lappend found $out 0
                } elseif {$value == ($full ^ $table)} {
                    lappend found $out 1
                }
                lappend next $out
            }
        }
        set front $next
    }
    return $found
}

# First net of a list {NET INVERTED ...} with the wanted polarity
proc sticky::pick {found inverted} {
    foreach {net polarity} $found {
        if {$polarity == $inverted} {
            return $net
        }
    }
    return {}
}

# Active-high synchronous reset of a register: the nearest net in its D
# cone that carries a reset flop's QN through buffers and inverter pairs,
# checked to force D low
proc sticky::reset {register} {
    variable tables
    set d     [gates::pin $register D]
    set front [list $d]
    set seen  {}
    for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            set chain [list $net 0]
            set inversions 0
            while {[set inst [gates::driver $net]] ne "NULL" && [regexp {^(INV|BUF|HB[0-9])$} [sticky::kind $inst]]} {
                incr inversions [expr {[sticky::kind $inst] eq "INV"}]
                set net [gates::pin $inst A]
                lappend chain $net $inversions
            }
            set flop [gates::driver $net]
            if {$flop ne "NULL" && [string match *reset* [$flop getName]]
                && [$flop findITerm QN] ne "NULL" && [[$flop findITerm QN] getNet] eq $net} {
                sticky::over [sticky::support $d]
                set table [sticky::evaluate $d]
                if {$table eq {} || $table == 0 || ($table & [sticky::leaf $net]) != 0} {
                    error "sticky: [$flop getName] does not reset [$register getName]"
                }
                foreach {candidate passed} $chain {
                    if {($inversions - $passed) % 2 == 0} {
                        return $candidate
                    }
                }
            }
            if {$flop eq "NULL" || ![sticky::combinational [sticky::kind $flop]]} {
                continue
            }
            foreach iterm [$flop getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $seen [$iterm getNet]]} {
                    dict set seen [$iterm getNet] 1
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    error "sticky: no reset found in the D cone of [$register getName]"
}

# Two-term AO mux that feeds a flop's D: {MUX HOLD_PINS DATA_PINS}. The
# hold term takes the flop's own QN through an odd number of inverters.
proc sticky::mux {flop} {
    lassign [sticky::trace [gates::pin $flop D]] net inverted
    set mux [gates::driver $net]
    if {$mux eq "NULL" || $inverted || ![regexp {^AO(22|32)$} [sticky::kind $mux]]} {
        error "sticky: D of [$flop getName] is not an AO mux"
    }
    set own   [gates::pin $flop QN]
    set terms {}
    set hold  {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        dict lappend terms [string index $pin 0] $pin
        lassign [sticky::trace [$iterm getNet]] source polarity
        if {$source eq $own && $polarity} {
            lappend hold [string index $pin 0]
        }
    }
    set hold [lsort -unique $hold]
    if {[dict size $terms] != 2 || [llength $hold] != 1} {
        error "sticky: no hold term in the mux of [$flop getName]"
    }
    set data [lindex [lsearch -all -inline -not -exact [dict keys $terms] $hold] 0]
    return [list $mux [dict get $terms $hold] [dict get $terms $data]]
}

# ------------------------------------------------------------------------------
# Start registers
# ------------------------------------------------------------------------------

set perf_copy [gates::inst {u_regs.perf_copy_request$_SDFF_PP0_} SDFH*]
set divided   [gates::inst {u_clock_divider.divided$_DFF_P_} SDFH*]
set strobe    [gates::inst {u_regs.write_strobe[0]$_DFFE_PP_} SDFH*]
set byte6     [gates::inst {u_regs.write_byte0[6]$_DFFE_PP_} SDFH*]

set read_leaves {}
set write_leaves {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_leaves  [gates::pin [gates::inst "u_regs.read_address\[$bit\]\$_DFFE_PP_" SDFH*] QN]
    lappend write_leaves [gates::pin [gates::inst "u_regs.write_address\[$bit\]\$_DFFE_PP_" SDFH*] QN]
}
set address_held [gates::pin [gates::inst {u_regs.address_held$_SDFF_PP0_} SDFH*] QN]
set data_held    [gates::pin [gates::inst {u_regs.data_held$_SDFF_PP0_} SDFH*] QN]
set pending      [gates::pin [gates::inst {u_regs.read_pending$_SDFF_PP0_} SDFH*] QN]
set align_0      [gates::pin [gates::inst {u_axi_reset_sync.align[0]$_DFF_P_} SDFH*] QN]
set align_1      [gates::pin [gates::inst {u_axi_reset_sync.align[1]$_DFF_P_} SDFH*] QN]

set axi_reset  [sticky::reset $perf_copy]
set core_reset [sticky::reset [gates::inst {u_counters.overflow_q[0]$_SDFF_PP0_} SDFH*]]

# ------------------------------------------------------------------------------
# Existing decodes
# ------------------------------------------------------------------------------

# STATUS read select, read_address == 2 with the flops' QN as leaves
set full [sticky::over $read_leaves]
set select $full
foreach leaf $read_leaves bit {0 1 2 3 4 5 6 7 8 9} {
    set select [expr {$select & ($bit == 1 ? $full ^ [sticky::leaf $leaf] : [sticky::leaf $leaf])}]
}
set found [sticky::search $read_leaves $select]
set status_unselected [sticky::pick $found 1]
if {$status_unselected eq {}} {
    set status_selected [sticky::pick $found 0]
    if {$status_selected eq {}} {
        error "sticky: no STATUS read select in the start"
    }
    set status_unselected [gates::out [gates::cell INVx1_ASAP7_75t_R eco_b_status_unselected \
        [list A $status_selected Y eco_b_status_unselected]]]
}

# Write of the words 0 to 15 (write_now, write_address[9:4] == 0). The
# write waits for the register block's synchronous hold, align[1:0] high.
set prefix_leaves [list $address_held $data_held $align_0 $align_1 {*}[lrange $write_leaves 4 9]]
set full [sticky::over $prefix_leaves]
set prefix [expr {($full ^ [sticky::leaf $address_held]) & ($full ^ [sticky::leaf $data_held])}]
set prefix [expr {$prefix & ($full ^ [sticky::leaf $align_0]) & ($full ^ [sticky::leaf $align_1])}]
foreach leaf [lrange $write_leaves 4 9] {
    set prefix [expr {$prefix & [sticky::leaf $leaf]}]
}
set found [sticky::search $prefix_leaves $prefix]
set word_write [sticky::pick $found 0]
set word_write_n [sticky::pick $found 1]

# Where synthesis kept no such decode, write_now alone is taken and the
# upper address bits get two gates of their own
set word_high {}
if {$word_write eq {} && $word_write_n eq {}} {
    set now_leaves [list $address_held $data_held $align_0 $align_1]
    set full [sticky::over $now_leaves]
    set now $full
    foreach leaf $now_leaves {
        set now [expr {$now & ($full ^ [sticky::leaf $leaf])}]
    }
    set write_now [sticky::pick [sticky::search $now_leaves $now] 0]
    if {$write_now eq {}} {
        error "sticky: no write_now in the start"
    }
    lassign [lrange $write_leaves 4 9] address_4 address_5 address_6 address_7 address_8 address_9
    set word_high [gates::out [gates::cell AND4x1_ASAP7_75t_R eco_b_word_high \
        [list A $address_4 B $address_5 C $address_6 D $address_7 Y eco_b_word_high]]]
    set word_write [gates::out [gates::cell AND3x1_ASAP7_75t_R eco_b_word_write \
        [list A $write_now B $address_8 C $address_9 Y eco_b_word_write]]]
}

# ------------------------------------------------------------------------------
# write_byte0[7]
# ------------------------------------------------------------------------------

lassign [sticky::mux $byte6] byte6_mux hold_pins data_pins
set wdata_6 [gates::port {s_axi_wdata[6]}]
set port_7  [[gates::block] findBTerm {s_axi_wdata[7]}]
set wdata_7 [$port_7 getNet]
if {$wdata_7 eq "NULL"} {
    set wdata_7 [gates::new_net eco_b_wdata_7]
    $port_7 connect $wdata_7
}

# New flops take the start's own form of register names
set byte7 [gates::cell DFFHQNx1_ASAP7_75t_R [string map {{[6} {[7}} [$byte6 getName]] \
    [list CLK [gates::pin $byte6 CLK] D eco_b_byte7_next QN eco_b_byte7_n]]
set mask_7 [gates::out [gates::cell INVx1_ASAP7_75t_R eco_b_byte7_hold \
    [list A eco_b_byte7_n Y eco_b_byte7]]]

set connections {}
foreach iterm [$byte6_mux getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in $hold_pins && [lindex [sticky::trace [$iterm getNet]] 0] eq [gates::pin $byte6 QN]} {
        lappend connections $pin $mask_7
    } elseif {$pin in $data_pins && [lindex [sticky::trace [$iterm getNet]] 0] eq $wdata_6} {
        lappend connections $pin $wdata_7
    } else {
        lappend connections $pin [$iterm getNet]
    }
}
if {[llength [lsearch -all -exact $connections $mask_7]] == 0 || [lsearch -exact $connections $wdata_7] < 0} {
    error "sticky: the mux of write_byte0\[6\] has no data or hold pin to copy"
}
regsub {_ASAP7_75t_[A-Z]+$} [[$byte6_mux getMaster] getName] {_ASAP7_75t_R} mux_master
gates::cell $mux_master eco_b_byte7_mux [list {*}$connections Y eco_b_byte7_next]

# ------------------------------------------------------------------------------
# overflow_clear
# ------------------------------------------------------------------------------

# write_now, write_address == 2, write_strobe[0] and no reset
set clear [gates::cell DFFHQNx1_ASAP7_75t_R [string map {perf_copy_request overflow_clear} [$perf_copy getName]] \
    [list CLK [gates::pin $perf_copy CLK] D eco_b_clear_next QN eco_b_clear_n]]
lassign $write_leaves address_0 address_1 address_2 address_3
if {$word_high ne {}} {
    gates::cell NAND5xp2_ASAP7_75t_R eco_b_clear_decode \
        [list A $word_write B $word_high C $address_0 D $address_2 E $address_3 Y eco_b_clear_decode_n]
    gates::cell NOR4xp25_ASAP7_75t_R eco_b_clear_next \
        [list A eco_b_clear_decode_n B $axi_reset C [gates::pin $strobe QN] D $address_1 Y eco_b_clear_next]
} elseif {$word_write ne {}} {
    gates::cell NAND4xp25_ASAP7_75t_R eco_b_clear_decode \
        [list A $word_write B $address_0 C $address_2 D $address_3 Y eco_b_clear_decode_n]
    gates::cell NOR4xp25_ASAP7_75t_R eco_b_clear_next \
        [list A eco_b_clear_decode_n B $axi_reset C [gates::pin $strobe QN] D $address_1 Y eco_b_clear_next]
} else {
    gates::cell NAND3xp33_ASAP7_75t_R eco_b_clear_decode \
        [list A $address_0 B $address_2 C $address_3 Y eco_b_clear_decode_n]
    gates::cell NOR5xp2_ASAP7_75t_R eco_b_clear_next \
        [list A eco_b_clear_decode_n B $word_write_n C $axi_reset D [gates::pin $strobe QN] E $address_1 \
              Y eco_b_clear_next]
}

# Clear strobe, overflow_clear & phase
set strobe_net [gates::out [gates::cell NOR2xp33_ASAP7_75t_R eco_b_clear_strobe \
    [list A eco_b_clear_n B [gates::pin $divided QN] Y eco_b_clear_strobe]]]

# ------------------------------------------------------------------------------
# Sticky bits
# ------------------------------------------------------------------------------

# The mask bits 4 to 6 take the true output that the start's hold mux
# already has, and bit 7 the new one
for {set bit 0} {$bit < 4} {incr bit} {
    set field [expr {$bit + 4}]
    set overflow [gates::inst "u_counters.overflow_q\[$bit\]\$_SDFF_PP0_" SDFH*]

    if {$field == 7} {
        set mask $mask_7
    } else {
        set byte [gates::inst "u_regs.write_byte0\[$field\]\$_DFFE_PP_" SDFH*]
        set mask {}
        foreach iterm [[gates::pin $byte QN] getITerms] {
            if {[$iterm isInputSignal] && [sticky::kind [$iterm getInst]] eq "INV"} {
                set mask [sticky::output [$iterm getInst]]
                break
            }
        }
        if {$mask eq {} || $mask eq "NULL"} {
            set mask [gates::out [gates::cell INVx1_ASAP7_75t_R eco_b_mask_$bit \
                [list A [gates::pin $byte QN] Y eco_b_mask_$bit]]]
        }
    }

    # (status & ~(mask & strobe)) | overflow_q, low in reset
    set status [gates::cell DFFHQNx1_ASAP7_75t_R [string map {overflow_q overflow_status} [$overflow getName]] \
        [list CLK [gates::pin $overflow CLK] D eco_b_status_next_$bit QN eco_b_status_n_$bit]]
    gates::cell A2O1A1O1Ixp25_ASAP7_75t_R eco_b_status_next_$bit \
        [list A1 $mask A2 $strobe_net B eco_b_status_n_$bit C [gates::pin $overflow QN] D $core_reset \
              Y eco_b_status_next_$bit]

    # Read data, the read value OR the selected status
    set rdata [gates::inst "u_regs.s_axi_rdata\[$field\]\$_DFFE_PP_" SDFH*]
    lassign [sticky::mux $rdata] rdata_mux hold_pins data_pins
    set value_pin {}
    set pending_pin {}
    foreach pin $data_pins {
        lassign [sticky::trace [gates::pin $rdata_mux $pin]] source inverted
        if {$source eq $pending && $inverted} {
            lappend pending_pin $pin
        } else {
            lappend value_pin $pin
        }
    }
    if {[llength $pending_pin] == 0 || [llength $value_pin] != 1} {
        error "sticky: the read data mux of bit $field is not read_pending ? value : hold"
    }
    set value [gates::pin $rdata_mux $value_pin]
    set value_driver [gates::driver $value]
    if {$value_driver ne "NULL" && [sticky::kind $value_driver] eq "INV" && [llength [$value getITerms]] == 2} {
        # The value's inverter goes, since the OAI21 takes its input. It
        # drives the wire to the read data mux (about 8 fF), on which the
        # xp33 size gave 0.37 ns of slew at SS against the limit of 0.32
        set read_value [gates::out [gates::cell OAI21xp5_ASAP7_75t_R eco_b_read_value_$bit \
            [list A1 $status_unselected A2 eco_b_status_n_$bit B [gates::pin $value_driver A] \
                  Y eco_b_read_value_$bit]]]
        gates::move_pin $rdata_mux $value_pin $read_value
        gates::remove $value_driver
    } else {
        gates::cell NOR2xp33_ASAP7_75t_R eco_b_read_status_$bit \
            [list A $status_unselected B eco_b_status_n_$bit Y eco_b_read_status_$bit]
        set read_value [gates::out [gates::cell OR2x2_ASAP7_75t_R eco_b_read_value_$bit \
            [list A $value B eco_b_read_status_$bit Y eco_b_read_value_$bit]]]
        gates::move_pin $rdata_mux $value_pin $read_value
    }
}
