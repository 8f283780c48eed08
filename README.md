# mahonia-VCP

mahonia-VCP is a coded vital processor for railway interlocking, one IHP
SG13G2 chip with its pad ring. Three lanes run a precompiled program in
lockstep at 134.2 MHz, one coded operation per lane per cycle, on 48-bit
codewords `A*x + B + D` with A = 2^31 - 19. A signature unit reduces every
step's lane results modulo A into a running signature, an independent checker
compares it with a stored reference, and the first mismatch latches a fault
that stops the dynamic vital outputs until reset. Ten SRAMs hold the programs,
variables and references, and a host loads them over SPI. The 512-step
derivative (`vcp_chip_p512`) is the same chip with 512-row program and
reference memories, for programs of up to 512 steps a cycle, in release
1.1's outline and pad ring.

![Routed die](doc/layout.png)

The picture shows the routed die without its wiring: the pad cells, the three
SRAM tiers (one column per lane, the reference SRAM beside lane 1's program
SRAM) labelled by instance path, and the standard cells in the bands between
the tiers.

## Targets and results

Release 1.6, not yet cut, adds the 512-step derivative as a fifth level
with its own synthesis, floorplan and layout (table *512-step derivative*
below), and times the sampled scan enable on all five levels. In shift and
capture the constraints no longer hold the `scan_en` sampler's output by
case analysis, so its path through the enable tree to every SCE pin is
timed against the group clocks that pulse on its own edge (`scan_enable`).
No layout changes: release 1.1, revision 2, the compact die, ECO 2 and the
derivative rebuild to the same DEFs and meet the path as they are. Every
level gave `SIGNOFF PASS` in a whole run on layouts rebuilt from a clean
clone of a09d066, with the crossing entry of a917b49
(`scan_enable_signoff`).

Release 1.6 also carries the self-test edge fix (`bist_edges`) on every
level: a memory request that the self-test meets before its grant takes
effect is answered as rejected instead of with another row's word, and
`mbist_done` and `mbist_fail` hold every change for at least two cycles.
Release 1.1 and the compact die take it as a metal-only stage with 24 spare
cells on their frozen databases, which still match their fingerprints and
stay the start of ECO 1 and ECO 2. Revision 2's two metal-only levels take
it as a second metal-only stage with 24 spare cells, ECO 1's on release
1.1's die and ECO 2's on the compact die, and the derivative takes it into
its RTL and was laid out again. The four metal-only levels give `SIGNOFF
PASS` in whole runs with `--record`, revision 2 and ECO 2 on the layouts of
commit ee31fc0 and release 1.1 and the compact die on the layouts of
commit d866ac8; the derivative's run is in its table below.

Release 1.5 (commit 64a4e4b) changes no layout: `make signoff` now fits the
machine's memory, and the kit's antenna deck runs on the GDS of the four
layouts (0 markers in both forms, `antenna`). Release 1.4 adds ECO 2 (`vcp_chip_compact_eco2`), the compact die with every
scan output held low while `test_mode` is low, a metal-only change with spare
cells on the compact die's routed database. Release 1.3 added the compact die
(`vcp_chip_compact`), revision 2 laid out again on a die of 85% of release
1.1's area, beside release 1.2, which is release 1.1 with its first
metal-only change (ECO 1), the chip of revision 2 (*Interface of
mahonia-VCP*, section *Revision 2*). Every level in the table has the fix.
The figures of ECO 2 and of revision 2 come from their sign-off runs with
`--record` on the layouts of commit ee31fc0, and those of release 1.1 and
the compact die from theirs on the layouts of commit d866ac8
(`bist_edges`), with the project checks on the same layouts, unless another
run is named. Figures that the fix leaves as they were come from the runs of
the frozen layouts: the compact die's run on the layout of commit d57d282
(`compact_signoff`), which the release run of release 1.3 (`release_1_3`,
commit a4ef6b5) rebuilt byte for byte, and `release_1_1` (commit 9202fde).

