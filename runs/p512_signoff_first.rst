First sign-off run of the 512-step derivative
=============================================

The first whole run of ``signoff run signoff/vcp_chip_p512.toml`` on the
derivative's layout of commit ba50040 (the flow's seed, routed with no
gcell over, ``p512_floorplan``), through the memory queue at four threads
with nothing else of ours running beside it but the trial GDS merges below.
It started at 03:14:35 and ended at 04:01:32, 46.9 minutes, with a
whole-tree peak of 13.8 GiB.

Result
------

Every check that judges the design passed, 29 of them. The run failed on
one item, the comparison with the recorded figures::

    PASS  drc          3 of 3 items passed, 2811 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vcp_chip_p512: run once with --record, and commit it
    SIGNOFF FAIL vcp_chip_p512 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A new level has no row in ``runs/signoff.csv`` until a run with
``--record`` writes one. That run followed on the same routed database with
the fill below (``p512_signoff``).

======================================= ================================
Figure                                  First run
======================================= ================================
setup, func and mbist (slow)            +0.457 ns
hold, func and mbist (fast)             +0.074 ns
setup / hold, shift (slow / fast)       +3.815 / +0.103 ns
setup / hold, capture (slow / fast)     +6.244 / +0.103 ns
power in the peak window                105.48 mW (SRAMs 56.62 mW)
pad power                               0.146 mW
IR drop, func, at 1x                    0.863% (10.4 mV)
``bench_run_steps``                     512
fault latency                           14 cycles
self-test                               7,702 cycles
routed wirelength                       2,671,427 um
cells placed, synthesized               28,665, 21,595
DRC, LVS                                0, pass
mutants, all and control                28 of 30, 19 of 20
======================================= ================================

The power is 4.5 mW above revision 2's 101.0 mW in its own peak window,
where the plan expected about 9 mW more from the larger SRAMs' reads. The
IR drop at 1.25 times this power is 1.08%, inside the 2% of the
specification and above the plan's estimate of 0.85%, which scaled release
1.1's figure by power alone and not by the derivative's grid over its taller
top tier.

Mutants 0 and 19 survive in sign-off's bench. Mutant 0 holds
``status_fail`` low and survives in revision 2 too. Mutant 19 inverts the
reference SRAM's BIST write enable, which a good memory cannot show at the
pins: the self-test still passes. The bench may not reach inside the design,
so the run that plants a stuck cell in the reference and program SRAMs'
models is the project's own, ``make p512-bench-faults`` (in CI), and it
fails with either mutant in place.

Fill
----

The project's fill density check failed on this GDS, Metal4 keeping 26.01%
in its sparsest 800 um window against the 25% minimum (1.01 points of
margin, where the check asks for 2). The window lies over the empty stretch
of the middle and bottom tiers between lanes 1 and 2 (x = 2000 to 2800 um).
Our own 3 um fill squares on Metal3 and Metal4 were tried in a scratch copy
of the GDS stage at three pitches:

======== ============== ============== ============== ==============
Pitch    Metal3 global  Metal3 lowest  Metal4 global  Metal4 lowest
======== ============== ============== ============== ==============
kit only 49.07%         27.48%         49.20%         26.01%
3.42 um  57.96%         41.35%         60.69% (over)  45.92%
4.2 um   52.65%         36.87%         54.27%         38.77%
4.8 um   50.40%         35.38%         51.63%         36.39%
======== ============== ============== ============== ==============

The 4.8 um pitch keeps both metals nearest the middle of their bounds and
went into the flow (commit 4b12f78). Every layer then keeps at least 2.45
points of margin (GatPoly, as before).

Not checked here
----------------

* The release bar, and ``make signoff`` with five levels on a clean clone.
* Detailed routing of other placement seeds.
