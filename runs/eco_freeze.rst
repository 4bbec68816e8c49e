==================================
Late Changes on the Netlist Freeze
==================================

Both changes ran again as scripts on the routed databases of the netlist
freeze (``6cb9284``): ECO A on the base cluster and the base top, ECO B on the
top of ECO A. The scripts, the cluster patch and the ECO B patch are those of
the first run (``runs/eco_first.rst``). The ECO A patch of the top changed
twice on the way, as described below. The figures are from ``make
eco-report`` at ``85cdba2`` (change reports and the flow's final report on
extracted parasitics), ``make eco-equiv`` and ``make eco-checks-eco_a`` and
``eco-checks-eco_ab``. From ``85cdba2`` on, a port that a change starts to
use takes an input buffer beside its pin, because the cluster's sign-off
found ``spare_in`` feeding the new entry register directly.

1 Results
=========

The change reports and the final timing of each revision and level are listed
below. Slacks are the flow's final report at SS with SS and FF loaded.

========================== ================= ================= =================
Figure                     ECO A, cluster    ECO A, top        ECO A+B, top
========================== ================= ================= =================
start                      base cluster      base top          ECO A top
added, removed             100, 11           315, 76           33, 0
resized, moved             1, 0              65, 21            0, 0
changed against budget     112 of 350        475 of 231        33 of 231
nets rerouted or new       285               773               76
input ports buffered       4 (``spare_in``)  1 (``sph_data``)  1 (``s_axi_wdata``)
setup / hold before repair -16.7 / -3.9 ps   -665.3 / -14.8    +21.4 / +12.6
setup / hold final         +21.24 / +5.12    +21.56 / +12.51   +21.40 / +12.58
shift-mode chain hold      +5.12 ps          +17.45 ps         +17.45 ps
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

3 Own Checks
============

The base's own checks ran on the final databases of each revision with ``make
eco-checks-eco_a`` and ``make eco-checks-eco_ab``. Their results are given in
the README's status table. Scan shift flushes every chain at its new length,
and the four-state run shows the divider row of the base
(``four_state_top_clock``) and nothing else.

4 Not Run
=========

The whole sign-off of each revision, and the sign-off's frozen and goal checks
beyond the ECO A top's, were not run by these scripts. They are run by ``make
signoff``. The scan flush uses the simulator's functional cell models and does
not check shift timing, which the flat timing check covers.