| Target | Specification | ECO 2 with the fix | Compact die with the fix | Revision 2 with the fix (ECO 1) | Release 1.1 with the fix | Run |
|---|---|---|---|---|---|---|
| core clock | 7.45 ns at slow, 1.08 V, 125 C, 225 ps uncertainty, 5% OCV | setup slack +1.012 ns | setup slack +1.012 ns | +0.368 ns (reset synchronizer to the host's `read_valid`, through the fix's gates) | +0.424 ns (reset synchronizer to `status_fail`, through the fix's gates) | `bist_edges`, `eco1` |
| hold | 50 ps, slow and fast | +0.072 ns | +0.072 ns | +0.076 ns | +0.075 ns (an SRAM data input at fast) | `bist_edges` |
| modes | func, mbist, shift, capture closed | all four pass setup and hold at the three corners | all four pass setup and hold at the three corners | the same | the same | `bist_edges`, `scan_enable` |
| sampled scan enable | shift and capture timed, hold on the shared group edge | hold +0.373 ns (fast), setup +36.93 ns (slow) | hold +0.373 ns, setup +36.93 ns | hold +0.438 ns, setup +38.91 ns | hold +0.430 ns, setup +38.94 ns | `bist_edges`, `scan_enable` |
| cells | about 22,000 planned (first estimate 32,000), at most 44,000 | 28,252 placed, the compact die's | 22,124 synthesized (revision 2's RTL with the fix), 28,252 placed | 28,545 placed, 43 spares now in use | 22,005 synthesized with the fix, 28,545 placed; `LANES` = 3 | `bist_edges`, `compact_signoff`, `release_1_2`, `synth_first` |
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 111 nets rerouted by ECO 2 and the fix together | 0, 0, 0, 0; 56 nets rerouted by the fix | 0, 0, 0, 0; 96 nets rerouted by ECO 1 and the fix together | 0, 0, 0, 0; 54 nets rerouted by the fix | `bist_edges` |
| spare cells | about 1% of the cell area | 28 clusters, 33 used (9 by ECO 2, 24 by the fix) | 28 clusters, 4,776 um2 (1.01%), 24 used by the fix | 28 clusters, 364 cells, 43 used (19 by ECO 1, 24 by the fix) | 4,776 um2 (1.02%), 24 used by the fix | `bist_edges`, `compact_signoff` |
| die area | at most 6,066,252 um2 (release 1.1), at most 5,156,000 um2 and neither side longer than release 1.1's (compact die) | 5,154,750 um2, the compact die's | 5,154,750 um2 (3625 x 1422 um) | 6,066,252 um2 | 6,066,252 um2 | `compact_signoff`, `release_1_2` |
| utilization | 52% at the start; the compact die's outline gives 63.7% | 65.9% | 65.9% routed, spares included | 53.9% | 53.9% | `compact_signoff`, `release_1_2` |
| throughput | one operation per lane per cycle | 1000 per mille | 1000 per mille | 1000 per mille | 1000 per mille | bench `workload` |
| fault latency | at most 15 cycles to the pins | 14 | 14 | 14 | 14 | bench `fault_latency` |
| shift skew | under 0.6 ns per group | 0.126 ns worst group (group 1, slow corner), the compact die's tree with root nets rerouted | 0.113 ns worst group, slow corner | 0.167 ns | 0.166 ns | `bist_edges` |
| hold buffers | under 8% of cell area | 1.71% | 1.71% | 1.50% | 1.50% | `compact_signoff`, `release_1_2` |
| static IR drop, func | 2% at 1.25 times peak power (1.6% at 1x) | 0.684% (VSS) at 93.5 mW, 0.85% at 1.25x | 0.683% (VSS) at 103.5 mW, 0.85% at 1.25x | 0.640% (VSS) at 101.1 mW, 0.80% at 1.25x | 0.640% at 101.1 mW | `bist_edges` |
| static IR drop, shift | 2% at 1.25 times shift power | 0.22% (VDD), 0.16% (VSS) at 1.25 times 11.65 mW | 0.22% (VDD), 0.16% (VSS) at 1.25 times 11.64 mW | 0.20% (VDD), 0.16% (VSS) at 1.25 times 11.52 mW | 0.20% (VDD), 0.16% (VSS) at 1.25 times 11.51 mW | `bist_edges` |
| scan groups | at most a quarter of the scan flops each | the compact die's chains, each held low outside test mode by its own gate | 940, 940, 939, 939 of 3,758; no chain ends in the SPI domain | 940, 940, 939, 939 of 3,758 (chains unchanged) | the same | `compact_signoff`, `release_1_2` |
| global route | no gcell over the reduced capacity before detailed routing | 0 on both changes' incremental routes | 0 on the fix's incremental route; the frozen layout 0 on the flow's seed after the clock trees, 1, 0, 0, 3, 0 over five seeds before them | 0 on both changes' incremental routes | 0 on the fix's incremental route | `compact_floorplan`, `bist_edges`, `groute_overflow` |
| fill density | inside the deck's bounds | every layer at least 2.1 points inside | every layer at least 2.1 points inside | every layer at least 2.9 points inside | at least 2.9 points (Activ 37.96%, GatPoly 17.92%) | `bist_edges` |
| DRC | clean | 0 | 0 | 0 | 0 | `bist_edges` |
| LVS | clean | pass | pass | pass | pass | `bist_edges` |
| equivalence | final netlist equal to the RTL | pass with the fixed RTL, `scan_out` compared with `test_mode` low | pass with the fixed RTL and its synthesis | pass with the fixed RTL and its synthesis | pass with the fixed RTL and its synthesis | `bist_edges` |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches with the fix | 100% lines, 99.6% branches with the fix | 100% lines, 99.6% branches with the fix | the same | `bist_edges` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | 29 of 30, 19 of 20 in control | 29 of 30, 19 of 20 in control | 28 of 30, 19 of 20 | `bist_edges` |

