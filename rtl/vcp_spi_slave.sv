// SPI slave of the host port. Frames of 88 bits enter MSB first on rising
// spi_clk through one shift register, which also carries the response out to
// the MISO register, and the 88th edge copies the frame into the request
// registers and flips req_toggle. The frame logic has no synchronizer, so it is
// held in reset while rst_n is low or spi_cs_n is high and leaves reset only
// while SCK is idle.
module vcp_spi_slave
  import vcp_pkg::*;
(
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        req_toggle,
  output logic [7:0]  req_command,
  output logic [15:0] req_address,
  output logic [63:0] req_data,
  input  logic [79:0] response
);

  localparam int COUNT_WIDTH = $clog2(FRAME_BITS + 1);
  localparam int SHIFT_WIDTH = FRAME_BITS - 1;
  localparam int PAD_WIDTH = SHIFT_WIDTH - RESPONSE_BITS;

  logic                   frame_reset_n;
  logic                   armed;
  logic [COUNT_WIDTH-1:0] bit_count;
  logic [SHIFT_WIDTH-1:0] shift_register;
  logic                   first_edge;
  logic                   last_edge;
  logic                   response_edge;

  // frame reset
  // In the test modes the CS pin is not controlled, so rst_n alone clears the
  // frame logic and scan capture does not depend on it.
  assign frame_reset_n = rst_n & (test_mode | ~spi_cs_n);

  // armed flag
  // Set as spi_cs_n falls with rst_n high, cleared by rst_n. A frame that was
  // running when rst_n pulsed stays unarmed until CS has been high again, so
  // its tail is never decoded. For every legal frame this matches a flag set
  // while CS is high, and it needs no flip-flop with both an asynchronous set
  // and clear. Not scanned.
  always_ff @(negedge spi_cs_n or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  // bit counter
  // It stops at 88, so edges after the last one are ignored.
  assign first_edge = bit_count == '0;
  assign last_edge = bit_count == COUNT_WIDTH'(FRAME_BITS - 1);
  assign response_edge = bit_count < COUNT_WIDTH'(RESPONSE_BITS);

  always_ff @(posedge spi_clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count <= '0;
    end else if (bit_count != COUNT_WIDTH'(FRAME_BITS)) begin
      bit_count <= bit_count + 1'b1;
    end
  end

  // shared shift register
  // The first edge loads response bits 78:0 above seven zeros and the first
  // MOSI bit. After 87 edges it holds the first 87 bits of the frame.
  always_ff @(posedge spi_clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      shift_register <= '0;
    end else if (first_edge) begin
      shift_register <= {response[RESPONSE_BITS-2:0], PAD_WIDTH'(0), spi_mosi};
    end else begin
      shift_register <= {shift_register[SHIFT_WIDTH-2:0], spi_mosi};
    end
  end

  // MISO register
  always_ff @(posedge spi_clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      spi_miso <= 1'b0;
    end else if (first_edge) begin
      spi_miso <= response[RESPONSE_BITS-1];
    end else if (response_edge) begin
      spi_miso <= shift_register[SHIFT_WIDTH-1];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  // request capture
  // The fields reset to a NOP, so a toggle that the core sees while the reset
  // spreads carries no action.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_command <= CMD_NOP;
      req_address <= '0;
      req_data <= '0;
    end else if (last_edge && armed) begin
      {req_command, req_address, req_data} <= {shift_register, spi_mosi};
      req_toggle <= ~req_toggle;
    end
  end

endmodule
