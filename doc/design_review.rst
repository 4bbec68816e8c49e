==============================================
Sphere-Octree Collision Unit: Design Review
==============================================

The architecture plan was reviewed before design work by working concrete cases
through it, and the refined architecture was reviewed again before RTL. Each fault
found is listed below with its failing case, its severity, the fix now in the
specification and the RTL (or the reason for no change), and the testbench run
(``+test=NAME``) or flow run that covers it. Whether a covering test passes is
recorded in runs/ and in the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 38 8 34 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - clk_axi was made inside the unit and no port carried it. A master that divides clk in the other phase sees its inputs 0.909 + 0.818 = 1.727 ns after the capture edge, which leaves 64 ps inside, and a master on clk sees each handshake twice.
     - high
     - clk_axi is forwarded on the output ``s_axi_aclk``, and the ``s_axi_*`` budgets count from that pin.
     - test: regs, reset_axi. run: timing of s_axi_* against s_axi_aclk at SS and FF.
   * - With both resets applied the divider was held, so the register block, which resets synchronously, saw no edge and its readies took random values.
     - high
     - The divider never stops, and the first cycle of a core reset and the first cycle after it clear it. Ready and valid outputs are forced to 0 during their domain's reset, the AXI4-Lite ones by the synchronizer's hold output from the fall of the pin, also while clk_axi has no known phase.
     - test: reset_both, reset_axi. run: four-state simulation after reset.
   * - The pass-through registers reset with the core, so a core reset dropped beats and credits and the neighbours' credit pool shrank with every reset.
     - high
     - The pass-through has no reset. The minimum reset length covers its two-cycle refill.
     - test: passthrough, reset_core.
   * - Clusters 0 and 3 request bank 15 in one cycle. Holding cluster 0 with a ready needs a 1,270 um round trip in one cycle, and holding the request at the bank lets banks 0 and 15 answer cluster 0 in the same cycle on one response bus.
     - high
     - A request buffer per bank and cluster is filled against the cluster's credit for that bank, and arbitration reads only the buffers. Read data waits in an output register per cluster, and a gather arbiter per cluster takes one word a cycle on a registered pick. The uncontended miss takes 8 cycles, the requirements' bound.
     - test: miss_bank, random_miss. run: flat timing at SS and FF.
   * - A one-cycle event launched between two clk_axi edges was missed by the register block, and a write-1-to-clear lasting two clk cycles could erase a new event.
     - medium
     - Events are counted and held in clk flops. A write reaches clk logic as a one-cycle strobe, and a set wins over a clear.
     - test: regs, ecc.
   * - The top left reset before the clusters, so a load beat accepted at once was lost in a cluster still in reset and later spheres read an unwritten node.
     - medium
     - The top leaves reset in the same cycle as the clusters, and ``sph_ready`` and ``load_ready`` rise only after that.
     - test: reset_core, reset_both.
   * - Under a node with occupancy 1011_0110, after descending to child 2, the stack entry held the base and the pending children 5 and 7 but not the mask needed to find child 7 at base + 4.
     - medium
     - Each stack entry also holds the node's mask of stored children. The estimates grew to 17,000 flops and a 175 x 150 um cluster.
     - test: directed, random.
   * - A limit of 0.6 visits per lane per cycle fails at five lanes, where four banks give 0.610 and one lost slot per sphere refill gives about 0.58.
     - medium
     - The limit is set on the unit at 9.6 hot-store visits a cycle. Each lane prefetches its next sphere, and the workload fills the queues first and uses spheres of at least 16 visits.
     - test: workload. run: trial synthesis at LANES 4 and 5.
   * - The locked cell ceilings of 136,000 and 60,000 are twice the estimates of 68,000 and 30,000.
     - medium
     - No change. The ceiling bounds synthesis, whose settings alone move the count by half. The size is held by LANES and by the project's placed-cell count against the estimates.
     - run: trial synthesis at LANES 4 and 5, placed-cell count in make signoff.
   * - The reset synchronizer's output asserted in the middle of a cycle and reached the synchronous logic and the divider as data, unsynchronized.
     - high
     - Two retiming flops follow each synchronizer, so assertion is synchronous too. The minimum reset length of 8 clk cycles covers them. The register block's hold output, which falls with ``s_axi_aresetn`` without a clock edge, gates only its five ready and valid outputs. Its flops take a copy that falls at the first edge after the pin, and a transfer taken at that edge never completes.
     - test: reset_core, reset_axi, reset_both. run: the reset hold check (no flop's data or enable depends on the asynchronous hold, every revision) and the pin-to-output delay in flat timing.
   * - A sphere could be accepted between two beats of a tree load and traverse a half-written tree.
     - high
     - A load lasts until the beat with ``last`` (``load_data`` bit 47), and ``sph_ready`` stays 0 until that beat is written in every store.
     - test: load_arb.
   * - A continuous sphere stream could hold a tree load off indefinitely.
     - medium
     - A waiting load beat closes ``sph_ready``. One traffic arbiter decides, and at an idle unit the load goes first.
     - test: load_arb.
   * - The rule for LANES (nearest 68,000 cells) could choose a lane count that cannot reach 9.6 visits a cycle.
     - medium
     - LANES is chosen only among 4 and 5, the counts that can reach 9.6, nearest to 68,000 cells, and confirmed by the workload.
     - test: workload. run: trial synthesis at LANES 4 and 5.
   * - With ECO A on and full queues, poses of 40 spheres take the tags 0, 1, 2, 3, 0 in turn. About 650 spheres are in flight and a sphere takes about 850 cycles to its result, so when the first hit of a pose sets kill bit 0, queued spheres of three later tag-0 poses are answered KILLED although they touched nothing. One deep sphere that hits after the next tag-0 pose start does the same with empty queues.
     - high
     - An interface rule, no hardware. With ``pose_exit_en`` set, a pose start of tag p is offered only after every result of the previous pose of tag p has been transferred, so at most four poses are in flight. The kill bit is set at the edge of the result's transfer on ``res_*``, not from the registered accept one cycle later, so a pose start offered after that transfer always clears it.
     - test: a pose that touches nothing, offered under the rule right behind a pose of the same tag that hits, returns its true results. A port check of the testbench fails on a master that breaks the rule.
   * - With ``CTRL[0]`` at 1 a hit of a tag-2 pose sets kill bit 2, and then the register block is reset alone or ``CTRL[0]`` is written 0. Only a tag-2 pose start or a core reset clears the bit, and a master with the pose exit off leaves pose start at 0, so every later tag-2 sphere returns KILLED with no hits.
     - high
     - The kill mask is held at 0 while ``pose_exit_en`` is 0, so a register block reset, which clears ``CTRL[0]``, clears the mask too.
     - test: ``s_axi_aresetn`` alone, and ``CTRL[0]`` written 0, each while a kill bit is set in mid-traffic, followed by spheres of that tag whose results match the model.
   * - The change table claimed provisions that the base lacks. The lanes' result FIFOs are 25 bits wide and drive bit 25 as a constant 0, the dispatcher has no result path, the merge has four inputs and the register block keeps no write path for STATUS. By a rough count both changes add about 110 cells to a cluster and 200 at the top, within 0.5% of each level but with little room for moved cells at the top.
     - medium
     - The specification's change table lists what each change adds per level (the lanes' KILLED bit through their result FIFOs, the dispatcher's result register and the merge's fifth input, the STATUS write path) with an estimate in cells against 0.5% of the frozen level's cells. New flops go on existing clock leaves of the same gating, near their logic, and into the existing chains.
     - run: the change report of each revision (cells added, removed, resized and moved per level against 0.5%), and the scan shift simulation with the new chain lengths.
