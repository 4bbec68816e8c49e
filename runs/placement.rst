=================================
First Placement of Both Levels
=================================

1 Run
=====

Both levels were taken from synthesis through floorplan, power grid, scan
swap, global placement, scan stitching and detailed placement with the
project's flow (``make place-cluster``, ``make abstract-cluster``,
``make place-top``), LANES = 5, at commit 3568356 and again for the cluster
at e380794. Timing is read at SS with the functional and shift constraints
and placement-estimated parasitics (``flow/report_place.tcl``).

2 Cluster
=========

The cluster's die is 177.9 x 156.1 um with 65,778 placed cells at 55.8%
utilization, and four chains of 5,406 flops each end in a lockup latch.

The first report failed on the four ``scan_out`` ports:

::

    Startpoint: scan_lockup_3 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[3] (output port clocked by clk)
                                  -171.749   slack (VIOLATED)

The lockup latch opens on the falling edge, so the port starts half a cycle
late, and its budget of 455 ps assumed a register. Its only load is the
first flop of the top's chain segment, which the flow places beside the pin,
so the functional constraints give ``scan_out`` 150 ps. The cluster then
misses by 1.3 ps on two child-tester paths of lane 4, within the 5% goal.

============ ============ ============
Figure       Before       After
============ ============ ============
func WNS     -171.75 ps   -1.32 ps
func TNS     -637.75 ps   -2.11 ps
shift WNS    met          met
============ ============ ============

3 Top
=====

The top's die is 761.5 x 380.8 um (exactly 2:1), with 45,475 placed cells.
Setup misses by 506 ps in func mode (TNS -352,826 ps); shift mode is met.
Three groups of paths fail, each because it crosses much of the die in one
cycle:

::

    Startpoint: u_node_xbar.g_bank[15].u_bank.u_sram.u_ram
    Endpoint: u_node_xbar.g_bank[15].u_bank.out_data[56]$_DFFE_PP_
      ... rd_out[28] (fakeram7_2048x39)   239.800
      12 x max_length BUFx2                44 ps each

- Bank read data into the output registers (1,370 endpoints, to -476 ps).
  The placer put bank 15's output registers at x = 407 um while its macro
  stands at x = 717 um, because their loads, the four gathers, span the die.
- A cluster's miss request to all sixteen banks' address pins in one cycle.
- The sixteen-to-one gather into the strip register.

Placement settings cannot close these. A minimum density of 0.6 took WNS
from -1,276 to -550 ps, and regions for the bank channels made it worse
(-880 to -2,075 ps), so only the pass-through stages keep regions. The next
step is RTL: register each request in its bank's buffer before arbitration,
add strip registers for the far bank groups, keep the read, SEC-DED decode
and output register local to each bank, and drive the response from one
register per cluster near the die centre. A worked budget at about 1.6 ps
per um of buffered wire fits this in five top edges, so that an uncontended
miss takes seven cycles to a near bank group and eight to a far one, within
the bound of eight. It has not been built or run.

4 Not checked
=============

Hold, the clock tree, routing, IR drop and flat timing were not run. The
cluster's timing views for the top come from its placed database with an
ideal clock.
