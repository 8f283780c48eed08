# mahonia-VCP

mahonia-VCP is a coded vital processor for railway interlocking, one IHP
SG13G2 chip with its pad ring. Three lanes run a precompiled program in
lockstep at 134.2 MHz, one coded operation per lane per cycle, on 48-bit
codewords `A*x + B + D` with A = 2^31 - 19. A signature unit reduces every
step's lane results modulo A into a running signature, an independent checker
compares it with a stored reference, and the first mismatch latches a fault
that stops the dynamic vital outputs until reset. Ten SRAMs hold the programs,
variables and references; a host loads them over SPI.

![Placed design](doc/layout.png)

The picture shows the placed design: the pad ring, the three SRAM tiers (one
column per lane), the TopMetal grid and the standard cells in the bands
between the tiers.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
layout flow through global placement are in; clock trees, routing, GDS and
the full sign-off run are open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 7.45 ns at slow, 1.08 V, 125 C | placed WNS +0.749 ns in func and mbist, ideal clocks | `place_first`, 5ce2937 |
| cells | about 32,000 (ceiling 64,000) | 22,290 synthesized, 25,329 placed with scan and ties, `LANES` = 3 | `synth_first` d06be34, `place_first` 5ce2937 |
| utilization | 52% at the start | 52.4% | `place_first`, 5ce2937 |
| die | 3:1, pads on the plan's edges | 4266 x 1422 um, core 3565 x 718 um | `place_first`, 5ce2937 |
| throughput | one operation per lane per cycle | see the bench's `issue_permille` | bench, open |
| fault latency | at most 15 cycles to the pins | see the bench's `fault_latency_cycles` | bench, open |
| equivalence | placed netlist equal to the RTL | proved | `place_first`, 5ce2937 |
| hold | 50 ps, slow and fast | not run (no clock tree yet) | open |
| shift skew | under 0.6 ns per group | not run | open |
| hold buffers | under 8% of cell area | not run | open |
| static IR drop | 2% at 1.25x power, func and shift | not run | open |
| DRC, LVS | clean | not run | open |

Open items with their figures stand in `signoff/pending` and `tb/pending`.
Run records are in `runs/`, with the table of runs in `runs/runs.csv`.

## Building and testing

The test command is:

    make test

It runs what CI runs: `signoff run signoff/vcp_chip.toml --only
lock,design,bench`, synthesis, the layout stages through global placement, the
equivalence check of the placed netlist with the RTL, `signoff run --early` on
the placed DEF, and the floorplan check. `make signoff` runs everything outside
CI. Results go to `build/`.

Required tools, installed with the build machine:

- `signoff`, the project's sign-off command
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step
- Verilator, OpenROAD (for pictures), Python 3 with pytest, and the IHP
  SG13G2 PDK in `$PDK_ROOT`

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification (plan, floorplan and clocking), interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip-level testbench and its run table |
| `model/` | reference model, test case generator, code constant check |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the modes func, mbist, shift and capture |
| `flow/` | floorplan, pad ring, power grid, scan swap and placement scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table and run records |
