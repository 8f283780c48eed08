First make signoff from a clean checkout
========================================

``make signoff`` in a fresh clone at commit 7144726 (the signed-off layout's
sources with the copied limits), ``build/`` linked to an empty folder, no
``-D`` override, on the default build folder. It took 49 min 45 s of wall
time (217 min of CPU) and ended::

    PASS  drc          3 of 3 items passed, 2545 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout rebuilt exactly. ``final.def`` (comments aside) and ``final.v``
equal those of the layout built at commit 1ac468e, and every figure of
``report.json`` equals that of ``signoff_final`` but the simulation time. The
GDS files differ only in their time stamps.

The project checks, however, did not judge the final database. ``make
signoff`` asked for ``check`` before the clock tree stage, and each check
picks the latest netlist and DEF that exists when its rule runs, so they ran
on the stitched netlist::

    check-mbist-sim: netlist build/vcp_chip/7_stitch.v
    check-hold-buffers: N/A hold repair runs with the clock tree, which is not built yet
    check-skew: N/A at the slow corner, the clock tree is not built yet, so group clocks are ideal (7_stitch.def)
    check-utilization: PASS 52.3% in 7_stitch.def

The scan shift simulation was not part of ``make check`` at all. Both are
fixed: ``make signoff`` now builds the final database and GDS first and then
runs ``make check`` with the final netlist and DEF named (commit 898681d), and
the scan shift simulation is a check on that netlist (``runs/ir_shift.rst``).
A failed check no longer stops the sign-off run, and still fails the target.

The bad-input lines of the checks (``make check-bad-inputs``) were then run on
the final netlist and DEF of the signed-off layout, after the register names
in two of them were mended. Every check failed on its bad input::

    check-xprop: failed on its bad input, as it must
    check-mbist-sim: failed on its bad input, as it must
    check-r8: failed on its bad input, as it must
    check-hold-buffers: failed on its bad input, as it must
    check-skew: failed on its bad input, as it must
    check-utilization: failed on its bad input, as it must
    scan-sim: failed on its bad input, as it must
    check-shift-ir: failed on its bad input, as it must   (1.25 times scaled to 20 times)
    check-shift-ir: failed on its bad input, as it must   (a dump without activity)
