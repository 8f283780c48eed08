First placed design
===================

The first run of the layout stages on the full netlist, from the floorplan to
legal placement, at commit 5ce2937 of the RTL and flow (``make synth place
equivalence early floorplan-check``, 57 s on four threads).

Result
------

===================================== ===================
Figure                                Value
===================================== ===================
cells in the netlist after placement  25,329 (with 65 pads, 10 SRAMs,
                                      941 scan tie cells)
scan flops                            3,760
utilization (cells and SRAMs)         52.4% (53.2% by the placer's count,
                                      which adds timing repair buffers)
setup WNS, slow corner, func          +0.749 ns
setup WNS, slow corner, mbist         +0.749 ns
setup TNS, func and mbist             0
equivalence with the RTL              proved (scan_en held low)
early sign-off on the placed DEF      SIGNOFF PARTIAL, lock, sdc,
                                      constrained and exceptions passed
floorplan check                       passed
===================================== ===================

Clocks are ideal at this stage. The 225 ps setup uncertainty and the 5%
derates of the constraints are in.

Worst paths
-----------

The worst paths are the date arithmetic in the lanes, which is logic depth
and not distance::

    0.749  33 cells  gen_lane[2].u_lane.date[1] -> lane_date_fault
    0.777  30 cells  gen_lane[0].u_lane.date[12] -> date_product_4[23]
    0.833   5 cells  gen_lane[0].u_lane.u_program.u_macro/A_DOUT[4] -> operation[4]
    0.923  31 cells  u_signature.total[31] -> folded[30]

The SRAM read paths keep 0.8 ns with ideal clocks. Once the SRAM clocks are
built about 0.8 ns early, as the plan says, these paths gain that much, and the
paths into the SRAM inputs lose it.

Before this run
---------------

An earlier placement of the same flow showed WNS -1.588 ns in func and mbist,
on one path from the tck phase counter to ``mbist_done``. Synthesis had merged
the ``test_mode`` multiplexer of that pin into the done flag's logic, so case
analysis no longer cut the path. The fix made the frame marker a flag that
toggles on group 0's clock, which also lets it meet the 18 ns test-mode budget
against the 40 ns group period, and cut tck from ``mbist_done`` in the
functional constraints with a written reason.

Not checked
-----------

Hold, the fast corner, the shift and capture modes, the clock trees, routing
and IR drop are not run at this stage.
