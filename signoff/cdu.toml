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

[[allow]]
what   = "unread_input"
names  = ["load_data[48]", "load_data[49]", "load_data[50]", "load_data[51]", "load_data[52]", "load_data[53]", "load_data[54]", "load_data[55]", "load_data[56]", "load_data[57]", "load_data[58]", "load_data[59]", "load_data[60]", "load_data[61]", "load_data[62]", "load_data[63]"]
reason = "bits 63:48 of a load beat are reserved and ignored (interface specification, load beat format)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "register addresses are byte addresses whose bits 1:0 are ignored (interface specification, register block)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb[3]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "byte 3 of every writable register holds no field, so its strobe and data bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[7]", "s_axi_wdata[15]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]"]
reason = "reserved bits of the writable registers CTRL, ERR_INJECT and PERF_CTRL (interface specification, register map)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_cluster*.res_data[28]", "u_cluster*.res_data[29]", "u_cluster*.res_data[30]", "u_cluster*.res_data[31]"]
to     = ["u_result_merge.held_data"]
reason = "bits 31:28 of each cluster's result are reserved and tied low in the cluster, so its timing view gives them no arc and they read as asynchronous; the merge writes the cluster field, bits 27:26, itself and does not read them from the cluster"
