==========================================
Hand-Off Constraints after the Clock Tree
==========================================

The hand-off folders carried copies of the four constraint files. Each one
sources the sign-off's helper (``/opt/signoff/sdc.tcl``) and sets its port
budgets through ``at_mean_arrival``, which adds a register clock pin near the
mean clock arrival as ``-reference_pin`` only once the session has set
``::clock_tree_built``. A timer without the sign-off's installation stops at
the ``source`` line and sets no port budget. With the installation but
without the flag, every budget counts from the clock pin. Figures below are
from the layouts of ``8c149ca`` (base, ECO A and ECO A+B, rebuilt with
``make final-cluster abstract-cluster final-top`` and ``make
eco-signoff-inputs``) and the scripts of ``87e5482``.

1 Cause
=======

The cluster's func constraints, read in a plain OpenSTA session with the
base cluster's netlist and SPEF at SS (``make check-handoff-sdc-selftest``),
were compared with a session that reads them as the sign-off does:

::

    original: FAIL constraints/cdu_cluster_func.sdc line 75 sources a file: source /opt/signoff/sdc.tcl
    original: FAIL plain read: source /opt/signoff/sdc.tcl
    original: FAIL cfg_parity_flip input fall max clk: counts from -, signed off from g_lane[2].u_lane.n_write_entry[6]$_DFF_P_/CLK
    original: largest difference 0.0000 ps in delays, 400.4813 ps in times, 2392 failures

The budgets keep their values and lose their reference, so the arrival at
every input and the required time at every output move by the reference
register's clock latency (400.48 ps late and 343.36 ps early at SS).

2 Fix
=====

``flow/handoff_sdc.tcl`` reads the final layout's DEF and SPEF in OpenROAD,
sets the flag, reads the constraints and writes them back with
``write_sdc``, one session for each mode and corner, as the sign-off times
them. Each budget then stands with its clock and reference pin, and the
clocks are propagated. The reference pin is kept rather than folded into
the delay, because its latency differs between early and late paths (the
5% derates) and between corners, and a plain number would also lose the
credit for the common clock path.

One file is written for each mode and corner, because the constraints
choose a different register in each. The choices on the base layouts are
listed below.

=========== ====== ========================================================
Level       Corner Reference register (func, then shift)
=========== ====== ========================================================
cdu_cluster SS     ``g_lane[2].u_lane.n_write_entry[6]``, ``g_lane[2].u_lane.b_ctx[54]``
cdu_cluster TT     ``g_lane[0]...g_entry[8].pending[2]``, ``g_lane[3].u_lane.n_ctx[17]``
cdu_cluster FF     ``g_lane[2].u_lane.s_ctx[46]``, ``g_lane[0].u_lane.r_ctx[45]``
cdu         SS     ``u_dispatcher.skid_data[214]``, ``u_node_xbar.g_bank[2].u_bank.out_tag[1]``
cdu         TT     ``u_node_xbar.g_bank[2].u_bank.out_codeword[134]``, ``u_dispatcher.cluster_data[61]``
cdu         FF     ``u_passthrough.pt_e_data[97]``, ``u_node_xbar.g_bank[9].u_bank.out_codeword[122]``
=========== ====== ========================================================

At SS the register chosen at FF arrives 2.8 ps earlier than the SS choice
on late paths, so one file for all corners would have moved the SS
budgets by that much. The AXI4-Lite budgets of the top count from
``s_axi_aclk``, which clocks no register, and carry no reference pin. The
router's session chose yet another register at SS on the cluster, 2.9 ps
later (``tools/README.rst``), so the files are written in OpenROAD.

3 Check
=======

``make check-handoff-sdc`` reads each hand-off SDC in a plain OpenSTA
session with the folder's netlist, SPEF and cluster views, and compares its
port delays, port times, worst slacks and other constraints with the
writing session. All 36 files passed with no difference at the printed
4 digits.

=========== ======== ======= ====== ====== ======= ====================
Revision    Level    Files   Ports  Delays Times   Largest difference
=========== ======== ======= ====== ====== ======= ====================
base        cluster  6       301    1,204  1,188   0.0000 ps
base        top      6       956    3,824  3,824   0.0000 ps
ECO A       cluster  6       301    1,204  1,188   0.0000 ps
ECO A       top      6       956    3,824  3,824   0.0000 ps
ECO A+B     cluster  6       301    1,204  1,188   0.0000 ps
ECO A+B     top      6       956    3,824  3,824   0.0000 ps
=========== ======== ======= ====== ====== ======= ====================

Ports without a time are the constant outputs (``res_data[26]`` to
``res_data[31]`` of the cluster, ``s_axi_bresp`` and ``s_axi_rresp`` of the
top), in both sessions alike, and the clock ports add times without a
budget. The self-test
also fails on the cluster's func SDC at SS with one output budget moved by
0.5 ps (``res_data[0]``, four failures: its rise and fall delays and their
required times). ``make handoff-base`` took 24 minutes, writing its 12
files one session at a time, and the late revisions' 18 files took 24
minutes in two sessions side by side. A writing session of the top holds
3.3 GB and one of the cluster 1.7 GB. The check of the base folder with the
self-test took 9 minutes, and that of both late folders 9 minutes, two
sessions side by side. ``make handoff check-handoff-sdc`` at ``2a2123b``,
with the folders written afresh, passed all 36 files and the self-test in
14 minutes. After the ECO A+B top was routed again with larger read-value
cells (``b47bb15``), ``make handoff-eco_ab check-handoff-sdc-eco_ab`` wrote
that folder afresh in 7 minutes and passed its 12 files in 8, with no
difference at the printed 4 digits.

4 Not Checked
=============

``make check-handoff`` as one target, with its self-test, was not run.
Its three folder checks were: ``make check-handoff-base
check-handoff-eco_a check-handoff-eco_ab`` at ``b47bb15`` passed against
the reports of the last whole runs of each level (base top at ``5a51faa``,
ECO A+B top at ``b47bb15``, the others as before). In each folder 6 files
are as signed off, 12 (the SDC files) are written from signed-off sources
and 12 are read by no sign-off run, with no failure.

The sign-off extracts its own parasitics, and on them it chose other
registers than the hand-off SDC names, which is timed on the router's SPEF.
In that run of the base cluster the func choices were
``g_lane[3]...g_entry[0].nodemask[0]`` (SS), ``g_lane[1]...s_square[1][38]``
(TT) and ``g_lane[0]...b_distance[2][2]`` (FF), and the shift choices were
the same registers. On the hand-off SPEF their late arrivals differ from
those of the hand-off's registers by 3.4, 2.0 and 0.9 ps in func, and by
0.8 and 2.0 ps at TT and FF in shift. The writing session read with the
sign-off's SS extraction chose ``nodemask[0]`` in func, as the sign-off did,
and ``b_distance[2][11]`` in shift, where ``nodemask[0]`` receives no rising
clock edge under the shift case analysis. The hand-off SDC therefore gives
the budgets of the sign-off's method on the hand-off's own parasitics, not
the sign-off run's registers.
