# Self-test edge fix: metal-only change on a routed database of a level
# without it (release 1.1, the compact die, ECO 1 or ECO 2)
source [file join [file dirname [info script]] settings.tcl]

set start_db [setting_from_env VCP_EDGES_START_DB [file join $repo_dir build vcp_chip_eco1 eco_final.odb]]
set start_spef [setting_from_env VCP_EDGES_START_SPEF [file join $repo_dir build vcp_chip_eco1 eco.spef]]
set start_name [setting_from_env VCP_EDGES_START_NAME "revision 2"]
set changed_file [setting_from_env VCP_ECO_CHANGED [file join $results_dir diff registers.txt]]
set report_dir [file join $results_dir reports]
file mkdir $report_dir
set stage_prefix [file join $report_dir edges]
set stage edges
set timing_titles [list "$start_name, extracted" "self-test edge fix, extracted"]

# ---------------------------------------------------------------------------
# The change
#
# The equivalence check of the level's synthesis and the fixed RTL's finds
# eight registers whose next state differs. Each new next state is written
# from the old D net, kept as it is, and a few register outputs. B is
# bist_active and C the cut-off, B and host_request.
#
#   host_request, read_wait[0], host_grant
#                   old D and not B: no grant, and no read in flight, for
#                   a request that meets the self-test
#   rejected        old D or (C and the core reset's release), since the
#                   cut-off sets REJECTED like a rejection at decode; the
#                   reset term keeps the flag clear while the core is reset
#   write_rejected  old D or (C and host_write and the reset's release)
#   read_valid      old D and not C; old D already holds the reset
#   status_done, status_fail
#                   old D and (enable or the flag), so a flag rises only
#                   while the synchronized mbist_en is high
#
# Nets: D:REGISTER is the register's old D net, Q:REGISTER its output,
# O:CELL the net that a cell drives, C:NET the copy of NET through buffers
# nearest the gate, and any other name a new net of this change. The core
# reset is the output of its test-mode bypass multiplexer. bist_active and
# the reset are taken from copies, because their roots are loaded and far
# from the host interface, and bist_active then drives its four gates
# through a spare BUF4 of its own, so that the copy takes one pin. Spares
# are taken in the table's order, so each register's own gates come first
# and sit next to it.
# ---------------------------------------------------------------------------
set host u_core.u_host
set mbist u_core.u_mbist
set bist_active C:Q:$mbist.bist_active
set enable Q:$mbist.u_enable_sync.data_out
set core_reset C:O:u_core.u_reset_sync.u_core_bypass.u_cell
set eco_gates [list \
  bist_active_local   buf   [list $bist_active] \
  host_request_d_n    inv   [list D:$host.host_request] \
  host_request_next   nor2  [list host_request_d_n bist_active_local] \
  read_wait_d_n       inv   [list D:$host.read_wait\[0\]] \
  read_wait_next      nor2  [list read_wait_d_n bist_active_local] \
  host_grant_d_n      inv   [list D:u_core.u_sequencer.host_grant] \
  host_grant_next     nor2  [list host_grant_d_n bist_active_local] \
  rejected_d_n        inv   [list D:$host.rejected] \
  rejected_next       nand2 [list rejected_d_n cut_set_n] \
  write_rejected_d_n  inv   [list D:$host.write_rejected] \
  write_rejected_next nand2 [list write_rejected_d_n write_cut_n] \
  read_valid_d_n      inv   [list D:$host.read_valid] \
  read_valid_next     nor2  [list read_valid_d_n cut_off] \
  status_done_d_n     inv   [list D:$mbist.status_done] \
  status_done_next    nor2  [list status_done_d_n done_held_n] \
  done_held_n         nor2  [list $enable Q:$mbist.status_done] \
  status_fail_d_n     inv   [list D:$mbist.status_fail] \
  status_fail_next    nor2  [list status_fail_d_n fail_held_n] \
  fail_held_n         nor2  [list $enable Q:$mbist.status_fail] \
  cut_off_n           nand2 [list bist_active_local Q:$host.host_request] \
  cut_off             inv   [list cut_off_n] \
  cut_set_n           nand2 [list cut_off $core_reset] \
  cut_set             inv   [list cut_set_n] \
  write_cut_n         nand2 [list cut_set Q:$host.host_write]]
set eco_registers [list \
  $host.host_request host_request_next \
  $host.read_wait\[0\] read_wait_next \
  u_core.u_sequencer.host_grant host_grant_next \
  $host.rejected rejected_next \
  $host.write_rejected write_rejected_next \
  $host.read_valid read_valid_next \
  $mbist.status_done status_done_next \
  $mbist.status_fail status_fail_next]

# Spare masters for each function, with input pins in the table's order.
# Pins left out stay on their tie net: the A2 input of a21oi is tied high,
# which makes it a NOR2.
set eco_functions {
  nand2 {{sg13g2_nand2_2 {A B} Y}}
  nor2  {{sg13g2_nor2_2 {A B} Y} {sg13g2_a21oi_1 {A1 B1} Y}}
  inv   {{sg13g2_inv_2 {A} Y}}
  buf   {{sg13g2_buf_4 {A} X}}
}
set eco_net_prefix edges_

# A copy takes a new pin only while it drives fewer than the kit's eight
set copy_max_fanout 8

source [file join [file dirname [info script]] metal_change.tcl]
