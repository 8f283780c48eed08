`timescale 1ns/1ps
// Vital output and fault_n checks at the pins
module vcp_output_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic [7:0]  vital_out,
  input  logic        fault_n,
  input  longint      edge_count,
  input  logic        period_check,
  input  logic        count_check,
  output int          violations,
  output longint      phase_edge [8],
  output logic [7:0]  phase_value,
  output logic [7:0]  phase_valid,
  output int          period_good [8],
  output int          period_bad [8],
  output longint      fault_fall_edge,
  output realtime     first_vital_high
);

  logic [8:0] previous;
  logic       previous_changed;
  logic       reset_seen;
  logic       window;
  int         cycles_in_function;
  longint     change_edge [8];
  logic [7:0] change_in_window;
  logic       count_started;
  longint     count_edge;

  initial begin
    violations = 0;
    previous = '0;
    previous_changed = 0;
    reset_seen = 1;
    window = 0;
    cycles_in_function = 0;
    phase_value = '0;
    phase_valid = '0;
    change_in_window = '0;
    count_started = 0;
    count_edge = 0;
    fault_fall_edge = 0;
    first_vital_high = 0;
    for (int j = 0; j < 8; j++) begin
      phase_edge[j] = 0;
      change_edge[j] = 0;
      period_good[j] = 0;
      period_bad[j] = 0;
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1;
    first_vital_high = 0;
  end

  // Outputs are sampled at the falling clk edge, so a change seen here
  // was made by the rising edge just counted.
  always @(negedge clk) begin
    logic [8:0] sample;
    logic       changed;
    sample = {fault_n, vital_out};

    if (period_check && !window) begin
      phase_valid = '0;
      change_in_window = '0;
    end
    window = period_check;

    if (!rst_n || test_mode || mbist_en)
      cycles_in_function = 0;
    else
      cycles_in_function++;

    if (rst_n && !test_mode && cycles_in_function > 8 && $isunknown(sample)) begin
      violations++;
      if (violations <= 10)
        $display("ASSERTION unknown value on vital_out or fault_n at edge %0d: %b", edge_count, sample);
    end

    if (!rst_n || test_mode || reset_seen || $isunknown(sample)) begin
      previous_changed = 0;
      previous = sample;
      count_started = 0;
      if (rst_n)
        reset_seen = 0;
    end else begin
      changed = (sample != previous);
      if (changed && previous_changed) begin
        violations++;
        if (violations <= 10)
          $display("ASSERTION two-cycle output path broken: vital_out/fault_n changed at edges %0d and %0d (%b -> %b)",
                 edge_count - 1, edge_count, previous, sample);
      end
      if (previous[8] && !sample[8])
        fault_fall_edge = edge_count;
      // With every output enabled and healthy the pins show divider bits 14:7
      // at strobe edges, so each change must count up by one, 128 cycles
      // after the one before. A fault stops them, and fault_n shows it.
      if (window && count_check && sample[8] && sample[7:0] != previous[7:0]) begin
        if (count_started && (sample[7:0] != previous[7:0] + 8'd1 || edge_count - count_edge != 128)) begin
          violations++;
          if (violations <= 10)
            $display("ASSERTION vital_out counted from %02h to %02h in %0d cycles at edge %0d",
                     previous[7:0], sample[7:0], edge_count - count_edge, edge_count);
        end
        count_started = 1;
        count_edge = edge_count;
      end
      if (!(window && count_check))
        count_started = 0;
      if (sample[7:0] != 8'h00 && first_vital_high == 0)
        first_vital_high = $realtime;
      for (int j = 0; j < 8; j++) begin
        if (sample[j] != previous[j]) begin
          if (window && change_in_window[j]) begin
            if (edge_count - change_edge[j] == (longint'(1) << (j + 7)))
              period_good[j]++;
            else
              period_bad[j]++;
          end
          if (window && !phase_valid[j]) begin
            phase_valid[j] = 1;
            phase_edge[j] = edge_count;
            phase_value[j] = sample[j];
          end
          change_edge[j] = edge_count;
          change_in_window[j] = window;
        end
      end
      previous_changed = changed;
      previous = sample;
    end
  end

endmodule
