=========
Run Table
=========

Each row is one run that decided something. Slacks are setup at SS in func
mode with placement-estimated wires; hold, overflow and DRC need the clock
tree and routing, which no run has reached yet.

==== ======================== ========= ============ ========== ============ ======= ===== ========= ==========================
Run  Level and stage          Commit    WNS (ps)     TNS (ps)   Hold         Overfl. DRC   Area um2  Record
==== ======================== ========= ============ ========== ============ ======= ===== ========= ==========================
1    cluster synthesis, L=4   4b760b0   +3 (est.)    n/a        not run      n/a     n/a   8,784     trial_synthesis.rst
2    cluster synthesis, L=5   4b760b0   +4 (est.)    n/a        not run      n/a     n/a   11,147    trial_synthesis.rst
3    cluster placement        3568356   -171.75      -637.75    not run      0       n/a   12,747    placement.rst
4    cluster placement        e380794   -1.32        -2.11      not run      0       n/a   12,747    placement.rst
5    top placement            3568356   -506.32      -352,826   not run      14 (1)  n/a   6,239     placement.rst
==== ======================== ========= ============ ========== ============ ======= ===== ========= ==========================

(1) Global-route estimate: 14 gcell edges over by one track, all in the
centre of the middle strip. Area is standard-cell area without macros.
