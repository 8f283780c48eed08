Signed-off run
==============

The whole ``signoff run signoff/vcp_chip.toml -D
results=build/drc/vcp_chip``, on the layout built at commit 1ac468e (RTL
frozen at b47694a), with the GDS flow's bond-pad fix in and no pending row.
It took 36 minutes::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================ ==================
Figure                       Value
============================ ==================
setup slack, worst mode      +0.312 ns
hold slack, worst corner     +0.082 ns
DRC markers (kit deck)       0
LVS                          pass, 25 items
gatesim                      24 of 24 runs
power (workload window)      7.75 mW
IR drop                      0.109%
cells placed                 28,174
utilization                  53.9%
coverage                     99.7% lines, 99.3% branches
mutants                      96.7%, 90% in control logic
============================ ==================

The record check compared the run's figures with ``runs/signoff.csv``,
written by the third whole run (``--record``) on the same netlist and layout
before the GDS fix. The project's own checks on this layout are in
``checks_final.rst``; they all pass.

Not judged by sign-off and open: the functional IR drop at the peak of a
run (the power window averages runs and gaps), the five Metal2 gcell edges
of global routing over the reduced capacity (detailed routing is clean), and
the Activ and GatPoly density margins of under half a point.
