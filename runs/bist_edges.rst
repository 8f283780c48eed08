Self-test entry and exit
========================

Two faults sat at the edges of the memory self-test on every level. With e
the ``clk`` edge that first samples ``mbist_en`` high, f the one that first
samples it low and d the edge on which a host request takes effect:

- A memory read decoded at d = e + 2 or e + 3, or one waiting behind a run
  when the self-test started, was answered with VALID and the word that the
  memory last read through that port. ``vcp_host_if`` rejects a request on
  ``bist_active`` only at decode, and the collars hand the SRAM ports to the
  self-test one edge after ``bist_active`` rises, so an access that was
  granted on that edge or later reached a port that no longer listened. The
  lane's read register then loaded the SRAM's held output. A write in the
  same place was lost without a trace.
- With f = e + 5,139 (e + 7,699 on the derivative) ``mbist_done`` rose on
  f + 2 and fell on f + 3. ``status_done`` follows ``state == STATE_DONE``,
  and the state returns to idle on the edge after the synchronized enable
  falls, so a terminal state reached on the edge before that gave a
  one-cycle pulse. ``status_fail`` had the same shape. The output budget of
  both pins is two cycles, and the assertions ``done_hold`` and
  ``fail_hold`` fail on such a pulse.

Fix
---

The RTL change is ``eco/bist_edges/rtl.patch``, on revision 2's copy:

- ``cut_off = bist_active & host_request``. A request still waiting for its
  grant, or whose grant takes effect on that edge, is dropped: REJECTED set,
  VALID cleared, WRITE_REJECTED set for a write. ``read_wait[0]`` does not
  load while ``bist_active`` is high, and the sequencer gives no grant then,
  so a dropped request never reaches a port, and one granted two edges
  before ``bist_active`` rises finishes on its row.
- ``status_done`` and ``status_fail`` rise only while the synchronized enable
  is high. The state clears on the edge after the enable falls and the flags
  on the one after that, so a flag that has risen holds for at least two
  cycles.

Cut-off takes priority over the other updates of REJECTED and VALID, which
it never meets in a reachable state. That order makes each new next state a
plain function of the old one, which the metal-only change needs.

