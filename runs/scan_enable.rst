Timing of the sampled scan enable
=================================

``vcp_clock_ctrl`` loads ``scan_en_sampled`` from ``scan_en`` on the raw
``tck`` edge that ends phase 3. That edge is group 3's shift edge in shift
and the one edge on which every group pulses in capture.
``scan_enable = test_mode & scan_en_sampled`` reaches the SCE pin of every
scan flop and functional clock gate through the enable tree. So when
``scan_en`` changes, the new enable races the group clocks on that edge at
every SCE pin. Until commit 06c53fc the shift and capture constraints held
the sampler's output by case analysis, and the functional and self-test
modes hold ``test_mode`` low, so this path was timed in no mode at any
corner. The zero-delay scan shift simulation settled the race by event
order.

Cause and change
----------------

The constraints declared a net constant that changes while its mode is in
use. The case analysis is gone from the test constraints (06c53fc), and the
path is timed in shift and capture:

- Hold against the group clock on the edge that the group shares with the
  sampler, which is the default check.
- Setup on each group's second edge after the change. The sampler loads
  only on the phase 3 edge (the RTL's assertion ``sample_once_per_frame``),
  and on the same edge ``skip_frame`` is set to ``scan_en !=
  scan_en_sampled``, which holds every phase gate closed through the next
  frame. Each group's next edge after a change therefore passes no pulse.
  ``set_multicycle_path -setup -end 2`` from the sampler to the four group
  clocks checks setup one group period later, and ``-hold -end 1`` keeps
  hold on the shared edge. The default relation, which the timer picks from
  a ``tck`` launch one period before a group edge, is shorter than any real
  one. The scan shift simulations, zero-delay and timed, run frames with
  ``scan_en`` changes and would see an extra pulse in an empty frame as a
  shifted bit.

No layout changes. The tree builder balances the sampler's ``tck`` branch
with the group clock leaves, so the enable's own clock-to-output and at
least two gates put it behind every group edge, and the timer shows the
margin on every level (below). The RTL change that would remove the race by
construction, an enable register that loads ``scan_en_sampled`` on an edge
of the empty frame, was not made: ``rtl/`` and ``eco/rtl.patch`` are frozen,
the derivative's layout meets the path as it is, and the timer cannot tell
which ``tck`` edge pulses no group, so that design would need a hold
exception resting on the same proof, where the layouts now pass the plain
same-edge check.

The clock tree and route stages read the shift constraints for hold
repair. Their shift scene (``flow/shift_scene.sdc``) takes the two new
exceptions off and holds the sampler's output at 1 again, so that every
layout rebuilds as before. With the case analysis alone put back, the route
stage's repair of held nets resized one cell fewer on release 1.1 and its
DEF differed; with the exceptions also taken off (6dcff68) a rebuild gives
8_cts, 9_route and final DEFs byte-identical to the previous commit's, and
release 1.1, the compact die and the derivative rebuilt to the same final
DEFs as before the change.

Checks
------

``check-scan-enable`` (1396bf0) times the sampler to every SCE pin (3,770 on
the 256-step levels, 3,826 on the derivative; the phase gates' tied test
enables are left out) in shift and capture at the slow, typical and fast
corners, with 5% on-chip variation and the routed parasitics, one corner a
session. It fails on a pin without a setup or hold path from the sampler
and on a negative slack. Its bad input, the test constraints with the case
analysis put back, fails with every pin untimed::

    check-scan-enable: FAIL 3770 SCE pins in shift mode, slow corner, 3770 without a max path
      and 3770 without a min path from u_core.u_clock_ctrl.scan_en_sampled$_DFFE_PN0P_ (final.def)

``scan-sim-timed`` (5d1fb3c) runs the scan shift, capture and shift
testbench on the final netlist with SDF from the routed layout (minimum
delays of the fast corner, maximum of the slow one) and the kit's specify
blocks, and fails on a timing check that fires, on an unannotated cell,
delay or check, or on a chain mismatch. On release 1.1 every one of 27,075
cells, 96,688 cell delays and 75,610 timing checks is annotated. Its bad
inputs: the enable tree at 1 ps fails 6 timing checks on 3 flops in
capture, and the four phase gates 1 ns late (which turns the 0.43 ns hold
margin at fast into a loss) fail the chain compare with 8 mismatches and
306 timing checks.

The worst hold path on release 1.1, capture mode, fast corner::

    30.912 ^ u_core.u_clock_ctrl.scan_en_sampled$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
    31.034 v u_core.u_clock_ctrl.scan_en_sampled$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
    31.091 v _18968_/X (sg13g2_and2_1)
    31.231 ^ rebuffer5858/Y (sg13g2_inv_1)
    31.369 v rebuffer5861/Y (sg13g2_inv_1)
    31.370 v u_core.u_host.read_data[7]$_SDFF_PP0_/SCE (sg13g2_sdfrbpq_1)
    31.072 ^ u_core.u_host.read_data[7]$_SDFF_PP0_/CLK, through u_tck_gate_3, u_group_mux_3
             and u_capture_gate
    30.942   data required time (uncertainty 0.050, pessimism -0.070, hold -0.109)
     0.428   slack (MET)

Before and after
----------------

``check-scan-enable`` on each level's final layout. "Before" reads the
constraints of 816932b, "no exception" those of this change without the
two multicycle lines, "after" this change. Setup at the slow corner, hold
at the fast corner (the worst corners in every case).

================ ================= ====================== ======================
Level            before            no exception           after
================ ================= ====================== ======================
release 1.1      untimed           setup -1.054, hold     setup +38.946, hold
                                   +0.428                 +0.428
revision 2       untimed           setup -1.089, hold     setup +38.911, hold
                                   +0.439                 +0.439
compact die      untimed           setup -3.066, hold     setup +36.934, hold
                                   +0.374                 +0.374
ECO 2            untimed           setup -3.068, hold     setup +36.932, hold
                                   +0.374                 +0.374
derivative       untimed           setup -1.123, hold     setup +38.877, hold
                                   +0.310                 +0.310
================ ================= ====================== ======================

Without the exception the slow corner fails on every level: the enable
reaches lane 0's ``product_carry_5[13]`` 10.2 ns after the sampler's clock on
release 1.1, through the held-net repair's chain of inverters and the
stitch's buffers, against one ``tck`` period. That edge passes no pulse.
The typical and fast corners pass even then.

Sign-off's timing group (``signoff run signoff/LEVEL.toml --only timing
--record``, 80 to 93 s a level) passed on all five levels with the new
constraints, every mode at the three corners. Only the exception figures
of ``runs/signoff.csv`` changed: 27 exceptions instead of 26 (25 to 26 on
ECO 2 and the derivative, which have no ``scan_out`` exception), and on
release 1.1 33,114 excepted endpoints instead of 18,034 and 50,682 timed
endpoints instead of 43,142, the 7,540 SCE endpoints of shift and capture
being new. The func and mbist slacks are unchanged. The worst slacks of the
test modes, setup / hold over the three corners, in ns:

