// Application cycle control: date, bank swap, step broadcast and host access.
// A date tick with RUN_ENABLE set starts a run on the next edge, which
// advances the date, swaps the input banks if a commit is pending and issues
// steps 0 to LAST_STEP, one per cycle. The run stays busy until its last step
// has been compared by the checker. Host memory accesses are granted only
// between runs, and a run never starts within three cycles of a grant.
module vcp_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        run_enable,
  input  logic [7:0]  last_step,
  input  logic        date_write,
  input  logic [15:0] date_value,
  input  logic        commit_request,
  input  logic        bist_active,
  input  logic        host_request,
  output logic        host_grant,
  output logic        seq_issue,
  output logic [7:0]  seq_step,
  output logic        seq_first,
  output logic        seq_last,
  output logic [15:0] seq_date,
  output logic        seq_bank,
  output logic        seq_busy,
  output logic        seq_run_start,
  output logic        commit_pending,
  output logic [15:0] run_cycles,
  output logic [15:0] run_steps
);

  // The last step is compared by the checker 11 cycles after its program
  // read, which is 13 cycles after the step was issued here. The count
  // starts on the edge after that issue, so it runs for 12.
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  logic       run_request;
  logic       tick_waiting;
  logic [1:0] grant_history;
  logic       grant_recent;
  logic       run_start;
  logic       grant_now;
  logic [3:0] drain_count;
  logic       run_end;
  logic       issuing;

  // run start and host arbitration
  assign run_request = (tick & run_enable) | tick_waiting;
  assign grant_recent = host_grant | (|grant_history);
  assign run_start = run_request & run_enable & ~bist_active & ~seq_busy & ~grant_recent;
  assign grant_now = host_request & ~seq_busy & ~run_request & ~grant_recent;

  // A tick that finds the sequencer busy or a host access in progress waits
  // here. The self-test drops it, since the memories no longer hold a program.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_waiting <= 1'b0;
      host_grant <= 1'b0;
      grant_history <= '0;
    end else begin
      tick_waiting <= run_request & run_enable & ~bist_active & ~run_start;
      host_grant <= grant_now;
      grant_history <= {grant_history[0], host_grant};
    end
  end

  // date and input bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_date <= '0;
      seq_bank <= 1'b0;
      commit_pending <= 1'b0;
    end else if (run_start) begin
      seq_date <= seq_date + 1'b1;
      seq_bank <= seq_bank ^ (commit_pending | commit_request);
      commit_pending <= 1'b0;
    end else begin
      if (date_write) begin
        seq_date <= date_value;
      end
      if (commit_request) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // step broadcast
  // LAST_STEP is held for the whole run, since the host may rewrite CONTROL
  // while a run is in progress.
  logic [7:0] run_last_step;
  logic [7:0] next_step;

  assign next_step = seq_step + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_issue <= 1'b0;
      seq_step <= '0;
      seq_first <= 1'b0;
      seq_last <= 1'b0;
      seq_run_start <= 1'b0;
      run_last_step <= '0;
    end else begin
      seq_run_start <= run_start;
      if (run_start) begin
        seq_issue <= 1'b1;
        seq_step <= '0;
        seq_first <= 1'b1;
        seq_last <= (last_step == 8'd0);
        run_last_step <= last_step;
      end else if (seq_issue && !seq_last) begin
        seq_step <= next_step;
        seq_first <= 1'b0;
        seq_last <= (next_step == run_last_step);
      end else begin
        seq_issue <= 1'b0;
        seq_first <= 1'b0;
        seq_last <= 1'b0;
      end
    end
  end

  // busy until the last step is compared
  assign run_end = (drain_count == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
      drain_count <= '0;
    end else begin
      if (run_start) begin
        seq_busy <= 1'b1;
      end else if (run_end) begin
        seq_busy <= 1'b0;
      end
      if (seq_issue && seq_last) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // run length
  // Cycles are counted by time while the run issues, steps by issued
  // operations, so a stall would show as a difference between the two.
  logic [8:0] cycle_count;
  logic [8:0] step_count;
  logic [8:0] last_run_cycles;
  logic [8:0] last_run_steps;

  assign issuing = seq_busy & (drain_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      step_count <= '0;
      last_run_cycles <= '0;
      last_run_steps <= '0;
    end else begin
      if (run_start) begin
        cycle_count <= '0;
        step_count <= '0;
      end else begin
        if (issuing) begin
          cycle_count <= cycle_count + 1'b1;
        end
        if (seq_issue) begin
          step_count <= step_count + 1'b1;
        end
      end
      if (run_end) begin
        last_run_cycles <= cycle_count;
        last_run_steps <= step_count;
      end
    end
  end

  assign run_cycles = {7'd0, last_run_cycles};
  assign run_steps = {7'd0, last_run_steps};

endmodule
