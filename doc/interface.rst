Interface of mahonia-VCP
========================

This page gives what can be seen at the pins of ``vcp_chip``: the pins, the
SPI frames, the register map, the memories as the host sees them, the
behaviour of a run, and the outcome wherever two requests meet on one address
or resource. A testbench that drives only the pins can be written from it.
It covers release 1.1 and revision 2, a metal-only change of it. Where the
two differ, the text names both, and *Revision 2* gives the change in full.
The 512-step derivative, a product of its own with longer programs, differs
in the fields and addresses that *512-step derivative* at the end gives; all
the rest of this page holds for it as written.
The coded arithmetic itself is specified in the plan (see *Specification of
mahonia-VCP*, section *Coded arithmetic*); the parts of it that the host must
know to prepare memory contents are repeated here in short.

Pins
----

All signal pads are 3.3 V I/O cells of the kit. Outputs use the 16 mA driver.

============== ====== ======= ===========================================================
Pin            Dir    Edge    Function
============== ====== ======= ===========================================================
clk            in     west    core clock, 134.2 MHz (2^27 Hz)
rst_n          in     west    reset of every domain, active low
spi_sck        in     west    SPI clock, up to 20 MHz, idle low
spi_cs_n       in     west    SPI chip select, active low
spi_mosi       in     west    SPI data into the chip
spi_miso       out    west    SPI data out of the chip
vital_out[7:0] out    north   dynamic vital outputs
fault_n        out    north   low while a fault is latched
scan_in[7:0]   in     south   scan chain inputs
scan_out[7:0]  out    south   scan chain outputs
scan_en        in     south   scan shift enable, sampled once per test frame
test_mode      in     south   selects the test clock for every register
mbist_en       in     south   starts the memory self-test
mbist_done     out    south   self-test complete; frame phase in test modes
mbist_fail     out    south   self-test found an error
tck            in     east    test clock, 100 MHz, used only in test modes
============== ====== ======= ===========================================================

In functional operation ``test_mode``, ``scan_en`` and ``mbist_en`` are low and
``tck`` may stop. ``scan_in`` is then ignored and ``scan_out`` carries no
defined value. The compact die after ECO 2 drives it low there, but every
revision reads the same ID, so a board test must not rely on that level.
The 512-step derivative (ID 0x56430303) holds every ``scan_out`` low there.

Reset
-----

``rst_n`` is asserted asynchronously. It must stay low for at least 60 ns
while ``clk`` runs (eight periods), and, in the test modes, for at least four
``tck`` periods as well. While ``rst_n`` is low every ``vital_out`` is low and
``fault_n`` is low.

The core leaves reset on the second rising ``clk`` edge after ``rst_n`` rises
(a two-stage synchronizer, see below). Every register then holds its reset
value, both input banks are empty of meaning, bank 0 is active, the date is 0
and no fault is latched. After reset ``fault_n`` goes high at the first output
strobe, and ``vital_out`` stays low until a run has matched (see *Health*).

The core's reset is synchronized for assertion as well as release, so it
asserts on the second rising ``clk`` edge after ``rst_n`` falls. A memory
write that the host or the lanes had started is therefore either completed or
never started; no other row is touched. Only the vital output registers and
``fault_n`` are cleared at once, without waiting for ``clk``.

The SPI frame logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is
high. A frame is decoded only if ``spi_cs_n`` was high, with ``rst_n`` high,
for at least 100 ns before it fell. A frame cut by ``rst_n`` is never decoded,
and no frame is accepted while the core is in reset. Raising ``spi_cs_n``
early resets the SPI frame logic alone: the frame is dropped and nothing else
changes.

A reset in the middle of a transfer from the SPI clock into the core drops the
request. A dropped request has no effect at all.

SPI frames
----------

SPI mode 0 (clock idle low). Every frame is 88 bits, most significant bit
first, with ``spi_cs_n`` low throughout.

* The chip samples ``spi_mosi`` on each rising ``spi_sck`` edge. The host
  presents bit 87 before the first rising edge, and changes ``spi_mosi`` within
  22 ns after each rising edge, so bit ``87 - n`` is sampled on rising edge
  ``n + 1``.
