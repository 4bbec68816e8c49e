=================================================
Sphere-Octree Collision Unit: Integration Notes
=================================================

1 Design
========

The collision unit ``cdu`` is a hard block in ASAP7 for a 1.1 GHz core clock.
It takes arm spheres on a 128-bit stream from the south, checks them against an
occupancy octree held in its own node store, and returns one 32-bit result per
sphere to the south. The tree is written over a 64-bit load stream and the unit
is controlled over a 32-bit AXI4-Lite port, both on the north edge. A 289-bit
stream of the perception block crosses the block from west to east in two
register stages. Inside, the top level holds four placed copies of the hardened
partition ``cdu_cluster`` in a row, sixteen full-store banks along the north
edge and a middle strip that carries the crossbar and the pass-through. The
ports, formats and registers are specified in the interface specification, and
the architecture in the specification.

Unless a figure names another run, the physical figures below are taken from
the routed top of the netlist freeze (commit ``6cb9284``), and the sign-off
figures from the whole sign-off runs of that freeze (cluster on ``d079f72``,
top on ``6cb9284``, runs 28 and 30 of the run table). Both levels were rebuilt
at ``6cb9284`` with a byte-identical cluster. The top's sign-off is open on
static IR drop alone (section 8).

2 Block Outline and Views
=========================

The block is a 2:1 rectangle with its origin at the south-west corner. It is
delivered for placement in R0 (north up), the orientation in which the pin
edges face the neighbours that the port budgets assume. The outline and the
partitions inside it are listed below.

================== ============================ ============ ==============
Item               Size (um)                    Area (um2)   Source
================== ============================ ============ ==============
cdu die            761.508 x 380.754            289,947      6cb9284
cdu core (rows)    1.08 inside every edge       287,444      6cb9284
cdu_cluster die    177.876 x 156.060            27,759       d079f72
full-store bank    20.33 x 166.6                             specification
================== ============================ ============ ==============

The clusters ``u_cluster0`` to ``u_cluster3`` stand in R0 at y = 24.0 um, at
x = 7.056, 196.896, 386.736 and 576.576 um. The sixteen banks stand at
y = 207.168 um in eight facing pairs, two pairs over each cluster. The cluster
is given for reference only, because the chip sees only ``cdu``.

The block is handed off as one macro per revision. Its views are listed below.

=============== ============================================================
View            Content
=============== ============================================================
GDS             merged layout of the top with the four clusters and macros
LEF             abstract of ``cdu`` with its signal and supply pins
Liberty         timing views of ``cdu`` at the SS, TT and FF corners
netlist         routed Verilog netlist
SPEF            extracted parasitics, one file per corner
SDC             constraints of each mode (func, shift) at each corner
=============== ============================================================

``make handoff`` builds these views for each revision into
``build/handoff/REVISION/``, where REVISION is ``base``, ``eco_a`` or
``eco_ab``, with a folder for each level (``cdu/cdu.gds``, ``cdu.lef``,
``cdu.v``, ``cdu_SS.lib``, ``cdu_SS.spef``, ``cdu_func_SS.sdc`` and so on, and
the same for ``cdu_cluster``). The kit has one set of extraction rules, so the SPEF
of each corner is the same extraction under the corner's name. The SS corner is 0.63 V and 100 C, TT is 0.70 V and FF is 0.77 V.
The memories have a typical timing view only, which every corner reads with a
10% derate, so timing that rests on them is an estimate. Each timing view is
written in a session of its own corner, from the func constraints without
their driving cells, and leaves out path exceptions given with ``-through`` or
``-to``, so it can be tighter than the block. Each folder holds a manifest with
the checksum of every file and the commit it was built from.

Each SDC was written by the timer from the block's constraints, read on the
routed layout of its corner with the folder's SPEF and the clock tree built,
as the sign-off reads them. Every port budget names the register clock pin
that it counts from at that corner (``-reference_pin``), so the file needs
no script of the sign-off's and is timed with the folder's netlist and SPEF
of the same corner. The sign-off extracts its own parasitics and chose
other registers, whose late arrivals on the folder's SPEF differ by up to
3.4 ps on the base cluster (``runs/handoff_sdc.rst``).

