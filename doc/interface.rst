=================================================
Sphere-Octree Collision Unit: Interface
=================================================

1 Design at the Ports
=====================

The collision unit ``cdu`` takes spheres on a 128-bit stream and returns one
32-bit result for each sphere it accepts. The octree is written over a 64-bit
load stream before the spheres that use it. Control, status and counters are read
and written over a 32-bit AXI4-Lite port, whose clock the unit itself drives on
``s_axi_aclk``. A 289-bit stream of the perception block passes through the unit
from west to east in exactly two cycles and is not touched by the unit's logic.

All functional ports are synchronous to ``clk`` except the ``s_axi_*`` ports,
which are synchronous to ``s_axi_aclk`` (clk_axi, the core clock divided by two).
A transfer on a valid/ready pair takes place at a rising clock edge at which both
are 1. A valid is raised without waiting for its ready and, once raised, is held
with its data until the transfer, and the AXI4-Lite ports follow the AXI rules.
Every ready and valid output of the unit is driven from a flop, so no output
depends on an input in the same cycle. The five AXI4-Lite ready and valid outputs
are the AND of their flop and the reset synchronizer's hold output, so that they
fall with ``s_axi_aresetn`` without a clock edge (section 9). Ready and valid
outputs are 0 while the reset of their clock domain is applied.

Budgets in the tables below are external delays against the clock at the pin. In
shift mode all ports have 4.0 ns. The external driver of each input is a
BUFx4_ASAP7_75t_R, and each output drives 5 fF.

2 Ports of cdu
==============

The top level has 960 signal pins, listed below.

============== === ===== ===== ========== ======= ====================================================
Port           Dir Width Edge  Clock      Budget  Description
============== === ===== ===== ========== ======= ====================================================
clk            in  1     north                    core clock, 1.1 GHz
rst_n          in  1     north clk        364 ps  core reset, active low, asynchronous at the pin
s_axi_aresetn  in  1     north s_axi_aclk 818 ps  register block reset, active low, asynchronous at the pin
test_mode      in  1     north clk        364 ps  1 in shift mode, 0 in func mode
scan_en        in  1     north clk        364 ps  1 in shift mode, 0 in func mode
scan_in        in  16    north clk        364 ps  scan chain inputs, one per chain
scan_out       out 16    north clk        364 ps  scan chain outputs, tied 0 in RTL and stitched in layout
sph_valid      in  1     south clk        364 ps  sphere offered
sph_ready      out 1     south clk        364 ps  sphere accepted at this edge if sph_valid is 1
sph_data       in  128   south clk        364 ps  sphere word (section 4.1)
res_valid      out 1     south clk        364 ps  result offered
res_ready      in  1     south clk        364 ps  result taken at this edge if res_valid is 1
res_data       out 32    south clk        364 ps  result word (section 4.2)
load_valid     in  1     north clk        455 ps  load beat offered
load_ready     out 1     north clk        455 ps  load beat accepted at this edge if load_valid is 1
load_data      in  64    north clk        455 ps  load beat (section 4.4)
s_axi_aclk     out 1     north clk_axi            forwarded clk_axi, clk divided by two
s_axi_awvalid  in  1     north s_axi_aclk 818 ps  write address valid
s_axi_awready  out 1     north s_axi_aclk 818 ps  write address ready
s_axi_awaddr   in  12    north s_axi_aclk 818 ps  write byte address
s_axi_wvalid   in  1     north s_axi_aclk 818 ps  write data valid
s_axi_wready   out 1     north s_axi_aclk 818 ps  write data ready
s_axi_wdata    in  32    north s_axi_aclk 818 ps  write data
s_axi_wstrb    in  4     north s_axi_aclk 818 ps  byte strobes, each enabling the fields of its byte
s_axi_bvalid   out 1     north s_axi_aclk 818 ps  write response valid
s_axi_bready   in  1     north s_axi_aclk 818 ps  write response ready
s_axi_bresp    out 2     north s_axi_aclk 818 ps  write response, always OKAY (00)
s_axi_arvalid  in  1     north s_axi_aclk 818 ps  read address valid
s_axi_arready  out 1     north s_axi_aclk 818 ps  read address ready
s_axi_araddr   in  12    north s_axi_aclk 818 ps  read byte address
s_axi_rvalid   out 1     north s_axi_aclk 818 ps  read data valid
s_axi_rready   in  1     north s_axi_aclk 818 ps  read data ready
s_axi_rdata    out 32    north s_axi_aclk 818 ps  read data
s_axi_rresp    out 2     north s_axi_aclk 818 ps  read response, always OKAY (00)
pt_w_data      in  256   west  clk        500 ps  pass-through data from the west neighbour
pt_w_side      in  32    west  clk        500 ps  pass-through sideband from the west neighbour
pt_w_valid     in  1     west  clk        500 ps  pass-through valid from the west neighbour
pt_w_credit    out 4     west  clk        500 ps  credit return to the west neighbour
pt_e_data      out 256   east  clk        500 ps  pass-through data to the east neighbour
pt_e_side      out 32    east  clk        500 ps  pass-through sideband to the east neighbour
pt_e_valid     out 1     east  clk        500 ps  pass-through valid to the east neighbour
pt_e_credit    in  4     east  clk        500 ps  credit return from the east neighbour
============== === ===== ===== ========== ======= ====================================================

