===================================
Surviving Mutants: Tests and Proofs
===================================

1 Method
========

The sign-off's last whole mutant runs left eight survivors, four at the top
(0, 1, 11 and 107) and four at the cluster (5, 16, 98 and 101). Each was
applied by hand to a copy of the RTL. The patches ``tests/mutants/survivor_N.patch``
are unified diffs against the repository root. They add a parameter
``MUTANT`` to the modules on the path to the mutated instance, so that the
change reaches the one instance that the draw named: lane 0 of cluster 3 for
survivor 0, the decoder of gather 0 for survivor 1, cluster 3 for 11 and 107,
and cluster 0, the instance named by the cluster's bench, for 5, 16, 98 and
101. A forced term is forced only in the place that the draw names, and the
rest of the expression keeps its frozen form. For survivor 16 that is the
argument of ``lowest_bit`` on line 94 of the sphere queue, not the test on
line 93. For survivor 101 only the load of ``output_data`` changes, not that
of ``skid_data``.

Each survivor was first given a testbench check taken from the specification.
Where no port can show the change, the mutated unit was proved equal to the
frozen RTL instead. ``tools/mutant_proofs.sh`` applies the patch, synthesizes
the unit with ``MUTANT`` set, writes the frozen RTL as the reference and runs
the equivalence checker. Sequential units start from a reset of 8 clk cycles,
the specification's minimum, with ``test_mode`` at 0 and registers matched
freely, and every pass comes with a checked certificate. After that first
reset ``rst_n`` is a free input. Synthesis may not choose power-up values for
these netlists. A first proof of survivor 5 that allowed it differed at
``res_data[25]``, an unreset bit that synthesis had tied. A unit alone differs
where its surroundings keep an input within bounds, so some proofs run on a
small wrapper in ``tests/mutants`` that states those bounds.

2 Outcomes
==========

The table below gives the outcome of every survivor.

========= ========================================== ============================================
Survivor  Mutant                                     Outcome
========= ========================================== ============================================
top 0     lane prefetch flag without its reset       proved with open tools, resets of 8 cycles
top 1     SEC-DED position limit 39 for 38           proved with the load encoder and ERR_INJECT
top 11    sphere queue's write_last reset to 1       proved, sphere queue alone
top 107   hot crossbar mask moves on a load write    proved with lanes idle during load writes
cl. 5     cluster load_valid without its reset       proved with no load word during a reset
cl. 16    sphere queue request bit 4 forced          proved, sphere queue alone
cl. 98    miss port mask moves without a grant       killed by the miss port order check
cl. 101   result arbiter loads data when not taken   proved with data read only while valid
========= ========================================== ============================================

3 Tests
=======

3.1 Miss Port Order
-------------------

The specification states that the miss port chooses among its lanes by
rotating priority. ``tb/cdu_tb_miss_order.sv`` is bound into every miss port
and holds that each grant goes to the lowest eligible lane above the last
granted lane, or to the lowest eligible lane where none lies above, however
many cycles without a grant lie between. A lane is eligible when it requests
and its bank holds its credit, which the check reads from the port, so only
the order is judged. Survivor 98 returns the rotation to lane 0 after every
cycle without a grant.

The bench was run with ``tests/run_bench.sh`` on the patched copy and on the
frozen RTL. The table below lists the runs that the check failed.

======================= ============ ================= =================
Run                     Frozen RTL   Mutant, Verilator Mutant, four-state
======================= ============ ================= =================
random_miss, seed 2     pass         FAIL              FAIL
miss_bank               pass         FAIL              FAIL
ecc                     pass         FAIL              FAIL
load_arb                pass         FAIL              FAIL
other eight runs        pass         pass              pass
======================= ============ ================= =================

The first error in the Verilator run of miss_bank was a grant to lane 1 at
cycle 623, with lanes 1 and 4 eligible after a grant to lane 2.

3.2 Loads Kept Apart
--------------------

``tb/cdu_tb_load_apart.sv`` is bound into every hot crossbar and holds that
no lane requests a hot-store read in a cycle that writes a load word. This is
the traffic arbiter's rule seen at the crossbar, and it is the premise of the
proof of survivor 107. The check was seen to fail on a copy whose load write
was also raised by lane requests (directed run in the four-state simulator,
first error at cycle 126 in cluster 2). Both checks read signals inside the
cluster, so they are listed in ``tb/bench.f`` beside the miss probe and stay
out of the sign-off's bench, which reads ports only.

4 Proofs
========

4.1 Results
-----------

The proofs were run with ``tools/mutant_proofs.sh build/mutant_proofs`` on
four threads, and the six proofs and two controls took 2 min 53 s. The table
below lists the unit of each proof and what its wrapper assumes.

========= ================== ================================================ ==========
Survivor  Unit               Wrapper                                          Result
========= ================== ================================================ ==========
1         secded_path        encoder, ERR_INJECT mask, decoder (no flops)     equal
11        cdu_sphere_queue   none, 5 lanes                                    equal
16        cdu_sphere_queue   none, 5 lanes                                    equal
101       result_port        ``res_data`` taken only with ``res_valid``       equal
107       hot_xbar_apart     lane requests held at 0 during a load write      equal
5         cluster_load       ``hld_valid`` at 0 while ``rst_n`` is low            equal
0         lane_reset         see section 4.4                                  no answer
========= ================== ================================================ ==========