### 512-step derivative

The derivative's figures come from its sign-off run with `--record` on the
layout of commit ee31fc0, laid out again with the self-test edge fix in its
RTL (`bist_edges`), and from `make p512-check` on that layout. Its floorplan
record (`p512_floorplan`, which also pictures the routed derivative with its
split top tier) judged the earlier layout of the same floorplan on five
placement seeds; the new layout ran on the flow's seed only. The release
run on a clean clone is still to come.

| Target | Specification | 512-step derivative | Run |
|---|---|---|---|
| core clock | 7.45 ns at slow, 225 ps uncertainty, 5% OCV | setup slack +0.509 ns (a scan input port path in func) | `bist_edges` |
| hold | 50 ps, slow and fast | +0.092 ns (an SRAM BIST address at fast) | `bist_edges` |
| modes | func, mbist, shift, capture closed | all four pass setup and hold at the three corners (shift +3.702 / +0.107 ns, capture +5.673 / +0.107 ns) | `bist_edges` |
| sampled scan enable | shift and capture timed, hold on the shared group edge | hold +0.242 ns (fast), setup +40.40 ns (slow) | `make p512-check` |
| program length | runs of 512 steps (`bench_run_steps` at least 512) | 512 | bench `workload` |
| cells | at most 44,000 | 21,722 synthesized, 28,728 placed with 364 spares | `bist_edges` |
| die area | release 1.1's, at most 6,066,252 um2 | 6,066,252 um2 (4266 x 1422 um), release 1.1's pad ring and pad order | `bist_edges` |
| utilization | about 60% at the start | 62.1% routed with spares | `make p512-check` |
| throughput | one operation per lane per cycle | 1000 per mille | bench `workload` |
| fault latency | at most 15 cycles to the pins | 14, at steps 15, 271 and 511 | bench `fault_latency`, `sharing` |
| self-test | within 8,000 cycles | 7,702 cycles on the RTL and on the final netlist | bench `mbist`, `make p512-check` |
| shift skew | under 0.6 ns per group | 0.188 ns worst group (group 3, slow corner) | `make p512-check` |
| hold buffers | under 8% of cell area | 1.87% | `make p512-check` |
| static IR drop, func | 1.6% at 1x peak power | 0.704% at 103.3 mW, 0.88% at 1.25x | `bist_edges` |
| static IR drop, shift | 2% at 1.25 times shift power | 0.17% (VDD), 0.15% (VSS) at 1.25 times 11.73 mW | `make p512-check` |
| pad power | at most 0.5 mW | 0.148 mW: every `scan_out` held low by its gate | `bist_edges` |
| scan groups | at most a quarter of the scan flops each | 952, 952, 952, 953 of 3,809 in eight chains, a `test_mode` gate at each chain end | scan check on the final DEF |
| global route | no gcell over before detailed routing | 0 on the flow's seed | `make p512-check` |
| fill density | inside the deck's bounds | every layer at least 2.46 points inside (GatPoly 17.46%); Metal3 and Metal4 at least 8.2 with our own fill | `make p512-check` |
| DRC, LVS | clean | 0, pass | `bist_edges` |
| antennas, kit's deck on the GDS | 0 markers | 0, as shipped and in the stricter form | `bist_edges` |
| equivalence | final netlist equal to the RTL, `test_mode` low | pass, `scan_out` compared | `bist_edges` |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches | `bist_edges` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 in control | `bist_edges` |

## Releases

The RTL was frozen at commit b47694a, with the outline of 4266 x 1422 um
(core 3565.44 x 718.2 um) that 52% starting utilization gives. It changed
once since, for the read chain of design review row L1. `rtl/` stays as
release 1.1 has it. Revision 2's RTL and bench changes are the patches in
`eco/`, which make applies to a copy under `build/`.

