`timescale 1ns/1ps
// Chip-level testbench of vcp_chip, driven and checked at the pins only
module vcp_tb;

  // Pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic       mbist_en = 1'b0;
  logic       tck = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire        spi_miso;
  wire  [7:0] vital_out;
  wire        fault_n;
  wire  [7:0] scan_out;
  wire        mbist_done;
  wire        mbist_fail;

  vcp_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .vital_out(vital_out),
    .fault_n(fault_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .tck(tck)
  );

  // Commands, registers and fields
  localparam logic [7:0] NOP = 8'h00;
  localparam logic [7:0] WRITE_REG = 8'h01;
  localparam logic [7:0] READ_REG = 8'h02;
  localparam logic [7:0] WRITE_MEM = 8'h03;
  localparam logic [7:0] READ_MEM = 8'h04;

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

  localparam int ST_FAULT = 0;
  localparam int ST_HEALTHY = 1;
  localparam int ST_ARMED = 2;
  localparam int ST_BUSY = 3;
  localparam int ST_COMMIT_PENDING = 4;
  localparam int ST_ACTIVE_BANK = 5;
  localparam int ST_WRITE_REJECTED = 6;
  localparam int ST_TEST_ENTRY = 7;
  localparam int ST_MBIST_DONE = 8;
  localparam int ST_MBIST_FAIL = 9;

  localparam logic [31:0] CHIP_ID = 32'h56430103;
  localparam int MEM_PROGRAM = 0;
  localparam int MEM_VARIABLE = 1;
  localparam int MEM_REFERENCE = 2;

  localparam real FRAME_NS = 4700.0;
  localparam int  MBIST_CYCLES = 5142;
  localparam int MAX_RUNS = 16;

  // Clocks
  real     period_ns = 7.45;
  longint  edge_count = 0;
  realtime edge_time = 0;
  logic    tck_running = 1'b0;
  longint  tck_edges = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("NOTE clk period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
  end

  initial begin
    forever begin
      #5.0;
      if (tck_running)
        tck = ~tck;
      else
        tck = 1'b0;
    end
  end

  always @(posedge tck)
    tck_edges++;

  // Pin monitor
  logic    period_check = 1'b0;
  logic    count_check = 1'b0;
  int      monitor_violations;
  longint  phase_edge [8];
  logic [7:0] phase_value;
  logic [7:0] phase_valid;
  int      period_good [8];
  int      period_bad [8];
  longint  fault_fall_edge;
  realtime first_vital_high;

  vcp_output_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .vital_out(vital_out),
    .fault_n(fault_n),
    .edge_count(edge_count),
    .period_check(period_check),
    .count_check(count_check),
    .violations(monitor_violations),
    .phase_edge(phase_edge),
    .phase_value(phase_value),
    .phase_valid(phase_valid),
    .period_good(period_good),
    .period_bad(period_bad),
    .fault_fall_edge(fault_fall_edge),
    .first_vital_high(first_vital_high)
  );

  // Results
  int    errors = 0;
  string test_name = "workload";
  string case_root = "tests/cases";

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s (at %0.1f ns)", message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic finish_run();
    if (monitor_violations != 0)
      fail($sformatf("%0d pin assertion failures", monitor_violations));
    $display("NOTE simulated time %0.3f us", $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // SPI host
  realtime cs_rise_time = 0;
  realtime rst_rise_time = 0;
  realtime last_edge_time = 0;
  real     reset_ns = 60.0;
  bit      frame_jitter = 1;
  int      cut_after_edges = 0;
  int      reset_at_edge = 0;
  real     reset_after_last_edge_ns = -1.0;
  logic [79:0] reply;

  bit reset_pending = 0;

  // The outputs clear at once when rst_n falls. The power-up fall is made
  // and checked by the dispatcher, so a reset that starts low is not checked.
  task automatic pulse_reset(input real length_ns);
    bit falling;
    falling = rst_n;
    reset_pending = 1;
    rst_n = 1'b0;
    #1.0;
    if (!test_mode && falling)
      check(vital_out === 8'h00 && fault_n === 1'b0, "vital_out or fault_n not low during reset");
    #(length_ns - 1.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    reset_pending = 0;
  endtask

  // One process shifts every frame, so that the tasks calling it stay small.
  logic [87:0] frame_request;
  bit          frame_go = 0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data);
    frame_request = {command, address, data};
    frame_go = 1;
    wait (frame_go == 0);
  endtask

  initial forever begin
    logic [87:0] frame;
    logic        early;
    logic        late;
    realtime     ready;
    real         mosi_delay;
    wait (frame_go == 1);
    frame = frame_request;
    reply = '0;

    // CS high for 100 ns, with rst_n high, before the frame
    wait (reset_pending == 0);
    ready = cs_rise_time + 100.0;
    if (rst_rise_time + 100.0 > ready)
      ready = rst_rise_time + 100.0;
    if ($realtime < ready)
      #(ready - $realtime);
    if (frame_jitter)
      #($urandom_range(0, 9999) / 1000.0);

    spi_cs_n = 1'b0;
    spi_mosi = frame[87];
    #25.0;
    for (int n = 1; n <= 88; n++) begin
      early = spi_miso;
      #24.5;
      late = spi_miso;
      #0.5;
      spi_sck = 1'b1;
      if (n == 1)
        check(late === 1'b0, "spi_miso not low before the first edge");
      else if (n <= 81) begin
        check(early === late, $sformatf("spi_miso not stable 25 ns before rising edge %0d", n));
        reply[81 - n] = late;
      end else
        check(late === 1'b0, "spi_miso not low after edge 80");
      if (n == reset_at_edge) begin
        reset_pending = 1;
        fork
          begin
            #10.0;
            pulse_reset(reset_ns);
          end
        join_none
      end
      if (n == 88) begin
        last_edge_time = $realtime;
        if (reset_after_last_edge_ns >= 0.0) begin
          reset_pending = 1;
          fork
            begin
              #(reset_after_last_edge_ns);
              pulse_reset(reset_ns);
            end
          join_none
        end
      end
      mosi_delay = $urandom_range(1000, 22000) / 1000.0;
      #(mosi_delay);
      if (n < 88)
        spi_mosi = frame[87 - n];
      #(25.0 - mosi_delay);
      spi_sck = 1'b0;
      if (n == cut_after_edges) begin
        #10.0;
        break;
      end
    end
    if (cut_after_edges == 0)
      #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
    check(reply[75:72] == 4'h0, "response bits 75:72 not zero");
    frame_go = 0;
  end

  function automatic bit reply_valid();
    return reply[79];
  endfunction

  function automatic bit reply_rejected();
    return reply[78];
  endfunction

  task automatic reg_write(input logic [7:0] register, input logic [31:0] value);
    spi_frame(WRITE_REG, {8'h00, register}, {32'h0, value});
  endtask

  // Posted reads go through one process as well: a request frame, then
  // NOP frames until VALID shows the requested row.
  bit          read_go = 0;
  logic [7:0]  read_command;
  logic [15:0] read_address;
  logic [63:0] read_value;

  task automatic posted_read(input logic [7:0] command, input logic [15:0] address, output logic [63:0] value);
    read_command = command;
    read_address = address;
    read_go = 1;
    wait (read_go == 0);
    value = read_value;
  endtask

  initial forever begin
    int polls;
    wait (read_go == 1);
    spi_frame(read_command, read_address, 64'h0);
    polls = 0;
    do begin
      spi_frame(NOP, 16'h0, 64'h0);
      polls++;
    end while (!(reply_valid() && reply[71:64] == read_address[7:0]) && polls < 4);
    check(reply_valid() && reply[71:64] == read_address[7:0],
          $sformatf("read of 0x%04h (command %0d) never completed", read_address, read_command));
    if (read_command == READ_REG)
      check(reply[63:32] == 32'h0, $sformatf("register 0x%02h read has bits above 31", read_address[7:0]));
    read_value = reply[63:0];
    read_go = 0;
  end

  task automatic reg_read(input logic [7:0] register, output logic [31:0] value);
    logic [63:0] word;
    posted_read(READ_REG, {8'h00, register}, word);
    value = word[31:0];
  endtask

  function automatic logic [15:0] mem_address(input int memory, input int lane, input int row);
    return {4'(memory), 4'(lane), 8'(row)};
  endfunction

  task automatic mem_write(input int memory, input int lane, input int row, input logic [63:0] value);
    spi_frame(WRITE_MEM, mem_address(memory, lane, row), value);
  endtask

  // A memory read waits at most one run, so three polls are enough.
  task automatic mem_read(input int memory, input int lane, input int row, output logic [63:0] value);
    posted_read(READ_MEM, mem_address(memory, lane, row), value);
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(register, value);
    check(value == expected, $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, register, value, expected));
  endtask

  task automatic expect_row(input int memory, input int lane, input int row, input logic [63:0] expected, input string what);
    logic [63:0] value;
    mem_read(memory, lane, row, value);
    check(value == expected, $sformatf("%s: memory %0d lane %0d row 0x%02h reads 0x%016h, expected 0x%016h",
                                       what, memory, lane, row, value, expected));
  endtask

  // Test case data
  logic [31:0] params [0:15];
  logic [63:0] program_words [0:767];
  logic [63:0] variable_words [0:767];
  logic [63:0] input_words [0:767];
  logic [63:0] expected_words [0:3 * MAX_RUNS * 256 - 1];
  logic [31:0] reference_words [0:255];
  logic [31:0] signature_words [0:MAX_RUNS - 1];
  string case_name;
  int    lanes = 3;
  int    last_step;
  int    start_date;
  int    run_total;
  int    fault_kind;
  int    fault_run;
  int    fault_step;
  int    input_rows;
  int    tick_sel;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++)
      params[i] = 32'hFFFFFFFF;
    $readmemh({folder, "params.hex"}, params);
    if (params[0] != 32'd3 || params[1] > 255 || params[4] == 0 || params[4] > MAX_RUNS || params[8] > 16) begin
      fail($sformatf("test case %s missing or unusable (params %h %h %h)", name, params[0], params[1], params[4]));
      finish_run();
    end
    lanes = params[0];
    last_step = params[1];
    start_date = params[3];
    run_total = params[4];
    fault_kind = params[5];
    fault_run = params[6];
    fault_step = params[7];
    input_rows = params[8];
    for (int l = 0; l < lanes; l++) begin
      $readmemh({folder, $sformatf("program_l%0d.hex", l)}, program_words, l * 256, l * 256 + 255);
      $readmemh({folder, $sformatf("variables_l%0d.hex", l)}, variable_words, l * 256, l * 256 + 255);
      $readmemh({folder, $sformatf("inputs_l%0d.hex", l)}, input_words, l * 256, l * 256 + run_total * 16 - 1);
      $readmemh({folder, $sformatf("expected_l%0d.hex", l)}, expected_words, l * MAX_RUNS * 256,
                l * MAX_RUNS * 256 + run_total * 256 - 1);
    end
    $readmemh({folder, "reference.hex"}, reference_words);
    $readmemh({folder, "signature.hex"}, signature_words, 0, run_total - 1);
    $display("NOTE case %s: %0d steps, start date %0d, %0d runs, fault %0d in run %0d step %0d, %0d input rows",
             name, last_step + 1, start_date, run_total, fault_kind, fault_run, fault_step, input_rows);
  endtask

  // The least tick period that leaves time to renew every lane's inputs,
  // commit them and poll the run between two ticks.
  function automatic int least_tick_sel(input int minimum, input int extra_frames);
    real needed_ns;
    int  selected;
    needed_ns = (lanes * input_rows + extra_frames) * FRAME_NS + 2000.0;
    selected = minimum;
    while (selected < 10 && (real'(longint'(1) << (10 + selected)) * period_ns) < needed_ns)
      selected++;
    return selected;
  endfunction

  function automatic logic [31:0] control_word(input bit run_enable);
    return {8'h00, 8'(last_step), 4'h0, 4'(tick_sel), 7'h00, run_enable};
  endfunction

  function automatic logic [15:0] run_date(input int run);
    return 16'(start_date + 1 + run);
  endfunction

  // Runs past the case's last use its last image, dated anew. A codeword
  // carries its date as a plain addend, so the date is moved by adding the
  // difference; the signatures, and so the references, stay the same.
  function automatic logic [63:0] image_word(input int lane, input int run, input int row);
    logic [63:0] word;
    logic [47:0] codeword;
    logic [15:0] date;
    if (run < run_total)
      return input_words[lane * 256 + run * 16 + row];
    word = input_words[lane * 256 + (run_total - 1) * 16 + row];
    date = run_date(run);
    codeword = word[47:0] - 48'(word[63:48]) + 48'(date);
    return {date, codeword};
  endfunction

  function automatic logic [31:0] expected_signature(input int run);
    return signature_words[(run < run_total) ? run : run_total - 1];
  endfunction

  function automatic logic [63:0] expected_row(input int lane, input int run, input int row);
    return expected_words[lane * MAX_RUNS * 256 + run * 256 + row];
  endfunction

  task automatic load_memories(input bit every_row);
    bit          needed [256];
    logic [63:0] word;
    bit          rejected;
    rejected = 0;
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s <= last_step; s++) begin
        mem_write(MEM_PROGRAM, l, s, program_words[l * 256 + s]);
        rejected |= reply_rejected();
      end
    for (int l = 0; l < lanes; l++) begin
      for (int row = 0; row < 256; row++)
        needed[row] = every_row && row < 8'hE0;
      for (int s = 0; s <= last_step; s++) begin
        word = program_words[l * 256 + s];
        if (word[63:62] != 2'd3 && word[51:44] < 8'hE0)
          needed[word[51:44]] = 1;
      end
      for (int row = 0; row < 8'hE0; row++)
        if (needed[row]) begin
          mem_write(MEM_VARIABLE, l, row, variable_words[l * 256 + row]);
          rejected |= reply_rejected();
        end
    end
    for (int s = 0; s <= last_step; s++) begin
      mem_write(MEM_REFERENCE, 0, s, {32'h0, reference_words[s]});
      rejected |= reply_rejected();
    end
    spi_frame(NOP, 16'h0, 64'h0);
    rejected |= reply_rejected();
    check(!rejected, "a memory write was rejected while loading");
  endtask

  task automatic write_image(input int run, input int first_row, input int end_row);
    for (int l = 0; l < lanes; l++)
      for (int i = first_row; i < end_row; i++)
        mem_write(MEM_VARIABLE, l, 8'hF0 + i, image_word(l, run, i));
  endtask

  task automatic commit_image();
    reg_write(REG_COMMIT, 32'h1);
    commit_edge = edge_count;
    check(!reply_rejected(), "an input write was rejected");
  endtask

  // Ticks and runs
  function automatic longint tick_period();
    return longint'(1) << (10 + tick_sel);
  endfunction

  task automatic wait_cycles(input longint cycles);
    longint target;
    target = edge_count + cycles;
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Polls until the swap of the committed image, which starts a run.
  longint commit_edge = 0;
  longint swap_after_edge = -1;
  longint swap_before_edge = -1;

  task automatic wait_swap(output bit faulted);
    logic [31:0] status;
    longint      limit;
    longint      polled;
    limit = edge_count + 3 * tick_period() + 20000;
    swap_after_edge = commit_edge;
    do begin
      polled = edge_count;
      read_status(status);
      if (status[ST_COMMIT_PENDING])
        swap_after_edge = polled;
    end while (status[ST_COMMIT_PENDING] && !status[ST_FAULT] && edge_count < limit);
    swap_before_edge = polled + 2000;
    faulted = status[ST_FAULT];
    check(!status[ST_COMMIT_PENDING] || faulted, "committed image never swapped in");
  endtask

  task automatic wait_runs(input int count, output bit faulted);
    logic [31:0] value;
    logic [31:0] status;
    longint      limit;
    limit = edge_count + 3 * tick_period() + 20000;
    do begin
      reg_read(REG_RUN_COUNT, value);
      read_status(status);
    end while (value[15:0] < count && !status[ST_FAULT] && edge_count < limit);
    faulted = status[ST_FAULT];
    check(value[15:0] >= count || faulted, $sformatf("run %0d never completed", count - 1));
  endtask

  task automatic wait_fault(input longint cycles);
    logic [31:0] status;
    longint      limit;
    limit = edge_count + cycles;
    do
      read_status(status);
    while (!status[ST_FAULT] && edge_count < limit);
    check(status[ST_FAULT], "expected fault never latched");
  endtask

  task automatic start_runs(input logic [7:0] output_enable, input int minimum_tick_sel, input int extra_frames);
    tick_sel = least_tick_sel(minimum_tick_sel, extra_frames);
    $display("NOTE TICK_SEL %0d, a tick every %0d cycles", tick_sel, tick_period());
    reg_write(REG_OUTPUT_ENABLE, {24'h0, output_enable});
    reg_write(REG_DATE, 32'(start_date));
    write_image(0, 0, input_rows);
    commit_image();
    reg_write(REG_CONTROL, control_word(1));
  endtask

  int permille_least = 1000000;

  task automatic check_run(input int run);
    logic [31:0] value;
    int          permille;
    expect_register(REG_SIGNATURE, expected_signature(run), $sformatf("SIGNATURE after run %0d", run));
    expect_register(REG_RUN_COUNT, 32'(run + 1), $sformatf("RUN_COUNT after run %0d", run));
    reg_read(REG_RUN_CYCLES, value);
    check(value[31:16] == 16'(last_step + 1) && value[15:0] == 16'(last_step + 1),
          $sformatf("RUN_CYCLES after run %0d reads 0x%08h", run, value));
    if (value[15:0] != 0) begin
      permille = (1000 * value[31:16]) / value[15:0];
      if (permille < permille_least)
        permille_least = permille;
    end else
      permille_least = 0;
    reg_read(REG_STATUS, value);
    check(value[ST_HEALTHY] && value[ST_ARMED] && !value[ST_FAULT],
          $sformatf("STATUS after run %0d reads 0x%08h", run, value));
  endtask

  // Runs from the first to run_end - 1, renewing and committing the image of
  // the following run after each swap. Stops early at a fault.
  task automatic do_runs(input int first, input int run_end, input int skip_renew, input int skip_commit, output bit faulted);
    bit swap_fault;
    faulted = 0;
    for (int r = first; r < run_end; r++) begin
      wait_swap(swap_fault);
      if (r + 1 < run_end && r + 1 != skip_renew) begin
        write_image(r + 1, 0, input_rows);
        if (r + 1 != skip_commit)
          commit_image();
      end
      wait_runs(r + 1, faulted);
      if (faulted)
        return;
      check_run(r);
    end
  endtask

  // Divider phase from the first output transition seen in the open window.
  // vital_out[j] samples divider bit j+7 before strobe edges, whose bit 0 is
  // 1, so a rising transition at edge e means the divider's low j+8 bits
  // were 2^(j+7)+1 before it, and a falling one means they were 1.
  function automatic longint divider_phase(input int bit_index, input longint at_edge);
    longint modulus;
    longint reference;
    modulus = longint'(1) << (bit_index + 8);
    reference = (phase_value[bit_index] ? (modulus / 2) : 0) + 1;
    return (((reference + at_edge - phase_edge[bit_index]) % modulus) + modulus) % modulus;
  endfunction

  // Above TICK_SEL 5 the outputs give the phase modulo 2^15 only, and the
  // last observed swap, which happens at a tick, picks the right one.
  function automatic int phase_bit();
    return (tick_sel + 2 > 7) ? 7 : tick_sel + 2;
  endfunction

  function automatic bit phase_known();
    if (!phase_valid[phase_bit()] || !phase_valid[0])
      return 0;
    if (tick_sel <= 5)
      return 1;
    return swap_before_edge > swap_after_edge && swap_before_edge - swap_after_edge < (longint'(1) << 15);
  endfunction

  function automatic longint grid_edge_before(input longint at_edge);
    longint modulus;
    longint phase;
    modulus = longint'(1) << (phase_bit() + 8);
    phase = divider_phase(phase_bit(), at_edge);
    return at_edge - ((phase - (modulus - 1) + modulus) % modulus);
  endfunction

  // Latest edge n at or before at_edge with the tick bits all ones before it.
  function automatic longint tick_edge_before(input longint at_edge);
    longint known;
    if (tick_sel <= 5)
      return grid_edge_before(at_edge);
    known = grid_edge_before(swap_before_edge);
    return at_edge - (((at_edge - known) % tick_period()) + tick_period()) % tick_period();
  endfunction

  task automatic check_phase_agreement();
    longint from_high;
    longint from_low;
    from_high = divider_phase(phase_bit(), phase_edge[0]) % 256;
    from_low = divider_phase(0, phase_edge[0]);
    check(from_high == from_low,
          $sformatf("vital_out[0] and vital_out[%0d] disagree on the divider phase (%0d, %0d)", phase_bit(), from_low, from_high));
  endtask

  function automatic realtime edge_at(input longint edge_number);
    return edge_time + real'(edge_number - edge_count) * period_ns;
  endfunction

  // Starts a frame so that its last rising SCK edge lands a little before the
  // given clk edge.
  task automatic frame_at_edge(input longint target_edge, input logic [7:0] command, input logic [15:0] address,
                               input logic [63:0] data);
    realtime start;
    start = edge_at(target_edge) - 4400.0 - 25.0 - 2.0;
    check(start > $realtime && start >= cs_rise_time + 100.0, "no time left to place a frame in the run");
    if (start > $realtime)
      #(start - $realtime);
    frame_jitter = 0;
    spi_frame(command, address, data);
    frame_jitter = 1;
  endtask

  // Leaving a test mode: rst_n falls while test_mode is still high and rises
  // only after it has fallen, with the least reset length on each side.
  task automatic leave_test_mode();
    reset_pending = 1;
    rst_n = 1'b0;
    #1.0;
    check(vital_out === 8'h00 && fault_n === 1'b0, "vital_out or fault_n not low during the reset that leaves test mode");
    #(reset_ns - 1.0);
    test_mode = 1'b0;
    #(reset_ns);
    check(vital_out === 8'h00 && fault_n === 1'b0, "vital_out or fault_n not low after test_mode fell in reset");
    tck_running = 0;
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    reset_pending = 0;
  endtask

  task automatic reset_chip();
    spi_cs_n = 1'b1;
    pulse_reset(reset_ns);
    check_reset_values("after reset");
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    expect_register(REG_ID, CHIP_ID, {what, ", ID"});
    expect_register(REG_CONTROL, 32'h0, {what, ", CONTROL"});
    reg_read(REG_STATUS, value);
    check(value[9:0] == 10'h0, $sformatf("%s: STATUS reads 0x%08h", what, value));
    expect_register(REG_FAULT_CAUSE, 32'h0, {what, ", FAULT_CAUSE"});
    expect_register(REG_DATE, 32'h0, {what, ", DATE"});
    expect_register(REG_OUTPUT_ENABLE, 32'h0, {what, ", OUTPUT_ENABLE"});
    expect_register(REG_SIGNATURE, 32'h0, {what, ", SIGNATURE"});
    expect_register(REG_RUN_COUNT, 32'h0, {what, ", RUN_COUNT"});
    expect_register(REG_RUN_CYCLES, 32'h0, {what, ", RUN_CYCLES"});
    check(fault_n === 1'b1, $sformatf("%s: fault_n not high", what));
    check(vital_out === 8'h00, $sformatf("%s: vital_out not low", what));
  endtask

  task automatic expect_fault_cause(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(REG_FAULT_CAUSE, value);
    check((value & mask) == expected, $sformatf("%s: FAULT_CAUSE reads 0x%08h", what, value));
  endtask

  task automatic expect_stopped(input string what);
    check(fault_n === 1'b0, {what, ": fault_n not low"});
    check(vital_out === 8'h00, {what, ": vital_out not low"});
  endtask

  // Fault latency from the program read of the mismatching step to the
  // strobe edge at which fault_n falls, with the tick edge found from the
  // divider phase.
  int latency_worst = 0;

  task automatic measure_fault_latency(input int step, input string what);
    longint stop_edge;
    longint tick_edge;
    longint read_edge;
    int     latency;
    stop_edge = fault_fall_edge;
    if (!phase_known() || phase_edge[phase_bit()] >= stop_edge) begin
      fail({what, ": divider phase unknown, fault latency not measured"});
      return;
    end
    check_phase_agreement();
    tick_edge = tick_edge_before(stop_edge - 4 - step);
    read_edge = tick_edge + 3 + step;
    latency = int'(stop_edge - read_edge) + 2;
    $display("NOTE %s: tick edge %0d, step %0d read at edge %0d, outputs stop at edge %0d, latency %0d cycles",
             what, tick_edge, step, read_edge, stop_edge, latency);
    if (latency > latency_worst)
      latency_worst = latency;
    check(latency <= 15, $sformatf("%s: fault latency %0d cycles, over 15", what, latency));
    check(latency >= 3, $sformatf("%s: fault latency %0d cycles is implausibly short", what, latency));
  endtask

  task automatic wait_fault_pin(input longint cycles);
    longint limit;
    limit = edge_count + cycles;
    while (fault_n !== 1'b0 && edge_count < limit)
      @(posedge clk);
    check(fault_n === 1'b0, "fault_n never fell");
    wait_cycles(4);
  endtask

  // Peak power window. After the tick edge n, the sequencer issues step i at
  // edge n + 1 + i, the lanes read it at n + 3 + i and the checker compares it
  // at n + 14 + i. From edge n + 15 to the last issue every stage between
  // them holds a step in every lane.
  function automatic longint peak_first_edge(input longint tick_edge);
    return tick_edge + 15;
  endfunction

  function automatic longint peak_last_edge(input longint tick_edge);
    return tick_edge + 1 + last_step;
  endfunction

  // A STATUS read whose frame ends at or after the first edge of a window
  // and is answered within 20 cycles, so that its sample lies inside the
  // window, must find BUSY set.
  task automatic expect_busy_in(input longint target_edge, input longint first_edge, input longint last_edge,
                                input string what);
    int polls;
    frame_at_edge(target_edge, READ_REG, {8'h00, REG_STATUS}, 64'h0);
    check(last_edge_time >= edge_at(first_edge - 1) && last_edge_time + 20.0 * period_ns <= edge_at(last_edge),
          $sformatf("%s: STATUS frame ends at %0.1f ns, not sampled between edges %0d and %0d", what,
                    last_edge_time, first_edge, last_edge));
    polls = 0;
    do begin
      spi_frame(NOP, 16'h0, 64'h0);
      polls++;
    end while (!(reply_valid() && reply[71:64] == REG_STATUS) && polls < 4);
    check(reply_valid() && reply[71:64] == REG_STATUS && reply[ST_BUSY] && !reply[ST_FAULT],
          $sformatf("%s: STATUS reads 0x%08h (valid %0d), no run in progress", what, reply[31:0], reply_valid()));
  endtask

  // workload: every lane issuing random operations for all the runs
  task automatic test_workload();
    logic [63:0] value;
    bit          faulted;
    int          window_good [8];
    int          window_bad [8];
    longint      tick_edge;
    longint      peak_first;
    longint      peak_last;
    logic [31:0] cycles;
    load_case("workload");
    reset_chip();
    load_memories(1);
    start_runs(8'hFF, 6, 20);
    wait_swap(faulted);
    write_image(1, 0, input_rows);
    commit_image();
    wait_runs(1, faulted);
    check(!faulted, "fault in run 0");
    check_run(0);
    period_check = 1;
    count_check = 1;
    wait_cycles(2);
    for (int j = 0; j < 8; j++) begin
      window_good[j] = period_good[j];
      window_bad[j] = period_bad[j];
    end
    do_runs(1, 2, -1, -1, faulted);
    check(!faulted, "fault in run 1");
    check(run_total >= 4 && last_step >= 63, "workload case too short for the peak window");
    if (!phase_known()) begin
      fail("divider phase unknown, peak window not placed");
      finish_run();
    end
    tick_edge = tick_edge_before(swap_before_edge);
    write_image(2, 0, input_rows);
    commit_image();

    // Runs 2 and 3 each take one STATUS read inside the peak window, at its
    // start and at its end, and run 3 gives the window.
    for (int r = 2; r < run_total; r++) begin
      tick_edge += tick_period();
      peak_first = peak_first_edge(tick_edge);
      peak_last = peak_last_edge(tick_edge);
      if (r == run_total - 2)
        expect_busy_in(peak_first + 4, peak_first, peak_last, $sformatf("start of the peak window in run %0d", r));
      else if (r == run_total - 1)
        expect_busy_in(peak_last - 17, peak_first, peak_last, $sformatf("end of the peak window in run %0d", r));
      wait_swap(faulted);
      if (r + 1 < run_total) begin
        write_image(r + 1, 0, input_rows);
        commit_image();
      end
      wait_runs(r + 1, faulted);
      check(!faulted, $sformatf("fault in run %0d", r));
      if (faulted)
        break;
      check_run(r);
    end
    reg_read(REG_RUN_CYCLES, cycles);
    check(peak_first >= tick_edge + 3 && peak_last <= tick_edge + 2 + longint'(cycles[15:0]),
          $sformatf("peak window, edges %0d to %0d, lies outside the program reads from edge %0d for %0d cycles",
                    peak_first, peak_last, tick_edge + 3, cycles[15:0]));
    reg_write(REG_CONTROL, control_word(0));
    for (int j = 0; j < 8; j++) begin
      check(period_good[j] > window_good[j],
            $sformatf("vital_out[%0d] made no full half period of %0d cycles", j, 1 << (j + 7)));
      check(period_bad[j] == window_bad[j],
            $sformatf("vital_out[%0d] toggled %0d times off its %0d-cycle period", j, period_bad[j] - window_bad[j], 1 << (j + 8)));
    end
    period_check = 0;
    count_check = 0;
    $display("FIGURE issue_permille %0d", permille_least);
    $display("NOTE peak window: edges %0d to %0d after the tick edge %0d of run %0d", peak_first, peak_last,
             tick_edge, run_total - 1);
    $display("FIGURE peak_from_ns %0d", longint'($floor(edge_at(peak_first - 1))) + 1);
    $display("FIGURE peak_to_ns %0d", longint'($floor(edge_at(peak_last))) + 1);

    // Variables after the last run
    for (int l = 0; l < lanes; l++) begin
      spi_frame(READ_MEM, mem_address(MEM_VARIABLE, l, 0), 64'h0);
      for (int row = 0; row < 8'hE0; row++) begin
        if (row + 1 < 8'hE0)
          spi_frame(READ_MEM, mem_address(MEM_VARIABLE, l, row + 1), 64'h0);
        else
          spi_frame(NOP, 16'h0, 64'h0);
        if (reply_valid() && reply[71:64] == 8'(row))
          value = reply[63:0];
        else begin
          mem_read(MEM_VARIABLE, l, row, value);
          if (row + 1 < 8'hE0)
            spi_frame(READ_MEM, mem_address(MEM_VARIABLE, l, row + 1), 64'h0);
        end
        check(value == expected_row(l, run_total - 1, row),
              $sformatf("lane %0d row 0x%02h after the last run reads 0x%016h, expected 0x%016h",
                        l, row, value, expected_row(l, run_total - 1, row)));
      end
    end
  endtask

  // fault_latency: a reference row corrupted between runs, then the
  // mismatch case
  task automatic test_fault_latency();
    bit faulted;
    int step;
    load_case("short");
    reset_chip();
    load_memories(0);
    start_runs(8'hFF, 0, 20);
    wait_swap(faulted);
    wait_runs(1, faulted);
    check(!faulted, "fault in run 0");
    period_check = 1;
    write_image(1, 0, input_rows);
    commit_image();
    step = last_step;
    mem_write(MEM_REFERENCE, 0, step, {32'h0, reference_words[step] ^ 32'h0000_0100});
    wait_fault_pin(3 * tick_period());
    measure_fault_latency(step, "corrupted reference");
    period_check = 0;
    expect_stopped("after the signature fault");
    expect_fault_cause({8'(step), 16'h0001}, 32'h00FF_0777, "corrupted reference");
    expect_register(REG_RUN_COUNT, 32'd1, "RUN_COUNT after the signature fault");
    wait_cycles(2000);
    expect_stopped("2000 cycles after the signature fault");

    load_case("mismatch");
    reset_chip();
    load_memories(0);
    start_runs(8'hFF, 0, 20);
    if (fault_run > 0) begin
      do_runs(0, 1, -1, -1, faulted);
      period_check = 1;
      do_runs(1, fault_run + 1, -1, -1, faulted);
      check(faulted, "no fault in the mismatch case");
      wait_fault_pin(2 * tick_period());
      measure_fault_latency(fault_step, "mismatch case");
      period_check = 0;
    end else begin
      wait_fault(3 * tick_period());
      wait_fault_pin(100);
      check(vital_out === 8'h00, "vital_out ran before a matching run");
    end
    expect_stopped("mismatch case");
    expect_fault_cause({8'(fault_step), 16'h0001}, 32'h00FF_0777, "mismatch case");
    expect_register(REG_RUN_COUNT, 32'(fault_run), "RUN_COUNT in the mismatch case");
    $display("FIGURE fault_latency_cycles %0d", latency_worst);
  endtask

  // Lanes whose program reads an input row with a checked age, which must
  // all set DATE when the image is stale, and lanes with a read inside the
  // hazard window. Rows 0xE0 to 0xFF are one bank to the program.
  function automatic int physical_row(input int row);
    return (row >= 8'hE0) ? (8'hE0 | (row & 8'h0F)) : row;
  endfunction

  function automatic logic [2:0] input_reading_lanes();
    logic [63:0] word;
    logic [2:0]  lanes_found;
    lanes_found = '0;
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s <= last_step; s++) begin
        word = program_words[l * 256 + s];
        if (word[63:62] != 2'd3 && word[53:52] != 2'd3 && word[51:44] >= 8'hE0)
          lanes_found[l] = 1'b1;
      end
    return lanes_found;
  endfunction

  function automatic logic [2:0] hazard_lanes();
    logic [63:0] word;
    logic [63:0] earlier;
    logic [2:0]  lanes_found;
    lanes_found = '0;
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s <= last_step; s++) begin
        word = program_words[l * 256 + s];
        if (word[63:62] != 2'd3)
          for (int back = 1; back <= 5 && back <= s; back++) begin
            earlier = program_words[l * 256 + s - back];
            if (earlier[43] && physical_row(earlier[42:35]) == physical_row(word[51:44]))
              lanes_found[l] = 1'b1;
          end
      end
    return lanes_found;
  endfunction

  // Variable rows that the protocol tests use outside any program
  function automatic int spare_row(input int index);
    return 8'hC0 + 7 * index;
  endfunction

  function automatic logic [63:0] pattern(input int seed);
    return {16'(seed * 7 + 1), 16'(seed ^ 16'h5A5A), 16'(seed * 3), 16'(seed + 16'h1234)};
  endfunction

  // reset_single: each reset alone, the first access after it, and resets
  // in mid-frame, mid-run and mid-write
  task automatic test_reset_single();
    logic [31:0] value;
    logic [63:0] word;
    bit          faulted;

    // Power-up reset at the least length, then a frame at the least time
    #(3.0 * period_ns);
    pulse_reset(reset_ns);
    frame_jitter = 0;
    spi_frame(READ_REG, {8'h00, REG_ID}, 64'h0);
    frame_jitter = 1;
    spi_frame(NOP, 16'h0, 64'h0);
    check(reply_valid() && reply[71:64] == REG_ID && reply[31:0] == CHIP_ID, "R2: first frame after reset did not read ID");
    check(fault_n === 1'b1, "fault_n not high after reset");
    pulse_reset(reset_ns);
    frame_jitter = 0;
    spi_frame(WRITE_REG, {8'h00, REG_DATE}, 64'h1234);
    frame_jitter = 1;
    expect_register(REG_DATE, 32'h1234, "R2: write in the first frame after reset");

    // fault_n rises at the first strobe after the core leaves reset
    pulse_reset(reset_ns);
    wait_cycles(5);
    check(fault_n === 1'b1, "fault_n not high 5 cycles after reset");
    check_reset_values("after a reset of the least length");

    // Reset values after the registers were written
    reg_write(REG_CONTROL, 32'h000F_0300);
    reg_write(REG_OUTPUT_ENABLE, 32'hA5);
    reg_write(REG_DATE, 32'h0777);
    mem_write(MEM_VARIABLE, 1, spare_row(0), pattern(1));
    mem_write(MEM_PROGRAM, 2, 8'h80, pattern(2));
    reset_chip();
    expect_row(MEM_VARIABLE, 1, spare_row(0), pattern(1), "variable row across a reset");
    expect_row(MEM_PROGRAM, 2, 8'h80, pattern(2), "program row across a reset");

    // spi_cs_n raised early resets the frame alone
    reg_write(REG_DATE, 32'h00AA);
    reg_write(REG_OUTPUT_ENABLE, 32'h3C);
    cut_after_edges = 40;
    spi_frame(WRITE_REG, {8'h00, REG_DATE}, 64'h0BBB);
    cut_after_edges = 87;
    spi_frame(WRITE_REG, {8'h00, REG_DATE}, 64'h0CCC);
    cut_after_edges = 87;
    spi_frame(WRITE_MEM, mem_address(MEM_VARIABLE, 1, spare_row(0)), pattern(9));
    cut_after_edges = 0;
    frame_jitter = 0;
    spi_frame(READ_REG, {8'h00, REG_DATE}, 64'h0);
    frame_jitter = 1;
    spi_frame(NOP, 16'h0, 64'h0);
    check(reply_valid() && reply[31:0] == 32'h00AA, "cut frames changed DATE, or the frame after them failed");
    expect_register(REG_OUTPUT_ENABLE, 32'h3C, "OUTPUT_ENABLE after cut frames");
    expect_row(MEM_VARIABLE, 1, spare_row(0), pattern(1), "variable row after a cut frame");

    // R7: rst_n pulse in mid-frame writes nothing
    for (int edge_index = 10; edge_index <= 80; edge_index += 35) begin
      reset_at_edge = edge_index;
      spi_frame(WRITE_REG, {8'h00, REG_DATE}, 64'h0DDD);
      reset_at_edge = 0;
      expect_register(REG_DATE, 32'h0, $sformatf("R7: DATE after a reset at SCK edge %0d", edge_index));
      reset_at_edge = edge_index;
      spi_frame(WRITE_MEM, mem_address(MEM_VARIABLE, 1, spare_row(0)), pattern(10));
      reset_at_edge = 0;
      expect_row(MEM_VARIABLE, 1, spare_row(0), pattern(1), $sformatf("R7: row after a reset at SCK edge %0d", edge_index));
    end
    reset_at_edge = 86;
    spi_frame(WRITE_REG, {8'h00, REG_OUTPUT_ENABLE}, 64'hFF);
    reset_at_edge = 0;
    expect_register(REG_OUTPUT_ENABLE, 32'h0, "R7: OUTPUT_ENABLE after a reset at SCK edge 86");

    // R8: reset in the middle of a write stream
    for (int offset = 3; offset <= 11; offset += 4) begin
      for (int i = 0; i < 16; i++)
        mem_write(MEM_VARIABLE, 2, 8'h80 + i, pattern(100 + i));
      for (int i = 0; i < 16 && i <= offset; i++) begin
        if (i == offset)
          reset_after_last_edge_ns = offset * period_ns;
        mem_write(MEM_VARIABLE, 2, 8'h80 + i, pattern(200 + i));
        reset_after_last_edge_ns = -1.0;
      end
      for (int i = 0; i < 16; i++) begin
        mem_read(MEM_VARIABLE, 2, 8'h80 + i, word);
        if (i < offset)
          check(word == pattern(200 + i), $sformatf("R8: row %0d written before the reset lost", i));
        else if (i == offset)
          check(word == pattern(200 + i) || word == pattern(100 + i), $sformatf("R8: row %0d under reset corrupted", i));
        else
          check(word == pattern(100 + i), $sformatf("R8: row %0d after the reset changed", i));
      end
    end

    // Reset during a run
    load_case("short");
    reset_chip();
    load_memories(0);
    start_runs(8'hFF, 0, 20);
    wait_swap(faulted);
    write_image(1, 0, input_rows);
    commit_image();
    wait_runs(1, faulted);
    check(!faulted, "fault in run 0");
    period_check = 1;
    wait_cycles(tick_period() / 2 + 300);
    if (phase_known()) begin
      longint next_tick;
      next_tick = tick_edge_before(edge_count) + tick_period();
      while (edge_count < next_tick + 3 + last_step / 2)
        @(posedge clk);
      pulse_reset(reset_ns);
    end else
      fail("divider phase unknown, no reset placed in a run");
    period_check = 0;
    check_reset_values("after a reset during a run");
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s <= last_step; s++)
        expect_row(MEM_PROGRAM, l, s, program_words[l * 256 + s], "program after a reset during a run");
    for (int s = 0; s <= last_step; s++)
      expect_row(MEM_REFERENCE, 0, s, {32'h0, reference_words[s]}, "reference after a reset during a run");
    for (int l = 0; l < lanes; l++)
      expect_row(MEM_VARIABLE, l, 8'hF0, image_word(l, 0, 0), "inactive bank after a reset during a run");
  endtask

  // reset_transfer: a rst_n pulse in each clk cycle after a frame's last
  // edge, while the request crosses into the core
  task automatic test_reset_transfer();
    logic [63:0] word;
    reset_chip();
    for (int i = 0; i < 4; i++)
      mem_write(MEM_VARIABLE, 0, spare_row(i), pattern(300 + i));
    for (int cycle = 0; cycle <= 24; cycle++) begin
      reset_after_last_edge_ns = cycle * period_ns;
      spi_frame(WRITE_REG, {8'h00, REG_OUTPUT_ENABLE}, 64'h5A);
      reset_after_last_edge_ns = -1.0;
      expect_register(REG_OUTPUT_ENABLE, 32'h0, $sformatf("OUTPUT_ENABLE after a reset %0d cycles into the transfer", cycle));

      reset_after_last_edge_ns = cycle * period_ns;
      spi_frame(WRITE_MEM, mem_address(MEM_VARIABLE, 0, spare_row(1)), pattern(400 + cycle));
      reset_after_last_edge_ns = -1.0;
      mem_read(MEM_VARIABLE, 0, spare_row(1), word);
      check(word == pattern(400 + cycle) || word == pattern(300 + 1),
            $sformatf("row under a reset %0d cycles into the transfer reads 0x%016h", cycle, word));
      mem_write(MEM_VARIABLE, 0, spare_row(1), pattern(300 + 1));
      expect_row(MEM_VARIABLE, 0, spare_row(0), pattern(300), $sformatf("neighbour row after a reset %0d cycles in", cycle));
      expect_row(MEM_VARIABLE, 0, spare_row(2), pattern(302), $sformatf("neighbour row after a reset %0d cycles in", cycle));

      reset_after_last_edge_ns = cycle * period_ns;
      spi_frame(READ_REG, {8'h00, REG_ID}, 64'h0);
      reset_after_last_edge_ns = -1.0;
      frame_jitter = 0;
      spi_frame(NOP, 16'h0, 64'h0);
      frame_jitter = 1;
      check(!reply_valid(), $sformatf("a read cut by a reset %0d cycles in still answered", cycle));
    end

    // rst_n and spi_cs_n together in mid-frame
    cut_after_edges = 50;
    reset_at_edge = 50;
    spi_frame(WRITE_REG, {8'h00, REG_DATE}, 64'h0EEE);
    cut_after_edges = 0;
    reset_at_edge = 0;
    expect_register(REG_DATE, 32'h0, "DATE after rst_n and spi_cs_n together");
    check_reset_values("after rst_n and spi_cs_n together");
  endtask

  // reset_random: from a random start state, resets of the least length,
  // then two runs
  task automatic test_reset_random();
    bit faulted;
    pulse_reset(reset_ns);
    frame_jitter = 0;
    spi_frame(READ_REG, {8'h00, REG_STATUS}, 64'h0);
    frame_jitter = 1;
    spi_frame(NOP, 16'h0, 64'h0);
    check(reply_valid() && reply[9:0] == 10'h0, $sformatf("STATUS after reset from a random state reads 0x%020h", reply));
    check_reset_values("after reset from a random state");
    load_case("short");
    load_memories(0);
    start_runs(8'h0F, 0, 20);
    do_runs(0, 2, -1, -1, faulted);
    check(!faulted, "fault in the short case after reset from a random state");
    reg_write(REG_CONTROL, 32'h0);
    pulse_reset(reset_ns);
    check_reset_values("after a second reset");
  endtask

  // stale: R1, an input image not renewed, then one never committed
  task automatic test_stale();
    bit faulted;
    int variant;
    load_case("stale");
    for (variant = 0; variant < 2; variant++) begin
      reset_chip();
      load_memories(0);
      start_runs(8'hFF, 0, 20);
      if (variant == 0)
        do_runs(0, fault_run + 1, fault_run, -1, faulted);
      else
        do_runs(0, fault_run + 1, -1, fault_run, faulted);
      if (!faulted)
        wait_fault(3 * tick_period());
      wait_fault_pin(100);
      expect_stopped("R1 stale image");
      begin
        logic [31:0] cause;
        reg_read(REG_FAULT_CAUSE, cause);
        check(cause[6:4] == input_reading_lanes() && cause[10:8] == 3'b000,
              $sformatf("R1 stale image (%s): FAULT_CAUSE 0x%08h, expected DATE in lanes %03b and no HAZARD",
                        variant ? "not committed" : "not written", cause, input_reading_lanes()));
      end
      expect_register(REG_RUN_COUNT, 32'(fault_run), "R1: RUN_COUNT up to the stale run");
    end
  endtask

  // review: R4 read during a run, R5 image written across a run boundary
  // and a write after COMMIT, R6 test modes after a fault
  task automatic test_review();
    bit          faulted;
    logic [31:0] status;
    logic [63:0] word;
    longint      next_tick;
    int          row;
    logic [63:0] kept_variable [3];
    logic [63:0] kept_active [3];
    logic [63:0] kept_inactive [3];
    logic        bank_before;
    logic [31:0] date_before;
    logic [31:0] date_after;
    load_case("short");
    reset_chip();
    load_memories(0);
    start_runs(8'hFF, 0, 40);
    wait_swap(faulted);
    write_image(1, 0, input_rows);
    commit_image();
    wait_runs(1, faulted);
    check(!faulted, "fault in run 0");
    check_run(0);
    period_check = 1;
    wait_cycles(tick_period() / 2 + 300);
    if (!phase_known()) begin
      fail("divider phase unknown");
      finish_run();
    end

    // R4: a row that the program writes, read while run 1 is in progress
    row = -1;
    for (int s = 0; s <= last_step && row < 0; s++)
      if (program_words[s][43] && program_words[s][42:35] < 8'hE0)
        row = program_words[s][42:35];
    if (row < 0) begin
      fail("R4: the short case's lane 0 writes no variable");
      row = 0;
    end
    next_tick = tick_edge_before(edge_count) + tick_period();
    frame_at_edge(next_tick + 3 + last_step / 2, READ_MEM, mem_address(MEM_VARIABLE, 0, row), 64'h0);
    for (int poll = 0; poll < 4 && !(reply_valid() && reply[71:64] == 8'(row)); poll++)
      spi_frame(NOP, 16'h0, 64'h0);
    check(reply_valid() && reply[71:64] == 8'(row), "R4: read during a run never became valid");
    word = reply[63:0];
    check(word == expected_row(0, 1, row), $sformatf("R4: row 0x%02h read during run 1 gives 0x%016h, expected 0x%016h",
                                                     row, word, expected_row(0, 1, row)));
    check(word[63:48] == run_date(1), "R4: write date is not that of run 1");
    wait_runs(2, faulted);
    check_run(1);

    // R5: the first row of image 3 is decoded inside run 2 and waits for
    // its end, the rest follows the run, and run 3 must see one image.
    write_image(2, 0, input_rows);
    commit_image();
    next_tick = tick_edge_before(edge_count) + tick_period();
    frame_at_edge(next_tick + 3 + last_step / 2, WRITE_MEM, mem_address(MEM_VARIABLE, 0, 8'hF0), image_word(0, 3, 0));
    spi_frame(NOP, 16'h0, 64'h0);
    check(!reply_rejected(), "R5: input write during a run rejected");
    for (int l = 0; l < lanes; l++)
      for (int i = 0; i < input_rows; i++)
        if (l != 0 || i != 0)
          mem_write(MEM_VARIABLE, l, 8'hF0 + i, image_word(l, 3, i));
    commit_image();
    wait_runs(3, faulted);
    check(!faulted, "fault in run 2");
    check_run(2);

    // A write into the input window after COMMIT and before the swap
    read_status(status);
    check(status[ST_COMMIT_PENDING], "COMMIT_PENDING not set after COMMIT");
    mem_write(MEM_VARIABLE, 0, 8'hF0, 64'hFFFF_0000_0000_0001);
    spi_frame(NOP, 16'h0, 64'h0);
    check(reply_rejected(), "input write while COMMIT_PENDING not rejected");
    read_status(status);
    check(status[ST_WRITE_REJECTED], "WRITE_REJECTED not set");
    reg_write(REG_FLAG_CLEAR, 32'h1);
    read_status(status);
    check(!status[ST_WRITE_REJECTED], "FLAG_CLEAR did not clear WRITE_REJECTED");

    // A DATE write while RUN_ENABLE is set. A tick may come between the
    // reads, so the date may also have moved on by one.
    reg_read(REG_DATE, date_before);
    reg_write(REG_DATE, 32'(date_before[15:0] ^ 16'h5A5A));
    spi_frame(NOP, 16'h0, 64'h0);
    check(reply_rejected(), "DATE write with RUN_ENABLE set not rejected");
    read_status(status);
    check(status[ST_WRITE_REJECTED], "WRITE_REJECTED not set by a DATE write with RUN_ENABLE set");
    reg_read(REG_DATE, date_after);
    check(date_after == date_before || date_after == date_before + 32'd1,
          $sformatf("DATE reads 0x%04h after a rejected write, 0x%04h before it", date_after, date_before));
    reg_write(REG_FLAG_CLEAR, 32'h1);
    wait_runs(4, faulted);
    check(!faulted, "run 3 faulted after a rejected input write");
    check_run(3);
    period_check = 0;

    // R6: a fault, then a pass through test mode, then the self-test
    reg_write(REG_CONTROL, control_word(0));
    wait_fault(3 * tick_period());
    wait_fault_pin(100);
    expect_stopped("R6 missed run");
    read_status(status);
    bank_before = status[ST_ACTIVE_BANK];
    for (int l = 0; l < lanes; l++) begin
      mem_read(MEM_VARIABLE, l, row, kept_variable[l]);
      mem_read(MEM_VARIABLE, l, 8'hE0, kept_active[l]);
      mem_read(MEM_VARIABLE, l, 8'hF0, kept_inactive[l]);
    end

    // The memories are disabled in the test modes, so scan data and a
    // self-test request made there must leave every row as it was.
    tck_running = 1;
    test_mode = 1'b1;
    fork
      while (test_mode) begin
        #40.0;
        scan_in = 8'($urandom);
      end
    join_none
    #100.0;
    scan_en = 1'b1;
    #(1000 * 40.0);
    mbist_en = 1'b1;
    #(1500 * 40.0);
    scan_en = 1'b0;
    #(1500 * 40.0);
    mbist_en = 1'b0;
    #(1000 * 40.0);
    scan_en = 1'b1;
    #(1000 * 40.0);
    scan_en = 1'b0;
    #200.0;
    leave_test_mode();
    scan_in = 8'h00;

    // The reset on the way out ends in functional mode, so it may clear
    // TEST_ENTRY as well. Either way nothing of the scanned state may show:
    // no output runs, and every register holds its reset value with at most
    // the test-entry fault latched.
    repeat (3) begin
      wait_cycles(2000);
      check(vital_out === 8'h00, "R6: vital_out not low after leaving test mode");
    end
    check(first_vital_high == 0, "R6: vital_out ran after leaving test mode");
    read_status(status);
    check(status[9:0] == 10'h000 || status[9:0] == 10'h081,
          $sformatf("R6: STATUS after leaving test mode 0x%08h", status));
    check(fault_n === !status[ST_FAULT], "R6: fault_n does not follow FAULT after leaving test mode");
    $display("NOTE fault %s by the reset that left test mode", status[ST_FAULT] ? "kept" : "cleared");
    expect_fault_cause(status[ST_FAULT] ? 32'h0000_0004 : 32'h0, 32'hFFFF_FFFF, "R6: after leaving test mode");
    expect_register(REG_CONTROL, 32'h0, "R6: CONTROL after leaving test mode");
    expect_register(REG_DATE, 32'h0, "R6: DATE after leaving test mode");
    expect_register(REG_OUTPUT_ENABLE, 32'h0, "R6: OUTPUT_ENABLE after leaving test mode");
    expect_register(REG_SIGNATURE, 32'h0, "R6: SIGNATURE after leaving test mode");
    expect_register(REG_RUN_COUNT, 32'h0, "R6: RUN_COUNT after leaving test mode");
    expect_register(REG_RUN_CYCLES, 32'h0, "R6: RUN_CYCLES after leaving test mode");

    // The reset leaves bank 0 active, so the host's input rows now show
    // the physical banks in reset order.
    for (int l = 0; l < lanes; l++) begin
      expect_row(MEM_PROGRAM, l, 0, program_words[l * 256], "program row 0 after test mode");
      expect_row(MEM_PROGRAM, l, last_step, program_words[l * 256 + last_step], "last program row after test mode");
      expect_row(MEM_VARIABLE, l, row, kept_variable[l], "variable row after test mode");
      expect_row(MEM_VARIABLE, l, 8'hE0, bank_before ? kept_inactive[l] : kept_active[l], "input row 0xE0 after test mode");
      expect_row(MEM_VARIABLE, l, 8'hF0, bank_before ? kept_active[l] : kept_inactive[l], "input row 0xF0 after test mode");
    end
    expect_row(MEM_REFERENCE, 0, 0, {32'h0, reference_words[0]}, "reference row 0 after test mode");
    expect_row(MEM_REFERENCE, 0, last_step, {32'h0, reference_words[last_step]}, "last reference row after test mode");

    // The self-test needs no reset on the way out, so its fault must hold
    // until rst_n in functional mode.
    mbist_en = 1'b1;
    wait_cycles(500);
    mbist_en = 1'b0;
    repeat (3) begin
      wait_cycles(2000);
      expect_stopped("R6: after a self-test pulse");
    end
    read_status(status);
    check(status[ST_FAULT] && status[ST_TEST_ENTRY] && !status[ST_HEALTHY],
          $sformatf("R6: STATUS after a self-test pulse 0x%08h", status));
    expect_fault_cause(32'h0000_0004, 32'h0000_0004, "R6: after a self-test pulse");
    expect_stopped("R6: after a self-test pulse and the register reads");
    pulse_reset(reset_ns);
    wait_cycles(6);
    check(fault_n === 1'b1, "R6: fault_n not high after rst_n");
    read_status(status);
    check(status[9:0] == 10'h0, $sformatf("R6: STATUS after rst_n 0x%08h", status));
  endtask

  // wrap: runs across the date 65535 -> 0
  task automatic test_wrap();
    bit faulted;
    load_case("wrap");
    reset_chip();
    load_memories(0);
    start_runs(8'hFF, 0, 20);
    do_runs(0, run_total, -1, -1, faulted);
    check(!faulted, "fault across the date wrap");
    reg_write(REG_CONTROL, control_word(0));
    expect_register(REG_DATE, 32'(run_date(run_total - 1)), "DATE after the wrap case");
    expect_fault_cause(32'h0, 32'hFFFF_FFFF, "wrap case");
  endtask

  // missed_run: no outputs before the first matching run, then a tick with
  // RUN_ENABLE clear
  task automatic test_missed_run();
    bit          faulted;
    logic [31:0] status;
    longint      clear_edge;
    longint      first_tick;
    longint      stop_edge;
    realtime     response_time;
    load_case("short");
    reset_chip();
    reg_write(REG_OUTPUT_ENABLE, 32'hFF);
    load_memories(0);
    check(first_vital_high == 0, "vital_out ran before any run");
    start_runs(8'hFF, 0, 20);
    do begin
      response_time = $realtime;
      read_status(status);
      if (!status[ST_ARMED])
        check(first_vital_high == 0 || first_vital_high > response_time - 200.0, "vital_out ran before ARMED");
    end while (!status[ST_ARMED] && !status[ST_FAULT] && edge_count < 3 * tick_period() + 200000);
    check(status[ST_ARMED], "never ARMED");
    wait_swap(faulted);
    wait_runs(1, faulted);
    check(!faulted, "fault in run 0");
    period_check = 1;
    reg_write(REG_CONTROL, control_word(0));
    clear_edge = edge_count + 20;
    wait_fault_pin(3 * tick_period());
    stop_edge = fault_fall_edge;
    expect_stopped("missed run");
    expect_fault_cause(32'h0000_0002, 32'h00FF_0777, "missed run");
    if (phase_known()) begin
      first_tick = tick_edge_before(clear_edge) + tick_period();
      $display("NOTE RUN_ENABLE cleared by edge %0d, ticks at %0d and %0d, fault_n falls at %0d",
               clear_edge, first_tick, first_tick + tick_period(), stop_edge);
      check(stop_edge > first_tick + tick_period() && stop_edge <= first_tick + tick_period() + 16,
            "MISSED_RUN not latched at the first tick without a matching run since the tick before it");
    end else
      fail("divider phase unknown, missed-run timing not checked");
    period_check = 0;
  endtask

  // hazard: a read inside the hazard window
  task automatic test_hazard();
    logic [31:0] cause;
    bit          faulted;
    load_case("hazard");
    reset_chip();
    load_memories(0);
    start_runs(8'hFF, 0, 20);
    do_runs(0, fault_run + 1, -1, -1, faulted);
    if (!faulted)
      wait_fault(3 * tick_period());
    wait_fault_pin(100);
    expect_stopped("hazard");
    reg_read(REG_FAULT_CAUSE, cause);
    check(cause[10:8] == hazard_lanes(), $sformatf("FAULT_CAUSE 0x%08h, expected HAZARD in lanes %03b", cause, hazard_lanes()));
    check(cause[2:1] == 2'b00 && cause[6:4] == 3'b000, $sformatf("hazard case: unexpected cause, FAULT_CAUSE 0x%08h", cause));
    // The value read inside the window is undefined, so the hazard run
    // itself may still match.
    reg_read(REG_RUN_COUNT, cause);
    check(cause == 32'(fault_run) || cause == 32'(fault_run + 1), $sformatf("RUN_COUNT in the hazard case reads %0d", cause));
  endtask

  // A program that needs no inputs. Every step loads a constant A*x with
  // the static age, k = 1 and no correction, so each lane result is A*x + D
  // and every reference row is 0. The same word with a correction of 1 gives
  // a signature of 1, so a run that reads it fails.
  localparam logic [47:0] CODE_A = 48'd2147483629;
  localparam int QUIET_LAST = 3;
  localparam int QUIET_ROW = 8'h10;
  localparam int ODD_ROW = 8'h80;

  function automatic logic [63:0] quiet_word(input logic [34:0] correction);
    return {2'd0, 8'd1, 2'd3, 8'(QUIET_ROW), 1'b0, 8'd0, correction};
  endfunction

  task automatic load_quiet_program();
    for (int l = 0; l < lanes; l++) begin
      for (int s = 0; s <= QUIET_LAST; s++)
        mem_write(MEM_PROGRAM, l, s, quiet_word(35'd0));
      mem_write(MEM_PROGRAM, l, ODD_ROW, quiet_word(35'd1));
      mem_write(MEM_VARIABLE, l, QUIET_ROW, {16'h0, CODE_A * 48'(l + 1)});
    end
    for (int s = 0; s <= QUIET_LAST; s++)
      mem_write(MEM_REFERENCE, 0, s, 64'h0);
    last_step = QUIET_LAST;
  endtask

  // sharing: host memory requests that reach the sequencer around a tick.
  // Each one is either carried out before the run, which then starts late,
  // or waits for the run's end. Either way the access must act on its own
  // row and the run must still match.
  task automatic test_sharing();
    logic [63:0] odd_word [3];
    logic [31:0] status;
    longint      next_tick;
    longint      target;
    bit          faulted;
    int          lane;
    int          offset;
    reset_chip();
    load_quiet_program();
    for (int l = 0; l < lanes; l++)
      odd_word[l] = quiet_word(35'd1);
    tick_sel = 0;
    reg_write(REG_OUTPUT_ENABLE, 32'hFF);
    reg_write(REG_CONTROL, control_word(1));
    wait_runs(1, faulted);
    check(!faulted, "fault in the first run of the quiet program");
    period_check = 1;
    count_check = 1;
    wait_cycles(1200);
    if (!phase_known()) begin
      fail("divider phase unknown, no request placed at a tick");
      finish_run();
    end

    // The frame's last SCK edge lands from 2 cycles after the tick edge to
    // 29 cycles before it, which covers the crossing into clk. Each offset
    // takes a read and a write, and the lanes take turns.
    for (int attempt = 0; attempt < 64; attempt++) begin
      offset = 2 - attempt / 2;
      lane = attempt % lanes;
      next_tick = tick_edge_before(edge_count) + tick_period();
      target = next_tick + offset;
      while (edge_at(target) - 4500.0 < $realtime + 100.0 || edge_at(target) - 4500.0 < cs_rise_time + 100.0)
        target += tick_period();
      if (attempt % 2 == 0) begin
        frame_at_edge(target, READ_MEM, mem_address(MEM_PROGRAM, lane, ODD_ROW), 64'h0);
        wait_cycles(400);
        spi_frame(NOP, 16'h0, 64'h0);
        check(reply_valid() && reply[71:64] == 8'(ODD_ROW) && reply[63:0] == odd_word[lane],
              $sformatf("read of lane %0d program row 0x%02h from a frame ending %0d cycles from a tick: %s 0x%016h",
                        lane, ODD_ROW, offset, reply_valid() ? "data" : "no data", reply[63:0]));
      end else begin
        odd_word[lane] = quiet_word(35'(attempt + 1));
        frame_at_edge(target, WRITE_MEM, mem_address(MEM_PROGRAM, lane, ODD_ROW), odd_word[lane]);
        wait_cycles(400);
      end
    end
    period_check = 0;
    count_check = 0;

    read_status(status);
    check(!status[ST_FAULT] && status[ST_HEALTHY], $sformatf("STATUS after requests at ticks 0x%08h", status));
    expect_fault_cause(32'h0, 32'hFFFF_FFFF, "requests at ticks");
    for (int l = 0; l < lanes; l++) begin
      expect_row(MEM_PROGRAM, l, ODD_ROW, odd_word[l], "program row written at a tick");
      for (int s = 0; s <= QUIET_LAST; s++)
        expect_row(MEM_PROGRAM, l, s, quiet_word(35'd0), "program row next to one written at a tick");
    end
  endtask

  // mbist: the self-test, then the frame phase on mbist_done in test mode
  task automatic test_mbist();
    logic [31:0] status;
    longint      start_edge;
    longint      done_edge;
    reset_chip();
    for (int l = 0; l < lanes; l++) begin
      mem_write(MEM_PROGRAM, l, 8'h00, pattern(500 + l));
      mem_write(MEM_PROGRAM, l, 8'hA5, pattern(510 + l));
      mem_write(MEM_VARIABLE, l, 8'h00, pattern(520 + l));
      mem_write(MEM_VARIABLE, l, 8'hA5, pattern(530 + l));
    end
    mem_write(MEM_REFERENCE, 0, 8'h00, {32'h0, pattern(540)});
    mem_write(MEM_REFERENCE, 0, 8'hA5, {32'h0, pattern(541)});
    // mbist_en rises between edges and the pins are sampled at falling
    // edges, so the count does not depend on the order of events at an edge.
    // It counts the edges from the one that first samples mbist_en high to
    // the one that raises mbist_done, both included.
    @(negedge clk);
    mbist_en = 1'b1;
    start_edge = edge_count + 1;
    while (mbist_done !== 1'b1 && edge_count < start_edge + 9000) begin
      @(negedge clk);
      check(mbist_fail !== 1'b1, "mbist_fail rose");
    end
    done_edge = edge_count;
    check(mbist_done === 1'b1, "mbist_done not high within 9000 cycles");
    check(done_edge - start_edge + 1 == MBIST_CYCLES,
          $sformatf("self-test took %0d cycles, not %0d", done_edge - start_edge + 1, MBIST_CYCLES));
    $display("FIGURE mbist_cycles %0d", done_edge - start_edge + 1);
    reg_read(REG_STATUS, status);
    check(status[ST_MBIST_DONE] && !status[ST_MBIST_FAIL] && status[ST_TEST_ENTRY] && status[ST_FAULT],
          $sformatf("STATUS during the self-test 0x%08h", status));
    expect_fault_cause(32'h0000_0004, 32'h0000_0004, "self-test");
    spi_frame(READ_MEM, mem_address(MEM_PROGRAM, 0, 0), 64'h0);
    spi_frame(NOP, 16'h0, 64'h0);
    check(reply_rejected() && !reply_valid(), "memory read during the self-test not rejected");
    check(mbist_fail === 1'b0, "mbist_fail high after the self-test");
    check(mbist_done === 1'b1, "mbist_done fell while mbist_en was high");
    mbist_en = 1'b0;
    wait_cycles(4);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "mbist_done or mbist_fail high after mbist_en fell");
    expect_stopped("after the self-test");

    // The last two March C- elements write 0 to every row and read it back,
    // so a complete self-test leaves every word 0.
    for (int l = 0; l < lanes; l++)
      for (int row = 0; row < 256; row += 8'hA5) begin
        expect_row(MEM_PROGRAM, l, row, 64'h0, "program row after the self-test");
        expect_row(MEM_VARIABLE, l, row, 64'h0, "variable row after the self-test");
      end
    for (int row = 0; row < 256; row += 8'hA5)
      expect_row(MEM_REFERENCE, 0, row, 64'h0, "reference row after the self-test");

    // Frame marker in test mode. After rst_n the third tck edge ends a
    // frame, so counting edges from its rise, mbist_done toggles on edges
    // 3 mod 4 in capture and 0 mod 4 in shift. The reset is released at two
    // tck phases to show that the phase counter starts the same way.
    for (int trial = 0; trial < 2; trial++) begin
      logic previous;
      int   toggles [2];
      test_mode = 1'b1;
      tck_running = 1;
      scan_en = 1'b0;
      @(posedge tck);
      #(3.0 + 4.0 * trial);
      pulse_reset(reset_ns);
      #1.0;
      check(mbist_done === 1'b0, "mbist_done not low after reset in test mode");
      previous = mbist_done;
      for (int mode = 0; mode < 2; mode++) begin
        toggles[mode] = 0;
        scan_en = mode[0];
        for (int edge_index = 48 * mode + 1; edge_index <= 48 * mode + 48; edge_index++) begin
          @(posedge tck);
          #1.0;
          check(!$isunknown(mbist_done), "mbist_done unknown in test mode");
          if (mbist_done !== previous) begin
            toggles[mode]++;
            // The frame in which scan_en changes still runs in the old mode.
            check(edge_index % 4 == (mode ? 0 : 3) || (mode == 1 && edge_index <= 52 && edge_index % 4 == 3),
                  $sformatf("mbist_done toggled on tck edge %0d after reset (scan_en %0d)", edge_index, mode));
          end
          previous = mbist_done;
        end
      end
      check(toggles[0] >= 11, $sformatf("mbist_done toggled %0d times in 48 tck edges of capture", toggles[0]));
      check(toggles[1] >= 10, $sformatf("mbist_done toggled %0d times in 48 tck edges of shift", toggles[1]));
      scan_en = 1'b0;
      #40.0;
    end
    leave_test_mode();
    reset_chip();
  endtask

  // Dispatch and watchdog
  initial begin
    real watchdog_ms;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    reset_ns = 60.0;
    if (8.0 * period_ns > reset_ns)
      reset_ns = 8.0 * period_ns;
    watchdog_ms = 30.0;
    fork
      begin
        #(watchdog_ms * 1.0e6);
        fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ms));
        finish_run();
      end
    join_none
    $display("NOTE run %s", test_name);

    // Power-up reset. An asynchronous reset acts only on an edge, so rst_n
    // starts high and falls before the first clk edge. The SPI frame logic is
    // also held in reset by spi_cs_n high, and spi_sck does not run, so
    // spi_cs_n is taken low for a moment first to give that reset an edge too.
    #0.5;
    spi_cs_n = 1'b0;
    #0.5;
    rst_n = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;

    // From a random start the output reset may already be low, and then it
    // has no edge of its own, so the outputs are checked after the first clk
    // edge in reset instead of at once.
    @(negedge clk);
    check(vital_out === 8'h00 && fault_n === 1'b0, "vital_out or fault_n not low at the first clk edge of the power-up reset");
    case (test_name)
      "workload": test_workload();
      "fault_latency": test_fault_latency();
      "reset_single": test_reset_single();
      "reset_transfer": test_reset_transfer();
      "reset_random": test_reset_random();
      "stale": test_stale();
      "review": test_review();
      "wrap": test_wrap();
      "missed_run": test_missed_run();
      "hazard": test_hazard();
      "mbist": test_mbist();
      "sharing": test_sharing();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
