=====================================
Second Pass: Supply Grid and Margins
=====================================

1 Cluster Supply Grid
=====================

The cluster's first whole sign-off run failed static IR drop on VSS by
0.09 mV. The worst points all lay at the west end of rows that start at a
memory's halo (x = 82.89 um), where the M2 rail reached the next M5 strap
only after up to 5.4 um:

::

    clkbuf_leaf_147_clk,VSS,M1,83.3760,75.0600,0.007084
    PHY_EDGE_ROW_274_2_Left_1633,VSS,M1,82.8900,75.0600,0.007059
    clkbuf_7_18__f_clk,VSS,M1,83.5380,75.0600,0.006917

The average drop was 0.36 mV, so the grid as a whole was not short of metal.
The M5 straps now run at 2.7 um, half the M6 pitch (commit ``ef6b0be``), so
that no row end lies more than 2.7 um from a strap. The straps take about
14% of the M5 tracks in place of 7%.

The table compares the two grids on the routed cluster. Sign-off figures come
from ``signoff run signoff/cdu_cluster.toml --only ir,slack`` on the build
of ``ef6b0be``; its cluster is the one that later commits build.

=================================== ============== ==============
Figure (cluster)                    M5 at 5.4 um   M5 at 2.7 um
=================================== ============== ==============
Sign-off IR drop, worst rail        1.012% (VSS)   0.50%
Sign-off setup, SS func             +31.3 ps       +17.8 ps
Sign-off hold, worst corner         +9.3 ps        +9.1 ps
Flow setup / hold, extracted        +31.4 / +9.6   +17.9 / +10.2
Placed cells, routed                73,210         73,262
=================================== ============== ==============

Setup fell by 13.5 ps with the narrower M5 routing, and stays positive at
every corner and mode.

2 Top Repair on the Routed Database
===================================

The top's first whole run missed setup by 0.88 ps on an input port path and
shift-mode hold by 1.5 ps on two chain inputs, where the flow's own repair
had read +4.8 ps and +20.3 ps. Two causes were found:

- The repair on the routed database prices only the nets that can decide
  timing exactly, and read 5.7 ps more setup than sign-off's extraction.
- Shift mode was repaired only at placement (stage 4_hold). The routed
  database, read in shift mode, missed hold by 3.9 ps at 17 chain inputs.

The top's repair now aims 10 ps over hold, and a new stage (5_eco_shift)
repairs the chains' hold in shift mode on the routed wires. A first trial of
that stage also buffered functional data pins, against this mode's input
budgets, and lost 80 ps of functional setup on the stream inputs; the stage
now leaves data pins and functional outputs out of the repair, which leaves
518 hold buffers on chain paths only.

Flat timing of both levels (``make checks-final``) then read -3.1 ps of
setup on the pass-through outputs, where the top alone read +15.9 ps:

::

    FAIL  flat_setup_SS_func    setup WNS -3.1 ps, TNS -39.2 ps (SS func)
          u_passthrough.pt_e_side[23]$_DFF_P_ to pt_e_side[23]

Their budgets count from the mean arrival of all registers of clk, which in
the flat netlist is taken over the clusters' registers as well, so the
reference register shares less of the tree with the pass-through registers.
The top's setup margin is now 20 ps (commit ``6c501eb``).

============================== ============ ============ ============
Figure (top)                   24079e2      29b46c6      6c501eb
============================== ============ ============ ============
Setup margin of the repair     3 ps         10 ps        20 ps
Setup WNS, extracted, SS       +4.8 ps      +15.9 ps     +23.6 ps
Hold WNS, func, SS and FF      +20.3 ps     +20.3 ps     +20.3 ps
Hold WNS, shift, SS and FF     not read     +10.9 ps     +10.3 ps
Flat setup, SS func            +8.0 ps      -3.1 ps      +12.5 ps
Flat hold, FF func             +13.1 ps     +12.7 ps     +9.0 ps
Flat hold, FF shift            +5.3 ps      +10.2 ps     +10.2 ps
Placed cells                   56,993       50,799       50,736
============================== ============ ============ ============

The top has fewer cells than in the first pass because the cluster channels
moved (section 3) and the placement, the tree and the repairs came out
differently.

3 Cluster Channels
==================

Placing the clusters on the routing tracks had moved one cluster by 10 nm,
which left the second channel 12.01 um wide against 12 um. Each cluster now
starts at most 12 um east of the one before it, measured after the snap
(commit ``5321526``). All three channels are 11.96 um, and the die stays
761.51 x 380.75 um.

4 Own IR Check on the Workload
==============================

The project's IR check took the same activity, 0.1, on every input, which
gave 177 mW a cluster against 70 mW in sign-off's power check. It now reads
a dump of 500 cycles of steady traffic on both routed netlists, taken after
the queues fill (commit ``1151458``), and annotates every signal net. The
figures below are from ``make checks-final`` in CI on the build of
``6c501eb``.

