# mahonia-VCP

mahonia-VCP is a coded vital processor for railway interlocking, one IHP
SG13G2 chip with its pad ring. Three lanes run a precompiled program in
lockstep at 134.2 MHz, one coded operation per lane per cycle, on 48-bit
codewords `A*x + B + D` with A = 2^31 - 19. A signature unit reduces every
step's lane results modulo A into a running signature, an independent checker
compares it with a stored reference, and the first mismatch latches a fault
that stops the dynamic vital outputs until reset. Ten SRAMs hold the programs,
variables and references, and a host loads them over SPI.

![Routed design](doc/layout.png)

The picture shows the routed die: the pad ring with its bond pads, the three
SRAM tiers (one column per lane), the power grid and the cells in the bands
between the tiers.

## Status

The design is **signed off**: the whole sign-off command gave `SIGNOFF PASS`
(30 checks) on the routed, filled GDS with seal ring, in all four modes at
the three corners, in the run `signoff_final` on the layout built at commit
1ac468e, and every project check passes on that layout (`checks_final`).
`signoff/pending` is empty.

**RTL freeze.** The RTL is frozen at commit b47694a, with the outline that 52%
starting utilization gives (derived in *Specification of mahonia-VCP*,
Floorplan): die 4266 x 1422 um, core 3565.44 x 718.2 um. Later RTL changes
need a reason from a report, a review or a failing test.

Figures below come from the run `signoff_final` (`runs/signoff_final.rst`)
on the layout built at commit 1ac468e, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 7.45 ns at slow, 1.08 V, 125 C, 225 ps uncertainty, 5% OCV | setup slack +0.312 ns, worst mode and corner | `signoff_final` |
| hold | 50 ps, slow and fast | +0.082 ns, worst mode and corner | `signoff_final` |
| modes | func, mbist, shift, capture closed | all four pass setup and hold | `signoff_final` |
| cells | about 32,000, at most 64,000 | 22,062 synthesized, 28,174 placed with scan, tree and repair; `LANES` = 3 | `signoff_final`, `synth_first` |
| utilization | 52% at the start | 52.4% placed, 53.9% routed | `place_first`, `signoff_final` |
| throughput | one operation per lane per cycle | 1000 per mille | bench `workload` |
| fault latency | at most 15 cycles to the pins | 14 | bench `fault_latency` |
| shift skew | under 0.6 ns per group | 0.168 ns worst group, slow corner | `checks_final` |
| hold buffers | under 8% of cell area | 1.72% | `checks_final` |
| static IR drop, func | 2% at 1.25x power (1.6% at 1x) | 0.109% at 7.75 mW | `signoff_final` |
| static IR drop, shift | 2% at 1.25x shift power | 0.20% (VDD), 0.21% (VSS) | `checks_final` |
| scan groups | at most a quarter of the scan flops each | 940, 940, 939, 939 of 3,758 | `checks_final`, CI |
| DRC | clean | 0 markers on the kit's deck | `signoff_final` |
| LVS | clean | pass | `signoff_final` |
| equivalence | final netlist equal to the RTL | pass | `signoff_final` |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | `signoff_final` |
| mutants | 26 of 30, 14 of 20 in control | 96.7%, 90% in control | `signoff_final` |

The functional IR figure rests on sign-off's power window, which averages the
bench's power workload over runs and the gaps between them (runs take about a
quarter of the time at the fastest tick). A window inside one run, the peak
that the specification names, has not been measured yet. Four times the
whole measured power would give about 0.44%, still under the 1.6% limit.

## Open items

- The functional IR drop is judged at the bench workload's average power; a
  window inside one run, the peak that the specification names, is not yet
  measured (see above).
- Five Metal2 gcell edges of global routing stay over the reduced capacity
  at lane 2's upper band, all with free tracks; detailed routing ends clean.
- Activ and GatPoly density keep less than half a point of margin
  (`runs/drc_bondpad.rst`).
- Three mutants survive that no pin-level test can catch (see `tb/README.rst`).

## Building and testing

The test command is:

    make test

It runs what CI runs: the reference model's self-test, `signoff run
signoff/vcp_chip.toml --only lock,design,bench,mutants,coverage`, synthesis,
the layout stages through global placement, the equivalence check of the
placed netlist with the RTL, scan stitching with the scan target check,
`signoff run --early` on the stitched DEF, and the floorplan check. `make
signoff` runs everything outside CI down to the GDS and the whole sign-off
command; `make check` runs the project's own scripts (four-state reset, MBIST
and scan shift simulations on the netlist, the structure check of the SRAM
input registers, hold buffers, shift skew, utilization and shift IR drop).
Results go to `build/`.

Required tools, installed with the build machine:

- `signoff`, the project's sign-off command
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step
- Verilator, OpenROAD (pictures), KLayout with its Python module (GDS), Python
  3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (plan, floorplan and clocking), interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip-level testbench and its run table |
| `model/` | reference model, test case generator, code constant check |
| `tests/` | generated test cases, and the testbenches of the project's own checks |
| `constraints/` | SDC for the modes func, mbist, shift and capture |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table (`runs.csv`) and run records |
