==================================
Late Changes on the Netlist Freeze
==================================

The layouts of both tops in this record were later replaced by gate
patches, which change 179 cells for ECO A and 29 for ECO B (run record "Late
Changes as Gate Patches"); the cluster's change and its figures stand.

Both changes ran again as scripts on the routed databases of the netlist
freeze (``6cb9284``): ECO A on the base cluster and the base top, ECO B on the
top of ECO A. The scripts, the cluster patch and the ECO B patch are those of
the first run (``runs/eco_first.rst``). The ECO A patch of the top changed
twice on the way, as described below. The figures are from ``make
eco-report`` at ``85cdba2`` (change reports and the flow's final report on
extracted parasitics), ``make eco-equiv`` and ``make eco-checks-eco_a`` and
``eco-checks-eco_ab``. From ``85cdba2`` on, a port that a change starts to
use takes an input buffer beside its pin, because the cluster's sign-off
found ``spare_in`` feeding the new entry register directly. From ``73d6715``
on, the shift-mode stage also judges the data inputs of the change's new
flops, and from ``068067f`` on it repairs hold alone (section 3); the ECO A+B
column is from ``068067f`` (``make eco-layout eco-report eco-equiv`` and
``eco-checks-eco_ab``), and the other two came out byte-identical.

1 Results
=========

The change reports and the final timing of each revision and level are listed
below. Slacks are the flow's final report at SS with SS and FF loaded.

========================== ================= ================= =================
Figure                     ECO A, cluster    ECO A, top        ECO A+B, top
========================== ================= ================= =================
start                      base cluster      base top          ECO A top
added, removed             100, 11           315, 76           37, 0
resized, moved             1, 0              65, 21            0, 0
changed against budget     112 of 350        475 of 231        37 of 231
nets rerouted or new       285               773               80
input ports buffered       4 (``spare_in``)  1 (``sph_data``)  1 (``s_axi_wdata``)
setup / hold before repair -16.7 / -3.9 ps   -665.3 / -14.8    +21.4 / +12.6
setup / hold final         +21.24 / +5.12    +21.56 / +12.51   +21.40 / +12.58
shift-mode hold, new flops +4.98 ps          +10.43 ps         -32.51, repaired
                                                               to +16.76 ps
new flops, chains          24, 4 chains      25, 16 chains     6, 16 chains
router DRC                 0                 0                 0
equivalence with RTL       proved            proved            proved
========================== ================= ================= =================

New flops join the clock leaf of their nearest base flop and that flop's
chain. The cluster's 24 flops went to two of its four chains (5,424 and 5,412
flops against 5,406), and the top's 25 to five of its sixteen. ECO B's six flops went to four chains of the top.

2 ECO A at the Top
==================

The top misses the budget of 0.5% of its cells in every attempt, and the
miss is listed in the pending list. Three attempts were made.

1. The first run, on the top before the freeze's hold margin, changed 407
   cells. Its netlist replaced the buffer tree of the sphere bus's load
   enable, because the patch gave the bus the new pop signal. Before repair
   one inverter drove 242 loads, and setup missed by 435 ps.
2. The bus enable was given back the base's own condition (the bus takes the
   head sphere in every slot, and a killed one goes without a valid). On the
   freeze top this changed 430 cells. Before repair the worst path ran from
   ``CTRL[0]`` in the register block at the north edge to the kill mask at
   the south edge, 355 ps short at placement.
3. The enable is now taken into a flop beside the mask, and the change's
   nets were repaired on placement-estimated wires with large buffers only,
   while every other net was held. This changed 444 cells. The placement
   repair put 52 buffers on seven nets, so the small buffers of the routed
   repair were not the cause.