* The chip changes ``spi_miso`` after rising edges only. After rising edge
  ``n`` (n = 1 to 80) it drives response bit ``80 - n``, valid at least 25 ns
  before the next rising edge, where the host samples it. The response's most
  significant bit is thus sampled on rising edge 2. Before edge 1 and after
  edge 81 ``spi_miso`` is low. In functional operation it is also low while
  ``spi_cs_n`` is high or ``rst_n`` is low.
* ``spi_cs_n`` falls at least 50 ns before the first rising edge, and rises at
  least 50 ns after the last falling edge. It stays high at least 100 ns
  between frames.

The frame is decoded on its 88th rising edge. A frame that ends earlier is
ignored; edges after the 88th are ignored.

=========== ======= ===================================
Frame bits  Field   Meaning
=========== ======= ===================================
87:80       command see the command table
79:64       address register number or memory address
63:0        data    write data, else ignored
=========== ======= ===================================

======= ============ ===============================================================
Command Name         Action
======= ============ ===============================================================
0x00    NOP          none; the frame only reads the response
0x01    WRITE_REG    writes data[31:0] to register address[7:0]
0x02    READ_REG     posts a read of register address[7:0]
0x03    WRITE_MEM    posts a write of data to the memory row at address
0x04    READ_MEM     posts a read of the memory row at address
other   (none)       ignored, and REJECTED is set in the response
======= ============ ===============================================================

Response
~~~~~~~~

Every frame shifts out the 80-bit response register, which is 0 after reset.
The core updates the register on every ``clk`` edge at which ``spi_cs_n``,
after a two-stage synchronizer, is high, and the slave takes it on the
frame's first rising ``spi_sck`` edge.

========= =========== ===============================================================
Bits      Field       Meaning
========= =========== ===============================================================
79        VALID       the last posted read has completed and its data are below
78        REJECTED    the last command other than NOP was rejected
77        FAULT       a fault is latched
76        HEALTHY     the vital outputs are allowed to run
75:72     (zero)
71:64     ROW         address[7:0] of the last posted read
63:0      DATA        read data; a register is in bits 31:0 with zeros above
========= =========== ===============================================================

A read request clears VALID when it is decoded. VALID is set, with the data,
at the first response update after the read has been carried out, so the host
polls with NOP frames. A request that is rejected (a memory request, a DATE
write, an unknown command, or in revision 2 a COMMIT) sets REJECTED and
clears VALID. Any other accepted command except NOP
clears REJECTED, and NOP changes no flag. ROW changes only when a read
completes. Address bits 15:8 of register commands are ignored, and the
write-only registers read as zero. A
register read completes within 20 ``clk`` cycles of its frame's last edge. A
memory read waits for the sequencer to be idle (see *Sharing*), at most one
run.

Registers
---------

Register writes take effect within 20 ``clk`` cycles of the frame's last
edge.

======= ============= ==== ========= =========================================================
Address Name          Type Reset     Fields
======= ============= ==== ========= =========================================================
0x00    ID            RO   fixed     31:16 0x5643, 15:8 version, 7:0 number of lanes. The
                                     three-lane chip reads 0x56430103 in release 1.1
                                     and 0x56430203 in revision 2
0x01    CONTROL       RW   0         0 RUN_ENABLE, 11:8 TICK_SEL, 23:16 LAST_STEP
0x02    STATUS        RO   see text  see below
0x03    FAULT_CAUSE   RO   0         see below
0x04    DATE          RW   0         15:0 the date D of the current application cycle
0x05    COMMIT        WO   --        writing 1 to bit 0 requests a bank swap
0x06    OUTPUT_ENABLE RW   0         7:0 one enable for each vital output
0x07    SIGNATURE     RO   0         30:0 the running signature after the last completed run
0x08    RUN_COUNT     RO   0         15:0 runs that matched, wraps
0x09    FLAG_CLEAR    WO   --        writing 1 to bit 0 clears WRITE_REJECTED
0x0A    RUN_CYCLES    RO   0         15:0 cycles of the last run, 31:16 steps it issued in each lane
======= ============= ==== ========= =========================================================

Bits that the table does not name read as zero, and so do unlisted
addresses. A write to a read-only register or an unlisted address is
accepted and changes nothing.

