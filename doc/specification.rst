Specification of mahonia-VCP
============================

mahonia-VCP is a coded vital processor for railway interlocking on one IHP
SG13G2 die. Three lanes run a precompiled program in lockstep, one coded
operation per lane per core cycle. Every value they handle is a 48-bit
codeword. Every cycle the lanes' results are summed, reduced modulo a prime A
and folded into a running signature, and an independent checker compares
that signature with a stored reference. The first mismatch latches a fault
that only a reset clears, and the fault stops the dynamic vital outputs.

What the host and the board see is in *Interface of mahonia-VCP*. This page
is the plan behind it: the arithmetic, the pipeline, the units and their
connections, clocks, resets and modes, the floorplan and the budgets.

Coded arithmetic
----------------

A codeword is ``c = A*x + B + D``. The value x has 16 bits, the static
signature B is chosen by the program compiler, and D is the 16-bit date of
the application cycle. A is the prime 2^31 - 19 = 2147483629.

Why this A
~~~~~~~~~~

A bit error e in a codeword goes unseen only if e is a multiple of A. One
flipped bit gives ``e = ±2^i``, never a multiple of an odd prime. Two flipped
bits give ``e = ±2^i ± 2^j``, a multiple of A only if ``2^(j-i) ≡ ±1
(mod A)`` for some ``j - i < 48``. That needs the order of 2 modulo A to be at
most 96. For 2^31 - 1 the order is 31, which fails. For 2^31 - 19 it is far
above 96; ``model/check_code.py`` proves both facts and fails on 2^31 - 1.

Because 2^31 ≡ 19 (mod A), a reduction folds the bits above 30 back in with
a multiply by 19 (a few adders), instead of the bare wrap-around add that
2^31 - 1 would allow.

Lane operation
~~~~~~~~~~~~~~

The operation word and the lane's arithmetic are given in the interface
specification. The correction terms keep one invariant: every lane result,
and every stored variable, is ``A*z + Bz + D`` with the current date, where
``Bz`` is known to the compiler.

* Date correction. The operation word gives the variable's age a. The lane
  adds a, taken from the program, and never ``D - Dw``. A variable that missed
  its update keeps a wrong date term, and the signature catches it. Across a
  wrap of the date (D < a) the lane adds ``a - 65536``, since the stored word
  carries ``D - a + 65536``.
* Stored-date check. The lane also compares ``(D - Dw) mod 2^16`` with a, and
  a difference sets the lane's DATE cause. This finds a missed update before
  the signature does.
* Scaling by k also scales the date term, so the lane adds a dynamic term
  computed from k and D (``-(k-1)*D`` for LOAD, ``-k*D`` for ADD, ``+k*D`` for
  SUB) besides the static correction E from the operation word. The result
  has exactly one D.
* E is a 35-bit signed field. The compiler keeps signatures below 2^24, so
  ``Ba ± k*Bx`` stays below 2^33 in magnitude and E can always bring the
  result's signature back below 2^24.

Values x must stay in 0 to 65535, and the program compiler proves that by
range analysis before it emits a program. A negative result wraps modulo
2^48, which changes its residue by ``2^48 mod A``, so the checker sees it. A
result from 65536 to 131071 still fits in 48 bits with its residue intact,
so the checker does not see it. The bound is the compiler's job.

The accumulator keeps its value from one run to the next and is 0 after
reset. A program therefore starts with LOAD. A run that starts with ADD, SUB
or HOLD carries the previous run's date term and fails its signature.

Signature
~~~~~~~~~

For step i the lane results ``r_l`` are summed and ``LANES*D`` is removed:
``T = (Σ r_l - LANES*D) mod 2^50``. Then ``R = T mod A`` and ``S_i = (S_(i-1) +
R) mod A``, with ``S_(-1) = 0`` at the start of every run. Since
``r_l ≡ Bz_l + D (mod A)``, ``R`` depends only on the signatures, so the
references are static and are computed with the program.

The reduction takes two stages. Stage one splits T into ``h*2^31 + l`` and
forms ``u = l + 19*h``, below 2^32. Stage two splits u the same way into
``w = l2 + 19*h2``, below ``A + 38``, and subtracts A once if ``w >= A``.

Pipeline and latency
--------------------

Edges are counted in ``clk`` periods from the edge at which the program SRAM
takes a step's address. The SRAM clock-to-output time is 5.15 to 5.4 ns at
the slow corner, so every SRAM output goes straight into a register at the
macro's pins and every SRAM input comes straight from a register. The one
exception is bit 4 of the variable store's port A address, which passes one
multiplexer to select the active input bank.

===== ======================= ==========================================================
Edge  Unit                    Stage
===== ======================= ==========================================================
-2    sequencer               step, issue, last flag and date registered
-1    lane                    program SRAM input registers loaded from the sequencer
0     lane                    program SRAM takes the step address
1     lane                    operation word registered at the SRAM pins
2     lane                    variable SRAMs take the read address (port A); hazard compare
3     lane                    variable word registered at the SRAM pins
4     lane                    date correction ``u = c + g``; stored-date check
5     lane                    ``k*u`` in carry-save form; ``E`` plus the dynamic date term
6     lane                    accumulate, select and add corrections: lane result and acc
7     signature, lane         lane sum with ``LANES*D`` removed; write-back (port B)
8     signature               first reduction stage
9     signature, checker      second reduction stage; reference SRAM takes the step
10    signature, checker      ``S = (S + R) mod A``; reference registered
11    checker                 compare, fault register set
12-13 vital_out               output registers stop at the next strobe
===== ======================= ==========================================================

In the worst strobe phase the pins settle by 13 × 7.45 + 12 = 108.9 ns, inside
the 15 periods (111.75 ns) allowed. The testbench reports the latency as
output register edges plus two. The accumulator (edge 6) and the signature
fold (edge 10) are the only loops.

