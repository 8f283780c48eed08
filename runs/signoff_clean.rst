make signoff from a clean checkout
==================================

``make signoff`` in a fresh clone at commit f35d942, with ``build/`` linked to
an empty folder, the pinned thread counts of the flow (4, and 8 for detailed
routing), no ``-D`` override and the default build folder. It rebuilt
synthesis, the layout, the GDS with fill and seal ring, ran every project
check on the final netlist, DEF and GDS, then the whole sign-off command.
This is the run ``release_1_0`` (``runs/release_1_0.rst`` has its verdict
lines and the hand-off views). Its layout equals the one built at commit
e1bca28 in a candidate run, whose partial sign-off run wrote
``runs/signoff.csv``.

Result
------

It took 56 min 35 s of wall time (244 min of CPU), beside the release run
of the sign-off command. Its sign-off run ended::

    PASS  drc          3 of 3 items passed, 2506 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: *** [Makefile:140: signoff] Error 1

and the target failed on one project check::

    check-groute: FAIL 7 gcells over the reduced capacity (Metal2 2, Metal3 1, Metal4 1, Metal5 3, build/vcp_chip/reports/9_route_overflow.rpt)

The record check passed on all 21 items, so the clean rebuild equals the
candidate layout, whose figures ``runs/signoff.csv`` holds.

Every project check passes but ``check-groute``, which stands in
``signoff/pending`` with its figure (``runs/groute_overflow.rst``). The
design is therefore not signed off.

Figures beside ``signoff_final``
--------------------------------

``signoff_final`` judged the layout built at commit 1ac468e.

======================== =================== =================== ==========================================
Figure                   ``signoff_final``   this run            why it moved
======================== =================== =================== ==========================================
setup slack              +0.312 ns           +0.714 ns           longer clk tree, at a scan input (below)
hold slack               +0.082 ns           +0.032 ns           new placement (below)
placed cells             28,174              28,526              limit repair with a wire length limit
cell area                473,094 um2         477,443 um2         the same
utilization, routed      53.9%               54.1%               the same
wire length              2,392,716 um        2,575,780 um        corner blockages push cells from the corners
vias                     214,515             224,321             the same
clock skew               0.213 ns            0.123 ns            new placement of the register tree's sinks
power                    7.75 mW             105.28 mW           peak window inside a run, not the workload
IR drop (worst rail)     0.109%              0.558%              the same
hold cells               1.72%               1.77%               new placement
shift skew (slow)        0.168 ns            0.120 ns            new placement of the group trees' sinks
shift IR at 1.25x        0.20%, 0.21%        0.16%, 0.13%        simulated shift activity, not a stated one
global-route overflow    4 edges             7 gcells            corner blockages, then the limit buffers
Activ, GatPoly density   35.46%, 15.21%      37.97%, 17.92%      three tile sizes of own fill
control mutants          18 of 20            19 of 20            self-test length checked exactly
======================== =================== =================== ==========================================

Three changes moved the layout. Global placement gets partial blockages at
the halo corners of the upper variable SRAMs (commit c4ce8b9), which moved
most cells of the upper bands and lengthened the wires by 7.6%. The clock
tree and route stages repair slew, load and fanout again after timing
repair, with a 1 mm wire length limit (commit e1bca28): the first candidate
of this layout failed sign-off's slew check on a net behind ``mbist_en``,
which case analysis holds in every mode, so the timer gave it no slew and no
repair saw it, and routing made its 1.5 mm of estimated wire 3.3 mm long
(4.7 ns at the slow corner against a limit of 2.5 ns). A second candidate
with a plain limit repair after timing repair left that net as it was. The
limit repair
added about 350 buffers on long nets, and with them the global-route
overflow rose from 1 gcell in the first candidate (setup +0.665 ns, hold
+0.067 ns) to 7. The GDS fill was reworked
(``runs/fill_density.rst``).