STATUS:

=== ============== =================================================================
Bit Name           Meaning
=== ============== =================================================================
0   FAULT          a fault is latched (``fault_n`` follows at the next output strobe)
1   HEALTHY        ARMED and not FAULT: the vital outputs run
2   ARMED          a run has matched since reset
3   BUSY           a run is in progress
4   COMMIT_PENDING a bank swap waits for the next run
5   ACTIVE_BANK    the input bank that runs read
6   WRITE_REJECTED a write was rejected since the last clear
7   TEST_ENTRY     a test mode or the self-test was entered since reset
8   MBIST_DONE     as the pin
9   MBIST_FAIL     as the pin
=== ============== =================================================================

FAULT_CAUSE collects every cause that has occurred since reset:

====== ============= ==================================================================
Bits   Name          Cause
====== ============= ==================================================================
0      SIGNATURE     the running signature differed from the reference
1      MISSED_RUN    a date tick came without a matching run since the one before
2      TEST_ENTRY    a test mode or the self-test was entered
6:4    DATE          lane 0 to 2: a stored write date did not match the age
10:8   HAZARD        lane 0 to 2: a read inside the hazard window
23:16  FIRST_STEP    the step of the first signature difference
====== ============= ==================================================================

A DATE write is accepted only while RUN_ENABLE is 0 and no run is in
progress. Otherwise it is ignored and WRITE_REJECTED is set.

In release 1.1 a COMMIT while a swap is already pending is accepted and has
no effect. REJECTED clears as for any accepted command, WRITE_REJECTED is not
set, and the pending swap stays as it was, so the host cannot tell that its
second COMMIT was not taken. Revision 2 rejects such a COMMIT. *Revision 2*
also gives the outcome in both revisions when the COMMIT meets the swap.

Memories as the host sees them
------------------------------

A memory address is 16 bits: bits 15:12 select the memory, bits 11:8 the lane,
and bits 7:0 the row.

========= ========== ====================== ================================================
Selector  Memory     Data                   Notes
========= ========== ====================== ================================================
0         program    63:0 operation word    one per lane, row = step
1         variable   63:48 write date,      one per lane; rows 0xE0 to 0xFF are the input
                     47:0 codeword          window below
2         reference  31:0, of which 30:0    one for the chip, row = step; lane ignored.
                     is compared            DATA bits 63:32 read as zero
========= ========== ====================== ================================================

A memory request with a selector above 2, or with a lane at or above the
number of lanes, is rejected, except that the lane field is ignored for the
reference memory. So is every memory request during the self-test, in the
window that follows.

``mbist_en`` passes a two-stage synchronizer. With e the ``clk`` edge that
first samples it high, and d the edge on which a request takes effect (as in
*COMMIT meeting the swap*), a memory request with d up to e + 3 is still
accepted, and from e + 4 on every memory request is rejected. The self-test
takes the memory ports at e + 4. A request with d up to e + 1 that does not
wait for a run reaches its port before then and is carried out, so a read
returns the stored word with VALID set. So is a request that waits for a run
which ends, with BUSY clearing, on e + 1 or earlier (*Runs*). Every other
accepted request is cut off at e + 4: one with d at e + 2 or e + 3, and one
whose run ends later. A cut-off request sets REJECTED and clears VALID at
e + 4, as a rejection at decode does, and touches no memory. A cut-off write
also sets WRITE_REJECTED. A read answered with VALID therefore always
returns its row's word. A write that was carried out is overwritten by the
test like every other word. With f the edge that first samples ``mbist_en``
low, requests with d up to f + 3 are rejected, and from f + 4 on they are
accepted and carried out whole.

Input banks
~~~~~~~~~~~

Each lane's variable memory holds two banks of 16 input variables in its
physical rows 0xE0 to 0xEF (bank 0) and 0xF0 to 0xFF (bank 1). The host writes
an input image to the inactive bank and then writes COMMIT. At the start of
the next run the banks swap, so a run never sees a half-written image.

============= ============================== ============================================
Host row      Read                           Write
============= ============================== ============================================
0x00 to 0xDF  that row                       that row
0xE0 to 0xEF  the active bank's row          rejected
0xF0 to 0xFF  the inactive bank's row        the inactive bank's row; rejected while
                                             COMMIT_PENDING is set
