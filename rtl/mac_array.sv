// Time-shared complex MAC array of the canceller. One pass reads the taps in
// four groups on four consecutive cycles; tap k always goes to complex
// multiplier k mod MACS in group k / MACS, so every weight and regressor feeds
// a single 4:1 operand multiplexer. Operands and products are registered, and
// the sum of the products enters the accumulator one cycle later. The weight
// operands are kept whole, so that the update of the same group can start from
// them in the next cycle.

module mac_array #(
  parameter int DENSE_TAPS = 8,
  localparam int MACS = (DENSE_TAPS + 7) / 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               group_select,  // one-hot group
  input  logic                     enable,        // with group 0: estimate is zero when low
  input  logic [(DENSE_TAPS+4)*24-1:0] w_i,
  input  logic [(DENSE_TAPS+4)*24-1:0] w_q,
  input  logic [(DENSE_TAPS+4)*16-1:0] r_i,
  input  logic [(DENSE_TAPS+4)*16-1:0] r_q,
  output logic [MACS*24-1:0]       read_w_i,
  output logic [MACS*24-1:0]       read_w_q,
  output logic                     est_valid,
  output logic signed [15:0]       est_i,
  output logic signed [15:0]       est_q
);

  localparam int TAPS = DENSE_TAPS + 4;
  localparam int ACC_BITS = 40;

  // Operand multiplexers and registers. Each complex product takes three real
  // multiplies: with w = a + jb and r = c + jd, k1 = c(a + b), k2 = a(d - c)
  // and k3 = b(c + d) give w r = (k1 - k3) + j(k1 + k2), exactly. The sums
  // are formed before the operand registers.
  logic signed [23:0] op_w_i [MACS];
  logic signed [23:0] op_w_q [MACS];
  logic signed [18:0] op_w_sum [MACS];
  logic signed [15:0] op_r_i [MACS];
  logic signed [16:0] op_r_diff [MACS];
  logic signed [16:0] op_r_sum [MACS];
  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic               op_enable;

  logic signed [23:0] pick_w_i [MACS];
  logic signed [23:0] pick_w_q [MACS];
  logic signed [15:0] pick_r_i [MACS];
  logic signed [15:0] pick_r_q [MACS];

  always_comb begin
    for (int m = 0; m < MACS; m++) begin
      pick_w_i[m] = '0;
      pick_w_q[m] = '0;
      pick_r_i[m] = '0;
      pick_r_q[m] = '0;
      for (int g = 0; g < 4; g++) begin
        if (group_select[g] && g * MACS + m < TAPS) begin
          pick_w_i[m] = w_i[24*(g*MACS+m) +: 24];
          pick_w_q[m] = w_q[24*(g*MACS+m) +: 24];
          pick_r_i[m] = r_i[16*(g*MACS+m) +: 16];
          pick_r_q[m] = r_q[16*(g*MACS+m) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MACS; m++) begin
        op_w_i[m] <= '0;
        op_w_q[m] <= '0;
        op_w_sum[m] <= '0;
        op_r_i[m] <= '0;
        op_r_diff[m] <= '0;
        op_r_sum[m] <= '0;
      end
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_enable <= 1'b0;
    end else begin
      op_valid <= |group_select;
      op_first <= group_select[0];
      op_last <= group_select[3];
      if (group_select[0]) begin
        op_enable <= enable;
      end
      if (|group_select) begin
        for (int m = 0; m < MACS; m++) begin
          op_w_i[m] <= pick_w_i[m];
          op_w_q[m] <= pick_w_q[m];
          op_w_sum[m] <= 19'($signed(pick_w_i[m][23:6])) + 19'($signed(pick_w_q[m][23:6]));
          op_r_i[m] <= pick_r_i[m];
          op_r_diff[m] <= 17'(pick_r_q[m]) - 17'(pick_r_i[m]);
          op_r_sum[m] <= 17'(pick_r_i[m]) + 17'(pick_r_q[m]);
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACS; m++) begin
      read_w_i[24*m +: 24] = op_w_i[m];
      read_w_q[24*m +: 24] = op_w_q[m];
    end
  end

  // Products
  logic signed [34:0] prod_1 [MACS];
  logic signed [34:0] prod_2 [MACS];
  logic signed [34:0] prod_3 [MACS];
  logic               prod_valid;
  logic               prod_first;
  logic               prod_last;
  logic               prod_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MACS; m++) begin
        prod_1[m] <= '0;
        prod_2[m] <= '0;
        prod_3[m] <= '0;
      end
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      prod_enable <= 1'b0;
    end else begin
      prod_valid <= op_valid;
      prod_first <= op_first;
      prod_last <= op_last;
      prod_enable <= op_enable;
      if (op_valid) begin
        for (int m = 0; m < MACS; m++) begin
          prod_1[m] <= op_r_i[m] * op_w_sum[m];
          prod_2[m] <= $signed(op_w_i[m][23:6]) * op_r_diff[m];
          prod_3[m] <= $signed(op_w_q[m][23:6]) * op_r_sum[m];
        end
      end
    end
  end

  // Sum of products and accumulator
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;
  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;
  logic                       acc_done;
  logic                       acc_enable;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int m = 0; m < MACS; m++) begin
      sum_i = sum_i + ACC_BITS'(prod_1[m]) - ACC_BITS'(prod_3[m]);
      sum_q = sum_q + ACC_BITS'(prod_1[m]) + ACC_BITS'(prod_2[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      acc_done <= 1'b0;
      acc_enable <= 1'b0;
    end else begin
      acc_done <= prod_valid & prod_last;
      acc_enable <= prod_enable;
      if (prod_valid) begin
        acc_i <= (prod_first ? ACC_BITS'(0) : acc_i) + sum_i;
        acc_q <= (prod_first ? ACC_BITS'(0) : acc_q) + sum_q;
      end
    end
  end

  // Estimate, taken by the queue at the next edge
  localparam logic signed [ACC_BITS-17:0] EST_MAX = 32767;
  localparam logic signed [ACC_BITS-17:0] EST_MIN = -32768;

  function automatic logic signed [15:0] saturate(input logic signed [ACC_BITS-17:0] value);
    if (value > EST_MAX) begin
      return 16'sd32767;
    end else if (value < EST_MIN) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  assign est_valid = acc_done;
  assign est_i = acc_enable ? saturate(acc_i[ACC_BITS-1:16]) : 16'sd0;
  assign est_q = acc_enable ? saturate(acc_q[ACC_BITS-1:16]) : 16'sd0;

endmodule