=============== =============== ===============
Level           shift           capture
=============== =============== ===============
release 1.1     +3.687 / +0.101 +7.015 / +0.101
revision 2      +3.684 / +0.101 +7.009 / +0.101
compact die     +4.002 / +0.113 +6.787 / +0.113
ECO 2           +3.989 / +0.113 +6.789 / +0.113
derivative      +3.815 / +0.103 +6.244 / +0.103
=============== =============== ===============

The derivative's equal those of its run ``p512_signoff``. In shift the
functional data paths between groups are now timed too, since the scan
enable is no longer constant there; the worst of them keeps 3.7 ns.

Crossings
---------

The whole sign-off runs of release 1.1 and the compact die in the release
run of a09d066 passed every check but crossings::

    FAIL  crossings    18 of 19 items passed, 143 s
        fail synchroniser/spi_cs_n: in mode capture, spi_cs_n to
        u_core.u_host.u_select_sync.first_stage: logic between stage 1 and
        u_core.u_host.u_select_sync.data_out takes
        u_core.u_clock_ctrl.scan_en_sampled, u_core.u_spi.bit_count[3] ...

The last stage of the ``spi_cs_n`` synchronizer is a scan flop. With the
sampled enable held, its scan multiplexer had folded to one input in each
test mode; timed, the multiplexer with its select and the previous flop of
the chain stands between the stages. In the scan modes the tester holds
``spi_cs_n`` still and the test constraints time it against ``tck_g3``, so
the crossing gets an entry of its own there (scheme ``other``, modes
``shift`` and ``capture``, a917b49), as the reset has. ``--only crossings``
then passes on all five layouts with 20 of 20 items.

Whole sign-off runs
-------------------

``make signoff`` on a clean clone of a09d066 with an empty build folder
rebuilt the five layouts (release 1.1 and the compact die matching their
fingerprints, both metal-only changes touching Metal1 to Metal5 and Via1 to
Via4 only), and every project check passed on all five, ``check-scan-enable``
and ``scan-sim-timed`` among them. Its sign-off runs of release 1.1,
revision 2, the compact die and ECO 2 failed on crossings alone (above). The
derivative's run, which started after the clone had taken a917b49, gave
``SIGNOFF PASS`` with 30 checks. ``make check-bad-inputs`` (1,691 s) and the
five views targets ended with exit 0 in the same build.

The four other levels were then run whole again on the same build at
a917b49, through the same memory queue:

=================== ========= ======= ======== ========================
Level               minutes   peak    result   checks
=================== ========= ======= ======== ========================
release 1.1         43.4      13.7    PASS     30
revision 2          38.5      14.4    PASS     31
compact die         39.2      12.8    PASS     30
ECO 2               36.3      13.3    PASS     31
derivative          29.3      14.2    PASS     30 (first queue)
=================== ========= ======= ======== ========================

Peaks are in GiB for the whole process tree, within the budgets of
``make signoff`` (15, 17, 14, 15 and 15). So every level gives ``SIGNOFF
PASS`` on layouts rebuilt from a clean clone, with the constraints of this
change, the derivative in the first queue and the four others in the
second. These are not the release bars: ``make signoff-release`` and ``make
antenna`` did not run on this build.

Not done or not checked
-----------------------

- The race stays in the design. Its margin is the tree builder's balance of
  the ``tck`` branches, which the flow does not aim at: the shift scene of
  the clock tree and route stages still holds the enable, so a new layout
  gets no repair on this path and relies on ``check-scan-enable``,
  ``scan-sim-timed`` and sign-off to catch a loss.
- ``scan-sim-timed`` takes one delay per arc, without on-chip variation, so
  static timing stays the stricter check. Its first bad input rests on three
  flops that miss by 9 to 25 ps. Capture responses with lost races are not
  compared by the testbench. It strobes the scan outputs 9.5 ns after their
  edge, tighter than the 18 ns that the constraints allow.
