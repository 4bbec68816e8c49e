# ==============================================================================
# reset_hold.tcl  Reach of each reset synchronizer's asynchronous hold
# ==============================================================================

set work    $::env(WORK)
set sources $::env(SOURCES)

# Output ports that each synchronizer's pin and capture flops may reach
# without a clock edge. The core's hold output is left open.
set allowed_outputs [dict create \
    u_axi_reset_sync  {s_axi_arready s_axi_awready s_axi_bvalid s_axi_rvalid s_axi_wready} \
    u_core_reset_sync {}]

set report [open $work/report.txt w]
set failures 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc fail {text} {
    note "FAIL $text"
    incr ::failures
}

# Names of the objects of a selection, module prefix removed
proc selection {name expression} {
    set file $::work/selection.txt
    yosys select -set $name {*}$expression
    yosys select -write $file @$name
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            lappend names [string range $line [string first / $line]+1 end]
        }
    }
    close $handle
    return [lsort $names]
}

# ------------------------------------------------------------------------------
# Flat RTL of the top
# ------------------------------------------------------------------------------

# Clusters, memories and kit cells are boxes, so that any input of theirs
# that the hold reaches is an endpoint. Enables and synchronous resets stay
# as multiplexers ahead of each flop's D, which keeps the flops' names.
yosys read_slang --top cdu $work/boxes.sv {*}[lsort [glob $sources/rtl/common/*.sv]] {*}[lsort [glob $sources/rtl/top/*.sv]]
yosys hierarchy -check -top cdu
yosys proc
yosys flatten
yosys opt -nodffe -nosdff

# ------------------------------------------------------------------------------
# Every flop with an asynchronous control is a listed capture flop
# ------------------------------------------------------------------------------

set async_types {t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$sr %u %u %u %u %u %u}
foreach flop [selection async_flops $async_types] {
    set listed 0
    foreach instance [dict keys $allowed_outputs] {
        if {$flop eq "\$driver\$$instance.capture"} {
            set listed 1
        }
    }
    if {!$listed} {
        fail "$flop has an asynchronous control and is no listed synchronizer's capture flop"
    }
}

# ------------------------------------------------------------------------------
# Cone of each synchronizer
# ------------------------------------------------------------------------------

# Through combinational cells alone, from the reset pin and from the capture
# flops' outputs, to the cells and output ports that it feeds
foreach instance [dict keys $allowed_outputs] {
    note "synchronizer $instance"

    set pin     [selection pin "w:$instance.reset_in_n"]
    set capture [selection capture "w:$instance.capture"]
    set flops   [selection capture_flops "w:$instance.capture %ci1:+\[Q\] $async_types %i"]
    if {[llength $pin] != 1 || [llength $capture] != 1 || [llength $flops] != 1} {
        fail "$instance: reset pin, capture net or its asynchronous flop not found (pin '$pin', net '$capture', flops '$flops')"
        continue
    }

    set cone      [selection cone "@pin @capture %u %coe*"]
    set endpoints [selection endpoints "@cone %co1 @cone %d"]
    set outputs   [selection outputs "@cone o:* %i"]

    set pins [dict create]
    foreach port {D EN SRST ARST ALOAD AD SET CLR CLK} {
        foreach cell [selection through "@cone %co1:+\[$port\] @cone %d"] {
            dict lappend pins $cell $port
        }
    }

    set inside 0
    set outside 0
    foreach cell $endpoints {
        if {[string match "*$instance.*" $cell]} {
            note [format "  inside    %s" $cell]
            incr inside
        } else {
            set through [expr {[dict exists $pins $cell] ? [join [dict get $pins $cell] ,] : "input"}]
            note [format "  endpoint  %s (%s)" $cell $through]
            incr outside
        }
    }
    foreach port $outputs {
        note [format "  output    %s" $port]
    }

    # A cone that misses the synchronizer's own flops was not traced
    if {$inside == 0} {
        fail "$instance: the cone reaches none of the synchronizer's own flops"
    }
    if {$outside > 0} {
        fail "$instance: $outside endpoints other than output ports"
    }
    if {$outputs ne [lsort [dict get $allowed_outputs $instance]]} {
        fail "$instance: output ports reached '$outputs', expected '[lsort [dict get $allowed_outputs $instance]]'"
    }
}

if {$failures > 0} {
    note "RESET HOLD FAIL"
} else {
    note "RESET HOLD PASS"
}
close $report