The committed patch keeps the changes of attempts 2 and 3 to the RTL and
leaves the script as it was. That gave 418 cells at ``1246cf8``, and 475 once
the cluster's views carried the new ``spare_in`` buffers, because the routed
repair then resized 65 cells where it had resized 16. Of the 315 added
cells, 25 are flops, about 120 are the resynthesized logic, about 75 are
inverters that the netlist update adds where a kept base gate needs the
other polarity, and about 95 are repeaters and buffers of the repair. Before
repair the worst path runs from a mask flop, whose output also drives the
long net to the clusters (102 fF, 1.6 ns of slew), through the dealing logic
to ``sph_ready``.
Two causes remain. The merge's fifth input changes the input logic of every
bit of the result and skid registers (76 base gates removed), and the four
mask bits must cross 570 um to the four clusters' ``spare_in`` pins, which
took about 50 repeaters in every attempt. A hand-written gate patch that
gates the register inputs instead of resynthesizing them is the next step.

The gate patch was counted on the base netlist before being written (an
estimate, not a run). It keeps the patched RTL's registers, so that the
bench, the mutants and the equivalence proof stand. The result and skid
registers are plain flops whose enables are logic, so each of their 64 data
inputs takes one new gate that selects the killed word. The round robin
takes about 16 gates that hold the entry and priority registers while the
killed result has its turn, and the dispatcher about 40 for the head's pose
and identity, the pop and the mask. With the 25 new flops, about 10 buffers
on the new selects and the 50 repeaters to the clusters, that is about 210
cells before repair. It leaves about 20 cells for the repair's resizing and
moving, where the present patch's repair resized 65 and moved 21.

3 Shift-Mode Hold of ECO B
==========================

With only the chains judged in shift mode, the ECO A+B top passed the
flow's own checks, but flat timing read -46.2 ps of shift-mode hold at SS
and -35.6 ps at FF from ``s_axi_wdata[7]`` into the new write data flop
``u_regs.write_byte0[7]``. In shift mode the register block's clock comes
through the divider's output cell, 124 ps after the mean arrival at the port
registers from which the input budget counts. The shift stage now keeps the
new flops' data inputs in its check, which read -32.5 ps there and repaired
it to +17.0 ps (``73d6715``). That repair call also ran the design repair,
which put 42 buffers on 35 long nets of the base and resized 18 cells, beside
the 3 hold buffers, so ECO B changed 99 cells. The router's own limits count
pins at a limit as well as over it, which the base's sign-off electrical
check passes. From ``068067f`` the shift stage repairs hold alone: 4 hold
buffers and one of them resized took the write data flop from -32.5 to
+16.8 ps, and ECO B now changes 37 cells (37 added, nothing removed,
resized or moved; 80 nets rerouted or new), all in the register block's
channel to the north (``doc/layout_eco_ab_top.png``). The flow's final setup
slack rose from +10.04 to +21.40 ps with hold unchanged at +12.58 ps. The
ECO A layouts of both levels came out byte-identical (DEF, netlist and
SPEF), since their shift stages met hold without repair. Flat timing of the
new ECO A+B (``make eco-checks-eco_ab``): setup +2.0 ps SS func, TNS 0;
hold +14.2 SS func, +10.8 SS shift, +7.5 FF func, +5.1 FF shift; scan shift,
four-state, clocks, size (46,531 top cells) and own IR (top 1.47% VDD,
1.45% VSS; sum 1.89% and 2.02%) passed; equivalence with the patched RTL
proved.

4 Own Checks
============

The base's own checks ran on the final databases of each revision with ``make
eco-checks-eco_a`` and ``make eco-checks-eco_ab``. Their results are given in
the README's status table. Scan shift flushes every chain at its new length,
and the four-state run shows the divider row of the base
(``four_state_top_clock``) and nothing else.

5 Not Run
=========

The whole sign-off ran for the ECO A cluster (SIGNOFF PASS, 36 minutes, 31.7
GB over its process tree, 10 jobs), for the ECO A+B top (sections 7 and 10)
and for the ECO A top (section 9). ``make signoff`` as one command over all
three revisions was not run (row ``make_signoff_hours``). The scan flush uses the simulator's functional cell models
and does not check shift timing, which the flat timing check covers.

