// Coded ALU lane with its program SRAM and variable store.
// Every issued step reads its operation word, reads one coded variable through
// port A of the variable store, adds the date correction, scales by k and
// accumulates with the static and dynamic corrections. A result can be written
// back through port B with the current date. Stored dates that differ from the
// age, and reads inside the write-back window, give one-cycle fault pulses.
module vcp_lane
  import vcp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        seq_issue,
  input  logic [7:0]  seq_step,
  input  logic        seq_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        seq_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] seq_date,
  input  logic        seq_bank,
  output logic [47:0] lane_result,
  output logic        lane_valid,
  output logic        lane_first,
  output logic        lane_date_fault,
  output logic        lane_hazard_fault,
  input  logic        host_grant,
  input  logic [1:0]  host_target,
  input  logic [3:0]  host_lane,
  input  logic [7:0]  host_row,
  input  logic        host_write,
  input  logic [63:0] host_wdata,
  input  logic [63:0] host_rdata_chain,
  output logic [63:0] host_rdata,
  input  logic        bist_active,
  input  logic        bist_port,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_row,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // Program rows in the input window address the active bank.
  function automatic logic [7:0] map_row(
    input logic [7:0] row,
    input logic       active_bank
  );
    return (row[7:5] == INPUT_ROW_PREFIX) ? {INPUT_ROW_PREFIX, active_bank, row[3:0]} : row;
  endfunction

  // host access decode
  logic host_program;
  logic host_variable;
  logic host_access;

  assign host_program = host_grant && (host_lane == 4'(LANE)) && (host_target == 2'd0);
  assign host_variable = host_grant && (host_lane == 4'(LANE)) && (host_target == 2'd1);
  assign host_access = host_program || host_variable;

  // datapath clock gate
  logic gated_clk;
  logic datapath_enable;
  logic program_read_done;
  logic host_read_done;
  logic variable_read;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;

  assign datapath_enable = !rst_n || bist_active || seq_issue || host_access || program_read_done || host_read_done || variable_read || valid_2 || valid_3 || valid_4 || valid_5;

  vcp_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // Edge -1: program port registers
  // These and every other register that drives an SRAM input are cleared
  // synchronously, never asynchronously, so a reset cannot change an SRAM
  // input inside its setup and hold window.
  logic        program_mem_enable;
  logic        program_write_enable;
  logic        program_read_enable;
  logic [7:0]  program_address;
  logic [63:0] program_write_data;
  logic        bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_mem_enable <= 1'b0;
      program_write_enable <= 1'b0;
      program_read_enable <= 1'b0;
    end else begin
      program_mem_enable <= seq_issue || host_program;
      program_write_enable <= host_program && host_write;
      program_read_enable <= seq_issue || (host_program && !host_write);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      program_address <= '0;
      program_write_data <= '0;
      bank <= 1'b0;
    end else begin
      program_address <= host_program ? host_row : seq_step;
      program_write_data <= host_wdata;
      if (seq_issue) begin
        bank <= seq_bank;
      end
    end
  end

  // The date changes only at the start of a run, so one copy per lane serves
  // every stage of the steps in flight.
  logic [15:0] date;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      date <= '0;
    end else if (seq_issue) begin
      date <= seq_date;
    end
  end

  // Step control pipeline
  logic issued;
  logic first_issued;
  logic valid_0;
  logic first_0;
  logic first_1;
  logic first_2;
  logic first_3;
  logic first_4;
  logic first_5;
  logic write_flag_2;
  logic write_flag_3;
  logic write_flag_4;
  logic write_flag_5;
  logic [7:0] write_row_2;
  logic [7:0] write_row_3;
  logic [7:0] write_row_4;
  logic [7:0] write_row_5;
  logic variable_mem_enable_b;
  logic variable_write_enable_b;
  logic variable_read_enable_b;
  logic [63:0] operation;
  logic [7:0]  variable_address;
  logic [7:0]  variable_address_b;
  logic        read_hazard;
  logic        date_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      first_issued <= 1'b0;
      valid_0 <= 1'b0;
      first_0 <= 1'b0;
      first_1 <= 1'b0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      write_flag_2 <= 1'b0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      write_flag_3 <= 1'b0;
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      write_flag_4 <= 1'b0;
      valid_5 <= 1'b0;
      first_5 <= 1'b0;
      write_flag_5 <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      program_read_done <= 1'b0;
      host_read_done <= 1'b0;
      lane_hazard_fault <= 1'b0;
      lane_date_fault <= 1'b0;
    end else begin
      issued <= seq_issue;
      first_issued <= seq_issue && seq_first;
      valid_0 <= issued;
      first_0 <= first_issued;
      first_1 <= first_0;
      valid_2 <= variable_read;
      first_2 <= first_1;
      write_flag_2 <= variable_read && operation[OP_WRITE_EN];
      valid_3 <= valid_2;
      first_3 <= first_2;
      write_flag_3 <= write_flag_2;
      valid_4 <= valid_3;
      first_4 <= first_3;
      write_flag_4 <= write_flag_3;
      valid_5 <= valid_4;
      first_5 <= first_4;
      write_flag_5 <= write_flag_4;
      lane_valid <= valid_5;
      lane_first <= first_5;
      program_read_done <= program_mem_enable && program_read_enable;
      host_read_done <= variable_mem_enable_b && variable_read_enable_b;
      lane_hazard_fault <= read_hazard;
      lane_date_fault <= date_mismatch;
    end
  end

  // Edge 0: program SRAM
  logic [63:0] program_read_data;
  logic        program_bist_enable;
  logic        program_bist_mem_enable;
  logic        program_bist_write_enable;
  logic        program_bist_read_enable;
  logic [7:0]  program_bist_address;
  logic [63:0] program_bist_write_data;

  vcp_sram_prog u_program (
    .clk(clk),
    .test_mode(test_mode),
    .mem_enable(program_mem_enable),
    .write_enable(program_write_enable),
    .read_enable(program_read_enable),
    .address(program_address),
    .write_data(program_write_data),
    .read_data(program_read_data),
    .bist_enable(program_bist_enable),
    .bist_mem_enable(program_bist_mem_enable),
    .bist_write_enable(program_bist_write_enable),
    .bist_read_enable(program_bist_read_enable),
    .bist_address(program_bist_address),
    .bist_write_data(program_bist_write_data)
  );

  // Edge 1: operation word at the program SRAM pins
  // The word also drives the port A read address and is the host's program
  // read data, so it loads only after a read and holds between accesses.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operation <= '0;
    end else if (program_read_done || bist_active) begin
      operation <= program_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      variable_read <= 1'b0;
    end else begin
      variable_read <= valid_0;
    end
  end

  // operation fields
  logic [1:0]  opcode;
  logic [7:0]  scale;
  logic [1:0]  age;
  logic [7:0]  read_row;
  logic [7:0]  write_row;
  logic [34:0] correction_field;
  logic        is_hold;

  assign opcode = operation[OP_OPCODE_HI:OP_OPCODE_LO];
  assign scale = operation[OP_SCALE_HI:OP_SCALE_LO];
  assign age = operation[OP_AGE_HI:OP_AGE_LO];
  assign read_row = operation[OP_READ_HI:OP_READ_LO];
  assign write_row = operation[OP_WRITE_HI:OP_WRITE_LO];
  assign correction_field = operation[OP_CORR_HI:OP_CORR_LO];
  assign is_hold = (opcode == OPCODE_HOLD);

  // The only logic between a register and an SRAM input: bit 4 of the read
  // address selects the active input bank.
  assign variable_address = map_row(read_row, bank);

  // Edge 2: decode and hazard compare
  // The five steps ahead of this one sit in stages 2 to 6, and the one in
  // stage 6 is the pending port B write.
  logic [4:0] row_conflict;

  assign row_conflict[0] = write_flag_2 && (write_row_2 == variable_address);
  assign row_conflict[1] = write_flag_3 && (write_row_3 == variable_address);
  assign row_conflict[2] = write_flag_4 && (write_row_4 == variable_address);
  assign row_conflict[3] = write_flag_5 && (write_row_5 == variable_address);
  assign row_conflict[4] = variable_write_enable_b && (variable_address_b == variable_address);
  assign read_hazard = variable_read && !is_hold && (row_conflict != '0);

  logic [7:0]        scale_2;
  logic              date_negative_2;
  logic              date_load_2;
  logic              negate_2;
  logic              use_acc_2;
  logic              check_date_2;
  logic              static_2;
  logic [1:0]        age_2;
  logic [34:0]       correction_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_2 <= '0;
      date_negative_2 <= 1'b0;
      date_load_2 <= 1'b0;
      negate_2 <= 1'b0;
      use_acc_2 <= 1'b0;
      check_date_2 <= 1'b0;
      static_2 <= 1'b0;
      age_2 <= '0;
      correction_2 <= '0;
      write_row_2 <= '0;
    end else begin
      scale_2 <= is_hold ? 8'd0 : scale;
      date_negative_2 <= (opcode == OPCODE_LOAD) || (opcode == OPCODE_ADD);
      date_load_2 <= (opcode == OPCODE_LOAD);
      negate_2 <= (opcode == OPCODE_SUB);
      use_acc_2 <= (opcode != OPCODE_LOAD);
      check_date_2 <= !is_hold && (age != AGE_STATIC);
      static_2 <= (age == AGE_STATIC);
      age_2 <= age;
      correction_2 <= correction_field;
      write_row_2 <= map_row(write_row, bank);
    end
  end

  // Variable store, two halves: bits 31:0 of the word in the low SRAM, the
  // codeword's bits 47:32 and the write date in the high SRAM.
  logic [31:0] variable_read_low;
  logic [31:0] variable_read_high;
  logic [31:0] variable_read_low_b;
  logic [31:0] variable_read_high_b;
  logic [63:0] variable_write_data_b;

  logic        low_bist_enable;
  logic        low_bist_mem_enable;
  logic        low_bist_write_enable;
  logic        low_bist_read_enable;
  logic [7:0]  low_bist_address;
  logic [31:0] low_bist_write_data;
  logic        low_bist_enable_b;
  logic        low_bist_mem_enable_b;
  logic        low_bist_write_enable_b;
  logic        low_bist_read_enable_b;
  logic [7:0]  low_bist_address_b;
  logic [31:0] low_bist_write_data_b;

  logic        high_bist_enable;
  logic        high_bist_mem_enable;
  logic        high_bist_write_enable;
  logic        high_bist_read_enable;
  logic [7:0]  high_bist_address;
  logic [31:0] high_bist_write_data;
  logic        high_bist_enable_b;
  logic        high_bist_mem_enable_b;
  logic        high_bist_write_enable_b;
  logic        high_bist_read_enable_b;
  logic [7:0]  high_bist_address_b;
  logic [31:0] high_bist_write_data_b;

  vcp_sram_var u_var_low (
    .clk(clk),
    .test_mode(test_mode),
    .a_mem_enable(variable_read),
    .a_write_enable(1'b0),
    .a_read_enable(variable_read),
    .a_address(variable_address),
    .a_write_data(32'd0),
    .a_read_data(variable_read_low),
    .a_bist_enable(low_bist_enable),
    .a_bist_mem_enable(low_bist_mem_enable),
    .a_bist_write_enable(low_bist_write_enable),
    .a_bist_read_enable(low_bist_read_enable),
    .a_bist_address(low_bist_address),
    .a_bist_write_data(low_bist_write_data),
    .b_mem_enable(variable_mem_enable_b),
    .b_write_enable(variable_write_enable_b),
    .b_read_enable(variable_read_enable_b),
    .b_address(variable_address_b),
    .b_write_data(variable_write_data_b[31:0]),
    .b_read_data(variable_read_low_b),
    .b_bist_enable(low_bist_enable_b),
    .b_bist_mem_enable(low_bist_mem_enable_b),
    .b_bist_write_enable(low_bist_write_enable_b),
    .b_bist_read_enable(low_bist_read_enable_b),
    .b_bist_address(low_bist_address_b),
    .b_bist_write_data(low_bist_write_data_b)
  );

  vcp_sram_var u_var_high (
    .clk(clk),
    .test_mode(test_mode),
    .a_mem_enable(variable_read),
    .a_write_enable(1'b0),
    .a_read_enable(variable_read),
    .a_address(variable_address),
    .a_write_data(32'd0),
    .a_read_data(variable_read_high),
    .a_bist_enable(high_bist_enable),
    .a_bist_mem_enable(high_bist_mem_enable),
    .a_bist_write_enable(high_bist_write_enable),
    .a_bist_read_enable(high_bist_read_enable),
    .a_bist_address(high_bist_address),
    .a_bist_write_data(high_bist_write_data),
    .b_mem_enable(variable_mem_enable_b),
    .b_write_enable(variable_write_enable_b),
    .b_read_enable(variable_read_enable_b),
    .b_address(variable_address_b),
    .b_write_data(variable_write_data_b[63:32]),
    .b_read_data(variable_read_high_b),
    .b_bist_enable(high_bist_enable_b),
    .b_bist_mem_enable(high_bist_mem_enable_b),
    .b_bist_write_enable(high_bist_write_enable_b),
    .b_bist_read_enable(high_bist_read_enable_b),
    .b_bist_address(high_bist_address_b),
    .b_bist_write_data(high_bist_write_data_b)
  );

  // Edge 3: variable word at the SRAM pins
  logic [63:0]       variable_word;
  logic [7:0]        scale_3;
  logic              date_negative_3;
  logic              date_load_3;
  logic              negate_3;
  logic              use_acc_3;
  logic              check_date_3;
  logic              static_3;
  logic [1:0]        age_3;
  logic [34:0]       correction_3;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      variable_word <= '0;
      scale_3 <= '0;
      date_negative_3 <= 1'b0;
      date_load_3 <= 1'b0;
      negate_3 <= 1'b0;
      use_acc_3 <= 1'b0;
      check_date_3 <= 1'b0;
      static_3 <= 1'b0;
      age_3 <= '0;
      correction_3 <= '0;
      write_row_3 <= '0;
    end else begin
      variable_word <= {variable_read_high, variable_read_low};
      scale_3 <= scale_2;
      date_negative_3 <= date_negative_2;
      date_load_3 <= date_load_2;
      negate_3 <= negate_2;
      use_acc_3 <= use_acc_2;
      check_date_3 <= check_date_2;
      static_3 <= static_2;
      age_3 <= age_2;
      correction_3 <= correction_2;
      write_row_3 <= write_row_2;
    end
  end

  // Edge 4: date correction, stored-date check and k*D
  // Across a wrap of the date (D below the age) the stored word carries
  // D - a + 65536, so the correction is a - 65536: the age in the low 16 bits
  // and ones above.
  logic [47:0] codeword;
  logic [15:0] stored_date;
  logic [47:0] date_correction;

  assign codeword = variable_word[47:0];
  assign stored_date = variable_word[63:48];

  always_comb begin
    if (static_3) begin
      date_correction = {32'd0, date};
    end else if (date < 16'(age_3)) begin
      date_correction = {32'hffff_ffff, 14'd0, age_3};
    end else begin
      date_correction = {32'd0, 14'd0, age_3};
    end
  end

  assign date_mismatch = valid_3 && check_date_3 && ((date - stored_date) != 16'(age_3));

  logic [47:0]        corrected_4;
  logic [23:0]        date_product_4;
  logic               date_negative_4;
  logic               date_load_4;
  logic [7:0]         scale_4;
  logic               negate_4;
  logic               use_acc_4;
  logic [34:0]        correction_4;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_4 <= '0;
      date_product_4 <= '0;
      date_negative_4 <= 1'b0;
      date_load_4 <= 1'b0;
      scale_4 <= '0;
      negate_4 <= 1'b0;
      use_acc_4 <= 1'b0;
      correction_4 <= '0;
      write_row_4 <= '0;
    end else begin
      corrected_4 <= codeword + date_correction;
      date_product_4 <= scale_3 * date;
      date_negative_4 <= date_negative_3;
      date_load_4 <= date_load_3;
      scale_4 <= scale_3;
      negate_4 <= negate_3;
      use_acc_4 <= use_acc_3;
      correction_4 <= correction_3;
      write_row_4 <= write_row_3;
    end
  end

  // Edge 5: scale in carry-save form, corrections summed
  // For SUB both product vectors are inverted here, and the two missing ones
  // of their negation enter at edge 6.
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  vcp_lane_multiplier u_multiplier (
    .scale(scale_4),
    .operand(corrected_4),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  // Dynamic date term: D - k*D for LOAD, -k*D for ADD, k*D for SUB and 0 for
  // HOLD, whose scale was cleared at edge 2.
  logic [47:0] date_term;
  logic [47:0] load_date;

  assign date_term = {24'd0, date_product_4} ^ {48{date_negative_4}};
  assign load_date = date_load_4 ? {32'd0, date} : 48'd0;

  logic [47:0] product_sum_5;
  logic [47:0] product_carry_5;
  logic [47:0] correction_5;
  logic        negate_5;
  logic        use_acc_5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum_5 <= '0;
      product_carry_5 <= '0;
      correction_5 <= '0;
      negate_5 <= 1'b0;
      use_acc_5 <= 1'b0;
      write_row_5 <= '0;
    end else begin
      product_sum_5 <= product_sum ^ {48{negate_4}};
      product_carry_5 <= product_carry ^ {48{negate_4}};
      correction_5 <= 48'($signed(correction_4)) + date_term + load_date + 48'(date_negative_4);
      negate_5 <= negate_4;
      use_acc_5 <= use_acc_4;
      write_row_5 <= write_row_4;
    end
  end

  // Edge 6: accumulate
  logic [47:0] accumulator_term;
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [47:0] final_sum;
  logic [47:0] final_carry;
  logic [47:0] result_next;

  assign accumulator_term = use_acc_5 ? lane_result : 48'd0;
  assign partial_sum = accumulator_term ^ product_sum_5 ^ product_carry_5;
  assign partial_carry = {(accumulator_term[46:0] & product_sum_5[46:0]) | (accumulator_term[46:0] & product_carry_5[46:0]) | (product_sum_5[46:0] & product_carry_5[46:0]), negate_5};
  assign final_sum = partial_sum ^ partial_carry ^ correction_5;
  assign final_carry = {(partial_sum[46:0] & partial_carry[46:0]) | (partial_sum[46:0] & correction_5[46:0]) | (partial_carry[46:0] & correction_5[46:0]), negate_5};
  assign result_next = final_sum + final_carry;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_result <= '0;
    end else if (valid_5) begin
      lane_result <= result_next;
    end
  end

  // Port B registers: write-back of stage 6, or the host
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      variable_mem_enable_b <= 1'b0;
      variable_write_enable_b <= 1'b0;
      variable_read_enable_b <= 1'b0;
    end else begin
      variable_mem_enable_b <= write_flag_5 || host_variable;
      variable_write_enable_b <= write_flag_5 || (host_variable && host_write);
      variable_read_enable_b <= host_variable && !host_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      variable_address_b <= '0;
      variable_write_data_b <= '0;
    end else begin
      variable_address_b <= host_variable ? host_row : write_row_5;
      variable_write_data_b <= host_variable ? host_wdata : {date, result_next};
    end
  end

  // Host read data
  // Port B data are registered at the pins, and the last access selects
  // between them and the operation word.
  logic [63:0] host_read_data;
  logic        host_select_variable;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= '0;
    end else if (host_read_done || bist_active) begin
      host_read_data <= {variable_read_high_b, variable_read_low_b};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_select_variable <= 1'b0;
    end else if (host_access) begin
      host_select_variable <= host_variable;
    end
  end

  // The selected lane puts its word on the read chain, and every other lane
  // passes on what the lane before it sent. One 64-bit bus then runs along
  // the die to the host interface instead of one for each lane.
  logic [63:0] host_lane_word;

  assign host_lane_word = host_select_variable ? host_read_data : operation;
  assign host_rdata = (host_lane == 4'(LANE)) ? host_lane_word : host_rdata_chain;

  // Self-test collars
  // Their clock runs one edge past the self-test, which clears the BIST pin
  // registers and the fail flag.
  logic collar_clk;
  logic collar_enable;
  logic program_fail;
  logic low_fail;
  logic high_fail;

  assign collar_enable = !rst_n || bist_active || program_bist_enable;

  vcp_clock_gate u_collar_gate (
    .clk(clk),
    .enable(collar_enable),
    .test_enable(scan_enable),
    .gated_clk(collar_clk)
  );

  vcp_mbist_collar #(
    .WIDTH(64),
    .TWO_PORT(1'b0)
  ) u_collar_program (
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
    .a_captured(operation),
    .b_captured(64'd0),
    .a_bist_enable(program_bist_enable),
    .a_bist_mem_enable(program_bist_mem_enable),
    .a_bist_write_enable(program_bist_write_enable),
    .a_bist_read_enable(program_bist_read_enable),
    .a_bist_address(program_bist_address),
    .a_bist_write_data(program_bist_write_data),
    .b_bist_enable(),
    .b_bist_mem_enable(),
    .b_bist_write_enable(),
    .b_bist_read_enable(),
    .b_bist_address(),
    .b_bist_write_data(),
    .bist_fail(program_fail)
  );

  vcp_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1'b1)
  ) u_collar_var_low (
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
    .a_captured(variable_word[31:0]),
    .b_captured(host_read_data[31:0]),
    .a_bist_enable(low_bist_enable),
    .a_bist_mem_enable(low_bist_mem_enable),
    .a_bist_write_enable(low_bist_write_enable),
    .a_bist_read_enable(low_bist_read_enable),
    .a_bist_address(low_bist_address),
    .a_bist_write_data(low_bist_write_data),
    .b_bist_enable(low_bist_enable_b),
    .b_bist_mem_enable(low_bist_mem_enable_b),
    .b_bist_write_enable(low_bist_write_enable_b),
    .b_bist_read_enable(low_bist_read_enable_b),
    .b_bist_address(low_bist_address_b),
    .b_bist_write_data(low_bist_write_data_b),
    .bist_fail(low_fail)
  );

  vcp_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1'b1)
  ) u_collar_var_high (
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
    .a_captured(variable_word[63:32]),
    .b_captured(host_read_data[63:32]),
    .a_bist_enable(high_bist_enable),
    .a_bist_mem_enable(high_bist_mem_enable),
    .a_bist_write_enable(high_bist_write_enable),
    .a_bist_read_enable(high_bist_read_enable),
    .a_bist_address(high_bist_address),
    .a_bist_write_data(high_bist_write_data),
    .b_bist_enable(high_bist_enable_b),
    .b_bist_mem_enable(high_bist_mem_enable_b),
    .b_bist_write_enable(high_bist_write_enable_b),
    .b_bist_read_enable(high_bist_read_enable_b),
    .b_bist_address(high_bist_address_b),
    .b_bist_write_data(high_bist_write_data_b),
    .bist_fail(high_fail)
  );

  assign bist_fail = program_fail || low_fail || high_fail;

endmodule