============= ============================== ============================================

The program sees rows 0xE0 to 0xEF and 0xF0 to 0xFF both as the active bank.
From COMMIT until the swap, writes to the input window are rejected, so an
image written early for the following cycle cannot mix with the committed
one. The host must wait for COMMIT_PENDING to clear before it writes the next
image.

Since a run checks the date of every variable it reads, an input image must be
written with the date of the run that will use it, and read with age 0. An
image that is not renewed for a run fails that check and latches a fault.

Coded data in short
-------------------

A codeword is ``A*x + B + D``, 48 bits, with A = 2147483629 (2^31 - 19), x the
16-bit value, B the variable's static signature and D the date. A variable row
holds the codeword and, in bits 63:48, the date at which it was written.
Constants are stored without the date term (``A*x + B``) and read with the
static age code. Their write-date field is not checked and is written as 0.

Operation word:

====== ======== ======================================================================
Bits   Field    Meaning
====== ======== ======================================================================
63:62  OPCODE   0 LOAD, 1 ADD, 2 SUB, 3 HOLD
61:54  SCALE    the constant k, 0 to 255
53:52  AGE      application cycles since the variable was written (0 to 2); 3: static
51:44  READ     variable row that is read
43     WRITE_EN write the lane result back
42:35  WRITE    variable row that is written
34:0   CORR     static correction, two's complement, sign-extended to 48 bits
====== ======== ======================================================================

For each step, with the variable's codeword c and stored date Dw, the lane
computes, modulo 2^48:

* date correction: ``u = c + g``, where g is the age a if D >= a, a - 65536 if
  D < a, and D for the static code;
* ``p = k*u``;
* LOAD: ``r = p + E - (k-1)*D``; ADD: ``r = acc + p + E - k*D``;
  SUB: ``r = acc - p + E + k*D``; HOLD: ``r = acc + E``; with E the correction;
* ``acc = r``, and if WRITE_EN the row WRITE gets r with the date D.

HOLD reads no variable and ignores READ and AGE, so it is never checked as a
reader. A HOLD that writes back counts as a writer in the hazard window.
Unless the opcode is HOLD or
the age is static, ``(D - Dw) mod 2^16`` must
equal the age, or the lane's DATE cause is set. Program rows 0xE0 to 0xFF read
and write the active bank. The hazard check compares physical rows.

The signature unit forms, for every step i, ``T = (sum of the lanes' r -
LANES*D) mod 2^50``, ``R = T mod A`` and ``S_i = (S_(i-1) + R) mod A`` with
``S_(-1) = 0`` at the start of each run. Reference row i must hold ``S_i``.

Runs
----

A free-running 20-bit divider counts ``clk`` cycles from reset. It is 0
after the edge on which the core leaves reset and counts on every later
edge. A date tick occurs every ``2^(10 + TICK_SEL)`` cycles (TICK_SEL above
10 counts as 10): from 131072 Hz down to 128 Hz. At a tick with RUN_ENABLE
set the date D increments (modulo 2^16), a pending bank swap takes place,
and a run issues steps 0 to LAST_STEP, one step a cycle in every lane. A run
takes LAST_STEP when it starts, and a CONTROL write during a run changes the
next one. With RUN_ENABLE clear no run starts at a tick. Once ARMED, the
tick after the first one without a run finds no matching run since the one
before and latches MISSED_RUN (see *Health*). A tick in the window in which
the self-test rejects memory requests (see *Memories as the host sees
them*) starts no run, then or later, and the date does not advance. The run
ends, and BUSY clears, 11 cycles after the program read of its last step,
once that step has been compared. A run of 256 steps thus takes 270 cycles
from the tick, so every TICK_SEL leaves time between runs.

The lanes run in lockstep. Every lane issues an operation on every cycle of a
run, so each lane issues LAST_STEP + 1 operations in LAST_STEP + 1 cycles.
RUN_CYCLES gives both figures for the last completed run: the cycles from
its first to its last program read, both counted, and the steps issued in
each lane. Their ratio is the throughput.