| Release | Commit | State |
|---|---|---|
| 1.0 | f35d942 | not signed off: `check-groute` found 7 gcells over the reduced capacity (`release_1_0`) |
| 1.1 | 9202fde | **signed off**: `SIGNOFF PASS` (30 checks) in the whole sign-off run and in the release bars, every project check passing, `signoff/pending` empty (`release_1_1`) |
| 1.2 | 0572059 | **signed off**: release 1.1 with ECO 1 (revision 2). `SIGNOFF PASS` for `vcp_chip` (30 checks) and `vcp_chip_eco1` (31 checks) in the whole sign-off run and in the release bars, the rebuilt base matching release 1.1's fingerprint, every project check passing on both layouts, only Metal1 to Metal5 and Via1 to Via4 changed, `signoff/pending` and `tb/pending` empty (`release_1_2`) |
| 1.3 | a4ef6b5 | **signed off**: the compact die (`vcp_chip_compact`) beside release 1.1 and revision 2. `SIGNOFF PASS` for `vcp_chip` (30 checks), `vcp_chip_eco1` (31) and `vcp_chip_compact` (30) in the whole sign-off run and in the release bars, release 1.1's layout matching its fingerprint, every project check passing on the three layouts, the views of all three written, `signoff/pending` empty and no `tb/pending` (`release_1_3`) |
| 1.4 | 5404145 | **signed off**: ECO 2 (`vcp_chip_compact_eco2`) beside release 1.1, revision 2 and the compact die. `SIGNOFF PASS` for `vcp_chip` (30 checks), `vcp_chip_eco1` (31), `vcp_chip_compact` (30) and `vcp_chip_compact_eco2` (31) in the whole sign-off runs and in the release bars, release 1.1 and the compact die matching their fingerprints, only Metal1 to Metal5 and Via1 to Via4 changed by both metal-only changes, every project check passing on the four layouts, `pad_power_mw` of ECO 2 0.18, the views of all four written, `signoff/pending` empty and no `tb/pending`. `make signoff` itself exited 1: with four runs at once memory ran out and ECO 2's run was ended, and that run passed when repeated alone with the same command in the same build. `make signoff` now runs at most three at once (a2e6b84), which has not been through a whole run (`release_1_4`) |
| 1.5 | 64a4e4b | **signed off**: no layout change; `make signoff` fits the machine. On a clean clone of 64a4e4b with an empty build folder, `make signoff` ended with exit 0: `SIGNOFF PASS` for `vcp_chip` (30 checks), `vcp_chip_eco1` (31), `vcp_chip_compact` (30) and `vcp_chip_compact_eco2` (31) in the whole runs, both fingerprints matching, every project check passing on the four layouts, two runs at a time under the memory rule below (whole-tree peaks 13.1, 14.9, 12.7 and 13.3 GiB against budgets of 15, 17, 14 and 15). The release bars (`make signoff-release`, each with its own `--out`) gave `SIGNOFF PASS` for the four, and `make check-bad-inputs` and the four views targets ended with exit 0. The kit's antenna deck gives 0 markers on all 31 rules on the four layouts, as shipped and in the stricter form (`make antenna` in the same release run). `signoff/pending` empty and no `tb/pending` (`release_1_5`, `antenna`) |
| 1.6 | not yet cut | the 512-step derivative (`vcp_chip_p512`) beside the four levels of release 1.5, and the sampled scan enable timed on all five. On a clean clone of a09d066 with an empty build folder `make signoff` rebuilt the five layouts (both fingerprints matching), every project check passed on all five, and `make check-bad-inputs` and the five views targets ended with exit 0; the sign-off runs of the four older levels failed on crossings alone, which a917b49 mends, and on the same build every level then gave `SIGNOFF PASS` in a whole run (30, 31, 30, 31 and 30 checks; `scan_enable`, `scan_enable_signoff`). The self-test edge fix then changed all five levels: release 1.1 and the compact die by a metal-only stage on their frozen databases, revision 2 and ECO 2 by a second metal-only stage, the derivative by a new layout, each signed off again in a whole run with `--record` (`bist_edges`). `make signoff` as a whole, the release bars of the five and `make antenna` are still to run on the release commit |

## Closed and open

The self-test's entry and exit, after release 1.5 (`bist_edges`):

