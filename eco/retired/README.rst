=====================
Retired Gate Patches
=====================

The two gate patches in this folder were written for the base top of the
netlist freeze (``6cb9284``), whose register block and dispatcher were
mended later. The mended base top is a new layout with new gate names, so
the patches in ``eco/eco_a`` and ``eco/eco_b`` replace them. No make target
reads this folder.

The patches run at commit ``8c149ca``, where ``make eco-signoff-inputs``
applies ``eco_a_top_gates_6cb9284.tcl`` (as ``eco/eco_a/top_gates.tcl``) to
the base top and ``eco_b_top_gates_6cb9284.tcl`` (as
``eco/eco_b/top_gates.tcl``) to the ECO A top that it gives.
