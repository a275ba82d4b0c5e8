// Four-state check: no output is unknown once both resets have acted
`timescale 1ns/1ps

module fourstate_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic rx_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic ref_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_valid;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  integer failures = 0;
  integer checks = 0;

  always #3.6495 clk = ~clk;
  always #20 reg_clk = ~reg_clk;

  loimaa dut (.*);

  // Watchdog
  initial begin
    #100000;
    $error("FOURSTATE FAIL watchdog");
    $finish;
  end

  // Every output after reset; the data outputs come from registers that reset too
  task automatic check_known(input string when);
    checks = checks + 1;
    if ($isunknown(out_valid) || $isunknown(reg_ack) || $isunknown(scan_out)) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL %s: out_valid=%b reg_ack=%b scan_out=%b", when, out_valid, reg_ack, scan_out);
    end
    if ($isunknown(out_i) || $isunknown(out_q) || $isunknown(reg_rdata)) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL %s: out_i=%h out_q=%h reg_rdata=%h", when, out_i, out_q, reg_rdata);
    end
  endtask

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    rx_i = '0;
    rx_q = '0;
    rx_valid = 1'b0;
    ref_i = '0;
    ref_q = '0;
    ref_valid = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Both resets at the minimum length, four cycles of reg_clk
    #160;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    check_known("after reset");

    // Streams and one register access, outputs watched every cycle
    fork
      begin
        repeat (400) begin
          @(posedge clk);
          ref_valid <= 1'b1;
          rx_valid <= 1'b1;
          ref_i <= 16'h1234;
          rx_i <= 16'h0100;
          @(posedge clk);
          ref_valid <= 1'b0;
          rx_valid <= 1'b0;
          repeat (2) @(posedge clk);
        end
      end
      begin
        reg_access(1'b1, 8'h01, 32'h0000_0003);
        reg_access(1'b0, 8'h00, 32'h0);
      end
      begin
        repeat (1600) begin
          @(negedge clk);
          check_known("in traffic");
        end
      end
    join

    if (failures == 0 && checks > 0) begin
      $display("FOURSTATE PASS %0d checks", checks);
    end else begin
      $error("FOURSTATE FAIL %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
