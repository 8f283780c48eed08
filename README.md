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

Figures come from the release run `release_1_0` (`runs/release_1_0.rst`), a
clean checkout of commit f35d942 built with `make signoff`, unless another
run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 7.45 ns at slow, 1.08 V, 125 C, 225 ps uncertainty, 5% OCV | setup slack +0.714 ns, worst mode and corner (a scan input port path in func) | `release_1_0` |
| hold | 50 ps, slow and fast | +0.032 ns, worst mode and corner (an SRAM data input at fast) | `release_1_0` |
| modes | func, mbist, shift, capture closed | all four pass setup and hold at the three corners | `release_1_0` |
| cells | about 22,000 planned (first estimate 32,000), at most 44,000 | 22,062 synthesized, 28,526 placed with scan, tree and repair; `LANES` = 3 | `release_1_0`, `synth_first` |
| die area | at most 6,066,252 um2 (4266 x 1422 um, fixed at RTL freeze) | 6,066,252 um2 | `release_1_0` |
| utilization | 52% at the start | 52.3% placed, 54.1% routed | `release_1_0` |
| throughput | one operation per lane per cycle | 1000 per mille | bench `workload` |
| fault latency | at most 15 cycles to the pins | 14 | bench `fault_latency` |
| shift skew | under 0.6 ns per group | 0.120 ns worst group, slow corner | `release_1_0` |
| hold buffers | under 8% of cell area | 1.77% | `release_1_0` |
| static IR drop, func | 2% at 1.25 times peak power (1.6% at 1x) | 0.558% (VSS) at 105.3 mW, 0.698% at 1.25x | `release_1_0`, `ir_func_peak` |
| static IR drop, shift | 2% at 1.25 times shift power | 0.16% (VDD), 0.13% (VSS) at 1.25 times 11.89 mW | `release_1_0`, `ir_shift` |
| scan groups | at most a quarter of the scan flops each | 940, 940, 939, 939 of 3,758 | `release_1_0` |
| global route | no gcell over the reduced capacity before detailed routing | 7 gcells over (open, best 1) | `release_1_0`, `groute_overflow` |
| fill density | inside the deck's bounds | every layer at least 2.9 points inside (Activ 37.97%, GatPoly 17.92%) | `release_1_0`, `fill_density` |
| DRC | clean | 0 markers on the kit's deck | `release_1_0` |
| LVS | clean | pass | `release_1_0` |
| equivalence | final netlist equal to the RTL | pass | `release_1_0` |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches | `release_1_0` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | `release_1_0` |

## Release

Release 1.0 is commit f35d942 (tag `v1.0`). The RTL is frozen at commit
b47694a, with the outline of 4266 x 1422 um (core 3565.44 x 718.2 um) that
52% starting utilization gives.

From a clean checkout of the release commit, `make signoff` and `signoff run
signoff/vcp_chip.toml --release` both gave `SIGNOFF PASS` (30 checks), and
`make views` wrote every hand-off view (`runs/release_1_0.rst`). Every
project check passes but one: `check-groute` finds 7 gcells over the reduced
capacity after global routing. It stands in `signoff/pending`, so **release
1.0 is not signed off**.

## Closed and open

Closed, each with its run record in `runs/`:

- Sign-off from a clean checkout: `make signoff` rebuilds everything and runs
  every project check on the final netlist, DEF and GDS
  (`signoff_clean_first`, `signoff_clean`).
- Peak functional power and IR drop over a window inside a run, with the power
  by group and by SRAM against the Liberty energy (`ir_func_peak`).
- Shift power and IR drop from the scan shift simulation on the final netlist
  (`ir_shift`).
- Fill density at least 2.9 points inside every bound of the kit's deck
  (`fill_density`).
- The surviving mutants are listed in `tb/README.rst`; one more is now caught.
- Ten worst setup and hold paths of every mode (`signoff_clean`).
- Hand-off views from `make views` (`handoff`, `release_1_0`), integration
  notes (*Integration notes for mahonia-VCP*) and the layout pictures.

Open:

- Global routing leaves 7 gcells over the reduced capacity along lane 1's
  upper band (best 1, at commit c4ce8b9), which the host interface's buses
  fill to about 95% of its horizontal tracks. Detailed routing ends clean.
  Three changes did not clear it (`groute_overflow`), and `check-groute`
  stands in `signoff/pending`. The rise from 1 to 7 came with a limit repair
  whose 1 mm wire length limit buffers every long net, where only the nets
  held constant by case analysis needed it; a narrower repair is the next step.
- The SRAM power is an estimate from the kit's typical Liberty, and sign-off
  counts the write-back low by 4.4 mW (`ir_func_peak`).
- Two mutants survive that no pin-level test can reach (`tb/README.rst`).
- The shift window is pure shift from one seed, without capture frames or
  cell delays (`ir_shift`).
- Nothing has been measured on silicon.

## Building and testing

| Make target | What it does |
|---|---|
| `make test` | What CI runs: the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, the layout through global placement, equivalence of the placed netlist with the RTL, scan stitching and its check, `signoff run --early` on the stitched DEF and the floorplan check |
| `make signoff` | Rebuilds everything from a clean checkout down to the GDS, runs the project checks on the final netlist, DEF and GDS, then the whole sign-off command |
| `make check` | The project checks alone: four-state reset, MBIST and scan shift simulations on the netlist, structure of the SRAM input registers, hold cells, shift skew, utilization, shift IR drop, global-route overflow and fill density |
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
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing, GDS, views and picture scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table (`runs.csv`) and run records |
