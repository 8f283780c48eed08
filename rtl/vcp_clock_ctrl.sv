// Group clock roots and the staggered test clock.
// In the test modes a one-hot phase counter on tck opens one group's clock
// gate per tck edge, so a frame of four edges shifts groups 0 to 3 in turn, or
// pulses all of them together on the last edge in capture. The scan_en pin is
// sampled once per frame, and the frame after every change of the sampled
// value passes no pulse to any group. Outside the test modes every group root
// takes clk and the SPI registers take spi_sck.
module vcp_clock_ctrl (
  input  logic       clk,
  input  logic       tck,
  input  logic       spi_sck,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       tck_rst_n,
  output logic [3:0] clk_g,
  output logic       spi_clk,
  output logic       scan_enable,
  output logic       frame_marker
);

  // phase counter
  // phase[N] is high in the tck period that ends with group N's shift edge.
  // It leaves reset at phase 3, so the first edge after reset closes a frame.
  logic [3:0] phase;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      phase <= 4'b1000;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end


  // scan_en sampler and change detector
  // Both load on the phase 3 edge. An empty frame follows every change, so the
  // new scan enable settles for a whole frame before any group pulses again.
  // The empty frame is also forced out of reset.
  logic scan_en_sampled;
  logic skip_frame;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      scan_en_sampled <= 1'b0;
      skip_frame <= 1'b1;
    end else if (phase[3]) begin
      scan_en_sampled <= scan_en;
      skip_frame <= scan_en != scan_en_sampled;
    end
  end

  assign scan_enable = test_mode & scan_en_sampled;

  // The scan_en pin is constrained as a four-cycle path into the sampler,
  // which holds because the sampler loads only on the phase 3 edge.
  sample_once_per_frame : assert property (
    @(posedge tck) disable iff (!tck_rst_n)
    !$past(phase[3]) |-> $stable(scan_en_sampled)
  );

  // phase gates
  // Capture pulses every group on the phase 3 edge. That is the edge on which
  // scan_en is sampled, so capture and shift frames end on the same edge and
  // the tester's scan_en window is the same in both.
  logic [3:0] gate_enable;
  logic [3:0] tck_g;

  assign gate_enable = skip_frame ? 4'b0000 : (scan_en_sampled ? phase : {4{phase[3]}});

  vcp_clock_gate u_tck_gate_0 (
    .clk(tck),
    .enable(gate_enable[0]),
    .test_enable(1'b0),
    .gated_clk(tck_g[0])
  );

  vcp_clock_gate u_tck_gate_1 (
    .clk(tck),
    .enable(gate_enable[1]),
    .test_enable(1'b0),
    .gated_clk(tck_g[1])
  );

  vcp_clock_gate u_tck_gate_2 (
    .clk(tck),
    .enable(gate_enable[2]),
    .test_enable(1'b0),
    .gated_clk(tck_g[2])
  );

  vcp_clock_gate u_tck_gate_3 (
    .clk(tck),
    .enable(gate_enable[3]),
    .test_enable(1'b0),
    .gated_clk(tck_g[3])
  );

  // frame marker
  // The marker toggles on every group 0 pulse, so it is launched by a group
  // clock and holds for a whole frame, and the tester finds the frame phase
  // from its transitions. It stays out of the chains, like the phase counter.
  logic phase_marker;

  always_ff @(posedge tck_g[0] or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      phase_marker <= 1'b0;
    end else begin
      phase_marker <= ~phase_marker;
    end
  end

  assign frame_marker = phase_marker;

  // group roots
  vcp_clock_mux u_group_mux_0 (
    .clk_0(clk),
    .clk_1(tck_g[0]),
    .select(test_mode),
    .clk_out(clk_g[0])
  );

  vcp_clock_mux u_group_mux_1 (
    .clk_0(clk),
    .clk_1(tck_g[1]),
    .select(test_mode),
    .clk_out(clk_g[1])
  );

  vcp_clock_mux u_group_mux_2 (
    .clk_0(clk),
    .clk_1(tck_g[2]),
    .select(test_mode),
    .clk_out(clk_g[2])
  );

  vcp_clock_mux u_group_mux_3 (
    .clk_0(clk),
    .clk_1(tck_g[3]),
    .select(test_mode),
    .clk_out(clk_g[3])
  );

  // SPI clock
  vcp_clock_mux u_spi_mux (
    .clk_0(spi_sck),
    .clk_1(tck_g[3]),
    .select(test_mode),
    .clk_out(spi_clk)
  );

endmodule
