=================================================
Sphere-Octree Collision Unit: Specification
=================================================

1 Design
========

The collision unit checks the spheres that model a manipulator arm against a
pointer-based occupancy octree of up to 32,768 nodes. For each sphere it counts,
up to 15, the occupied leaf cells that the sphere touches and reports the count
with the sphere's ID, pose tag and exit flags in one 32-bit result. Spheres arrive at up to
one a cycle and are dealt to four identical clusters, whose traversal lanes descend
only into occupied children. The whole tree is held at the top level in the full
node store. The 1,024 nodes nearest the root (addresses 0 to 1023) are also held
in a hot node store in every cluster, so that most node visits stay inside the
cluster. A 289-bit stream of the perception block crosses the unit from west to
east in two register stages.

The unit is built in ASAP7 for 1.1 GHz (0.909 ns) at the SS corner (0.63 V, 100 C)
with 5% OCV, and hold is closed at the FF corner. It is hardened in the two levels
below. The cluster is hardened once and placed four times.

=========== =========== ====================== ============== ==============
Level       Module      Instances              Signal layers  Planned cells
=========== =========== ====================== ============== ==============
top         cdu         one                    M1 to M7       45,000
cluster     cdu_cluster u_cluster0..u_cluster3 M1 to M6       70,000
=========== =========== ====================== ============== ==============

M8 and M9 carry power only. The number of traversal lanes per cluster is the
parameter ``LANES`` of ``cdu_cluster`` (default 5, range 2 to 5). It is set as the
module default and never overridden at instantiation. The planned cell counts are
corrected from measured counts in section 14. The ports, formats and registers are given
in the interface document, whose section numbers are cited below as "the
interface, section N".

2 Traversal
===========

2.1 Geometry
------------

Coordinates are unsigned 16-bit integers. The root node covers the cube
[0, 65535] on each axis. A node at level L (the root is level 0) has an edge of
2^(16-L) and its children have an edge of h = 2^(15-L). Child k is numbered by
its position, with bit 0 of k for x, bit 1 for y and bit 2 for z. With the node's
origin at (ox, oy, oz), child k covers [ox + k[0]*h, ox + k[0]*h + h - 1] on the
x axis, and likewise on y with k[1] and on z with k[2]. The offset of child k is
therefore (k[0]*h, k[1]*h, k[2]*h).

2.2 Nodes
---------

A node is one 32-bit word at a 15-bit address, and the root is at address 0. It
holds an occupancy mask (occ), a mask of the children stored as nodes (stored) and
the address of its first stored child (base). The interface, section 4.3, gives
the bit positions. Child k is empty when occ[k] is 0, full when occ[k] is 1 and
stored[k] is 0, and a node when both are 1. The node mask of a node is
occ & stored. Child nodes are stored at consecutive addresses in ascending k, so
child node k sits at base + rank(k), where rank(k) is the number of bits of the
node mask below bit k. For example, a node with node mask 1011_0110 stores its
children 1, 2, 4, 5 and 7 at base to base + 4.

2.3 Touch Test
--------------

A sphere with centre c and radius r touches a child box when the squared distance
from the centre to the box is at most r^2. On each axis the distance is
lo - c when c < lo, c - hi when c > hi, and 0 otherwise, for the box [lo, hi] on
that axis. The arithmetic is exact on integers, with 32-bit squares and a 34-bit
sum.

Because the children split each axis at the node's midpoint, each child box on
an axis is either the lower or the upper half. A lane therefore computes two
distances per axis, six squares, eight three-term sums and eight comparisons with
r^2 to test all eight children of a node at once.

2.4 Visit Order
---------------

Each sphere keeps a hit count H (4 bits, saturating at 15), its hit limit from the
sphere word (0 means no limit) and a stack of up to 12 entries. Entry i belongs to
the node visited at level i and holds that node's base, its mask of pending
children and its node mask. The sphere starts with H = 0 and an empty stack and
visits the root at level 0 with origin (0, 0, 0).

A visit of node N at level L with origin o reads N and takes the steps below.

1. The touch test gives the touched mask over the eight children. The full hits
   are touched & occ & ~stored, and the children to descend into are
   touched & occ & stored.
2. H becomes min(15, H + the number of full hits).
3. When the limit is not 0 and H has reached it, the sphere exits with LIMIT.
4. Otherwise, when there is a child to descend into and L = 12, the sphere exits
   with OVERFLOW, because the stack already holds the 12 entries of levels 0
   to 11.
5. Otherwise, when there is a child to descend into, entry L is written with N's
   base, the descend mask without its lowest bit and N's node mask. The next
   visit is the lowest child j of the descend mask, at level L + 1, address
   base + rank(j) and origin o plus the offset of child j at level L.
6. Otherwise the sphere returns up the stack. It takes the deepest entry i below
   L whose pending mask is not 0. When there is none, the tree is exhausted and
   the sphere exits with no flag. Otherwise the lowest pending child j of entry i
   is cleared from the entry, the entries above i are dropped, and the next visit
   is child j of entry i, at level i + 1 and address base_i + rank(j) over entry
   i's node mask. Its origin is o with its low 16 - i bits cleared, plus the
   offset of child j at level i.

