# ==============================================================================
# check_common.tcl  Verdicts and the flat design for every check
# ==============================================================================

# ------------------------------------------------------------------------------
# Verdicts against the pending list
# ------------------------------------------------------------------------------

# Keys of the project's own rows in the pending list: those without a colon,
# where * stands for any part of a key
proc read_pending {path} {
    if {![file readable $path]} {
        puts "FAIL pending list $path cannot be read"
        exit 1
    }
    set keys {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^([A-Za-z0-9_*]+)\s} $line -> key]} {
            lappend keys $key
        }
    }
    close $file
    return $keys
}

set check_pending [read_pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]]
set check_failed  0
set check_listed  {}

# A miss passes only while a row lists its key. A row that names a met key
# fails, so that the row is removed. A row with * covers misses only.
proc judge {key met figure} {
    set listed 0
    foreach pattern $::check_pending {
        if {[string match $pattern $key]} {
            set listed 1
        }
    }
    if {!$met && $listed} {
        lappend ::check_listed $key
        puts [format "open  %-32s %s, listed as pending" $key $figure]
    } elseif {!$met} {
        puts [format "FAIL  %-32s %s" $key $figure]
        set ::check_failed 1
    } elseif {$key in $::check_pending} {
        puts [format "FAIL  %-32s %s, met: remove its row from the pending list" $key $figure]
        set ::check_failed 1
    } else {
        puts [format "PASS  %-32s %s" $key $figure]
    }
}

# What cannot be read or measured fails, listed or not
proc unreadable {key reason} {
    puts [format "FAIL  %-32s %s" $key $reason]
    set ::check_failed 1
}

proc figure {key text} {
    puts [format "figure %-31s %s" $key $text]
}

proc is_number {value} {
    return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && ![string match -nocase *nan* $value]}]
}

proc verdict {name} {
    if {$::check_failed} {
        puts "$name: FAIL"
        exit 1
    }
    if {[llength $::check_listed] > 0} {
        puts "$name: OPEN, [llength $::check_listed] listed as pending"
        exit 0
    }
    puts "$name: PASS"
}

# ------------------------------------------------------------------------------
# Flat design: the top with each cluster instance as the cluster's netlist
# ------------------------------------------------------------------------------

set flat_clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

proc load_flat_design {name} {
    foreach input {NETLIST_TOP NETLIST_CLUSTER SPEF_TOP SPEF_CLUSTER SDC} {
        if {![file readable $::env($input)]} {
            unreadable flat_input "$input $::env($input) cannot be read"
        }
    }
    if {$::check_failed} {
        verdict $name
    }

    read_verilog $::env(NETLIST_CLUSTER)
    read_verilog $::env(NETLIST_TOP)
    link_design cdu
    foreach cluster $::flat_clusters {
        if {[get_cells -quiet $cluster] eq ""} {
            unreadable flat_netlist "no instance $cluster in the top netlist"
        }
    }
    if {$::check_failed} {
        verdict $name
    }

    read_spef $::env(SPEF_TOP)
    foreach cluster $::flat_clusters {
        read_spef -path $cluster $::env(SPEF_CLUSTER)
    }

    # Clocks are propagated from the clock tree on
    set ::clock_tree_built [expr {[scan $::env(STAGE) %d] >= 4}]
    read_sdc $::env(SDC)
}