============================== ============ ============ ============
Rail                           Cluster      Top          Sum
============================== ============ ============ ============
Power                          55.8 mW      327.0 mW     n/a
VDD drop                       0.43%        1.58%        2.01%
VSS drop                       0.57%        1.24%        1.81%
Limit                          1.0%         2.0%         3.0%
============================== ============ ============ ============

The check's power is lower than sign-off's 70 mW in a cluster. The dump
comes from the zero-delay netlist run, and the two runs use other windows
of the workload; the difference was not traced further.

5 Surviving Mutants
===================

The whole runs of both levels met the mutant bars (top 26 of 30 and 19 of
20 in control logic at the first pass, cluster 28 of 30 and 18 of 20), and
nine mutants of their draws survived. Each was studied against the RTL and
the specification. Survivors 0 and 21 were applied by hand to a copy of the
RTL, failed the bench once it was extended, and the true RTL passes it
(commit ``d92c647``). The sign-off's mutants check on the extended bench then
killed survivor 21 but not survivor 0, as the text below the table says.

========= ============================================ ======================================================
Survivor  Mutant                                       Outcome
========= ============================================ ======================================================
top 0     lane prefetch state without its reset        equivalent at the ports: the flag clears itself (below)
top 1     SEC-DED position limit 39 for 38             equivalent at the ports: needs three flipped bits
top 8     read address ready ignores a pending R       killed: a second read offered while R is held back
top 11    queue's write_last reset to 1                equivalent: the first access after reset is a write
top 21    divider phase stuck at 1                     killed: snapshot and clear in one write
top 107   hot crossbar mask with a load write          equivalent: the load rules keep spheres out
cl. 5     cluster load_valid without its reset         equivalent under the load rules after a core reset
cl. 16    sphere-queue request bit 4 forced            equivalent: the lowest set bit is unchanged
cl. 98    miss-port mask updated with no grant         open: changes arbitration timing only
cl. 101   result arbiter takes data when not free      equivalent at the ports: data not captured
========= ============================================ ======================================================

The first whole runs drew from the RTL before the hold output. On the RTL
with it, the sign-off's mutants check of the top (CI on ``5143d9a``) left
survivors 0, 1, 8, 11 and 107 (26 of 30, 19 of 20). Survivor 0 had been
killed only as a hand-made copy that froze the flag in every lane. The
sign-off's mutant drops the reset term of ``prefetch_ready`` in one lane, and
then the flag takes the idle context on the second reset edge, one edge later
than the true RTL, since every context is idle from the first edge. Only the
address, level and hit count of an idle context differ, and they leave the
lane only with a request, so the ports cannot see it. A copy with the change
in every lane gave port traces equal at every clk edge to the true RTL's in
the reset_core, reset_both and workload runs. Survivor 8 is new: the read
address ready ignored a response held back by ``s_axi_rready``. The bench's
master now offers the next read while R is held back, and the next write
while B is, and a port check holds the interface specification's rule that a
new address or data is accepted only after the previous response. Both were
seen to fail on hand-made copies. With this bench the sign-off's mutants
check (``--only lock,design,bench,coverage,mutants``) passed with 27 of 30
and 19 of 20, survivors 0, 1, 11 and 107.

Survivor 98 changes only which lane the miss port grants next. On the
miss_bank run it took 7,286 cycles against 7,270 and 17,986 wait slots
against 23,385, and the specification bounds neither, so no port check can
separate it. It stays open; an arbitration assertion bound into the miss
port, or a cycle-level reference of the performance counters, would kill it.
The equivalence arguments for the five mutants not simulated rest on the
RTL and the specification, not on a proof.

6 Whole Sign-off
================

``make signoff`` ran once from a clean clone of ``6c501eb`` with an empty
HOME (``SIGNOFF_JOBS=8``, ``SIGNOFF_ARGS=--record``). It rebuilt both levels
and ran the sign-off command on the cluster and then on the top:

::

    SIGNOFF PASS cdu_cluster: 26 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, goals, faults, record
    SIGNOFF FAIL cdu (not signed off): 26 passed; failed: power, ir; not
                 applicable: lock, frozen, antenna, rebuilt, faults, record
    ERROR power  error run: power.macro_mw: fakeram7_256x34 must be a macro of
                 the layout, with a power above zero

The lock check is not applicable in a clone outside the project's folder.
The cluster's run took 62 minutes, the top's about 165, most of it in DRC over 601
windows. The top's main figures, all passed:

=================================== ==============================
Figure (top)                        Sign-off
=================================== ==============================
Setup WNS, SS func                  +17.5 ps
Hold WNS, FF func / FF shift        +12.1 ps / +9.8 ps
Port skew, clock skew               21.8 ps, 40.8 ps
Clock slew, worst pin               36.7 ps
DRC violations, router violations   0, 0
Mutants, control mutants            26 of 30, 19 of 20
Coverage, lines and branches        100%, 99.1%
Placed cells, utilization           50,736, 60.1%
=================================== ==============================