In both runs the worst setup paths start at the scan inputs in func mode,
whose budget is half a clk period. Their slack rose by 0.40 ns, mostly
because the clk tree's latency grew from 2.72 to 3.00 ns, and an input path
gains whatever its capture clock arrives later. Hold fell to +0.032 ns at lane 1's
upper variable SRAM data input, where the SRAM clock arrives 0.25 ns before
the register's and the SRAM holds its input 0.37 ns. The route stage's hold
repair aims at 0.1 ns, but its estimate ended at +0.033 ns after the repairs
and +0.022 ns after detailed routing and extraction, against sign-off's
+0.032 ns. Hold is met at every corner, with less margin than before.

The same candidate layout also listed a new crossing: the stitch by place
put an SPI shift register flop at the end of chain 7, so ``scan_out[7]``
showed an ``spi_sck`` flop in func and mbist, where the port is timed
against clk. The sign-off configuration now lists that crossing, since
``scan_out`` carries nothing outside the test modes.

Worst paths
-----------

``make worst-paths`` on this run's netlist and parasitics, one session per
mode and corner. Its worst slack equals sign-off's in all eight sessions.
Ten worst setup paths at the slow corner and ten worst hold paths at the
fast corner, in each mode (slack in ns; stages, wire share and clock skew as
the report gives them)::

    func    setup      0.714  scan_in[7]  u_core.u_spi.req_data[35]$_DFFE_PN0P_/SCD  pad (5 stages, wire 9%, skew -1.585 ns, setup time 0.336 ns)
    func    setup      0.719  scan_in[4]  u_core.gen_lane[2].u_lane.product_sum_5[47]$_DFF_PN0_/SCD  pad (9 stages, wire 5%, skew -2.839 ns, setup time 0.335 ns)
    func    setup      0.725  scan_in[5]  u_core.gen_lane[2].u_lane.corrected_4[31]$_DFF_PN0_/SCD  pad (8 stages, wire 5%, skew -2.815 ns, setup time 0.333 ns)
    func    setup      0.739  scan_in[1]  u_core.gen_lane[0].u_lane.product_sum_5[15]$_DFF_PN0_/SCD  pad (9 stages, wire 5%, skew -2.805 ns, setup time 0.342 ns)
    func    setup      0.745  scan_in[2]  u_core.gen_lane[1].u_lane.product_sum_5[30]$_DFF_PN0_/SCD  pad (8 stages, wire 5%, skew -2.849 ns, setup time 0.341 ns)
    func    setup      0.748  scan_in[0]  u_core.gen_lane[0].u_lane.host_read_data[14]$_DFFE_PN0P_/SCD  pad (8 stages, wire 5%, skew -2.831 ns, setup time 0.336 ns)
    func    setup      0.757  spi_cs_n  u_core.u_host.u_select_sync.first_stage$_DFF_P_/D  pad (15 stages, wire 6%, skew -2.798 ns, setup time 0.166 ns)
    func    setup      0.817  scan_in[6]  u_core.u_signature.total[35]$_DFF_PN0_/SCD  pad (7 stages, wire 5%, skew -2.814 ns, setup time 0.337 ns)
    func    setup      0.845  scan_in[3]  u_core.gen_lane[1].u_lane.lane_result[27]$_DFFE_PN0P_/SCD  pad (8 stages, wire 5%, skew -2.843 ns, setup time 0.324 ns)
    func    setup      0.947  u_core.u_host.address[12]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.variable_write_data_b[59]$_SDFF_PP0_/D  logic depth (10 stages, wire 4%, skew +0.106 ns, setup time 0.491 ns)
    func    hold       0.032  u_core.gen_lane[1].u_lane.variable_write_data_b[54]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[22]  SRAM input hold (2 stages, wire 2%, skew -0.253 ns, hold time 0.374 ns)
    func    hold       0.043  u_core.gen_lane[1].u_lane.program_write_data[33]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_program.u_macro/A_DIN[33]  SRAM input hold (2 stages, wire 1%, skew -0.250 ns, hold time 0.369 ns)
    func    hold       0.061  u_core.gen_lane[1].u_lane.variable_write_data_b[47]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[15]  SRAM input hold (2 stages, wire 3%, skew -0.249 ns, hold time 0.368 ns)
    func    hold       0.064  u_core.gen_lane[2].u_lane.variable_write_data_b[4]$_SDFF_PP0_/Q  u_core.gen_lane[2].u_lane.u_var_low.u_macro/B_DIN[4]  SRAM input hold (1 stage, wire 3%, skew -0.277 ns, hold time 0.337 ns)
    func    hold       0.066  u_core.gen_lane[1].u_lane.variable_write_data_b[49]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[17]  SRAM input hold (2 stages, wire 2%, skew -0.235 ns, hold time 0.365 ns)
    func    hold       0.072  u_core.gen_lane[1].u_lane.program_address[3]$_DFF_P_/Q  u_core.gen_lane[1].u_lane.u_program.u_macro/A_ADDR[3]  SRAM input hold (2 stages, wire 1%, skew -0.250 ns, hold time 0.335 ns)
    func    hold       0.077  u_core.gen_lane[1].u_lane.program_address[5]$_DFF_P_/Q  u_core.gen_lane[1].u_lane.u_program.u_macro/A_ADDR[5]  SRAM input hold (2 stages, wire 1%, skew -0.250 ns, hold time 0.338 ns)
    func    hold       0.078  u_core.gen_lane[1].u_lane.variable_write_data_b[36]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[4]  SRAM input hold (2 stages, wire 3%, skew -0.248 ns, hold time 0.352 ns)
    func    hold       0.079  u_core.gen_lane[1].u_lane.variable_write_data_b[44]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[12]  SRAM input hold (2 stages, wire 5%, skew -0.249 ns, hold time 0.357 ns)
    func    hold       0.079  u_core.gen_lane[2].u_lane.variable_write_data_b[10]$_SDFF_PP0_/Q  u_core.gen_lane[2].u_lane.u_var_low.u_macro/B_DIN[10]  SRAM input hold (1 stage, wire 2%, skew -0.277 ns, hold time 0.331 ns)
    mbist   setup      0.714  scan_in[7]  u_core.u_spi.req_data[35]$_DFFE_PN0P_/SCD  pad (5 stages, wire 9%, skew -1.585 ns, setup time 0.336 ns)
    mbist   setup      0.719  scan_in[4]  u_core.gen_lane[2].u_lane.product_sum_5[47]$_DFF_PN0_/SCD  pad (9 stages, wire 5%, skew -2.839 ns, setup time 0.335 ns)
    mbist   setup      0.725  scan_in[5]  u_core.gen_lane[2].u_lane.corrected_4[31]$_DFF_PN0_/SCD  pad (8 stages, wire 5%, skew -2.815 ns, setup time 0.333 ns)
    mbist   setup      0.739  scan_in[1]  u_core.gen_lane[0].u_lane.product_sum_5[15]$_DFF_PN0_/SCD  pad (9 stages, wire 5%, skew -2.805 ns, setup time 0.342 ns)
    mbist   setup      0.745  scan_in[2]  u_core.gen_lane[1].u_lane.product_sum_5[30]$_DFF_PN0_/SCD  pad (8 stages, wire 5%, skew -2.849 ns, setup time 0.341 ns)
    mbist   setup      0.748  scan_in[0]  u_core.gen_lane[0].u_lane.host_read_data[14]$_DFFE_PN0P_/SCD  pad (8 stages, wire 5%, skew -2.831 ns, setup time 0.336 ns)
    mbist   setup      0.757  spi_cs_n  u_core.u_host.u_select_sync.first_stage$_DFF_P_/D  pad (15 stages, wire 6%, skew -2.798 ns, setup time 0.166 ns)
    mbist   setup      0.817  scan_in[6]  u_core.u_signature.total[35]$_DFF_PN0_/SCD  pad (7 stages, wire 5%, skew -2.814 ns, setup time 0.337 ns)
    mbist   setup      0.845  scan_in[3]  u_core.gen_lane[1].u_lane.lane_result[27]$_DFFE_PN0P_/SCD  pad (8 stages, wire 5%, skew -2.843 ns, setup time 0.324 ns)
    mbist   setup      0.947  u_core.u_host.address[12]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.variable_write_data_b[59]$_SDFF_PP0_/D  logic depth (10 stages, wire 4%, skew +0.106 ns, setup time 0.491 ns)
    mbist   hold       0.032  u_core.gen_lane[1].u_lane.variable_write_data_b[54]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[22]  SRAM input hold (2 stages, wire 2%, skew -0.253 ns, hold time 0.374 ns)
    mbist   hold       0.043  u_core.gen_lane[1].u_lane.program_write_data[33]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_program.u_macro/A_DIN[33]  SRAM input hold (2 stages, wire 1%, skew -0.250 ns, hold time 0.369 ns)
    mbist   hold       0.061  u_core.gen_lane[1].u_lane.variable_write_data_b[47]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[15]  SRAM input hold (2 stages, wire 3%, skew -0.249 ns, hold time 0.368 ns)
    mbist   hold       0.064  u_core.gen_lane[2].u_lane.variable_write_data_b[4]$_SDFF_PP0_/Q  u_core.gen_lane[2].u_lane.u_var_low.u_macro/B_DIN[4]  SRAM input hold (1 stage, wire 3%, skew -0.277 ns, hold time 0.337 ns)
    mbist   hold       0.066  u_core.gen_lane[1].u_lane.variable_write_data_b[49]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[17]  SRAM input hold (2 stages, wire 2%, skew -0.235 ns, hold time 0.365 ns)
    mbist   hold       0.072  u_core.gen_lane[1].u_lane.program_address[3]$_DFF_P_/Q  u_core.gen_lane[1].u_lane.u_program.u_macro/A_ADDR[3]  SRAM input hold (2 stages, wire 1%, skew -0.250 ns, hold time 0.335 ns)
    mbist   hold       0.077  u_core.gen_lane[1].u_lane.program_address[5]$_DFF_P_/Q  u_core.gen_lane[1].u_lane.u_program.u_macro/A_ADDR[5]  SRAM input hold (2 stages, wire 1%, skew -0.250 ns, hold time 0.338 ns)
    mbist   hold       0.078  u_core.gen_lane[1].u_lane.variable_write_data_b[36]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[4]  SRAM input hold (2 stages, wire 3%, skew -0.248 ns, hold time 0.352 ns)
    mbist   hold       0.079  u_core.gen_lane[1].u_lane.variable_write_data_b[44]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_var_high.u_macro/B_DIN[12]  SRAM input hold (2 stages, wire 5%, skew -0.249 ns, hold time 0.357 ns)
    mbist   hold       0.079  u_core.gen_lane[2].u_lane.variable_write_data_b[10]$_SDFF_PP0_/Q  u_core.gen_lane[2].u_lane.u_var_low.u_macro/B_DIN[10]  SRAM input hold (1 stage, wire 2%, skew -0.277 ns, hold time 0.331 ns)
    shift   setup      3.860  u_core.u_mbist.bist_expect$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_collar_var_high.bist_fail$_SDFFE_PP0P_/D  logic depth (15 stages, wire 4%, skew +0.198 ns, setup time 0.400 ns)
    shift   setup      3.970  u_core.gen_lane[2].u_lane.lane_result[1]$_DFFE_PN0P_/Q  u_core.u_signature.total[31]$_DFF_PN0_/D  logic depth (27 stages, wire 0%, skew +0.346 ns, setup time 0.344 ns)
    shift   setup      4.049  u_core.u_mbist.bist_port$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.u_collar_var_low.bist_fail$_SDFFE_PP0P_/D  logic depth (15 stages, wire 1%, skew +0.200 ns, setup time 0.387 ns)
    shift   setup      4.055  u_core.gen_lane[2].u_lane.lane_result[1]$_DFFE_PN0P_/Q  u_core.u_signature.total[30]$_DFF_PN0_/D  logic depth (27 stages, wire 0%, skew +0.346 ns, setup time 0.351 ns)
    shift   setup      4.110  u_core.u_sequencer.seq_issue$_DFFE_PN0P_/Q  u_core.gen_lane[0].u_lane.date[0]$_DFFE_PN0P_/D  logic depth (8 stages, wire 3%, skew -0.512 ns, setup time 0.369 ns)
    shift   setup      4.132  u_core.u_host.data[55]$_SDFF_PP0_/Q  u_core.gen_lane[0].u_lane.program_write_data[55]$_SDFF_PP0_/D  logic depth (6 stages, wire 11%, skew -0.504 ns, setup time 0.542 ns)
    shift   setup      4.139  u_core.u_sequencer.host_grant$_DFF_PN0_/Q  u_core.gen_lane[0].u_lane.variable_write_data_b[48]$_SDFF_PP0_/D  logic depth (11 stages, wire 3%, skew -0.492 ns, setup time 0.332 ns)
    shift   setup      4.164  u_core.gen_lane[2].u_lane.operation[44]$_SDFFE_PP0P_/Q  u_core.u_host.read_data[44]$_SDFF_PP0_/D  logic depth (6 stages, wire 3%, skew +0.416 ns, setup time 0.415 ns)
    shift   setup      4.184  u_core.u_sequencer.host_grant$_DFF_PN0_/Q  u_core.gen_lane[0].u_lane.variable_write_data_b[50]$_SDFF_PP0_/D  logic depth (9 stages, wire 4%, skew -0.526 ns, setup time 0.478 ns)
    shift   setup      4.184  u_core.u_sequencer.seq_issue$_DFFE_PN0P_/Q  u_core.gen_lane[0].u_lane.date[8]$_DFFE_PN0P_/D  logic depth (8 stages, wire 2%, skew -0.516 ns, setup time 0.354 ns)
    shift   hold       0.108  u_core.u_clock_ctrl.phase[0]$_DFF_PN0_/Q  u_core.u_clock_ctrl.phase[1]$_DFF_PN0_/D  logic depth (2 stages, wire 0%, skew +0.009 ns, hold time -0.020 ns)
    shift   hold       0.112  u_core.u_reset_sync.u_tck_sync.first_stage$_DFF_PN0_/Q  u_core.u_reset_sync.u_tck_sync.data_out$_DFF_PN0_/D  logic depth (2 stages, wire 0%, skew -0.000 ns, hold time -0.021 ns)
    shift   hold       0.120  u_core.u_clock_ctrl.phase[1]$_DFF_PN0_/Q  u_core.u_clock_ctrl.phase[2]$_DFF_PN0_/D  logic depth (2 stages, wire 1%, skew +0.000 ns, hold time -0.020 ns)
    shift   hold       0.120  u_core.gen_lane[0].u_lane.u_collar_var_low.b_bist_address[6]$_SDFF_PP0_/Q  u_core.gen_lane[0].u_lane.variable_word[15]$_DFF_PN0_/SCD  logic depth (1 stage, wire 1%, skew +0.002 ns, hold time -0.091 ns)
    shift   hold       0.121  u_core.u_spi.req_data[7]$_DFFE_PN0P_/Q  u_core.u_host.address[13]$_SDFF_PP0_/SCD  logic depth (1 stage, wire 0%, skew +0.029 ns, hold time -0.104 ns)
    shift   hold       0.121  u_core.u_spi.req_address[2]$_DFFE_PN0P_/Q  u_core.u_checker.u_collar_reference.a_bist_enable$_SDFF_PP0_/SCD  logic depth (2 stages, wire 0%, skew +0.039 ns, hold time -0.091 ns)
    shift   hold       0.122  u_core.u_spi.req_data[31]$_DFFE_PN0P_/Q  u_core.u_host.data[32]$_SDFF_PP0_/SCD  logic depth (2 stages, wire 0%, skew +0.019 ns, hold time -0.092 ns)
    shift   hold       0.123  u_core.gen_lane[0].u_lane.u_collar_var_low.b_bist_address[5]$_SDFF_PP0_/Q  u_core.gen_lane[0].u_lane.host_read_data[19]$_DFFE_PN0P_/SCD  logic depth (1 stage, wire 1%, skew +0.021 ns, hold time -0.096 ns)
    shift   hold       0.125  u_core.u_host.u_select_sync.first_stage$_DFF_P_/Q  u_core.u_host.u_select_sync.data_out$_DFF_P_/D  logic depth (1 stage, wire 0%, skew -0.052 ns, hold time -0.090 ns)
    shift   hold       0.125  u_core.gen_lane[1].u_lane.u_collar_var_low.a_bist_address[2]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.variable_word[31]$_DFF_PN0_/SCD  logic depth (2 stages, wire 0%, skew +0.019 ns, hold time -0.090 ns)
    capture setup      6.534  u_core.u_clock_ctrl.skip_frame$_DFFE_PN1P_/Q  u_core.u_clock_ctrl.u_tck_gate_0.u_cell/GATE  clock (5 stages, wire 0%, skew +2.195 ns, setup time 0.166 ns)
    capture setup      6.775  u_core.u_clock_ctrl.skip_frame$_DFFE_PN1P_/Q  u_core.u_clock_ctrl.u_tck_gate_2.u_cell/GATE  clock (5 stages, wire 0%, skew +1.988 ns, setup time 0.151 ns)
    capture setup      6.812  u_core.u_clock_ctrl.skip_frame$_DFFE_PN1P_/Q  u_core.u_clock_ctrl.u_tck_gate_1.u_cell/GATE  clock (5 stages, wire 0%, skew +1.955 ns, setup time 0.150 ns)
    capture setup      7.462  u_core.u_clock_ctrl.skip_frame$_DFFE_PN1P_/Q  u_core.u_clock_ctrl.u_tck_gate_3.u_cell/GATE  clock (3 stages, wire 0%, skew +1.633 ns, setup time 0.150 ns)
    capture setup      8.218  u_core.u_clock_ctrl.phase[3]$_DFF_PN1_/Q  u_core.u_clock_ctrl.scan_en_sampled$_DFFE_PN0P_/D  logic depth (5 stages, wire 0%, skew +0.058 ns, setup time 0.197 ns)
    capture setup      8.256  u_core.u_clock_ctrl.phase[3]$_DFF_PN1_/Q  u_core.u_clock_ctrl.skip_frame$_DFFE_PN1P_/D  logic depth (4 stages, wire 0%, skew +0.058 ns, setup time 0.232 ns)
    capture setup      8.469  u_core.u_clock_ctrl.phase[3]$_DFF_PN1_/Q  u_core.u_clock_ctrl.phase[0]$_DFF_PN0_/D  logic depth (3 stages, wire 0%, skew +0.000 ns, setup time 0.211 ns)
    capture recovery   8.716  u_core.u_reset_sync.u_tck_sync.data_out$_DFF_PN0_/Q  u_core.u_clock_ctrl.phase_marker$_DFF_PN0_/RESET_B  clock (2 stages, wire 1%, skew +0.955 ns, recovery time 0.214 ns)
    capture recovery   8.999  u_core.u_reset_sync.u_tck_sync.data_out$_DFF_PN0_/Q  u_core.u_clock_ctrl.scan_en_sampled$_DFFE_PN0P_/RESET_B  logic depth (1 stage, wire 1%, skew +0.018 ns, recovery time 0.299 ns)
    capture recovery   8.999  u_core.u_reset_sync.u_tck_sync.data_out$_DFF_PN0_/Q  u_core.u_clock_ctrl.skip_frame$_DFFE_PN1P_/RESET_B  logic depth (1 stage, wire 1%, skew +0.018 ns, recovery time 0.299 ns)
    capture hold       0.108  u_core.u_clock_ctrl.phase[0]$_DFF_PN0_/Q  u_core.u_clock_ctrl.phase[1]$_DFF_PN0_/D  logic depth (2 stages, wire 0%, skew +0.009 ns, hold time -0.020 ns)
    capture hold       0.112  u_core.u_reset_sync.u_tck_sync.first_stage$_DFF_PN0_/Q  u_core.u_reset_sync.u_tck_sync.data_out$_DFF_PN0_/D  logic depth (2 stages, wire 0%, skew -0.000 ns, hold time -0.021 ns)
    capture hold       0.120  u_core.u_clock_ctrl.phase[1]$_DFF_PN0_/Q  u_core.u_clock_ctrl.phase[2]$_DFF_PN0_/D  logic depth (2 stages, wire 1%, skew +0.000 ns, hold time -0.020 ns)
    capture hold       0.120  u_core.gen_lane[0].u_lane.u_collar_var_low.b_bist_address[6]$_SDFF_PP0_/Q  u_core.gen_lane[0].u_lane.variable_word[15]$_DFF_PN0_/SCD  logic depth (1 stage, wire 0%, skew +0.006 ns, hold time -0.091 ns)
    capture hold       0.121  u_core.u_spi.req_data[7]$_DFFE_PN0P_/Q  u_core.u_host.address[13]$_SDFF_PP0_/SCD  logic depth (1 stage, wire 0%, skew +0.029 ns, hold time -0.104 ns)
    capture hold       0.121  u_core.u_spi.req_address[2]$_DFFE_PN0P_/Q  u_core.u_checker.u_collar_reference.a_bist_enable$_SDFF_PP0_/SCD  logic depth (2 stages, wire 0%, skew +0.039 ns, hold time -0.091 ns)
    capture hold       0.122  u_core.u_spi.req_data[31]$_DFFE_PN0P_/Q  u_core.u_host.data[32]$_SDFF_PP0_/SCD  logic depth (2 stages, wire 0%, skew +0.019 ns, hold time -0.092 ns)
    capture hold       0.123  u_core.gen_lane[0].u_lane.u_collar_var_low.b_bist_address[5]$_SDFF_PP0_/Q  u_core.gen_lane[0].u_lane.host_read_data[19]$_DFFE_PN0P_/SCD  logic depth (1 stage, wire 0%, skew +0.016 ns, hold time -0.096 ns)
    capture hold       0.125  u_core.u_host.u_select_sync.first_stage$_DFF_P_/Q  u_core.u_host.u_select_sync.data_out$_DFF_P_/D  logic depth (1 stage, wire 0%, skew -0.052 ns, hold time -0.090 ns)
    capture hold       0.125  u_core.gen_lane[1].u_lane.u_collar_var_low.a_bist_address[2]$_SDFF_PP0_/Q  u_core.gen_lane[1].u_lane.variable_word[31]$_DFF_PN0_/SCD  logic depth (2 stages, wire 0%, skew +0.019 ns, hold time -0.090 ns)

In func and mbist every one of the ten worst setup paths but the last
starts at a pad, nine of them at a scan input. Outside the test modes those
inputs are timed against half a clk period (3.725 ns) only to keep them
constrained. The first register path (10 stages from the host address to a
lane's write data) has +0.947 ns. Every hold path in func and mbist ends at
an SRAM input, where the SRAM clock's 0.8 ns lead leaves 0.25 ns of skew
against the launching register. In shift and capture the setup slacks are
large (40 ns group period), and the hold paths are one or two cells long:
chain hops, the test clock's phase counter and a reset synchronizer, at
+0.108 ns or more.

What was not run
----------------

* ``make check-bad-inputs`` was not part of this run. It was run on the
  final netlist of the layout built at commit 1ac468e
  (``runs/signoff_clean_first.rst``), and the checks added since
  (``check-groute``, ``check-fill-density``) were seen to fail on their own
  bad inputs separately.
