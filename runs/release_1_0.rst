Release 1.0
===========

Release 1.0 is commit f35d942 (tag ``v1.0``), with the RTL frozen at b47694a
and the outline of 4266 x 1422 um. From a fresh clone of that commit, with
``build/`` linked to an empty folder, three commands were run: ``make
signoff``, then ``signoff run signoff/vcp_chip.toml --release`` (with its own
``--out``, started once the GDS was built, beside the sign-off run of ``make
signoff``), then ``make views``.

Verdicts
--------

``make signoff`` (56 min 35 s)::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-groute: FAIL 7 gcells over the reduced capacity (Metal2 2, Metal3 1, Metal4 1, Metal5 3, build/vcp_chip/reports/9_route_overflow.rpt)
    make: *** [Makefile:140: signoff] Error 1

``signoff run signoff/vcp_chip.toml --release --out build/signoff/release``
(report.json: verdict PASS, release true)::

    PASS  drc          3 of 3 items passed, 1397 s
    PASS  lvs          25 of 25 items passed, 1497 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views``: every view written, none empty.

The release bars passed with the row for ``check-groute`` in
``signoff/pending``. That row belongs to a project check, which the sign-off
command does not run, so its pass does not close it.

The release is therefore not signed off. Every sign-off check passes, and
every project check passes but ``check-groute``, the global-route overflow,
which stands in ``signoff/pending`` with its figure and cause
(``runs/groute_overflow.rst``).

Figures
-------

``runs/signoff_clean.rst`` sets every figure beside those of
``signoff_final`` and explains each one that moved, and gives the ten worst
paths of every mode. In short: setup +0.714 ns and hold +0.032 ns, worst of
four modes and three corners; 28,526 placed cells (22,062 synthesized),
54.1% routed utilization; 105.3 mW over the peak window with a static drop
of 0.558% on VSS (0.698% at 1.25 times); DRC 0, LVS pass.

Project checks
--------------

``make check`` on the final netlist, DEF and GDS of this run::

    floorplan check passed
    scan check: 0 failed
    check-xprop: PASS no control output unknown in 401 samples from the end of a 60 ns reset, tck running
    check-xprop: PASS no control output unknown in 401 samples from the end of a 60 ns reset, tck stopped
    check-mbist-sim: PASS mbist_done after 5143 clk cycles, mbist_fail low, 16 SRAM ports each saw 1280 writes and 1280 reads
    check-r8: PASS 2816 SRAM input pins from 731 registers, none with a live asynchronous reset or set (build/vcp_chip/final.v)
    check-hold-buffers: PASS 728 hold cells, 8435 of 477443 um2 of standard cells, 1.77% (limit 8%) in final.v
    check-skew: PASS shift skew at the slow corner: tck_g0 0.083, tck_g1 0.077, tck_g2 0.084, tck_g3 0.120 ns, limit 0.6 ns (final.def)
    check-skew: PASS shift skew at the fast corner: tck_g0 0.070, tck_g1 0.065, tck_g2 0.065, tck_g3 0.079 ns, limit 0.6 ns (final.def)
    check-utilization: PASS 54.1% in final.def (477443 um2 of 28526 cells and 906630 um2 of SRAMs over 2560699 um2 of core), 52% at the start
    chain 0: length 470, 1166 shifts, 228 bits checked
    chain 1: length 470, 1166 shifts, 228 bits checked
    chain 2: length 470, 1166 shifts, 228 bits checked
    chain 3: length 470, 1166 shifts, 228 bits checked
    chain 4: length 470, 1166 shifts, 228 bits checked
    chain 5: length 469, 1166 shifts, 230 bits checked
    chain 6: length 470, 1166 shifts, 228 bits checked
    chain 7: length 469, 1166 shifts, 230 bits checked
    SCAN PASS
    check-shift-ir: PASS worst drop at 1.25 times shift power, slow corner 1.08 V: VDD 0.16% (6 pad pins), VSS 0.13% (6 pad pins), limit 2.0%
    check-groute: FAIL 7 gcells over the reduced capacity (Metal2 2, Metal3 1, Metal4 1, Metal5 3, build/vcp_chip/reports/9_route_overflow.rpt)
    check-fill-density: PASS every margin at least 2.00 points
    check-fill-density: PASS build/vcp_chip/vcp_chip.gds

The scan shift simulation ran on ``final.v`` with random patterns through
all eight chains, 470 flops long in chains 0 to 4 and 6 and 469 in chains 5
and 7, one capture between shifts, and every bit that leaves a chain
checked. The self-test simulation on the same netlist raised ``mbist_done``
after 5,143 clk cycles from its own start with ``mbist_fail`` low, and the
testbench's figure at the pins is 5,142 cycles (``mbist_cycles``).

Hand-off views
--------------

``make views`` wrote every view into ``build/views/``, and its rule checked
that none is missing or empty (sizes in bytes)::

          195464  scan_chains.txt
       123052912  vcp_chip.gds
             185  vcp_chip.gds.sha256
          863269  vcp_chip.lef
         8640268  vcp_chip.pg.v
         6174040  vcp_chip.v
           10059  vcp_chip_capture.sdc
           73625  vcp_chip_fast_1p32V_m40C.lib
        51523247  vcp_chip_fast_1p32V_m40C.spef
            9749  vcp_chip_func.sdc
            9749  vcp_chip_mbist.sdc
           10058  vcp_chip_shift.sdc
           74345  vcp_chip_slow_1p08V_125C.lib
        51523237  vcp_chip_slow_1p08V_125C.spef
           73687  vcp_chip_typ_1p20V_25C.lib
        51523238  vcp_chip_typ_1p20V_25C.spef

The GDS copy has the same SHA-256 sum as the GDS that both sign-off runs
judged. The three SPEF files come from the flow's one RC model and differ
only in the last digits, as ``runs/handoff.rst`` explains.

Skipped or unmet
----------------

* ``check-groute`` fails: 7 gcells over the reduced capacity on the repaired
  global routes. Detailed routing ends with no violation.
* ``make check-bad-inputs`` was not part of this run (``runs/signoff_clean.rst``).
* The functional power uses the kit's typical SRAM Liberty and a window of
  242 cycles of one run; the shift power uses one seed of pure shift. Both
  are simulated without cell delays.
* Nothing was measured on silicon.
