# ==============================================================================
# final.tcl  Fill, final checks, parasitics and the final netlist
# ==============================================================================

# Hold is repaired and reported at the fast corner as well as the slow
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 5_eco_shift
set ::clock_tree_built 1
read_constraints func

# Each threshold flavour has its own implant, so gaps take fillers of the
# flavour beside them; decaps after routing could break spacing to wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 6_final
write_verilog $build/6_final.v

route_check $build/reports/6_final_drc.rpt
if {[file size $build/reports/6_final_drc.rpt] > 0} {
    error "final: the router's check leaves violations in $build/reports/6_final_drc.rpt"
}

extraction_rules $platform/rcx_patterns.rules
extract_for_timing
write_spef $build/6_final.spef

# Port budgets count from a reference pin that the constraints choose by the
# clock arrivals they find when read. Read before extraction, they chose it
# on estimates and the report read 13 ps less setup than the sign-off.
read_constraints func

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