Power and IR drop did not run at the top. The top's locked limits give
memory powers for the cluster's memories as well, which are no macros of the
top's layout, and the command stops on that entry. Both stand in the pending
list; the project's own IR check on the workload stands in for them.

7 Hold Output and Port Register Skew
====================================

The four-state reset check of the top failed in all three release orders at
the first whole sign-off. From an unknown start the divider's phase is
unknown until the first core reset ends, so the register block's flops, which
reset on clk_axi edges, stayed unknown, and with them the AXI4-Lite ready and
valid outputs for 4 to 12 cycles after the pins' release. The RTL was changed
after the freeze for this reason (commit ``9ae1a63``): the reset synchronizer
has a hold output, the AND of its last synchronizer flop and its last
retiming flop, which falls with the pin and rises with the synchronized
reset, and each AXI4-Lite ready and valid output is its flop ANDed with it.
The testbench now requires these outputs to be 0 at every edge that sees
``s_axi_aresetn`` low; it failed every run on the RTL before the change.

The four-state check on the routed netlists (``make checks-final``) then
reads as below.

=================================== ========================== ==========================
Item (top, three release orders)    Before                     After
=================================== ========================== ==========================
Control outputs                     unknown 4 to 12 cycles     known, 0 in the last reset
                                    after the release          cycle (pass)
s_axi_aclk from the fifth clk edge  not judged                 known (pass)
after rst_n rises
s_axi_aclk from the pin's release   unknown 4 cycles           unknown 4 cycles (listed
(strict)                                                       as four_state_top_clock)
=================================== ========================== ==========================

The strict clock check cannot hold from an unknown start, because nothing
known marks the first cycle of the first core reset while the divider keeps
running. The specification gives the later point.

The early sign-off check of the new top (CI on ``5143d9a``) found that the
two set_max_delay bounds added from ``s_axi_aresetn`` to the five outputs
match no path, since the timer does not trace through a clear pin to the
flop's output. They were removed (``a4ebf59``).

The new top netlist gave a different routed layout, whose port registers
stood within 32.0 ps of their mean clock arrival at SS in flat timing,
against 30 ps. Two result-merge registers on short leaves of the tree came in
32.6 and 31.3 ps early. A scripted stage on the routed database
(``flow/eco_skew.tcl``, top only, between the functional and the shift-mode
repair) puts a clock buffer ahead of each port register more than 22 ps
early, lets only the new buffers move, routes incrementally and repeats the
routed timing repair (``3bc1e56``).

============================== ================== ==================
Figure (top, SS func)          Before             After
============================== ================== ==================
Port registers on clk          696.6 to 748.3 ps  707.4 to 750.8 ps
Deviation from the mean        32.0 ps            22.1 ps
Delayed registers              0                  6
Routed setup / hold (flow)     +18.2 / +18.4 ps   +18.5 / +20.2 ps
============================== ================== ==================

The flat check had passed the first layout's miss: the helper that runs one
check session shared its status variable with the loops calling it, so only
the last corner counted. That was fixed (``3c07ffc``) and seen to fail on a
pending list that names a met key.

After the stage, the flow's report at 6_final read +4.55 ps of setup on the
pass-through inputs, against +17.6 ps in flat timing. The port budgets take
as reference the register clock pin nearest the mean arrival, chosen when
the constraints are read, and the final stage reads them before extraction.
Without wires one of the delayed registers came nearest, and with wires its
arrival stood 19 ps after the mean. Flat timing and sign-off read the
parasitics first, and their reference stood 0.1 ps from the earlier one.

8 Whole Sign-off of the Changed Design
======================================

Both levels were rebuilt in one clean clone with an empty HOME, and the
sign-off command ran whole on each, one at a time (``-j 10`` on the cluster
at ``5143d9a``, ``-j 12`` on the top at ``fb05ea1``, both with
``--record``). The cluster's inputs are the same at both commits, and its
DEF and GDS came out byte for byte as in the run of section 6. The
project's own checks ran in the same clone and all passed, their listed
misses open.

::

    SIGNOFF PASS cdu_cluster: 26 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, goals, faults, record
    SIGNOFF OPEN cdu (not signed off): 26 passed; open: power, ir; not
                 applicable: lock, frozen, antenna, rebuilt, faults, record

The cluster's run took 48 minutes and the top's 142. The top's main figures
are listed below.

=================================== ==============================
Figure (top)                        Sign-off
=================================== ==============================
Setup WNS, SS func                  +16.0 ps
Hold WNS, FF func / FF shift        +19.0 ps / +9.3 ps
Port skew, clock skew               24.9 ps, 46.8 ps
Clock slew, worst pin               33.7 ps
DRC violations, router violations   0, 0
Mutants, control mutants            26 of 30, 19 of 20
Coverage, lines and branches        100%, 99.1%
Placed cells, utilization           55,873, 60.2%
=================================== ==============================

``make signoff``, which runs the same steps in one command, was not run
again as a whole, because the skew stage was added while its first run was
under way.