The ``s_axi_*`` budgets count from the ``s_axi_aclk`` pin, which is the clock the
AXI4-Lite master runs on. The reset pins are asynchronous, and their budgets only
bound the recovery check at the first synchronizer flop.

3 Ports of cdu_cluster
======================

The cluster partition ``cdu_cluster`` is placed four times (``u_cluster0`` to
``u_cluster3``). All its ports are synchronous to ``clk``. Every output comes from
a flop and the miss response and hot-store load inputs are registered on entry.
The func budget of each cluster port is half the period, 455 ps, which leaves the
top the other half for the strip wires. These budgets are the specification's
allocation and are confirmed by flat timing across the hierarchy. The cluster has
302 signal pins, listed below.

================ === ===== ===== ===== ======= =========================================================
Port             Dir Width Edge  Clock Budget  Description
================ === ===== ===== ===== ======= =========================================================
clk              in  1     north               core clock
rst_n            in  1     north clk   455 ps  reset, synchronous, active low, from the top's reset pipeline
test_mode        in  1     north clk   455 ps  holds the clock gates open in shift mode
scan_en          in  1     north clk   455 ps  scan shift enable
scan_in          in  4     north clk   455 ps  scan chain inputs
scan_out         out 4     north clk   455 ps  scan chain outputs, tied 0 in RTL
sph_valid        in  1     south clk   455 ps  sphere offered by the dispatcher
sph_ready        out 1     south clk   455 ps  queue can take a sphere, from a flop
sph_data         in  128   south clk   455 ps  sphere word (section 4.1)
res_valid        out 1     south clk   455 ps  result offered, from a flop
res_ready        in  1     south clk   455 ps  result taken by the result merge
res_data         out 32    south clk   455 ps  result word with bits 27:26 at 0, from flops
mreq_valid       out 1     north clk   455 ps  miss request, from a flop
mreq_addr        out 15    north clk   455 ps  node address of the miss, full-store bank = bits 3:0
mreq_tag         out 6     north clk   455 ps  {lane[2:0], context[2:0]} of the requester
mrsp_valid       in  1     north clk   455 ps  miss response
mrsp_data        in  32    north clk   455 ps  node word, corrected where possible
mrsp_err         in  1     north clk   455 ps  1 marks an uncorrectable word
mrsp_tag         in  6     north clk   455 ps  tag of the request being answered
hld_valid        in  1     north clk   455 ps  hot-store write
hld_addr         in  10    north clk   455 ps  node address below 1024
hld_data         in  32    north clk   455 ps  node word
cfg_parity_flip  in  1     north clk   455 ps  invert parity bit 32 on every hot-store write
sts_visits       out 3     north clk   455 ps  hot-store visits this cycle, summed over the lanes
sts_conflicts    out 3     north clk   455 ps  lane slots lost to bank conflicts this cycle
sts_waits        out 3     north clk   455 ps  lane slots lost waiting for a miss or a sphere this cycle
sts_empties      out 3     north clk   455 ps  lane slots with no sphere and an empty queue this cycle
sts_parity       out 3     north clk   455 ps  hot-store parity errors this cycle
sts_overflow     out 1     north clk   455 ps  a result with OVERFLOW left the cluster this cycle
spare_in         in  4     south clk   455 ps  kill mask in ECO A (section 10.2), unread in the base revision
================ === ===== ===== ===== ======= =========================================================

