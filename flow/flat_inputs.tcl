# ==============================================================================
# flat_inputs.tcl  Netlist and estimated parasitics of one level
# ==============================================================================

source [file dirname [info script]]/common.tcl

if {![file readable $build/$::env(STAGE).odb]} {
    puts "flat_inputs: FAIL, no database $build/$::env(STAGE).odb"
    exit 1
}
load_design $::env(STAGE)

# Taps and fillers have no timing
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Before routing, the parasitics come from the placement. The kit has one set
# of layer values, so every corner takes the same file.
if {[info exists ::env(SPEF_OUT)]} {
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
        puts "flat_inputs: FAIL, no parasitics written to $::env(SPEF_OUT)"
        exit 1
    }
}

puts "flat_inputs: PASS, $design at $::env(STAGE), [llength [[ord::get_db_block] getInsts]] instances"
