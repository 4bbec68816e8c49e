=================================
Sign-Off Run Times and Memory Use
=================================

Two whole sign-off runs were repeated with a sampler that summed the
resident memory of the run's process tree every 15 s and logged the
machine's load every 30 s. They show why ``make signoff`` runs its five
whole runs one after another and why it takes about nine and a half hours
(row ``make_signoff_hours``).

1 Runs
======

The base top ran with ``make signoff-top`` at ``d0bd273`` (11 jobs), and
the ECO A cluster with the command of ``make signoff-eco_a-cluster`` at
``e5ee7df`` (10 jobs), the latter beside a CI run. Both gave the verdicts
and figures of their earlier runs.

============================ ================================ ================================
Figure                       Base top (``d0bd273``)           ECO A cluster (``e5ee7df``)
============================ ================================ ================================
verdict                      SIGNOFF OPEN, 28 passed, open:   SIGNOFF PASS, 29 passed
                             ir (tool row ``cdu:ir``)
setup, hold                  +38.3 ps SS, +14.8 ps FF         +22.3 ps SS, +4.2 ps FF
static drop                  3.71% VDD, 3.62% VSS at          0.50%
                             ``u_cluster0``, as before
wall time                    170 min                          47 min (36 alone)
peak of the process tree     31.3 GB                          30.8 GB
============================ ================================ ================================

The drop check of the sign-off command 1.6d gave the same figure at the
same node as every earlier top run, so the tool row stands.

2 Memory over a Run
===================

The peak of each interval of the two runs is listed below.

================== ==================== ===================== =====================
Interval           Base top             Interval              ECO A cluster
================== ==================== ===================== =====================
0 to 60 min        12.9 to 18.5 GB      0 to 5 min            15.5 GB
60 to 110 min      25.8 to 31.4 GB      5 to 25 min           25.7 to 30.4 GB
110 to 170 min     23.6 to 29.0 GB      25 to 47 min          10.4 to 20.2 GB
================== ==================== ===================== =====================

In its first hour the top runs the bench, mutants, parasitics, the grid and
the timing sessions one or two at a time, at a load of 3 to 6. From the
second hour the sign-off command's own process holds 15 to 27 GB while the
drop, DRC and routing checks run beside it, and the last 40 minutes are
the routing check's tiles on one thread (load about 2). The cluster's peak
comes early, from its parallel timing sessions of about 2.8 GB each.

3 Schedule
==========

A second top or cluster run fits beside a top run only in the top's first
hour, and only once the cluster has passed its own peak (about 38 GB
together). Starting each top 25 minutes after a cluster would save about an
hour of the 9.4 hours, and any other overlap passes the 47 GB of the machine.
The runs are bound by memory and by the command's serial checks, not by
cores, so more jobs do not shorten them. ``make signoff`` keeps the runs in
sequence and takes its own checks beside them.

4 Hand-Off Check
================

``make check-handoff`` (from ``e067639``) compares each hand-off folder with
the checksums that its revision's sign-off reports recorded for the files
they read. All three folders passed with 10 files as signed off (the GDS of
both levels, the cluster's LEF and SS, TT and FF views, and the four SDC
files) and 12 not read by any sign-off run (the netlists, the SPEF and the
top's own views). The top's sign-off reads the cluster's views, so each top
was timed against the views handed off with it. The base top's GDS was
rebuilt from its DEF on the way and came out byte-identical. The check's
failing case, the ECO A folder judged against the base's reports, fails on
the cluster's GDS, views and the top's GDS.
