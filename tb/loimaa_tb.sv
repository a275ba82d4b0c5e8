// Top-level bench of loimaa: plays a case of tests/cases, or runs a reset test
module loimaa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CMD_DEPTH = 4096;
  localparam int STIM_DEPTH = 131072;
  localparam int EXP_DEPTH = 131072;
  localparam logic [79:0] CMD_EMPTY = {8'hff, 72'd0};
  localparam logic [63:0] STIM_EMPTY = 64'hbad0_c0de_bad0_c0de;
  localparam logic [31:0] EXP_EMPTY = 32'hbad0_c0de;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int ACK_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 200;

  // Register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] DELAY = 8'h02;
  localparam logic [7:0] STEP = 8'h03;
  localparam logic [7:0] TRACK = 8'h04;
  localparam logic [7:0] CORR = 8'h05;
  localparam logic [7:0] STATUS = 8'h06;
  localparam logic [7:0] RX_COUNT = 8'h07;
  localparam logic [7:0] CORR_PEAK = 8'h08;
  localparam logic [7:0] CORR_ROUNDS = 8'h09;
  localparam logic [7:0] OUT_SAT_COUNT = 8'h0a;
  localparam logic [7:0] SIDE0 = 8'h10;
  localparam logic [7:0] WDENSE = 8'h40;
  localparam logic [7:0] WSIDE = 8'h60;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] rx_i = 16'd0;
  logic [15:0] rx_q = 16'd0;
  logic        rx_valid = 1'b0;
  logic [15:0] ref_i = 16'd0;
  logic [15:0] ref_q = 16'd0;
  logic        ref_valid = 1'b0;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  loimaa dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_valid(rx_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .ref_valid(ref_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Monitors
  logic        armed = 1'b0;
  logic [31:0] expect_out = 32'd0;
  logic        expect_check = 1'b0;
  logic        expect_workload = 1'b0;
  int          expect_index = 0;
  int          stream_errors;
  int          stream_pending;
  int          stream_accepted;
  int          stream_outputs;
  int          max_latency;
  int          max_interval;
  int          port_errors;

  stream_monitor streams (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed),
    .bypass(test_mode),
    .rx_valid(rx_valid),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .expect_out(expect_out),
    .expect_check(expect_check),
    .expect_workload(expect_workload),
    .expect_index(expect_index),
    .errors(stream_errors),
    .pending(stream_pending),
    .accepted(stream_accepted),
    .outputs(stream_outputs),
    .max_latency(max_latency),
    .max_interval(max_interval)
  );

  reg_monitor port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rst_n(rst_n),
    .armed(armed),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .errors(port_errors)
  );

  // Plusargs
  function automatic real clk_period_from_plusargs();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 7.299;
    return value;
  endfunction

  function automatic int seed_from_plusargs();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(inout logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (stream * 32'h85eb_ca6b);
    if (state == 32'd0)
      state = 32'd1;
    for (int i = 0; i < 8; i++)
      void'(next_random(state));
    return state;
  endfunction

  // Clocks
  real    clk_period_ns = 7.299;
  real    last_clk_rise_ns = 0.0;
  longint clk_cycles = 0;
  longint reg_edges = 0;

  initial begin : clk_source
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(clk_period_from_plusargs() * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_cycles = clk_cycles + 1;
      last_clk_rise_ns = $realtime;
      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts at a phase of its own, moved by the seed
  initial begin : reg_clk_source
    real offset_ns;
    offset_ns = 1.37 + (seed_from_plusargs() % 13) * 2.9;
    #(offset_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_edges = reg_edges + 1;
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // Errors and verdict
  string test_name = "";
  int    bench_errors = 0;

  function automatic int total_errors();
    return bench_errors + stream_errors + port_errors;
  endfunction

  function automatic void complain(string message);
    bench_errors = bench_errors + 1;
    if (bench_errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run(input bit print_interval);
    repeat (16) @(posedge clk);
    if (stream_pending != 0)
      complain($sformatf("%0d received samples still without a cancelled sample", stream_pending));
    $display("run %s: %0d cycles, %0d cancelled samples, %0d errors", test_name, clk_cycles, stream_outputs,
             total_errors());
    $display("FIGURE cycles %0d", clk_cycles);
    if (stream_outputs > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (print_interval)
      $display("FIGURE output_interval_cycles %0d", max_interval);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  task automatic stop_on_errors();
    if (total_errors() > ERROR_LIMIT) begin
      $display("stopping after %0d errors", total_errors());
      finish_run(1'b0);
    end
  endtask

  // Register port driver, four-phase on reg_clk
  task automatic register_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int waited;
    read_data = 32'd0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        complain("reg_ack stays high before a transfer");
        return;
      end
    end
    @(negedge reg_clk);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      complain($sformatf("no reg_ack for %s of 0x%h", write ? "write" : "read", address));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    if (write && read_data != 32'd0)
      complain($sformatf("reg_rdata %h during the acknowledge of a write to 0x%h", read_data, address));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      complain($sformatf("reg_ack stays high after the transfer to 0x%h", address));
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_transfer(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string context_text);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) != (expected & mask))
      complain($sformatf("%s: register 0x%h reads %h, expected %h (mask %h)", context_text, address, value,
                         expected, mask));
  endtask

  // Resets at the start of a run
  task automatic reset_both(input real hold_ns);
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    armed = 1'b1;
    #(hold_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
  endtask

  // Case files
  logic [79:0] cmd_mem [CMD_DEPTH];
  logic [63:0] stim_mem [STIM_DEPTH];
  logic [31:0] exp_mem [EXP_DEPTH];

  task automatic load_case(input string name);
    for (int i = 0; i < CMD_DEPTH; i++)
      cmd_mem[i] = CMD_EMPTY;
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = STIM_EMPTY;
    for (int i = 0; i < EXP_DEPTH; i++)
      exp_mem[i] = EXP_EMPTY;
    $readmemh({"tests/cases/", name, ".cmd"}, cmd_mem);
    $readmemh({"tests/cases/", name, ".stim"}, stim_mem);
    $readmemh({"tests/cases/", name, ".exp"}, exp_mem);
    if (cmd_mem[0] == CMD_EMPTY)
      complain($sformatf("tests/cases/%s.cmd holds no command", name));
    if (stim_mem[0] == STIM_EMPTY)
      complain($sformatf("tests/cases/%s.stim holds no sample", name));
    if (exp_mem[0] == EXP_EMPTY)
      complain($sformatf("tests/cases/%s.exp holds no sample", name));
  endtask

  // Rough length of a case, for the watchdog
  function automatic real case_length_ns();
    real cycles;
    real transfers;
    logic [7:0] op;
    logic [31:0] count;
    logic [31:0] arg;
    cycles = 0.0;
    transfers = 0.0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      op = cmd_mem[i][79:72];
      count = cmd_mem[i][63:32];
      arg = cmd_mem[i][31:0];
      if (op == 8'h00 || op > 8'h05)
        break;
      if (op == 8'h01 || op == 8'h02)
        transfers += 1.0;
      if (op == 8'h03)
        cycles += (real'(count) + 64.0) * (real'(arg[7:0]) + (arg[17] ? 4.0 : 0.0) + 1.0);
      if (op == 8'h04)
        cycles += real'(count);
    end
    return cycles * clk_period_ns + transfers * 30.0 * REG_PERIOD_NS;
  endfunction

  // Stream player
  int   rx_next = 0;
  int   ref_next = 0;
  int   lead = 0;
  logic lead_known = 1'b0;
  logic case_broken = 1'b0;
  logic [31:0] idle_state = 32'd1;

  task automatic scramble_idle_data();
    logic [31:0] value;
    value = next_random(idle_state);
    rx_i <= value[15:0];
    rx_q <= value[31:16];
    value = next_random(idle_state);
    ref_i <= value[15:0];
    ref_q <= value[31:16];
  endtask

  // One strobe slot, entered at a falling edge of clk
  task automatic send_slot(input logic with_rx, input logic with_ref, input int gap, input logic check,
                           input logic workload);
    logic [63:0] word;
    if (with_ref) begin
      word = stim_mem[ref_next];
      if (word == STIM_EMPTY) begin
        complain($sformatf("tests/cases/%s.stim holds no reference sample %0d", test_name, ref_next));
        case_broken = 1'b1;
        return;
      end
      ref_i <= word[63:48];
      ref_q <= word[47:32];
      ref_valid <= 1'b1;
      ref_next++;
    end
    if (with_rx) begin
      word = stim_mem[rx_next];
      if (word == STIM_EMPTY) begin
        complain($sformatf("tests/cases/%s.stim holds no received sample %0d", test_name, rx_next));
        case_broken = 1'b1;
        return;
      end
      if (check && exp_mem[rx_next] == EXP_EMPTY) begin
        complain($sformatf("tests/cases/%s.exp holds no sample %0d", test_name, rx_next));
        case_broken = 1'b1;
        return;
      end
      rx_i <= word[31:16];
      rx_q <= word[15:0];
      rx_valid <= 1'b1;
      expect_out <= exp_mem[rx_next];
      expect_check <= check;
      expect_workload <= workload;
      expect_index <= rx_next;
      rx_next++;
    end
    @(negedge clk);
    rx_valid <= 1'b0;
    ref_valid <= 1'b0;
    scramble_idle_data();
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic play_stream(input int count, input logic [31:0] arg);
    int spacing;
    int gap;
    int slot;
    logic check;
    logic alternate;
    logic workload;
    spacing = int'(arg[7:0]);
    check = arg[16];
    alternate = arg[17];
    workload = arg[18];
    if (spacing < 4) begin
      complain($sformatf("STREAM with spacing %0d", spacing));
      case_broken = 1'b1;
      return;
    end
    slot = 0;
    @(negedge clk);
    if (!lead_known) begin
      lead = int'(arg[15:8]);
      lead_known = 1'b1;
      if (lead > 64) begin
        complain($sformatf("STREAM with a reference lead of %0d", lead));
        case_broken = 1'b1;
        return;
      end
      for (int i = 0; i < lead && !case_broken; i++) begin
        gap = (alternate && slot % 2 == 1) ? spacing + 4 : spacing;
        send_slot(1'b0, 1'b1, gap, 1'b0, 1'b0);
        slot++;
      end
    end
    for (int i = 0; i < count && !case_broken; i++) begin
      gap = (alternate && slot % 2 == 1) ? spacing + 4 : spacing;
      send_slot(1'b1, 1'b1, gap, check, workload);
      slot++;
      if (i % 256 == 255)
        stop_on_errors();
    end
  endtask

  // Tracking marks: a FOLLOW command judges the DELAY read just before it, as 256 D + F, against the echo's
  // drift since the previous mark, which the case gives in 1/256 sample
  int   follow_marks;
  int   follow_first;
  int   follow_last;
  int   follow_last_sample;
  int   follow_drift;
  int   follow_phase_start;
  int   follow_phase_drift;
  int   delay_total;
  logic delay_fresh;

  task automatic follow_mark(input int line, input logic phase_end, input int drift, input int tolerance);
    int moved;
    int phase_moved;
    int blocks;
    if (!delay_fresh) begin
      complain($sformatf("command %0d: FOLLOW with no read of DELAY since the last STREAM", line));
      case_broken = 1'b1;
      return;
    end
    if (follow_marks > 0) begin
      moved = delay_total - follow_last;
      blocks = (rx_next - follow_last_sample) / 64 + 1;
      follow_drift += drift;
      follow_phase_drift += drift;
      if (moved > blocks || moved < -blocks)
        complain($sformatf("mark %0d at sample %0d: the tracker moved %0d/256 in %0d samples", follow_marks,
                           rx_next, moved, rx_next - follow_last_sample));
      if (delay_total - follow_first - follow_drift > tolerance
          || follow_first + follow_drift - delay_total > tolerance)
        complain($sformatf("mark %0d at sample %0d: DELAY moved %0d/256 since mark 0, the echo %0d/256 (limit %0d)",
                           follow_marks, rx_next, delay_total - follow_first, follow_drift, tolerance));
      if (phase_end) begin
        phase_moved = delay_total - follow_phase_start;
        if ((follow_phase_drift > 0 && phase_moved <= 0) || (follow_phase_drift < 0 && phase_moved >= 0))
          complain($sformatf("mark %0d at sample %0d: DELAY moved %0d/256 while the echo drifted %0d/256",
                             follow_marks, rx_next, phase_moved, follow_phase_drift));
      end
      $display("follow mark %0d at sample %0d: DELAY moved %0d/256 since mark 0, the echo %0d/256", follow_marks,
               rx_next, delay_total - follow_first, follow_drift);
    end else
      follow_first = delay_total;
    if (follow_marks == 0 || phase_end) begin
      follow_phase_start = delay_total;
      follow_phase_drift = 0;
    end
    follow_last = delay_total;
    follow_last_sample = rx_next;
    follow_marks++;
  endtask

  task automatic play_case(input string name, inout logic workload_seen);
    logic [7:0]  op;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] arg;
    logic [31:0] data;
    logic        ended;
    real         limit_ns;

    load_case(name);
    if (total_errors() != 0)
      finish_run(1'b0);
    limit_ns = 2.0 * case_length_ns() + 50000.0;
    fork
      begin
        #(limit_ns);
        complain($sformatf("watchdog: the case %s did not end within %0.0f ns", name, limit_ns));
        finish_run(1'b0);
      end
    join_none

    reset_both(200.0);
    rx_next = 0;
    ref_next = 0;
    lead_known = 1'b0;
    ended = 1'b0;
    follow_marks = 0;
    follow_drift = 0;
    delay_fresh = 1'b0;
    for (int line = 0; line < CMD_DEPTH && !case_broken && !ended; line++) begin
      op = cmd_mem[line][79:72];
      address = cmd_mem[line][71:64];
      value = cmd_mem[line][63:32];
      arg = cmd_mem[line][31:0];
      case (op)
        8'h00: ended = 1'b1;
        8'h01: register_write(address, value);
        8'h02: begin
          register_read(address, data);
          if ((data & arg) != (value & arg))
            complain($sformatf("command %0d: register 0x%h reads %h, expected %h (mask %h) after %0d samples",
                               line, address, data, value, arg, rx_next));
          if (address == DELAY) begin
            delay_total = int'(data[8:0]) * 256 + int'(data[23:16]);
            delay_fresh = 1'b1;
          end
        end
        8'h03: begin
          delay_fresh = 1'b0;
          play_stream(int'(value), arg);
          if (arg[18])
            workload_seen = 1'b1;
        end
        8'h04: repeat (int'(value)) @(posedge clk);
        8'h05: follow_mark(line, address[0], int'(value), int'(arg));
        default: begin
          complain($sformatf("command %0d: unknown operation %h", line, op));
          case_broken = 1'b1;
        end
      endcase
      stop_on_errors();
    end
    if (!ended && !case_broken)
      complain($sformatf("tests/cases/%s.cmd has no END within %0d commands", name, CMD_DEPTH));
    if (case_broken)
      finish_run(1'b0);

    // Delay line reads (specification, "Delay line"): every legal stream is served in time
    register_read(STATUS, data);
    if (data[3])
      complain($sformatf("case %s: STATUS.underrun set after %0d samples", name, rx_next));
    disable fork;
  endtask

  // The case of +test, then the case of +then if given, then the directed streams that +corr_stop asks for
  task automatic play_cases();
    string second;
    logic  workload_seen;
    workload_seen = 1'b0;
    play_case(test_name, workload_seen);
    if ($value$plusargs("then=%s", second))
      play_case(second, workload_seen);
    if ($test$plusargs("corr_stop")) begin
      fork
        begin
          #(2.0e6);
          complain("watchdog: the correlator stops did not end within 2 ms");
          finish_run(1'b0);
        end
      join_none
      run_corr_stop();
      disable fork;
    end
    if ($test$plusargs("sat_count")) begin
      fork
        begin
          #(4.0e6);
          complain("watchdog: the saturation count did not end within 4 ms");
          finish_run(1'b0);
        end
      join_none
      run_saturation_count();
      disable fork;
    end
    finish_run(workload_seen);
  endtask

  // Register state that the reset tests expect
  int          dense_taps = 8;
  logic [4:0]  shadow_enables;
  logic [8:0]  shadow_bulk;
  logic [7:0]  shadow_frac;
  logic [3:0]  shadow_step_dense;
  logic [3:0]  shadow_step_side;
  logic [7:0]  shadow_threshold;
  logic [4:0]  shadow_segments;
  logic [15:0] shadow_corr_threshold;
  logic [7:0]  shadow_side [4];

  task automatic shadow_reset();
    shadow_enables = 5'd0;
    shadow_bulk = 9'd16;
    shadow_frac = 8'd0;
    shadow_step_dense = 4'd4;
    shadow_step_side = 4'd4;
    shadow_threshold = 8'h20;
    shadow_segments = 5'd4;
    shadow_corr_threshold = 16'h0200;
    for (int s = 0; s < 4; s++)
      shadow_side[s] = 8'd0;
  endtask

  function automatic logic side_inside(input int s);
    int delay;
    delay = int'(shadow_bulk) + int'($signed(shadow_side[s]));
    return delay >= 15 && delay <= 442;
  endfunction

  function automatic logic [31:0] expected_register(input logic [7:0] address);
    logic [31:0] value;
    logic [8:0]  effective;
    int          tap;
    value = 32'd0;
    if (address == ID)
      value = {16'h4c49, 8'(dense_taps), 8'h02};
    else if (address == CTRL)
      value = {27'd0, shadow_enables};
    else if (address == DELAY)
      value = {8'd0, shadow_frac, 7'd0, shadow_bulk};
    else if (address == STEP)
      value = {20'd0, shadow_step_side, 4'd0, shadow_step_dense};
    else if (address == TRACK)
      value = {24'd0, shadow_threshold};
    else if (address == CORR)
      value = {shadow_corr_threshold, 11'd0, shadow_segments};
    else if (address == STATUS) begin
      for (int s = 0; s < 4; s++)
        value[8 + s] = !side_inside(s);
    end else if (address >= SIDE0 && address <= SIDE0 + 8'd3) begin
      tap = int'(address[1:0]);
      effective = {shadow_side[tap][7], shadow_side[tap]};
      value = {side_inside(tap), 6'd0, effective, 8'd0, shadow_side[tap]};
    end
    return value;
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      CTRL: return 32'h0000_011f;
      DELAY: return 32'h00ff_01ff;
      STEP: return 32'h0000_0f0f;
      TRACK: return 32'h0000_00ff;
      CORR: return 32'hffff_001f;
      STATUS: return 32'h0001_0f7f;
      RX_COUNT: return 32'h0000_ffff;
      CORR_PEAK: return 32'h01ff_ffff;
      CORR_ROUNDS: return 32'h0000_00ff;
      SIDE0, SIDE0 + 8'd1, SIDE0 + 8'd2, SIDE0 + 8'd3: return 32'h81ff_00ff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // Writes through the port and follows the write in the expected state
  task automatic program_register(input logic [7:0] address, input logic [31:0] value);
    register_write(address, value);
    if (address == CTRL)
      shadow_enables = value[4:0];
    else if (address == DELAY) begin
      shadow_bulk = value[8:0] < 9'd16 ? 9'd16 : value[8:0] > 9'd440 ? 9'd440 : value[8:0];
      shadow_frac = value[23:16];
    end else if (address == STEP) begin
      shadow_step_dense = value[3:0];
      shadow_step_side = value[11:8];
    end else if (address == TRACK)
      shadow_threshold = value[7:0];
    else if (address == CORR) begin
      shadow_segments = value[4:0] == 5'd0 ? 5'd1 : value[4:0] > 5'd16 ? 5'd16 : value[4:0];
      shadow_corr_threshold = value[31:16];
    end else if (address >= SIDE0 && address <= SIDE0 + 8'd3)
      shadow_side[address[1:0]] = value[7:0];
  endtask

  task automatic check_expected(input logic [7:0] address, input string context_text);
    check_register(address, expected_register(address), register_mask(address), context_text);
  endtask

  // Every register; RX_COUNT only while the streams pause
  task automatic check_all_registers(input string context_text, input logic with_count);
    logic [7:0] unmapped [6];
    unmapped = '{8'h0b, 8'h0f, 8'h14, 8'h3f, 8'h54, 8'h68};
    check_expected(ID, context_text);
    for (logic [7:0] address = CTRL; address <= OUT_SAT_COUNT; address++)
      if (address != RX_COUNT)
        check_expected(address, context_text);
    if (with_count)
      check_register(RX_COUNT, 32'(stream_accepted), 32'h0000_ffff, context_text);
    for (int s = 0; s < 4; s++)
      check_expected(SIDE0 + 8'(s), context_text);
    for (int k = 0; k < 20; k++)
      check_register(WDENSE + 8'(k), 32'd0, 32'hffff_ffff, context_text);
    for (int k = 0; k < 8; k++)
      check_register(WSIDE + 8'(k), 32'd0, 32'hffff_ffff, context_text);
    for (int i = 0; i < 6; i++)
      check_register(unmapped[i], 32'd0, 32'hffff_ffff, context_text);
  endtask

  task automatic check_id();
    logic [31:0] value;
    register_read(ID, value);
    if (value[31:16] != 16'h4c49 || value[7:0] != 8'h02 || value[15:8] < 8'd6 || value[15:8] > 8'd10)
      complain($sformatf("ID reads %h", value));
    else
      dense_taps = int'(value[15:8]);
  endtask

  // Background stream of the reset tests: with the canceller off, out equals rx. It runs through the
  // resets; the stream monitor knows which strobes the core takes.
  logic        stream_on = 1'b0;
  logic        stream_idle = 1'b1;
  logic        stream_check = 1'b1;
  logic        stream_ref_zero = 1'b0;
  int          stream_sent = 0;

  // One strobe of both streams, driven at a falling edge of clk and taken at the next rising one
  task automatic send_random_strobe(inout logic [31:0] state);
    logic [31:0] value;
    value = next_random(state);
    rx_i <= value[31:16];
    rx_q <= value[15:0];
    rx_valid <= 1'b1;
    expect_out <= value;
    expect_check <= stream_check;
    expect_workload <= 1'b0;
    expect_index <= stream_sent;
    value = stream_ref_zero ? 32'd0 : next_random(state);
    ref_i <= value[31:16];
    ref_q <= value[15:0];
    ref_valid <= 1'b1;
    stream_sent++;
    @(negedge clk);
    rx_valid <= 1'b0;
    ref_valid <= 1'b0;
    scramble_idle_data();
  endtask

  initial begin : background_stream
    logic [31:0] state;
    int gap;
    state = seed_state(seed_from_plusargs(), 2);
    forever begin
      stream_idle = 1'b1;
      wait (stream_on);
      stream_idle = 1'b0;
      while (stream_on) begin
        @(negedge clk);
        gap = random_range(state, 4, 7);
        send_random_strobe(state);
        repeat (gap - 2) @(negedge clk);
      end
    end
  end

  task automatic stream_start();
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    wait (stream_idle);
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_samples(input int count);
    int start;
    start = stream_accepted;
    while (stream_accepted - start < count)
      @(posedge clk);
  endtask

  // Transfer cut by a reset: watched rises of reg_ack
  logic        cut_active = 1'b0;
  real         cut_reset_ns = 0.0;
  logic        cut_unseen = 1'b0;
  longint      cut_reset_edge = 0;
  logic        ack_before_cut = 1'b0;
  logic [31:0] ack_before_data = 32'd0;
  int          ack_after_cut = 0;
  longint      ack_after_edges = 0;
  logic [31:0] ack_after_data = 32'd0;

  always @(posedge reg_ack) begin
    if (cut_active) begin
      if (cut_reset_ns == 0.0 || $realtime <= cut_reset_ns) begin
        ack_before_cut = 1'b1;
        ack_before_data = reg_rdata;
      end else begin
        ack_after_cut++;
        ack_after_edges = reg_edges - cut_reset_edge;
        ack_after_data = reg_rdata;
      end
    end
  end

  // Raises a request for the reg_clk edge of the given phase against clk (any, if phase_count is 0) and
  // asserts the resets after delay_clk rising edges of clk and a third of a cycle, for hold_ns. The host
  // gives the transfer up three reg_clk edges after they assert, the two of the clear's synchronizer and
  // the one of its action: an acknowledge that had already crossed before rst_n may still land in them
  // and then completes the transfer as usual. No acknowledge may come later, nor any after reg_rst_n.
  task automatic cut_transfer(input logic core_reset, input logic port_reset, input logic write,
                              input logic [7:0] address, input logic [31:0] data, input int delay_clk,
                              input real hold_ns, input int phase_index, input int phase_count,
                              output logic acked, output logic cut_early, output logic [31:0] acked_data);
    reset_transfer(core_reset, port_reset, write, address, data, delay_clk, hold_ns, phase_index, phase_count, 0,
                   acked, cut_early, acked_data);
  endtask

  event reset_cut;

  // The same, with a host that holds reg_req through the reset when release_edges is above zero. It lowers
  // reg_req so that the front end sees it low release_edges reg_clk edges after the edge that raised
  // reg_ack, or without an acknowledge, at the release_edges-th edge after the resets rise. From two edges
  // on the front end still sees the request while both domains run again, and the request must not act
  // again. A request that reg_rst_n meets before the front end's first edge after reg_req rises counts as
  // raised after the reset, so a host that holds it past the first edge waits for its reg_ack.
  task automatic reset_transfer(input logic core_reset, input logic port_reset, input logic write,
                                input logic [7:0] address, input logic [31:0] data, input int delay_clk,
                                input real hold_ns, input int phase_index, input int phase_count,
                                input int release_edges, output logic acked, output logic cut_early,
                                output logic [31:0] acked_data);
    real raise_ns;
    real clk_phase;
    logic dropped;
    logic released;
    longint ack_edge;
    longint release_edge;
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    do begin
      @(negedge reg_clk);
      clk_phase = ($realtime + REG_PERIOD_NS / 2.0 - last_clk_rise_ns) / clk_period_ns;
      clk_phase = clk_phase - $floor(clk_phase);
    end while (phase_count > 0 && $rtoi(clk_phase * phase_count) != phase_index);
    cut_active = 1'b1;
    cut_reset_ns = 0.0;
    cut_unseen = 1'b0;
    ack_before_cut = 1'b0;
    ack_after_cut = 0;
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    raise_ns = $realtime;
    dropped = 1'b0;
    released = 1'b0;
    waited = 0;
    ack_edge = -1;
    release_edge = 0;
    fork
      begin
        repeat (delay_clk + 1) @(posedge clk);
        #(clk_period_ns / 3.0);
        cut_reset_ns = $realtime;
        cut_reset_edge = reg_edges;
        if (core_reset)
          rst_n = 1'b0;
        if (port_reset)
          reg_rst_n = 1'b0;
        cut_unseen = port_reset && $realtime < raise_ns + REG_PERIOD_NS / 2.0;
        -> reset_cut;
        #(hold_ns);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        release_edge = reg_edges;
        released = 1'b1;
      end
      begin
        while (!dropped) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1 && ack_edge < 0)
            ack_edge = reg_edges;
          if (release_edges == 0)
            dropped = reg_ack === 1'b1 || (cut_reset_ns != 0.0 && reg_edges - cut_reset_edge >= 3);
          else if (cut_unseen && release_edges > 1)
            dropped = reg_ack === 1'b1;
          else if (ack_edge >= 0)
            dropped = reg_edges - ack_edge >= longint'(release_edges) - 1;
          else
            dropped = released && reg_edges - release_edge >= longint'(release_edges) - 1;
          waited++;
          if (waited > ACK_TIMEOUT) begin
            complain($sformatf("the host still holds its request to 0x%h", address));
            dropped = 1'b1;
          end
          if (dropped)
            reg_req <= 1'b0;
        end
      end
    join
    cut_active = 1'b0;
    // The front end registers reg_req at the rising edge after raise_ns; one clk period more is still too
    // early for the core to have executed it
    cut_early = cut_reset_ns < raise_ns + REG_PERIOD_NS / 2.0 + clk_period_ns;
    acked = ack_before_cut || ack_after_cut > 0;
    acked_data = ack_after_cut > 0 ? ack_after_data : ack_before_data;
    if (ack_after_cut > 0 && (port_reset || ack_after_edges > 2) && !(cut_unseen && release_edges > 1))
      complain($sformatf("reg_ack rose %0d reg_clk edges after %s asserted (%s 0x%h, reset %0d clk cycles in)",
                         ack_after_edges, port_reset ? "reg_rst_n" : "rst_n", write ? "write" : "read",
                         address, delay_clk));
  endtask

  // How the last cut transfer ended at the pins
  function automatic string cut_outcome();
    if (ack_after_cut > 0)
      return $sformatf("reg_ack %0d edges after the reset", ack_after_edges);
    return ack_before_cut ? "reg_ack before the reset" : "no reg_ack";
  endfunction

  // Random legal traffic on the register port while the streams pause, canceller and correlator left off
  task automatic random_register_traffic(inout logic [31:0] state, input int count);
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      value = next_random(state);
      case (random_range(state, 0, 8))
        0: program_register(CTRL, value & 32'h0000_0116);
        1: program_register(DELAY, value & 32'h00ff_01ff);
        2: program_register(STEP, value & 32'h0000_0f0f);
        3: program_register(TRACK, value & 32'h0000_00ff);
        4: program_register(CORR, value & 32'hffff_001f);
        5: program_register(SIDE0 + 8'(random_range(state, 0, 3)), value & 32'h0000_00ff);
        6: register_write(STATUS, 32'h0000_007f);
        default: begin
          address = value[0] ? CTRL : value[1] ? STEP : value[2] ? TRACK : CORR;
          register_read(address, data);
          if ((data & register_mask(address)) != (expected_register(address) & register_mask(address)))
            complain($sformatf("random traffic: register 0x%h reads %h, expected %h", address, data,
                               expected_register(address)));
        end
      endcase
    end
  endtask

  // Random legal transfers with any value, the canceller and correlator among them
  task automatic random_transfers(inout logic [31:0] state, input int count);
    logic [7:0] writable [10];
    writable = '{CTRL, DELAY, STEP, TRACK, CORR, STATUS, SIDE0, SIDE0 + 8'd1, SIDE0 + 8'd2, SIDE0 + 8'd3};
    for (int i = 0; i < count; i++)
      register_write(writable[random_range(state, 0, 9)], next_random(state));
  endtask

  task automatic program_nonreset();
    program_register(CTRL, 32'h0000_0006);
    program_register(DELAY, 32'h0040_0064);
    program_register(STEP, 32'h0000_0305);
    program_register(TRACK, 32'h0000_0050);
    program_register(CORR, 32'h0040_0003);
    program_register(SIDE0, 32'h0000_0005);
    program_register(SIDE0 + 8'd1, 32'h0000_00fd);
    program_register(SIDE0 + 8'd2, 32'h0000_007f);
    program_register(SIDE0 + 8'd3, 32'h0000_0080);
  endtask

  task automatic check_after_stream(input string context_text);
    wait_samples(24);
    check_all_registers(context_text, 1'b0);
    stream_stop();
    check_register(RX_COUNT, 32'(stream_accepted), 32'h0000_ffff, context_text);
  endtask

  // Strobes taken at the second and the sixth clk edge after rst_n rises, the streams otherwise idle: the
  // two edges of the release synchronizer drop the first, the core takes the second
  task automatic probe_release(inout logic [31:0] state, input real hold_ns);
    @(posedge clk);
    #(clk_period_ns / 3.0);
    rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    send_random_strobe(state);
    repeat (3) @(negedge clk);
    send_random_strobe(state);
    repeat (8) @(posedge clk);
    shadow_reset();
    check_register(RX_COUNT, test_mode ? 32'd2 : 32'd1, 32'h0000_ffff, "strobes at the second and sixth edge after rst_n");
  endtask

  task automatic run_resets();
    logic [31:0] state;
    logic [31:0] data;
    logic        acked;
    logic        early;
    real         minimum_ns;
    int          pick;
    state = seed_state(seed_from_plusargs(), 3);
    minimum_ns = 4.0 * (clk_period_ns > REG_PERIOD_NS ? clk_period_ns : REG_PERIOD_NS);
    fork
      begin
        #(3.0e6);
        complain("watchdog: the reset test did not end within 3 ms");
        finish_run(1'b0);
      end
    join_none

    // Both resets at the minimum length from the start state, asserted before the first edge of clk
    #(0.2 + random_range(state, 0, 1000) * clk_period_ns / 2500.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    armed = 1'b1;
    #(minimum_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    check_id();
    shadow_reset();
    check_all_registers("both resets from the start state", 1'b1);

    // Both together at the minimum length after random traffic
    stream_check = 1'b0;
    stream_start();
    random_transfers(state, random_range(state, 4, 12));
    wait_samples(random_range(state, 20, 200));
    #(random_range(state, 0, 7000) / 1000.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(minimum_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    stream_stop();
    stream_check = 1'b1;
    check_id();
    check_all_registers("both resets after random traffic", 1'b1);
    stream_start();
    wait_samples(64);
    stream_stop();
    check_register(RX_COUNT, 32'(stream_accepted), 32'h0000_ffff, "both resets after random traffic");
    probe_release(state, minimum_ns);

    // rst_n alone in mid-traffic, a write in flight
    program_nonreset();
    stream_start();
    check_after_stream("registers programmed");
    stream_start();
    wait_samples(24);
    cut_transfer(1'b1, 1'b0, 1'b1, STEP, 32'h0000_0707, random_range(state, 0, 70),
                 minimum_ns + random_range(state, 0, 240), 0, 0, acked, early, data);
    shadow_reset();
    check_expected(DELAY, "first access after rst_n in mid-traffic");
    check_after_stream("rst_n in mid-traffic");

    // After rst_n the delay line reads as zero. With the reference zero from the reset on, every regressor is
    // zero, so the weights stay at zero and each cancelled sample equals its received one, unless a sample
    // from before the reset leaks through the window or a side tap.
    stream_start();
    wait_samples(600);
    stream_stop();
    @(posedge clk);
    #(clk_period_ns / 3.0);
    rst_n = 1'b0;
    #(minimum_ns);
    rst_n = 1'b1;
    shadow_reset();
    stream_ref_zero = 1'b1;
    program_register(CTRL, 32'h0000_0003);
    program_register(DELAY, 32'h0080_012c);
    program_register(STEP, 32'h0000_0000);
    program_register(SIDE0, 32'h0000_007f);
    program_register(SIDE0 + 8'd1, 32'h0000_0080);
    program_register(SIDE0 + 8'd2, 32'h0000_0040);
    program_register(SIDE0 + 8'd3, 32'h0000_00c0);
    stream_start();
    wait_samples(400);
    stream_stop();
    check_all_registers("reference zero after rst_n, canceller on", 1'b1);
    stream_ref_zero = 1'b0;
    @(posedge clk);
    #(clk_period_ns / 3.0);
    rst_n = 1'b0;
    #(minimum_ns);
    rst_n = 1'b1;
    shadow_reset();

    // reg_rst_n alone in mid-traffic, a read in flight
    program_nonreset();
    stream_start();
    wait_samples(24);
    cut_transfer(1'b0, 1'b1, 1'b0, CTRL, 32'd0, random_range(state, 0, 70),
                 minimum_ns + random_range(state, 0, 240), 0, 0, acked, early, data);
    if (acked && data != expected_register(CTRL))
      complain($sformatf("read of CTRL cut by reg_rst_n returned %h", data));
    check_expected(CTRL, "first access after reg_rst_n in mid-traffic");
    check_after_stream("reg_rst_n in mid-traffic");

    // rst_n alone at the minimum length after random traffic
    random_register_traffic(state, random_range(state, 4, 12));
    stream_start();
    wait_samples(random_range(state, 0, 40));
    pick = random_range(state, 0, 3);
    cut_transfer(1'b1, 1'b0, 1'b1, pick == 0 ? STEP : pick == 1 ? TRACK : pick == 2 ? CORR : DELAY,
                 next_random(state) & 32'h00ff_0fff, random_range(state, 0, 70), minimum_ns, 0, 0, acked,
                 early, data);
    shadow_reset();
    check_expected(CTRL, "first access after rst_n at the minimum length");
    check_after_stream("rst_n at the minimum length");

    // reg_rst_n alone at the minimum length after random traffic
    random_register_traffic(state, random_range(state, 4, 12));
    stream_start();
    wait_samples(24);
    pick = random_range(state, 0, 3);
    cut_transfer(1'b0, 1'b1, 1'b0, pick == 0 ? STEP : pick == 1 ? TRACK : pick == 2 ? CORR : CTRL, 32'd0,
                 random_range(state, 0, 70), minimum_ns, 0, 0, acked, early, data);
    if (acked && data != expected_register(pick == 0 ? STEP : pick == 1 ? TRACK : pick == 2 ? CORR : CTRL))
      complain($sformatf("read cut by reg_rst_n returned %h", data));
    check_expected(CTRL, "first access after reg_rst_n at the minimum length");
    check_after_stream("reg_rst_n at the minimum length");

    // Both together at the minimum length, a write in flight
    random_register_traffic(state, random_range(state, 4, 12));
    stream_start();
    wait_samples(random_range(state, 0, 40));
    cut_transfer(1'b1, 1'b1, 1'b1, SIDE0 + 8'(random_range(state, 0, 3)), next_random(state) & 32'h0000_00ff,
                 random_range(state, 0, 70), minimum_ns, 0, 0, acked, early, data);
    shadow_reset();
    check_expected(DELAY, "first access after both resets at the minimum length");
    check_after_stream("both resets at the minimum length");
    if ($test$plusargs("held_core"))
      run_held_core();
    finish_run(1'b0);
  endtask

  // Directed streams after the cases: both at the full rate, the canceller off, so each cancelled sample
  // equals its received one. One slot, entered at a falling edge of clk.
  int directed_sent = 0;

  task automatic send_full_rate(input logic [31:0] rx_value, input logic [31:0] ref_value, input logic with_rx);
    send_directed(rx_value, ref_value, with_rx, rx_value, 1'b1);
  endtask

  task automatic send_directed(input logic [31:0] rx_value, input logic [31:0] ref_value, input logic with_rx,
                               input logic [31:0] expected, input logic check);
    if (with_rx) begin
      rx_i <= rx_value[31:16];
      rx_q <= rx_value[15:0];
      rx_valid <= 1'b1;
      expect_out <= expected;
      expect_check <= check;
      expect_workload <= 1'b0;
      expect_index <= directed_sent;
      directed_sent++;
    end
    ref_i <= ref_value[31:16];
    ref_q <= ref_value[15:0];
    ref_valid <= 1'b1;
    @(negedge clk);
    rx_valid <= 1'b0;
    ref_valid <= 1'b0;
    scramble_idle_data();
    repeat (3) @(negedge clk);
  endtask

  task automatic restart_directed();
    reset_both(200.0);
    shadow_reset();
    directed_sent = 0;
    @(negedge clk);
  endtask

  // A full-scale square tone, I and Q clipped, that turns over in 256 samples, so that every butterfly of
  // the first stage sees a full-scale difference
  function automatic logic [31:0] clipped_tone(input int n);
    real phase;
    phase = 2.0 * 3.14159265358979 * 25.5 / 256.0 * n;
    return {$cos(phase) >= 0.0 ? 16'h7fff : 16'h8000, $sin(phase) >= 0.0 ? 16'h7fff : 16'h8000};
  endfunction

  // The correlator stopped a few samples into the first forward transform of the clipped tone. Its clock
  // branch must still end the saturation pulse of the last butterfly: once STATUS is cleared with corr_en
  // off, fft_sat stays clear. Four stops a sample apart meet both cycles of a butterfly.
  task automatic run_corr_stop();
    logic [31:0] status;
    int          n;
    for (int stop = 3; stop <= 6; stop++) begin
      restart_directed();
      program_register(CORR, 32'h0064_0001);
      program_register(CTRL, 32'h0000_0008);
      @(negedge clk);
      for (n = 0; n < 4096 + 511 - 16 + stop; n++)
        send_full_rate(clipped_tone(n), clipped_tone(n), 1'b1);
      program_register(CTRL, 32'h0000_0000);
      @(negedge clk);
      repeat (64) begin
        send_full_rate(clipped_tone(n), clipped_tone(n), 1'b1);
        n++;
      end
      repeat (16) @(posedge clk);
      register_read(STATUS, status);
      if (!status[2])
        complain($sformatf("the clipped tone set no fft_sat (STATUS %h)", status));
      register_write(STATUS, 32'h0000_007f);
      repeat (64) @(posedge clk);
      check_expected(STATUS, $sformatf("correlator stopped %0d samples into its forward transform", stop));
    end
  endtask

  // Output saturation count. The canceller is trained on a constant reference and frozen, so that its
  // estimate stays constant and every output is sat16(rx - est) with est measured once at the pins.
  localparam logic [31:0] SAT_REFERENCE = 32'h4000_0000;
  localparam int SAT_LEVEL = 20000;
  localparam int COUNT_FULL = 65535;

  int frozen_i;
  int frozen_q;
  int sat_expected;

  function automatic logic [15:0] clamp16(input int value);
    return value > 32767 ? 16'h7fff : value < -32768 ? 16'h8000 : 16'(value);
  endfunction

  function automatic logic [31:0] frozen_output(input int value_i, input int value_q);
    return {clamp16(value_i - frozen_i), clamp16(value_q - frozen_q)};
  endfunction

  function automatic logic frozen_saturates(input int value_i, input int value_q);
    int out_i_value;
    int out_q_value;
    out_i_value = value_i - frozen_i;
    out_q_value = value_q - frozen_q;
    return out_i_value > 32767 || out_i_value < -32768 || out_q_value > 32767 || out_q_value < -32768;
  endfunction

  // One received sample at the full rate against the frozen estimate, entered at a falling edge of clk
  task automatic send_frozen(input int value_i, input int value_q);
    send_directed({16'(value_i), 16'(value_q)}, SAT_REFERENCE, 1'b1, frozen_output(value_i, value_q), 1'b1);
    if (frozen_saturates(value_i, value_q) && sat_expected < COUNT_FULL)
      sat_expected++;
  endtask

  task automatic check_sat_count(input string context_text);
    logic [31:0] status;
    check_register(OUT_SAT_COUNT, 32'(sat_expected), 32'hffff_ffff, context_text);
    register_read(STATUS, status);
    if (status[0] != (sat_expected != 0))
      complain($sformatf("%s: STATUS.out_sat reads %0d with %0d saturated samples counted", context_text,
                         status[0], sat_expected));
    @(negedge clk);
  endtask

  // A write of 1 to STATUS.out_sat whose request the front end registers at a reg_clk edge in the middle of
  // a clk cycle, and one saturated sample strobed delay_clk falling clk edges after the reg_clk edge before
  // that request. The clk cycles of both then stand in the same relation for every call.
  task automatic clear_against_sample(input int delay_clk);
    real clk_phase;
    do begin
      @(negedge reg_clk);
      clk_phase = ($realtime + 1.5 * REG_PERIOD_NS - last_clk_rise_ns) / clk_period_ns;
      clk_phase = clk_phase - $floor(clk_phase);
    end while (clk_phase < 0.25 || clk_phase > 0.75);
    fork
      register_write(STATUS, 32'h0000_0001);
      begin
        repeat (delay_clk + 1) @(negedge clk);
        sat_expected = 0;
        send_frozen(-SAT_LEVEL, -SAT_LEVEL);
      end
    join
  endtask

  // Trains the canceller on the constant reference and received level, then freezes it
  task automatic train_frozen();
    program_register(STEP, 32'h0000_0303);
    program_register(CTRL, 32'h0000_0003);
    @(negedge clk);
    repeat (400)
      send_directed({16'(SAT_LEVEL), 16'(SAT_LEVEL)}, SAT_REFERENCE, 1'b1, 32'd0, 1'b0);
    program_register(CTRL, 32'h0000_0001);
    @(negedge clk);
    repeat (40)
      send_directed({16'(SAT_LEVEL), 16'(SAT_LEVEL)}, SAT_REFERENCE, 1'b1, 32'd0, 1'b0);
    send_directed(32'd0, SAT_REFERENCE, 1'b1, 32'd0, 1'b0);
    frozen_i = -int'($signed(out_i));
    frozen_q = -int'($signed(out_q));
    $display("frozen estimate %0d + j%0d", frozen_i, frozen_q);
    if (frozen_i < SAT_LEVEL - 2000 || frozen_i > SAT_LEVEL + 2000 || frozen_q < SAT_LEVEL - 2000
        || frozen_q > SAT_LEVEL + 2000)
      complain("the canceller did not train to the received level");
  endtask

  task automatic run_saturation_count();
    logic [31:0] data;
    logic [31:0] state;
    logic        seen [64];
    int          first_kept;
    int          value_i;
    int          value_q;
    int          pick;
    real         minimum_ns;
    minimum_ns = 4.0 * REG_PERIOD_NS;
    state = seed_state(seed_from_plusargs(), 4);
    restart_directed();
    sat_expected = 0;
    check_sat_count("after both resets");
    train_frozen();
    check_sat_count("after training");

    // Counting: one count per sample, whichever components saturate, and none at exactly full scale
    for (int n = 0; n < 240; n++) begin
      pick = random_range(state, 0, 5);
      value_i = pick == 1 || pick == 3 ? -SAT_LEVEL : pick == 4 ? frozen_i - 32768 : pick == 5 ? frozen_i - 32769
                : SAT_LEVEL;
      value_q = pick == 2 || pick == 3 ? -SAT_LEVEL : pick == 4 ? frozen_q - 32769 : pick == 5 ? frozen_q - 32768
                : SAT_LEVEL;
      send_frozen(value_i, value_q);
    end
    send_frozen(frozen_i - 32768, frozen_q - 32768);
    check_sat_count("mixed samples");

    // Clearing: only a 1 in STATUS.out_sat clears, the count itself is read-only
    register_write(STATUS, 32'hffff_fffe);
    register_write(OUT_SAT_COUNT, 32'h0000_0000);
    check_sat_count("writes that must not clear the count");
    register_write(STATUS, 32'h0000_0001);
    sat_expected = 0;
    check_sat_count("count cleared");
    send_frozen(SAT_LEVEL, SAT_LEVEL);
    check_sat_count("after a clear and an unsaturated sample");

    // A clear against one saturated sample, swept a clk cycle at a time. Each clear finds the count at two
    // or more. The sample counted before the clear gives a count and bit of zero, after it or in the same
    // cycle one; in between no sweep point may fall, and both must be seen.
    first_kept = -1;
    for (int delay_clk = 0; delay_clk < 64; delay_clk++) begin
      send_frozen(-SAT_LEVEL, SAT_LEVEL);
      send_frozen(SAT_LEVEL, -SAT_LEVEL);
      clear_against_sample(delay_clk);
      repeat (8) @(posedge clk);
      register_read(OUT_SAT_COUNT, data);
      seen[delay_clk] = data == 32'd1;
      if (data > 32'd1)
        complain($sformatf("clear %0d clk edges after the sample's reg_clk edge: OUT_SAT_COUNT reads %h",
                           delay_clk, data));
      register_read(STATUS, data);
      @(negedge clk);
      if (data[0] != seen[delay_clk])
        complain($sformatf("clear %0d clk edges after the sample's reg_clk edge: STATUS.out_sat %0d, count %0d",
                           delay_clk, data[0], seen[delay_clk]));
      if (seen[delay_clk] && first_kept < 0)
        first_kept = delay_clk;
      if (!seen[delay_clk] && first_kept >= 0)
        complain($sformatf("clear %0d clk edges after the sample's reg_clk edge took the sample, though %0d kept it",
                           delay_clk, first_kept));
    end
    if (first_kept <= 0)
      complain($sformatf("the sweep of a clear against a saturated sample never crossed (first kept %0d)",
                         first_kept));
    $display("saturation count: the clear first keeps the sample %0d clk edges after the sample's reg_clk edge",
             first_kept);
    sat_expected = 1;
    check_sat_count("after the sweep");

    // reg_rst_n alone leaves the core's registers and streams running
    fork
      repeat (16) send_frozen(-SAT_LEVEL, -SAT_LEVEL);
      begin
        repeat (5) @(posedge clk);
        reg_rst_n = 1'b0;
        #(minimum_ns);
        reg_rst_n = 1'b1;
      end
    join
    repeat (6) @(posedge reg_clk);
    check_sat_count("saturated samples through reg_rst_n");

    // The stop at 0xFFFF
    repeat (COUNT_FULL - 1 - sat_expected)
      send_frozen(-SAT_LEVEL, -SAT_LEVEL);
    check_sat_count("one short of full");
    repeat (3)
      send_frozen(-SAT_LEVEL, -SAT_LEVEL);
    check_sat_count("past full");
    reg_rst_n = 1'b0;
    #(minimum_ns);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    check_sat_count("full, then reg_rst_n");

    // rst_n alone clears it
    @(posedge clk);
    #(clk_period_ns / 3.0);
    rst_n = 1'b0;
    #(minimum_ns);
    rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    sat_expected = 0;
    check_sat_count("full, then rst_n");
  endtask

  // rst_n over every clk cycle of a read and a write, reg_rst_n over a write
  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] track;
    logic [31:0] next_track;
    logic        acked;
    logic        early;
    longint      start;
    int          length;
    int          other;
    real         minimum_ns;
    int          errors_at_start;
    string       where;
    logic [7:0]  others [6];
    others = '{CTRL, DELAY, STEP, CORR, SIDE0, STATUS};
    minimum_ns = 4.0 * (clk_period_ns > REG_PERIOD_NS ? clk_period_ns : REG_PERIOD_NS);
    fork
      begin
        #(6.0e6);
        complain("watchdog: the reset sweep did not end within 6 ms");
        finish_run(1'b0);
      end
    join_none

    reset_both(200.0);
    check_id();
    shadow_reset();
    start = clk_cycles;
    register_write(TRACK, 32'h0000_0020);
    length = int'(clk_cycles - start);
    other = 0;
    for (int phase = 0; phase < 3; phase++) begin
      // rst_n over a read
      for (int delay = 0; delay <= length + 2; delay++) begin
        where = $sformatf("read cut by rst_n %0d cycles in, phase %0d", delay, phase);
        errors_at_start = total_errors();
        register_write(STEP, 32'h0000_0305);
        cut_transfer(1'b1, 1'b0, 1'b0, STEP, 32'd0, delay, minimum_ns, phase, 3, acked, early, data);
        if (acked && data != 32'h0000_0305)
          complain($sformatf("%s: reg_ack rose with reg_rdata %h", where, data));
        shadow_reset();
        check_expected(STEP, where);
        if (total_errors() != errors_at_start)
          $display("  in the %s", where);
      end
      check_all_registers($sformatf("after the sweep of rst_n over a read, phase %0d", phase), 1'b0);

      // rst_n over a write
      for (int delay = 0; delay <= length + 2; delay++) begin
        where = $sformatf("write cut by rst_n %0d cycles in, phase %0d", delay, phase);
        errors_at_start = total_errors();
        cut_transfer(1'b1, 1'b0, 1'b1, TRACK, 32'h0000_005a, delay, minimum_ns, phase, 3, acked, early, data);
        check_expected(TRACK, where);
        check_expected(others[other], where);
        other = (other + 1) % 6;
        if (total_errors() != errors_at_start)
          $display("  in the %s", where);
      end
      check_all_registers($sformatf("after the sweep of rst_n over a write, phase %0d", phase), 1'b0);

      // reg_rst_n over a write
      program_register(CTRL, 32'h0000_0016);
      program_register(STEP, 32'h0000_0305);
      program_register(CORR, 32'h0040_0003);
      track = 32'(shadow_threshold);
      for (int delay = 0; delay <= length + 2; delay++) begin
        where = $sformatf("write cut by reg_rst_n %0d cycles in, phase %0d", delay, phase);
        errors_at_start = total_errors();
        next_track = (track + 32'h35) & 32'hff;
        cut_transfer(1'b0, 1'b1, 1'b1, TRACK, next_track, delay, minimum_ns, phase, 3, acked, early, data);
        register_read(TRACK, data);
        if (early && data != track)
          complain($sformatf("%s: executed though cut before the core could see it", where));
        else if (acked && data != next_track)
          complain($sformatf("%s: acknowledged, but lost", where));
        else if (data != track && data != next_track)
          complain($sformatf("%s: TRACK reads %h", where, data));
        track = data;
        shadow_threshold = data[7:0];
        check_expected(others[other], where);
        other = (other + 1) % 6;
        if (total_errors() != errors_at_start)
          $display("  in the %s", where);
      end
      check_all_registers($sformatf("after the sweep of reg_rst_n over a write, phase %0d", phase), 1'b0);
    end
    if ($test$plusargs("held_port"))
      run_held_port();
    finish_run(1'b0);
  endtask

  // Resets of the given domains with the port idle, asserted a third of a clk cycle after a rising edge
  task automatic pulse_resets(input logic core_reset, input logic port_reset, input real hold_ns);
    @(posedge clk);
    #(clk_period_ns / 3.0);
    if (core_reset)
      rst_n = 1'b0;
    if (port_reset)
      reg_rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // rst_n falls fall_ns after a rising edge of reg_clk. The host raises a write of TRACK so that the front
  // end first sees it at edge first_edge after the fall, and lowers reg_req at the release_edges-th edge
  // after rst_n rises.
  task automatic raise_in_core_reset(input real fall_ns, input int first_edge, input real hold_ns,
                                     input int release_edges, input logic [31:0] value, output logic acked);
    longint fall_edge;
    longint release_edge;
    logic   released;
    acked = 1'b0;
    released = 1'b0;
    release_edge = 0;
    @(posedge reg_clk);
    #(fall_ns);
    rst_n = 1'b0;
    fall_edge = reg_edges;
    fork
      begin
        #(hold_ns);
        rst_n = 1'b1;
        release_edge = reg_edges;
        released = 1'b1;
      end
      begin
        do
          @(negedge reg_clk);
        while (reg_edges < fall_edge + longint'(first_edge) - 1);
        reg_addr <= TRACK;
        reg_write <= 1'b1;
        reg_wdata <= value;
        reg_req <= 1'b1;
        do begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1)
            acked = 1'b1;
        end while (!released || reg_edges - release_edge < longint'(release_edges) - 1);
        reg_req <= 1'b0;
      end
    join
  endtask

  // A host that holds its request through rst_n
  task automatic run_held_core();
    logic [31:0] state;
    logic [31:0] data;
    logic [31:0] value;
    logic        acked;
    logic        early;
    longint      start;
    int          length;
    int          other;
    int          release_edges;
    int          late_acks;
    real         minimum_ns;
    int          errors_at_start;
    string       where;
    int          releases [4];
    logic [7:0]  others [6];
    releases = '{2, 3, 4, 8};
    others = '{CTRL, DELAY, STEP, CORR, SIDE0, STATUS};
    state = seed_state(seed_from_plusargs(), 5);
    minimum_ns = 4.0 * REG_PERIOD_NS;
    fork
      begin
        #(8.0e6);
        complain("watchdog: the held requests did not end within 8 ms");
        finish_run(1'b0);
      end
    join_none

    reset_both(200.0);
    check_id();
    shadow_reset();
    start = clk_cycles;
    register_write(TRACK, 32'h0000_0020);
    length = int'(clk_cycles - start);
    other = 0;

    // rst_n over every clk cycle of a write of TRACK, the host lowering reg_req two to eight edges after
    // reg_ack, or after the reset without one. Whether the core executed the write or not, TRACK reads its
    // reset value afterwards, in a transfer of its own.
    for (int phase = 0; phase < 3; phase++) begin
      foreach (releases[r]) begin
        release_edges = releases[r];
        late_acks = 0;
        for (int delay = 0; delay <= length + 2; delay++) begin
          where = $sformatf("write held through rst_n %0d cycles in, released %0d edges later, phase %0d", delay,
                            release_edges, phase);
          errors_at_start = total_errors();
          reset_transfer(1'b1, 1'b0, 1'b1, TRACK, 32'h0000_0077, delay, minimum_ns, phase, 3, release_edges,
                         acked, early, data);
          if (ack_after_cut > 0)
            late_acks++;
          check_expected(TRACK, where);
          check_expected(others[other], where);
          other = (other + 1) % 6;
          if (total_errors() != errors_at_start)
            $display("  in the %s (%s)", where, cut_outcome());
        end
        $display("writes held through rst_n, released %0d edges later, phase %0d: %0d of %0d with reg_ack after rst_n",
                 release_edges, phase, late_acks, length + 3);
      end
      check_all_registers($sformatf("after the writes held through rst_n, phase %0d", phase), 1'b0);
    end

    // A request first seen at the first or second edge after rst_n falls ends with the transfer
    for (int first_edge = 1; first_edge <= 2; first_edge++) begin
      for (int trial = 0; trial < 8; trial++) begin
        where = $sformatf("write raised at edge %0d after rst_n fell, trial %0d", first_edge, trial);
        raise_in_core_reset(2.0 + random_range(state, 0, first_edge == 1 ? 15 : 35), first_edge, minimum_ns,
                            random_range(state, 2, 4), 32'h0000_006c, acked);
        if (acked)
          complain($sformatf("%s: reg_ack rose", where));
        check_expected(TRACK, where);
        check_expected(others[other], where);
        other = (other + 1) % 6;
      end
    end

    // A request raised after the third edge waits for the core and is executed once
    for (int trial = 0; trial < 6; trial++) begin
      value = 32'(random_range(state, 0, 255));
      @(posedge reg_clk);
      #(2.0 + random_range(state, 0, 35));
      rst_n = 1'b0;
      shadow_reset();
      fork
        begin
          #(8.0 * REG_PERIOD_NS);
          rst_n = 1'b1;
        end
        begin
          repeat (3) @(posedge reg_clk);
          program_register(TRACK, value);
        end
      join
      check_expected(TRACK, $sformatf("write raised after the third edge of rst_n, trial %0d", trial));
    end

    // A request in the first reg_clk cycle after rst_n rises is taken
    for (int trial = 0; trial < 8; trial++) begin
      #(random_range(state, 0, 3999) / 100.0);
      pulse_resets(1'b1, 1'b0, minimum_ns);
      shadow_reset();
      program_register(TRACK, 32'(random_range(state, 0, 255)));
      check_expected(TRACK, $sformatf("write in the first cycle after rst_n, trial %0d", trial));
    end
    check_all_registers("after the held requests", 1'b0);
    finish_run(1'b0);
  endtask

  // A host that holds its request through reg_rst_n alone and through both resets
  task automatic run_held_port();
    logic [31:0] state;
    logic [31:0] data;
    logic        acked;
    logic        early;
    logic        executed;
    logic        dropped_seen;
    longint      start;
    int          length;
    int          count_before;
    int          first_executed;
    real         minimum_ns;
    int          errors_at_start;
    int          other;
    string       where;
    logic [7:0]  others [6];
    int          port_release_edges [3];
    int          both_release_edges [3];
    others = '{CTRL, DELAY, STEP, CORR, SIDE0, STATUS};
    port_release_edges = '{1, 4, 8};
    both_release_edges = '{1, 3, 8};
    state = seed_state(seed_from_plusargs(), 6);
    minimum_ns = 4.0 * REG_PERIOD_NS;
    fork
      begin
        #(8.0e6);
        complain("watchdog: the held requests did not end within 8 ms");
        finish_run(1'b0);
      end
    join_none

    restart_directed();
    check_id();
    sat_expected = 0;
    train_frozen();
    start = clk_cycles;
    register_write(TRACK, 32'h0000_0020);
    length = int'(clk_cycles - start);

    // reg_rst_n over every clk cycle of a write of 1 to STATUS.out_sat. A saturated sample is strobed eight
    // clk cycles into the reset, after the clear has reached the core, so OUT_SAT_COUNT then reads 1 if the
    // core executed the write once, the count before plus one if it dropped it, and 0 if it executed it
    // after the reset.
    for (int phase = 0; phase < 3; phase++) begin
      foreach (port_release_edges[index]) begin
        automatic int release_edges = port_release_edges[index];
        first_executed = -1;
        dropped_seen = 1'b0;
        for (int delay = 0; delay <= length + 2; delay++) begin
          where = $sformatf("clear held through reg_rst_n %0d cycles in, released %0d edges later, phase %0d",
                            delay, release_edges, phase);
          errors_at_start = total_errors();
          @(negedge clk);
          send_frozen(-SAT_LEVEL, -SAT_LEVEL);
          send_frozen(-SAT_LEVEL, -SAT_LEVEL);
          count_before = sat_expected;
          fork
            reset_transfer(1'b0, 1'b1, 1'b1, STATUS, 32'h0000_0001, delay, minimum_ns, phase, 3, release_edges,
                           acked, early, data);
            begin
              @(reset_cut);
              repeat (8) @(negedge clk);
              send_frozen(-SAT_LEVEL, -SAT_LEVEL);
            end
          join
          register_read(OUT_SAT_COUNT, data);
          executed = data == 32'd1;
          if (cut_unseen && release_edges > 1) begin
            // Taken after the reset as a new request, so the clear comes after the saturated sample
            if (data != 32'd0 || !acked)
              complain($sformatf("%s: met before the front end saw it and held, OUT_SAT_COUNT reads %0d and %s,"
                                 + " not 0 with reg_ack", where, data, acked ? "acknowledged" : "no reg_ack"));
            sat_expected = 0;
            dropped_seen = 1'b1;
            if (total_errors() != errors_at_start)
              $display("  in the %s (%s)", where, cut_outcome());
            continue;
          end
          if (!executed && data != 32'(count_before + 1))
            complain($sformatf("%s: OUT_SAT_COUNT reads %0d, not 1 (executed once) nor %0d (dropped)", where, data,
                               count_before + 1));
          else if (early && executed)
            complain($sformatf("%s: executed though cut before the core could see it", where));
          else if (acked && !executed)
            complain($sformatf("%s: acknowledged, but lost", where));
          else if (executed && first_executed < 0)
            first_executed = delay;
          else if (!executed && first_executed >= 0)
            complain($sformatf("%s: dropped, though the reset %0d cycles in left it executed", where,
                               first_executed));
          if (data == 32'(count_before + 1))
            dropped_seen = 1'b1;
          sat_expected = int'(data);
          register_read(STATUS, data);
          if (!data[0])
            complain($sformatf("%s: STATUS.out_sat clear with %0d saturated samples counted", where,
                               sat_expected));
          if (total_errors() != errors_at_start)
            $display("  in the %s (%s)", where, cut_outcome());
        end
        if (first_executed < 0 || !dropped_seen)
          complain($sformatf("clears held through reg_rst_n, phase %0d: executed from %0d cycles in, dropped %s",
                             phase, first_executed, dropped_seen ? "before that" : "nowhere"));
        $display("clears held through reg_rst_n, released %0d edges later, phase %0d: executed from %0d cycles in",
                 release_edges, phase, first_executed);
      end
    end

    // A request in the first reg_clk cycle after reg_rst_n rises is taken
    for (int trial = 0; trial < 8; trial++) begin
      #(random_range(state, 0, 3999) / 100.0);
      pulse_resets(1'b0, 1'b1, minimum_ns);
      program_register(TRACK, 32'(random_range(state, 0, 255)));
      check_expected(TRACK, $sformatf("write in the first cycle after reg_rst_n, trial %0d", trial));
    end

    // Both resets over a held write of TRACK, released before and after the front end runs again
    other = 0;
    for (int phase = 0; phase < 3; phase++) begin
      foreach (both_release_edges[index]) begin
        automatic int release_edges = both_release_edges[index];
        for (int delay = 0; delay <= length + 2; delay++) begin
          where = $sformatf("write held through both resets %0d cycles in, released %0d edges later, phase %0d",
                            delay, release_edges, phase);
          errors_at_start = total_errors();
          reset_transfer(1'b1, 1'b1, 1'b1, TRACK, 32'h0000_0077, delay, minimum_ns, phase, 3, release_edges,
                         acked, early, data);
          shadow_reset();
          // Met before the front end saw it and held: taken after the resets as a new request
          if (cut_unseen && release_edges > 1) begin
            shadow_threshold = 8'h77;
            if (!acked)
              complain($sformatf("%s: met before the front end saw it and held, but no reg_ack", where));
          end
          check_expected(TRACK, where);
          check_expected(others[other], where);
          other = (other + 1) % 6;
          if (total_errors() != errors_at_start)
            $display("  in the %s (%s)", where, cut_outcome());
        end
      end
    end

    // A request in the first reg_clk cycle after both resets rise is taken
    for (int trial = 0; trial < 8; trial++) begin
      #(random_range(state, 0, 3999) / 100.0);
      pulse_resets(1'b1, 1'b1, minimum_ns);
      shadow_reset();
      program_register(TRACK, 32'(random_range(state, 0, 255)));
      check_expected(TRACK, $sformatf("write in the first cycle after both resets, trial %0d", trial));
    end
    check_all_registers("after the held requests", 1'b0);
    finish_run(1'b0);
  endtask

  // Main
  initial begin : main
    int mode;
    clk_period_ns = clk_period_from_plusargs();
    // Test mode with scan_en low: reset synchronizers bypassed, clock gates open, function unchanged
    if ($value$plusargs("test_mode=%d", mode))
      test_mode = mode[0];
    idle_state = seed_state(seed_from_plusargs(), 1);
    if (!$value$plusargs("test=%s", test_name)) begin
      complain("no +test=NAME");
      finish_run(1'b0);
    end
    case (test_name)
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      default: play_cases();
    endcase
  end
endmodule
