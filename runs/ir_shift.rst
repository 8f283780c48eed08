Shift IR drop from the scan shift simulation
============================================

The specification holds the static IR drop within 2% per rail at 1.25 times
shift power, with the core fed from the six long-edge supply pad pairs alone.
Until now the shift IR check gave every net an activity of 0.5 per group
pulse. That figure was a guess for the logic behind the chains, and it also
ran the SRAMs as if they were enabled half of the time, although their MEN
pins are held low in the test modes. We now take the activity from a
simulation of the shift itself.

We ran ``make BUILD=build/drc/vcp_chip CHECK_BUILD=build/shiftir/checks
scan-sim check-shift-ir`` with the scripts at commit a102de0, on the layout
built at commit 1ac468e that the run ``signoff_final`` signed off. Both
targets together took 17 seconds.

Method
------

The scan shift simulation now runs on the check netlist, which is
``final.v`` once the flow has finished. After its shift, capture and shift
tests, the chains hold random bits, and the testbench dumps 128 more frames
(5.12 us) of pure shifting at 25 MHz per group, with scan data still
checked at every ``scan_out``. Only the nets of the netlist are dumped. The
IR check reads the dump under the scope ``scan_shift_tb/dut``, gives each
net's activity to every pin on it, and then reports power at the slow corner
(1.08 V, 125 C) with the routed parasitics. The pads are left out as before,
every other instance power is scaled by 1.25, and ``analyze_power_grid``
runs once per rail with the pad link pins as the only sources.

The check fails when fewer than 95% of the pins get their activity from the
dump, or when any chain flop has no toggle in it::

    check-shift-ir: 98702 of 98843 pins (99.86%) have activity from
      build/shiftir/checks/scan_sim/shift.vcd, 3758 of 3758 chain flops toggle

The 141 pins without activity from the dump are on the clock roots, which
keep the rates of their constraints.

Results
-------

========================= ========================== ==========================
Figure                    Stated activity (before)   Simulated shift (after)
========================= ========================== ==========================
core power                23.95 mW                   11.57 mW
VDD drop at 1.25x         0.20% (2.2 mV)             0.14% (1.5 mV)
VSS drop at 1.25x         0.21% (2.3 mV)             0.16% (1.7 mV)
limit                     2% per rail                2% per rail
========================= ========================== ==========================

The "before" figures come from the check as it stood at commit 2de6aad, on
the same layout, and agree with ``checks_final``. Power by group, from
``report_power`` in milliwatts:

============== =============== ================
Group          Stated activity Simulated shift
============== =============== ================
sequential     5.65            5.30
combinational  4.16            2.83
clock          1.98            2.00
SRAMs          12.2            1.44
pads, left out 12.7            12.6
============== =============== ================

The core power halves, mostly because the SRAMs now draw their disabled
power. Their clocks still toggle at the group rate, but MEN stays low for the
whole window. The combinational logic draws a third less than the stated
activity gave it.

The worst points on both rails are buffers of the raw ``tck`` tree, which
runs at 100 MHz from the pad on the east edge. They sit in the gap between
lane 1's and lane 2's upper variable SRAMs::

    check-shift-ir: PASS worst drop at 1.25 times shift power, slow corner 1.08 V:
      VDD 0.14% (1.5 mV at clkbuf_7_0_0__00632_ (2754.2200, 679.9080), 6 pad pins),
      VSS 0.16% (1.7 mV at clkbuf_leaf_1__00632_ (2740.5600, 692.1290), 6 pad pins),
      limit 2.0%

The stated activity put the worst VDD point at a filler cell in the same
gap (2496.0, 725.8) and the worst VSS point at the same buffer.

Energy per group edge
~~~~~~~~~~~~~~~~~~~~~

One group pulses on every ``tck`` edge, so the core draws 115.7 pJ per edge
on average (11.57 mW over 10 ns). The chain flops of a group draw their share
on that group's edge alone:

===== =========== ================== ==================
Group Chain flops Power of the flops Energy on its edge
===== =========== ================== ==================
0     940         1.31 mW            52.4 pJ
1     940         1.34 mW            53.5 pJ
2     939         1.37 mW            54.9 pJ
3     939         1.25 mW            50.1 pJ
===== =========== ================== ==================

The other 63.0 pJ per edge (combinational logic, clock trees, SRAMs and the
flops outside the chains) is given only as an average over the four edges.

Against the functional workload
-------------------------------

Sign-off gives 7.75 mW for the functional workload in ``signoff_final``
(0.16 mW of it in the pads), which is the average of the bench's power
window, and a drop of 0.109% at that power. In the core, shift draws about
1.5 times that average, as the specification expected. The functional peak, a window inside one
bench run, is still pending, and this comparison must be redone against it.

Bad inputs
----------

==================================================== ===================================
Bad input                                            Result
==================================================== ===================================
SCD of the 100th flop of chain 3 tied low            SCAN FAIL, 123 errors on chain 3
``IR_SCALE=20``                                      FAIL, VDD 2.18%, VSS 2.51%
dump with no value change after its start            FAIL, 0 of 3758 chain flops toggle
dump read under the testbench's own scope            FAIL, 0.00% of pins annotated
==================================================== ===================================

The first three are lines of ``make check-bad-inputs``, and the cut chain
comes from ``scripts/scan_shift_sim.sh break``. The last was run by
hand with ``VCP_SHIFT_VCD_SCOPE=scan_shift_tb``. ``make check-bad-inputs``
itself stops on ``final.v`` before it reaches these lines, because its first
line looks for ``vital_out[0]$_DFFE_PP0P_``, which is named
``vital_out[0]$_DFFE_PN0P_`` in that netlist, so we ran our three lines
alone with the same commands.

Not measured
------------

* The simulation runs in zero delay, so glitches in the combinational logic
  are not counted, and its power is a lower bound.
* The window is one seed and pure shift. Capture frames, in which all four
  groups pulse on one edge, are not in it.
* The drop is static, at the average power of the window. The current of a
  single edge and the dynamic drop were not analysed.
* Only the slow corner was run.
* The pads' own power and the I/O supply are outside the check, as in
  sign-off.
