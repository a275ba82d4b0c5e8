// Pin-level checks of the received and cancelled streams
module stream_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        bypass,
  input  logic        rx_valid,
  input  logic        out_valid,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic [31:0] expect_out,
  input  logic        expect_check,
  input  logic        expect_workload,
  input  int          expect_index,
  output int          errors,
  output int          pending,
  output int          accepted,
  output int          outputs,
  output int          max_latency,
  output int          max_interval
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 16;
  localparam int LATENCY = 3;
  localparam longint DEADLINE = 12;

  // Inputs change at falling edges and are taken at rising ones; outputs change at rising edges and are
  // read at falling ones, so no value is read in the step that changes it
  longint      cycle = 0;
  real         first_rise_ns = 0.0;
  real         period_ns = 0.0;
  int          since_release = 0;
  logic        taken = 1'b0;
  logic [31:0] taken_expect_now = 32'd0;
  logic        taken_check_now = 1'b0;
  logic        taken_workload_now = 1'b0;
  int          taken_index_now = 0;

  longint      taken_cycle [DEPTH];
  logic [31:0] taken_expect [DEPTH];
  logic        taken_check [DEPTH];
  logic        taken_workload [DEPTH];
  int          taken_index [DEPTH];
  int          head = 0;
  logic        have_output = 1'b0;
  logic        have_held = 1'b0;
  longint      last_output_cycle = 0;
  logic        last_output_workload = 1'b0;
  logic [31:0] held = 32'd0;

  initial begin
    errors = 0;
    pending = 0;
    accepted = 0;
    outputs = 0;
    max_latency = 0;
    max_interval = 0;
  end

  function automatic void complain(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0.3f ns stream: %s", $realtime, message);
  endfunction

  function automatic void pop();
    head = (head + 1) % DEPTH;
    pending = pending - 1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == 1)
      first_rise_ns = $realtime;
    if (cycle == 2)
      period_ns = $realtime - first_rise_ns;
    if (!rst_n)
      since_release = 0;
    else if (since_release < 1000)
      since_release = since_release + 1;
    // The core leaves reset after the two edges of its release synchronizer, at once in test mode
    taken = rx_valid && rst_n && (bypass || since_release > 2);
    taken_expect_now = expect_out;
    taken_check_now = expect_check;
    taken_workload_now = expect_workload;
    taken_index_now = expect_index;
  end

  function automatic logic at_rising_edge();
    real edges;
    edges = ($realtime - first_rise_ns) / period_ns;
    return period_ns > 0.0 && (edges - $floor(edges + 0.5)) * period_ns < 0.001
           && ($floor(edges + 0.5) - edges) * period_ns < 0.001;
  endfunction

  // Every output comes from a register: it changes at a rising edge of clk or in reset
  always @(out_valid or out_i or out_q) begin
    if (armed && rst_n && !at_rising_edge())
      complain($sformatf("cancelled stream changed between clk edges (valid %0b, %h %h)", out_valid, out_i, out_q));
  end

  always @(negedge clk) begin
    int latency;
    int slot;

    if (!rst_n) begin
      // The core drops every sample in flight
      pending = 0;
      accepted = 0;
      have_output = 1'b0;
      have_held = 1'b1;
      held = 32'd0;
      if (armed && (out_valid || out_i != 16'd0 || out_q != 16'd0))
        complain($sformatf("outputs not low in reset (valid %0b, %h %h)", out_valid, out_i, out_q));
    end else begin
      // Two edges of the release synchronizer
      if (armed && since_release <= 2 && (out_valid || out_i != 16'd0 || out_q != 16'd0))
        complain("outputs not low while the core leaves reset");

      if (out_valid && armed) begin
        outputs = outputs + 1;
        if (have_output && cycle - last_output_cycle < 4)
          complain($sformatf("out_valid %0d cycles after the previous one", cycle - last_output_cycle));
        if (have_output && last_output_workload && pending > 0 && taken_workload[head]
            && int'(cycle - last_output_cycle) > max_interval)
          max_interval = int'(cycle - last_output_cycle);
        if (pending == 0) begin
          complain($sformatf("cancelled sample %h %h with no received sample", out_i, out_q));
          last_output_workload = 1'b0;
        end else begin
          latency = int'(cycle - taken_cycle[head]);
          if (latency > max_latency)
            max_latency = latency;
          if (latency != LATENCY)
            complain($sformatf("sample %0d: latency %0d cycles", taken_index[head], latency));
          if (taken_check[head] && {out_i, out_q} != taken_expect[head])
            complain($sformatf("sample %0d: expected %h %h, got %h %h", taken_index[head],
                               taken_expect[head][31:16], taken_expect[head][15:0], out_i, out_q));
          last_output_workload = taken_workload[head];
          pop();
        end
        have_output = 1'b1;
        have_held = 1'b1;
        last_output_cycle = cycle;
        held = {out_i, out_q};
      end else if (armed && have_held && {out_i, out_q} != held) begin
        complain($sformatf("out_i/out_q changed to %h %h without out_valid", out_i, out_q));
        held = {out_i, out_q};
      end

      if (pending > 0 && cycle - taken_cycle[head] > DEADLINE) begin
        complain($sformatf("sample %0d: no cancelled sample", taken_index[head]));
        pop();
      end

      if (armed && taken) begin
        if (pending == DEPTH)
          complain("bench fault: too many samples in flight");
        else begin
          slot = (head + pending) % DEPTH;
          taken_cycle[slot] = cycle;
          taken_expect[slot] = taken_expect_now;
          taken_check[slot] = taken_check_now;
          taken_workload[slot] = taken_workload_now;
          taken_index[slot] = taken_index_now;
          pending = pending + 1;
          accepted = accepted + 1;
        end
      end
    end
  end
endmodule
