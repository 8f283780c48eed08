Sign-off of the 512-step derivative
===================================

The whole run of ``signoff run signoff/vcp_chip_p512.toml --record`` on the
derivative's layout of commit 4b12f78: the routed database of ba50040
(``p512_floorplan``) with the GDS that carries our own Metal3 and Metal4
fill (``p512_signoff_first``). It started at 04:18:09 and ended at about
05:19, beside the project checks, the views and the kit's antenna deck.
Its memory went unsampled: the sampler that ran beside it was ended with
the shell that started it, while the run itself went on.

Result
------

::

    PASS  drc          3 of 3 items passed, 3173 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vcp_chip_p512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of the first run, since only the fill changed:
setup +0.457 ns and hold +0.074 ns in func and mbist, shift +3.815 /
+0.103 ns, capture +6.244 / +0.103 ns, 105.48 mW in the peak window, IR drop
0.863% at 1x, pad power 0.146 mW, 0 DRC markers and LVS passing. The goals
of the derivative's limits all pass: ``bench_run_steps`` 512 (at least
512), ``bench_min_issue_permille`` 1000, fault latency 14 (at most 15), die
area 6,066,252 um2 (release 1.1's) and pad power 0.146 mW (at most 0.5).

Project checks
--------------

``make p512-check`` on the same layout passed every check:

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
four-state reset (xprop)        no control output unknown, tck running and stopped
self-test on the final netlist  ``mbist_done`` after 7,702 cycles, 4 ports of 512 rows and
                                12 of 256, five writes and five reads a row
SRAM input registers            2,824 pins from 739 registers, none with a live reset
hold cells                      1.96% of the cell area
shift skew, slow / fast         at most 0.112 / 0.125 ns
utilization                     62.3% routed, 60% at the start
spare cells                     364 in 28 clusters, 0.99%
scan shift simulation           eight chains of 476 or 477 flops
shift IR drop at 1.25x          VDD 0.19%, VSS 0.18% of 12.12 mW
global route                    no gcell over
fill density                    every margin at least 2.45 points (GatPoly)
scan check on the final DEF     all eight chains through their ``test_mode`` gates
=============================== ==========================================================

``make p512-check-bad-inputs`` ended with exit 0: the self-test simulation
failed on stuck cells in program row 256 and reference row 511, and the scan
check on copies of the final DEF without a gate, with a gate selected by
``scan_en`` and with a gate whose constant input is a scan input pad.
``make p512-views`` wrote the hand-off views with this GDS. The kit's
antenna deck gave 0 markers on all 31 rules of the derivative's GDS, as
shipped (deck 1,902 s) and in the stricter form (1,735 s), run as the two
rules of ``make antenna`` for this level alone.

Release bar
-----------

``signoff run signoff/vcp_chip_p512.toml --release --out build/release_p512``
through the memory queue, after the recorded figures were committed
(b2169cd), on the same layout. It started at 05:19:27 and ended at 05:56:39,
37.2 minutes, with a whole-tree peak of 11.8 GiB::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vcp_chip_p512: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bar compared the run's figures with the recorded row, and noted that
the kit's extra DRC rules are not run for a release of over 10,000 cells.

CI
--

``.ci/run`` with an empty HOME on a clean clone of 407b438, which adds the
derivative's lock, design, bench, mutants and coverage, its planted-fault
self-test and its flow through global placement with equivalence, passed
in 23 minutes 41 seconds, while this layout's sign-off run, two trial GDS
merges and the kit's fill ran beside it. On 453983f it passed again in 29
minutes 20 seconds beside the release bar and the antenna decks, and on
590cd3c in 25 minutes 31 seconds with nothing else running. There the
derivative's bench check noted that its twelve runs took 59 s, over the
40 s it asks for.

Not run here
------------

* ``make signoff`` with the five levels, and ``make signoff-release``,
  ``make check-bad-inputs`` and ``make antenna`` as wholes, on a clean clone.
* The memory peak of the run with ``--record`` (see above); the budget of
  15 GiB rests on the first run's 13.8 GiB, and the release bar took 11.8.