The miss request has no ready. The cluster keeps one credit for each of the 16
full-store banks and sends a request only while it holds the credit of that bank,
so it has at most one request outstanding per bank. The credit returns with the
response. Every request gets exactly one response, carrying the request's tag, and
responses to different banks can return in any order. At most one request leaves
and one response arrives per cycle. The top ties the ``spare_in`` of all
clusters to 0000 in the base revision and drives them from the dispatcher's kill
mask in ECO A.

4 Data Formats
==============

4.1 Sphere Word
---------------

A sphere is one 128-bit word on ``sph_data``, laid out as follows.

========= ============ ===================================================================
Bits      Field        Description
========= ============ ===================================================================
15:0      cx           centre x, unsigned
31:16     cy           centre y, unsigned
47:32     cz           centre z, unsigned
63:48     r            radius, unsigned
79:64     id           sphere ID, returned in the result
81:80     pose         pose tag, returned in the result
85:82     limit        hit limit, 0 means no limit
86        pose_start   first sphere of a pose, read in ECO A only (section 10.2)
127:87    reserved     carried through the queue and ignored
========= ============ ===================================================================

4.2 Result Word
---------------

Each accepted sphere produces one result word on ``res_data``, as follows. At most
one of LIMIT, OVERFLOW, ERROR and KILLED is set. A sphere that exhausts its tree
has none of them.

========= ============ ===================================================================
Bits      Field        Description
========= ============ ===================================================================
15:0      id           sphere ID
17:16     pose         pose tag
21:18     hits         hit count, saturating at 15
22        LIMIT        the sphere stopped at its hit limit
23        OVERFLOW     a push onto a full stack ended the sphere
24        ERROR        an uncorrectable node ended the sphere
25        KILLED       ended by the pose-level exit of ECO A (section 10.2), 0 in the base revision
27:26     cluster      cluster that traversed the sphere, set by the result merge
31:28     reserved     0
========= ============ ===================================================================

4.3 Node Word
-------------

A node is one 32-bit word, laid out as follows. The root is the node at address 0.

========= ============ ===================================================================
Bits      Field        Description
========= ============ ===================================================================
7:0       occ          bit k is 1 when child k is occupied
15:8      stored       bit k is 1 when child k is stored as a node, counted only where occ is 1
30:16     base         address of the first stored child
31        reserved     written 0, ignored
========= ============ ===================================================================

Child k is empty when occ[k] is 0, full when occ[k] is 1 and stored[k] is 0, and
a node when both are 1. A child node k is stored at base plus the number of child
nodes with an index below k. The specification, section 2, gives the geometry and
the traversal.

4.4 Load Beat
-------------

A load beat on ``load_data`` writes one node word, as follows.

========= ============ ===================================================================
Bits      Field        Description
========= ============ ===================================================================
31:0      node         node word (section 4.3)
46:32     addr         node address
47        last         1 on the last beat of a tree load
63:48     reserved     ignored
========= ============ ===================================================================

4.5 Stored Words
----------------

The stored forms of a node matter at the ports only through ``ERR_INJECT``. The
full store holds a 39-bit codeword at bank addr[3:0], row addr[14:4]. The hot store
of each cluster holds a 34-bit word at bank addr[1:0], row addr[9:2], for the
addresses below 1024. Their bits are shown below.

=========== ========== =================================================================
Store       Bits       Content
=========== ========== =================================================================
full store  31:0       node word
full store  38:32      check bits c0 to c6 of a SEC-DED (39,32) code, c6 making the 39 bits even
hot store   31:0       node word
hot store   32         even parity over bits 15:0 (the 17 bits XOR to 0)
hot store   33         even parity over bits 31:16
=========== ========== =================================================================

5 Streams
=========

5.1 Spheres and Results
-----------------------

``sph_ready`` is 1 when the dispatcher can take a sphere, which needs a cluster
with queue space, no load beat waiting and no load open or still being written.
The unit is idle while no sphere is in flight and no load is open or being
written. An idle unit holds ``load_ready`` at 1 and ``sph_ready`` at 0, and sets
``sph_ready`` after an edge at which ``sph_valid`` is 1 and ``load_valid`` is 0.
Spheres can be accepted at one a cycle. A cluster takes at most one sphere in two
cycles, so ``sph_ready`` can be 0 for up to two cycles in a row while a cluster's
queue is full, and never longer while two clusters have queue space. Each accepted
sphere produces exactly one result. Results leave in completion order, so the
order among spheres is free, and a testbench matches results to spheres by ID.
``res_ready`` may be held low for any time, which stalls the unit without loss.

