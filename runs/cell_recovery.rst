=======================
Cell Overhead Recovery
=======================

The first full pass placed 66,487 cells in the cluster and 44,228 at the
top, and routed 73,262 and 55,873 (standard cells, without fill, taps and
macros, as in the rest of this record). The cells added after placement were
broken down by cause from the stage databases and the repair logs, fixed
where the paths gave a reason, and counted again. Figures before come from
the layouts of ``fb05ea1``, figures after from the layouts of ``6cb9284``
(both with ``make final-cluster final-top``; the cluster's layout is the
same from ``fed7259`` on).

1 Cluster
=========

The cluster added 5,730 hold buffers, 918 tree buffers and 284 repair
buffers after placement. Of the hold buffers, 4,088 stood in 3,600 chains in
front of scan inputs (SI), 1,081 in 345 chains in front of register D pins,
and the rest before gates that lead to registers and memories. By stage,
4,666 came from the repair after the clock tree, 27 from the shift-mode
repair and 1,037 from the repair on global routes.

A census of hold slack at the fast corner on the placed design with its
clock tree and no hold repair (4_cts without ``repair_timing -hold``) shows
the cause.

============ ======= ======= ======= ======= ======== ======== ========
Endpoints    < 0     0-3     3-6     6-9     9-12     12-15    Repaired
============ ======= ======= ======= ======= ======== ======== ========
scan inputs  248     287     511     843     1,228    2,473    3,117
D pins       214     3       45      16      14       62       292
memories     128     0       0       0       2        4        130
============ ======= ======= ======= ======= ======== ======== ========

Slack is in ps and includes the 8 ps of hold uncertainty. The functional
repair's margin of 12 ps, meant for paths whose wires change between the
estimate and extraction, also applied to the chain paths, which are short
wires between neighbours. It buffered 3,117 scan inputs where 248 missed.
The repair on global routes found 19 ends under its 10 ps margin and
inserted 987 buffers, because with a positive margin the router also pads
ends that meet it narrowly, up to 0.6% of the area a call, against
crosstalk that the sign-off does not time.

Fix. The chain pins are taken out of the functional repairs
(``set_false_path -hold`` for the call) and repaired alone with the routed
stages' margin of 5 ps. Every hold repair runs without padding, through the
router's option in the tools' hook. A trial that also freed the HB delay
cells for hold repair replaced single buffers with chains of HB1xp67
(2,610 cells for 868 scan inputs) and was dropped.

2 Top
=====

Timing-driven global placement inserted 18,317 repeaters into the
synthesized 24,781 cells, 9,099 of them on 2,225 nets of the node crossbar's
logic and 3,765 on the node banks' outputs. The repair on global routes
then inserted 7,743 buffers on 7,129 nets with no limit missed (the
estimate showed six clock pins over 60 ps and no data net over a limit of
slew, load or fanout), for the router's own aims on long wires and wires
over the clusters, and setup fell from -18.4 ps to -353.3 ps, which timing
repair won back by resizing 13,757 cells. Hold repair added 3,675 buffers
in all, 1,110 of them as padding on the global routes.

The routed top carries its wires over 40 um on M6 (47%), M4 (19%), M5 (12%),
M7 (10%) and M2 to M3 (12%), about 18 ohm/um, where the platform's estimate
takes 32 ohm/um.

Fix. The top's placement estimates signal wires at M5's resistance and
capacitance, the global-route stage runs no design repair at the top, and
hold repair keeps to the misses as in the cluster. The limits of slew,
load and fanout are reported again on the final extraction.

3 Result
========

The table gives the placed and routed cell counts of each level, without
fill and tap cells.

====================== ============ ============ ============ ============
Cells                  Cluster      Cluster      Top          Top
                       before       after        before       after
====================== ============ ============ ============ ============
placed (3_place)       66,487       66,487       44,228       41,663
logic                  63,503       63,503       25,148       25,152
repeaters and ports    3,111        3,111        26,704       16,284
clock tree buffers     918          918          340          336
hold buffers           5,730        2,567        3,675        4,483
routed (6_final)       73,262       70,099       55,873       46,255
====================== ============ ============ ============ ============

Logic is the synthesized netlist with scan and tie cells. The repeater line
counts the placement and repair buffers and the port buffers. In all, 4 x 70,099 + 46,255 =
326,651 cells are routed, against 348,921 before. Flow timing after the
change (the final report, constraints read after extraction): cluster
setup +23.7 ps and hold +5.1 ps, top setup +36.5 ps and hold +20.3 ps.

The top's routed hold repair first aimed at 10 ps, as before, and the top
then routed with 45,144 cells. Flat timing of both levels read -6.9 ps of
hold at SS (func) and -3.8 ps (shift) on the pass-through inputs, whose
budgets count there from the mean arrival of all registers, the clusters'
included, about 17 ps earlier than the top's own reference. The padding had
covered these paths before. The top's routed repair now aims 20 ps over
hold, as it aims 20 ps over setup for the same reason, and flat timing
passes (hold +15.5 ps at SS func, +5.1 ps at FF shift, setup +3.1 ps at SS
func) for 1,111 more hold buffers.

What is left. The cluster's remaining hold buffers are mostly on its input
ports (sph_data, hld_data, mrsp_data), whose budgets take the top's
register to launch with no delay at all (``set_input_delay -min 0``); the
top's repeaters are on the crossbar and pass-through wires of up to 450 um.
Neither was changed here: the first is a budget between the levels, the
second needs larger repeaters on a planned spacing, which was not tried.
