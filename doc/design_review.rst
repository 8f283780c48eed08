Design review
=============

The plan was reviewed twice against the requirements, working concrete cases
through it. Each finding below has the case that broke the plan, its severity (S serious, M minor, L low), the fix now in the
specification, and the test or run that covers it. Bench runs are named as in
the testbench's run table (*Testbench of mahonia-VCP*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R1
     - The date correction was taken from the stored write date. An update missed at D = 8 leaves Dw = 7, and at D = 9 the lane added D - Dw = 2, which made the stale word a valid current codeword.
     - S
     - The correction is the age from the operation word. The stored date is only compared with the age, and a difference sets DATE.
     - bench run ``stale``: an input image that is not renewed latches a fault
   * - R2
     - A reset synchronizer on ``spi_sck`` lost the first bits of the first frame after reset, since SCK runs only inside frames.
     - S
     - The SPI frame logic is reset asynchronously by ``rst_n`` low or ``spi_cs_n`` high, with no SCK synchronizer. The least time from reset to a frame is in the interface specification (100 ns).
     - bench run ``reset_single``: a frame at the least time after reset reads back right
   * - R3
     - Fault latency was counted to the output register: edge 14 plus 12 ns settles at 116.3 ns, over the 111.75 ns allowed.
     - S
     - No transport register before the lane sum. Worst case 13 edges plus 12 ns (108.9 ns); the bench reports edges plus two.
     - bench run ``fault_latency``, figure ``fault_latency_cycles``, limit 15
   * - R4
     - An SPI read issued during a run waited up to 2.15 us while the host shifted out stale bits.
     - S
     - Posted reads: a request frame, then later frames return the word with VALID and its write date.
     - bench run ``review``: a memory read requested during a run
   * - R5
     - Input words landed in different runs, so a run could use a half- updated image that is correctly coded.
     - S
     - Double-banked inputs with COMMIT, which swaps the banks at the next run start.
     - bench run ``review``: two inputs written across a run boundary are seen as one image
   * - R6
     - Entering a test mode cleared a latched fault without a reset, since scan could load 0 into the fault register.
     - S
     - A non-scan test-entry flag, set while ``test_mode`` or ``mbist_en`` is high and cleared only by ``rst_n`` in functional mode, forces the fault.
     - bench run ``review``: fault, then ``test_mode`` and ``mbist_en`` pulses, outputs stay stopped
   * - R7
     - A ``rst_n`` pulse in mid-frame with CS low let the frame logic leave reset with SCK running and decode the frame's tail as a command.
     - S
     - An armed flag, cleared by ``rst_n`` and set only by the falling edge of CS that starts a frame. A frame cut by ``rst_n`` stays unarmed and is ignored.
     - bench run ``reset_single``: a ``rst_n`` pulse in mid-frame writes nothing
   * - R8
     - An asynchronous reset within about 1.5 ns of a write edge changed SRAM inputs inside the macro's window and corrupted a stored word.
     - S
     - Registers that drive SRAM inputs have no asynchronous reset. The core reset is synchronous in assertion as well (see C5).
     - structure check ``check-r8`` on the netlist; bench runs ``reset_single`` and ``reset_transfer``: a reset during writes leaves other rows intact
   * - R9
     - With groups pulsing at 0, 10, 20 and 30 ns and ``scan_en`` given 18 ns, some groups shifted once too often or too few times.
     - S
     - ``scan_en`` is sampled once per frame on group 3's edge and takes effect at the frame boundary, after one frame without pulses.
     - scan shift simulation on the final netlist with shift, capture and shift changes; ``check-scan-enable``, which times the sampled enable to every SCE pin in shift and capture at the three corners (run ``scan_enable``)
   * - R10
     - A 25% rule with three points of slack let one group move 28% of the flops on one edge.
     - S
     - Each group root is chosen per clock-gate branch or register bank, and the largest group may hold a quarter of the scan flops, rounded up.
     - scan target script in CI
   * - R11
     - The ring depth left out the bond pads and seal ring, so the core was 1.88 mm2 and utilization 73%.
     - S
     - About 350 um per side outside the core, recomputed from the first synthesis.
     - floorplan check in CI; outline derived in the specification
   * - R12
     - SRAM input hold of 0.85 to 1.1 ns at the slow corner against a 0.4 ns clock-to-output needed delay cells worth the whole hold-buffer budget.
     - S
     - SRAM clock pins about 0.8 ns early. That gives the read paths 0.8 ns more and takes it from the paths into the SRAM inputs.
     - post-tree timing; hold-buffer area script
   * - R13
     - The middle-row gaps at the core's ends were stated as 300 um.
     - M
     - Corrected to about 250 um at the ends and 500 um between SRAMs.
     - floorplan record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - C1
     - Every wrap of the 16-bit date latched a false fault. A variable written at D = 65535 and read with age 1 at D = 0 became ``A*x + B + 65536``, which is not a valid codeword.
     - S
     - When D is below the age the lane adds ``age - 65536``, from D and the operation word only.
     - model test of the wrap; bench run ``wrap`` from D = 65534 over the wrap
   * - C2
     - The vital outputs kept running when the sequencer stopped or never started, since the checker acts only on steps that reach it.
     - S
     - Once ARMED, a tick with no matching run since the previous tick latches MISSED_RUN. The outputs stay stopped after reset until a run has matched.
     - bench run ``missed_run``; the outputs stay low until the first matching run
   * - C3
     - Host writes made after a COMMIT, before the swap, went into the bank about to become active and mixed two images.
     - S
     - From COMMIT until the swap, writes to the input window are rejected and WRITE_REJECTED is set. COMMIT_PENDING can be read.
     - bench run ``review``: a write after COMMIT is rejected and COMMIT_PENDING reads 1
   * - C4
     - The tester could not know the phase of the divided scan clocks, and a release of ``rst_n`` near a ``tck`` edge could start the phase counter on either edge or leave it with no bit set.
     - S
     - ``mbist_done`` marks the frame phase in the test modes. The phase counter is always released through its own ``tck`` synchronizer.
     - bench run ``mbist``: the marker in the test modes; scan shift simulation
   * - C5
     - A reset asserted asynchronously reached the address registers and the write enable on different sides of one clock edge, and a write went to row 0.
     - S
     - The core reset is synchronized in assertion and release, so every SRAM input register and all logic feeding one sees it on the same edge. Only the vital output registers are cleared at once.
     - bench runs ``reset_single`` and ``reset_transfer``: reset during writes; structure check ``check-r8`` of the SRAM-driving registers

