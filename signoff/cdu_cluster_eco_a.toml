# ==============================================================================
# cdu_cluster_eco_a.toml  Sign-off configuration of the cluster with ECO A
# ==============================================================================

include = "signoff/cdu_cluster.limits.toml"
name    = "cdu_cluster-eco_a"
design  = "build/eco/eco_a/design/cdu_cluster.json"

[files]
synth = "build/eco/eco_a/synth/cdu_cluster/cdu_cluster.v"
def   = "build/eco/eco_a/cluster/4_final.def"
gds   = "build/eco/eco_a/cluster/4_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The change is a script on the routed base. Its new flops join existing
# clock leaves, and its cell budget is 0.5% of the base's 70,105 cells.
[frozen]
start  = "build/cluster/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*c_killed*", "*head_data[25]*", "*tail_data[25]*", "*n_result[25]*", "pose_kill*"]
reason = "the kill flop, bit 25 of the result FIFO entries and of stage N in each lane, and the spare_in entry register are new flops on existing clock leaves"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 350

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cdu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdu_cluster_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, from the top floorplan (derived in the functional constraints)
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.15]

[[timing.port]]
name      = ["sph_*", "res_*", "spare_in"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = ["mreq_*", "mrsp_*", "hld_*", "cfg_*", "sts_*", "rst_n", "test_mode", "scan_en", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["build/eco/eco_a/src/tb/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["build/eco/eco_a/src/tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/eco_a/src/tb/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in layout; the RTL has the scan ports with scan_out tied low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mrsp_data[31]"]
reason = "bit 31 of a node word is reserved, written 0 and ignored (interface specification, node format)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the top's next segment takes its bit on the same edge"

[[allow]]
what   = "constant_output"
names  = ["res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]"]
reason = "the cluster field is written by the top's result merge and the upper bits are reserved, so the cluster drives them low"