5.2 Tree Loads
--------------

A load lasts from its first beat to the beat with ``last`` set. Each beat's word is
written with its check bits into the full store and, when its address is below
1024, with its parity bits into the hot store of each cluster. Beats are written
in order, so a later beat to the same address wins. Node addresses that a load
does not write keep their old contents. A load cut short by a core reset
(section 9) leaves the beats written so far in the stores, and the tree must be
loaded again.

The traffic arbiter in the dispatcher keeps loads and traversals apart. Its rules
are listed below.

1. The first beat of a load is accepted only when no sphere is in flight, that is,
   when every accepted sphere has delivered its result on ``res_*``. It is
   accepted two edges after the last result transfer at the earliest.
2. While a load is open, beats are accepted at up to one a cycle.
3. When ``load_valid`` is 1 at a rising edge of ``clk``, ``sph_ready`` is 0 after
   that edge, and it stays 0 while a load is open.
4. After the beat with ``last`` set is accepted, ``sph_ready`` stays 0 until that
   beat is written in the full store and in all hot stores.
5. When a sphere and a load beat are both offered to an idle unit, the beat is
   accepted first, and the sphere after the load's last beat is written.
6. A load beat that waits when a load ends starts the next load before any sphere
   is accepted. A continuous sphere stream cannot hold a load off, because a
   waiting beat closes ``sph_ready``.

5.3 Pass-Through
----------------

The pass-through has two register stages in each direction and no reset.
``pt_e_data``, ``pt_e_side`` and ``pt_e_valid`` at cycle t+2 equal ``pt_w_data``,
``pt_w_side`` and ``pt_w_valid`` at cycle t, and ``pt_w_credit`` at t+2 equals
``pt_e_credit`` at t. Neither reset drops a beat or a credit. After power-up the
outputs are unknown until two cycles after the inputs are driven.

6 Registers
===========

The register block is an AXI4-Lite slave on ``s_axi_aclk``. Addresses are byte
addresses, and bits 1:0 are ignored. Reads of unmapped addresses return 0, writes
to unmapped addresses and read-only registers are ignored, and all responses are
OKAY. A write to a register other than a counter changes only the fields in bytes
whose strobe is set. Counters are 32 bits wide, wrap, and are held in ``clk``
flops that the register block reads. The register map is given below.

====== ============== ====== ===========================================================
Offset Register       Access Content
====== ============== ====== ===========================================================
0x000  ID             RO     design identifier
0x004  CTRL           RW     control
0x008  STATUS         RO     status, with bits 7:4 W1C in ECO B
0x00C  ERR_INJECT     RW     error injection on store writes
0x010  CNT_CORR       RC     SEC-DED corrected reads
0x014  CNT_UNCORR     RC     SEC-DED uncorrectable reads
0x018  CNT_PARITY     RC     hot-store parity errors, one per failing lane read
0x01C  CNT_OVERFLOW   RC     results with OVERFLOW
0x020  CNT_RESULTS    RC     results delivered on res_*
0x024  CNT_SPHERES    RC     spheres accepted on sph_*
0x028  CNT_MISSES     RC     miss requests sent by the clusters
0x040  PERF_CTRL      WO     performance counter snapshot and clear
0x044  PERF_CYCLES    RO     snapshot of clk cycles
0x048  PERF_VISITS    RO     snapshot of hot-store visits
0x04C  PERF_CONFLICTS RO     snapshot of lane slots lost to bank conflicts
0x050  PERF_WAITS     RO     snapshot of slots lost waiting for a miss or a sphere
0x054  PERF_EMPTIES   RO     snapshot of lane slots with no sphere and an empty queue
====== ============== ====== ===========================================================

The access types are RO (read only), RW (read and write), RC (read, and any write
clears the counter, whatever its data and strobes), WO (write only, reads return
0) and W1C (a 1 written to a bit clears it). Every field is listed below with its
reset value and the reset that sets it. Bits not listed read 0.