Timing of a run, in rising ``clk`` edges: if the divider's low bits
``[9+TICK_SEL:0]`` are all ones before edge n, then step i of the run that
this tick starts is read from the program memories at edge n + 3 + i.

Hazard window
~~~~~~~~~~~~~

A step must not read a variable row that one of the five steps before it in
the same lane writes. Such a read sets the lane's HAZARD cause, and the value
read is undefined. A read of a row written six or more
steps earlier returns the new value.

Health and the vital outputs
----------------------------

The checker compares the running signature with reference row i after every
step i. The first difference latches the fault. A run matches when the
running signature equals its reference after every one of its steps. DATE
and HAZARD causes do not enter into it. A fault is also latched by a DATE or
HAZARD cause, by a tick that finds no matching run since the tick before
(once ARMED), and by entering a test mode or the self-test. Only ``rst_n``
clears it.

ARMED is set by the first run that matches. HEALTHY is ARMED and not FAULT.

The output registers change only on strobe edges: the edges before which the
divider's bit 0 is 1, every second cycle. At a strobe edge ``vital_out[j]``
takes ``HEALTHY and OUTPUT_ENABLE[j] and divider bit j+7``, so while enabled
it is a square wave with a period of ``2^(j+8)`` cycles (524 kHz down to
4.1 kHz). ``fault_n`` takes the inverse of FAULT at each strobe edge.

From the program read of a step whose signature differs, the outputs stop at
the 12th or 13th following ``clk`` edge and settle within 12 ns of it, inside
15 periods.

Sharing
-------

Wherever two requests meet on one resource:

================================ =====================================================
Requests                         Outcome
================================ =====================================================
host memory access during a run  waits until the run has ended, then is carried out
tick during a host memory access with n as in *Runs* and d as in *COMMIT meeting
                                 the swap*, a request with d up to n - 1 is carried
                                 out first, and the run starts up to 3 cycles late
                                 with its step timing shifted by as much. A request
                                 with d = n or later waits until the run has ended
program read (port A) and        cannot meet on one row except inside the hazard
write-back (port B)              window, which sets HAZARD
step read inside the hazard      HAZARD set, the value read is undefined
window
two host requests                the second frame is decoded after the first request
                                 is carried out, since a frame lasts 4.4 us and a
                                 request waits at most 2.1 us
input write after COMMIT         rejected until the swap
COMMIT while a swap is pending   no effect in release 1.1, rejected in revision 2
COMMIT decoded next to the swap  see *Revision 2*
DATE write with RUN_ENABLE set   rejected
frame during reset               ignored
frame during the self-test       register access works; memory requests rejected
read of a row being written by   not possible: the host reaches memories only between
the host and a run               runs
================================ =====================================================

Test modes
----------

=========== ========= ======= ======== ==============================================
Mode        test_mode scan_en mbist_en Clocks
=========== ========= ======= ======== ==============================================
functional  0         0       0        clk, spi_sck
self-test   0         0       1        clk
shift       1         1       0        tck; groups 0 to 3 pulse on successive edges
capture     1         0       0        tck; all groups pulse on one edge
=========== ========= ======= ======== ==============================================

Leaving a test mode. Scan leaves every chained register with whatever the
chains shifted in, so the chip must be reset on the way out: ``rst_n`` goes
low at least 60 ns before ``test_mode`` falls and stays low at least 60 ns
(eight ``clk`` periods, with ``clk`` running) after it has fallen. The
memories are disabled throughout the test modes, so every physical row
written before a test-mode pass holds its word after that reset. The reset
makes bank 0 active, so the host's view of the input window follows bank 0.
Without the reset the registers may start runs and host requests from the
scanned state, and the memory contents are undefined. The fault stays
latched through TEST_ENTRY until a reset whose end lies in functional mode,
which the exit reset is, so that reset clears it like any other.

``test_mode`` and ``mbist_en`` must not be high together; the memories are
then disabled and the self-test's result is undefined.