- Closed on every level: release 1.1, the compact die, revision 2's two
  metal-only levels (ECO 1 on release 1.1's die, ECO 2 on the compact die)
  and the derivative. A memory request that the
  self-test meets before its grant takes effect (decoded at e + 2 or e + 3,
  or waiting for a run) is cut off and answered with REJECTED set and VALID
  clear, a cut-off write also sets WRITE_REJECTED, and no grant is given
  while the self-test holds the memories, so a read answered with VALID
  always returns its row's word. `mbist_done` and `mbist_fail` rise only
  while the synchronized `mbist_en` is high, so every change of either pin
  holds for at least two cycles, as the pins' two-cycle output budget and
  the assertions `done_hold` and `fail_hold` require. The RTL change is
  `eco/bist_edges/rtl.patch` (with release 1.1's context in
  `eco/bist_edges/release_1_1/`), on a copy, since `rtl/` and revision 2's
  patch stay locked. On the four metal-only levels it is a metal-only stage
  with 24 spare cells on the routed database (`flow/bist_edges.tcl`): on
  release 1.1 and the compact die the frozen databases, which stay the start
  of ECO 1 and ECO 2, and on ECO 1 and ECO 2 their own. The derivative takes
  it into its RTL and was laid out again. The five levels give `SIGNOFF
  PASS` in whole runs and every project check passes on them; the kit's
  antenna deck finds 0 markers in both forms on the GDS of all five. The
  `mbist` run of the three benches (release 1.1's,
  revision 2's, the derivative's) tries reads at every d - e from -3 to 7,
  requests waiting for a run, and `mbist_en` falling on each edge around
  the test's end; it fails on the unfixed RTL and passes on the fixed one.
  A request waiting for a run is carried out when the run ends on e + 1 or
  earlier, which the interface now states.
- Open: the ID register does not show the fix (0x01 on release 1.1, 0x02
  on revision 2's levels), so a host cannot tell a part with the fix from
  one without it by ID. `mbist_fail`'s one-cycle case is checked by the
  assertion alone, since no pin of the bench can make a memory fail. For
  the same reason `status_fail` held low (mutant 1) survives in sign-off's
  draw on the four 256-row levels; the project's planted-fault runs `make
  release-fix-bench-faults` and `make edges-bench-faults`, in CI, kill it,
  as `make p512-bench-faults` does on the derivative.

The sampled scan enable, after release 1.5 (`scan_enable`,
`scan_enable_signoff`):

- Closed: the shift and capture constraints time the path from the `scan_en`
  sampler to the 3,770 SCE pins (3,826 on the derivative), hold against the
  group clock on the edge that the sampler shares, setup one group period
  later because the frame after every change passes no pulse. On every level
  the path meets hold by at least 0.24 ns at the fast corner (the
  derivative's new layout, `bist_edges`).
  `check-scan-enable` reports it in both modes at the three corners and
  failed on the former constraints with every pin untimed, and
  `scan-sim-timed` runs the scan shift, capture and shift testbench on each
  final netlist with the routed delays at the fast and slow corners. Both
  are in `make check` and in each level's checks, with bad inputs in `make
  check-bad-inputs`. Every level gives `SIGNOFF PASS` in a whole run with
  these constraints, on layouts rebuilt from a clean clone. A new crossing
  entry covers the `spi_cs_n` synchronizer in shift and capture, whose last
  stage shifts through its scan multiplexer.
- Open: the race is still in the design, since the frozen RTL changes the
  enable on a pulsing edge; its margin comes from the tree builder's
  balance of the `tck` branches. The flow's shift scene still holds the
  enable, so that the layouts rebuild unchanged, and a new layout would get
  no repair on this path. `scan-sim-timed` takes one delay per arc without
  on-chip variation, does not compare capture responses, and its first bad
  input rests on three flops that miss by 9 to 25 ps.

The interface and integration notes were corrected after release 1.5 where
they did not match the chip: a run counts and arms only when its signature
matched after every step (the reference model now does the same), and
fourteen other rules at the pins are stated.

The 512-step derivative, after release 1.5 (`p512_floorplan`,
`p512_signoff_first`, `p512_signoff`):

- Closed: its specification and interface sections, the reference model's
  512-step cases, the RTL as a patch in `p512/` on revision 2's, its bench
  of twelve runs from the specification, mutants and coverage in CI, and its
  own level with a split top tier that puts the SPI slave, host interface
  and checker in the gap beside the reference SRAM. It routes with no gcell
  over, its whole sign-off run gives `SIGNOFF PASS`, and `make p512-check`
  passes every project check on the final layout, the scan check through
  the `test_mode` gate at each chain end included.
- Its release bar gave `SIGNOFF PASS` as well (30 checks, `p512_signoff`),
  on the layout before the self-test edge fix; the new layout's release bar
  has not run.
- `make signoff` and `make check-bad-inputs` with the five levels ran as
  wholes on a clean clone (`scan_enable_signoff`); the derivative's whole run
  peaked at 14.2 GiB against its budget of 15.
- Open: `make signoff-release` and `make antenna` have not run as wholes
  with the derivative in them; both antenna forms on its GDS ran alone and
  passed. Mutants 0 (`status_fail`
  stuck low, as in revision 2) and 19 (the reference SRAM's BIST write
  enable inverted) survive in sign-off's bench, which may not reach inside
  the design; the planted-fault run `make p512-bench-faults`, in CI, kills
  both. With the fix in its RTL the draw also takes mutant 26, lane 0's
  `first_4` without its reset, which survives as in revision 2 because the
  first clock edge of any reset clears it (`bist_edges`). The bench's twelve
  runs took 43 to 59 s, 59 s in a CI run with nothing
  else beside it, over the 40 s that the bench check asks for (a note, not a
  failure); it slows the gate-level and mutant runs of sign-off.
  Detailed routing ran on the flow's seed only.

Closed in release 1.5, with no layout change (`release_1_5`, `antenna`):

- `make signoff` starts each sign-off run only when the memory available,
  less what the runs in progress may still take up to their budgets, holds
  the run's budget and a 4 GiB margin, with at most three runs at once for
  the four-thread runs on 15 cores, each change after its base, and every
  run marked for the kernel to end first. Each run's whole process tree is
  sampled every 5 s and its peak written to `build/signoff/memory.txt`. A
  budget is the highest whole-tree peak of the release runs of 46c0769,
  a220622 and d135de8 plus 1 GiB, rounded up: 15 GiB for release 1.1
  (peaks 13.3, 13.8, 13.9), 17 for revision 2 (14.4, 14.6, 15.1), 14 for the
  compact die (12.5, 12.7, 12.6) and 15 for ECO 2 (13.5, 13.3, 13.5). In the
  release run of 64a4e4b, on a machine of 15 cores and 47.2 GiB, `make
  signoff` ended with exit 0, running two at a time, with peaks of 13.1,
  14.9, 12.7 and 13.3 GiB, and 2.4 GiB for the project checks beside them.
  The release bars run through the same queue (`make signoff-release`).
- The nets into the output pads' core-side inputs, which no LEF-based
  antenna check sees, are judged by the kit's antenna deck on the GDS (`make
  antenna`), as the kit ships it and in the stricter form of the sign-off
  command's notes. All four layouts give 0 markers on all 31 rules in both
  forms. It fails, as it must, on a copy of ECO 2's GDS with a floating
  gate on a 589 um strip of Metal1, in the whole `make check-bad-inputs`.
  On such a net the output pad's own source/drain diffusion (4.5 um2 on
  3.66 um2 of gate) protects the net from Metal1 up, so the deck passes even
  a strip of 290 times the gate area on it.

After release 1.5, the antenna bad input gains a second floating gate
inside an output pad, and its case requires both reports to place that gate
at the pad's `c2p` input on the DEF's net of that pin; both deck forms were
run on it by hand and fail with the gate so placed (7a38eac, `antenna`).

Closed in release 1.4 by ECO 2, for the compact die only (`eco2`, `release_1_4`):

- In function the compact die's scan outputs no longer repeat their chain
  ends: each is held low by a spare MUX2 while `test_mode` is low, and the
  scan-out pads' 9.98 mW of peak-window power falls to nothing (pads 10.17
  to 0.18 mW, the chip 103.44 to 93.45 mW). Equivalence compares every
  `scan_out` with the RTL's constant, and the scan check follows each chain
  through its gate on the final DEF.
- The jumper-only antenna repair of a metal-only change has now run: the
  router bridged 2 nets, and no diode was needed.

Closed in release 1.3, each with its run record in `runs/`:

- The compact die, revision 2 on 3625 x 1422 um (85.0% of release 1.1's
  area), as its own level with its own settings (`flow/compact.tcl`) on the
  flow's scripts, judged at global route on five placement seeds before its
  clock trees (`compact_floorplan`), and signed off on its own
  configuration (`compact_first`, `compact_signoff`). Release 1.1 still
  rebuilds to its fingerprint with the same scripts.
- Scan stitching on the compact die keeps SPI-domain flops and synchronizer
  stages off the chain ends, and the scan check fails on a chain that ends
  in the SPI domain, on every layout.
- The compact die needs no spare keep-out: its global route shows no
  crowding where release 1.1 kept its box.
- Release 1.2's record gives the extracted cause of group 1's skew change.

Closed after release 1.3, with no change to what builds a layout: the
compact die's rows of the design review have IDs of their own (K1 to K4),
CI runs the lock check on the compact configuration, and the compact die's
extra 1.71 mW of pad power is traced to its scan-out pads (`pad_power`).
A clean clone of commit 0b8d2c6 rebuilt the three layouts with DEFs
byte-identical to release 1.3's, and GDS that differ only in their time
stamps (`rebuild_upkeep`).

Closed in release 1.2: revision 2 as a metal-only change on release 1.1's
routed database (`eco1`), with the base fingerprint check and the mask
comparison.

Open:

- The plan kept each lane's cells in its column by placement regions. The
  placer closes a region to every other cell, and each of three forms of
  regions made global routing and placed timing worse, so the compact die
  places without them; lanes 1 and 2 keep 93% of their registers below the
  middle tier in their columns (`compact_floorplan`).
- On the compact die, before the clock trees, the flow's placement seed
  ends global routing with one gcell one track over, and seed 4 with three,
  all at the left corners of lane 1's upper variable SRAM. After the clock
  trees and repair the flow's seed has none, which `check-groute` holds.
  Seeds 2 to 5 were not routed.
- The compact die's front-end fill keeps about 2.1 points above the kit's
  minimum densities, against 2.9 in release 1.1 (`compact_first`).
- The ECO's ID path spreads over clusters S9 and S8, and the worst setup
  slack of release 1.2 fell from +0.783 to +0.532 ns on it (`eco1`).
- Mutants that survive in sign-off's draws with the self-test edge fix:
  `status_fail` held low (mutant 1, on release 1.1, the compact die, ECO 1
  and ECO 2, and mutant 0 on the derivative, which the planted-fault runs
  kill), lane 0's `first_4` without its reset (mutant 26, on release 1.1
  and the derivative), which the first clock edge of any reset clears, so
  no pin-level test can catch it (`eco1`), the reference SRAM's BIST write
  enable inverted (mutant 19, derivative), and a divider bit inverted in
  the control draw of each (`bist_edges`).
- One placement seed of five of release 1.1 ends global routing with 16
  gcells over (`groute_overflow`); the flow's own placement ends with none.
- Release 1.1's spare keep-out is a box in its settings, not derived from
  the layout, and release 1.1's chain 6 ends on the second stage of the
  output reset synchronizer, a core clock flop; both stay as they were
  taped out.
- On release 1.1, revision 2 and the compact die each `scan_out` pin still
  repeats the last flop of its chain in function, and the scan-out pads draw
  8.27 mW (release 1.1 and revision 2) and 9.98 mW (compact die) of their
  peak-window power into the 10 pF board load (`pad_power`). Those layouts
  are released as they are; ECO 2 removes it on the compact die.
- ECO 2's detailed routing ripped up and rerouted 29 nets beside its own,
  two clock root nets among them (lane 1's collar clock gate and `spi_sck`).
  The tree's cells are unchanged, but group 1's shift skew rose from 0.115
  to 0.128 ns and its port skew from 0.060 to 0.072 ns, within their limits.
  Neither dont_touch on the clock nets nor routing them first kept the
  router from moving them (`eco2`).
- The queue's third slot has never been used in a run, since each change
  waits for its base (`release_1_5`).
- `make antenna` is a target of its own, not part of `make signoff` or of
  CI; it reads the layouts that `make signoff` built. The bad input with a
  gate inside an output pad, which exercises the placement of a marker in
  the DEF (net, pin, gate kind), has run by hand, not yet in a whole `make
  check-bad-inputs` (`antenna`).
- The NAND2 and INV form of ECO 2's gate was not needed on this layout. The
  scan check was shown to pass on it, and to fail on its faults, only on
  test inputs made by reconnecting spares in a copy of the compact die's DEF.
- The output pad cell's Liberty limits its `pad` pin to 2.10 pF at the slow
  corner (4.21 typical, 6.50 fast), below the 10 pF board load that the
  constraints put on every output; sign-off's electrical check judged that
  pin at 10 pF against 15 pF and passed. Not pursued (`pad_power`).
- The SRAM power is an estimate from the kit's typical Liberty
  (`ir_func_peak`, release 1.0).
- The shift window is pure shift from one seed, without capture frames or
  cell delays (`ir_shift`).
- Nothing has been measured on silicon.

## Building and testing

| Make target | What it does |
|---|---|
| `make test` | What CI runs: the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage` for `vcp_chip` and for revision 2's `vcp_chip_eco1` (which also stands for the compact die, whose RTL and bench are revision 2's), each with the self-test edge fix, `signoff run --only lock,design` for `vcp_chip_compact` and `vcp_chip_compact_eco2`, synthesis, the layout through global placement, equivalence of the placed netlist with the RTL, scan stitching and its check, spare cells, `signoff run --early` on the DEF with the spares and the floorplan check, for release 1.1 and for the compact die; and the planted-fault self-test on release 1.1's and revision 2's fixed benches; for the 512-step derivative its lock, design, bench, mutants and coverage, its planted-fault self-test, its synthesis and its flow through global placement with equivalence (`test_mode` held low), the early sign-off and the floorplan and scan checks |
| `make signoff` | Rebuilds release 1.1 from a clean checkout down to the GDS, checks it against release 1.1's fingerprint, builds the self-test edge fix and revision 2's metal-only change on it, the compact die with the fix and ECO 2 on the compact die (after checking the compact die against its fingerprint) and the 512-step derivative, runs the project checks on the five layouts and the four mask comparisons, and runs the sign-off command on the five configurations, through a queue that starts each run only when memory allows (see below), and writes each run's peak memory to `build/signoff/memory.txt` |
| `make signoff-release` | The release bars (`signoff run NAME.toml --release`) of the five configurations, each with its own `--out` under `build/release/`, through the same queue |
| `make antenna` | The kit's antenna deck on the GDS of the five layouts, as the kit ships it and in the stricter form generated into `build/antenna/`, with each marker's rule, ratio, limit, net and gate from the DEF; reads the layouts and builds none (`ANTENNA_JOBS` deck runs at once, four threads each: 12 to 16 minutes a run four at a time on an idle machine, 28 to 84 beside the sign-off runs) |
| `make check-bad-inputs` | Each project check, the fingerprint and mask checks and `make antenna` on a bad input of its own, made in `build/` from the current layouts; the target fails unless every one of them fails as it must |
| `make check` | The project checks alone: four-state reset, MBIST and scan shift simulations on the netlist (the scan shift also with the routed delays, `scan-sim-timed`), structure of the SRAM input registers, hold cells, shift skew, timing of the sampled scan enable (`check-scan-enable`), utilization, spare cells, shift IR drop, global-route overflow and fill density |
| `make eco`, `make eco-check`, `make eco-masks` | Revision 2: the ECO stage on the base's routed database (after `check-base`), the project checks on its layout, and its changed mask layers |
| `make release-fix-bench`, `make edges-bench`, `make release-fix-bench-faults`, `make edges-bench-faults` | The bench of release 1.1 and of revision 2, each with the self-test edge fix, every run, and the self-test with stuck cells planted in their SRAM models |
| `make release-fix`, `make release-fix-gds`, `make release-fix-check`, `make release-fix-masks` | Release 1.1 with the self-test edge fix: the fix's metal-only stage on release 1.1's routed database (after `check-base`) in `build/vcp_chip/bist_edges/`, its GDS, the project checks on its layout and its changed mask layers; `make compact-fix` and the same three targets do this for the compact die |
| `make views`, `make eco-views` | Hand-off views of release 1.1 with the self-test edge fix into `build/views/`, and of revision 2 into `build/views_vcp_chip_eco1/` from the ECO's own files: GDS, netlists with and without supply pins, LEF abstract, Liberty and SPEF for each corner, SDC for each mode, scan chain description |
| `make worst-paths`, `make power-breakdown`, `make pad-power` | Reports on sign-off runs under `build/signoff/`: the ten worst paths of each mode and check, power by group and SRAM with the worst drop of each rail, and the pad power of two runs pad by pad (`PAD_POWER_BASE`, `PAD_POWER_RUN`; revision 2 and the compact die by default) |
| `make eco2`, `make eco2-gds`, `make eco2-check`, `make eco2-masks`, `make eco2-views` | ECO 2: the stage on the compact die's routed database (after its fingerprint check) with the timing of the changed nets before and after, its GDS, the project checks on its layout with the scan check on the final DEF, its changed mask layers, and its hand-off views into `build/views_vcp_chip_compact_eco2/` |
| `make p512-TARGET` | TARGET of the 512-step derivative in `build/vcp_chip_p512/`, for example `p512-place`, `p512-gds-all` (GDS, layout picture and hand-off views into `build/views_vcp_chip_p512/`), `p512-groute-seeds`, `p512-net-cuts` (nets across lane 1's column) and `p512-read-paths`; `make p512-bench`, `make p512-bench-faults` (the self-test with stuck cells planted in 512-row SRAMs), `make p512-check` (its project checks on the final layout) and `make p512-check-bad-inputs` |
| `make compact-TARGET` | TARGET of the compact die in `build/vcp_chip_compact/`, for example `compact-place`, `compact-gds`, `compact-check`, `compact-groute-seeds` (global route of five placement seeds before the clock trees) and `compact-views` (the hand-off views of the compact die with the self-test edge fix into `build/views_vcp_chip_compact/`) |

Results go to `build/`. The tools the project needs, installed with the
build machine:

- `signoff`, the project's sign-off command
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step
- Verilator, OpenROAD (pictures and reports), KLayout with its Python module
  (GDS), Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`

Memory: `make signoff` starts a sign-off run only when the memory available
(`MemAvailable`), less what the runs in progress may still take up to their
budgets, holds the new run's budget and a margin of 4 GiB, and runs at most
three at once (15 cores, four threads a run). The budgets are the highest
whole-tree peak of three release runs plus 1 GiB, rounded up: 15 GiB for
release 1.1, 17 for revision 2, 14 for the compact die and 15 for ECO 2
(`release_1_5`), and 15 for the 512-step derivative, from the 13.8 GiB of
its first whole run (`p512_signoff_first`); its release bar peaked at
11.8 GiB (`p512_signoff`). On the build machine (15 cores, 47.2 GiB) it ran two at a
time. The least memory on which it runs the four one at a time is 21 GiB
available when each run starts (revision 2's budget and the margin), with
the project checks' 2.4 GiB beside the first runs: about 24 GiB free. On
less it waits two hours and fails. `make antenna` needs about 3.2 GB a deck
run on top (`ANTENNA_JOBS` at once).

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (plan, floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip-level testbench and its run table |
| `model/` | reference model, test case generator, code constant check |
| `tests/` | generated test cases, and the testbenches of the project's own checks |
| `constraints/` | SDC for the modes func, mbist, shift and capture |
| `flow/` | floorplan, pad ring, power grid, scan, spare cells, clock tree, routing, the metal-only stages (ECO 1, ECO 2 and the self-test edge fix), GDS, views and picture scripts |
| `eco/` | revision 2's RTL and bench patches and its design list, the self-test edge fix's patches and design lists for revision 2 and release 1.1 (`eco/bist_edges/`), and the layout fingerprints of release 1.1 and of release 1.3's compact die |
| `p512/` | the 512-step derivative's RTL and bench patches, on revision 2's, and its design list |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table (`runs.csv`) and run records |
