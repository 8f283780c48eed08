Release 1.2
===========

Release 1.2 is commit 0572059: release 1.1 with ECO 1, the metal-only change
that makes revision 2 (run record ``eco1``). A fresh clone of 0572059 was
built with ``build/`` linked to an empty folder. The commands were ``make
signoff`` (1 h 26 min), then ``signoff run ... --release`` for
``vcp_chip`` and ``vcp_chip_eco1``, each with its own ``--out`` and started
once both GDS files existed, beside the sign-off runs of ``make signoff``.
After those came ``make views``, ``make eco-views`` and ``make
check-bad-inputs``. The recorded figures of ``vcp_chip_eco1`` had been
written on the rebuild of the commits before (run ``eco1``) and committed
at 1c812a3, so the release commit is the one that was built.

The first attempt, on a5a0a97, stopped after 7 minutes. CI's early sign-off
asked for the spare stage's DEF, for which make had no rule on an empty
build. The rule was added at 0572059.

Verdicts
--------

``make signoff``, whole sign-off of both configurations::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release bars::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 378 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` ended with exit 0. ``signoff/pending`` and ``tb/pending``
are empty.

Project checks
--------------

The base fingerprint check ran before the ECO stage::

    check-base: PASS build/vcp_chip/final.def and build/vcp_chip/vcp_chip.gds match eco/base_fingerprint.txt (95296 cells, 556 rows, 58 layers)

On both layouts, release 1.1's (``base``) and revision 2's (``eco``):

================== ===== ===== ==========================================================
Check              base  eco   Line of the revision 2 layout
================== ===== ===== ==========================================================
check-xprop        PASS  PASS  no control output unknown in 401 samples, tck running and stopped
check-mbist-sim    PASS  PASS  mbist_done after 5143 clk cycles, mbist_fail low, 16 SRAM ports
check-r8           PASS  PASS  2816 SRAM input pins from 731 registers, none with a live asynchronous reset
check-hold-buffers PASS  PASS  643 hold cells, 1.50% (limit 8%)
check-skew         PASS  PASS  slow 0.167, 0.132, 0.146, 0.082 ns; fast 0.125, 0.109, 0.090, 0.061 ns
check-utilization  PASS  PASS  53.9%, 364 spares of 4776 um2
check-spares       PASS  PASS  19 used by the change (209 um2), 364 of 364 spare cells in 28 clusters
scan-sim           PASS  PASS  SCAN PASS, every chain shifted and captured
check-shift-ir     PASS  PASS  VDD 0.20%, VSS 0.16% at 1.25 times 11.51 mW
check-groute       PASS  PASS  0 gcells over (the ECO's incremental global routes)
check-fill-density PASS  PASS  every margin at least 2.00 points
================== ===== ===== ==========================================================

The floorplan check, the scan check and the equivalence of the placed
netlist ran once, on the base (``make test``), and passed. The mask
comparison of revision 2::

    check-masks: PASS layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Metal2.filler (10/22),
    Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22), Via3.drawing (49/0),
    Metal4.drawing (50/0), Metal4.filler (50/22), Via4.drawing (66/0), Metal5.drawing (67/0), Metal5.filler (67/22)
    Layers outside Metal1 to Metal5 and Via1 to Via4 that differ: none

Both the rebuilt base and the committed fingerprint gave the same list.

Views and bad inputs
--------------------

``make views`` wrote release 1.1's views and ``make eco-views`` wrote
revision 2's into ``build/views_vcp_chip_eco1/``, with ``scan_chains.note``
naming release 1.1's chain description. Revision 2's GDS is the one that
sign-off judged. Its SHA-256, in sign-off's list of inputs and in the views'
sum file alike, is
``24e35b871861ff441bf91353268cf4cbd2b3eb821d5db663de877029025ef26f``.

``make check-bad-inputs`` saw every check fail on its bad input, among them
``check-base`` on a DEF with one cell moved and ``check-masks`` on a GDS
with an added Activ shape.

Figures
-------

The ECO's DEF and netlist are byte-identical to those of run ``eco1``, and
the sign-off figures equal the recorded ones.

============================ ============== =============== ============================================================
Figure                       Release 1.1    Release 1.2     Cause of a change
============================ ============== =============== ============================================================
setup slack, worst           +0.783 ns      +0.532 ns       the ECO's ID path through clusters S9 and S8 (``eco1``)
hold slack, worst            +0.075 ns      +0.075 ns
power, peak window           101.05 mW      101.05 mW
IR drop, VSS / VDD at 1x     0.640 / 0.481% 0.640 / 0.4815%
shift IR at 1.25x, VDD / VSS 0.20 / 0.16%   0.20 / 0.16%
shift skew, worst group      0.167 ns       0.167 ns
hold cells                   1.50%          1.50%
utilization                  53.9%          53.9%
cells placed                 28,545         28,545          none added, removed, moved or resized
spares used                  0              19
wire length                  2.576e6 um     2.583e6 um      45 nets rerouted
global-route overflow        0              0
DRC, LVS                     0, pass        0, pass
mutants, all / control       29/30, 19/20   28/30, 19/20    the draw follows the RTL; new survivor explained in ``eco1``
============================ ============== =============== ============================================================

The slow-corner shift skew of group 1 fell from 0.142 to 0.132 ns because
ECO-routed signal nets now run beside two of its unchanged clock wires,
adding 3.8 fF of coupling on ``clknet_3_3_0__00628_`` (to
``u_core.u_host.address[6]``, ``eco1_id_select`` and
``eco1_read_data_9_next``) and 2.1 fF on ``clknet_4_3_0__00628_`` (to
``u_core.u_host.read_wait[2]``), which delays the group's earliest flop,
``u_core.u_vital_out.divider[10]``, by 9.4 ps more than its latest. Group 3
changed by 0.2 ps, which shows as 1 ps only through rounding.

Unchecked
---------

The release bars ran beside the two whole sign-off runs and the project
checks, four sign-off runs at once, which took their DRC from 37 to 42
minutes. Nothing failed because of it. The jumper-only antenna repair of the
ECO stage was not exercised, as no antenna violation was found.