Self-test. While ``mbist_en`` is high the memory self-test runs a March C-
test over every row of all ten memories, through both ports of each two-port
memory, and then raises ``mbist_done``. ``mbist_fail`` rises at the first
error and stays high. Both are low from the third ``clk`` edge after the edge
that first samples ``mbist_en`` low. Either can still rise on the sampling
edge or on the next one, and then stays high for two or three cycles after
``mbist_en`` has fallen, so every change of either pin holds for at least
two cycles. For example, with e the edge that first samples ``mbist_en``
high and f the one that first samples it low, ``mbist_done`` stays low when
f is e + 5,139 or earlier, and rises on e + 5,141 and falls on f + 3 when f
is e + 5,140 or later. On the 512-step derivative the edges of this
example are 2,560 cycles later.
The earlier memory contents are lost: after a passing test every word
reads 0. The fault is latched through TEST_ENTRY. The test takes 5,142
``clk`` cycles from the edge that first samples ``mbist_en`` high to
``mbist_done``, at least the 5,120 operations of March C- through both
ports, and always fewer than 8,000.

Scan. In the test modes the registers form eight chains in four groups of two
(chains 2N and 2N+1 in group N), clocked from ``tck``. Each group's clock
pulses on every fourth ``tck`` rising edge, group N on the edge after group
N-1, so every group shifts at 25 MHz. ``scan_en`` is sampled once per frame of
four ``tck`` edges, and a change takes effect at the next frame boundary after
one frame with no pulses. In capture every group pulses once a frame, on the
edge on which group 3 pulses in shift (the frame's last edge). ``scan_in`` and ``scan_out`` are timed at 18 ns against the group
clock. In the test modes ``mbist_done`` toggles on every edge that clocks group 0
(the frame's first edge in shift, its last in capture), so the tester finds
the frame phase from its transitions. It starts low after reset. The phase counter
leaves reset on the second ``tck`` edge after ``rst_n`` rises, in every mode,
and the third ``tck`` edge after ``rst_n`` rises ends a frame in which no group pulses. The frame after
reset carries no pulses if ``scan_en`` is high. A chain's length and order are given by the scan description
that the flow writes.

Revision 2
----------

Revision 2 keeps the pins, the frames, the memories and the runs of release
1.1. Two things change at the registers. The version field of ID reads 0x02
(the register table gives both ID values), and a second COMMIT before the
swap is rejected.

A COMMIT with bit 0 set that is decoded while COMMIT_PENDING is set is
rejected like a DATE write outside its window. It changes nothing, sets
WRITE_REJECTED in STATUS, and sets REJECTED in the response with VALID
cleared. It also never requests a swap of its own, so the pending swap takes
place at the next run as before and no further swap follows it. A COMMIT with
bit 0 clear, and a COMMIT while no swap is pending, are accepted as in
release 1.1.

COMMIT meeting the swap
~~~~~~~~~~~~~~~~~~~~~~~

The host interface decides on the COMMIT from COMMIT_PENDING as it stands in
the decode cycle, and the sequencer clears COMMIT_PENDING on the edge on
which a run starts. Two rising ``clk`` edges set the outcome:

* Edge d is the one on which the COMMIT takes effect. REJECTED, VALID and
  WRITE_REJECTED change on it, and the decision uses COMMIT_PENDING as it
  stands in the cycle before it. With no earlier request in progress, d is
  the fourth rising ``clk`` edge after the frame's 88th rising ``spi_sck``
  edge. On silicon the synchronizer can add one cycle when the two clocks'
  edges come close together, so only a testbench can aim at a given d.
* Edge s starts the run. On it ACTIVE_BANK changes and COMMIT_PENDING
  clears. With n as in *Runs* (the divider's low bits all ones before edge
  n), s is n + 1, or later by as much as the tick waits for a host access.

In every row the run that starts at s uses the image of the first COMMIT,
which was pending until s.

======== ================================================ ==============================================
Edges    Revision 2                                       Release 1.1
======== ================================================ ==============================================
s = d-1  accepted. At d REJECTED clears, and VALID and    the same
         WRITE_REJECTED keep their values. COMMIT_PENDING
         is set again at d+1, so the next run swaps back
         to the bank that was active before s
s = d    rejected. At d REJECTED and WRITE_REJECTED are   accepted. At d REJECTED clears, and
         set and VALID clears. COMMIT_PENDING clears at s COMMIT_PENDING is set again at d+1, because
         and stays clear                                  the request reaches the sequencer a cycle
                                                          after the swap. The next run swaps back
s = d+1  rejected, with the flags as for s = d.           accepted. At d REJECTED clears. The request
         COMMIT_PENDING clears at s and stays clear       reaches the sequencer in the cycle of the
                                                          swap, which swaps once and clears
                                                          COMMIT_PENDING
======== ================================================ ==============================================

When s is d-2 or earlier, the COMMIT finds no swap pending and is accepted.
When s is d+2 or later, the COMMIT is rejected in revision 2 (accepted
without effect in release 1.1), and the swap at s is unchanged.

512-step derivative
-------------------

The derivative runs programs of up to 512 steps. Its program memories hold
512 operation words a lane and its reference memory 512 signatures, while
each lane keeps 256 variable rows. Pins, pad order, SPI frames, resets, test
modes and every timing of this page are revision 2's, including the
rejection of a second COMMIT. The fields below change.

========================== ======================== ===============================
Item                       Revision 2               512-step derivative
========================== ======================== ===============================
ID                         0x56430203               0x56430303
CONTROL.LAST_STEP          bits 23:16               bits 24:16
FAULT_CAUSE.FIRST_STEP     bits 23:16               bits 24:16
response ROW               bits 71:64               bits 72:64, bits 75:73 zero
memory address lane field  bits 11:8                bits 10:8
program and reference row  bits 7:0                 bit 11 and bits 7:0
run of LAST_STEP + 1 steps LAST_STEP + 15 cycles    the same, 526 cycles for 512
self-test                  5,142 cycles             7,702 cycles
``scan_out`` in function   undefined                low
========================== ======================== ===============================

Memory addresses
~~~~~~~~~~~~~~~~

============== ============ ============ ==========================================
Memory         Bits 15:12   Bits 10:8    Row
============== ============ ============ ==========================================
program        0            lane, 0 to 2 ``{address[11], address[7:0]}``, 0 to 511
variable       1            lane, 0 to 2 ``address[7:0]``; a request with bit 11 set
                                         is rejected
reference      2            ignored      ``{address[11], address[7:0]}``, 0 to 511
============== ============ ============ ==========================================

Rows 0 to 255 of a program memory keep the addresses they have on revision 2.
Those of the reference memory keep them only with bit 11 clear: on revision
2 the lane field of a reference address, bit 11 included, is ignored, so an
address such as 0x2800 reached row 0 there and reaches row 256 here. A
program or variable request with a lane field of 3 or more is rejected, as
before. The response's ROW field gives the 9-bit row of the last posted
read, ``address[7:0]`` with bit 8 clear for a variable row and for a register
read, since address bits 15:8 of register commands are ignored.

Runs
~~~~

LAST_STEP takes any value from 0 to 511, and a run issues steps 0 to
LAST_STEP, one a cycle in every lane. Step i is read at edge n + 3 + i as
before, and a run of 512 steps ends 526 cycles after its tick. The shortest
tick period (1024 cycles) leaves 498 cycles between runs. RUN_CYCLES reads
512 in both fields after a run of 512 steps. FIRST_STEP holds the step of the
first signature difference, up to 511.

Sharing
~~~~~~~

The outcomes of *Sharing* hold with these changes:

================================ =====================================================
Requests                         Outcome on the 512-step derivative
================================ =====================================================
host memory access during a run  waits until the run has ended, up to 526 cycles,
                                 then is carried out
two host requests                the second frame is decoded after the first request
                                 is carried out, since frames are decoded at least
                                 4.575 us apart and a request completes within about
                                 535 cycles (3.99 us) of its frame's last edge
variable request with bit 11 set rejected, REJECTED set and VALID cleared, and no
                                 memory is touched
reference request with bit 11    row 256 + ``address[7:0]``, whatever the lane field
set
================================ =====================================================

Self-test
~~~~~~~~~

The self-test runs March C- over all 512 rows of the program and reference
memories and all 256 rows of each port of the variable memories. It takes
7,702 ``clk`` cycles, counting the rising edges from the one that first
samples ``mbist_en`` high to the one that raises ``mbist_done``, both
included, and always fewer than 8,000. A fault in any row, in rows 256
to 511 of a program or reference memory as well, raises ``mbist_fail``. After a
passing test every word of every memory reads 0.
