=========
Run Table
=========

Each row is one run that decided something. Slacks are setup at SS in func
mode, on placement-estimated wires up to row 5 and row 6, on extracted
parasitics from row 7 on; hold is the worst of SS and FF from row 9 on, and
of both modes from row 18 on.

==== ======================== ========= ============ ========== ============ ======= ===== ========= ==========================
Run  Level and stage          Commit    WNS (ps)     TNS (ps)   Hold         Overfl. DRC   Area um2  Record
==== ======================== ========= ============ ========== ============ ======= ===== ========= ==========================
1    cluster synthesis, L=4   4b760b0   +3 (est.)    n/a        not run      n/a     n/a   8,784     trial_synthesis.rst
2    cluster synthesis, L=5   4b760b0   +4 (est.)    n/a        not run      n/a     n/a   11,147    trial_synthesis.rst
3    cluster placement        3568356   -171.75      -637.75    not run      0       n/a   12,747    placement.rst
4    cluster placement        e380794   -1.32        -2.11      not run      0       n/a   12,747    placement.rst
5    top placement            3568356   -506.32      -352,826   not run      14 (1)  n/a   6,239     placement.rst
6    top placement, M4 est.   779ae35   +5.66 (2)    0          not run      n/a     n/a   n/a       routing.rst
7    cluster routed, SS       8def8a0   +23.80       0          +16.24       0       0     n/a       routing.rst
8    top routed               779ae35   -2.14        -2.14      -249.93      0       0     n/a       routing.rst
9    cluster routed, SS+FF    10a294f   +31.43       0          +9.59        0       0     13,602    routing.rst
10   top routed               10a294f   -0.65        -0.71      +9.60        0       0     n/a       routing.rst
11   top routed, no SLVT      a4b8d89   -35.68       -287.23    +9.79        0       0     n/a       routing.rst
12   cluster sign-off         99ece62   +31.27       0          +9.27        0       0     13,602    signoff.csv
13   top routed               99ece62   +12.21       0          +18.79       0       0     n/a       routing.rst
14   top routed               24079e2   +4.77        0          +20.26       0       0     n/a       routing.rst
15   top sign-off, partial    24079e2   -0.88        -0.88      -1.53        0       n/a   n/a       routing.rst
16   cluster, M5 at 2.7 um    ef6b0be   +17.90       0          +10.17       0       0     13,602    second_pass.rst
17   cluster ir and slack     ef6b0be   +17.78       0          +9.11        0       n/a   13,602    second_pass.rst
18   top routed, shift stage  29b46c6   +15.92       0          +10.94       0       0     n/a       second_pass.rst
19   top routed, 20 ps margin 6c501eb   +23.61       0          +10.32       0       0     n/a       second_pass.rst
20   cluster sign-off, whole  6c501eb   +17.78       0          +9.11        0       0     13,602    signoff.csv
21   top sign-off, whole      6c501eb   +17.47       0          +9.83        0       0     6,568     signoff.csv
22   top routed, hold output  5143d9a   +18.22       0          +10.09       0       0     n/a       second_pass.rst
23   top routed, skew stage   fb05ea1   +17.6 (3)    0          +10.1 (3)    0       0     n/a       second_pass.rst
24   cluster sign-off, whole  5143d9a   +17.78       0          +9.11        0       0     13,602    signoff.csv
25   top sign-off, whole      fb05ea1   +15.99       0          +9.26        0       0     6,953     signoff.csv
26   cluster routed, recovery fed7259   +23.70       0          +5.12        68 (4)  0     13,331    cell_recovery.rst
27   top routed, recovery     fed7259   +41.47       0          +11.26       51 (4)  0     n/a       cell_recovery.rst
28   cluster sign-off, whole  d079f72   +29.73       0          +4.19        68 (4)  0     13,331    signoff.csv
29   top routed, 20 ps hold   6cb9284   +36.51       0          +20.27       51 (4)  0     n/a       cell_recovery.rst
30   top sign-off, whole      6cb9284   +38.34       0          +14.80       51 (4)  0     6,446     signoff.csv
31   ECO A cluster, routed    eedf5a6   +4.83        0          +5.12        n/a     0     n/a       eco_first.rst
32   ECO A top, routed        eedf5a6   +23.02       0          +10.85       n/a     0     n/a       eco_first.rst
33   ECO B top, routed        eedf5a6   +23.05       0          +10.83       n/a     0     n/a       eco_first.rst
34   ECO A cluster, routed    85cdba2   +21.24       0          +5.12        n/a     0     n/a       eco_freeze.rst
35   ECO A top, routed        85cdba2   +21.56       0          +12.51       n/a     0     n/a       eco_freeze.rst
36   ECO A+B top, routed      85cdba2   +21.40       0          +12.58       n/a     0     n/a       eco_freeze.rst
37   ECO A cluster sign-off   85cdba2   +22.29       0          +4.19        n/a     0     13,347    signoff.csv
38   ECO A+B top sign-off     73d6715   +12.59       0          +7.42        n/a     0     n/a       signoff.csv
39   ECO A top sign-off       4a4dc95   +25.46       0          +7.41        n/a     0     n/a       signoff.csv
40   ECO A+B top sign-off     068067f   +25.28       0          +7.42        n/a     0     n/a       signoff.csv
41   top sign-off, whole      d0bd273   +38.34       0          +14.80       n/a     0     6,446     signoff_schedule.rst
42   ECO A cluster sign-off   e5ee7df   +22.29       0          +4.19        n/a     0     13,347    signoff_schedule.rst
43   ECO A top, gate patch    b6b69ac   +18.28       0          +18.29       n/a     0     n/a       eco_gates.rst
44   ECO A+B top, gate patch  b6b69ac   +18.38       0          +17.67       n/a     0     n/a       eco_gates.rst
45   ECO A top sign-off (5)   9213501   +18.69       0          +14.82       n/a     0     6,469     eco_gates.rst
46   ECO A cluster sign-off   9213501   +22.29       0          +4.19        n/a     0     13,347    eco_gates.rst
47   ECO A+B top sign-off     9213501   +18.88       0          +14.82       n/a     0     6,473     eco_gates.rst
48   ECO A top sign-off       9213501   +18.69       0          +14.82       n/a     0     6,469     eco_gates.rst
49   top routed, mended RTL   86004cf   +20.70       0          +20.01       n/a     0     n/a       design_faults.rst
50   ECO A top, port 1        86004cf   -25.80 (6)   -38.17     +19.84       n/a     0     n/a       design_faults.rst
51   ECO A top, port 2        86004cf   +20.69       0          +19.99       n/a     0     n/a       design_faults.rst
52   ECO A+B top, port        86004cf   +20.68       0          +5.94        n/a     0     n/a       design_faults.rst
53   cluster sign-off, whole  8c149ca   +29.73       0          +4.19        n/a     0     13,331    design_faults.rst
54   top sign-off, whole (7)  3a5a6ec   +20.60       0          +16.66       n/a     0     6,354     design_faults.rst
55   ECO A cluster sign-off   004c585   +21.78       0          +4.19        n/a     0     13,346    design_faults.rst
56   ECO A top sign-off       082bc88   +20.76       0          +14.14       n/a     0     6,378     design_faults.rst
57   cluster sign-off, whole  2292304   +29.73       0          +4.19        n/a     0     13,331    design_faults.rst
58   ECO A+B top sign-off (8) 5a51faa   +20.45       0          +0.98        n/a     0     6,382     design_faults.rst
59   top sign-off, whole      5a51faa   +20.60       0          +16.66       n/a     0     6,354     design_faults.rst
60   ECO A+B top, xp5 reroute b47bb15   +20.68       0          +5.93        n/a     0     n/a       design_faults.rst
61   ECO A+B top sign-off     b47bb15   +20.45       0          +0.98        n/a     0     6,382     design_faults.rst
==== ======================== ========= ============ ========== ============ ======= ===== ========= ==========================