``make check-handoff`` compares each folder with the checksums that the
sign-off runs of its revision recorded for the files they read. The GDS of
both levels and the cluster's LEF and Liberty views must be the files that
were signed off, so the top was timed against exactly the cluster views
that are handed off. The SDC files must be written from the constraints
that were signed off and must pass ``make check-handoff-sdc``, which reads
each one in a plain OpenSTA session with the folder's netlist, SPEF and
cluster views and compares every port delay, its clock and reference pin,
every port arrival and required time and every other constraint with the
writing session, within 0.1 ps. The netlists, the SPEF and the top's own
views are not read by a sign-off run and are listed as such. The memories have
no layout, so the GDS holds their outlines as empty cells, and the chip merges
the memories' own layouts.

3 Pins
======

The block has 960 signal pins and two supply nets. Pins are placed by
interface, each bus in bit order as a group, with the clock fixed at the centre
of the north edge. North and south pins are on M5. West and east pins alternate
between M4 and M6 so that 293 pins fit beside the middle strip. Signal pins are
at least two tracks apart, and none lies within 5 um of a corner.

The figures come from the routed top of the netlist freeze (commit
``6cb9284``). The groups below use the port prefixes of the interface
specification, section 2. Spans are pin centres along the edge, x from the
west edge and y from the south edge.

============= ========================== ====== ============ =================== =====
Group         Ports                      Edge   Layer        Span (um)           Pins
============= ========================== ====== ============ =================== =====
``sph_``      valid, ready, data         south  M5           x 361.980..374.364  130
``res_``      valid, ready, data         south  M5           x 385.500..388.668  34
``load_``     valid, ready, data         north  M5           x 385.884..392.124  66
``s_axi_``    all AXI4-Lite ports, with  north  M5           x 374.460..385.788  108
              ``s_axi_aclk`` and
              ``s_axi_aresetn``
``pt_w_``     data, side, valid, credit  west   M4 (173),    y 181.072..206.032  293
                                                M6 (120)
``pt_e_``     data, side, valid, credit  east   M4 (165),    y 181.072..206.032  293
                                                M6 (128)
``scan_in``   16 chain inputs            north  M5           x 558.780..560.220  16
``scan_out``  16 chain outputs           north  M5           x 392.220..393.660  16
``scan_en``   shift enable               north  M5           x 296.892           1
``test_mode`` test mode                  north  M5           x 380.796           1
``clk``       core clock                 north  M5           x 380.748           1
``rst_n``     core reset                 north  M5           x 374.364           1
============= ========================== ====== ============ =================== =====

``clk`` and ``test_mode`` stand among the AXI4-Lite pins, and ``rst_n`` just
west of them. The north and south pins are 0.024 x 0.084 um on a pitch of
0.096 um. On the west and east edges the M4 pins are 0.084 x 0.024 um on a pitch
of 0.096 um and the M6 pins 0.069 x 0.032 um on a pitch of 0.128 um. The
pass-through pins lie within the middle strip, which runs from y = 180.06 to
207.15 um, so the neighbours' wires meet the stages without crossing a cluster
or a bank. The pins are frozen with the routed base, so all three revisions
share them.

4 Clocks
========

The chip provides one clock, ``clk``, at 1.1 GHz (period 909 ps) in func mode
and at 100 MHz (period 10 ns) in shift mode. It enters at the centre of the north
edge, and a balanced tree inside the block drives the four cluster clock pins
and the top's registers. The clocks at the ports are listed below.

============== === =============== ========= ===================================================
Port           Dir Clock           Period    Use
============== === =============== ========= ===================================================
``clk``        in  clk             909 ps    every register but the register block
``s_axi_aclk`` out clk_axi         1,818 ps  forwarded clock of the AXI4-Lite master
============== === =============== ========= ===================================================

clk_axi is clk divided by two in the block's divider and is synchronous to clk.
It is created at the divider's output cell, which also drives ``s_axi_aclk``,
so the register block and the forwarded clock start at one point. The chip must
clock its AXI4-Lite master from ``s_axi_aclk`` and must not supply a clock of
its own for that port. In shift mode the divider passes clk itself, so
``s_axi_aclk`` runs at 100 MHz. A core reset clears the divider, which can
stretch up to two ``s_axi_aclk`` cycles, each by one clk cycle, but never
shortens one. The output is timed with a load of 5 fF, and a larger load on the
chip delays the edge from which the master's budgets count.

