Project checks on the final layout
==================================

``make -k BUILD=build/drc/vcp_chip check scan-sim`` on the layout built at
commit 1ac468e, the one that the whole sign-off run ``signoff_final`` judged.
Every check passed::

    check-xprop: PASS no control output unknown in 401 samples from the end of a 60 ns reset, tck running
    check-xprop: PASS no control output unknown in 401 samples from the end of a 60 ns reset, tck stopped
    check-mbist-sim: PASS mbist_done after 5143 clk cycles, mbist_fail low, 16 SRAM ports each saw 1280 writes and 1280 reads
    check-r8: PASS 2816 SRAM input pins from 731 registers, none with a live asynchronous reset or set
    check-hold-buffers: PASS 745 hold cells, 8129 of 473094 um2 of standard cells, 1.72% (limit 8%)
    check-skew: PASS shift skew at the slow corner: tck_g0 0.168, tck_g1 0.135, tck_g2 0.129, tck_g3 0.086 ns, limit 0.6 ns
    check-skew: PASS shift skew at the fast corner: tck_g0 0.103, tck_g1 0.109, tck_g2 0.123, tck_g3 0.039 ns, limit 0.6 ns
    check-utilization: PASS 53.9% in final.def, 52% at the start
    check-shift-ir: PASS worst drop at 1.25 times shift power, slow corner 1.08 V: VDD 0.20%, VSS 0.21%, 6 pad pins each
    scan check: 0 failed (groups 940 940 939 939 of 3758, limit 940)
    SCAN PASS (shift, capture and shift through all eight chains on final.v)

Against ``checks_first`` the hold cells fell from 3.99% to 1.72%, since the
routed repair now runs only where routing leaves a miss. Each check was seen
to fail on its bad input in ``checks_first`` and ``scan_first``. The shift
IR figure rests on a stated activity of 0.5 per group pulse, not on a
simulation of the shift workload.

Correction. The scan shift line above is wrong about its netlist: that run's
``scan-sim`` rule simulated the stitched netlist (``7_stitch.v``), as its
``files.f`` shows, not ``final.v``. The rule now runs on the final netlist and
is part of ``make check`` (``runs/ir_shift.rst``). The bad-input lines of
``make check-bad-inputs`` for the four-state and structure checks also named
registers by a synthesis suffix that the current netlists no longer carry, so
they stopped before reaching their check; they were mended in the same round.