Children are thus visited depth first and in ascending k. Each visit reads one
node, and a second read after a parity error belongs to the same visit. The
visits of a sphere and its result do not depend on timing, on the lane that runs
it or on other spheres.

2.5 Exits, Flags and Errors
---------------------------

A sphere ends in one of four ways, listed below with the flag its result carries.

===================================== ========= ===================================
Exit                                  Flag      Hit count reported
===================================== ========= ===================================
tree exhausted                        none      H
hit limit reached                     LIMIT     H, at least the limit
descent needed at level 12            OVERFLOW  H, including the last node's hits
uncorrectable node read               ERROR     H before that node
===================================== ========= ===================================

Storage errors are handled as follows. A hot-store read whose parity fails is
counted, and the same node is fetched again from the full store through the miss
path. The result is not affected, and the pair of reads counts as one visit. A
single-bit error in a full-store read is corrected and counted, with no effect on
the result. A double-bit error in a full-store read of a node is counted, and the
sphere that read it exits at once with ERROR. Note that a node below address 1024
is read from the hot store, so a double-bit error in its full-store copy is seen
only by a sphere whose hot-store read of it fails its parity check.

3 Units
=======

A cluster contains the units below, listed with their modules, hardest first.

======================= ================== ================================================================
Unit                    Module             Function
======================= ================== ================================================================
traversal lane          cdu_lane           six sphere contexts in a six-stage visit loop, a 12-entry stack
                                           per context, a prefetched next sphere and a small result FIFO
child tester            cdu_child_tester   the touch test of all eight children, in stages R, B and S of
                                           its lane
lane-to-bank crossbar   cdu_hot_xbar       one read per hot-store bank per cycle by rotating priority,
                                           equal addresses merged into one read, a load write wins its bank
hot node store          cdu_hot_store      four 256-word banks, bank = address bits 1:0, parity generated
                                           on write
sphere queue            cdu_sphere_queue   a 128-entry FIFO of 128-bit spheres with one port, shared by the
                                           dispatcher's write and the lanes' read
miss port               cdu_miss_port      the lanes' node requests to the top by rotating priority, one
                                           credit per full-store bank, and the fill buffer that returns
                                           words to the waiting context by tag
result arbiter          cdu_result_arbiter round robin over the lanes' result FIFOs into the result register
======================= ================== ================================================================

A stack entry holds 31 bits, a 15-bit base, an 8-bit pending mask and an 8-bit
node mask. The node mask is kept because the address of a later sibling is its
rank among the stored children, which the pending mask alone cannot give. Each
lane receives the read data of all four hot-store banks and selects the one it asked for.

The top contains the units below.

======================= ================== ================================================================
Unit                    Module             Function
======================= ================== ================================================================
node crossbar           cdu_node_xbar      requests of four clusters to sixteen banks, and per cluster a
                                           gather (cdu_node_gather) with its arbiter, strip register,
                                           SEC-DED decoder (cdu_secded_dec) and response register
full node store         cdu_node_bank      sixteen 2048-word banks, bank = address bits 3:0, each with a
                                           request buffer and an output register per cluster and its
                                           arbiter
dispatcher              cdu_dispatcher     accepts spheres and deals them round robin to clusters with queue
                                           space, with the traffic arbiter, a sphere skid register and the
                                           count of spheres in flight
result merge            cdu_result_merge   round robin over the four cluster result streams, writes the
                                           cluster number into the result, a port register with a skid
                                           register behind it
load handler            cdu_load_handler   SEC-DED encoding (cdu_secded_enc), the full-store write and the
                                           hot-store write to all clusters
register block          cdu_regs           the AXI4-Lite slave on clk_axi
counters                cdu_counters       event and performance counters in clk flops
pass-through            cdu_passthrough    two register stages for the 289-bit stream and two for its credits
clock and reset         cdu_clock_divider, the clock divider with its test choice of clk, the reset
                        cdu_reset_sync,    synchronizers and the clock gates
                        cdu_clock_gate
======================= ================== ================================================================

The SRAMs stand behind the wrappers ``cdu_sram_node``, ``cdu_sram_hot`` and
``cdu_sram_queue``, each holding its macro as ``u_ram``. The SEC-DED code is a
(39,32) code whose check bits c0 to c5 form a Hamming code that corrects every
single error and whose bit c6 makes the parity of all 39 bits even, so every
double error is detected.

4 Node-Visit Loop
=================

Each lane holds six sphere contexts and issues one of them a cycle, in a fixed
rotation (context = slot counter mod 6). A visit passes the six stages below in
six cycles, so a context's next visit issues in its next slot with the
outcome of stage N. When all contexts are busy and all bank requests are granted,
a lane completes one node visit per cycle.

===== ===============================================================================
Stage Work
===== ===============================================================================
A     next node address, hot-store bank request and grant, SRAM address and enable
R     SRAM read, choice of the lane's bank from the four read buses, parity check;
      beside it, the two clamps and distances per axis, which need only the sphere
      and the node's origin and level
B     node decode, six squares, deepest stack entry with a pending child
S     eight sums, comparison with r^2, stack entry read
C     hit and descend masks, hit count, exit test, next child, its rank and address,
      stack write data
N     commit of the context's state, stack push or pop, prefetched sphere taken on
      an exit, next address to stage A
===== ===============================================================================

