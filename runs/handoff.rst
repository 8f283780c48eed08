Hand-off views
==============

``make views`` writes the views that chip integration takes from us into
``build/views``. We ran it once on the signed-off layout, the one built at
commit 1ac468e that the run ``signoff_final`` judged, with the view scripts
of commit 313ddd7 and the output sent to a scratch folder::

    make views BUILD=build/drc/vcp_chip VIEWS_DIR=build/viewswork/views \
        -o build/drc/vcp_chip/10_final.odb -o build/drc/vcp_chip/final.def \
        -o build/drc/vcp_chip/final.v -o build/drc/vcp_chip/vcp_chip.gds

The ``-o`` options are needed only for this trial. The flow scripts are newer
than that layout's files, and without them make would rebuild every stage
into the signed-off folder. The run took 15 s with four threads, and every
view was written.

Views
-----

Each view was opened once afterwards: the GDS through its hash, the others
in OpenROAD, with the kit's libraries and LEFs where a netlist needed them.

================================= ========== ===============================================
View                              Bytes      Read back
================================= ========== ===============================================
``vcp_chip.gds``                  87,413,086 sha256 beaa66d5...6c615ddf, equal to the source
``vcp_chip.gds.sha256``           199        both lines carry the same hash
``vcp_chip.v``                    6,515,757  linked: 105,462 instances, 37 ports
``vcp_chip.pg.v``                 9,230,841  linked: 105,462 instances, 41 ports
``vcp_chip.lef``                  887,372    one BLOCK of 4266 x 1422 um, 41 pins
``vcp_chip_slow_1p08V_125C.lib``  76,530     cell ``vcp_chip``, 1.08 V, 125 C
``vcp_chip_typ_1p20V_25C.lib``    73,704     cell ``vcp_chip``, 1.20 V, 25 C
``vcp_chip_fast_1p32V_m40C.lib``  74,364     cell ``vcp_chip``, 1.32 V, -40 C
``vcp_chip_slow_1p08V_125C.spef`` 47,728,303 28,832 nets, 0 unannotated drivers
``vcp_chip_typ_1p20V_25C.spef``   47,728,299 28,832 nets
``vcp_chip_fast_1p32V_m40C.spef`` 47,728,295 28,832 nets
``vcp_chip_func.sdc``             9,749      4 clocks: clk, spi_cs_n, spi_sck, tck
``vcp_chip_mbist.sdc``            9,749      the same, with mbist_en at 1
``vcp_chip_shift.sdc``            10,058     6 clocks: tck, spi_cs_n, tck_g0 to tck_g3
``vcp_chip_capture.sdc``          10,059     the same clocks, capture edges
================================= ========== ===============================================

The headers, without the writer's stamp on the first line of each file::

    vcp_chip.lef     VERSION 5.8 ; MACRO vcp_chip ; CLASS BLOCK ; SIZE 4266 BY 1422 ;
    *.lib            library (vcp_chip_slow_1p08V_125C) { ... time_unit : "1ns";
                     capacitive_load_unit (1,pF); nom_voltage : 1.08; cell ("vcp_chip")
                     area : 3224781.909; pg_pin IOVDD, IOVSS, VDD, VSS
    *.spef           *SPEF "ieee 1481-1999" *DESIGN "vcp_chip" *DIVIDER /
                     *T_UNIT 1 NS *C_UNIT 1 PF *R_UNIT 1 OHM
    *.v              module vcp_chip (clk,
    *.sdc            current_design vcp_chip
                     create_clock -name clk -period 7.4500 [get_ports {clk}]

The GDS is a byte copy of the one that sign-off judged. Its hash is the one
that the sign-off report lists for ``build/drc/vcp_chip/vcp_chip.gds``. The
netlist is the flow's final netlist. The supply-pin netlist is written from
the final database, and every one of its 105,462 instances has a power and
a ground pin connected, the SRAMs' VDD! and VDDARRAY! to VDD included.

The bond pads are drawn only by the GDS merge, so the database does not hold
them. The LEF session therefore redraws each port's pins, in that session
only, as the TopMetal2 shape of its bond pads: 70 um wide and 77 um deep
(pad and exit strip), outside each pad cell as the merge places them. The
65 pads give 37 signal pins and four supply pins (VDD and VSS with 6 pads
each, IOVDD and IOVSS with 8 each). The obstructions are the database's
shapes on Metal1 to TopMetal2, merged into 19,670 rectangles from the pad
cells' outer edge inwards, so no pin lies under one. Whole-layer obstructions
would have covered the bond pads on TopMetal2, so we did not use them.

Each corner has a session of its own, with the functional constraints, the
clocks propagated and the board driver left out (``vcp_views`` set). The
late clock-to-output of clk to ``vital_out[7]`` at the smallest slew and
load shows that no corner took another's delays:

================= ======== ======== ========
Arc               slow     typ      fast
================= ======== ======== ========
clk to vital_out  5.657 ns 3.503 ns 2.425 ns
spi_mosi setup    1.813 ns 1.184 ns 0.863 ns
================= ======== ======== ========

Each SDC was read in a session of its own and written with the clocks
propagated, because the views describe the routed trees. None of them holds a
set_driving_cell line. As a check of the views together, OpenROAD read the
netlist, the slow libraries of the kit, the slow SPEF and each SDC. At the slow
corner it gave a setup slack of +0.42 ns and a hold slack of +0.16 ns in func
and mbist, and +3.58 and +0.24 ns in shift. These are not sign-off figures.

Failing inputs
--------------

The rule's checks were seen to fail once each. An emptied
``vcp_chip_func.sdc`` stopped ``make views`` with "views: ... is missing or
empty". The hash test of the GDS rule, run by hand on a checksum file of the
source and a truncated copy, failed. An unknown corner stopped its session, and the rule removed
the views of that session.

Open
----

- The flow's extraction rules hold one RC model, so the three SPEF files are
  the same extraction. They differ only in the last digits of a few hundred
  values, and two runs of one corner gave identical files. No corner has RC of its
  own.
- As in routing, the extraction finds the 37 signal pad nets open, because
  each port lies on its pad's bond pin and has no wire of its own.
- The timing models leave out exceptions that are given with ``-through``
  or ``-to`` (the two-cycle vital and self-test outputs, the reset and
  crossing bounds), so they can be tighter than the chip. The SDC views
  carry those exceptions.
- The models' voltage maps give IOVDD the core voltage of the corner, not the
  pads' 3.0 to 3.6 V.
- The LEF obstructions leave out the seal ring and the metal fill, which
  exist only in the GDS.
- The supply-pin netlist has not yet been through LVS against the package.
- ``build/views`` itself was not written by this run.