Write-back uses port B at edge 7 with the current date in the upper word. A
step issued n cycles after a writing step reads at that step's edge n + 2,
while the write lands at edge 7. For n of 1 to 4 the read comes first, and for
n = 5 both meet on the same edge. The lane therefore compares each read row
with the write rows of the five steps ahead of it in its pipeline and sets
HAZARD on a match. The compare uses physical rows, after the bank mapping, so
rows 0xE5 and 0xF5 are the same row. A HOLD step reads nothing and is not
compared as a reader. Port A never reads the row that port B writes in the same
cycle except inside that window.

Units
-----

One module per file in rtl/. SRAMs, clock gates, clock multiplexers and
synchronizers sit behind wrappers.

================== ============================================================================
Module             Job
================== ============================================================================
vcp_chip           65 pads and the core
vcp_core           units, group clocks and resets
vcp_spi_slave      SPI shift registers and frame decode, ``spi_sck`` domain
vcp_host_if        crossing into ``clk``, registers, posted memory requests, response
vcp_sequencer      date, runs, bank swap, step broadcast, arbitration of host access
vcp_lane           program SRAM, variable store, coded ALU, hazard and date checks, write-back
vcp_signature      lane sum, date removal, reduction modulo A, running signature
vcp_checker        reference SRAM, compare, fault register and causes, health, test-entry flag
vcp_vital_out      divider, date tick, output strobe, vital outputs and ``fault_n``
vcp_mbist          March C- controller, broadcast to the collars
vcp_mbist_collar   per SRAM: BIST port registers and compare, one per SRAM
vcp_clock_ctrl     group clock roots, stagger phase counter, ``scan_en`` sampler, SPI clock mux
vcp_reset_sync     reset synchronizers for ``clk`` and ``tck``, test bypass
vcp_sram_prog      wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
vcp_sram_var       wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
vcp_sram_ref       wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
vcp_clock_gate     wrapper of sg13g2_slgcp_1
vcp_clock_mux      wrapper of sg13g2_mux2_2
vcp_sync           two-stage synchronizer
================== ============================================================================

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

All signals between units are registered at their source unless marked
*comb*. Widths use ``L = LANES``.

Sequencer to lanes, signature and checker (registered at edge -2 of the step):

============== ===== =====================================================
Signal         Width Meaning
============== ===== =====================================================
seq_issue      1     a step is issued this cycle
seq_step       8     its row in the program and reference SRAMs
seq_first      1     it is step 0 of a run
seq_last       1     it is the run's last step
seq_date       16    D, changed only at the start of a run
seq_bank       1     active input bank, changed only at the start of a run
seq_busy       1     a run is in progress (to the host interface)
seq_run_start  1     one-cycle pulse with step 0's issue
============== ===== =====================================================

Lane to signature and checker: ``lane_result`` (48 per lane, the edge 6
register), ``lane_valid``, ``lane_first`` (from lane 0, with the result),
``lane_date_fault`` and ``lane_hazard_fault`` (one-cycle pulses, one bit per
lane).

Signature to checker: ``sig_value`` (31, the edge 10 register),
``sig_valid``.

Checker outputs: ``fault`` (latched, or test-entry), ``healthy``, ``armed``,
``fault_cause`` (24), ``run_matched`` (pulse), ``last_signature`` (31),
``run_count`` (16), ``test_entry``.

Vital outputs: ``tick`` (one-cycle pulse, registered) to the sequencer and
the checker.

Host access. The host interface raises ``host_request`` with
``host_target`` (0 program, 1 variable, 2 reference), ``host_lane``,
``host_row`` (physical), ``host_write`` and ``host_wdata`` (64), held until
the sequencer answers with the one-cycle ``host_grant``. The sequencer grants
only while no run is in progress and no tick is waiting, and starts no run
in the three cycles after a grant. The addressed lane or the checker loads
its SRAM input registers on the edge after the grant, the SRAM acts on the
next edge, and the data are registered at the pins on the edge after that.
The read data are valid from the third edge after the grant, and the host
interface takes them on the fourth. The checker's ``host_rdata`` (32) goes
straight to the host interface. The lanes' words travel on a read chain:
each lane takes ``host_rdata_chain`` (64, *comb*) from the lane below it
(zeros into lane 0) and passes on its own word when ``host_lane`` names it,
else the word it was given. The host interface reads the last lane's
``host_rdata``, so a lane number with no lane behind it reads 0. One 64-bit
bus then runs along the die instead of one for each lane.

SPI slave to host interface: ``req_toggle`` (flips once per decoded frame),
``req_command`` (8), ``req_address`` (16), ``req_data`` (64). The request
fields change only when a frame is decoded, at least one frame time after the
toggle, and the host interface reads them after synchronizing the toggle.
Host interface to SPI slave: ``response`` (80), which changes only while the
synchronized ``spi_cs_n`` is high; the slave loads it on a frame's first
rising edge, at least 50 ns after ``spi_cs_n`` fell.

MBIST controller to every collar (registered, fanned out): ``bist_active``,
``bist_port`` (0 port A, 1 port B), ``bist_write``, ``bist_read``,
``bist_row`` (8), ``bist_data`` (1, the background bit), and, three cycles
after the read that they belong to, ``bist_check`` and ``bist_expect``. Each
collar registers the BIST pins of its SRAM, so the SRAM acts one edge later,
and compares the data that its unit registered at the SRAM pins, replicating
``bist_expect`` over the width. Collars return ``bist_fail`` (sticky). A
collar of a single-port SRAM stays idle while ``bist_port`` is 1.

The host interface and the sequencer also read ``bist_active``. The host
interface rejects a memory request that it decodes while ``bist_active`` is
high. A request accepted just before, or waiting for a run, could still
reach an SRAM port that the collar has already switched to its BIST pins,
so the sequencer gives no grant while ``bist_active`` is high, and the host
interface drops a request that is still waiting for its grant, or whose
grant takes effect on that edge, and answers it as rejected (*Interface of
mahonia-VCP*, section *Memories as the host sees them*). The self-test
status flags rise only while the synchronized ``mbist_en`` is high.

