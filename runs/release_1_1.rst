Release 1.1
===========

Release 1.1 is commit 9202fde. Its layout was built from a fresh clone of
commit d1e670d, with ``build/`` linked to an empty folder. The two commits
differ only in run records, the tools notes and ``runs/signoff.csv``, none
of which the build reads. The commands were ``make signoff``, then
``signoff run signoff/vcp_chip.toml --release`` with its own ``--out``
(started once the GDS existed, beside the sign-off run of ``make
signoff``), then ``make views`` and ``make check-bad-inputs``.

Verdicts
--------

``make signoff`` on d1e670d (43 min 46 s)::

    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 18034, recorded as 18042 (within 0.02)
            fail power_mw: 101.05, recorded as 105.28 (within 2.11)
    SIGNOFF FAIL vcp_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The release bars on d1e670d failed the same way. The recorded figures were
still those of release 1.0. They were recorded on this build with ``signoff
run ... --only bench,size,placement,routing,power,slack,exceptions,constrained,record
--record`` and committed as 9202fde. A clean rebuild of 9202fde was not
run, because it would take an hour and give the same layout (the flow reads
nothing that changed). Instead both sign-off runs were repeated from a
checkout of 9202fde on this build::

``signoff run signoff/vcp_chip.toml --out build/signoff/full11`` (32 min)::

    PASS  lvs          25 of 25 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 1915 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/vcp_chip.toml --release --out build/signoff/release11``::

    PASS  drc          3 of 3 items passed, 1017 s
    PASS  lvs          25 of 25 items passed, 1130 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore signed off: the whole sign-off command gives
``SIGNOFF PASS`` on its layout, and every project check passed in ``make
signoff``, ``check-groute`` among
them, and ``signoff/pending`` is empty::

    floorplan check passed
    scan check: 0 failed
    check-xprop: PASS no control output unknown in 401 samples from the end of a 60 ns reset, tck running
    check-xprop: PASS no control output unknown in 401 samples from the end of a 60 ns reset, tck stopped
    check-mbist-sim: PASS mbist_done after 5143 clk cycles, mbist_fail low, 16 SRAM ports each saw 1280 writes and 1280 reads
    check-r8: PASS 2816 SRAM input pins from 731 registers, none with a live asynchronous reset or set (build/vcp_chip/final.v)
    check-hold-buffers: PASS 643 hold cells, 7105 of 474843 um2 of standard cells with 364 spares, 1.50% (limit 8%) in final.v
    check-skew: PASS shift skew at the slow corner: tck_g0 0.167, tck_g1 0.142, tck_g2 0.146, tck_g3 0.083 ns, limit 0.6 ns (final.def)
    check-skew: PASS shift skew at the fast corner: tck_g0 0.125, tck_g1 0.113, tck_g2 0.090, tck_g3 0.061 ns, limit 0.6 ns (final.def)
    check-utilization: PASS 53.9% in final.def (474843 um2 of 28545 cells, 364 of them spares of 4776 um2, and 906630 um2 of SRAMs over 2560699 um2 of core), 52% at the start
    check-spares: PASS outputs open and inputs tied, 364 of 364 spare cells in 28 clusters of at most 28 um, 4776 um2, beside 28181 other standard cells of 470067 um2 (1.02%) in final.def
    SCAN PASS
    check-shift-ir: shift power 11.51 mW in the core (95231 instances), 12.28 mW in the pads left out, scaled by 1.25
    check-shift-ir: PASS worst drop at 1.25 times shift power, slow corner 1.08 V: VDD 0.20% (2.2 mV ...), VSS 0.16% (1.7 mV ...), limit 2.0%
    check-groute: PASS no gcell over the reduced capacity (Metal2 0, Metal3 0, Metal4 0, Metal5 0, build/vcp_chip/reports/9_route_overflow.rpt)
    check-fill-density: PASS every margin at least 2.00 points

``make views`` wrote every view (GDS with its checksum, netlists, LEF,
Liberty and SPEF for three corners, SDC for four modes, scan chains).
``make check-bad-inputs`` on the same layout ended with exit 0: every check,
``check-spares`` and ``check-groute`` among them, failed on its bad input.

Figures
-------

Setup is the worst slack at the slow corner, hold at the fast corner, from
sign-off's report of ``make signoff``. Register to register and the risk
path come from ``make worst-paths`` on the same run.

=================================== ============== ============== ==========================================
Figure                              release 1.0    release 1.1    cause of the change
=================================== ============== ============== ==========================================
gcells over capacity, global route  7              0              read chain, band split, narrow rail stacks
global-route wirelength             3,193,286 um   3,205,778 um   new placement
routed wirelength                   2,575,780 um   2,576,197 um
synthesized cells (sign-off)        22,062         22,062
placed cells                        28,526         28,545         364 spares in; 514 fewer from synthesis
spare cells                         none           364, 4,776 um2 28 clusters
cell area                           477,443 um2    474,843 um2
utilization, routed                 54.1%          53.9%
setup func / mbist                  +0.714 ns      +0.783 ns      both scan_in port paths
setup shift / capture               +3.860/+6.534  +3.687/+7.015  new placement and clock trees
hold func / mbist                   +0.032 ns      +0.075 ns      an SRAM data input at fast, both
hold shift / capture                +0.108/+0.108  +0.101/+0.101  new clock trees; repair margin 0.1 ns
register to register, func          +0.947 ns      +0.960 ns
risk path, tightest stage           +0.956 ns      +1.078 ns      lane sum then, date correction now
peak power (peak window)            105.3 mW       101.0 mW       fewer buffers and cells
IR drop func, VSS / VDD             0.558 / 0.484% 0.640 / 0.481% narrower rail stacks (below)
IR drop func at 1.25x, worst        0.698%         0.800%
shift power                         11.89 mW       11.51 mW
IR drop shift at 1.25x, VDD / VSS   0.16 / 0.13%   0.20 / 0.16%   narrower rail stacks
shift skew, worst group (slow)      0.120 ns       0.167 ns       new clock trees on the new placement
hold cells                          1.77%          1.50%
fill, smallest margin               2.92 points    2.92 points    Activ 37.96%, GatPoly 17.92%
DRC                                 0              0
LVS                                 pass           pass
=================================== ============== ============== ==========================================

Five figures got worse. The static drop on VSS rose from 0.558% to 0.640%
of the supply (0.80% at 1.25 times the peak power, against 2%), with its
worst point in the channel between lanes 1 and 2. The TopMetal1 straps now
meet each rail through a stack four cuts wide instead of one as wide as
the strap, so each rail sees more via resistance between it and the
straps. The shift drop rose for the same reason, to 0.20% at most. The
worst shift skew rose from 0.120 to 0.167 ns, because the clock trees were
built anew on a new placement, and it stays far inside 0.6 ns. On the same
new trees the shift setup slack fell from +3.860 to +3.687 ns and the shift
and capture hold slack from +0.108 to +0.101 ns, which is the hold repair's
margin of 0.1 ns.

Not run or not checked
----------------------

* A clean rebuild of commit 9202fde itself (see above).
* The spares are not seen by CI, whose early sign-off reads the stitched
  DEF from before the spare stage.
* The crossing entry from SPI flops to ``scan_out`` (func, mbist) was taken
  out of the sign-off configuration at d1e670d: the first clean run on the
  commit before failed ``crossings`` on it, since no chain of this layout
  ends on an SPI flop. Whether a chain ends on one depends on the
  placement.
* Seed 4 of the placement seeds ends global routing with 16 gcells over
  (``runs/groute_overflow.rst``); the flow's own placement ends with none.
