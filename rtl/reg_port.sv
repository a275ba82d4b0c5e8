// Register port between the host's four-phase handshake on reg_clk and the
// core on clk. The front end holds the access and raises a request flag, which
// the core synchronizes and executes once on its rising edge, and the core's
// acknowledge flag returns the same way to raise reg_ack. Each flag passes
// three stages before it acts, and each reset reaches the other domain through
// two and blocks the third stage and the action on a clock edge, so a flag
// still in its first stage when that reset asserts never acts. A reset ends the
// transfer in flight, and the front end takes each high phase of reg_req once,
// so a request held through a reset is never executed again.

module reg_port (
  input  logic        reg_clk,
  // The reset pin also enters the core as data, for the cross clear
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk,
  input  logic        rst_n_pin,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // Front end reset
  logic port_rst_n;

  sync_reset port_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // Core reset seen from the front end
  logic core_active;

  sync_bit core_reset_sync (
    .clk(reg_clk),
    .rst_n(port_rst_n),
    .d(rst_n_pin),
    .q(core_active)
  );

  // Port reset seen from the core
  logic port_active;

  sync_bit port_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(reg_rst_n),
    .q(port_active)
  );

  // Front end request and held access
  logic        request;
  logic        taken;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        accept;

  assign accept = reg_req & ~taken & ~reg_ack & ~ack_seen & core_active;

  // The record that this high phase of reg_req was taken has no reset, so that
  // neither reset lets a held request in again. It clears on the first edge
  // with reg_req low, so the host must hold reg_req low for one edge after
  // power-up before its first request.
  always_ff @(posedge reg_clk) begin
    taken <= reg_req & (taken | accept);
  end

  // A core reset ends the transfer: the request drops once the front end sees it
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else if (!reg_req || !core_active) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end
  end

  // The held access has no reset: a port reset must not change it while the
  // core may be sampling it in the same cycle.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Request into the core, cleared on a clk edge while the port is in reset
  logic request_synced;
  logic request_seen;
  logic request_taken;
  logic execute;

  sync_bit request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced & port_active;
    end
  end

  assign execute = request_seen & ~request_taken & port_active;

  // Execute once
  logic read_pending;
  logic core_ack;
  logic [31:0] read_hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
      read_pending <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      request_taken <= request_seen;
      acc_valid <= execute;
      if (execute) begin
        acc_write <= hold_write;
        acc_addr <= hold_addr;
        acc_wdata <= hold_wdata;
      end
      read_pending <= acc_valid;
      core_ack <= request_seen & (core_ack | read_pending);
    end
  end

  // The read data has no reset: the front end can still capture it in the
  // reg_clk cycle after a core reset asserts, and it then returns the read
  // that the core executed.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_hold <= acc_rdata;
    end
  end

  // Acknowledge into the front end, cleared on a reg_clk edge while the core
  // is in reset
  logic ack_synced;

  sync_bit ack_sync (
    .clk(reg_clk),
    .rst_n(port_rst_n),
    .d(core_ack),
    .q(ack_synced)
  );

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced & core_active;
    end
  end

  // Host acknowledge and read data
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!ack_seen || !core_active) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request && !reg_ack) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_hold;
    end
  end

endmodule
