# ==============================================================================
# port_budgets.tcl  Port delays and times as the timer holds them
# ==============================================================================

# One line for each port delay, each port time and each other constraint,
# so that two sessions on one layout can be compared line by line. The
# constraints are the timer's own copy, from write_sdc.
#
#   delay      input|output PORT rise|fall max|min CLOCK REFERENCE VALUE
#   time       input|output PORT rise|fall max|min CLOCK VALUE
#   slack      max|min VALUE
#   constraint TEXT
proc write_port_budgets {path} {
    set held [file rootname $path].held.sdc
    write_sdc -no_timestamp -digits 4 $held
    set file [open $held]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    file delete $held

    set lines {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind value options port]} {
            lappend lines "constraint $line"
            continue
        }
        set clock -
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
        if {[string match "* -clock_fall*" " $options"]} {
            set clock $clock/fall
        }
        set reference -
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
        set edges {rise fall}
        if {[regexp {(^| )-(rise|fall)( |$)} $options -> - edge]} {
            set edges $edge
        }
        set sides {max min}
        if {[regexp {(^| )-(max|min)( |$)} $options -> - side]} {
            set sides $side
        }
        foreach edge $edges {
            foreach side $sides {
                lappend lines "delay $kind $port $edge $side $clock $reference $value"
            }
        }
    }

    # Arrivals and required times after a full update: before one, an input
    # delay that counts from a reference pin has no arrival at its port
    lappend lines "slack max [format %.4f [sta::worst_slack_cmd max]]"
    lappend lines "slack min [format %.4f [sta::worst_slack_cmd min]]"
    foreach {kind report ports} [list input report_arrival [all_inputs] output report_required [all_outputs]] {
        foreach port [lsort [lmap port $ports {get_full_name $port}]] {
            sta::redirect_string_begin
            $report -digits 4 [get_ports $port]
            set times [sta::redirect_string_end]
            foreach {- clock edge rise_min rise_max fall_min fall_max} \
                    [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $times] {
                set label [expr {$edge eq "^" ? $clock : "$clock/fall"}]
                lappend lines "time $kind $port rise min $label $rise_min" \
                              "time $kind $port rise max $label $rise_max" \
                              "time $kind $port fall min $label $fall_min" \
                              "time $kind $port fall max $label $fall_max"
            }
        }
    }

    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}