The plan's first stage table put the clamps in B and the squares, sums and stack
decision in S, C and N. Trial synthesis of that split left the squarer and N stage
within a few picoseconds of the period, so the clamps moved beside the SRAM read
and each later stage gained a share of the work. The loop stays at six cycles,
so the context count and the stack size are unchanged.

A context whose request loses its bank repeats the same visit in its next slot,
six cycles later. A node at address 1024 or above is not in the hot store. Its
context sends a request through the miss port and sleeps, and its slots stay
idle until the fill buffer delivers the word. The context then resumes in its
next slot with the delivered word in place of the SRAM read. A hot-store read with
a parity error is handled the same way, by a request for the same address.

Each lane holds one prefetched sphere, which it requests from the queue whenever
its prefetch register is empty. A context that exits takes the prefetched sphere
in its next slot, so an exit costs no slot while the queue holds spheres. The
exiting context writes its result into the lane's result FIFO.

Each lane slot is counted in at most one of the classes below, which feed the
performance counters. Visits are counted five cycles after the other classes. A
slot that sends a granted miss request, visits a word from the miss path, reads a
word with a parity error, or tries a visit whose result finds the lane's result
FIFO full is in none.

========== =========================================================================
Slot       Meaning
========== =========================================================================
visit      a granted hot-store read, counted as a visit when its parity is good
conflict   a hot-store request that was not granted
wait       a context asleep for a miss, an idle context whose next sphere is being
           read from the queue, or a miss request that was not granted
empty      no sphere in the context and none available
========== =========================================================================

5 Miss Path
===========

A miss travels from the cluster's request register to the bank and back without
any handshake across the die within one cycle. Each cluster keeps one credit per
full-store bank and sends a request only while it holds that bank's credit, so
it has at most one request outstanding per bank. At each bank, every request is
first written into a one-entry buffer of its cluster, which the credit keeps
from overflowing, and the cluster's request port needs no ready. A request never
bypasses its buffer, because the request wires cross up to 800 um of die and
leave no time for arbitration in the same cycle. The bank's arbiter grants the
buffered requests round robin, and only to a cluster whose output register at
that bank is free. The output register holds the raw 39-bit codeword and the
tag until the cluster's gather takes it, one word a cycle from the sixteen banks.
The gather decodes the codeword near the cluster, so the SRAM output meets only
a register at the bank. The word returns with the request's tag, which names the
lane and context, and the credit returns with it.

The gather arbiter picks a word one cycle before it moves. It reads two
registered flags of each bank for its cluster, a read in flight (set at the SRAM
edge) and a word held in the output register. A word is a candidate for the next
cycle when its read is in flight, or when it is held and not taken in the
current cycle. The registered one-hot pick is the take of the next cycle, and it
selects the word by an AND-OR into the strip register. The bank clears its
output register at the edge of that take.

Without contention a miss takes the eight cycles below, counted from the cycle
in which the request is loaded into the cluster's request register to the cycle
in which the word reaches the context. The requirement bounds this at eight.

===== ============== ================================================================
Cycle Place          Work
===== ============== ================================================================
1     cluster        miss port loads the request register (mreq)
2     bank channel   request along the bank row into the request buffer
3     bank channel   bank arbitration, SRAM address, read-in-flight flag
4     bank channel   SRAM read into the cluster's output register, gather pick
5     middle strip   selected word along the strip into the strip register
6     middle strip   SEC-DED decode into the response register (mrsp)
7     cluster        miss port input register
8     cluster        fill buffer to the waiting context
===== ============== ================================================================

Under contention a request waits in its buffer for the round robin, and a word
waits in its output register for the gather arbiter. Both arbiters are round
robin, so no request is held off indefinitely. Each cluster sends at most one
miss a cycle, and the miss port chooses among its lanes by rotating priority.

Corrected and uncorrectable reads are counted at the response register, one event
per word delivered to a cluster, so each cluster sends its own two event bits to
the counters.

6 Tree Loads
============

A tree load writes node words over the load stream, one beat a cycle at most.
The load handler encodes each word into a 39-bit codeword and writes it into the
full store at bank address[3:0], row address[14:4]. When the address is below
1024, it also sends the word on the ``hld_*`` ports to all clusters, whose hot
store adds the two parity bits and writes bank address[1:0], row address[9:2].
For error tests, ``ERR_INJECT`` can flip two chosen codeword bits in each
full-store write and invert parity bit 32 in each hot-store write (the interface,
section 6).

Loads and traversals never overlap. The traffic arbiter in the dispatcher keeps
them apart with the states below, and the interface, section 5.2, gives the
rules as seen at the ports.

=============== ========================================= =========================================
State           Ports                                     Left when
=============== ========================================= =========================================
idle            ``load_ready`` 1, ``sph_ready`` 0         a beat is accepted, or an edge finds
                                                          ``sph_valid`` at 1 and ``load_valid``
                                                          at 0
traffic         ``sph_ready`` follows queue space at the  no sphere is in flight or offered, or a
                clusters' rate, ``load_ready`` 0          load beat waits at the port and is
                                                          accepted once no sphere is in flight
load open       ``sph_ready`` 0, beats accepted at up to  the beat with ``last`` set is accepted
                one a cycle
load drain      ``sph_ready`` 0, ``load_ready`` 0         the last beat is written in the full
                                                          store and in all hot stores
