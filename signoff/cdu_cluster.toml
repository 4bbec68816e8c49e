# ==============================================================================
# cdu_cluster.toml  Sign-off configuration of the cluster partition
# ==============================================================================

include = "signoff/cdu_cluster.limits.toml"
design  = "designs/cdu_cluster.json"

[files]
synth = "build/synth/cdu_cluster/cdu_cluster.v"
def   = "build/cluster/6_final.def"
gds   = "build/cluster/6_final.gds"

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

# The chains leave through lockup latches into the top's chain segment beside the pin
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

# The full store sits at the top, whose RTL runs around the cluster in the bench
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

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
names  = ["spare_in"]
reason = "spare inputs for a later change; the base revision reads none"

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