Revision 2's two metal-only levels take the fix as a second stage on their
routed databases (``flow/bist_edges.tcl``), ECO 1's on release 1.1's die
and ECO 2's on the compact die. Equivalence of revision 2's synthesis with
the fixed RTL's finds eight registers whose next state differs
(``host_request``, ``read_wait[0]``, the sequencer's ``host_grant``,
``rejected``, ``write_rejected``, ``read_valid``, ``status_done``,
``status_fail``), and the stage patches exactly these with 24 spare cells
each: new D = old D and not ``bist_active``; old D or (cut-off and the core
reset's release); old D and not cut-off; old D and (enable or the flag).
The engine of ECO 1's script moved into ``flow/metal_change.tcl``, which
both stages source; ECO 1 rebuilds byte for byte the same DEF, netlist and
spares list. The 512-step derivative takes the same patch into its own RTL
and was laid out again with the flow as it stands.

Release 1.1 and the compact die, the frozen bases of those changes, took
the fix afterwards as a metal-only stage on their own routed databases
(section *Release 1.1 and the compact die*), so every level the project
delivers now has it.

ECO runs
--------

Four runs of the stage on ECO 1's database, each judged on the stage's own
timing report (flow's extraction, slow corner, func) and the last two on
sign-off as well:

====================================================== ============ =====================
Run                                                    func setup   worst point
====================================================== ============ =====================
ECO 1 alone                                            +0.683 ns
gates at the centroid of their registers, ``Q`` of     -1.592 ns    ``bist_active`` to
``bist_active`` and the reset mux output tapped at the              ``read_valid``
root
each register's own gates first, beside it; the two    +0.040 ns    lane 1 read data,
sources tapped at a copy through buffers, by driver                 through an INV1 copy
distance                                                            loaded with 0.31 pF
the copy with a cell nearest the gate                  +0.560 ns    ``read_valid``
the same, with a copy taking a pin only below the      +0.568 ns    ``read_valid``
kit's fanout of 8, and ``bist_active`` through a spare
BUF4 of its own to its four gates
====================================================== ============ =====================

The first run loaded ``bist_active``'s root, already at 1.2 ns slew with
eight loads, with four wires of about 1 mm, and put an a21oi_1 far from
each register's D pin. In the second the nearest driver of a copy was an
INV1 in lane 1, a millimetre from the host interface, and the four new pins
hung 0.31 pF on it, which slowed lane 1's host read data path to +0.040
ns. Taking the copy whose route passes nearest the gate gives
``bist_active``'s net797 within 12 to 245 um, and the reset from a buffer
within 9 um. Sign-off's electrical check then failed on fanout at every
mode and corner, on both levels: the four new pins took net797's driver to
10 loads (on ECO 2, ``bist_active``'s own output), and the reset buffer to
9, against the kit's 8. In the last run a copy takes a pin only while it
drives fewer than eight, and ``bist_active`` reaches its four gates through
a spare BUF4 placed among them, so each source gains one pin. ::

    FAIL  electrical   25 of 37 items passed, 126 s
      fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer797/Y 10 (at most 8), rebuffer2761/X 9 (at most 8)

=============================== ==================== =====================
Level                           ECO 1 + fix          ECO 2 + fix
=============================== ==================== =====================
spares used                     19 + 24 = 43         9 + 24 = 33
nets that lost their wires      32                   27
gcells over after the route     0                    0
DRC after routing, antennas     0, 0                 0, 0
func setup WNS, flow            +0.683 → +0.568 ns   +0.888 → +0.889 ns
func hold WNS, fast, flow       +0.076 → +0.076 ns   +0.074 → +0.074 ns
=============================== ==================== =====================

The derivative's new layout: detailed route func setup +0.374 ns at slow,
hold +0.083 ns at fast (flow), against +0.457 and +0.074 in sign-off before.

Sign-off
--------

The first whole runs of ECO 1's and ECO 2's levels (with the third stage
run of the table above) failed ``electrical`` on fanout, and ECO 1's also
``record``, whose setup slack had moved from +0.532 to +0.362 ns; ECO 2's
run was stopped once ``electrical`` had failed. The
derivative's first run on its new layout failed ``record`` alone: its
excepted endpoints (32,574 against 32,518) and its power (103.3 against
105.5 mW) had moved. After the last stage run, whole runs with ``--record``
(commit ee31fc0, with the bench of 4b72bb5):

=========================== ================== ================== ==================
Figure                      ECO 1 + fix        ECO 2 + fix        derivative
=========================== ================== ================== ==================
verdict                     SIGNOFF PASS (30)  SIGNOFF PASS (30)  SIGNOFF PASS (29)
setup slack, func           +0.368 ns          +1.012 ns          +0.509 ns
hold slack                  +0.076 ns          +0.072 ns          +0.092 ns
nets rerouted vs the base   96                 111                (new layout)
mutants                     29 of 30, 19 of 20 29 of 30, 19 of 20 27 of 30, 19 of 20
lines, branches             100%, 99.6%        100%, 99.6%        100%, 99.6%
power, IR drop              101.1 mW, 0.640%   93.5 mW, 0.684%    103.3 mW, 0.704%
=========================== ================== ================== ==================

ECO 1's worst setup path now runs from the reset synchronizer through the
old ``read_valid`` logic and ECO 1's multiplexer into the fix's inverter
and NOR2 (+0.368 ns at slow); the ID path of ECO 1 follows at +0.519 ns.
Every project check passes on the three layouts (``make eco-check
eco-masks``, ``make eco2-check eco2-masks``, ``make p512-check``): on both
metal-only levels only Metal1 to Metal5 and Via1 to Via4 differ from the
base, ``check-spares`` finds 43 and 33 spares in use, and the self-test on
the final netlists ends after 5,143 cycles (7,702 on the derivative). The
kit's antenna deck, as shipped and in the stricter form, gives 0 markers on
the GDS of all three (deck runs of 869 to 1,046 s), and ``make eco-views
eco2-views p512-views`` writes the hand-off views of the three with exit 0.
CI passed on 88ff8fc in 887 s.

Tests
-----

The bench's ``mbist`` run gains three groups of tries
(``eco/bist_edges/tb.patch``, one patch for revision 2's bench, the
derivative's and release 1.1's; *Testbench of mahonia-VCP*, section
*Self-test edges*). On the unfixed RTL the run fails, and every other run
passes (here release 1.1's, with the bench of b7ef0a2)::

    ERROR: read waiting for a run, self-test from n + 45: valid 1, rejected 0, ROW 0x20, DATA 0x23945f4f0f3f1749, expected REJECTED or the row's 0x238d5f4e0f3c1748
    ERROR: read with d - e = 2: valid 1, rejected 0, ROW 0x59, DATA 0x8bd6852acedde1c8, expected REJECTED or the row's 0x908f8c68a38a7296
    %Error: vcp_core.sv:371: Assertion failed in vcp_tb.dut.u_core.done_hold: 'assert' failed.

On the fixed RTL all twelve runs pass on the three benches (``make
edges-bench``, ``make p512-bench``, ``make release-fix-bench``). Reads with
d up to e + 1 return the row's word and later ones are rejected; requests
waiting for a 256-step run are rejected up to e = n + 267 and carried out
from n + 268, when the run ends, with BUSY clearing, on e + 1; ``mbist_done`` stays low with f up to e + 5,139 and is high from
e + 5,141 to f + 2 from f = e + 5,140 on. The ``mbist`` run takes 1.3 s
(revision 2) and 1.6 s (derivative) against 0.3 and 0.5 s before, so the
derivative's twelve runs now take 31 to 43 s against the 40 s that the
bench check asks for, as noted before this change.

Release 1.1 and the compact die
-------------------------------

Both levels were still delivered with the two faults, so the fix reached
them the way it reached ECO 1 and ECO 2, as a metal-only stage on each
frozen database in its own folder (``build/vcp_chip/bist_edges/`` and
``build/vcp_chip_compact/bist_edges/``). The frozen databases stay as they
were, still match their fingerprints and remain the start of ECO 1 and
ECO 2. Release 1.1's host interface lacks revision 2's COMMIT rule, so its
RTL patch (``eco/bist_edges/release_1_1/rtl.patch``) carries the same
changed lines with release 1.1's context, and its bench first takes
revision 2's task that places a frame's decode on an edge
(``tb_frame.patch``) before the shared ``tb.patch``. Equivalence of release
1.1's synthesis with the fixed copy's finds the same eight registers. The
compact die's RTL is revision 2's, so it shares revision 2's fixed copy,
synthesis and register list. ``flow/bist_edges.tcl`` now takes its start
database and SPEF by path, and ECO 1's and ECO 2's stages rebuild the same
DEF, netlist and SPEF with it.

Each stage ran once, on the flow's extraction at the slow corner:

=============================== ==================== =====================
Level                           release 1.1 + fix    compact die + fix
=============================== ==================== =====================
spares used                     24                   24
nets that lost their wires      29                   27
gcells over after the route     0                    0
DRC after routing, antennas     0, 0                 0, 0
func setup WNS, flow            +0.693 → +0.683 ns   +0.899 → +0.890 ns
func hold WNS, fast, flow       +0.076 → +0.076 ns   +0.073 → +0.073 ns
=============================== ==================== =====================

Whole sign-off runs with ``--record`` on these layouts (commit d866ac8):

=========================== ======================= =======================
Figure                      release 1.1 + fix       compact die + fix
=========================== ======================= =======================
verdict                     SIGNOFF PASS (30)       SIGNOFF PASS (30)
setup slack, func           +0.424 ns (was +0.783)  +1.012 ns (was +1.011)
hold slack                  +0.075 ns               +0.072 ns
cells added, removed,       0, 0, 0, 0              0, 0, 0, 0
moved, resized
nets rerouted vs the base   54                      56
mutants                     28 of 30, 19 of 20      29 of 30, 19 of 20
power, IR drop              101.1 mW, 0.640%        103.5 mW, 0.683%
=========================== ======================= =======================

Release 1.1's worst setup path now runs from the reset synchronizer's
second stage through the old ``status_fail`` logic into the fix's NOR2 at
that register (+0.424 ns at slow); before the fix its worst was a scan
input port path at +0.783 ns. Survivors in sign-off's mutant draw: on
release 1.1 mutant 1 (``status_fail`` held low, which no memory of the
bench can expose) and 26 (lane 0's ``first_4`` without its reset), and on
the compact die mutant 1, as on ECO 1 and ECO 2; mutant 99 (a divider bit
inverted) survives in the control draw of each. Every project check passes
on both layouts (``make release-fix-check``, ``make compact-fix-check``),
only Metal1 to Metal5 and Via1 to Via4 differ from the frozen GDS
(``make release-fix-masks``, ``make compact-fix-masks``), the kit's
antenna deck gives 0 markers on both GDS as shipped and in the stricter
form (deck runs of 1,099 to 1,240 s, four at once), and ``make views
compact-views`` writes both levels' hand-off views from the fixed files.
The bench of release 1.1 with the fix passes its twelve runs, and on
release 1.1's unfixed RTL only its ``mbist`` run fails, with the errors of
section *Tests*; revision 2's unfixed RTL, which the compact die has, fails
the same way.

Requests behind a run, timed exactly
------------------------------------

The interface gave the bound for a request that waits for a run when the
self-test starts as a run that ends on e + 3 or earlier. A probe of the
fixed bench on revision 2, printing at falling edges the edge of each
change of ``seq_busy``, ``host_grant``, ``bist_active`` and the enable
synchronizer's first stage, showed, with n the tick edge:

=============== ================ ========== ============== ===============
try (old name)  e, first stage   BUSY low   ``host_grant`` ``bist_active``
=============== ================ ========== ============== ===============
n + 266 (265)   n + 266          n + 269    (none)         n + 269
n + 267 (266)   n + 267          n + 269    n + 270        n + 270
n + 268 (267)   n + 268          n + 269    n + 270        n + 271
=============== ================ ========== ============== ===============

The grant comes on the edge after BUSY clears and ``bist_active`` on e + 3,
so the request is cut off when the run ends on e + 2 or later and carried
out when it ends on e + 1 or earlier. The interface now says e + 1. The
probe also showed that the bench's tries started one edge later than their
messages said: the wait on rising edges resumed before the edge count had
moved. The bench now changes ``mbist_en`` at falling edges and names the
tries by the edges they always hit (n + 45 and n + 266 to n + 269, with the
same answers as before).

Not checked
-----------

- The ID register does not show the fix: release 1.1 still reads version
  0x01 and the three levels of revision 2 0x02, with the fix or without it, so
  a host cannot tell a part with the fix from one without it by ID.
- Detailed routing of the derivative ran on the flow's seed only; the
  placement seeds of its floorplan record were not run again.
- ``mbist_fail``'s one-cycle case is held by the assertion ``fail_hold``
  alone: no pin of the bench can make a memory fail.
- ``status_fail`` held low (mutant 1) survives in sign-off's draw on the
  four 256-row levels, whose bench cannot make a memory fail. The
  project's planted-fault runs (``make release-fix-bench-faults``, ``make
  edges-bench-faults``) kill it: on release 1.1's fixed RTL with the
  mutation, the plain ``mbist`` run passes and the run with stuck cells
  fails with ``mbist_fail never rose``.