March C- runs ``⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇓(r0)``, 10 x 256
operations, once with ``bist_port`` 0 and once with 1, about 5,200 cycles.

Clocks
------

``clk`` is 2^27 Hz, constrained at 7.45 ns. ``spi_sck`` runs at up to 20 MHz,
asynchronous to ``clk``. ``tck`` is 100 MHz and used in the test modes only.

Four group clock roots feed all registers: ``clk_g[N] =
vcp_clock_mux(test_mode, clk, tck_g[N])``. ``tck_g[N]`` is ``tck`` gated by a
one-hot phase counter, so group N pulses on rising edge N of every four and
shifts at 25 MHz. The SPI registers take ``spi_sck`` in functional mode and
group 3's test clock in the test modes, through their own multiplexer.

Group membership is fixed here, by which root each unit or register bank
takes:

===== =================================================================
Group Registers
===== =================================================================
0     lane 0 with its collars, the MBIST controller
1     lane 1 with its collars, the vital outputs, 20 bits of the host
      response register
2     lane 2 with its collars, 49 bits of the host response register
3     sequencer, signature, checker and its collar, the rest of the host
      interface, SPI slave, reset synchronizers
===== =================================================================

The largest group may hold at most a quarter of the scan flops, rounded up,
so the four groups must match to within three flops. The lanes fill groups 0
to 2 nearly to that mark, so whole small units and slices of the host
response register top them up. The response register loads only between
frames and is clock gated, so its slices can take any root. The slice widths
are parameters of ``vcp_core`` and are set from the scan check's counts on
the stitched netlist (940, 940, 939 and 939 of 3,758 flops at present). Any
RTL change that adds or removes flops needs them set again.

Functional clock gates (``vcp_clock_gate``, test enable on the sampled
``scan_en``) sit below the group roots, one per register bank that loads
rarely: each lane's datapath outside runs, host accesses and the self-test,
and the host interface's request and data registers. The collars have few
registers and no gate of their own; the registers at the SRAM pins that they
compare are in the owning unit, which clocks them during the self-test.

Modes and test logic
--------------------

============ ========= ======= ======== ====================================
Mode         test_mode scan_en mbist_en Clocks timed
============ ========= ======= ======== ====================================
``func``     0         0       0        ``clk`` 7.45 ns, ``spi_sck`` 50 ns
``mbist``    0         0       1        ``clk`` 7.45 ns
``shift``    1         1       0        ``tck`` 10 ns, groups 40 ns, staggered
``capture``  1         0       0        ``tck`` 10 ns, groups 40 ns, together
============ ========= ======= ======== ====================================

In capture every group pulses on the frame's last edge, the one that group 3
takes in shift. ``scan_en`` is sampled once per four-edge frame on that edge. A change
takes effect at the next frame boundary, and the phase gates leave one frame
without pulses after it, so no group shifts once too often or too few times.
The internal scan enable is forced low while ``test_mode`` is low.

The sampled enable changes on an edge that pulses group 3 in shift and every
group in capture, so at each SCE pin it races that pin's group clock. The
shift and capture constraints time the path from the sampler through the
enable tree to every scan flop and functional clock gate. Hold is checked
against the group clock on the shared edge, at the three corners. Setup is
checked on each group's second edge after the change, because the frame that
follows a change passes no pulse. The clock tree builds the sampler's
``tck`` branch about as late as the group clocks, and the enable adds the
sampler's clock-to-output and at least two gates to it, so it arrives behind
every group edge. On release 1.1's layout the least hold slack of the path
is 0.43 ns at the fast corner (``check-scan-enable`` in run
``scan_enable``).

Flops outside the chains: the phase counter, the ``scan_en`` sampler and its
change detector, the frame marker, the first stage of every synchronizer and
both stages of the ``tck`` reset synchronizer, the SPI armed flag and the
test-entry flag. All of them either clock on raw ``tck`` or set up the test
clocking, so shifting them would upset it. The test-entry flag is set asynchronously while ``test_mode`` or
``mbist_en`` is high and cleared only by ``rst_n`` in functional mode. While
it is set the fault is forced on, so a pass through a test mode can never
clear a latched fault.

Memories get MEN low in the test modes, in their wrappers.

Resets
------

=========== ================================= ==================================== ===========
Reset       Assertion                         Release                              Bypass
=========== ================================= ==================================== ===========
core        second ``clk`` edge after fall    second ``clk`` edge after rise       ``rst_n``
outputs     at once                           second ``clk`` edge after rise       ``rst_n``
tck         at once                           second ``tck`` edge after rise       none
SPI frame   at once, also by ``spi_cs_n``     at once                              ``rst_n``
=========== ================================= ==================================== ===========

The core reset is synchronous in both directions, so every SRAM input
register, and all logic that feeds one, sees it on the same edge. An
asynchronous assertion could change an address register and a write enable
on different sides of one edge and write a wrong row. Registers that drive
SRAM inputs have no asynchronous reset at all. The vital output registers and
``fault_n`` use the output reset, which asserts at once, so the outputs stop
even without a clock.

The SPI frame logic has no synchronizer, because ``spi_sck`` runs only inside
a frame and would lose the first bits. It is reset while ``rst_n`` is low or
``spi_cs_n`` is high. The armed flag is cleared by ``rst_n`` and set by the
falling edge of ``spi_cs_n``, which starts every frame. A flop with both an
asynchronous set and clear would be needed to set it while CS is high, and
the kit has none that suits. A frame that starts unarmed is ignored, so a frame cut
by ``rst_n`` is never decoded. The decoded request and its toggle are reset by
``rst_n`` alone, with the request reset to NOP, so a toggle seen by the core
during reset carries no action. In the test modes ``rst_n`` alone resets the
SPI registers.

The ``tck`` phase counter is always released through its own synchronizer,
also in the test modes, so its one-hot state and start edge are defined.