Changes after layout
--------------------

A change to the frozen RTL needs a layout or sign-off report as its reason,
and the testbench's runs must pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - L1
     - Global routing of release 1.0 left 7 gcells over the reduced capacity, most at the top right corner of lane 1's upper variable SRAM. The host interface's read multiplexer took a 64-bit word from every lane, so the words of lanes 0 and 1 (128 wires) ran along lane 1's upper band, whose horizontal tracks were about 85% used, to the multiplexer beside that corner.
     - M
     - The lanes pass the read word along a chain from lane 0 to the last lane, and the host interface reads the last lane's word. The selection is the same, with one 64-bit bus along the die. The latencies of host accesses do not change.
     - every bench run unchanged (``review``, ``reset_single``, ``sharing``, ``mbist`` and ``workload`` read rows of every lane); equivalence of release 1.0's placed netlist with the new RTL; ``check-groute`` (run record ``groute_overflow``)

Review of revision 2
--------------------

Revision 2 is a metal-only change on release 1.1's routed database (the
ID's version and the rejected COMMIT, *Interface of mahonia-VCP*, section
*Revision 2*). The change was reviewed against the project as it stood at
release 1.1, looking for faults between its parts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - E1
     - The frozen start of the ECO's sign-off and the mask comparison both used the base that the release run rebuilds. A rebuild that drifted (one cell moved) would pass every check while revision 2 no longer matched the base layers that were taped out. Release 1.1's own commit was never rebuilt from an empty build folder.
     - S
     - A fingerprint of release 1.1's signed-off layout (every cell with master, place and orientation by row, and each GDS layer by a content hash) is committed, taken from its signed-off build. The rebuilt base must match it before the ECO stage runs, and the mask comparison runs against it as well as against the rebuilt base.
     - ``check-base``, which fails on a DEF with one cell moved (``make check-bad-inputs``); ``check-masks``; run records ``eco1`` and ``release_1_2``
   * - E2
     - ``make views`` reads the base build folder, so it would hand off release 1.1's GDS. Pointed at the ECO folder, make would rebuild the missing stages from release 1.1's RTL over the ECO's files.
     - S
     - ``make eco-views`` reads the ECO's GDS, netlist, database and the unchanged chain description by explicit path into a folder of its own and rebuilds nothing. Its GDS carries the SHA-256 sum of the one that sign-off judged.
     - release record ``release_1_2``: views from the ECO folder with equal checksums
   * - E3
     - Antenna repair as the flow does it inserts diode cells, which are new cells on Activ and so a front-end change that breaks the cell goals and ``base_layers``. The nets to the spare clusters run 150 to 260 um from the host interface.
     - M
     - The ECO stage cures antennas by metal jumpers only and checks antennas before the GDS fill. A net that would need a diode stops the stage with its name.
     - run record ``eco1``: antenna check after routing, 0 violations
   * - E4
     - The bench already has the twelve runs that sign-off allows, so a new run for the COMMIT checks would make thirteen and fail ``design`` and ``bench``.
     - M
     - The new checks go into the ``review`` run, which already covers the write in the pending window and FLAG_CLEAR. The run stays within the bench's time budget.
     - the patched bench passes on revision 2's RTL and fails on release 1.1's (run record ``eco1``)
   * - E5
     - CI would mutate and cover the frozen release 1.1 RTL, while the RTL that tapes out got mutants and coverage only outside CI.
     - M
     - CI runs lock, design, bench, mutants and coverage of ``vcp_chip_eco1`` on the patched copy, beside those of ``vcp_chip``.
     - CI (``make test``, target ``eco-signoff-ci``)

