First run of the project checks
===============================

The project's own checks cover what the sign-off command does not measure:
the four-state reset run, the memory self-test on the netlist, the rule that
no register driving an SRAM input has a live asynchronous reset (design
review R8), hold cell area, shift skew per group, utilization and the static
IR drop in shift. We ran them with ``make check`` at commit 99543ae, first on
the stitched placement (``7_stitch``) and then on the final database that the
route stage wrote a few minutes later (``final.v``, ``final.def`` and the
routed parasitics). The make rules pick the latest stage that exists, so the
same command served both.

Results
-------

========================= ============================ ==================================== ===========
Check                     Stitched placement           Final database                       Limit
========================= ============================ ==================================== ===========
four-state reset          no unknown output            no unknown output                    none
                          (tck running and stopped)    (tck running and stopped)
memory self-test          done after 5,143 cycles,     done after 5,143 cycles,             8,000 cycles
                          no fail, 16 ports            no fail, 16 ports
SRAM input registers      2,816 pins, 731 registers,   2,816 pins, 731 registers,           none live
                          every RESET_B tied high      every RESET_B tied high
hold cell area            N/A, no clock tree yet       3.99% (1,993 cells, 19,459 um2)      8%
shift skew, slow corner   N/A, no clock tree yet       0.129 ns (tck_g2)                    0.6 ns
shift skew, fast corner   N/A, no clock tree yet       0.143 ns (tck_g2)                    0.6 ns
utilization               52.4%                        54.4%                                52% at start
shift IR drop at 1.25x    VDD 0.31%, VSS 0.22%         VDD 0.24%, VSS 0.20%                 2% per rail
========================= ============================ ==================================== ===========

Every port of the ten SRAMs saw 1,280 BIST writes and 1,280 BIST reads,
which is the whole March C- (ten operations a row over 256 rows) once per
port::

    check-mbist-sim: PASS mbist_done after 5143 clk cycles, mbist_fail low,
      16 SRAM ports each saw 1280 writes and 1280 reads
    check-skew: PASS shift skew at the fast corner: tck_g0 0.082, tck_g1 0.100,
      tck_g2 0.143, tck_g3 0.044 ns, limit 0.6 ns (final.def)
    check-shift-ir: PASS worst drop at 1.25 times shift power, slow corner 1.08 V:
      VDD 0.24% (2.6 mV), VSS 0.20% (2.1 mV), 6 pad pins each, limit 2.0%

How the figures are taken
-------------------------

The simulations run the netlist in four states from X, in zero delay, with
the kit's cell, pad and SRAM models. The SRAM models are the kit's
behavioural ones, so the self-test result says nothing about SRAM timing.

Hold cells are the instances that hold repair inserts (named ``hold1``,
``hold2`` and so on) and any of the kit's delay cells, over the standard cell
area without pads, SRAMs and fillers. The clock tree stage alone reported
1.15% (611 cells). Repair after routing added the rest.

Skew is the spread of the latest clock arrival over the scan flops of each
group clock, with the shift constraints and routed parasitics. The SRAM clock
pins are left out because they are built 0.8 ns early on purpose, and so are
the few flops outside the chains.

Shift power assumes that every net toggles on half of its group's pulses at
25 MHz, with the clock trees at their own rates, at the slow corner (1.08 V,
125 C). It is 24.3 mW in the core on the final database. Of that, 12.2 mW is
the SRAMs' clock pin power from their Liberty, which we keep although the
memories are disabled in shift. The pads' own 12.7 mW is left out, as in
sign-off. Each instance power is scaled by 1.25, and the only sources are the
pins on the six VDD and six VSS pad links that the power grid stage creates.

Bad inputs
----------

``make check-bad-inputs`` gives each check a broken copy of the design and
fails unless every check fails on it:

========================= ===================================================== ==========================
Check                     Bad input                                             Result
========================= ===================================================== ==========================
four-state reset          ``vital_out[0]`` register with RESET_B tied high      6 of 401 samples unknown
memory self-test          bit 7 of ``B_DOUT`` held at 0 on lane 2 ``var_high``  mbist_fail at cycle 3,348
SRAM input registers      ``program_address[7]`` of lane 0 on a reset net       1 miss
hold cell area            every buffer swapped for a delay cell                 19.4%
shift skew                placed design without clock trees                     15.5 ns
utilization               DEF without rows                                      figures missing
shift IR drop             power scaled by 20                                    VDD 3.83%
========================= ===================================================== ==========================

Not checked
-----------

The SRAM models carry no timing, so the self-test and reset runs are
functional only. The IR check uses a stated activity, not one from a shift
simulation. Skew and IR read the one parasitics file of the route stage at
both corners.