The clock figures of the freeze are listed below. The limit on clock slew is
60 ps at every clock pin.

================================= =============== =============== ================
Figure                            cdu             cdu_cluster     Run
================================= =============== =============== ================
clock skew, sign-off              36.2 ps         22.4 ps         runs 30 and 28
port register skew, sign-off      11.1 ps         16.0 ps         runs 30 and 28
port registers from their mean    within 19.4 ps  within 19.2 ps  own clock check
worst clock slew                  51.8 ps         51.8 ps         own clock check
insertion delay                   not measured    399 to 416 ps   cluster 8def8a0
clk to ``s_axi_aclk`` delay       not measured
================================= =============== =============== ================

The own clock check ran on the freeze layouts of both levels and reports one
worst slew for the two. The cluster's insertion delay was read at its first
routing and is not measured on the freeze layout. The chip takes both
latencies from the hand-off Liberty view.

5 Port Timing
=============

The budgets below are external delays. The sphere, result, load, pass-through
and test budgets are referenced to the block's mean clock arrival at its
registers, not to the ``clk`` pin, so the chip's tree must deliver clk to the
neighbouring registers at that arrival. The AXI4-Lite budgets count from the
``s_axi_aclk`` pin, at which the master is clocked.

=================================== =========== ========= =========== ===========
Ports                               Clock       Func      Shift       Edge
=================================== =========== ========= =========== ===========
``sph_*``, ``res_*``                clk         364 ps    4.0 ns      south
``load_*``                          clk         455 ps    4.0 ns      north
``pt_w_*``, ``pt_e_*``              clk         500 ps    4.0 ns      west, east
``test_mode``, ``scan_en``,         clk         364 ps    4.0 ns      north
``scan_in``, ``scan_out``
``s_axi_*``                         s_axi_aclk  818 ps    4.0 ns      north
=================================== =========== ========= =========== ===========

The minimum external delay is 0 on every port, so the block closes hold against
an input that changes at the reference edge. Every input is driven by a
BUFx4_ASAP7_75t_R in the constraints, and every output drives 5 fF. The clock
uncertainty is 27 ps for setup and 8 ps for hold, on top of a 5% derate of cell
and net delays. In func mode ``test_mode`` and ``scan_en`` are held at 0 and no
path into a scan input is timed. In shift mode both are held at 1. At sign-off
the top met every budget with a setup slack of +38.3 ps (SS, func) and a hold
slack of +14.8 ps (FF, shift), and flat timing of both levels' netlists and
parasitics gave +3.1 ps for setup and +5.1 ps for hold (``6cb9284``).

6 Resets
========

The two resets are active low and asynchronous at their pins. Each must be held
low for at least 8 clk cycles (7.3 ns), and both must be applied at power-up.
They can be released in either order. Each passes a synchronizer of two flops
with asynchronous clear and two retiming flops of its clock, so that assertion
and release both reach the logic at a clock edge. In the constraints the path
from each pin to its synchronizer is bounded at 909 ps in func mode and 4.0 ns in shift mode, and its hold is not timed, because the release
is resampled. The resets are listed below.

================= ========= =============================================== ============================================
Reset             Clock     Clears                                          First transfer after release
================= ========= =============================================== ============================================
``rst_n``         clk       dispatcher, clusters, spheres in flight,        not before the eighth rising clk edge
                            undelivered results, counters, divider phase
``s_axi_aresetn`` clk_axi   ``CTRL``, ``ERR_INJECT``, AXI4-Lite transfers   not before the sixth rising ``s_axi_aclk``
                            in progress                                     edge
================= ========= =============================================== ============================================

The node stores keep their contents through a core reset, and the pass-through
has no reset. The core reset passes a two-stage pipeline after its
synchronizer, so the top and all four clusters leave reset in the same cycle.
``sph_ready``, ``load_ready`` and ``res_valid`` fall within five cycles of the
fall of ``rst_n``. The AXI4-Lite ready and valid outputs are each the AND of a
flop and the synchronizer's hold output, so they fall with ``s_axi_aresetn``
without a clock edge. The interface specification, section 9, and the
specification, section 10, give the full behaviour.