=============== ========================================= =========================================

A cluster takes at most one sphere in two cycles, which bounds the gaps in
``sph_ready`` as the interface, section 5.1, gives. The dispatcher's round robin
leaves out the cluster whose offer is taken at the same edge, since that
cluster's ready for the next sphere is known only after the edge, so a sphere is
dealt to another cluster with queue space when there is one. A sphere is in flight from
its acceptance until its result is delivered on ``res_*``. The dispatcher learns
of a delivery one cycle late, from a registered accept in the result merge,
because ``res_ready`` arrives late in the cycle and reaches only the port
register, the skid register and that flop.

The unit rests in the idle state, so a beat offered together with a sphere is
accepted first. The sphere waits at the port until the load drains, and is then
traversed on the loaded tree. A load beat that waits when the load drains starts
the next load at once. Spheres therefore never meet a half-written tree, and a
steady stream of spheres cannot hold a load off, because a waiting beat closes
``sph_ready`` from the next cycle on.

7 Pass-Through
==============

The 289-bit stream (256 data bits, 32 sideband bits and a valid) enters at the
west edge and leaves at the east edge two cycles later, and its 4-wire credit
return crosses from east to west in two cycles as well. The two register stages
stand in the middle strip at about a third and two thirds of the die's width.
They have no reset, so neither reset drops a beat or a credit of the neighbours'
stream, and they refill from their inputs within two cycles. Their flops are
scan flops like all others.

8 Memories
==========

The unit uses 40 macros of three kinds from the ASAP7 platform, listed below.
Their pins lie on M4 along one long edge, and they block M1 to M4.

================= ============== =============== ======= === ===== ==========
Macro             Size (um)      Use             Cluster Top Total IR power
================= ============== =============== ======= === ===== ==========
fakeram7_2048x39  20.33 x 166.6  full node store 0       16  16    5 mW
fakeram7_256x34   8.93 x 42.0    hot node store  4       0   16    2 mW
fakeram7_128x64   16.72 x 21.6   sphere queue    2       0   8     2.5 mW
================= ============== =============== ======= === ===== ==========

The IR power column gives the fixed power used for each macro in the static
IR-drop analysis. The macros have only a typical timing view, so their timing
carries a 10% derate, and figures that rest on these views are estimates.
The two queue macros are used side by side as one 128-bit word. Each macro stands
behind a wrapper, and the testbench supplies a behavioural model of its pins.

9 Clocks and Modes
==================

Every clock is derived from the port ``clk``, as listed below.

=================== ======================================= ========== ===== ========================
Clock               Source                                  Period     Mode  Registers
=================== ======================================= ========== ===== ========================
clk                 port clk                                0.909 ns   func  all but the register
                                                                             block
clk_axi             output pin of u_clk_mux in the divider  1.818 ns   func  register block
                    wrapper, clk divided by 2
forwarded clk_axi   output port s_axi_aclk                  1.818 ns   func  none inside the unit
clk                 port clk                                10 ns      shift every scan flop
=================== ======================================= ========== ===== ========================

The divider wrapper ``cdu_clock_divider`` holds a divider flop and an output cell
(``u_clk_mux``), a 2:1 choice of clk when ``test_mode`` is 1 and of the divided
clock otherwise. clk_axi is a generated clock on that cell's output pin, not on
the divider flop, so that the clock tree and the forwarded clock start from one
pin. It is forwarded
on ``s_axi_aclk``, which clocks the AXI4-Lite master, and the ``s_axi_*`` budgets
count from that pin. clk_axi is synchronous to clk, so the paths between them are
timed normally and need no synchronizer.

Events that last one clk cycle (results, corrections, parity errors, overflows)
are counted and held in clk flops, which the register block only reads. A write
reaches the clk logic as a strobe of one clk cycle, qualified by the divider
phase, and an event wins over a clear in the same cycle.

The unit has two modes, each with its constraints, listed below.

====== ========= ======= ===================================================
Mode   test_mode scan_en Use
====== ========= ======= ===================================================
func   0         0       normal operation at 1.1 GHz
shift  1         1       scan shift at 100 MHz on clk, clock gates held open
====== ========= ======= ===================================================

10 Resets
=========

10.1 Structure
--------------

The unit has two resets, both active low and asynchronous at the pins. ``rst_n``
resets the clk domain and ``s_axi_aresetn`` the clk_axi domain. Each passes a
reset synchronizer wrapper (``cdu_reset_sync``) of two flops with asynchronous
clear, followed by two plain retiming flops of the same clock. The retiming flops
make both assertion and release reach the logic at a clock edge, so the
synchronous logic and the divider never see the reset change in the middle of a
cycle. All other flops reset synchronously, so all flops but the four
synchronizer flops can be a scan flop.

The AXI4-Lite ready and valid outputs (``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``) are each the AND of
their flop and the wrapper's hold output (``hold_n``), which is the AND of the
last synchronizer flop and the last retiming flop. ``hold_n`` falls with the pin,
without a clock edge, and rises with the synchronized reset, so these outputs are
0 from the fall of ``s_axi_aresetn`` until the register block has left reset.
This holds also while clk_axi has no known phase, in which case the register block
takes its reset in the clk_axi edges that follow the divider's clear, before
``hold_n`` rises. No flop of the register block samples ``hold_n``. Its
handshakes, capture enables and writes take a second wrapper output, the AND of
the first and last retiming flops, which falls at the first clk_axi edge after
the pin and rises with the synchronized reset. A transfer taken at that edge,
which the master may not have seen, is therefore never completed, and every flop
of the block sees the fall at the same edge. The core domain's outputs keep
their flops alone and fall within five cycles of the pin, as the interface
specification, section 9, gives.

