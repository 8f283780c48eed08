# Revision 2: metal-only change on release 1.1's routed database
source [file join [file dirname [info script]] settings.tcl]

set base_dir [setting_from_env VCP_ECO_BASE [file join $repo_dir build vcp_chip]]
set changed_file [setting_from_env VCP_ECO_CHANGED [file join $results_dir diff registers.txt]]
set report_dir [file join $results_dir reports]
file mkdir $report_dir
set stage_prefix [file join $report_dir eco]
set start_db [file join $base_dir 10_final.odb]
set start_spef [file join $base_dir 9_route.spef]
set stage eco
set timing_titles {"release 1.1, extracted" "revision 2, extracted"}

# ---------------------------------------------------------------------------
# The change
#
# The equivalence check of the two synthesized netlists finds six registers
# of the host interface whose next state differs. Each new next state is
# written from the old one (the net on the register's D pin, kept as it is)
# and a few register outputs, so the change needs no copy of the decode.
#
#   commit_request  old D holds reset, the accepted write, the address 0x05
#                   and data bit 0, so old D and commit_pending is exactly
#                   the rejected COMMIT of revision 2 (R below), and the
#                   new D is old D and not commit_pending.
#   rejected        old D or R
#   write_rejected  old D or R
#   read_valid      R clears VALID unless read_wait[2] captures a memory
#                   word in the same cycle: R ? read_wait[2] : old D
#   read_data[9:8]  the ID's version field goes from 0x01 to 0x02. While the
#                   ID is selected (address 0x00, no memory capture) old D of
#                   bit 8 is the reset term and bit 9 is 0, so the two bits
#                   swap their old D.
#
# Nets: D:REGISTER is the register's old D net, Q:REGISTER its output, and
# any other name a new net of this change. Spares are taken in the table's
# order, so the ID path, which has the least slack, comes first.
# ---------------------------------------------------------------------------
set host u_core.u_host
set eco_gates [list \
  address_1_0_n       nor2  [list Q:$host.address\[0\] Q:$host.address\[1\]] \
  address_3_2_n       nor2  [list Q:$host.address\[2\] Q:$host.address\[3\]] \
  address_5_4_n       nor2  [list Q:$host.address\[4\] Q:$host.address\[5\]] \
  address_7_6_n       nor2  [list Q:$host.address\[6\] Q:$host.address\[7\]] \
  address_low_set     nand2 [list address_1_0_n address_3_2_n] \
  address_high_set    nand2 [list address_5_4_n address_7_6_n] \
  id_address          nor2  [list address_low_set address_high_set] \
  id_address_n        inv   [list id_address] \
  id_select           nor2  [list id_address_n Q:$host.read_wait\[2\]] \
  read_data_8_next    mux2  [list D:$host.read_data\[8\] D:$host.read_data\[9\] id_select] \
  read_data_9_next    mux2  [list D:$host.read_data\[9\] D:$host.read_data\[8\] id_select] \
  commit_rejected_n   nand2 [list D:$host.commit_request Q:u_core.u_sequencer.commit_pending] \
  read_valid_next     mux2  [list Q:$host.read_wait\[2\] D:$host.read_valid commit_rejected_n] \
  commit_request_n    inv   [list D:$host.commit_request] \
  commit_request_next nor2  [list commit_request_n Q:u_core.u_sequencer.commit_pending] \
  rejected_n          inv   [list D:$host.rejected] \
  rejected_next       nand2 [list rejected_n commit_rejected_n] \
  write_rejected_n    inv   [list D:$host.write_rejected] \
  write_rejected_next nand2 [list write_rejected_n commit_rejected_n]]
set eco_registers [list \
  $host.commit_request commit_request_next \
  $host.rejected rejected_next \
  $host.write_rejected write_rejected_next \
  $host.read_valid read_valid_next \
  $host.read_data\[8\] read_data_8_next \
  $host.read_data\[9\] read_data_9_next]

# Spare masters for each function, with input pins in the table's order.
# Pins left out stay on their tie net: the A2 input of a21oi is tied high,
# which makes it a NOR2.
set eco_functions {
  nand2 {{sg13g2_nand2_2 {A B} Y}}
  nor2  {{sg13g2_nor2_2 {A B} Y} {sg13g2_a21oi_1 {A1 B1} Y}}
  inv   {{sg13g2_inv_2 {A} Y}}
  mux2  {{sg13g2_mux2_1 {A0 A1 S} X}}
}
set eco_net_prefix eco1_

source [file join [file dirname [info script]] metal_change.tcl]
