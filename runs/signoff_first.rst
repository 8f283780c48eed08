First full sign-off
===================

The first whole ``signoff run signoff/vcp_chip.toml`` on a routed, filled
GDS, at commit 8f6d2cb, over all four modes and the three corners. The
layout came from ``make synth place stitch cts route final gds`` at that
commit. The run took 39 minutes.

Verdict
-------

``SIGNOFF FAIL``, 25 checks passed::

    SIGNOFF FAIL vcp_chip (not signed off): 25 passed; failed: gatesim, crossings, drc, electrical, record

Timing passed in every mode and corner (setup +0.173 ns in func at the slow
corner, hold +0.058 ns in func at the fast corner), and so did LVS, routing,
antennas, the grid, power (7.90 mW) and IR drop (0.107%), equivalence, the
RTL comparison, coverage (99.7% of lines, 99.3% of branches) and mutants
(93% caught, 90% in control logic).

Failures by class
-----------------

gatesim. One run of 24 failed on the final netlist, ``review`` from the
second random start::

    fail final/test=review: fails from seed2: BENCH FAIL, after: ERROR: input row
        after test mode: memory 1 lane 0 row 0xf0 reads 0xe180003280231d3c,
        expected 0xe17f003280231d3b

In the netlist the chains exist, so a test-mode pass leaves every register
with scanned values. The bench left test mode without a reset, the scanned
state swapped the input banks, and the bench read the other bank. The
interface specification now requires ``rst_n`` on the way out of a test mode,
and the bench follows it.

crossings. 253 unlisted crossings in func and mbist (the response, chip select
and armed flag into the SPI domain), and the reset entry failed because
``rst_n`` appeared to reach 2,504 registers directly. Synthesis had merged the
test-mode reset bypass into logic, so case analysis no longer cut the raw pin
from the core. The bypass multiplexers are now kept cells, and entries with
reasons cover the SPI-domain crossings.

electrical. 22 slew misses at the slow corner on the scan-enable tree
(``scan_enable_buffer_529/A`` 3.696 ns against 2.507), and one capacitance miss
on the reference SRAM's ``A_DOUT[29]`` (68.4 fF against 64). The enable is a
constant in every timed mode, so timing repair leaves its nets alone; its
upper levels now use strong buffers.

drc. 10,290 markers, all at the bond pads: Pad.kR (TopVia2 under the pad
opening, 9,360) and Pad.fR exit lengths on Metal2 to TopMetal2 (930).

record. ``runs/signoff.csv`` has no row yet; it is written by a run with
``--record``.

Second run
----------

The fixes above were checked in a second whole run on a fresh build of the
layout (``signoff_second.rst``).