The synchronized core reset passes a two-stage pipeline on its way to the
clusters, whose ``rst_n`` port is synchronous. The top's logic takes the same
pipelined reset, so the top and all four clusters enter and leave reset in the
same cycle. ``sph_ready`` and ``load_ready`` are flops that rise only after that
cycle. The interface, section 9, gives the first cycle in which a transfer can
take place.

The divider runs through every reset, so clk_axi never stops. The first cycle of
a core reset and the first cycle after it each clear the divider, which gives
clk_axi a known phase and stretches at most one clk_axi cycle by one clk cycle
each time. After power-up the divider's phase is unknown until the first core
reset ends, because nothing known marks the first cycle of that reset. In a
four-state simulation from an unknown start, clk_axi is therefore unknown until
the divider's clear after the release, and known from the fifth rising edge of
clk after ``rst_n`` rises. The hold output above keeps the AXI4-Lite ready and
valid outputs at 0 until then, so the two resets can be released in either
order.

10.2 Effect of Each Reset
-------------------------

Each reset alone has the effects below. With both applied, both sets apply, and
the two can be released in either order.

=================== =================================================== ================================================
Reset               Clears                                              Keeps
=================== =================================================== ================================================
rst_n alone         dispatcher, clusters, queues, spheres in flight     the node stores' contents, so the tree stays
                    (they give no result), undelivered results, event   usable, CTRL and ERR_INJECT, AXI4-Lite accesses
                    and performance counters, divider phase             (they complete, counter reads return 0), the
                                                                        pass-through
s_axi_aresetn alone CTRL, ERR_INJECT, AXI4-Lite transfers in progress   sphere, result and load traffic, the counters,
                    (no response), AXI4-Lite ready and valid outputs    the pass-through
=================== =================================================== ================================================

A load interrupted by a core reset leaves its beats written so far in the stores,
and the tree must be loaded again.

10.3 Minimum Length
-------------------

Each reset pin must be held low for at least 8 clk cycles, and both must be
applied after power-up. The length is chosen so that all flops of the domain
take their reset while the pin is still low. The pin falls at any time, so the
first clk edge that sees it comes up to one cycle later. The table below counts
the clk edges each step needs after the pin falls.

=============================================== ============ ==========================================
Step                                            Edges (clk)  Note
=============================================== ============ ==========================================
synchronizer flops                              0            cleared at once by the pin
two retiming flops                              2            reset reaches synchronous logic
pass-through refill                             2            no reset, outputs defined two edges after inputs
divider clear                                   3            first cycle of the core reset
two-stage reset pipeline, top and clusters      5            every core flop takes its reset
register block, three clk_axi edges             6            retiming on clk_axi, then the reset
register block with a stretched clk_axi cycle   7            both resets applied together
=============================================== ============ ==========================================

The longest chain needs seven edges, and eight cycles leave one to spare for a
pin that falls just too late for an edge. The release then takes two more edges
through the synchronizer flops, so each domain is released cleanly after all its
flops have been cleared.

11 Clock Gating and Scan
========================

Clock gates stand behind the wrapper ``cdu_clock_gate`` around
ICGx1_ASAP7_75t_R. They gate idle contexts, the sphere queue and the counters.
Their SE input is ``test_mode``, which holds them open in shift mode.

Every flop except the four synchronizer flops with asynchronous clear is a mux-D
scan flop. Scan is inserted during layout, and the RTL carries only the scan
ports. The top has 16 chains, and chain k runs from ``scan_in[k]`` through chain
k mod 4 of cluster k div 4, then through a segment of top flops to
``scan_out[k]``. Each cluster chain ends in a lockup latch, because the skew
between the cluster's own clock tree and the top's tree is less tightly held than
within one level, and the latch gives the shift path into the top half a cycle of
hold margin. With about 17,000 flops per cluster and 4,500 at the top, a chain
holds about 4,500 flops (estimate). Shift runs at 100 MHz on clk, with both reset
pins held high. A shift simulation flushes all chains, and a four-state simulation
shows that no control output is unknown after reset.

12 Floorplan
============

The floorplan follows the data flow from the south edge to the north. Its sizes
are first estimates, and the outline is fixed at RTL freeze from the cluster size
that gives 55% utilization. The die is a 2:1 rectangle of about 750 x 375 um,
laid out as sketched below.

::

    y (um)
     375 +---------------------------------------------------------------+
         | bank row (8 facing pairs of full-store banks), register       |  north pins
         | block, load handler                                           |
     200 +---------------------------------------------------------------+
         | middle strip (node crossbar buses, pass-through stages)       |  west and east
     174 +---------------+---------------+---------------+---------------+  pass-through
         | u_cluster0    | u_cluster1    | u_cluster2    | u_cluster3    |
      24 +---------------+---------------+---------------+---------------+
         | south strip (port registers, dispatcher, result merge)        |  south pins
       0 +---------------------------------------------------------------+
         0                                                             750  x (um)

