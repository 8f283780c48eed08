// Core below the pads: units, group clocks and resets
module vcp_core #(
  parameter int LANES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [7:0] vital_out,
  output logic       fault_n,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       mbist_en,
  output logic       mbist_done,
  output logic       mbist_fail,
  input  logic       tck
);

  // clocks and resets
  logic [3:0] clk_g;
  logic       spi_clk;
  logic       scan_enable;
  logic       frame_marker;
  logic       core_rst_n;
  logic       out_rst_n;
  logic       tck_rst_n;

  vcp_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .tck(tck),
    .spi_sck(spi_sck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck_rst_n(tck_rst_n),
    .clk_g(clk_g),
    .spi_clk(spi_clk),
    .scan_enable(scan_enable),
    .frame_marker(frame_marker)
  );

  vcp_reset_sync u_reset_sync (
    .clk(clk_g[3]),
    .tck(tck),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .out_rst_n(out_rst_n),
    .tck_rst_n(tck_rst_n)
  );

  // chains are stitched by the flow; the core drives nothing on them until then
  assign scan_out = '0;

  // host side
  logic        req_toggle;
  logic [7:0]  req_command;
  logic [15:0] req_address;
  logic [63:0] req_data;
  logic [79:0] response;

  vcp_spi_slave u_spi (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req_toggle(req_toggle),
    .req_command(req_command),
    .req_address(req_address),
    .req_data(req_data),
    .response(response)
  );

  logic        run_enable;
  logic [3:0]  tick_sel;
  logic [7:0]  last_step;
  logic [7:0]  out_enable;
  logic        date_write;
  logic [15:0] date_value;
  logic        commit_request;
  logic        host_request;
  logic [1:0]  host_target;
  logic [3:0]  host_lane;
  logic [7:0]  host_row;
  logic        host_write;
  logic [63:0] host_wdata;
  logic        host_grant;
  logic [(LANES+1)*64-1:0] host_rdata_chain;
  logic [31:0] host_rdata_reference;

  // Lane 0 starts the read chain with zeros, so a lane number with no lane
  // behind it reads 0.
  assign host_rdata_chain[63:0] = '0;

  // sequencer outputs
  logic        seq_issue;
  logic [7:0]  seq_step;
  logic        seq_first;
  logic        seq_last;
  logic [15:0] seq_date;
  logic        seq_bank;
  logic        seq_busy;
  logic        seq_run_start;
  logic        commit_pending;
  logic [15:0] run_cycles;
  logic [15:0] run_steps;

  // checker outputs
  logic        fault;
  logic        healthy;
  logic        armed;
  logic [23:0] fault_cause;
  logic        run_matched;
  logic [30:0] last_signature;
  logic [15:0] run_count;
  logic        test_entry;

  // self-test
  logic        bist_active;
  logic        bist_port;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_row;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [LANES:0] bist_fail;
  logic        mbist_status_done;
  logic        mbist_status_fail;

  // Scan groups must each hold a quarter of the scan flops, rounded up. The
  // lanes fill groups 0 to 2 nearly to that mark, so the self-test controller
  // takes group 0, the vital outputs group 1, and slices of the host
  // response register top up groups 1 and 2. The widths come from the scan
  // check's counts on the stitched netlist.
  localparam int RESPONSE_SLICE_0 = 0;
  localparam int RESPONSE_SLICE_1 = 20;
  localparam int RESPONSE_SLICE_2 = 49;

  vcp_host_if #(
    .LANES(LANES),
    .SLICE_WIDTH_0(RESPONSE_SLICE_0),
    .SLICE_WIDTH_1(RESPONSE_SLICE_1),
    .SLICE_WIDTH_2(RESPONSE_SLICE_2)
  ) u_host (
    .clk(clk_g[3]),
    .slice_clk(clk_g[2:0]),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .spi_cs_n(spi_cs_n),
    .req_toggle(req_toggle),
    .req_command(req_command),
    .req_address(req_address),
    .req_data(req_data),
    .response(response),
    .run_enable(run_enable),
    .tick_sel(tick_sel),
    .last_step(last_step),
    .out_enable(out_enable),
    .date_write(date_write),
    .date_value(date_value),
    .commit_request(commit_request),
    .fault(fault),
    .healthy(healthy),
    .armed(armed),
    .seq_busy(seq_busy),
    .commit_pending(commit_pending),
    .seq_bank(seq_bank),
    .test_entry(test_entry),
    .mbist_done(mbist_status_done),
    .mbist_fail(mbist_status_fail),
    .bist_active(bist_active),
    .fault_cause(fault_cause),
    .last_signature(last_signature),
    .run_count(run_count),
    .seq_date(seq_date),
    .run_cycles(run_cycles),
    .run_steps(run_steps),
    .host_request(host_request),
    .host_target(host_target),
    .host_lane(host_lane),
    .host_row(host_row),
    .host_write(host_write),
    .host_wdata(host_wdata),
    .host_grant(host_grant),
    .host_rdata_lane(host_rdata_chain[64*LANES+:64]),
    .host_rdata_reference(host_rdata_reference)
  );

  // run control
  logic tick;

  vcp_sequencer u_sequencer (
    .clk(clk_g[3]),
    .rst_n(core_rst_n),
    .tick(tick),
    .run_enable(run_enable),
    .last_step(last_step),
    .date_write(date_write),
    .date_value(date_value),
    .commit_request(commit_request),
    .bist_active(bist_active),
    .host_request(host_request),
    .host_grant(host_grant),
    .seq_issue(seq_issue),
    .seq_step(seq_step),
    .seq_first(seq_first),
    .seq_last(seq_last),
    .seq_date(seq_date),
    .seq_bank(seq_bank),
    .seq_busy(seq_busy),
    .seq_run_start(seq_run_start),
    .commit_pending(commit_pending),
    .run_cycles(run_cycles),
    .run_steps(run_steps)
  );

  // lanes, one group clock each
  logic [LANES*48-1:0] lane_result;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_first;
  logic [LANES-1:0]    lane_date_fault;
  logic [LANES-1:0]    lane_hazard_fault;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    vcp_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk_g[lane]),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .scan_enable(scan_enable),
      .seq_issue(seq_issue),
      .seq_step(seq_step),
      .seq_first(seq_first),
      .seq_last(seq_last),
      .seq_date(seq_date),
      .seq_bank(seq_bank),
      .lane_result(lane_result[48*lane+:48]),
      .lane_valid(lane_valid[lane]),
      .lane_first(lane_first[lane]),
      .lane_date_fault(lane_date_fault[lane]),
      .lane_hazard_fault(lane_hazard_fault[lane]),
      .host_grant(host_grant),
      .host_target(host_target),
      .host_lane(host_lane),
      .host_row(host_row),
      .host_write(host_write),
      .host_wdata(host_wdata),
      .host_rdata_chain(host_rdata_chain[64*lane+:64]),
      .host_rdata(host_rdata_chain[64*(lane+1)+:64]),
      .bist_active(bist_active),
      .bist_port(bist_port),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_row(bist_row),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_fail(bist_fail[lane])
    );
  end

  // signature and checker
  logic [30:0] sig_value;
  logic        sig_valid;

  vcp_signature #(
    .LANES(LANES)
  ) u_signature (
    .clk(clk_g[3]),
    .rst_n(core_rst_n),
    .lane_result(lane_result),
    .lane_valid(lane_valid[0]),
    .lane_first(lane_first[0]),
    .seq_date(seq_date),
    .sig_value(sig_value),
    .sig_valid(sig_valid)
  );

  vcp_checker #(
    .LANES(LANES)
  ) u_checker (
    .clk(clk_g[3]),
    .rst_n(core_rst_n),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .scan_enable(scan_enable),
    .seq_issue(seq_issue),
    .seq_step(seq_step),
    .seq_first(seq_first),
    .seq_last(seq_last),
    .tick(tick),
    .sig_value(sig_value),
    .sig_valid(sig_valid),
    .lane_date_fault(lane_date_fault),
    .lane_hazard_fault(lane_hazard_fault),
    .host_grant(host_grant),
    .host_target(host_target),
    .host_row(host_row),
    .host_write(host_write),
    .host_wdata(host_wdata),
    .host_rdata(host_rdata_reference),
    .bist_active(bist_active),
    .bist_port(bist_port),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_row(bist_row),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[LANES]),
    .fault(fault),
    .healthy(healthy),
    .armed(armed),
    .fault_cause(fault_cause),
    .run_matched(run_matched),
    .last_signature(last_signature),
    .run_count(run_count),
    .test_entry(test_entry)
  );

  // vital outputs
  vcp_vital_out u_vital_out (
    .clk(clk_g[1]),
    .rst_n(core_rst_n),
    .out_rst_n(out_rst_n),
    .tick_sel(tick_sel),
    .out_enable(out_enable),
    .healthy(healthy),
    .fault(fault),
    .tick(tick),
    .vital_out(vital_out),
    .fault_n(fault_n)
  );

  // memory self-test
  vcp_mbist #(
    .LANES(LANES)
  ) u_mbist (
    .clk(clk_g[0]),
    .rst_n(core_rst_n),
    .mbist_en(mbist_en),
    .test_mode(test_mode),
    .frame_marker(frame_marker),
    .bist_active(bist_active),
    .bist_port(bist_port),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_row(bist_row),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .status_done(mbist_status_done),
    .status_fail(mbist_status_fail)
  );

  // two-cycle status paths
  // The status pins are constrained as two-cycle paths, which holds because
  // neither flag changes on two successive edges. The pin's reset disables the
  // check too, since the core reset follows it only after two edges.
  done_hold : assert property (
    @(posedge clk_g[0]) disable iff (!rst_n || !core_rst_n)
    $changed(mbist_status_done) |=> $stable(mbist_status_done)
  );

  fail_hold : assert property (
    @(posedge clk_g[0]) disable iff (!rst_n || !core_rst_n)
    $changed(mbist_status_fail) |=> $stable(mbist_status_fail)
  );

endmodule
