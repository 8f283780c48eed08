// Shared constants of the coded datapath and the host interface
package vcp_pkg;

  // code constant, 2^31 - 19
  localparam logic [30:0] CODE_A = 31'd2147483629;
  localparam int unsigned CODE_A_FOLD = 19;

  localparam int CODE_WIDTH = 48;
  localparam int DATE_WIDTH = 16;
  localparam int SIG_WIDTH = 31;
  localparam int ROW_WIDTH = 8;
  localparam int CORR_WIDTH = 35;

  // operation word fields
  localparam int OP_OPCODE_HI = 63;
  localparam int OP_OPCODE_LO = 62;
  localparam int OP_SCALE_HI = 61;
  localparam int OP_SCALE_LO = 54;
  localparam int OP_AGE_HI = 53;
  localparam int OP_AGE_LO = 52;
  localparam int OP_READ_HI = 51;
  localparam int OP_READ_LO = 44;
  localparam int OP_WRITE_EN = 43;
  localparam int OP_WRITE_HI = 42;
  localparam int OP_WRITE_LO = 35;
  localparam int OP_CORR_HI = 34;
  localparam int OP_CORR_LO = 0;

  typedef enum logic [1:0] {
    OPCODE_LOAD = 2'd0,
    OPCODE_ADD = 2'd1,
    OPCODE_SUB = 2'd2,
    OPCODE_HOLD = 2'd3
  } opcode_t;

  // age code for variables stored without a date term
  localparam logic [1:0] AGE_STATIC = 2'd3;

  // input window and its two banks
  localparam logic [2:0] INPUT_ROW_PREFIX = 3'b111;

  // SPI frame
  localparam int FRAME_BITS = 88;
  localparam int RESPONSE_BITS = 80;

  localparam logic [7:0] CMD_NOP = 8'h00;
  localparam logic [7:0] CMD_WRITE_REG = 8'h01;
  localparam logic [7:0] CMD_READ_REG = 8'h02;
  localparam logic [7:0] CMD_WRITE_MEM = 8'h03;
  localparam logic [7:0] CMD_READ_MEM = 8'h04;

  // memory selectors, address bits 15:8
  localparam logic [3:0] MEM_PROGRAM = 4'h0;
  localparam logic [3:0] MEM_VARIABLE = 4'h1;
  localparam logic [3:0] MEM_REFERENCE = 4'h2;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FAULT_CAUSE = 8'h03;
  localparam logic [7:0] REG_DATE = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_OUTPUT_ENABLE = 8'h06;
  localparam logic [7:0] REG_SIGNATURE = 8'h07;
  localparam logic [7:0] REG_RUN_COUNT = 8'h08;
  localparam logic [7:0] REG_FLAG_CLEAR = 8'h09;
  localparam logic [7:0] REG_RUN_CYCLES = 8'h0A;

endpackage