The four clusters of about 175 x 150 um stand in one row, 7 um from the die
edges and 12 um apart, at x = 7, 194, 381 and 568 um. The channels between them
are plain and at most 12 um wide. The 16 full-store banks stand in eight facing
pairs, two pairs above each cluster. Each pair turns its pins towards a 14 um
channel between the two macros, which holds the request buffers, bank arbiters
and output registers. The register block and the load handler sit between pairs
near the north pins. The middle strip carries the crossbar buses and the
pass-through, whose stages sit at about x = 250 and 500 um. Over the banks M5 to
M7 are free for top routing. Over a cluster the top routes only on M7, which is
vertical, so all east-west top wires run in a strip or over the banks.

The dispatcher broadcasts one 128-bit sphere bus along the south strip, with a
valid and a ready per cluster. Each cluster has its own result bus to the south
strip and its own miss request and gathered response buses to the middle strip.

Inside a cluster the four hot-store banks form two facing pairs at the centre,
and the lanes fill the four quadrants around them, so that the read data of each
bank reaches each lane within about 60 um. The two queue macros sit at the south
edge next to the sphere input.

The pins are placed by interface on the edges below.

====== ====================================================================
Edge   Pins
====== ====================================================================
north  load stream, AXI4-Lite with s_axi_aclk, clk, both resets, test and scan
south  sphere input, result stream
west   pass-through input, credit return output
east   pass-through output, credit return input
====== ====================================================================

13 Clock Distribution and Power
===============================

clk enters at the centre of the north edge. A balanced trunk drives the four
cluster clock pins and the top's registers, and each cluster pin is launched
earlier by the cluster's insertion delay. The SRAM clock pins are not given a
tree of their own but are placed on the register tree of their neighbours. The
clk_axi tree starts at the divider's output cell and also drives the
``s_axi_aclk`` pin.

The power grid has M1 rails and M5 and M6 straps at every level, and M7 straps,
an M8 and M9 mesh and the supply bumps at the top. The cluster's supply pins are
its M6 straps. The static IR-drop limit of 3% per rail is shared between the
levels, because their drops add, as 1.0% inside a cluster and 2.0% at the top.
The analysis takes the macro powers of section 8.

14 Sizes and Throughput
=======================

14.1 Cells and Area
-------------------

The sizes were first estimated at four lanes, before the first synthesis.

================================ ============ ============
Figure                           Cluster      Top
================================ ============ ============
flops                            17,000       4,500
other cells                      51,000       25,500
cells                            68,000       30,000
of which stack flops             8,928
macro area                       2,220 um2    54,190 um2
================================ ============ ============

The stack flops are 6 contexts x 12 entries x 31 bits x LANES, which is 8,928 at
four lanes and 11,160 at five. With 0.36 um2 per scan flop and 0.09 um2 per
logic cell on average, a cluster's cells take about 10,700 um2, and about
11,700 um2 with clock and repair buffers. With the 2,220 um2 of its six macros,
55% utilization needs about 25,300 um2, which a 175 x 150 um cluster (26,250 um2)
provides. The top holds the four clusters (105,000 um2), the banks (54,190 um2)
and its cells, within the die's 281,000 um2.

The planned cell counts are corrected below from the counts measured at five
lanes on the base revision, standard cells without fill, tap cells and
macros. The project's size
check holds each level's routed count within 10% of the corrected plan.

================================ ============ ============ ============
Figure                           Cluster      Top          Total
================================ ============ ============ ============
synthesized                      63,186       24,761       277,505
placed                           66,487       41,663       307,611
routed                           70,099       46,255       326,651
clock tree buffers               918 (1.3%)   336 (0.7%)
hold buffers                     2,567 (3.7%) 4,483 (9.7%)
repeaters and port buffers       3,111 (4.4%) 16,284 (35%)
corrected plan                   70,000       45,000       325,000
================================ ============ ============ ============

The top's repeaters drive the node crossbar and pass-through wires of up to
450 um. The late changes of
section 16 may add or move at most 0.5% of each level's cells, which is 350
cells in a cluster and 231 at the top.

SLVT cells are at most 25% of each level's cells.

14.2 Throughput
---------------

A lane issues one visit a cycle, and the hot-store banks are single-port, so
lanes that address the same bank in a cycle lose all but one slot. With L lanes
whose addresses are spread uniformly over four banks, the expected number of
banks in use is 4(1 - 0.75^L), so the share of granted visits per lane is
4(1 - 0.75^L)/L and the unit's rate is four clusters times 4(1 - 0.75^L). The
share per lane falls as lanes are added while the unit's rate rises. The limit
is therefore set on the unit, at 9.6 hot-store visits a cycle, which is 60% of
the peak of the sixteen hot-store banks. The table below gives the expected
figures.

===== ================ ===================== ===================
LANES Share per lane   Unit visits a cycle   Against 9.6
===== ================ ===================== ===================
2     0.875            7.00                  -27%
3     0.771            9.25                  -4%
4     0.684            10.94                 +14%
5     0.610            12.20                 +27%
===== ================ ===================== ===================

