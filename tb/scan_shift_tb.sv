// Scan shift of the routed netlist: every chain passes a pattern through at the shift period
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 20.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic rx_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic ref_valid = 1'b0;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_valid;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .scan_in(scan_in),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) reg_clk = ~reg_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] shifted [$];
  int errors [CHAINS];
  int failed;

  // Chain lengths and polarities, as traced in the netlist
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 1'b0;
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
    end
  end

  // Shift
  // Zeros first, so that every flop holds a known value, then random bits,
  // of which at least 256 leave each chain. At each falling edge we sample
  // the outputs and drive the next inputs; a bit driven at edge t leaves its
  // chain at edge t + length.
  initial begin
    #1;
    cycles = 2 * longest + 8 + 256;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (shifted[cycle - length[chain]][chain] ^ invert[chain])) begin
            if (errors[chain] < 4) begin
              $display("SCAN SHIFT chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                       shifted[cycle - length[chain]][chain] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = (cycle < longest + 8) ? '0 : CHAINS'($urandom);
      shifted.push_back(scan_in);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $error("SCAN SHIFT FAIL: chain %0d of %0d flops, %0d wrong bits", chain, length[chain], errors[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);
    end
    $finish;
  end

endmodule
