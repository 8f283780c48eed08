First complete synthesis
========================

The first synthesis of the whole chip ran once every unit of the RTL was in,
at ``LANES`` = 3, against the functional-mode constraints at the slow corner::

    make synth
    # the synthesis tool runs tools/synth.tcl on build/vcp_chip, constraints/vcp_func.sdc and the RTL

It took 19 s on four threads and gave 22,290 cells, 3,773 of them registers,
with 65 pads and 10 SRAM macros. The self-check proved every step. The
estimate misses the 7.45 ns clock by 0.48 ns::

    Note: [FLOW-040] 22290 cells, 3773 of them registers, area 2205176.0; the clock of 7.45 ns
    is missed by 0.48 ns, at clk, by an estimate of the layout

Cells by unit
-------------

The flat netlist names only its registers by unit, so the split below comes
from a second run with the hierarchy kept (23,585 cells in all, since nothing
is optimized across the unit borders there).

===================================== =======
Unit                                  Cells
===================================== =======
lanes (3), with collars and SRAMs      18,555
signature                               1,755
host interface                          1,028
checker, with collar and SRAM             753
SPI slave                                 611
sequencer                                 356
MBIST controller                          201
vital outputs                             121
core connections                           89
pads and top                               66
clock control                              33
reset synchronizers                        15
===================================== =======

One lane with its multiplier, three collars and three SRAMs is about 6,190
cells.

Number of lanes
---------------

``LANES`` stays at 3. With three lanes the netlist holds 22,290 cells, and
with two it would hold about 16,100, so three is nearest the planned 32,000.
Scan, the clock tree and repair add cells in layout, and the chip stays well
under the ceiling of 64,000 in the specification's limits.

Fixes before this run
---------------------

Synthesis applies case analysis only at the pin, so it does not see that
``test_mode`` low shuts the clock and output multiplexers and the reset
bypass. Two paths that the timer cuts in the functional mode therefore set the
estimate:

=============================================== ================ ===============
Path                                            Before           After
=============================================== ================ ===============
tck phase counter to ``mbist_done``              clk missed 9.8 ns cut in synthesis
``rst_n`` through the bypass to every reset      clk missed 1.4 ns cut in synthesis
=============================================== ================ ===============

Both cuts stand in the synthesis script alone, and the constraints keep their
bounds for sign-off.

Open
----

- The latest register paths end in the lanes' stage 5 registers, such as
  the correction term ``correction_5``, up to 1.8 ns short by the
  synthesis report, which counts no repair. These are for the RTL.
- Synthesis sees the SPI chip-select crossing into ``u_host.u_select_sync``
  as its latest path; the timer bounds it at 29.45 ns from the pin.
- The early sign-off run on this netlist passes ``lock``, ``sdc``,
  ``constrained`` and ``exceptions`` in all four modes (SIGNOFF PARTIAL).
  Slack, crossings and the rest need the layout.
