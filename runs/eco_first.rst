=======================
Late Changes: First Run
=======================

The ECO scripts (``flow/eco.tcl``, ``flow/eco.mk``) ran once on the routed
base of ``fed7259``, whose top still had its routed hold repaired to 10 ps.
The netlist freeze (``6cb9284``) raised that margin to 20 ps, so the top's
runs must be repeated on the freeze database; the cluster's base is the
same.

Each revision's synthesized netlist is taken into the routed database of
the level before it. The base's scan flops and chains are rebuilt in the new
netlist first, because the synthesized netlist has neither and, taken as it
is, undid all 21,624 scan flops of the cluster. Each new flop joins the clock
and scan-enable leaf of its nearest base flop of the same gating and that
flop's chain. Only changed cells are legalized and only changed nets are
rerouted. Figures are the change report's (``flow/eco_report.py``) and the
flow's final report on extracted parasitics.

========================== ================= ================= =================
Figure                     ECO A, cluster    ECO A, top        ECO B, top
========================== ================= ================= =================
added, removed             101, 11           303, 73           33, 0
resized, moved             2, 0              14, 22            0, 0
changed against budget     114 of 350        407 of 225        33 of 225
nets rerouted or new       286               655               78
setup / hold before repair -17.6 / -25.1 ps  -2200.7 / -21.0   met
setup / hold final         +4.83 / +5.12 ps  +23.02 / +10.85   +23.05 / +10.83
new flops                  24                24                6
router DRC                 0                 0                 0
equivalence with RTL       proved            proved            proved
sign-off frozen check      pass              pass              pass
========================== ================= ================= =================

The ECO A top fails its budget. Taking the netlist removes 73 cells and
adds 190 (99 new gates, 24 flops and 67 buffers and inverters of the
router's own), and repair then adds 108 repeaters on the new nets and 5
hold buffers and resizes or moves 36 cells. The specification's estimate
was 62 cells. The dispatcher's new path (skid read pointer, kill lookup,
``sph_ready``) missed setup by 435 ps before repair. Not run: the scan
shift and four-state simulations of the ECO netlists, their DRC, LVS and
whole sign-off. The equivalence checker gave no answer on the cluster with
four threads and proved it with one; the target failed as it should.
