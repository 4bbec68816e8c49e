===========================================
Design Faults Mended After the Late Changes
===========================================

Four faults were mended in one layout pass: an ECO A lane fault at the
cluster, a dispatcher fault and a register block fault at the top of every
revision, and the hand-off SDC of every revision. The crossing entry of the
clusters' result buses in the top's sign-off configurations was narrowed in
the same pass. The base top was laid out again from its mended RTL, the ECO
A cluster took the mended lane as a netlist update on the unchanged base
cluster, and both gate patches of the top were ported to the new base top.
Figures are from the flow's logs and ``make eco-report`` in the build of
``86004cf``, whose layouts are those of every later commit of this record
but one: the ECO A+B top was routed again at ``b47bb15`` with larger
read-value cells, after its whole sign-off run failed on their slew
(section 5).

1 Faults and Mends
==================

ECO A lane, a killed visit repeated after the enable falls. A visit whose
kill bit was set exited as KILLED and still wrote its stack entry, so a pop
removed the next pending child. With the lane's result FIFO full the exit
was held and the visit repeated in the context's next slot. When ``CTRL[0]``
had been written 0 (or the register block reset) in between, the repeat was
an ordinary visit on a stack that had lost a child, and it returned too few
hits without KILLED. A visit that ends its sphere now writes no stack entry
(``n_write_enable`` follows ``c_active && !c_exit``), so a held and repeated
exit always sees the same stack. The ECO A bench runs ``held_exit_write`` and
``held_exit_reset`` fail with the lane unmended (first line: ``sphere 50151:
result 0425c3e7, expected 002dc3e7``, 9 hits against 11) and pass after.

Dispatcher, a cluster offered a sphere again while it takes one. The round
robin picked from ``cluster_ready``, which is still 1 for the cluster whose
offer is transferred at that edge. With no other cluster ready it picked
that cluster again, held ``cluster_valid`` on it while its queue was full,
and ``sph_ready`` fell with space in other clusters. The pick now leaves
that cluster out. The bench's stall check fails when ``sph_ready`` is 0 for
three cycles in a row while two queues have space. With the old dispatcher
the new ``dispatch`` run fails at cycle 13,694 (``sph_ready 0 for 3 cycles
while clusters 0 to 3 hold 128 127 128 126 spheres``); the longest stalls of
seeds 1 to 3 were 215, 273 and 213 cycles. With the mend the longest is 2
cycles over seeds 1 to 6. The workload run took a blocked sphere port as its
sign of full queues, which the mended dispatcher no longer gives; it now
waits until the count of spheres in flight stops rising (658 spheres at
cycle 2,407), and reads 12.006 hot-store visits a cycle in place of 12.07.

Register block, the asynchronous reset hold in its logic. The hold output of
the block's reset synchronizer falls with ``s_axi_aresetn`` without a clock
edge, and the gated readies fed the handshake and capture enables, so one
flop could see the fall before an edge and another after it, and a clear or
snapshot of a write that the master never saw could follow. The hold now
gates the five ready and valid outputs alone. The block's flops take a copy
that falls at the first clk_axi edge after the pin (``hold_sync_n``, the
AND of the two retiming flops), and a write taken at that edge does not
complete. ``make reset-hold`` and ``make eco-reset-hold`` trace the hold's
combinational fan-out in each revision's RTL and pass only when it reaches
the five outputs and nothing else. Before the mend they name 14 flops of
``u_regs`` (address_held, data_held, write_address, write_byte0 and ten
more). The flat timing check now also times the pin-to-output path with the
timer's preset and clear arcs on: 285.2 ps at SS and 133.6 ps at FF at
most, against one clk_axi cycle (1,818 ps) in functional mode.

Hand-off SDC. Each SDC sources the sign-off command's own helper and sets
its port budgets from the clock arrival at a register, so the chip team's
timer stopped at that line. The hand-off folders now take SDC files written
from the sign-off SDC with every budget as the timer holds it after the
clock tree (section 3).

The crossing entry ``u_cluster*.res_data`` to ``u_result_merge.held_data``
named the whole bus, so it waived the live bits 25:0 as well. It now names
bits 26 to 31 alone, as the cluster's own configurations do.

2 Layouts
=========

The base cluster is unchanged and rebuilds byte-identical. The table below
gives each changed layout as the flow reports it after routing and fill.

==================== ======================= ================ ===============
Layout               Cells changed (budget)  Setup, hold (ps) Router DRC
==================== ======================= ================ ===============
base top, new run    new layout              +20.70, +20.01   0
ECO A cluster        107 of 350              +20.99, +5.12    0
ECO A top            178 of 231              +20.69, +19.99   0
ECO A+B top          32 of 231               +20.68, +5.94    0
ECO A+B top, b47bb15 32 of 231               +20.68, +5.93    0
==================== ======================= ================ ===============