Compact die
-----------

The compact die lays revision 2 out again on a die of at most 85% of release
1.1's area (section *Compact die* of the specification). The plan for it was
reviewed against the project as it stood at release 1.2, recomputing its
budgets from release 1.1's own settings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - K1
     - Release 1.1's macro placement centres lanes 0 and 2 in their columns and the pair of lane 1's program SRAM and the reference SRAM (1,221 um) on the core. On a 2,899 um core lane 0's SRAM ends at 875.4 um and the pair starts at 839.0 um, a 36 um overlap on each side. That rule needs a core of at least 3,068 um.
     - S
     - The compact settings select a packed top tier (lane 0, lane 1, the reference SRAM, lane 2, edge to edge with the room left shared by the gaps). Release 1.1's settings keep the centred tier, and its rebuilt layout must still match its fingerprint.
     - ``floorplan-check`` on the compact layout (SRAMs placed, orientations, halos); ``check-base`` on release 1.1; run record ``compact_floorplan``
   * - K2
     - The plan kept every other target, 52% starting utilization among them. Inside 5.156 mm2 no outline reaches it (52% needs a 2.571 mm2 core, a 6.09 mm2 die at 718 um of core height), and the floorplan check holds the target within 4 points. The plan's die was also 10 um taller than release 1.1's.
     - S
     - The compact die's starting utilization is the one its outline gives, 63.7%, derived in the specification, and the floorplan check takes it from the compact settings. The die keeps 1,422 um of height and is 3,625 um long.
     - ``floorplan-check`` with the compact settings; ``die_area_um2`` goal of ``vcp_chip_compact``; section *Compact die* of the specification
   * - K3
     - Lane cells would need about 77% density in their bands and gaps (59% in release 1.1) against the global placement's target of 0.60, so about 0.025 mm2 per lane spills into the upper band. That is how release 1.1's failing seed went 16 gcells over, and it lengthens the path from the variable read to the lane sum. The corner density caps would cover 41% of each gap between lanes (22% before).
     - M
     - The compact settings keep release 1.1's band split, which the upper band needed more than the datapath band, raise the target density to 0.70, move lanes 0 and 2 out so the gaps between lanes widen to about 338 um, and shrink the corner caps. The floorplan is judged on five placement seeds at global route before any clock tree or detailed routing. Placement regions that keep each lane's cells in its column were tried in three forms, and each made global routing and placed timing worse, because the placer closes a region to every other cell. The compact die places without them, which stays listed as open.
     - run record ``compact_floorplan``: overflow and placed timing on five seeds
   * - K4
     - Figures of the plan were off. The pad-limited south width is 3,280 um, not 3,338, even pad pitches are 89 um south and 138 um north, and the middle-tier gaps total about 730 um, not 670.
     - L
     - Corrected in the plan. The built layout spreads the pads evenly along its 3,625 um edges, and its final DEF places them at pitches of 90 um south and 139 um north, the pitches that the specification and the integration notes give; the plan's 89 and 138 um were its estimate of the same spread.
     - section *Compact die* of the specification; the compact die's pad tables in the integration notes

