Pad power of the compact die against revision 2
===============================================

The compact die's peak-window power is 103.44 mW against revision 2's
101.05 mW, and 1.71 mW of the difference is in the pads (``release_1_3``).
This run finds where.

What was run and read
---------------------

The two sign-off runs of the release run ``release_1_3`` (clean clone of
commit a4ef6b5, ``make signoff``), ``vcp_chip_eco1`` (revision 2) and
``vcp_chip_compact``, were read as they were left; nothing was rebuilt or run
again. ``make pad-power`` (commit of this record) ran:

- ``scripts/pad_nets.tcl`` in OpenROAD's timer on each run's routed layout
  and typical-corner parasitics, with the typical libraries and the run's own
  port loads and clocks: for each of the 37 signal pads the net on its core
  side, the cell that sets its value (back through buffers and inverters),
  the net's capacitance and the slew at the pad pin;
- ``scripts/pad_power.py``, which joins these with each run's power by
  instance (internal, switching and leakage) and the toggle rate of each
  pad's core-side pin in the run's activity, and divides power by toggle rate
  into the energy of one toggle.

Its pad totals equal sign-off's ``pad_power_mw`` figures of both runs
(8.4524 and 10.1663 mW). Run on release 1.1 against revision 2, the same
report gives 8.4522 against 8.4524 mW, with no pad differing by 1 uW.

Result
------

Condensed from ``build/vcp_chip/reports/pad_power/pad_power.txt`` (power in
mW, rate in millions of toggles per second, energy per toggle in pJ,
capacitance in pF, slew rise/fall in ns)::

    pads (65)                  internal  switching      leakage      total
    vcp_chip_eco1                1.0186     7.4337    0.0000590     8.4524
    vcp_chip_compact             1.2240     8.9423    0.0000589    10.1663
    difference                  +0.2054    +1.5086   -0.0000002    +1.7139

    group                         vcp_chip_eco1   vcp_chip_compact  difference
    scan_out (8)                         8.2683             9.9837     +1.7154
    spi_miso (1)                         0.1372             0.1372     -0.0001
    vital_out (8)                        0.0343             0.0343     +0.0000
    clk (1)                              0.0110             0.0097     -0.0013
    spi_sck (1)                          0.0015             0.0014     -0.0001

    pad / run         value set by                               cap   slew       rate  total  E int  E sw
    scan_out_0 rev 2  gen_lane[0].u_lane.host_read_data[2]     0.336  0.92/0.71   0.00  0.0000    -     -
               comp.  gen_lane[0].u_lane.operation[36]         0.267  0.81/0.68  33.83  2.0937  7.43  54.45
    scan_out_5 rev 2  gen_lane[2].u_lane.date_product_4[13]    0.227  0.69/0.58  68.77  4.2554  7.42  54.45
               comp.  gen_lane[2].u_lane.use_acc_3             0.199  0.60/0.50  60.45  3.7400  7.41  54.45
    scan_out_4 rev 2  gen_lane[2].u_lane.correction_2[19]      0.157  0.46/0.37  64.34  3.9786  7.39  54.45
               comp.  gen_lane[2].u_lane.correction_5[17]      0.158  0.45/0.37  67.11  4.1500  7.39  54.45
    scan_out_3 rev 2  u_host.gen_slice[1]...slice_data[3]      0.148  0.43/0.36   0.55  0.0343  7.39  54.45
               comp.  u_vital_out.vital_out[3]                 0.339  1.00/0.84   0.00  0.0000    -     -
    clk        rev 2  pad                                      0.021  0.06/0.13 268.44  0.0110  0.03  0.02
               comp.  pad                                      0.014  0.05/0.12 268.44  0.0097  0.03  0.01

    Differing pads add up to +1.7141 mW of the +1.7139 mW; the other 60 pads -0.0002 mW

Four scan-out pads make the difference: scan_out[0] +2.094 mW, scan_out[5]
-0.515 mW, scan_out[4] +0.172 mW and scan_out[3] -0.034 mW. The clock pad
(-0.001 mW, its core-side net has 0.014 pF against 0.021 pF) and leakage change by less than
2 uW.

