Second full sign-off
====================

The second whole ``signoff run``, on a fresh build of the layout at commit
28fb5e7 (``make BUILD=build/iter2/vcp_chip synth place stitch cts route final
gds``, 11 minutes), after the fixes of the first run: kept reset bypass
multiplexers, crossing entries for the SPI domain, strong buffers on the
scan-enable tree, and a bench that resets on its way out of a test mode. It
took 40 minutes.

Verdict
-------

::

    SIGNOFF FAIL vcp_chip (not signed off): 27 passed; failed: crossings, drc, record

=========================== ================= =================
Figure                      First run         Second run
=========================== ================= =================
setup slack, worst mode     +0.173 ns         +0.312 ns
hold slack, worst corner    +0.058 ns         +0.082 ns
gatesim                     23 of 24          24 of 24
electrical misses           23 pins           0
crossings unlisted          253 (func)        1 (func)
reset crossing              failed            passed
DRC markers                 10,290            10,290
power (workload)            7.90 mW           7.75 mW
IR drop                     0.107%            0.109%
cells placed                28,608            28,174
utilization                 54.1%             53.9%
=========================== ================= =================

Remaining misses
----------------

crossings. One bit of the response, ``u_core.u_host.response_flags[3]``, goes
straight into the MISO register on a frame's first edge, which the response
entry did not name. The entry now names ``u_core.u_spi.spi_miso`` too.

drc. The same 10,290 markers at the bond pads as in the first run, since the
GDS flow did not change: Pad.kR (TopVia2 under the passivation opening) and
Pad.fR exit lengths. They stand in ``signoff/pending`` until the GDS flow is
mended.

record. ``runs/signoff.csv`` was still empty; the next whole run records it.