Three controls show that the checker sees each change without its
surroundings. The decoder alone (``control_1``), the crossbar alone
(``control_107``) and the lane alone (``control_0``) were all found unequal,
the crossbar at ``bank_row[0]`` and the lane at ``hs_req`` in frame 24.

4.2 What the Wrappers Leave Out
-------------------------------

Survivor 1 gives a word with an odd number of errors and syndrome 39 the
flag of a corrected word. A load writes the encoder's codeword with at most
two bits flipped by ERR_INJECT, which has two bit fields, so such a word never
reaches the decoder. The proof takes the full store and the read path to carry
the word unchanged. A node address that no load has written can hold any
word, and the specification gives no outcome for such a read, nor for three
flipped bits, so no test can be derived. A test would need the specification
to state that an odd error whose syndrome lies above 38 is uncorrectable.

Survivors 11 and 16 need no surroundings. Survivor 16 forces a bit only in
the argument of ``lowest_bit``, which is read only when the masked requests
are not 0, and the lowest set bit then lies at or below bit 4.

Survivor 101 changes ``output_data`` only in cycles where ``res_valid`` falls.
The result merge at the top loads a cluster word only with its valid, so the
wrapper compares ``res_data`` only while ``res_valid`` is 1.

Survivor 107 moves a bank's rotation when a load write takes the bank from a
lane. The wrapper holds the lane requests at 0 while ``load_valid`` is 1,
which the check of section 3.2 holds in every run of the bench. The patch
forces the term in all four banks, so the proof covers a draw in any one of
them. It does not cover the dispatcher's traffic rule itself.

4.3 Survivor 5
--------------

Survivor 5 leaves ``load_valid`` without its reset, so that it follows
``hld_valid`` through a reset. At the top, the load handler's ``hld_valid``
flop takes the pipelined core reset in the same cycles as the clusters, so it
is 0 in every reset cycle but the first. The wrapper ``cluster_load.sv``
holds ``hld_valid`` at 0 while ``rst_n`` is low, and the whole cluster (five
lanes, memories compared at their pins) was proved equal in 52 s, synthesis
included. This leaves out a reset that cuts a load short. The mutant then writes the beat in flight
into the hot store of cluster 0 in the first reset cycle, where the frozen
RTL drops it. The interface specification leaves the stores of a cut load
partly written and requires the tree to be loaded again, so the extra word
belongs to a load whose words no traversal may rely on.

4.4 Survivor 0
--------------

Survivor 0 drops the reset term of ``prefetch_ready`` in one lane. Two runs
on the lane found two differences, neither of which the cluster can
show. One needs the lane's reset to fall for a single cycle after the first
reset, which the specification's minimum reset length rules out. The other is
the address output of an idle context, which the crossbar and the miss port
read only with its request. The wrapper ``tests/mutants/lane_reset.sv`` holds
every reset for at least 8 cycles (``reset_length.sv``) and passes addresses
and the result word only with their request or valid. On this wrapper the
checker gave no answer in any of the five runs listed below. The fifth ran
on one thread, since one thread had proved the changed cluster where four
gave no answer; it found no relation between the registers in its hour
(``PROOF_THREADS=1 PROOF_WALL=3600 tools/mutant_proofs.sh DIR 0``) and found
no run that tells the designs apart either.

===================================================== ============ ==============
Run on ``lane_reset``                                 Time         End
===================================================== ============ ==============
from a reset, power-up values chosen by synthesis     32 min       stopped
mutant's power-ups as the frozen RTL's, same netlist  15 min       budget spent
mutant's power-ups as the frozen RTL's, none chosen   25 min       budget spent
from a reset, unreset registers set after it          8 min        budget spent
the third form again on one thread (``e21f8e2``)      54 min       budget spent
===================================================== ============ ==============

The flag takes an idle context once during the reset, which leaves that
context's address, level and hit count at 0, and the checker found no
relation between the registers that covers this.

Since the checker gave no answer, the survivor was proved with the open tools
(Yosys, sby and ABC) instead. ``tests/mutants/prove_survivor_0.sh`` builds the
lane of ``rtl/`` and the lane of a patched copy, each inside ``lane_reset.sv``
with ``reset_length.sv``, and joins them in one miter (``lane_pair.ys``,
``lane_miter.sv``). Both lanes power up in the same unknown state, ``rst_n``
is low for the first 8 cycles and free after that, and ``test_mode`` is 0.
Every output that the wrapper passes is asserted equal in every cycle, the
first included. The stack's latch clock gates are read as clock enables,
which is exact while ``test_mode`` is 0, with the gate taken from the
testbench's cell model.