Minimum reset lengths are in the interface specification: 60 ns, eight
``clk`` periods, covers the two synchronizer stages and the first edge at
which every register is cleared, with margin. Four ``tck`` periods do the
same for the phase counter.

Floorplan
---------

The die is long and narrow, about 3:1, and keeps the previous part's 65-pad
pinout: vital outputs and ``fault_n`` on the north edge, scan and test pins on
the south edge, clock, reset and SPI on the west edge and ``tck`` on the east
edge. The six core VDD/VSS pairs sit on the long edges and are the only core
supply entry.

Outline. The core is sized so that standard cells and SRAMs fill 52% of it,
counted on the synthesized netlist after the scan swap. The ten SRAMs take
906,630 um2, and the first complete synthesis gives 430,330 um2 of cells with
scan flops and tie cells, so the core needs 2.571 mm2. Each side of the die
carries 350 um outside the core: 63 um for the seal ring and its spacing, the
70 um bond pad with its 7 um exit strip, the 180 um pad cell and 30 um for the core supply ring. With
a 3:1 die, ``W = 3H + 4m`` for m = 350 um, so ``H = (sqrt(16m^2 + 12A) -
4m)/6`` = 721 um for the core area A. The die is rounded to 4266 x 1422 um and
the core is 190 rows of 7428 sites (3565 x 718 um, 52.2%). The outline is
frozen with the RTL: the flow keeps the first synthesis's cell area as a
constant, so later netlists no longer move it. The routed design fills 53.9%
of the core, with the clock trees, scan buffers and timing repair.

SRAMs. Ten strips of 417 to 785 um do not fit in two rows of a 3.6 mm core,
so they stand in three tiers, one column per lane:

* top row: the program SRAMs, R0, pins facing down, with the reference SRAM
  beside lane 1's above the checker (the pair is wider than one lane column,
  so it is centred on the core and lane 1's program SRAM sits about 200 um off
  its column centre);
* middle row: each lane's upper variable SRAM, R0, pins facing down;
* bottom row: each lane's lower variable SRAM, MX, pins facing up.

Each lane's datapath sits in the band between its two variable SRAMs, whose
pins face each other. The tiers with their halos take 483 um of the core's
718 um, which leaves a datapath band of 122 um and an upper band of 113 um for
the sequencer, signature unit, checker, vital outputs and host interface.
The split between the two bands (140 : 130) follows the routing demand.
With 131 and 105 um, global routing used on average 83% of the horizontal
tracks in lane 1's upper band and 73% in its datapath band, and the upper
band's crowded east end was where gcells went over their capacity. The new
split brings both to about 77%.
Halos are 20 um on pin edges and 10 um elsewhere, with soft blockages in the
gap mouths. Vertical routes cross a tier only in the gaps between SRAMs.
Every net between a lane's upper band and its datapath band therefore turns
round a corner of the upper variable SRAM, so global placement caps the cell
density at 30% in a patch at each of those twelve corners (hatched in the
picture), which keeps the corners' routing tracks free.

.. figure:: floorplan.png
   :width: 100%
   :alt: Routed die with the three SRAM tiers, the cell bands, the pad cells and the spare clusters

   The routed layout of release 1.1, drawn by
   ``make layout-picture`` without wiring, shows the SRAMs in blue under their
   instance paths, the standard cells as grey outlines, the pad cells in
   orange and the spare clusters in green, named S0 to S27.

Power. A core ring on TopMetal1 and TopMetal2 is fed by short links from the
six long-edge core pad pairs, the only core supply entry. Pairs of Metal5
straps run over the standard cells every eighth row pair, joined to the
Metal1 rails by two-cut via stacks, and under TopMetal1 and TopMetal2 straps.
The TopMetal1 straps, 5 um wide every 60 um, meet each rail of their net
through a via stack only four cuts (about 1.8 um) wide, because a stack as
wide as the strap took two thirds of the vertical tracks of its gcell column.
Metal5 straps also run over the SRAMs, crossing their Metal4 VDD!, VDDARRAY!
and VSS! pins. Signals use Metal1 to Metal5, and the chip's ports are taken on
Metal5 at their pads.

Clock trees. The four group roots are built as one tree from ``clk``, so the
groups share one insertion delay in ``func``, and each group stays within
0.6 ns of skew in ``shift``. The SRAM clock pins are built about 0.8 ns ahead
of the registers around them at the slow corner. The advance scales with the
tree's delay, to about 0.35 ns at the fast corner, where the SRAMs' hold need
is smaller too.

