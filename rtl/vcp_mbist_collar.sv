// Self-test collar of one SRAM.
// The collar registers the controller's broadcast onto the SRAM's BIST pins,
// so the SRAM acts one edge after the broadcast, and writes the background bit
// over the whole word. It compares the data that the owning unit registered at
// the SRAM's output with the expected bit while bist_check is high, and keeps
// the first mismatch until the self-test ends. A single-port collar stays idle
// while the controller tests port B.
module vcp_mbist_collar #(
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_active,
  input  logic             bist_port,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_row,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic [WIDTH-1:0] a_captured,
  input  logic [WIDTH-1:0] b_captured,
  output logic             a_bist_enable,
  output logic             a_bist_mem_enable,
  output logic             a_bist_write_enable,
  output logic             a_bist_read_enable,
  output logic [7:0]       a_bist_address,
  output logic [WIDTH-1:0] a_bist_write_data,
  output logic             b_bist_enable,
  output logic             b_bist_mem_enable,
  output logic             b_bist_write_enable,
  output logic             b_bist_read_enable,
  output logic [7:0]       b_bist_address,
  output logic [WIDTH-1:0] b_bist_write_data,
  output logic             bist_fail
);

  // port selection
  logic select_a;
  logic check_enable;

  assign select_a = bist_active & ~bist_port;
  assign check_enable = bist_check & (~bist_port | TWO_PORT);

  // port A pin registers
  // These drive SRAM inputs, so they are cleared synchronously and never by an
  // asynchronous reset.
  logic a_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_bist_enable <= 1'b0;
      a_bist_mem_enable <= 1'b0;
      a_bist_write_enable <= 1'b0;
      a_bist_read_enable <= 1'b0;
      a_bist_address <= '0;
      a_data <= 1'b0;
    end else begin
      a_bist_enable <= bist_active;
      a_bist_mem_enable <= select_a & (bist_write | bist_read);
      a_bist_write_enable <= select_a & bist_write;
      a_bist_read_enable <= select_a & bist_read;
      a_bist_address <= bist_row;
      a_data <= bist_data;
    end
  end

  assign a_bist_write_data = {WIDTH{a_data}};

  // port B pin registers
  generate
    if (TWO_PORT) begin : g_port_b
      logic select_b;
      logic b_data;

      assign select_b = bist_active & bist_port;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          b_bist_enable <= 1'b0;
          b_bist_mem_enable <= 1'b0;
          b_bist_write_enable <= 1'b0;
          b_bist_read_enable <= 1'b0;
          b_bist_address <= '0;
          b_data <= 1'b0;
        end else begin
          b_bist_enable <= bist_active;
          b_bist_mem_enable <= select_b & (bist_write | bist_read);
          b_bist_write_enable <= select_b & bist_write;
          b_bist_read_enable <= select_b & bist_read;
          b_bist_address <= bist_row;
          b_data <= bist_data;
        end
      end

      assign b_bist_write_data = {WIDTH{b_data}};
    end else begin : g_no_port_b
      assign b_bist_enable = 1'b0;
      assign b_bist_mem_enable = 1'b0;
      assign b_bist_write_enable = 1'b0;
      assign b_bist_read_enable = 1'b0;
      assign b_bist_address = '0;
      assign b_bist_write_data = '0;
    end
  endgenerate

  // read compare
  // The controller holds bist_port until the last check of a pass, so the
  // live port selects the captured word.
  logic [WIDTH-1:0] captured;
  logic mismatch;

  assign captured = (TWO_PORT && bist_port) ? b_captured : a_captured;
  assign mismatch = |(captured ^ {WIDTH{bist_expect}});

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active) begin
      bist_fail <= 1'b0;
    end else if (check_enable && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