Cause
-----

Each toggle of a scan-out pad costs the same in both layouts: 54.45 pJ of
switching, which is half of the 10 pF board load that the constraints put on
every output, charged to the 3.3 V pad supply, and 7.4 pJ inside the pad.
Across slews of 0.45 to 0.81 ns at the pad pin the internal energy moves by
0.5%, and the core-side net's capacitance (0.16 to 0.34 pF) does not enter
the pad's figure. The pads differ only in how often they switch.

In function each scan-out pad repeats the last flop of its scan chain, which
drives the pad directly or through buffers (the scan stitch takes over the
pad input that the RTL ties to a constant). Which flop is last is a by-product
of stitching by location: each chain is a nearest-neighbour walk from its
scan-in pad through its half of the group's flops, and ends wherever the walk
ends. On the compact die's placement the walks end on other flops than on
release 1.1's, whose chains revision 2 keeps:

- chain 0 ends on lane 0's ``operation[36]``, 33.8 million toggles a second
  in the peak window, where revision 2's ends on lane 0's
  ``host_read_data[2]``, which does not switch: +2.09 mW;
- chains 4 and 5 end on other bits of lane 2's datapath, at 67.1 and 60.5
  against 64.3 and 68.8 million toggles a second: -0.34 mW together;
- chain 3 ends on ``vital_out[3]``, which does not switch in the window,
  where revision 2's ends on a host slice bit at 0.55 million: -0.03 mW.

The workload is the same: the sixteen flops that end a chain in either layout
have the same toggle rates in both runs' activity, and the clock has the same
rate. The compact die's end rule reversed no chain tail (stitch log), so the
tails are the walks' own.

The pads are therefore not a fault of the compact layout's wiring, slews or
loads. The cause is the design's: the scan outputs follow function data, so
in function the scan-out pads draw power into the board load that depends on
which flops the stitch happens to put last. The scan-out pads draw 8.27 mW
of revision 2's peak-window power and 9.98 mW of the compact die's, about 8%
and 10% of each; release 1.1 draws 8.27 mW as well. Ending each chain on a
flop that is static in function, or holding the scan outputs outside test
mode, would remove that power from every layout. This changes the netlist and
the layout, so it is listed as open in the README and not changed here.

Seen on the way
---------------

- The slews at the output pads' core pins reach 1.00 ns (compact
  ``scan_out[3]`` and ``vital_out[3]``, which share the net of ``vital_out[3]``
  and a ``buf_2``) and 1.03 ns (compact ``vital_out[1]``, through a
  ``buf_1``) at the typical corner; revision 2's worst is 0.92 ns. Sign-off's
  electrical check passed on both layouts, and the pads' tables reach
  2.5 ns.
- The pad cell's Liberty gives its ``pad`` pin a ``max_capacitance`` of
  2.10 pF at the slow corner, 4.21 pF at the typical and 6.50 pF at the fast
  one, below the 10 pF board load that the requirements name for the vital
  outputs and the constraints put on every output. Sign-off's electrical
  check reported that pin at 10 pF against a limit of 15 pF. This is the
  same on every layout and was not pursued here.

Not checked
-----------

- Power at the slow and fast corners: sign-off reports power at the typical
  corner only, and so does this run.
- Pad power in the scan modes, where every scan-out pad switches with its
  chain; the shift record (``ir_shift``) covers the core only.
- The core-side share: the power of the cells that drive the pad nets is
  counted with the core, not with the pads, and was not split out. At
  1.2 V and up to 0.34 pF it is below 0.25 pJ a toggle.
- Whether a board loads the scan outputs with 10 pF in function; the figure
  takes the constraints' load as it stands.
- The compact die's other placement seeds, whose chains would end on other
  flops again.

Checks of the report
--------------------

``scripts/pad_power.py`` failed as it should on a pad net table with
nineteen signal pads left out (it names the untraced pads), and
``make pad-power`` failed on a run folder without a layout
(``pad-nets: FAIL missing .../layout/final.odb``).