Nets held by case analysis. The mode pins ``test_mode`` and ``mbist_en``
are held at 0 or 1 by case analysis in every mode, and ``scan_en`` in
``func`` and ``mbist``. So is every net behind them until a gate's other
input frees it: the scan enable tree to each scan flop and clock gate in
``func`` and ``mbist``, the test multiplexers' selects and the self-test
enables, about 700 nets in all. In shift and capture no case analysis holds
the sampled scan enable, since it changes at the end of a frame while the
mode is in use. The timer gives a constant net no slew, so the
ordinary limit repair never buffers one, however long its wire. One such net
from ``mbist_en`` was estimated at 1.5 mm, routed 3.3 mm long and reached
4.5 ns of slew at sign-off. The clock tree and route stages therefore find
these nets by query, as the nets that are constant with the case values set
and free without them (tie cells' nets stay out). They take the case values
off, repair these nets alone against the Liberty limits with a 30% slew
margin for routing detours, and put the case values back. On the global
routes this buffers the scan enable trunk, whose slew is about 3.3 ns
before the repair.
The stages' shift scene still holds the sampled enable at 1, as every layout
so far was built, so that they rebuild those layouts unchanged. Sign-off and
``check-scan-enable`` time the enable on the routed result.

Spare cells
~~~~~~~~~~~

Metal-only changes draw on 28 clusters of spare cells, 364 cells and
4,775 um2 in all, about 1% of the routed cell area. Every cluster holds the
same cells, 170.55 um2 together:

=================== ===== ==========================================
Cell                Count Inputs
=================== ===== ==========================================
``sg13g2_nand2_2``  2     tied high
``sg13g2_nor2_2``   2     tied low
``sg13g2_inv_2``    2     tied low
``sg13g2_mux2_1``   1     tied low
``sg13g2_a21oi_1``  1     tied high
``sg13g2_buf_4``    1     tied low
``sg13g2_dfrbpq_1`` 1     tied low, so the flop is held in reset
``sg13g2_tielo``    2     drive the low inputs, at most eight each
``sg13g2_tiehi``    1     drives the high inputs
=================== ===== ==========================================

Every output is left open, and a change takes the tie cells of the same
cluster when it needs a constant.

The spares are added after scan stitching, on the stitched placement, so
none of them is in a scan chain. Ten clusters serve each lane's datapath
and upper band, the sequencer, the signature unit, the checker and the host
interface. Each is placed at the spot of lowest cell density within 100 um
(150 um where none qualifies) of the median of that unit's named cells. The
other 18 go one by one near the logic cell that is farthest from any
cluster. Spots keep 15 um from SRAMs and blockages, so clusters sit in the
middle of the channels, and they keep out of the east end of lane 1's upper
band (x = 2100 to 2500 um), whose horizontal tracks the host buses fill.
The picture above marks the clusters S0 to S27.

Repair must neither resize, remove nor rewire a spare, so the gates, the
tie cells and the tie nets carry dont_touch. The flops carry none, because
the clock tree builder stops on a flop with dont_touch. Nothing reaches
their clocks, so neither the tree nor timing repair changes them. The
project check ``check-spares`` confirms on the final layout that every spare
is still placed in its cluster with its master, its outputs open and its
inputs on its own cluster's tie cells.

Revision 2 (ECO 1) took 19 gates from four clusters near the host
interface. The ECO stage picks the nearest free spare of each function for
each gate, and an ``a21oi`` with its A2 input left on the high tie serves as
a NOR2. The list of used spares is written with the ECO layout, and
``check-spares`` counts them apart and checks that each drives its net.

======= ==================================================== ===================================================
Cluster Used by revision 2                                   Left
======= ==================================================== ===================================================
S9      2 NAND2, 2 NOR2, 2 INV, MUX2, A21OI (all its gates)  BUF, flop
S8      2 NOR2, INV, MUX2, A21OI                             2 NAND2, INV, BUF, flop
S6      2 NAND2, INV, MUX2, A21OI                            2 NOR2, INV, BUF, flop
S21     NAND2                                                NAND2, 2 NOR2, 2 INV, MUX2, A21OI, BUF, flop
======= ==================================================== ===================================================

The other 24 clusters are untouched, so 261 of the 280 spare gates and flops
remain. Near the host interface S6 and S8 keep about half their gates, and
the nearest cluster with every gate left is S21, about 270 um from the
median of the host interface's cells, so a later change there will reach
further.

ECO 2 on the compact die takes nine spares, one gate from each of eight
clusters and a BUF4 (section *ECO 2 on the compact die*). The compact die
builds its own 28 clusters and used none of them before.

======= ================================================ ============================================
Cluster Used by ECO 2                                    Left
======= ================================================ ============================================
S1      MUX2 (``scan_out[0]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
S2      MUX2 (``scan_out[3]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
S4      MUX2 (``scan_out[4]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
S7      MUX2 (``scan_out[6]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
S11     MUX2 (``scan_out[1]``), BUF (``test_mode``)      2 NAND2, 2 NOR2, 2 INV, A21OI, flop
S15     MUX2 (``scan_out[7]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
S19     MUX2 (``scan_out[5]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
S25     MUX2 (``scan_out[2]``)                           2 NAND2, 2 NOR2, 2 INV, A21OI, BUF, flop
======= ================================================ ============================================

The other 20 clusters are untouched, so 271 of the compact die's 280 spare
gates and flops remain, among them 20 MUX2s. A later change near the
scan-out pads will find the MUX2s nearest to them taken.

Compact die
-----------

The compact die (level ``vcp_chip_compact``) is revision 2 laid out again on
a smaller die, for a lower die cost. Function, pins, pad order and pad edges
are revision 2's, and its ID reads 0x56430203. Only the outline, the
floorplan and what follows from them change. The flow is the same set of
scripts with the compact die's own settings (``flow/compact.tcl``), so
release 1.1's layout still rebuilds to its fingerprint.

Outline. The die area may be at most 85% of release 1.1's, 5,156,000 um2,
and neither side may be longer than release 1.1's 4266 x 1422 um. The height
stays at 1422 um, because the three SRAM tiers with their halos (483 um) and
the two logic bands (235.5 um) fill the same 190 rows, with the same 350 um
ring margin. The area limit then allows a die 3625 um long. With the margin
the core is 6092 sites by 190 rows, 2924 x 718 um (2.100 mm2), and the
synthesized cells and SRAMs (430,330 + 906,630 um2) fill 63.7% of it. That
is the compact die's starting utilization, which the floorplan check holds
within 4 points. The die is 5,154,750 um2, 85.0% of release 1.1's.

The south edge's 33 pads would need a die of at least 3,280 um, so the pads
do not set the width. They keep release 1.1's order and edges and are spread
evenly, which gives a pitch of 90 um on the south edge and 139 um on the
north edge. The short edges are as long as before and keep their pitches.

SRAMs. The top tier holds three program SRAMs and the reference SRAM,
2,770 um. Release 1.1 centres lanes 0 and 2 in their columns and the pair of
lane 1's SRAM and the reference SRAM on the core, which needs a core of at
least 3,068 um. The compact die packs the tier from one core edge to the
other in the order lane 0, lane 1, reference, lane 2, with about 44 um
between neighbours. Those gaps take no cells: their rows would be about
24 um long and no strap of the grid reaches their rails, so the rows are
removed. The top tier sits one row lower than in release 1.1, and that one
whole row above it keeps the rows spanning the core.

In the middle and bottom tiers lanes 0 and 2 move out to about 70 um from the
core's ends, so the two gaps between lanes, which carry every net between
the upper band and the lanes' bands, are 341 and 334 um wide (272 um if each
SRAM were centred in its column, 486 um in release 1.1). Every SRAM starts on the global router's
7.2 um gcell grid. The bands keep release 1.1's split of 140 : 130, a
datapath band of 122 um and an upper band of about 105 um.

Placement. The lanes are denser than in release 1.1, since a lane's column
is 975 um wide instead of 1,188 um, so the target density of global
placement rises from 0.60 to 0.70. The partial blockages at the corners of
the upper variable SRAMs keep their 30% cap but reach 40 um along the band,
30 um into it and 40 um down the tier's side (80, 40 and 60 um in release
1.1), because the gaps between the middle tier's SRAMs are narrower.

The plan also kept each lane's datapath cells in its column by placement
regions. The placer closes a region to every cell outside its group, so a
region also pushes the shared units and the placer's own buffers out of that
area. We tried three forms of it: each lane's datapath band alone, each
lane's column up to the middle tier with a 120 um strip left free between
columns, and the same with the band split of 150 : 120. Each ended global
routing with more gcells over the reduced capacity than no regions did, and
some placement seeds lost up to 2 ns of placed setup slack. The compact die
therefore places without regions. Lane 0 then keeps every register below
the middle tier in its column, and lanes 1 and 2 keep 93% of theirs, the rest
lying in the gap beside their column.

Spare cells. The spare clusters are placed as in release 1.1, but without a
keep-out box: on the compact die's global route, spares placed anywhere left
no gcell over the reduced capacity, so no area needs keeping clear. Release
1.1 keeps its box at the east end of lane 1's upper band.

Scan. The compact die's stitch keeps flops of the SPI domain and
synchronizer stages off the chain ends. Where a chain would end on one, its
tail is reversed from the ordinary flop where that adds the least wire, so
no chain ends in the SPI domain whatever the placement. Release 1.1's chains
are as they were.

================================ ===================== =========================
Item                             Release 1.1           Compact die
================================ ===================== =========================
die                              4266 x 1422 um        3625 x 1422 um
core                             3565 x 718 um         2924 x 718 um
starting utilization             52.2%                 63.7%
pad pitch, south and north       109 and 168 um        90 and 139 um
top tier                         lanes 0 and 2 centred packed, gaps about 44 um
gaps between lanes, middle tier  486 um                341 and 334 um
upper band                       about 109 um          about 105 um
global placement density         0.60                  0.70
corner caps (reach, depth, side) 80, 40, 60 um         40, 30, 40 um
spare keep-out                   east end of lane 1    none
chain ends                       as placed             never SPI or synchronizer
================================ ===================== =========================

ECO 2 on the compact die
------------------------

In function every ``scan_out`` pin of the three earlier layouts repeats the
last flop of its chain, because the scan stitch takes over the pad input
that the RTL ties low. Into the board's 10 pF each toggle costs about 62 pJ,
so the compact die's eight scan-out pads draw 9.98 mW of its 103.44 mW
peak-window power, and which flop the stitch puts last decides how much.
ECO 2 (level ``vcp_chip_compact_eco2``) holds every scan output low while
``test_mode`` is low. It is a metal-only change on the compact die's routed
database with spare cells, as a die in production would take it. Revision
2's RTL and testbench, the ID, the chains with their order, lengths and
groups, the scan chain description and every limit stay as they are.

====================== ============= ==========================================================
Mode                   ``test_mode`` Scan outputs
====================== ============= ==========================================================
``func``, ``mbist``    0             constant 0, no path to the pins
``shift``, ``capture`` 1             the chain end through one more gate, 18 ns against its group
====================== ============= ==========================================================

The gate. For chain n the scan-out pad's input is driven by a spare MUX2
whose A0 stays on its cluster's low tie, whose S takes ``test_mode`` and
whose A1 takes the net that drove the pad before. A NAND2 and an INV of one
cluster do the same where no MUX2 is free within 250 um of detour. The stage
places each gate where it lengthens the route from the pad net's driver to
the pad least, and among spares that lengthen it alike it takes the one
nearer the pad, because a spare MUX2 drives a long wire worse than most of
the drivers that drive the pads today. On the compact die only the pads of
chains 6 and 7 have nets of their own. The others share their net with
functional loads, and ``vital_out[3]`` shares chain 3's, so the ECO stage
times every load and output of the changed nets before and after the
change.

The ``test_mode`` branch. The eight selects spread over about 2.5 mm of the
south side. Case analysis holds ``test_mode`` in every mode, so, as with the
nets of *Nets held by case analysis*, the stage judges the branch with the
case values off against the Liberty slew and capacitance limits with the
30% margin of held nets and a fanout of 8. It tries one spare BUF4 at the
``test_mode`` pad first, then a root BUF4 feeding two, three or four group
BUF4s, and takes the first that passes on placement estimates. It checks the
branch again, and every gate output against the plain Liberty limits, on the
extracted routes.

Constraints. The functional constraints keep the false path on the setup of
``scan_out`` in ``func`` and ``mbist``, because on the other three layouts
the pins repeat the chain ends. On ECO 2 that exception would match no path,
so it is guarded by the variable ``scan_out_follows_chain``, on unless set
to 0. ECO 2's sign-off modes and its hand-off constraints set it to 0.
Equivalence holds ``test_mode`` low beside ``scan_en`` and compares
``scan_out`` with the RTL's constant, for either gate form.

Nothing else changes. No cell is added, removed, moved or resized,
antennas may be cured by layer jumpers only, and the stage stops and names
the cause when the change needs a cell that no spare gives.

512-step derivative
-------------------

The 512-step derivative (level ``vcp_chip_p512``) is a new product for
larger interlockings, whose programs need more than 256 steps a cycle while
256 variables a lane are still enough. It doubles the program and reference
memories to 512 rows and keeps everything else of revision 2: the pins, pad
order and pad ring, the package, the variables, the operation word, the
coded arithmetic, the pipeline and every target of this specification. It
also holds the scan outputs low outside the test modes, as ECO 2 does, but
built in from the start. The derivative has its own synthesis, floorplan and
layout, and release 1.1, revision 2, the compact die and ECO 2 keep building
to their fingerprints from the same checkout.

Its RTL is revision 2's with a patch of its own, kept beside ``rtl/`` in
``p512/`` and applied to a copy under the derivative's build folder, and the
same holds for its testbench. Its ID reads 0x56430303 (version 3, three
lanes).

Memories
~~~~~~~~

================ ================================ =============== =====================
Instance         Macro                            Size (um)       Slow clock-to-output
================ ================================ =============== =====================
program, x3      RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34 6.42 to 6.56 ns
reference        RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34 6.38 to 6.52 ns
variable, x6     RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97 unchanged
================ ================================ =============== =====================

The 512-row macros have a 9-bit address and the same setup and hold at their
inputs as the 256-row ones at both corners. The SRAM area grows from
906,630 to 1,107,627 um2.

Step numbers and addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~

Step numbers are 9 bits wide everywhere they travel: the sequencer's step
counter and ``seq_step``, the program SRAM address in every lane, the
checker's step delay line and reference address, CONTROL.LAST_STEP (bits
24:16) and FAULT_CAUSE.FIRST_STEP (bits 24:16). The run counters count to 512,
so RUN_CYCLES reads 512 cycles and 512 steps after a full run. Variable rows
stay 8 bits.

A host memory address keeps the selector in bits 15:12 and the low row bits in
7:0. For the program and reference memories address bit 11 is row bit 8, and
the lane field shrinks to bits 10:8, so rows 0 to 255 of a program memory keep
the addresses they have in release 1.1. A variable-memory request with bit 11
set is rejected, as is any program or variable request whose lane field is 3
or more. The reference memory still ignores the lane field, but its bit 11 is
now the row's, so rows 0 to 255 keep their release 1.1 addresses only with
bit 11 clear. The response's ROW field grows to bits 72:64 and carries the
9-bit row of the last posted read (bit 72 is 0 for a variable row).

Inside the core ``host_row`` becomes 9 bits. The variable SRAMs take its low 8
bits, and the host interface never raises a variable request with bit 8 set.

Runs and host requests
~~~~~~~~~~~~~~~~~~~~~~

A run of 512 steps issues its last program read at tick edge n + 3 + 511 and
ends 11 cycles later, so it takes 526 cycles (3.92 us) from its tick. The
shortest tick period of 1024 cycles leaves 498 cycles between runs.

A posted host request waits for the sequencer to be idle. Counted from the
frame's last edge, the synchronizer and decode take 4 cycles, a run that has
just started holds the request for up to 526 cycles, and the grant, the SRAM
access and the response update take about 5 more, so a request completes
within about 535 cycles (3.99 us). Two frames' decodes are at least 4.575 us
apart: 88 SPI clocks at 50 ns from the first rising edge to the 88th take
4.35 us, and the last falling edge, the 50 ns of ``spi_cs_n`` after it, the
100 ns high and the 50 ns before the next first edge add 225 ns. So a
request has always been carried out when the next frame is decoded, and one
request buffer is still enough.

Self-test
~~~~~~~~~

The self-test's row counter and ``bist_row`` grow to 9 bits. The port A pass
sweeps 512 rows, which covers the 512-row program and reference memories, and
the port B pass, which reaches only the two-port variable memories, sweeps
256. A collar of a 256-row memory keeps MEN low and its compare off while
row bit 8 is set. An 8-bit address would otherwise alias row 256 onto row 0:
in element (r0,w1) row 0 is written 1 before row 256 is read, so a good die
would read 1 where 0 is expected and fail. The 256-row memories therefore
see March C- over rows 0 to 255 with pauses between, which is still March C-.

The controller's overhead is unchanged (22 cycles over both passes), so the
test takes 10 x 512 + 10 x 256 + 22 = 7,702 ``clk`` cycles from the edge that
first samples ``mbist_en`` high to the edge that raises ``mbist_done``, both
edges counted, inside the 8,000-cycle bound that a tester waits for.

Timing of the 512-row memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512-row macros' clock-to-output is 1.27 ns longer than the 256-row
ones' at the slow corner (6.56 against 5.29 ns), 1.33 ns with the 5% late
derate. In release 1.1 the program read path kept 0.83 ns at placement
with ideal clocks (run record ``place_first``). The same path on a 512-row
macro would lose that and about 0.5 ns more, so the clock pins of the four
512-row SRAMs are built about 1.2 ns ahead of the registers around them at
the slow corner, and the variable SRAMs keep their 0.8 ns. The plan
expected the read path to keep about 0.7 ns at placement. In the RTL the
operation and reference registers take ``A_DOUT`` directly (see below), so
the path keeps +0.12 to +0.16 ns with ideal clocks and no advance, and
+1.17 to +1.26 ns after the clock trees (run record ``p512_floorplan``). The input paths of those SRAMs, a register
and a short wire, keep about 5 ns of the period less the advance. Their
address and data setup is negative and the enables' is 0.31 to 0.97 ns, so
the earlier clock costs them nothing that matters. The advance helps their
input hold, and on the output side the hold at the fast corner still has the
2.3 ns minimum clock-to-output less about 0.5 ns of advance. Nothing may
stand between ``A_DOUT`` and the operation and reference registers but wire
and at most one buffer.

Floorplan
~~~~~~~~~

The derivative keeps release 1.1's die of 4266 x 1422 um, its core of
3565 x 718 um (190 rows) and its pad ring, so it drops into the same package
and board. The three tiers and one column per lane stay. The top tier grows
from 118.78 to 191.34 um, so the tiers with their halos take about 555.3 um of the
718 and the two cell bands shrink from 235.5 um to about 163 um together.
With the synthesized cells of revision 2 (430,330 um2) and the larger SRAMs
the starting utilization is (430,330 + 1,107,627) / 2,560,699 = 60.1%.

Release 1.1's global route used about 77% of the bands' horizontal tracks.
On bands 31% lower that demand would be about 111%, so wires, and not only
cells, must leave the bands. The top tier is therefore split: lanes 0 and 1
are packed from the west end and the reference SRAM and lane 2 from the east
end, 50.7 and 44.2 um apart on the global router's 7.2 um gcell grid. That
leaves a gap of 669.9 um (x = 1986.9 to 2656.8 um) between lane 1's program
SRAM and the reference SRAM, 224 um tall, over lane 1's column and next to
the north pads. A placement region puts the SPI slave, the host interface
and the checker into that gap, 2,293 cells and 62,880 um2 with the cells
that only their nets name. The SPI-to-host link (169 nets) and the register
and request nets become local, and only the four SPI pad nets cross about
2 mm of die, a few hundred ps against the 22 and 25 ns SPI budgets. The west
end would instead add about 95 nets across lane 1's column, where release
1.1 went over its routing capacity. A strip of six rows right below the
reference SRAM takes its registers and collar, so its pin nets stay short,
and partial blockages of 30% reach 120 um along the band from the gap's two
lower corners.

The middle and bottom tiers cannot stay as in release 1.1. With lane 1's
program SRAM 536 um west of its centred variable SRAMs, its operation word
runs east along the upper band, against lane 0's read word and the host's
write buses, and global routing left 983 gcells over capacity. Lane 1's
variable SRAMs therefore move 400 um west, so that its datapath lies 139 um
from its program SRAM's centre, and lanes 0 and 2 sit 70 um from the core's
ends. The band split follows the global route's demand: with release 1.1's
split lane 1's upper band used 85% of its horizontal tracks against 71% in
its datapath band, so one row pair moves up, giving 130 : 140 (a datapath
band of 78.4 um and an upper band of 84.5 um). Five placement seeds then end
global routing with 0 or 1 gcell over before the clock trees, and the flow's
seed routes with none over after them (run record ``p512_floorplan``, which
also counts the nets across lane 1's column). Detailed routing starts only
with no gcell over its capacity.

Fill. Lane 1's variable SRAMs leave an empty stretch of about 1,060 um
between lanes 1 and 2 in the middle and bottom tiers, where few wires run.
With the kit's metal fill alone the sparsest 800 um windows of Metal3 and
Metal4 there keep only 2.5 and 1.0 points above the 25% minimum. The
derivative's GDS therefore gets our own 3 um fill squares on Metal3 and
Metal4 as well, at a pitch of 4.8 um. At the 3.42 um pitch that Metal1 and
Metal2 use, the global density of Metal4 rose to 60.7%, over the 60%
maximum. At 4.8 um the sparsest windows keep 35.4% (Metal3) and 36.4%
(Metal4) and the global densities are 50.4% and 51.6%.

Scan and the scan outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL keeps ``scan_out`` tied low, as in every level. Scan insertion stitches
eight chains in four groups as before and places a gate at each chain end
that passes the chain while ``test_mode`` is high and drives the pad low
while it is low. The derivative's modes therefore have no ``scan_out``
exception, and equivalence holds ``test_mode`` low and compares every
``scan_out`` with the RTL's constant.

The wider steps add 51 scan flops, 24 of them in group 3, mostly in the
checker's twelve-stage step delay line. Moving response bits alone would
leave group 3 at 961 flops at least, over the quarter of 953, so the
reference memory's collar (15 flops) takes group 1's root in the
derivative. The response register's slices are then 2, 9 and 54 bits in
groups 0, 1 and 2, and the groups hold 952, 952, 952 and 953 of 3,809 scan
flops, counted on the synthesized netlist by tracing each flop's clock to
its group root.

Registers at the 512-row memories' outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512-row macros leave no time for a load multiplexer or a reset gate
between ``A_DOUT`` and the register that takes it. Each lane's operation
register and the checker's reference register therefore load straight from
the pins and are held between reads by a clock gate of their own (four more
``vcp_clock_gate`` instances, enabled after a read and during the
self-test). The operation register has no reset. An asynchronous reset is
not allowed because it drives the variable memory's read address, and a
synchronous one would need a gate in front of it. Its contents after reset
are therefore undefined until the first program read, and every stage that
it feeds is qualified by the pipeline's valid flags. The reference register
keeps its asynchronous reset.

The memory enables keep the ``test_mode`` gate in their wrappers, as on
every level, so MEN is the one SRAM input that does not come straight from
a register.

Power
~~~~~

The plan expected the larger SRAMs' reads to add about 9 mW to the core
grid's peak functional power, about 110 mW against revision 2's 101 mW, and
a static IR drop of about 0.85% at 1.25 times that peak. Sign-off measured
105.5 mW in the peak window and 0.863% at 1x, 1.08% at 1.25 times, inside
the 2% (run record ``p512_signoff``). The 10 mW that the held scan outputs
save is drawn from IOVDD, which the core IR analysis does not include, and
shows as pad power: 0.146 mW against the limit of 0.5 mW.

Budgets
-------

============== ========================================= ===============================================
Budget         Figure                                    How it is held
============== ========================================= ===============================================
setup          slow corner, 225 ps uncertainty, 5% OCV   placed timing within 5% of the period
hold           50 ps uncertainty, fast and slow corners  SRAM clocks about 0.8 ns early (1.2 ns for the derivative's 512-row SRAMs)
hold buffers   under 8% of cell area                     script on the final netlist
shift skew     under 0.6 ns within each group            script, one group at a time
fault latency  15 periods at the pins                    bench figure, by fault injection
throughput     one operation per lane per cycle          bench figure
static IR drop 2% at 1.25 times power                    1.6% at 1x in sign-off, peak window; script on shift
cells          about 22,000 (first estimate 32,000)      first synthesis at LANES = 3 gave 22,290
============== ========================================= ===============================================
