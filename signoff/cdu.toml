# ==============================================================================
# cdu.toml  Sign-off configuration of the collision unit top level
# ==============================================================================

include = "signoff/cdu.limits.toml"
design  = "designs/cdu.json"

[files]
synth = "build/synth/cdu/cdu.v"
def   = "build/top/6_final.def"
gds   = "build/top/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdu_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name   = "cdu_cluster"
lef    = "build/cluster/abstract/cdu_cluster.lef"
gds    = "build/cluster/6_final.gds"
lib    = { slow = "build/cluster/abstract/cdu_cluster_SS.lib", typical = "build/cluster/abstract/cdu_cluster_TT.lib", fast = "build/cluster/abstract/cdu_cluster_FF.lib" }
report = "build/signoff/cdu_cluster/report.json"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
reason = "asynchronous at the pins; each passes a reset synchronizer whose two first flops clear at once and release on their clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL has the scan ports with scan_out tied low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"