7 Pass-Through
==============

The pass-through connects the perception block at the west edge to the
trajectory optimizer at the east edge. It has two register stages in each
direction, placed at a quarter and three quarters of the block's width in the
middle strip. Its figures are listed below.

================================== ==============================================
Figure                             Value
================================== ==============================================
width, west to east                289 bits (256 data, 32 sideband, valid)
latency, west to east              exactly 2 clk cycles
credit return, east to west        4 wires, exactly 2 clk cycles
reset                              none, so no beat or credit is dropped
external delay, each side          500 ps
================================== ==============================================

``pt_e_*`` at cycle t+2 equal ``pt_w_*`` at cycle t, and ``pt_w_credit`` at t+2
equals ``pt_e_credit`` at t. After power-up the outputs are unknown until two
cycles after the inputs are driven. The stages are scan flops like all others,
so a scan shift disturbs the neighbours' stream.

8 Supply
========

The block has one supply net and one ground net, ``VDD`` and ``VSS``. Each has 31
pin shapes on M9, vertical straps 1.6 um wide over the full height of the core
(y = 1.071 to 379.629 um), on a pitch of 25 um. The ``VDD`` straps stand at
x = 9.28 to 759.28 um and the ``VSS`` straps 3.2 um to the west of them. The grid
inside is listed below.

======== ========== ========== ========== ============================================
Layer    Direction  Width (um) Pitch (um) Use
======== ========== ========== ========== ============================================
M9       vertical   1.6        25         pins, chip bumps
M8       horizontal 1.6        25         mesh
M7       vertical   0.544      10.8       over all, lands on the clusters' M6 straps
M6       horizontal 0.288      5.4        outside the clusters
M5       vertical   0.12       5.4        outside the clusters
M1, M2   horizontal 0.018      row        rails of the standard cells
======== ========== ========== ========== ============================================

The power is 433.2 mW at the top's sign-off, clusters included (``6cb9284``),
and 70.0 mW for one cluster (``d079f72``). At the TT supply of 0.70 V this is
about 619 mA on each net, a derived figure that was not measured. The memories
enter the IR analysis at fixed powers of 5 mW per node-store bank, 2 mW per
hot-store bank and 2.5 mW per queue macro.

The specification's static IR-drop limit is 3% per rail for the whole block,
measured from its M9 pins. It is shared as 1.0% inside a cluster and 2.0% at the
top, because their drops add. The measured drops are listed below.

======================================== ============ ============ ==============
Check                                    VDD          VSS          Run
======================================== ============ ============ ==============
cluster, sign-off (limit 1.0%)           0.39%        0.50%        d079f72
cluster, own check                       0.43%        0.57%        6cb9284
top, own check (limit 2.0%)              1.47%        1.45%        6cb9284
top, sign-off at a cluster's centre      3.71%        3.62%        6cb9284, open
top, sign-off elsewhere                  0.86%        0.92%        6cb9284
summed own checks (limit 3%)             1.89%        2.02%        6cb9284
summed sign-off drops                    4.09%        4.12%        6cb9284, open
======================================== ============ ============ ==============

The sign-off's drop check takes each cluster's whole current at one node at
the cluster's centre, where the cluster draws it over its 29 M6 straps of each
net. Its figures at those nodes are therefore listed as open, and the own
check, which spreads the current over the straps, stands in. The own check
runs at TT with ideal bumps of 16 um on every other M9 strap of each rail,
50 um apart along the strap. The chip grid must deliver the supply at the M9
pins at that density or better. Its own drop to those pins is outside the
block's 3%.

9 Routing Layers and Keep-Outs
==============================

The block routes signals on M2 to M7 at the top, with clock nets on M4 to M7,
and on M2 to M6 inside each cluster. M1 carries cell pins and rails, and M8 and
M9 carry power only. Over a cluster the top routes only on M7. All nine metal
layers are therefore in use, and the chip may not route signals over the
outline. Only the supply connects from above, on the M9 straps.