ECO 2 on the compact die
------------------------

ECO 2 holds every scan output of the compact die low while ``test_mode`` is
low, as a metal-only change with spare cells (section *ECO 2* of the
specification). The plan for it was reviewed against the project as it stood
after release 1.3, looking for faults at limits, errors and mode changes and
against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - T1
     - The functional constraints set a false path on the setup of ``scan_out[*]`` in ``func`` and ``mbist``. With ``test_mode`` held at 0 the gate's output is constant, so on ECO 2 that exception matches no path in any mode, and sign-off's exceptions check fails the level. The line cannot simply go, because on the three other layouts the path is real (``scan_out[4]`` was once the worst ``func`` path), and the modes sat in the common sign-off file, which a level cannot override.
     - S
     - The exception is guarded by the constraint variable ``scan_out_follows_chain``, on unless set to 0. ECO 2's own mode tables set it to 0, and its hand-off constraints are written the same way. The four modes and the scan insertion moved from the common file into a second shared file that only the three other levels include.
     - ECO 2's sign-off run (exceptions, sdc, constrained); the three other levels' runs with unchanged checks and figures; run record ``eco2``
   * - T2
     - No check would see a missing or wrong gate. If no MUX2 were found near ``scan_out[5]`` and the pad stayed on its old net, it would still toggle 60.45 million times a second (3.74 mW), and every check would pass: the scan check read the stitched DEF, written before the spares exist, and stopped at the first buffer, the shift simulation holds ``test_mode`` high throughout, the testbench never reads ``scan_out``, and equivalence skipped ``scan_out`` as an inserted port.
     - S
     - ECO 2's configuration holds ``test_mode`` low beside ``scan_en`` and lists only ``scan_in`` as inserted, so equivalence proves every ``scan_out`` equal to the RTL's constant in function. The scan check runs on ECO 2's final DEF, traces every chain through buffers, inverter pairs and its hold gate, and fails on a missing gate, a select that is not ``test_mode`` or a constant input that is not tied low, in either gate form.
     - ECO 2's equiv and rtl checks; ``eco2-scan-check`` on ECO 2's final DEF, which fails on the compact die's final DEF in ``check-bad-inputs``
   * - T3
     - The plan put each gate on the pad's own branch. On the compact die ``scan_out[3]`` and ``vital_out[3]`` share one net from a ``sg13g2_buf_2`` (0.339 pF, 1.00 ns slew at typical), so the change reroutes the net of a vital output with a 12 ns two-cycle budget into 10 pF, which the plan did not time.
     - M
     - Where a pad shares its net with functional loads (chains 0 to 5 on the compact die, ``vital_out[3]`` among them), the gate goes on the route toward the pad. The ECO stage times every load and output of each changed net, setup at the slow corner and hold at the fast corner, before and after the change.
     - ECO stage timing report; run record ``eco2``, table of the paths on changed nets
   * - T4
     - Defining ``scan_out`` as low in function in the interface would make a board test that reads ID 0x56430203 fail on revision 2 and the compact die, which read the same ID and toggle their scan outputs (chain 0 of the compact die at 33.8 million times a second). A testbench assertion of it would fail on those levels' netlists.
     - M
     - The interface keeps ``scan_out`` undefined in function. The integration notes give ECO 2's low level and its power, and equivalence proves it (T2).
     - integration notes, section *ECO 2*; ECO 2's equiv check

