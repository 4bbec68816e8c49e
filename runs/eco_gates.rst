=============================
Late Changes as Gate Patches
=============================

At the top, both late changes are now hand-written gate patches on the
routed databases (``eco/eco_a/top_gates.tcl`` on the base top,
``eco/eco_b/top_gates.tcl`` on the ECO A top), in place of the netlist
update from a fresh synthesis that ``runs/eco_freeze.rst`` describes. The
cluster's change stays a netlist update, since it met its budget (112 of
350) and its layout and sign-off are unchanged. The place stage of
``flow/eco.tcl`` sources a level's patch when ``flow/eco.mk`` names one
(``ECO_GATES``); the routing, shift-mode, fill and final stages are those of
the netlist update. Figures are from ``make eco-report``, ``make
eco-equiv`` and the flow's logs at the commit that adds this record.

1 Method
========

A patch names start objects only by register, port and pin, and checks the
masters it finds, so that a start that differs from the one it was written
for stops it with an error. Its procedures are in ``flow/eco_gates.tcl``.
New registers take the names that synthesis gives them in the patched RTL,
so the equivalence proof and the frozen-layout check know them. New cells
are placed at the mean of what they connect to and legalized with every
start cell locked; the new flops then join the chain and clock leaf of
their nearest start flop, as before.

The equivalence checker proves each final netlist equal to its revision's
RTL. A patch with one wrong gate fails the proof: the ECO A patch with the
killed word's constant one on bit 24 in place of bit 25, and the ECO B
patch with the clear strobe's NOR2 made an OR2, both give NOT-EQUIVALENT
(exit 1).

2 ECO A at the Top
==================

The patch leaves the base's logic in place and changes it at a few points:

- The result and skid registers keep their input logic. Each skid bit's
  output passes one new gate that gives the killed word while the killed
  result is taken (18 AO22, 13 OR2 and one AND2 for the constant one of bit
  25). The pick logic sees the skid as busy in that cycle, through one AND2
  on the skid-valid net, so the round robin picks no cluster.
- The dispatcher's pop net keeps its loads on the cluster data register. The
  pins of the skid count, read pointer and ready logic move to the new pop,
  which also takes a killed head, and those of the target pointer move to
  the deal of a live head. Each bus valid bit takes an AND2.
- The kill mask, the enable flop, the KILLED result register and the
  alternation flop are 25 new flops with their next-state gates.
- Each mask bit reaches the four clusters' ``spare_in`` pins along the south
  channel through an inverter and four repeaters about 100 um apart, and the
  enable comes down the channel between the middle clusters through a
  driver and three repeaters. The 16 tie cells of ``spare_in`` are removed.

Four layouts of the patch were judged on the router's report before and
after its repair. The first three were working versions of the patch and
were not committed; the fourth is ``a5d4f11``, renamed at ``3f896d6``
(section 4).

=== ====================================== ============== ===============
Run Patch                                  Routed, before Changed cells
                                           repair (ps)
=== ====================================== ============== ===============
1   first form, 151 cells                  -108.4, -11.9  335
2   mask repeaters at fixed places         -63.3, +1.0    223
3   KILLED flops spread over clock leaves  -55.8, -0.5    274
4   the timing changes below               +18.3, +20.3   179
=== ====================================== ============== ===============

Whenever routing left a miss, the repair put 36 to 73 buffers on the
change's nets and on base nets of the clusters' outputs, resized base cells
and moved up to 77 start cells to make room, and in run 3 it put hold
buffers on base crossbar paths under its 10 ps margin. The repair's count
also varied by 50 cells between runs 2 and 3 on almost the same patch. In
run 2 the 18 KILLED flops had all joined one clock leaf (63 sinks, clock
slew 61.3 ps against 60). The patch was therefore changed so that routing
alone meets timing:

======================================= ===================================
Cause at the routed start               Change in the patch
======================================= ===================================
Pose start fields taken after the eight Taken inside the chain, after five
hold buffers of ``sph_data``            buffers, with an AOI21 in place of
                                        a NOR4 (setup)
Sphere accept taken ahead of its        Taken behind them (hold, -3.6 ps)
buffers
Result transfer, which carries the      Taken after three of its hold
core reset's long tree                  buffers (setup and hold)
Head pose read through the read         Read pointer straight from its flop;
pointer's two buffers, then a chain of  each entry's kill bit found ahead of
four gates                              the pointer (-121 ps)
Skid busy behind the taken term and     Its own AO21 from the flops (-58 ps
its inverter                            on every result bit)
Pop behind the base's pop buffer, and   Pop and its complement from the
its complement behind an inverter       base's inverter, as AO22 and AOI22
KILLED flops on one clock leaf          Spread over eight leaves, each
                                        beside a start flop of that leaf
======================================= ===================================

With these changes routing met both setup and hold, the route stage ran no
repair, and the change stayed at what the patch added:

========================== =================== ===================
Figure                     ECO A, top          ECO A+B, top
========================== =================== ===================
start                      base top            ECO A top
added                      163                 25
removed                    16                  4
resized, moved             0, 0                0, 0
changed against budget     179 of 231          29 of 231
nets rerouted or new       360                 70
new flops                  25                  6
setup / hold after routing +18.28 / +20.28 ps  +18.38 / +20.30 ps
shift-mode hold, new flops +18.29 ps           -49.30, repaired to +17.67
setup / hold final         +18.28 / +20.28 ps  +18.38 / +20.30 ps
equivalence with RTL       proved              proved
========================== =================== ===================

