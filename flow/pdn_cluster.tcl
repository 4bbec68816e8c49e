# ==============================================================================
# pdn_cluster.tcl  Cluster supply grid with its M6 straps as pins
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core: M1 and M2 rails, M5 and M6 straps
# ------------------------------------------------------------------------------

# The top joins the M6 straps from its M7 straps, so M6 carries the pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at half the M6 pitch: a row that ends at a memory's halo then reaches a
# strap within 2.7 um, where 5.4 um of M2 rail gave the worst drop on VSS
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Memories: their M4 supply pins meet the M5 straps
# ------------------------------------------------------------------------------

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_.*} -halo 1.08
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
save_stage 1_pdn
