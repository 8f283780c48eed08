Design review
=============

The plan was reviewed twice against the requirements, working concrete cases
through it. Each finding below has the case
that broke the plan, its severity (S serious, M minor), the fix now in the
specification, and the test or run that covers it. Bench runs are named as in
the testbench's run table (*Testbench of mahonia-VCP*).

First review
------------

==== ===================================================================== === ======================================================================== ===========================================
Id   Failing case                                                          Sev Fix                                                                      Covered by
==== ===================================================================== === ======================================================================== ===========================================
R1   The date correction was taken from the stored write date. An update   S   The correction is the age from the operation word. The stored date is    bench run ``review``: an input image that
     missed at D = 8 leaves Dw = 7, and at D = 9 the lane added D - Dw = 2,      only compared with the age, and a difference sets DATE.                  is never renewed latches a fault (case
     which made the stale word a valid current codeword.                                                                                                      ``stale``)
R2   A reset synchronizer on ``spi_sck`` lost the first bits of the first  S   The SPI frame logic is reset asynchronously by ``rst_n`` low or          bench: a frame at the least time after
     frame after reset, since SCK runs only inside frames.                     ``spi_cs_n`` high, with no SCK synchronizer. The least time from reset   reset reads back right
                                                                               to a frame is in the interface specification (100 ns).
R3   Fault latency was counted to the output register: edge 14 plus 12 ns  S   No transport register before the lane sum. Worst case 13 edges plus      bench run ``fault_latency``, figure
     settles at 116.3 ns, over the 111.75 ns allowed.                          12 ns (108.9 ns); the bench reports edges plus two.                      ``fault_latency_cycles``, limit 15
R4   An SPI read issued during a run waited up to 2.15 us while the host   S   Posted reads: a request frame, then later frames return the word with    bench: a memory read requested during a
     shifted out stale bits.                                                   VALID and its write date.                                                run
R5   Input words landed in different runs, so a run could use a half-      S   Double-banked inputs with COMMIT, which swaps the banks at the next run  bench: two inputs written across a run
     updated image that is correctly coded.                                    start.                                                                   boundary are seen as one image
R6   Entering a test mode cleared a latched fault without a reset, since   S   A non-scan test-entry flag, set while ``test_mode`` or ``mbist_en`` is   bench: fault, then ``test_mode`` and
     scan could load 0 into the fault register.                                high and cleared only by ``rst_n`` in functional mode, forces the fault. ``mbist_en`` pulses, outputs stay stopped
R7   A ``rst_n`` pulse in mid-frame with CS low let the frame logic leave  S   An armed flag, cleared by ``rst_n`` and set while CS is high. A frame    bench: a ``rst_n`` pulse in mid-frame
     reset with SCK running and decode the frame's tail as a command.          that starts unarmed is ignored.                                          writes nothing
R8   An asynchronous reset within about 1.5 ns of a write edge changed     S   Registers that drive SRAM inputs have no asynchronous reset. The core    structure check on the netlist; bench:
     SRAM inputs inside the macro's window and corrupted a stored word.        reset is synchronous in assertion as well (see C5).                      a reset during writes leaves other rows
                                                                                                                                                        intact
R9   With groups pulsing at 0, 10, 20 and 30 ns and ``scan_en`` given      S   ``scan_en`` is sampled once per frame on group 3's edge and takes effect scan shift simulation on the final netlist
     18 ns, some groups shifted once too often or too few times.               at the frame boundary, after one frame without pulses.                   with shift, capture and shift changes
R10  A 25% rule with three points of slack let one group move 28% of the   S   Each group root is chosen per clock-gate branch or register bank, and    scan target script in CI
     flops on one edge.                                                        the largest group may hold a quarter of the scan flops, rounded up.
R11  The ring depth left out the bond pads and seal ring, so the core was  S   About 350 um per side outside the core, recomputed from the first        floorplan check in CI; outline derived in
     1.88 mm2 and utilization 73%.                                             synthesis.                                                               the specification
R12  SRAM input hold of 0.85 to 1.1 ns at the slow corner against a 0.4 ns S   SRAM clock pins about 0.8 ns early. That gives the read paths 0.8 ns     post-tree timing; hold-buffer area script
     clock-to-output needed delay cells worth the whole hold-buffer budget.    more and takes it from the paths into the SRAM inputs.
R13  The middle-row gaps at the core's ends were stated as 300 um.         M   Corrected to about 250 um at the ends and 500 um between SRAMs.          floorplan record
==== ===================================================================== === ======================================================================== ===========================================

Second review
-------------

==== ===================================================================== === ======================================================================== ===========================================
Id   Failing case                                                          Sev Fix                                                                      Covered by
==== ===================================================================== === ======================================================================== ===========================================
C1   Every wrap of the 16-bit date latched a false fault. A variable       S   When D is below the age the lane adds ``age - 65536``, from D and the    model test of the wrap; bench run ``wrap``
     written at D = 65535 and read with age 1 at D = 0 became                  operation word only.                                                     from D = 65534 over the wrap
     ``A*x + B + 65536``, which is not a valid codeword.
C2   The vital outputs kept running when the sequencer stopped or never    S   Once ARMED, a tick with no matching run since the previous tick latches  bench run ``missed_run``; the outputs stay
     started, since the checker acts only on steps that reach it.              MISSED_RUN. The outputs stay stopped after reset until a run has         low until the first matching run
                                                                               matched.
C3   Host writes made after a COMMIT, before the swap, went into the bank  S   From COMMIT until the swap, writes to the input window are rejected and  bench: a write after COMMIT is rejected
     about to become active and mixed two images.                              WRITE_REJECTED is set. COMMIT_PENDING can be read.                       and COMMIT_PENDING reads 1
C4   The tester could not know the phase of the divided scan clocks, and a S   ``mbist_done`` marks the frame phase in the test modes. The phase        bench run ``mbist``: the marker in the test
     release of ``rst_n`` near a ``tck`` edge could start the phase            counter is always released through its own ``tck`` synchronizer.         modes; scan shift simulation
     counter on either edge or leave it with no bit set.
C5   A reset asserted asynchronously reached the address registers and the S   The core reset is synchronized in assertion and release, so every SRAM   bench: reset during writes; structure
     write enable on different sides of one clock edge, and a write went       input register and all logic feeding one sees it on the same edge. Only  check of the SRAM-driving registers
     to row 0.                                                                 the vital output registers are cleared at once.
==== ===================================================================== === ======================================================================== ===========================================
