# ==============================================================================
# trace_chains.tcl  Scan chains of one database, traced from each output
# ==============================================================================

# DATABASE is any stage's .odb of the level and REPORT the file to write.
# Each chain is followed backwards from its scan_out port, one driver a net,
# through scan flops, lockup latches, buffers, inverters and cluster
# instances, until it reaches a scan_in port. One line a chain:
#   chain K  head scan_in[I]  flops F  latches L  inverters N  clusters C
# where C lists the cluster chains passed as INSTANCE:J, or "-".
read_db $::env(DATABASE)

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return [list none {}]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set chains     {}
set chain_of   {}
set failures   0
set port_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains [list $index $bterm]
        incr port_count
    }
}
set chains [lsort -integer -index 0 $chains]

set report [open $::env(REPORT) w]
foreach item $chains {
    lassign $item index bterm
    set net       [$bterm getNet]
    set flops     0
    set latches   0
    set inverters 0
    set clusters  {}
    set head      {}
    set steps     0
    while {$net ne "NULL"} {
        incr steps
        if {$steps > 1000000} {
            set head "loop"
            break
        }
        lassign [driver_of $net] kind object
        if {$kind eq "port"} {
            set head [$object getName]
            break
        }
        if {$kind eq "none"} {
            set head "undriven:[$net getName]"
            break
        }
        set inst   [$object getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$object getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            incr flops
            dict set chain_of [$inst getName] $index
            set net [pin_net $inst SI]
        } elseif {[string match DLL* $master] && $pin eq "Q"} {
            incr latches
            set net [pin_net $inst D]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [pin_net $inst A]
        } elseif {[string match INV* $master]} {
            incr inverters
            set net [pin_net $inst A]
        } elseif {$master eq "cdu_cluster" && [regexp {^scan_out\[(\d+)\]$} $pin -> cluster_chain]} {
            lappend clusters "[$inst getName]:$cluster_chain"
            set net [pin_net $inst "scan_in\[$cluster_chain\]"]
        } else {
            set head "broken:[$inst getName]/$pin"
            break
        }
    }
    if {$net eq "NULL" && $head eq ""} {
        set head "open"
    }
    if {![regexp {^scan_in\[\d+\]$} $head]} {
        incr failures
    }
    if {$clusters eq ""} {
        set clusters "-"
    }
    puts $report [format "chain %-3d head %-14s flops %-6d latches %-3d inverters %-3d clusters %s" \
        $index $head $flops $latches $inverters [join $clusters ,]]
}

# ------------------------------------------------------------------------------
# Totals of the database
# ------------------------------------------------------------------------------

set scan_flops 0
set latch_count 0
set off_chain  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $chain_of [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    } elseif {[string match DLL* $master]} {
        incr latch_count
    }
}
puts $report "total scan_flops $scan_flops latches $latch_count chains $port_count off_chain [llength $off_chain]"
close $report

foreach name [lrange $off_chain 0 9] {
    puts "trace_chains: $name is on no chain"
}
puts "trace_chains: $port_count chains, $scan_flops scan flops, $latch_count latches, [llength $off_chain] flops off every chain"
if {$failures > 0 || [llength $off_chain] > 0} {
    puts "trace_chains: $failures chains do not reach a scan input"
    exit 1
}