============== ======= ============== ====== =========== ============= ==============================================
Register       Bits    Field          Access Reset value Reset by      Description
============== ======= ============== ====== =========== ============= ==============================================
ID             31:0    id             RO     0x43445501  none          constant
CTRL           0       pose_exit_en   RW     0           s_axi_aresetn enables the pose-level exit in ECO A, held without effect in the base revision
STATUS         0       load_open      RO     0           rst_n         a load is open, from its first beat to the beat with ``last`` set
STATUS         1       in_flight      RO     0           rst_n         an accepted sphere has not yet delivered its result
STATUS         7:4     overflow       W1C    0           rst_n         bit 4 + k: cluster k returned an OVERFLOW result, in ECO B only (section 10.3)
ERR_INJECT     5:0     bit_a          RW     0           s_axi_aresetn codeword bit A
ERR_INJECT     6       flip_a         RW     0           s_axi_aresetn flip bit A on every full-store write
ERR_INJECT     13:8    bit_b          RW     0           s_axi_aresetn codeword bit B
ERR_INJECT     14      flip_b         RW     0           s_axi_aresetn flip bit B on every full-store write
ERR_INJECT     16      parity_flip    RW     0           s_axi_aresetn invert parity bit 32 on every hot-store write
CNT_*          31:0    count          RC     0           rst_n         event count, wraps
PERF_CTRL      0       snapshot       WO     0           none          1 copies the live performance counters to the snapshot
PERF_CTRL      1       clear          WO     0           none          1 clears the live performance counters
PERF_*         31:0    count          RO     0           rst_n         snapshot value
============== ======= ============== ====== =========== ============= ==============================================

A codeword bit index of 39 or above in ``bit_a`` or ``bit_b`` selects no bit. The
flips are applied as an XOR mask, so equal indices with both flips set leave the
word unchanged. A setting applies to all load beats accepted after the write's
response, and a testbench pauses the load while it changes the setting.

The counters advance on the events below. Several events can occur in one cycle,
so a counter can advance by more than one.

============== =================================================================================
Counter        Event
============== =================================================================================
CNT_CORR       a full-store read with a single-bit error, corrected, counted as its word reaches the cluster
CNT_UNCORR     a full-store read with a double-bit error, counted as its word reaches the cluster
CNT_PARITY     a lane's hot-store read with a parity error (the node is then fetched again)
CNT_OVERFLOW   a result with OVERFLOW leaving its cluster
CNT_RESULTS    a result transfer on res_*
CNT_SPHERES    a sphere transfer on sph_*
CNT_MISSES     a miss request leaving a cluster, including fetches after a parity error
PERF_CYCLES    every clk cycle
PERF_VISITS    a granted hot-store read with good parity
PERF_CONFLICTS a lane slot whose hot-store request was not granted
PERF_WAITS     a lane slot of a context asleep for a miss, of an idle context whose next sphere is being read from the queue, or of a miss request not granted
PERF_EMPTIES   a lane slot with no sphere while the queue is empty
============== =================================================================================

A read of an event counter returns every event that occurs three or more clk
cycles before the edge at which its address is accepted, and none that occurs
after its R transfer. Bits 1:0 of ``STATUS`` follow their ports within the same
three cycles.

7 Transactions on the Register Port
===================================

One write and one read can be in progress at once, and they proceed
independently. AW and W can arrive in either order or together. The write takes
effect once both have been accepted, and B follows. A new write address or data
is accepted only after the previous write's B transfer, and a new read address
only after the previous read's R transfer. A ready may be raised before or after
its valid.

A write reaches the ``clk`` logic as a strobe of one ``clk`` cycle. A write to a
counter or to ``PERF_CTRL`` during a core reset completes with OKAY and has no
effect, and reads of counters and snapshots return 0 while the core is in reset.

8 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one address,
port or resource in the same cycle. Where the order is free, a testbench must
accept every order.