6 Report Excerpts
=================

The change report of the ECO A top (``make eco-report-eco_a-top``, which
fails over the budget):

::

    cells at the start              46275
    added                             315
    removed                            76
    resized                            65
    moved                              21
    changed in all                    475
    budget (0.5%)                     231
    nets rerouted or new              773
    FAIL  475 cells changed, over the budget of 231

Flat timing and the own IR check of ECO A (``make eco-checks-eco_a``):

::

    PASS  flat_setup_SS_func    setup WNS 3.6 ps, TNS 0.0 ps (SS func)
    PASS  flat_hold_SS_func     hold WNS 12.3 ps (SS func)
    PASS  flat_hold_FF_func     hold WNS 8.0 ps (FF func)
    PASS  flat_hold_FF_shift    hold WNS 5.1 ps (FF shift)
    PASS  ir_top_VDD            1.47% (10.3 mV of 0.70 V) at TT, at most 2.0%
    PASS  ir_sum_VSS            2.02% at the top and in a cluster together, at most 3.0%

The ECO A cluster's whole sign-off (``make signoff-eco_a-cluster``):

::

    PASS  electrical   13 of 13 items passed
    PASS  frozen       6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS cdu_cluster-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

7 ECO A+B Top Sign-Off
======================

The whole sign-off of the ECO A+B top (``make signoff-eco_ab-top`` at
``73d6715``, 148 minutes, peak 35.5 GB over its process tree, 21 GB of it in
the sign-off command's own process, 12 jobs) passed 29 checks and failed
``ir`` alone:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.7101 % (at most 2), 26 mV at u_cluster0 (95.994, 101.577)
            fail drop/VSS: 3.62 % (at most 2), 25.3 mV at u_cluster0 (95.994, 101.193)
    SIGNOFF FAIL cdu-eco_ab (not signed off): 29 passed; failed: ir

The drop peaks at the node in the cluster's centre where the check takes the
cluster's whole current, as at the base top (row ``cdu:ir``). The base's row
does not cover the run name ``cdu-eco_ab``, so the item printed as failed;
the rows ``cdu-eco_a:ir`` and ``cdu-eco_ab:ir`` are listed now. The summed
drop check of the revision (``flow/check_ir_sum.py`` on the ECO A cluster's
and this run's reports) reads 4.10% VDD and 4.12% VSS, open under its tool
row. Other figures: setup +12.6 ps at SS func (TT +117.2, FF +177.5), TNS 0;
hold +33.6 ps at SS, +7.5 ps FF func, +7.4 ps FF shift; 433.5 mW; port skew
10.6 ps, clock skew 35.8 ps, clock slew 38.6 ps; mutants 27 of 30 and 19 of
20 and coverage 99.5% of lines and 98.3% of branches on the patched RTL;
DRC 0; 46,575 placed cells; 101 changed cells in the frozen check's count.


8 Timing Views and Pictures
===========================

A view written with several corners loaded takes the slow corner's delays
into the fast view and hides hold misses at the level above. The flow writes
each corner's view in a session of its own, from constraints without
driving cells (``flow/abstract.tcl``). ``make check-views`` (from
``934e6fd``) reads the SS, TT and FF views of each level of each revision
and fails unless every arc stands at every corner and every clock-to-output
delay table's least entry is least at FF and greatest at SS. On the
databases of this record all five view sets passed: 280 tables in order for
each cluster (base and ECO A, 580 and 588 arcs) and 1,524 for each top
(base, ECO A, ECO A+B; 1,830 to 1,832 arcs). Its failing case, a fast view
that holds the slow delays, fails with 1,524 tables out of order at the
top. The first clock-to-output arc of the base cluster's views reads 535 ps
at SS, 374 at TT and 283 at FF. The hand-off folders wait for the check.

``make eco-pictures`` draws each change's final layout with its added,
resized and moved cells labelled (``doc/layout_eco_a_cluster.png``,
``doc/layout_eco_a_top.png``, ``doc/layout_eco_ab_top.png``; 101, 401 and
37 cells, the removed cells not drawn; the ECO A+B picture is from
``068067f``, section 3).

9 ECO A Top Sign-Off
====================

The whole sign-off of the ECO A top (``make signoff-eco_a-top`` at
``4a4dc95``, on the layout of ``85cdba2``, which the later commits rebuild
byte-identical; 150 minutes, peak 33.2 GB over its process tree, 11 jobs)
passed 28 checks and left two open, both listed:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7101 % (at most 2), 26 mV at u_cluster0 (95.994, 101.577) [open: tool: ...]
            fail drop/VSS: 3.62 % (at most 2), 25.3 mV at u_cluster0 (95.994, 101.193) [open: tool: ...]
    OPEN  goals        2 of 3 items passed
            fail eco_cells_changed: 477 (at most 231) [open: ...]
    SIGNOFF OPEN cdu-eco_a (not signed off): 28 passed; open: ir, goals

Setup +25.5 ps at SS func (TT +133.2, FF +187.6), from ``sph_data[81]`` to
the new kill register ``u_dispatcher.pose_kill[0]``; TNS 0. Hold +33.6 ps
at SS func, +7.4 ps FF func and +8.2 ps FF shift (the new kill register's
input again). 433.5 mW at TT on the workload; port register skew 10.5 ps,
clock skew 36.2 ps, clock slew 38.6 ps; mutants 27 of 30 and 19 of 20 and
coverage 99.5% of lines and 98.3% of branches on the patched RTL; DRC 0,
routing clean on 48,176 nets; 46,494 placed cells. The sign-off counts 477
changed cells (315 added, 76 removed, 65 resized, 21 moved; its count of
rerouted nets is 808), two more than the change report's 475, and the goal
stays open under ``cdu-eco_a:goals:eco_cells_changed``. The drop is the
same figure at the same node as at the base and ECO A+B tops, under its
tool row, retried here with the sign-off command 1.6d. The summed drop check
of the revision (``make check-ir-signoff IR_SUM_CLUSTER=cdu_cluster-eco_a
IR_SUM_TOP=cdu-eco_a``) reads 4.10% VDD and 4.12% VSS, open under its tool
row.

10 ECO A+B Top Sign-Off on the Hold-Only Shift Stage
====================================================

The whole sign-off of the ECO A+B top was run again on the layout of
``068067f`` (37 changed cells, section 3), with ``make signoff-eco_ab-top``
at that commit (150 minutes, peak 34.3 GB over its process tree, 11 jobs),
and passed 29 checks with ``ir`` open under its tool row:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        3 of 3 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7101 % (at most 2), 26 mV at u_cluster0 (95.994, 101.577) [open: tool: ...]
            fail drop/VSS: 3.62 % (at most 2), 25.3 mV at u_cluster0 (95.994, 101.193) [open: tool: ...]
    SIGNOFF OPEN cdu-eco_ab (not signed off): 29 passed; open: ir

Setup +25.3 ps at SS func (TT +134.7, FF +188.0), TNS 0, from
``sph_data[81]`` to ``u_dispatcher.pose_kill[0]``, where the run of section 7
read +12.6 ps; hold +33.6 ps at SS, +7.9 ps FF func, +7.4 ps FF shift;
433.5 mW; port register skew 10.6 ps, clock skew 35.9 ps, clock slew 38.6
ps; mutants 27 of 30 and 19 of 20, coverage 99.5% of lines and 98.3% of
branches; DRC 0; 46,531 placed cells; 37 changed cells in the sign-off's
count (37 added, 80 nets rerouted), the same as the change report. The
summed drop check of the revision reads 4.10% VDD and 4.12% VSS, open under
its tool row. The run of section 7 stands for the layout of ``73d6715``,
which this one replaces.
