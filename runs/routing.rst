===================================
First Routing of Both Levels
===================================

1 Runs
======

Both levels were taken from placement through the clock tree, hold repair in
shift mode, global routing, detailed routing, a repair stage on the routed
database, fill, extraction and the GDS stream (``make final-cluster
final-top``). The stages repair and report timing at SS and FF in one session;
every figure below is at SS for setup and at SS and FF for hold, on extracted
parasitics, in func mode unless a row says otherwise.

2 Cluster
=========

The cluster routes without a router violation or an open net on M2 to M6. Its
tree has 918 buffers, an insertion delay of 399 to 416 ps and 17 ps of skew,
with 50.6 ps of slew at the worst register at SS.

The first whole sign-off run (commit ``8def8a0``, hold repaired at SS only)
failed hold at FF on the write data of the sphere-queue memories:

::

    fail hold/func/FF: -0.012187 ns (at least 0),
      u_sphere_queue.input_data[2]$_DFF_P_/QN to
      u_sphere_queue.g_half[0].u_sram.u_ram/wd_in[2]; 128 of 43895 endpoints miss

The memories want about 50 ps of hold at every corner, and the flow had timed
hold at SS alone. The repair stages now load SS and FF together, which added
5,600 hold buffers and took the cell count from 65,778 after placement to
73,210 after routing.

============================== ================= =================
Figure (cluster)               SS only           SS and FF
============================== ================= =================
Setup WNS, extracted           +23.8 ps          +31.4 ps
Hold WNS, extracted            +16.2 ps (SS)     +9.6 ps (SS, FF)
Hold at FF, sign-off           -12.2 ps          see the README
Router violations              0                 0
Cells, fill and taps aside     69,337            73,210
============================== ================= =================

3 Top
=====

The top routes on M2 to M7 without a router violation or an open net. Four
problems showed up on the way and were fixed in this order.

- The far banks' requests, read data and gather crossed the die in one cycle
  (-234 ps after placement with repair on an M4 wire estimate). The RTL now
  buffers each request at its bank, decodes SEC-DED per cluster after the
  gather and gathers on a registered pick; the miss takes the bound's 8
  cycles. Placement with repair then met timing (+5.7 ps on that estimate).
- clk_axi came 414 ps after clk at the register block, because repair had
  buffered the divider's output, which also drove the phase logic and a scan
  input, and hold could not be repaired on that net (-295 ps). The divided
  clock now has a flop of its own that drives only the mux and stays off the
  chains. Hold at the top went to +9.6 ps.
- Repair had swapped the top to 30.3% SLVT cells, over the limit of 25%. The
  top's repairs now keep to RVT and LVT, and only the repair stage on the
  routed database may use SLVT. This cost setup: -0.65 ps became -77 ps, then
  -36 ps after the routed repair.
- The rest were scan inputs timed in func mode (the chain from scan_in to a
  cluster, and the clusters' lockup latches into the top's slices, which have
  half a cycle) and the pass-through's output stage, whose wire to the east
  pins took 330 ps. Each chain now starts at the slice flop nearest its pin
  and goes on at the flop nearest the cluster's scan output, the pass-through
  stages stand at a quarter and three quarters of the width, and func mode
  no longer times the scan inputs, which equivalence with scan_en at 0 shows
  to be unused there. That run placed differently and missed by 137 ps on
  input ports: the load handler's registers were clocked 100 ps before the
  bank register that the ports' mean arrival named, since the tree had
  balanced the top's registers against the clusters' insertion delay but
  spread them over 200 ps among themselves.
- The top's tree is now evened out after it is built (repair_clock_tree with
  a skew limit of 25 ps). Global routing still read -96 ps, and the repair
  on the routed database closed setup.
- A head flop between each scan_in pin and its cluster changed the clusters'
  inputs against the RTL, which the top's equivalence failed on; it was
  taken out at 24079e2, since the clusters' scan inputs are no longer timed
  in func mode.

The table gives the flow's own figures of each top run by the commit that
made it.

============================== ============ ============ ============ ============
Figure (top)                   779ae35      10a294f      a4b8d89      99ece62      24079e2
============================== ============ ============ ============ ============ ============
Setup WNS, extracted           -2.14 ps     -0.65 ps     -35.7 ps     +12.2 ps     +4.8 ps
Setup TNS                      -2.14 ps     -0.71 ps     -287 ps      0 ps         0 ps
Hold WNS (SS, FF from 10a294f) -249.9 ps    +9.6 ps      +9.8 ps      +18.8 ps     +20.3 ps
SLVT share                     31.2%        30.3%        0.3%         1.5%         0.4%
Cells, fill and taps aside     52,138       54,872       55,208       53,300       56,993
Router violations              0            0            0            0            0
============================== ============ ============ ============ ============ ============

4 Sign-off
==========

The cluster's whole run (``signoff run signoff/cdu_cluster.toml --record``
on the build of ``99ece62``) passed 26 checks and failed one:

::

    FAIL  ir           1 of 2 items passed, 3556 s
            fail drop/VSS: 1.012 % (at most 1), 7.08 mV at clkbuf_leaf_147_clk (83.376, 75.06)

The top's whole run on the build of ``24079e2`` had not ended when the
session stopped. Besides rows of the pending list that the run found met, it
had reported these misses:

::

    OPEN  structure    fail unread_input: 38 unread inputs not listed under [[allow]] ...
    OPEN  crossings    fail unlisted/func: 16 crossings with no [[crossing]] entry:
                       u_cluster0.res_data[31] (asynchronous) to u_result_merge.held_data[31] (clk) ...
    OPEN  slack        fail setup/func/SS: -0.00088 ns, load_data[14] to
                       u_load_handler.beat_word[14]$_DFFE_PP_/D; 1 of 8553 endpoints miss
                       fail hold/shift/FF: -0.001525 ns, u_counters.u_uncorrectable.count[1]$_SDFF_PP0_/QN
                       to u_load_handler.hld_addr[0]$_DFFE_PP_/SI; 2 of 15419 endpoints miss

The unread inputs are reserved bits, and the crossings are result bits that
the cluster ties low; both are now listed in the top's configuration, not yet
re-run. The slack misses stand in the pending list. Routing, power, IR, DRC,
clocks, the constraint checks, record and levels were not reached.