=============================== ============================================== ==============================================================
Resource                        Requests                                       Outcome
=============================== ============================================== ==============================================================
sphere queue port               dispatcher write and lane read                 they alternate, the one that did not use the port last goes first
hot-store bank                  lane reads of different addresses              one is granted by rotating priority, the others repeat six cycles later
hot-store bank                  lane reads of one address                      merged into one read, all requesters are granted
hot-store bank                  load write and lane read                       the write wins, and the read repeats (cannot occur, see section 5.2)
cluster miss port               miss requests of several lanes                 one a cycle by rotating priority, the others retry in their next slot
cluster miss port               a miss to a bank with a request outstanding    waits for that bank's credit
full-store bank                 requests of up to four clusters                round robin per bank, each waits in its request buffer
full-store bank                 one address from several clusters              not merged, each request is read and answered on its own
full-store bank                 load write and miss read                       the write wins (cannot occur, see section 5.2)
cluster response bus            words from several banks for one cluster       one a cycle by round robin, response order free
full store, hot store           two load beats to one address                  written in order, the later beat wins
dispatcher                      a sphere and several clusters with space       round robin, the cluster chosen is free
dispatcher                      a sphere and a load beat                       section 5.2
lane result FIFOs               results of several lanes                       round robin into the cluster's result register, order free
result merge                    results of several clusters                    round robin, one a cycle, order free
register port                   read and write in one cycle                    both proceed, a read of the register being written returns the old or the new value
counter                         clearing write and event in one clk cycle      the event wins, the counter then holds that cycle's events
PERF_CTRL                       snapshot and clear in one write                the snapshot takes the live value, then the live counters clear
live performance counter        snapshot or clear and event in one clk cycle   the snapshot excludes that cycle's events, the live counter keeps them
STATUS overflow (ECO B)         W1C and a new overflow in one clk cycle        the set wins, the bit stays 1
kill bit (ECO A)                set by a hit and cleared by a pose start       cannot occur under the rule of section 10.2, the set wins
kill mask (ECO A)               CTRL[0] at 0 and a hit of any pose             the mask stays 0
result merge (ECO A)            dispatcher's KILLED result and clusters'       they alternate, so either waits for at most one result of the
                                results                                        other, order free
register port                   AW and W                                       either order or together, B after both
ERR_INJECT                      write and load beats                           beats accepted after the B transfer use the new value, earlier beats are free
=============================== ============================================== ==============================================================

PERF_CYCLES therefore holds 1 just after a clear, because the cycle of the clear
is counted.

9 Resets at the Ports
=====================

Both resets are active low and asynchronous at the pins. Each must be held low for
at least 8 ``clk`` cycles, and at power-up both must be applied. The
specification, section 10, gives the reason for this length.

A core reset (``rst_n``) discards all spheres in flight and all results not yet
delivered, with no result for them, and clears the counters and the divider phase.
The node stores keep their contents. The register block keeps ``CTRL`` and
``ERR_INJECT``, and an AXI4-Lite access during a core reset completes. A
register block reset (``s_axi_aresetn``) clears ``CTRL``, ``ERR_INJECT`` and any
AXI4-Lite transfer in progress, which gets no response. Sphere, result and load
traffic continue, and the counters keep counting. Neither reset affects the
pass-through.

Spheres and load beats accepted between the fall of ``rst_n`` and the edge at
which the reset reaches the top's logic, at most five cycles later, can still take
effect. Such a sphere may still give its result and such a beat may be written
before that edge, so a load with such a beat counts as cut short. Beats accepted
before the fall of ``rst_n`` are written.
``sph_ready``, ``load_ready`` and ``res_valid`` are 0 from that edge until after
the release.

After ``rst_n`` rises, the reset passes two synchronizer flops, two retiming flops
and a two-stage pipeline before the top and all four clusters leave reset in the
same cycle. ``sph_ready`` and ``load_ready`` are driven from flops that rise only
after that, so no transfer on ``sph_*`` or ``load_*`` takes place before the
eighth rising edge of ``clk`` after ``rst_n`` rises. No later bound is given. A
master offers its first sphere or beat at any time and waits for ready.

``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid`` are 0 from the fall of ``s_axi_aresetn``, without waiting for an
edge of ``s_axi_aclk``, until after the release below. A transfer in progress at
the fall gets no response, and no transfer is accepted while they are 0.

After ``s_axi_aresetn`` rises, the reset passes two synchronizer flops and two
retiming flops on clk_axi. The AXI4-Lite readies are therefore 0 until after the
fifth rising edge of ``s_axi_aclk``, and no AXI4-Lite transfer takes place before
the sixth. A master offers its first access at any time and waits for ready.

The first cycle of a core reset and the first cycle after it each clear the
divider. This gives clk_axi a known phase and can stretch up to two
``s_axi_aclk`` cycles, each by one ``clk`` cycle, but never shortens one.

10 Revisions
============

The unit is delivered in three revisions with the same ports, the base
revision, ECO A, and ECO A with ECO B. They differ only in the fields below.
Everything else in this document holds for all three.

