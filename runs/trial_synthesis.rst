======================================
Trial synthesis at four and five lanes
======================================

1 Run
=====

The cluster was synthesized alone at LANES = 4 and LANES = 5, from the same
RTL, to set the lane count nearest the plan's 68,000 cells. The parameter was
given to synthesis for this trial only; the RTL keeps its default of four and
no instantiation overrides it. Both runs used the functional constraints of the
cluster at 909 ps and the project's synthesis settings (LVT, RVT and SLVT at
SS, registers kept with their names and polarity, scan flops and DFFHQx4
barred).

::

    make synth-cluster SYNTH_PARAMETER_cluster=LANES=4 SYNTH_DIR=build/synth/trial-lanes4
    make synth-cluster SYNTH_PARAMETER_cluster=LANES=5 SYNTH_DIR=build/synth/trial-lanes5

The RTL was the working tree on commit 4b760b0, before the cluster RTL was
first committed; the sha256 of the cluster's source files in order was
``e699a495...af456`` for both runs.

2 Results
=========

The counts below are those of the synthesized netlists. Cells include the six
memories; logic excludes flops, buffers, inverters, clock gates and ties. Area
is that of the standard cells, without the memories.

======================  ==========  ==========
Figure                  LANES = 4   LANES = 5
======================  ==========  ==========
Cells                   50,802      64,865
Flops                   17,380      21,639
Logic                   23,195      31,054
Inverters               9,912       11,767
Buffers                 19          37
Clock gates             289         361
SLVT share              5.6%        5.5%
Cell area (um2)         8,784       11,147
Estimated setup slack   +3 ps       +4 ps
======================  ==========  ==========

Each lane adds about 14,000 cells, of which 4,260 are flops. The slack is
synthesis's own estimate of the layout, before placement and clock tree.

3 Notes
=======

At four lanes the flop count is within 2% of the plan's 17,000, and the other
cells are 33,400 against the 51,000 estimated. Five lanes come nearest to
68,000 cells (3,100 under, against 17,200 under at four). The RTL's default
was then set to five (commit a4bae80). The sustained workload at five lanes
was not part of this run.
Placement, the clock tree, repair and scan will add to both counts; no layout
was run for this trial.