The lanes differ only in idle contexts. The table below gives the relation
that the proof holds between them from the second cycle on, with the facts
of the frozen lane that it needs. A context is busy when one of ``hot``,
``miss`` and ``sleep`` is set, and the stage data are the tester's
registers, the node words, the stack reads and the results of stage N.

=================================== ============================================
Registers                           Relation
=================================== ============================================
``addr``, ``level``, ``hits``       equal while the stage's context is busy
stage data                          equal while the stage's context is busy
``a_child``                         equal while ``a_moved`` is 1
``head_data``                       equal while ``rs_valid`` is 1
``prefetch_ready``                  equal, or 1 in the mutant alone in the first
                                    cycle of a reset while stage N is idle
every other register                equal, the stacks included
frozen lane alone                   a visit, an exit or a stack write belongs to
                                    a busy context, and no sphere is held while
                                    the reset counter runs
=================================== ============================================

On the whole pair neither yices nor z3 finished the step of induction in 45
minutes, so the pair is reduced speculatively. The mutated lane's logic
reads each register from the frozen lane where the relation holds the two
equal and its own register elsewhere, while the relation is asserted on the
mutated lane's own registers. As long as the relation holds, the reduced pair
runs exactly as the real pair, so the relation and the outputs proved on the
reduced pair hold for the real one. The tester's arithmetic and the stack
read of the mutated lane are cut as well. Each takes the frozen lane's result
when the operands agree and a free input otherwise, which covers the real
result because both lanes share that RTL (the patch touches only
``prefetch_ready``).

The runs are listed below, each on one thread. The first four were made on
the miter while it was built up and ended without an answer. The others are
those of ``tests/mutants/prove_survivor_0.sh DIR TASK`` on ``29d5e20``.
``make mutant-proof-0`` runs the induction and the three bounded runs, which
took 8 min 32 s together.

==================================================== =============== ========== ===========================
Run                                                  Task            Time       End
==================================================== =============== ========== ===========================
ABC PDR, whole pair, outputs only                                    45 min     stopped, frame 19
k-induction, whole pair with the relation, yices                     45 min     stopped
the same on z3                                                       45 min     stopped
reduced pair without the stack read cut                              22 min     stopped
k-induction of depth 1, reduced pair                 induction       22 s       proved
reduced pair from reset, 16 cycles                   relation_bmc    6 min 45 s passed
whole pair from reset, outputs only, 20 cycles       bmc             37 s       passed
the same with a reset of a single cycle allowed      bmc_short       30 s       counterexample, cycle 12
k-induction with a reset of a single cycle allowed   induction_short 9 s        step fails, flag relation
ABC PDR, whole pair, outputs only                    pdr             45 min     stopped, frame 21
==================================================== =============== ========== ===========================

The runs with a single-cycle reset set ``CYCLES`` of ``reset_length.sv`` to 1
and must not pass. In the counterexample the lanes take a sphere after the
first reset, and ``rst_n`` falls for one cycle while the sphere waits in
``prefetch_raw``. The mutated lane keeps its flag through that reset and
takes the sphere after it, so at cycle 12 it raises ``sq_req`` and ``hs_req``
where the frozen lane raises neither. The induction with the same reset fails
its step on the relation of ``prefetch_ready``, since the flag can then
differ after the reset has ended.

The proof covers the lane under the wrapper's two rules, and it compares RTL
with RTL, where the checker's runs compared the synthesized mutant with the
RTL. The rules come from the specification's minimum reset length and from
the crossbar, the miss port and the result arbiter, which read an address or
a result only with its request or valid. Neither is proved here. Both lanes
power up alike, as in the checker's third form, and that the cut blocks
compute the same function in both lanes is read from the patch, not checked
by a tool. From ``make mutant-proofs`` on, ``tools/mutant_proofs.sh``
sends survivor 0 to this proof (the induction and the single-cycle reset's
bounded run, which must give its counterexample) in place of the checker;
the two runs took 18 s and 20 s there. ``make mutant-proofs THREADS=4`` at
``5b3f737`` proved all seven survivors (0, 1, 5, 11, 16, 101 and 107) in
2 min 38 s.

5 Bench on the Frozen RTL
=========================

The whole bench was run once more on the frozen RTL with both new checks
(``tests/run_bench.sh``). All twelve Verilator runs and all fifteen runs of
the four-state simulator passed, in 3 min 11 s on four threads, and the
hot-visit figure stayed at 12.065 per cycle. The patched copy of survivor 98
was run again with the final checks and failed the same eight runs, first at
cycle 623 in the Verilator run of miss_bank.

6 Open Points
=============

Survivor 0 has no test, and its proof (section 4.4) runs on the open tools
outside the sign-off, whose mutants check will go on counting it. That check
will also go on counting survivor 98, since the new checks are bound inside the
cluster and its bench reads the ports alone. Survivor 1 can only be tested
once the specification gives the outcome of an odd error whose syndrome lies
above 38. The proofs of survivors 5 and 107 rest on the top's reset pipeline
and traffic rule, which are not proved here, and none of the patched copies
of survivors 0, 1, 5, 11, 16, 101 and 107 was run through the bench again.