(1) Global-route estimate: 14 gcell edges over by one track, all in the
centre of the middle strip. Area is standard-cell area without macros.
(2) After repair on a wire estimate of M4's resistance, the re-pipelined miss
path; run 5's estimate read -234 ps on the same terms.
(3) Flat timing of both levels' netlists and parasitics (``make
checks-final``), SS setup and FF shift hold; the flow's own report at
6_final read +4.55 ps, because its constraints are read before extraction
and the input budgets then take a delayed register as their reference pin.
(4) Global-route gcell edges over the adjusted capacity, all with free
tracks. From row 26 on, the flow's final report reads the constraints after
extraction; at the cluster it reads about 6 ps less setup than the
sign-off, on the router's own extraction (``runs/closure.rst``, section 3).
(5) Started before the ECO A cluster's report existed, which its power,
drop and level checks read: those three ended in an error and every other
check passed (``runs/eco_gates.rst``, section 5).
(6) Routed, before the repair that took the change to 326 cells; rows 49
to 52 are the flow's own reports after routing and fill, at 86004cf's
layouts. (7) SIGNOFF FAIL on crossings (an entry that named two bits with no
crossing) and levels (the cluster's report predated the mended top RTL that
its bench reads); open on ir (``runs/design_faults.rst``, section 4).
(8) SIGNOFF FAIL on electrical: six pins of the ECO B read values over the
slew limit at SS (``runs/design_faults.rst``, section 5); open on ir.