These are estimates for uniform addresses. Merged reads of equal addresses raise
the rate, and misses, refills and empty queues lower it. Only four and five lanes
can meet 9.6, so LANES is chosen between these two only, as the one whose cluster
is nearest to 68,000 cells at the first synthesis, and the choice is confirmed by
the sustained workload. The first synthesis gave 50,802 cells at four lanes and
64,865 at five (trial synthesis record in runs/), so LANES is 5.

The workload measures ``hot_visits_per_cycle``, the hot-store visits completed by
the whole unit per cycle over its busy window, and reports it with the visits per
sphere and the slots lost to conflicts, waits and empty queues. Its tree fits the
hot store, its queues are full before the window opens, and its spheres average
at least 16 visits, so the lanes' prefetch keeps exits from costing slots.

15 Timing Budgets
=================

The targets below hold at both levels and in both modes.

============================== ==========================================================
Target                         Value
============================== ==========================================================
clk period                     0.909 ns (1.1 GHz) in func, 10 ns in shift
clk_axi period                 1.818 ns (550 MHz)
setup corner                   SS, 0.63 V, 100 C, with 5% OCV
hold corner                    FF, with 5% OCV
uncertainty                    27 ps for setup, 8 ps for hold
macro timing                   typical view with a 10% derate
external driver, output load   BUFx4_ASAP7_75t_R, 5 fF
============================== ==========================================================

The port budgets are external delays against the clock at the pin. The share left
inside the unit is the period less the budget and the setup uncertainty, as
derived below. The inside shares are estimates of what the wires from the pins to
the first or last register may use.

=================== ============ ========= ================ =========================================
Interface           Clock        Budget    Inside           Path inside
=================== ============ ========= ================ =========================================
sphere, result      clk          364 ps    518 ps           pins to the south strip registers
load                clk          455 ps    427 ps           pins to the load handler's registers
pass-through        clk          500 ps    382 ps           about 250 um to or from a stage
AXI4-Lite           s_axi_aclk   818 ps    973 ps           pins to the register block, less the skew
                                                            between s_axi_aclk and the block's clock
cluster ports       clk          455 ps    427 ps           pins to the cluster's entry registers
any other port      clk          364 ps    518 ps
every port, shift   clk          4.0 ns    5.973 ns
=================== ============ ========= ================ =========================================

The AXI4-Lite master runs on ``s_axi_aclk``, so its inputs to the unit arrive up
to 818 ps after the edge at that pin and its outputs must be launched to reach the
master 818 ps before the next edge. Both the forwarded clock and the register
block's clock start at the divider's output cell, so the share inside is kept
only while the delay to the pin matches the register block's clock insertion.

16 Late Changes
===============

Two functional changes follow the netlist freeze as scripts on the routed base
database. The frozen design keeps its RTL and scripts, and each change is a patch
to a copy with a sign-off configuration of its own. The floorplan, macros, pins and
clock tree stay frozen. At most 0.5% of each level's cells may be added or moved,
and new flops join existing clock leaves and scan chains. Each change is proved
equivalent to its changed RTL and signed off again. Three revisions are
delivered, the base, ECO A, and ECO A with ECO B.

The base design carries the provisions below at its ports and in its formats, so
that neither change moves a pin or a macro. Everything else that the changes need
is new logic, which section 16.3 counts.

===== =================================================== =================================================
ECO   Provision in the base design                        Change
===== =================================================== =================================================
A     ``spare_in[3:0]`` on each cluster, tied to 0 at     a kill mask of four bits (one per pose tag) at the
      the top, the pose tag in each context and result,   dispatcher, driving ``spare_in`` of all clusters,
      the pose start bit through the sphere queue,        a dispatcher result register, and result bit 25
      ``CTRL[0]`` (pose_exit_en) held in the register     (KILLED) from the lanes
      block, result bit 25 carried by the cluster's
      result arbiter and the result merge
B     the OVERFLOW flag in each result, ``sts_overflow``  four sticky write-1-to-clear bits in
      per cluster, registered at the top,                 ``STATUS[7:4]``, one per cluster, in clk flops
      ``STATUS[7:4]`` reading 0
===== =================================================== =================================================

16.1 Pose-Level Exit (ECO A)
----------------------------

A pose is a run of spheres with one pose tag, beginning with a sphere whose pose
start bit (sphere bit 86) is set. Once any sphere of a pose reports a hit, the
other spheres of that pose need not be traversed. The dispatcher holds a kill
mask of four bits, one per pose tag, which follows the rules below. An earlier
rule takes precedence over a later one in the same cycle.

1. The mask is held at 0 while ``pose_exit_en`` (``CTRL[0]``) is 0 and while the
   core is in reset. A register block reset clears ``CTRL[0]`` and therefore the
   mask as well. The dispatcher takes ``CTRL[0]`` into a clk flop of its own,
   because the register block lies at the far edge of the die, so the mask
   follows the bit one cycle later.
2. Bit p is set at the edge at which a result of tag p with a hit count above 0 is
   transferred on ``res_*``. The set is taken from the result merge's port
   register and ``res_ready`` in the transfer cycle, not from the registered
   accept, so that a pose start offered after the transfer always clears it.
3. Bit p is cleared at the edge at which a sphere of tag p with pose start set is
   accepted. That sphere is traversed as usual.

