# mahonia-VCP

mahonia-VCP is a coded vital processor for railway interlocking, one IHP
SG13G2 chip with its pad ring. Three lanes run a precompiled program in
lockstep at 134.2 MHz, one coded operation per lane per cycle, on 48-bit
codewords `A*x + B + D` with A = 2^31 - 19. A signature unit reduces every
step's lane results modulo A into a running signature, an independent checker
compares it with a stored reference, and the first mismatch latches a fault
that stops the dynamic vital outputs until reset. Ten SRAMs hold the programs,
variables and references, and a host loads them over SPI.

![Routed die](doc/layout.png)

The picture shows the routed die without its wiring: the pad cells, the three
SRAM tiers (one column per lane, the reference SRAM beside lane 1's program
SRAM) labelled by instance path, and the standard cells in the bands between
the tiers.

## Targets and results

Figures come from the release run `release_1_1` (`runs/release_1_1.rst`) of
release 1.1, commit 9202fde, built from a clean checkout with `make signoff`,
unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 7.45 ns at slow, 1.08 V, 125 C, 225 ps uncertainty, 5% OCV | setup slack +0.783 ns, worst mode and corner (a scan input port path in func) | `release_1_1` |
| register to register | (part of the core clock) | +0.960 ns in func | `release_1_1`, worst-path report |
| risk path | variable read, scaling multiply, lane sum, modulo-A reduction | +1.078 ns at its tightest stage (date correction) | `release_1_1`, worst-path report |
| hold | 50 ps, slow and fast | +0.075 ns, worst mode and corner (an SRAM data input at fast) | `release_1_1` |
| modes | func, mbist, shift, capture closed | all four pass setup and hold at the three corners | `release_1_1` |
| cells | about 22,000 planned (first estimate 32,000), at most 44,000 | 22,062 synthesized, 28,545 placed with scan, tree, repair and 364 spare cells; `LANES` = 3 | `release_1_1`, `synth_first` |
| spare cells | about 1% of the cell area | 28 clusters, 364 cells, 4,776 um2 (1.02%) | `release_1_1` |
| die area | at most 6,066,252 um2 (4266 x 1422 um, fixed at RTL freeze) | 6,066,252 um2 | `release_1_1` |
| utilization | 52% at the start | 53.9% routed, spares included | `release_1_1` |
| throughput | one operation per lane per cycle | 1000 per mille | bench `workload` |
| fault latency | at most 15 cycles to the pins | 14 | bench `fault_latency` |
| shift skew | under 0.6 ns per group | 0.167 ns worst group, slow corner | `release_1_1` |
| hold buffers | under 8% of cell area | 1.50% | `release_1_1` |
| static IR drop, func | 2% at 1.25 times peak power (1.6% at 1x) | 0.640% (VSS) at 101.0 mW, 0.80% at 1.25x | `release_1_1` |
| static IR drop, shift | 2% at 1.25 times shift power | 0.20% (VDD), 0.16% (VSS) at 1.25 times 11.51 mW | `release_1_1` |
| scan groups | at most a quarter of the scan flops each | 940, 940, 939, 939 of 3,758 | `release_1_1` |
| global route | no gcell over the reduced capacity before detailed routing | 0 | `release_1_1`, `groute_overflow` |
| fill density | inside the deck's bounds | every layer at least 2.9 points inside (Activ 37.96%, GatPoly 17.92%) | `release_1_1` |
| DRC | clean | 0 markers on the kit's deck | `release_1_1` |
| LVS | clean | pass | `release_1_1` |
| equivalence | final netlist equal to the RTL | pass | `release_1_1` |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches | `release_1_1` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | `release_1_1` |

## Releases

The RTL was frozen at commit b47694a, with the outline of 4266 x 1422 um
(core 3565.44 x 718.2 um) that 52% starting utilization gives. It changed
once since, for the read chain of design review row L1.

| Release | Commit | State |
|---|---|---|
| 1.0 | f35d942 | not signed off: `check-groute` found 7 gcells over the reduced capacity (`release_1_0`) |
| 1.1 | 9202fde | **signed off**: `SIGNOFF PASS` (30 checks) in the whole sign-off run and in the release bars, every project check passing, `signoff/pending` empty (`release_1_1`) |

## Closed and open

Closed in release 1.1, each with its run record in `runs/`:

- Global routing ends with no gcell over the reduced capacity on the flow's
  placement (`groute_overflow`): the limit repair now buffers only the nets
  that case analysis holds, the host reads the lanes over a chain instead of
  a multiplexer with one input per lane, the bands are split by their
  routing demand, and the TopMetal1 straps meet the rails through narrower
  stacks.
- Spare cells for metal-only changes: 28 clusters near every lane band and
  control unit, checked on the final layout by `check-spares`.
- The worst register-to-register path and the risk path's stages join the
  worst-path report.

Open:

- One placement seed of five still ends global routing with 16 gcells over,
  where lane 0's date-term multiplier lands in its upper band
  (`groute_overflow`); the flow's own placement ends with none.
- The static drop on VSS rose from 0.558% to 0.640% with the narrower rail
  stacks (`release_1_1`), still far inside the limit.
- CI's early sign-off reads the stitched DEF, from before the spare cells.
- The spare cells' keep-out in lane 1's upper band is a box in the settings
  (x = 2100 to 2500 um), not derived from the SRAM positions by query, so a
  change of the floorplan must move it by hand.
- Scan stitching by place can end a chain on an SPI flop, which sign-off then
  reports as a crossing to `scan_out` outside the test modes. Release 1.0
  listed it; release 1.1's chains end on no SPI flop, and sign-off fails an
  entry that matches nothing, so the entry is gone. A later layout may need
  it back, or a stitch rule that keeps SPI flops off the chain ends.
- The SRAM power is an estimate from the kit's typical Liberty
  (`ir_func_peak`, release 1.0).
- Two mutants survive that no pin-level test can reach (`tb/README.rst`).
- The shift window is pure shift from one seed, without capture frames or
  cell delays (`ir_shift`).
- Nothing has been measured on silicon.

## Building and testing

| Make target | What it does |
|---|---|
| `make test` | What CI runs: the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, the layout through global placement, equivalence of the placed netlist with the RTL, scan stitching and its check, `signoff run --early` on the stitched DEF and the floorplan check |
| `make signoff` | Rebuilds everything from a clean checkout down to the GDS, runs the project checks on the final netlist, DEF and GDS, then the whole sign-off command |
| `make check` | The project checks alone: four-state reset, MBIST and scan shift simulations on the netlist, structure of the SRAM input registers, hold cells, shift skew, utilization, spare cells, shift IR drop, global-route overflow and fill density |
| `make views` | Hand-off views into `build/views/`: GDS, netlists with and without supply pins, LEF abstract, Liberty and SPEF for each corner, SDC for each mode, scan chain description |

Results go to `build/`. The tools the project needs, installed with the
build machine:

- `signoff`, the project's sign-off command
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step
- Verilator, OpenROAD (pictures and reports), KLayout with its Python module
  (GDS), Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (plan, floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip-level testbench and its run table |
| `model/` | reference model, test case generator, code constant check |
| `tests/` | generated test cases, and the testbenches of the project's own checks |
| `constraints/` | SDC for the modes func, mbist, shift and capture |
| `flow/` | floorplan, pad ring, power grid, scan, spare cells, clock tree, routing, GDS, views and picture scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table (`runs.csv`) and run records |
