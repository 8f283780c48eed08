// Reference memory, signature compare, fault register and health.
// We follow each step from the sequencer through our own delay line, read
// its reference row at edge 9 and compare it with the running signature at
// edge 11, where a difference latches the fault. Lane date and hazard faults,
// a date tick without a matching run once armed, and the test-entry flag also
// latch or force the fault. Only a reset clears it.
module vcp_checker #(
  parameter int LANES = 3
) (
  input  logic             clk,
  // The SRAM input registers take the core reset synchronously, the rest
  // asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             rst_n_pin,
  input  logic             test_mode,
  input  logic             mbist_en,
  input  logic             scan_enable,
  input  logic             seq_issue,
  input  logic [7:0]       seq_step,
  input  logic             seq_first,
  input  logic             seq_last,
  input  logic             tick,
  input  logic [30:0]      sig_value,
  input  logic             sig_valid,
  input  logic [LANES-1:0] lane_date_fault,
  input  logic [LANES-1:0] lane_hazard_fault,
  input  logic             host_grant,
  input  logic [1:0]       host_target,
  input  logic [7:0]       host_row,
  input  logic             host_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      host_rdata,
  input  logic             bist_active,
  input  logic             bist_port,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_row,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic             bist_fail,
  output logic             fault,
  output logic             healthy,
  output logic             armed,
  output logic [23:0]      fault_cause,
  output logic             run_matched,
  output logic [30:0]      last_signature,
  output logic [15:0]      run_count,
  output logic             test_entry
);

  // The sequencer registers a step two edges before its program read (edge
  // -2). The delay line takes it at edge -1, so stage READ_STAGE holds it
  // just before edge 8 and stage COMPARE_STAGE just before edge 11.
  localparam int READ_STAGE = 8;
  localparam int COMPARE_STAGE = 11;
  localparam logic [1:0] TARGET_REFERENCE = 2'd2;

  // step delay line
  logic [COMPARE_STAGE:0] stage_issue;
  logic [COMPARE_STAGE:0] stage_first;
  logic [COMPARE_STAGE:0] stage_last;
  logic [7:0]             stage_step [COMPARE_STAGE+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_issue <= '0;
      stage_first <= '0;
      stage_last <= '0;
      for (int stage = 0; stage <= COMPARE_STAGE; stage++) begin
        stage_step[stage] <= '0;
      end
    end else begin
      stage_issue <= {stage_issue[COMPARE_STAGE-1:0], seq_issue};
      stage_first <= {stage_first[COMPARE_STAGE-1:0], seq_first};
      stage_last <= {stage_last[COMPARE_STAGE-1:0], seq_last};
      stage_step[0] <= seq_step;
      for (int stage = 1; stage <= COMPARE_STAGE; stage++) begin
        stage_step[stage] <= stage_step[stage-1];
      end
    end
  end

  // reference SRAM input registers
  // They drive SRAM pins, so they have no asynchronous reset and are cleared
  // synchronously by the core reset.
  logic        host_access;
  logic        step_read;
  logic        ref_mem_enable;
  logic        ref_write_enable;
  logic        ref_read_enable;
  logic [7:0]  ref_address;
  logic [31:0] ref_write_data;

  assign host_access = host_grant & (host_target == TARGET_REFERENCE);
  assign step_read = stage_issue[READ_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_mem_enable <= 1'b0;
      ref_write_enable <= 1'b0;
      ref_read_enable <= 1'b0;
      ref_address <= '0;
      ref_write_data <= '0;
    end else if (step_read) begin
      ref_mem_enable <= 1'b1;
      ref_write_enable <= 1'b0;
      ref_read_enable <= 1'b1;
      ref_address <= stage_step[READ_STAGE];
    end else if (host_access) begin
      ref_mem_enable <= 1'b1;
      ref_write_enable <= host_write;
      ref_read_enable <= ~host_write;
      ref_address <= host_row;
      ref_write_data <= host_wdata[31:0];
    end else begin
      ref_mem_enable <= 1'b0;
      ref_write_enable <= 1'b0;
      ref_read_enable <= 1'b0;
    end
  end

  // reference SRAM and its self-test collar
  logic        collar_clk;
  logic        collar_clock_enable;
  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [31:0] bist_write_data;
  logic [31:0] ref_read_data;
  logic [31:0] reference;

  vcp_sram_ref u_reference (
    .clk(clk),
    .test_mode(test_mode),
    .mem_enable(ref_mem_enable),
    .write_enable(ref_write_enable),
    .read_enable(ref_read_enable),
    .address(ref_address),
    .write_data(ref_write_data),
    .read_data(ref_read_data),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // The collar clock runs one more edge after the self-test so that the
  // collar drops BIST_EN, and during reset so that its registers clear.
  assign collar_clock_enable = bist_active | bist_enable | ~rst_n;

  vcp_clock_gate u_collar_clock_gate (
    .clk(clk),
    .enable(collar_clock_enable),
    .test_enable(scan_enable),
    .gated_clk(collar_clk)
  );

  // port B of the collar is tied off inside it for a single-port SRAM
  /* verilator lint_off PINCONNECTEMPTY */
  vcp_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1'b0)
  ) u_collar_reference (
    .clk(collar_clk),
    .rst_n(rst_n),
    .bist_active(bist_active),
    .bist_port(bist_port),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_row(bist_row),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .a_captured(reference),
    .b_captured('0),
    .a_bist_enable(bist_enable),
    .a_bist_mem_enable(bist_mem_enable),
    .a_bist_write_enable(bist_write_enable),
    .a_bist_read_enable(bist_read_enable),
    .a_bist_address(bist_address),
    .a_bist_write_data(bist_write_data),
    .b_bist_enable(),
    .b_bist_mem_enable(),
    .b_bist_write_enable(),
    .b_bist_read_enable(),
    .b_bist_address(),
    .b_bist_write_data(),
    .bist_fail(bist_fail)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reference register at the SRAM pins
  // It also loads on every cycle of the self-test, where the collar compares
  // it with the expected background.
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      reference <= '0;
    end else begin
      read_done <= ref_mem_enable & ref_read_enable;
      if (read_done || bist_active) begin
        reference <= ref_read_data;
      end
    end
  end

  assign host_rdata = reference;

  // signature compare
  // A signature without a step of ours, or a step without a signature, is a
  // difference as well.
  logic       compare_issue;
  logic       compare_first;
  logic       compare_last;
  logic [7:0] compare_step;
  logic       step_match;
  logic       signature_fault;
  logic       run_clean;

  assign compare_issue = stage_issue[COMPARE_STAGE];
  assign compare_first = stage_first[COMPARE_STAGE];
  assign compare_last = stage_last[COMPARE_STAGE];
  assign compare_step = stage_step[COMPARE_STAGE];
  assign step_match = compare_issue & sig_valid & (sig_value == reference[30:0]);
  assign signature_fault = (compare_issue | sig_valid) & ~step_match;

  // run result
  logic run_passed;
  logic matched_since_tick;
  logic missed_run;

  assign run_passed = compare_last & step_match & (compare_first | run_clean);
  assign missed_run = tick & armed & ~matched_since_tick & ~run_passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_clean <= 1'b0;
      run_matched <= 1'b0;
      armed <= 1'b0;
      matched_since_tick <= 1'b0;
      last_signature <= '0;
      run_count <= '0;
    end else begin
      if (compare_issue) begin
        run_clean <= step_match & (compare_first | run_clean);
      end
      run_matched <= run_passed;
      if (run_passed) begin
        armed <= 1'b1;
      end
      if (run_matched) begin
        run_count <= run_count + 1'b1;
      end
      if (tick) begin
        matched_since_tick <= 1'b0;
      end else if (run_passed) begin
        matched_since_tick <= 1'b1;
      end
      if (compare_issue && compare_last) begin
        last_signature <= sig_value;
      end
    end
  end

  // fault register and causes
  logic                   fault_latched;
  logic                   cause_signature;
  logic                   cause_missed_run;
  logic [LANES-1:0]       cause_date;
  logic [LANES-1:0]       cause_hazard;
  logic [7:0]             first_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_latched <= 1'b0;
      cause_signature <= 1'b0;
      cause_missed_run <= 1'b0;
      cause_date <= '0;
      cause_hazard <= '0;
      first_step <= '0;
    end else begin
      if (signature_fault || missed_run || (|lane_date_fault) || (|lane_hazard_fault)) begin
        fault_latched <= 1'b1;
      end
      if (signature_fault) begin
        cause_signature <= 1'b1;
      end
      if (signature_fault && !cause_signature) begin
        first_step <= compare_step;
      end
      if (missed_run) begin
        cause_missed_run <= 1'b1;
      end
      cause_date <= cause_date | lane_date_fault;
      cause_hazard <= cause_hazard | lane_hazard_fault;
    end
  end

  // test-entry flag
  // Left out of the scan chains, so a pass through a test mode cannot clear
  // it. It is held active low because the kit's only flop with an
  // asynchronous set is a scan flop, and the set then maps to the reset pin
  // of a plain flop. It is set while test_mode or mbist_en is high. The clear
  // also needs the rst_n pin low, because the reset synchronizer's second
  // stage is scanned and can pulse the core reset when test_mode falls. The
  // core reset follows the pin by two edges and the pin stays low for at
  // least eight cycles, so the flag is already clear whenever the pin changes
  // and the asynchronous pin cannot make it metastable.
  logic entry_set;
  logic test_entry_n;

  assign entry_set = test_mode | mbist_en;

  always_ff @(posedge clk or posedge entry_set) begin
    if (entry_set) begin
      test_entry_n <= 1'b0;
    end else if (!rst_n && !rst_n_pin) begin
      test_entry_n <= 1'b1;
    end
  end

  assign test_entry = ~test_entry_n;

  // health
  assign fault = fault_latched | test_entry;
  assign healthy = armed & ~fault;

  always_comb begin
    fault_cause = '0;
    fault_cause[0] = cause_signature;
    fault_cause[1] = cause_missed_run;
    fault_cause[2] = test_entry;
    fault_cause[4 +: LANES] = cause_date;
    fault_cause[8 +: LANES] = cause_hazard;
    fault_cause[23:16] = first_step;
  end

endmodule