Spheres leave the dispatcher's skid register in order. A sphere whose tag has its
kill bit set when it leaves is not dealt to a cluster. Its ID and tag go into the
dispatcher's result register instead, which the result merge takes as a fifth
input, and its result is flagged KILLED. The register takes a sphere only while
it is empty, so that the skid register does not wait on the merge's choice in
the same cycle, and the dispatcher therefore answers at most one sphere in two
cycles. When the dispatcher's register and a cluster both hold a result, the
merge alternates between the dispatcher and the round robin of the clusters, so
either waits for at most one result of the other. The sphere bus still takes the
head sphere in every cycle in which a cluster could take it, as in the base, and
a killed sphere on the bus is ignored because no cluster valid is raised.

The mask drives ``spare_in`` of all four clusters. Each cluster registers it on
entry, and each lane looks up the bit of a context's tag in stage S of every
visit, so the lanes act on the mask two cycles after the dispatcher. A visit that
finds the bit set ends its sphere with a result flagged KILLED, whatever the
visit's own outcome, and the result passes the lane's result FIFO and the
cluster's result arbiter like any other. A context asleep for a miss keeps waiting
for its word and ends at the visit that uses it, so the fill buffer never delivers
a word into a later sphere. A slot whose bank request was not granted is not a
visit and ends nothing. A visit that ends its sphere writes no stack entry, so an
exit held because the lane's result FIFO is full and repeated in the context's
next slot sees the same stack, whether or not the kill bit is still set then.

A KILLED result carries the sphere's ID and tag, a hit count of 0 and no other
flag. Its cluster field names the cluster that ended it, and is 0 when the
dispatcher answered it. Every accepted sphere still produces exactly one result,
and the count of spheres in flight, the traffic arbiter and the counters treat a
KILLED result like any other. A KILLED result has no hits, so it never sets a
kill bit.

Spheres of different poses with one tag must not be in flight together, because
the mask has one bit per tag. The interface, section 10.2, therefore makes it a
rule for the master that, with ``pose_exit_en`` set, a pose start of tag p is
offered only after every result of the previous pose of tag p has been
transferred. At most four poses are then in flight, and a set of bit p always
comes from the pose that it kills. Under that rule a set and a clear of one bit
cannot meet in one cycle, and the set would win.

Which spheres of a pose end KILLED depends on timing. The interface, section
10.2, gives the rules by which the results are checked.

16.2 Overflow Status (ECO B)
----------------------------

Four sticky bits in ``STATUS[7:4]`` record which clusters have returned a result
with OVERFLOW. They are clk flops in the counters block beside its event
registers, and the register block only reads them, as it reads the counters. Bit
4 + k is set by the registered ``sts_overflow`` of cluster k, the event that
``CNT_OVERFLOW`` counts, two cycles after the result leaves the cluster and no
later than its transfer on ``res_*``.

A write to ``STATUS`` with the strobe of byte 0 set clears every bit 4 + k whose
data bit is 1. The write reaches the clk logic by the same means as a counter
clear. The register block raises a request flop for one clk_axi cycle, and the
counters block acts in the first clk cycle of it, as given by the divider phase.
The data bits stay in the register block's write data flops until the next write,
which cannot be accepted before the B transfer. A set in the cycle of the clear
wins. The bits are cleared by a core reset only, so a register block reset alone
keeps them.

16.3 Additions and Cell Budget
------------------------------

The table below lists what each change adds at each level, with the difference
in synthesized cells and flops against the revision before it. The budget of each
level is 0.5% of the frozen level's placed cells, and it covers cells that are
added, removed, resized or moved. At the routed base (70,099 cells per cluster and
46,255 at the top, section 14.1) that is 350 cells in a cluster and 231 at the
top.

====== ======= ============================================================= ===== =====
Change Level   Added                                                         Cells Flops
====== ======= ============================================================= ===== =====
A      cluster ``spare_in`` entry register, and in each lane a stage-C kill  163   24
               flop, the tag lookup, the KILLED gating of the result fields
               and bit 25 through stage N and the two-entry result FIFO
A      top     kill mask with its set and clear logic and its enable flop,   31    25
               the dispatcher's result register and its path from the skid
               register, the merge's fifth input with its alternation flop
B      top     four sticky bits with set and clear, a STATUS write request   82    6
               and write data bit 7 on clk_axi, bits 7:4 of the STATUS read
====== ======= ============================================================= ===== =====

The figures come from synthesis of each revision's patched RTL with the project's
settings (``make eco-synth-eco_a-cluster`` and the like, against ``make
synth-cluster``), which gave 63,192 cells in the base cluster and 24,781 at the
base top, counting the macros. Synthesis also restructures logic next to a change, so they are
estimates, and the change report of each ECO script gives the count on the
routed database. Both changes together come to 163 cells in a cluster and 113 at
the top in synthesis, within the budget of each level. Layout adds repeaters,
polarity inverters and repair, so at the top both changes are hand-written gate
patches that keep the base's logic and route without repair: 179 changed cells
for ECO A and 29 for ECO B (run record "Late Changes as Gate Patches", section
2). The result arbiter already carries bit
25 in flops, which the base keeps, so the cluster adds no flop there. New flops
are placed beside their logic on existing clock leaves of the same gating, the
ungated core clock for all of them but the two flops of ECO B on clk_axi, and join
the existing scan chains of their level, which the scan shift simulation then runs
at their new lengths.
