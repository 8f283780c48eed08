// Host interface of the core. It brings each decoded SPI frame into clk, keeps
// the host registers, posts memory requests to the sequencer and builds the
// response.
// A frame is taken when the synchronized request toggle moves and no earlier
// request is still in progress, and it is decoded in the next cycle. The
// response follows the status only while the synchronized spi_cs_n is high,
// so it never changes within a frame.
module vcp_host_if
  import vcp_pkg::*;
#(
  parameter int LANES = 3,
  parameter int SLICE_WIDTH_0 = 0,
  parameter int SLICE_WIDTH_1 = 0,
  parameter int SLICE_WIDTH_2 = 0
) (
  input  logic                clk,
  input  logic [2:0]          slice_clk,
  input  logic                rst_n,
  input  logic                scan_enable,
  input  logic                spi_cs_n,
  input  logic                req_toggle,
  input  logic [7:0]          req_command,
  input  logic [15:0]         req_address,
  input  logic [63:0]         req_data,
  output logic [79:0]         response,
  output logic                run_enable,
  output logic [3:0]          tick_sel,
  output logic [7:0]          last_step,
  output logic [7:0]          out_enable,
  output logic                date_write,
  output logic [15:0]         date_value,
  output logic                commit_request,
  input  logic                fault,
  input  logic                healthy,
  input  logic                armed,
  input  logic                seq_busy,
  input  logic                commit_pending,
  input  logic                seq_bank,
  input  logic                test_entry,
  input  logic                mbist_done,
  input  logic                mbist_fail,
  input  logic                bist_active,
  input  logic [23:0]         fault_cause,
  input  logic [30:0]         last_signature,
  input  logic [15:0]         run_count,
  input  logic [15:0]         seq_date,
  input  logic [15:0]         run_cycles,
  input  logic [15:0]         run_steps,
  output logic                host_request,
  output logic [1:0]          host_target,
  output logic [3:0]          host_lane,
  output logic [7:0]          host_row,
  output logic                host_write,
  output logic [63:0]         host_wdata,
  input  logic                host_grant,
  input  logic [63:0]         host_rdata_lane,
  input  logic [31:0]         host_rdata_reference
);

  // crossings from the SPI side
  // The synchronizers are not reset. They follow their inputs within two
  // cycles, and the core reset lasts at least eight, while the toggle is held
  // low by the reset of the SPI slave.
  logic toggle_synced;
  logic select_synced_n;

  vcp_sync u_toggle_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(req_toggle),
    .data_out(toggle_synced)
  );

  vcp_sync u_select_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(spi_cs_n),
    .data_out(select_synced_n)
  );

  // frame hand-over
  // A new frame waits while a request is in progress. The SPI fields stay
  // unchanged until the next frame is decoded, so they can be read late.
  logic       toggle_taken;
  logic       decode_pending;
  logic [2:0] read_wait;
  logic       take_frame;

  assign take_frame = (toggle_synced != toggle_taken) & ~decode_pending & ~host_request & ~(|read_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_taken <= 1'b0;
      decode_pending <= 1'b0;
    end else begin
      decode_pending <= take_frame;
      if (take_frame) begin
        toggle_taken <= toggle_synced;
      end
    end
  end

  // request registers
  logic        request_load;
  logic        request_clk;
  logic [7:0]  command;
  logic [15:0] address;
  logic [63:0] data;

  assign request_load = take_frame | ~rst_n;

  vcp_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      command <= CMD_NOP;
      address <= '0;
      data <= '0;
    end else begin
      command <= req_command;
      address <= req_address;
      data <= req_data;
    end
  end

  // command decode
  logic       is_nop;
  logic       is_write_reg;
  logic       is_read_reg;
  logic       is_write_mem;
  logic       is_read_mem;
  logic       is_memory;
  logic [7:0] register_address;
  logic [3:0] selector;
  logic [3:0] lane;
  logic [7:0] row;

  assign is_nop = command == CMD_NOP;
  assign is_write_reg = command == CMD_WRITE_REG;
  assign is_read_reg = command == CMD_READ_REG;
  assign is_write_mem = command == CMD_WRITE_MEM;
  assign is_read_mem = command == CMD_READ_MEM;
  assign is_memory = is_write_mem | is_read_mem;
  assign register_address = address[7:0];
  assign selector = address[15:12];
  assign lane = address[11:8];
  assign row = address[7:0];

  // rejection rules
  logic active_window;
  logic inactive_window;
  logic lane_missing;
  logic memory_rejected;
  logic date_rejected;
  logic request_rejected;
  logic write_rejected_now;

  assign active_window = (selector == MEM_VARIABLE) & (row[7:4] == 4'hE);
  assign inactive_window = (selector == MEM_VARIABLE) & (row[7:4] == 4'hF);
  // The reference memory ignores the lane field.
  assign lane_missing = (selector != MEM_REFERENCE) & (lane >= 4'(LANES));
  assign memory_rejected = bist_active
                         | (selector > MEM_REFERENCE)
                         | lane_missing
                         | (is_write_mem & active_window)
                         | (is_write_mem & inactive_window & commit_pending);
  assign date_rejected = is_write_reg & (register_address == REG_DATE) & (run_enable | seq_busy);
  assign request_rejected = ~(is_nop | is_write_reg | is_read_reg | is_memory)
                          | (is_memory & memory_rejected)
                          | date_rejected;
  assign write_rejected_now = (is_write_mem & memory_rejected) | date_rejected;

  logic accept;
  logic register_write;
  logic register_read;
  logic memory_accept;

  assign accept = decode_pending & ~request_rejected;
  assign register_write = accept & is_write_reg;
  assign register_read = accept & is_read_reg;
  assign memory_accept = accept & is_memory;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      tick_sel <= '0;
      last_step <= '0;
      out_enable <= '0;
      date_write <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      date_write <= register_write & (register_address == REG_DATE);
      commit_request <= register_write & (register_address == REG_COMMIT) & data[0];
      if (register_write && register_address == REG_CONTROL) begin
        run_enable <= data[0];
        tick_sel <= data[11:8];
        last_step <= data[23:16];
      end
      if (register_write && register_address == REG_OUTPUT_ENABLE) begin
        out_enable <= data[7:0];
      end
    end
  end

  // The request data register holds the value until the next frame is taken,
  // which is long after the sequencer has loaded it on date_write.
  assign date_value = data[15:0];

  // response flags
  // NOP changes no flag. Every other command sets or clears REJECTED, and a
  // rejected request also clears VALID.
  logic rejected;
  logic read_valid;
  logic write_rejected;
  logic memory_capture;
  logic read_capture;

  assign memory_capture = read_wait[2];
  assign read_capture = register_read | memory_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected <= 1'b0;
      read_valid <= 1'b0;
      write_rejected <= 1'b0;
    end else begin
      if (decode_pending && !is_nop) begin
        rejected <= request_rejected;
      end
      if (read_capture) begin
        read_valid <= 1'b1;
      end else if (decode_pending && (is_read_mem || request_rejected)) begin
        read_valid <= 1'b0;
      end
      if (decode_pending && write_rejected_now) begin
        write_rejected <= 1'b1;
      end else if (register_write && register_address == REG_FLAG_CLEAR && data[0]) begin
        write_rejected <= 1'b0;
      end
    end
  end

  // memory request
  // Input window rows map to a physical bank from the current seq_bank on
  // every cycle, because a run may swap the banks before the grant comes.
  logic [7:0] physical_row;

  always_comb begin
    physical_row = row;
    if (active_window) begin
      physical_row = {INPUT_ROW_PREFIX, seq_bank, row[3:0]};
    end else if (inactive_window) begin
      physical_row = {INPUT_ROW_PREFIX, ~seq_bank, row[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      host_write <= 1'b0;
      host_row <= '0;
      read_wait <= '0;
    end else begin
      if (memory_accept) begin
        host_request <= 1'b1;
        host_write <= is_write_mem;
      end else if (host_grant) begin
        host_request <= 1'b0;
      end
      host_row <= physical_row;
      read_wait <= {read_wait[1:0], host_request & host_grant & ~host_write};
    end
  end

  assign host_target = selector[1:0];
  assign host_lane = lane;
  assign host_wdata = data;

  // register read
  logic [31:0] register_word;

  always_comb begin
    case (register_address)
      REG_ID:            register_word = {16'h5643, 8'h01, 8'(LANES)};
      REG_CONTROL:       register_word = {8'b0, last_step, 4'b0, tick_sel, 7'b0, run_enable};
      REG_STATUS:        register_word = {22'b0, mbist_fail, mbist_done, test_entry, write_rejected,
                                          seq_bank, commit_pending, seq_busy, armed, healthy, fault};
      REG_FAULT_CAUSE:   register_word = {8'b0, fault_cause};
      REG_DATE:          register_word = {16'b0, seq_date};
      REG_OUTPUT_ENABLE: register_word = {24'b0, out_enable};
      REG_SIGNATURE:     register_word = {1'b0, last_signature};
      REG_RUN_COUNT:     register_word = {16'b0, run_count};
      REG_RUN_CYCLES:    register_word = {run_steps, run_cycles};
      default:           register_word = '0;
    endcase
  end

  // memory read data
  logic [63:0] memory_word;

  always_comb begin
    memory_word = {32'b0, host_rdata_reference};
    if (selector != MEM_REFERENCE) begin
      memory_word = host_rdata_lane;
    end
  end

  // read data registers
  logic        capture_load;
  logic        capture_clk;
  logic [7:0]  read_row;
  logic [63:0] read_data;

  assign capture_load = read_capture | ~rst_n;

  vcp_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      read_row <= '0;
      read_data <= '0;
    end else begin
      read_row <= row;
      if (memory_capture) begin
        read_data <= memory_word;
      end else begin
        read_data <= {32'b0, register_word};
      end
    end
  end

  // response status
  logic [3:0]  response_flags;
  logic [71:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_flags <= '0;
    end else if (select_synced_n) begin
      response_flags <= {read_valid, rejected, fault, healthy};
    end
  end

  // response data
  // The wide part loads once after each read, on the first cycle with CS
  // high, and is clock gated between reads.
  logic response_stale;
  logic response_load;
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_stale <= 1'b0;
    end else if (read_capture) begin
      response_stale <= 1'b1;
    end else if (select_synced_n) begin
      response_stale <= 1'b0;
    end
  end

  assign response_load = (response_stale & select_synced_n) | ~rst_n;

  // The low bits of the wide part are split into slices on the roots of
  // groups 0 to 2, the rest stays on this unit's root. The slice widths are
  // set in the core so that every scan group holds a quarter of the flops.
  localparam int SLICE_END_0 = SLICE_WIDTH_0;
  localparam int SLICE_END_1 = SLICE_END_0 + SLICE_WIDTH_1;
  localparam int SLICE_END_2 = SLICE_END_1 + SLICE_WIDTH_2;

  logic [71:0] response_next;
  logic [71:SLICE_END_2] response_top;

  assign response_next = {read_row, read_data};

  vcp_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_top <= '0;
    end else begin
      response_top <= response_next[71:SLICE_END_2];
    end
  end

  assign response_data[71:SLICE_END_2] = response_top;

  for (genvar slice = 0; slice < 3; slice++) begin : gen_slice
    localparam int SLICE_LOW = (slice == 0) ? 0 : ((slice == 1) ? SLICE_END_0 : SLICE_END_1);
    localparam int SLICE_HIGH = (slice == 0) ? SLICE_END_0 : ((slice == 1) ? SLICE_END_1 : SLICE_END_2);

    if (SLICE_HIGH > SLICE_LOW) begin : gen_bits
      logic slice_gated_clk;
      logic [SLICE_HIGH-1:SLICE_LOW] slice_data;

      vcp_clock_gate u_gate (
        .clk(slice_clk[slice]),
        .enable(response_load),
        .test_enable(scan_enable),
        .gated_clk(slice_gated_clk)
      );

      always_ff @(posedge slice_gated_clk) begin
        if (!rst_n) begin
          slice_data <= '0;
        end else begin
          slice_data <= response_next[SLICE_HIGH-1:SLICE_LOW];
        end
      end

      assign response_data[SLICE_HIGH-1:SLICE_LOW] = slice_data;
    end
  end

  assign response = {response_flags, 4'b0, response_data};

endmodule