======================= ===================== =========================== ===========================
Field                   Base revision         ECO A                       ECO A with ECO B
======================= ===================== =========================== ===========================
``CTRL[0]``             RW, no effect         RW, pose-level exit enable  as ECO A
result bit 25           0                     KILLED (section 10.2)       as ECO A
``STATUS[7:4]``         reads 0, writes       reads 0, writes ignored     W1C sticky overflow per
                        ignored                                           cluster (section 10.3)
cluster ``spare_in``    tied to 0000          kill mask                   as ECO A
======================= ===================== =========================== ===========================

10.1 Reset Effects
------------------

In ECO A a core reset clears the kill mask, and a register block reset clears
``CTRL[0]`` and with it the mask. In ECO B the bits of ``STATUS[7:4]`` are cleared
by a core reset only, and a register block reset alone keeps them. Reads of
``STATUS`` during a core reset return 0 in these bits.

10.2 Pose-Level Exit (ECO A)
----------------------------

A pose is a run of spheres with one pose tag, from a sphere with ``pose_start``
set up to the next sphere of that tag with ``pose_start`` set. The unit keeps a
kill bit per pose tag. With ``pose_exit_en`` at 1, a result of tag p with a hit
count above 0 sets kill bit p at the edge at which it is transferred on
``res_*``. A sphere of tag p with ``pose_start`` set clears the bit at the edge of
its acceptance and is traversed as usual. While ``pose_exit_en`` is 0 every kill
bit is held at 0.

While kill bit p is set, spheres of tag p that have not yet been dealt to a
cluster are answered without traversal, and spheres of tag p in traversal end at
their next node visit. Each of them gives a result flagged KILLED, with its ID
and tag, a hit count of 0 and no other flag. The cluster field names the cluster
that ended the sphere, and is 0 for a sphere that was never dealt. Every accepted
sphere still produces exactly one result. Which spheres of a pose are KILLED
depends on timing.

The kill bits have one bit per tag, so poses of one tag must not overlap. The
master must keep the rule below whenever ``pose_exit_en`` is 1.

   A sphere of tag p with ``pose_start`` set is offered (``sph_valid`` at 1 with
   it) only in cycles after the edge at which the last result of the previous
   pose of tag p has been transferred on ``res_*``.

At most four poses are then in flight. The rule covers the poses in flight when
``pose_exit_en`` is written to 1, which a master meets most simply by writing it
while ``STATUS.in_flight`` is 0. A master that breaks the rule can see KILLED
results for a pose that had no hit, and the testbench checks the master against
the rule at the sphere port.

A testbench checks the results of ECO A against the rules below.

* A result is KILLED only when a result of the same pose with a hit count above 0
  was transferred at an earlier edge while ``pose_exit_en`` was 1.
* A KILLED result has a hit count of 0 and none of LIMIT, OVERFLOW and ERROR.
* Every result that is not KILLED equals the reference model's result.
* A sphere accepted after the B transfer of a write of 0 to ``CTRL[0]``, or after
  ``s_axi_aresetn`` has been low for its minimum length, is not KILLED while
  ``CTRL[0]`` stays 0 until its result.
* While ``pose_exit_en`` stays 0, the results and their timing at the ports are
  those of the base revision.

10.3 Overflow Status (ECO B)
----------------------------

Bit 4 + k of ``STATUS`` is set when cluster k returns a result with OVERFLOW, and
stays set until it is cleared. A write to ``STATUS`` whose strobe of byte 0 is set
clears each of bits 7:4 whose data bit is 1, and leaves the others. A new
overflow in the clk cycle of the clear wins. Bits 1:0 of ``STATUS`` are read only
and ignore the write.

The bits are held in clk flops, so their timing at the register port is bounded
as follows.

* Bit 4 + k reads 1 in every read whose address is accepted at or after the edge
  at which a result with OVERFLOW and cluster field k is transferred on
  ``res_*``, until a write clears it. The bit is set when the result leaves its
  cluster, so a write of 1 whose B transfer comes after the acceptance of that
  result's sphere may already have cleared it.
* After a write of 1 to bit 4 + k, a read whose address is accepted after the
  write's B transfer returns the bit as 0, unless a result with OVERFLOW and
  cluster field k is transferred on ``res_*`` at or after the last ``clk`` edge
  before that B transfer.