The ECO A cluster's netlist update adds 95 cells, removes 11 and resizes
one; the mend itself changes five cells fewer than the lane of ``b6b69ac``
(112). The ECO A top's patch adds 162 cells and removes the 16 tie cells of
``spare_in``, and the ECO A+B patch adds 29 and removes 3.

The first port of the ECO A patch kept its four-gate skid-busy term
(AND4, inverter, AO21, AND2 on the held flags and the new flops). On the new
base every result bit's path runs through it, and routing read -25.80 ps at
``u_result_merge.res_data[30]``:

::

   eco: routed setup -25.80 ps, hold 19.84 ps
   u_result_merge.res_data[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1596.17 1621.97  -25.80 (VIOLATED)

The repair that follows a miss then buffered 72 nets of the base, resized 15
cells and moved 61, so the change came to 326 cells of 231. The term is now
one OA221 on the flops and a NAND4 of the held flags (the path from
``held[2]`` lost about 65 ps), and the second port routed at +20.69 ps with
no repair. The merge's ``skid_valid`` flop shares a buffer between its scan
link and its logic here, so the patch puts the link back on the flop after
the loads move; the first port left one chain broken at that buffer, which
the final stage's chain walk stopped on.

The ECO B patch found the write decode of the freeze's top, which the new
base does not have. It now takes ``write_now`` (with the synchronous hold)
and adds two gates for the upper address bits.

3 Hand-off SDC
==============

The hand-off SDC is written by the timer after the clock tree, one file a
mode and corner, and read back in a plain OpenSTA session
(``runs/handoff_sdc.rst``).

4 Sign-off Runs
===============

Each run is a whole run (``make signoff-LEVEL``), one at a time, with the
peak memory of its process tree.

=== ============ ========= ================================================= ======== =======
Run Level        Commit    Verdict                                           Wall     Peak
=== ============ ========= ================================================= ======== =======
1   base cluster 8c149ca   SIGNOFF PASS, 27 passed                           49 min   34.0 GB
2   base top     3a5a6ec   SIGNOFF FAIL, 26 passed; failed: crossings,       108 min  30.3 GB
                           levels; open: ir
3   ECO A        004c585   SIGNOFF PASS, 29 passed                           31 min   32.0 GB
    cluster
4   ECO A top    082bc88   SIGNOFF OPEN, 29 passed; open: ir                 100 min  37.0 GB
5   base cluster 2292304   SIGNOFF PASS, 27 passed                           19 min   33.2 GB
6   ECO A+B top  5a51faa   SIGNOFF FAIL, 28 passed; failed: electrical;      100 min  32.5 GB
                           open: ir
7   base top     5a51faa   SIGNOFF OPEN, 28 passed; open: ir                 90 min   30.6 GB
8   ECO A+B top  b47bb15   SIGNOFF OPEN, 29 passed; open: ir                 97 min   33.3 GB
=== ============ ========= ================================================= ======== =======

The base cluster's layout is that of the freeze, and its figures are those
of its earlier runs: setup +29.7 ps (SS func), hold +4.2 ps (FF), 70.0 mW,
drop 0.50%. The base top on the mended RTL reads setup +20.6 ps (SS func),
hold +16.7 ps (FF func), 432.69 mW, 12.006 hot-store visits a cycle in the
bench, 27 of 30 mutants and 18 of 20 control mutants killed, 100% of lines
and 98.8% of branches covered. Its run ran beside the own checks and CI.
The ECO A cluster reads setup +21.8 ps, hold +4.2 ps, 70.05 mW and 0.50%,
with 107 changed cells in the frozen check's count, and ran beside CI. The
ECO A top reads setup +20.8 ps (SS func), hold +14.1 ps (FF shift),
432.93 mW and 178 changed cells of 231, and passes crossings with the entry
of bits 28 to 31 (4 of 4 items). Its drop is the ``tool:`` row's 3.71% VDD
and 3.62% VSS at ``u_cluster0``.

Runs 6 to 8 ran alone on the machine, each beside nothing heavier than the
ECO A+B top's own checks and hand-off. Run 7 is the base top's whole run
with the entry of bits 28 to 31 and the cluster report of run 5: it passes
crossings (4 of 4 items, the same 16 crossings) and levels, and every other
check but the drop. It reads setup +20.6 ps (SS func, ``pt_w_data[249]``
into the pass-through), hold +16.7 ps (FF func, ``pt_w_data[51]``),
432.66 mW and 12.006 hot-store visits a cycle; the worst slew at SS is
109.6 ps against 320 ps. Its drop is the ``tool:`` row's 3.71% VDD and
3.62% VSS at ``u_cluster0``. Run 6 and run 8 are the ECO A+B top
(section 5).

Run 2 failed on two items that the layout does not decide:

::

   fail static/u_cluster*.res_data[26]: u_cluster*.res_data[26], u_cluster*.res_data[27]:
        matches no crossing that an earlier entry has not taken
   fail cdu_cluster: build/signoff/cdu_cluster/report.json says PASS, but changed since:
        rtl/common/cdu_reset_sync.sv, rtl/top/cdu.sv, rtl/top/cdu_dispatcher.sv, rtl/top/cdu_regs.sv

The merge writes the cluster field, bits 27:26, itself and reads it from no
cluster, so only bits 28 to 31 of each cluster's result bus cross, all 16 of
them into ``held_data`` (``crossings/crossings.tsv``), and no live bit does.
The entry names bits 28 to 31 from ``3572d91``. With it, crossings passed
in the ECO A top's whole run and, run alone (``--only crossings``, about 4
minutes each) at ``686270d``, on the base top and the ECO A+B top: 4 of 4
items each, and the same 16 crossings of bits 28 to 31. The cluster's report came
from run 1 at ``8c149ca``, whose testbench runs read the top's RTL before
the mend. Run 5 repeated the cluster's run on the mended RTL, alone on the
machine, and levels alone (``--only levels``) then passed on the base top.
The base top's whole run was not repeated. The drop is the ``tool:`` row's 3.71%
VDD and 3.62% VSS at ``u_cluster0``.

