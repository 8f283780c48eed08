// Memory self-test controller.
// While the synchronized mbist_en is high we run March C- over rows 0 to 255,
// first through port A of every SRAM and then through port B, one operation a
// cycle, and broadcast each operation to the collars. The expected bit of every
// read follows three cycles later, when the collars see the word that their
// unit registered at the SRAM outputs. Done and fail hold until mbist_en falls,
// which returns everything to idle.
module vcp_mbist #(
  parameter int LANES = 3
) (
  input  logic           clk,
  // The core reset is already synchronous to clk, so it also drives the
  // synchronizer's asynchronous clear.
  /* verilator lint_off SYNCASYNCNET */
  input  logic           rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic           mbist_en,
  input  logic           test_mode,
  input  logic           frame_marker,
  output logic           bist_active,
  output logic           bist_port,
  output logic           bist_write,
  output logic           bist_read,
  output logic [7:0]     bist_row,
  output logic           bist_data,
  output logic           bist_check,
  output logic           bist_expect,
  input  logic [LANES:0] bist_fail,
  output logic           mbist_done,
  output logic           mbist_fail,
  output logic           status_done,
  output logic           status_fail
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  // mbist_en synchronizer
  logic enable;


  vcp_sync u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(mbist_en),
    .data_out(enable)
  );

  // March C- element decode
  // Elements 0 to 2 count rows up and 3 to 5 count down. Element 0 only writes
  // and element 5 only reads, the others read and then write the same row.
  // Odd elements write ones, and every read expects what the element before it
  // wrote.
  state_t     state;
  logic       port;
  logic [2:0] element;
  logic [7:0] row;
  logic       second_op;
  logic [2:0] wait_count;

  logic ascending;
  logic single_op;
  logic op_write;
  logic op_data;
  logic last_op;
  logic last_row;
  logic last_element;
  logic next_ascending;

  assign ascending = element < 3'd3;
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign op_write = (element == 3'd0) || second_op;
  assign op_data = op_write ? element[0] : ~element[0];
  assign last_op = single_op || second_op;
  assign last_row = ascending ? (row == 8'd255) : (row == 8'd0);
  assign last_element = element == 3'd5;
  assign next_ascending = element < 3'd2;

  // sequencing
  // START keeps the BIST enables settled for two cycles before the first
  // operation, and long enough that collar fails from an earlier run are gone.
  // DRAIN holds the port until the last check of the pass has been compared.
  localparam logic [2:0] START_CYCLES = 3'd1;
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      state <= STATE_IDLE;
      port <= 1'b0;
      element <= '0;
      row <= '0;
      second_op <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_START;
          wait_count <= START_CYCLES;
        end

        STATE_START: begin
          if (wait_count == '0) begin
            state <= STATE_RUN;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        STATE_RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_row) begin
              row <= ascending ? row + 8'd1 : row - 8'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              row <= next_ascending ? 8'd0 : 8'd255;
            end else begin
              state <= STATE_DRAIN;
              wait_count <= DRAIN_CYCLES;
            end
          end
        end

        STATE_DRAIN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 3'd1;
          end else if (!port) begin
            state <= STATE_RUN;
            port <= 1'b1;
            element <= '0;
            row <= '0;
          end else begin
            state <= STATE_DONE;
          end
        end

        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  // broadcast registers
  logic       issue;
  logic [1:0] check_delay;
  logic [1:0] expect_delay;

  assign issue = state == STATE_RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_port <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_row <= '0;
      bist_data <= 1'b0;
      check_delay <= '0;
      expect_delay <= '0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_active <= state != STATE_IDLE;
      bist_port <= port;
      bist_write <= issue & op_write;
      bist_read <= issue & ~op_write;
      bist_row <= row;
      bist_data <= op_data;
      check_delay <= {check_delay[0], bist_read};
      expect_delay <= {expect_delay[0], bist_data};
      bist_check <= check_delay[1];
      bist_expect <= expect_delay[1];
    end
  end

  // status
  logic any_fail;

  assign any_fail = |bist_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
    end else begin
      status_done <= state == STATE_DONE;
      if (state == STATE_IDLE || state == STATE_START) begin
        status_fail <= 1'b0;
      end else if (any_fail) begin
        status_fail <= 1'b1;
      end
    end
  end

  // pads
  // In the test modes mbist_done shows the scan frame phase to the tester.
  // The multiplexers are kept as cells, so case analysis on test_mode cuts the
  // unused input in every mode.
  vcp_test_mux u_done_mux (
    .data_0(status_done),
    .data_1(frame_marker),
    .select(test_mode),
    .data_out(mbist_done)
  );

  vcp_test_mux u_fail_mux (
    .data_0(status_fail),
    .data_1(1'b0),
    .select(test_mode),
    .data_out(mbist_fail)
  );

endmodule
