# ==============================================================================
# pdn_top.tcl  Top supply grid from the M9 bumps down to rails
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core: rails, M5 and M6 straps beside the clusters, M7 to M9 over all
# ------------------------------------------------------------------------------

# The clusters block M1 to M6, so the lower straps stop at their edges; M7
# crosses them and lands on their M6 straps. M9 carries the supply bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0

# Vias above M6 keep the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Clusters and node banks
# ------------------------------------------------------------------------------

define_pdn_grid -name clusters -voltage_domains CORE -macro -cells {cdu_cluster} -halo 1.08
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_.*} -halo 1.08
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
save_stage 1_pdn
