// Pin-level checks of the register port handshake
module reg_monitor (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  // reg_req is read at rising edges, reg_ack and reg_rdata at falling ones
  longint      edges = 0;
  real         first_rise_ns = 0.0;
  real         period_ns = 0.0;
  logic        req_seen = 1'b0;
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = 32'd0;
  int          core_reset_edges = 0;
  int          since_core_reset = 100;
  int          since_port_reset = 100;

  // The high phase of reg_req: reg_clk edges seen in it by the front end out of reset, acknowledges given,
  // and whether a reset cut it
  int          phase_edges = 0;
  int          phase_acks = 0;
  logic        phase_cut = 1'b0;

  initial errors = 0;

  function automatic void complain(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0.3f ns register port: %s", $realtime, message);
  endfunction

  function automatic logic at_rising_edge();
    real count;
    count = ($realtime - first_rise_ns) / period_ns;
    return period_ns > 0.0 && (count - $floor(count + 0.5)) * period_ns < 0.001
           && ($floor(count + 0.5) - count) * period_ns < 0.001;
  endfunction

  always @(posedge reg_clk) begin
    edges = edges + 1;
    if (edges == 1)
      first_rise_ns = $realtime;
    if (edges == 2)
      period_ns = $realtime - first_rise_ns;
    req_seen = reg_req;
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      since_core_reset = 0;
    end else begin
      core_reset_edges = 0;
      if (since_core_reset < 100)
        since_core_reset = since_core_reset + 1;
    end
    if (!reg_rst_n)
      since_port_reset = 0;
    else if (since_port_reset < 100)
      since_port_reset = since_port_reset + 1;

    // rst_n ends a transfer that has no acknowledge by its third edge, one raised in the first two included
    if (core_reset_edges == 3 && reg_req && phase_edges > 0 && phase_acks == 0)
      phase_cut = 1'b1;
    if (reg_req && reg_rst_n)
      phase_edges = phase_edges + 1;
  end

  always @(posedge reg_req) begin
    phase_edges = 0;
    phase_acks = 0;
    phase_cut = 1'b0;
  end

  // reg_rst_n ends a request that the front end has seen on an edge; one that it meets earlier counts as raised
  // after the reset
  always @(negedge reg_rst_n) begin
    if (reg_req && phase_edges > 0)
      phase_cut = 1'b1;
  end

  // reg_ack and reg_rdata change on reg_clk edges, or at once with reg_rst_n
  always @(reg_ack or reg_rdata) begin
    if (armed && reg_rst_n && !at_rising_edge())
      complain($sformatf("reg_ack %0b, reg_rdata %h changed between reg_clk edges", reg_ack, reg_rdata));
  end

  always @(negedge reg_clk) begin
    logic excused;

    // The core reset reaches reg_ack through two reg_clk stages
    excused = since_core_reset <= 4 || since_port_reset <= 2 || !reg_rst_n;

    if (armed) begin
      if (!reg_rst_n && (reg_ack || reg_rdata != 32'd0))
        complain($sformatf("reg_ack %0b, reg_rdata %h while reg_rst_n is low", reg_ack, reg_rdata));
      if (core_reset_edges >= 3 && (reg_ack || reg_rdata != 32'd0))
        complain($sformatf("reg_ack %0b, reg_rdata %h while the core is in reset", reg_ack, reg_rdata));
      if (reg_ack && !ack_before && !req_seen)
        complain("reg_ack rose while reg_req was low");
      if (reg_ack && !ack_before && req_seen && phase_acks > 0)
        complain("reg_ack rose a second time while reg_req stayed high");
      if (reg_ack && !ack_before && req_seen && phase_cut)
        complain("reg_ack rose for a request that a reset had ended");
      if (!reg_ack && ack_before && req_seen && !excused)
        complain("reg_ack fell while reg_req was high");
      if (reg_ack && ack_before && reg_rdata != rdata_before)
        complain($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end

    if (reg_ack && !ack_before && req_seen)
      phase_acks = phase_acks + 1;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end
endmodule