512-step derivative
-------------------

The plan for the 512-step derivative (section *512-step derivative* of the
specification) was reviewed against the requirements, the whole plan and the
project's documents and run records as they stood at release 1.5, with the
kit's SRAM Liberty and LEF, looking for faults in ordinary operation, at
limits and mode changes, and against the budgets. The plan was fixed before
the derivative's RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 4 35 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - P1
     - The 191 um top tier leaves about 163 um of cell bands (235.5 in release 1.1), so release 1.1's 77% of horizontal tracks would become about 111%. Moving the host interface into a gap at the west end frees cells but not wires: the SPI slave already sits west, the read chain still ends in lane 2 and must run 2.6 mm back, and register and request nets leave their units. At the cut x = 1,200 um the crossing nets rise from 297 to about 392, across lane 1's column, where release 1.1 went over capacity.
     - S
     - The top tier keeps its free width (about 640 um) in the middle beside the reference SRAM, and the SPI slave, host interface and checker are placed there, so the SPI-to-host link and the register nets are local and only the four SPI pad nets cross the die. The nets across lane 1's column are counted and the placement judged on the global route of several seeds before the RTL is frozen.
     - run record ``p512_floorplan``: nets across lane 1's column, overflow and placed timing on five seeds (0 or 1 gcell over, placed WNS +0.047 to +0.125 ns)
   * - P2
     - A self-test of 2 x 10 x 512 + 22 = 10,262 cycles breaks the interface's bound of fewer than 8,000 cycles that a tester waits for, so a good die would be rejected. If instead the 256-row collars drop the ninth row bit, row 256 aliases row 0: in (r0,w1) row 0 is read 0 and written 1, row 256 then reads 1 where 0 is expected, and ``mbist_fail`` rises on a good die.
     - M
     - The row address is 9 bits. A collar of a 256-row memory keeps MEN low and its compare off while row bit 8 is set. The port A pass sweeps 512 rows and the port B pass 256: 7,702 cycles.
     - the derivative's bench run ``mbist`` with its exact cycle count; ``make p512-bench-faults`` (stuck cells in reference row 300 and program row 511 found); the self-test simulation on the derivative's final netlist (``check-mbist-p512`` in ``make p512-check``), which fails on stuck cells in program row 256 and reference row 511 in ``make p512-check-bad-inputs``
   * - P3
     - Figures of the plan were off: the enables' setup is positive (0.31 to 0.97 ns at slow), not negative; a request completes within about 535 cycles (3.99 us) of its decode, against at least 4.575 us between decodes; the SRAM reads add about 9 mW on the core grid, while the scan outputs' saving is on IOVDD, outside the core IR analysis (about 0.85% at 1.25 times peak); the packed top tier's gap is about 640 um, not 700; for the reference memory rows 0 to 255 keep their addresses only with address bit 11 clear.
     - L
     - Corrected in the specification.
     - the specification's derivation; the derivative's sign-off IR figures