A first whole run of the ECO A top at ``79247e0`` stopped after 32 minutes
in its drop check when the disk filled (the hand-off folders were being
written beside it); it was started again at ``082bc88`` once space was
freed. A whole run of the ECO A+B top at ``e7e6e5e``, started beside CI, was
stopped after 12 minutes by the session's memory guard (under 1.5 GB free);
runs 6 and 8 took its place.

5 ECO B Read-Value Slew
=======================

Run 6, the ECO A+B top's first whole run on these layouts, failed the
electrical check at SS in both modes: three of the ECO B patch's cells, the
OAI21xp33 that forms the read value of bits 5 to 7 from the status flop
and the base's read value of those bits, drive the wire to the read data
mux (about 8.3 fF), and their output slew exceeds the Liberty limit::

   fail slew/func/SS: 6 pins over; worst _32684_/B2 0.3741 ns (at most 0.32),
        eco_b_read_value_3/Y 0.374 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst eco_b_read_value_3/Y 8.273 fF (at most 23.04)

The flow's final report of that layout listed the same six pins (up to
391.9 ps on its own extraction), but no check of the project judged a data
pin's slew: the flat timing check judged setup, hold and clock slew only.
Since ``0eaf3b4`` it also counts the pins over their slew and capacitance
limits at each corner and mode (``flow/check_flat_timing.tcl``), and it
fails on the layout of run 6:

::

   FAIL  flat_slew_SS_func    6 pins over their slew limit (SS func)
   FAIL  flat_slew_SS_shift   6 pins over their slew limit (SS shift)

The base top and the ECO A top pass it at SS and FF.

The mend (``b47bb15``) gives the three cells size xp5, of the same
footprint; the other ECO B cells and the change's count stay as they were
(29 added, 3 removed, 32 of 231). The rerouted top reads setup +20.68 ps
and hold +5.93 ps in the flow's final report, with no pin over a limit, and
``make eco-checks-eco_ab`` passes (flat setup +10.4 ps at SS func, hold
+5.1 ps at FF shift, no pin over a limit, clock slew at most 51.2 ps), as
do its equivalence (proved) and change report. Run 8 is the whole run of
this layout.

Run 8 passed every check but the drop, electrical included: the worst slew
at SS is now 308.9 ps at ``eco_b_status_next_1/C`` (the ``overflow_q[1]``
flop's output into the sticky bit's next-state gate), against 320 ps, and
the read values drive 8.3 fF. It reads setup +20.45 ps (SS func,
``pt_w_data[249]``), hold +0.98 ps (FF func), 432.94 mW and 32 changed
cells of 231 in the frozen check's count, with the frozen ports, pins, pin
order, outline and clock tree unchanged. Crossings passed 4 of 4 items and
levels passed on the ECO A cluster's report of run 3. The drop is the
``tool:`` row's 3.71% VDD and 3.62% VSS at ``u_cluster0``.

The smallest hold margin of the ECO A+B top is the ECO B read path of
``STATUS`` bit 4 at FF (from ``u_counters.overflow_status[0]`` through
``eco_b_read_status_0`` and ``eco_b_read_value_0`` into
``u_regs.s_axi_rdata[4]``): +0.98 ps in run 6, where the flow's report and
the flat timing check read +5.9 ps on the router's extraction, and +0.98 ps again in run 8. The
mend does not touch that path. It passes, with the least margin of any
level; the 5 ps between the flow's figure and the sign-off's were not
traced to their cause.