Inside the block every cluster and bank has a halo of 1.08 um, the rows start
1.08 um inside the outline, and tap cells stand every 25 um. The channels
between clusters are at most 12 um wide and the bank channels 14 um. The
project sets no halo outside the outline, so the chip applies its own spacing
at the boundary.

10 Scan
=======

Every flop is a mux-D scan flop except the four synchronizer flops with
asynchronous clear and the divider's clock flop. Scan is inserted in layout,
so the RTL carries only the ports. The block has 16 chains. Chain k runs from
``scan_in[k]`` through chain k mod 4 of cluster k div 4, then through the
top's slice k to ``scan_out[k]``. Each cluster chain ends in a lockup latch,
which gives the shift path into the top half a cycle of hold margin. The chain
lengths of the base revision are listed below.

============================== ==================== ============================
Figure                         Value                Source
============================== ==================== ============================
cluster chains                 4 of 5,406 flops     cluster placement, e380794
scan flops per cluster         21,624               first ECO run
top scan flops                 6,850                routed top, 6cb9284
top slices                     15 of 429, 1 of 415  equal slices by x, 6cb9284
chains 0 to 14                 5,835 flops          sum of the above
chain 15                       5,821 flops          sum of the above
scan flops in all              93,346               sum of the above
============================== ==================== ============================

Shift mode holds ``test_mode`` and ``scan_en`` at 1 and both reset pins high.
``test_mode`` holds every clock gate open and selects clk for the register
block. Shift is timed at 10 ns with a budget of 4.0 ns on every port, and the
scan shift simulation of the routed netlists flushed all 16 chains of the top
and all 4 of the cluster at a 10 ns shift clock (``6cb9284``). A faster shift
is not timed.

The late changes add flops to the existing chains, each on the chain of its
nearest base flop. ECO A adds 24 flops in each cluster and 25 at the top,
which gives 93,467 scan flops in all, and ECO B adds 6 at the top, which gives
93,473. In ECO A the cluster chains hold 5,406, 5,412, 5,424 and 5,406 flops
and five top slices grow by 1 to 11 flops. ECO B adds 1 or 2 flops to four
top slices. The scan shift simulation flushed every chain of both revisions at
these lengths (``make eco-checks-eco_a`` and ``eco-checks-eco_ab``, run record
"Late Changes on the Netlist Freeze").

11 Revisions
============

Three revisions are delivered, the base revision, ECO A (pose-level exit) and
ECO A with ECO B (sticky overflow status). All three have the same pins, the
same outline and the same clock tree, because both changes are made as scripts
on the routed base database. They differ only in the fields listed below.

================= ====================== ========================== ==========================
Field             Base                   ECO A                      ECO A with ECO B
================= ====================== ========================== ==========================
``CTRL[0]``       RW, no effect          RW, ``pose_exit_en``       as ECO A
result bit 25     0                      KILLED                     as ECO A
``STATUS[7:4]``   reads 0, writes        reads 0, writes ignored    W1C sticky overflow, one
                  ignored                                           bit per cluster
================= ====================== ========================== ==========================

In ECO A a hit of a pose, with ``pose_exit_en`` set, stops the dispatcher from
issuing the rest of that pose, and the lanes drop its contexts at their next
visit. The spheres that are stopped return results flagged KILLED. The master
must then offer a new pose of a tag only after the last result of the previous
pose of that tag. With ``pose_exit_en`` at 0 the results and their timing at
the ports are those of the base revision. In ECO B bit 4 + k of ``STATUS`` is
set when cluster k returns a result flagged OVERFLOW and stays set until a
write of 1 clears it. These bits are cleared by a core reset only. The
interface specification, section 10, gives the register maps and the rules by
which results are checked, and the specification, section 16, gives the
changes and their cell budgets.

On the freeze database, ECO A changed 112 cells of a cluster against a budget
of 350 and 179 cells of the top against 231, and ECO B changed 29 cells of the
top. At the top both changes are gate patches that keep the base's logic,
placement and clock tree. All three netlists were proved equivalent to their
changed RTL (run records "Late Changes on the Netlist Freeze" and "Late
Changes as Gate Patches"). The README gives each revision's sign-off verdict
and flat timing.