Slacks are the flow's report on its own extraction at SS and FF, func
mode. The ECO A+B top's shift stage put 5 hold buffers on the new write
data flop's input, as the netlist update had. The figures replace those of
``runs/eco_freeze.rst`` for both tops: 475 and 37 changed cells there.

3 ECO B at the Top
==================

The ECO B patch adds the six flops of the change (``write_byte0[7]``,
``overflow_clear`` and ``overflow_status[3:0]``) and 13 gates, and removes
four inverters of the STATUS read path, whose places the new read gates
take. It finds the write decode, the STATUS read select and each domain's
reset by walking from registers and checking each candidate's function
over the register outputs, so it applies to any ECO A top whose register
block is the base's. The place stage adds one input buffer where
``s_axi_wdata[7]`` meets its new flop.

4 Names
=======

Two naming faults of the first committed patch were found by the sign-off
and mended without changing the patch's logic or places:

- Nets and instances share one name space in a Verilog netlist. The patch
  named each new gate's output net as the gate itself, which the router
  and the equivalence checker accepted but the sign-off's gate-level
  simulation did not (Yosys: "Failed to detect width for identifier"), so
  the first whole sign-off of the ECO A top was stopped. From ``3f896d6``
  every net that a patch names takes the suffix ``_net``, and
  ``gates::cell`` and ``gates::new_net`` stop on a name that a net or an
  instance already has.
- The start's flat register names keep their brackets escaped
  (``u_dispatcher.skid_data\[80\]$_DFFE_PP_``), and the new flops' names
  did not. The second whole sign-off of the ECO A top (``3f896d6``, 150
  minutes) then found 70 nets around the new flops with no or partial
  parasitics at every corner and could not run its power analysis
  (instance ``u_dispatcher.killed_ident\[1\]$_DFFE_PP_:SI`` not found in
  the parasitics). From ``b6b69ac`` the ECO A patch escapes the brackets of
  its flops' names, as the ECO B patch already did.

Both tops were laid out again at ``b6b69ac``: the change reports, the
flow's slacks and the equivalence proofs are those of section 2. The
sign-off runs of that layout are in section 5.

5 Sign-off Runs
===============

The layouts of ``b6b69ac`` were rebuilt by ``make eco-signoff-inputs`` at
``9213501`` (which changes only this record) on a replaced machine, with an
empty build folder: the change reports, the flow's slacks and the
equivalence proofs came out as in section 2. The whole runs
(``make signoff-REVISION-LEVEL``, 11 jobs, one at a time) were:

=== ============ ================================================ ====== =======
Run Level        Verdict                                          Wall   Peak
=== ============ ================================================ ====== =======
1   ECO A top    SIGNOFF FAIL, 27 passed; failed: power, levels;  80 min 36.4 GB
                 open: ir
2   ECO A        SIGNOFF PASS, 29 passed                          19 min 32.1 GB
    cluster
3   ECO A top,   power passed (433.44 mW); ir open, 3.71% VDD and 30 min 17.3 GB
    power and ir 3.62% VSS at ``u_cluster0``
    only
4   ECO A+B top  SIGNOFF OPEN, 29 passed; open: ir                88 min 35.5 GB
5   ECO A top    SIGNOFF OPEN, 29 passed; open: ir                91 min 32.4 GB
=== ============ ================================================ ====== =======

Run 1 started before the ECO A cluster's run, whose report the top's power,
drop and level checks read; on the new machine that report did not exist
yet, so those three checks ended in an error, and every other check passed,
among them parasitics, slack, frozen and goals, which failed in the run of
``3f896d6`` (section 4). Run 3 is the two missing checks alone on the same
layout (``--only power,ir``, no sign-off); run 5 repeats run 1 whole once the
cluster's report was there, and gives the ECO A top's verdict.

Figures of runs 5 and 4, worst over SS, TT and FF in both modes:

======================== =================== ===================
Figure                   ECO A, top          ECO A+B, top
======================== =================== ===================
setup slack              +18.69 ps           +18.88 ps
hold slack               +14.82 ps           +14.82 ps
changed cells (goal)     179 of 231          29 of 231
power                    433.44 mW           433.45 mW
static drop, VDD and VSS 3.71%, 3.62%        3.71%, 3.62%
                         (``tool:`` row)     (``tool:`` row)
======================== =================== ===================

The own checks of both revisions (``make eco-checks-eco_a
eco-checks-eco_ab``) were repeated on the same layouts beside run 1 and
passed with the figures of ``3f896d6``: flat timing setup +19.4 and +19.5
ps (SS func), hold +5.1 ps (FF shift), clock slew at most 54.6 ps, 46,402
and 46,423 top cells, own IR drop 1.47% VDD and 1.45% VSS at the top.
``make handoff`` rebuilt the hand-off folders, and ``make
check-handoff-eco_a check-handoff-eco_ab`` passed against the reports of
runs 2, 4 and 5 (10 files of each folder as signed off, 12 read by no
sign-off run). The base's folder was not checked: its sign-off reports were
lost with the earlier machine, and its whole runs were not repeated; the
check's failing case (``make check-handoff-selftest``), which reads the
base's reports, was not run either.
