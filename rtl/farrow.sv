// Cubic Farrow interpolator in Horner form, bit-exact to the integer formula
// of the specification, for the I and Q components. The coefficients are formed
// from the inputs in the start cycle, and each component has one multiply-add
// that takes the three Horner steps in the next three cycles. The last step
// multiplies by the fraction times 43691, so it also applies the scaling by
// one sixth, and the result is registered four cycles after start.

module farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [15:0] xm1_i,
  input  logic signed [15:0] xm1_q,
  input  logic signed [15:0] x0_i,
  input  logic signed [15:0] x0_q,
  input  logic signed [15:0] x1_i,
  input  logic signed [15:0] x1_q,
  input  logic signed [15:0] x2_i,
  input  logic signed [15:0] x2_q,
  input  logic [7:0]         frac,
  output logic               done,
  output logic signed [15:0] u_i,
  output logic signed [15:0] u_q
);

  localparam logic [15:0] SIXTH = 16'd43691;

  // Components, I first
  logic signed [15:0] xm1 [2];
  logic signed [15:0] x0 [2];
  logic signed [15:0] x1 [2];
  logic signed [15:0] x2 [2];

  assign xm1[0] = xm1_i;
  assign xm1[1] = xm1_q;
  assign x0[0] = x0_i;
  assign x0[1] = x0_q;
  assign x1[0] = x1_i;
  assign x1[1] = x1_q;
  assign x2[0] = x2_i;
  assign x2[1] = x2_q;

  // Coefficients, from the differences of neighbouring samples
  logic signed [16:0] diff_0 [2];
  logic signed [16:0] diff_m1 [2];
  logic signed [16:0] diff_2 [2];
  logic signed [17:0] span [2];
  logic signed [18:0] bend [2];
  logic signed [19:0] k1 [2];
  logic signed [19:0] k2 [2];
  logic signed [18:0] k3 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      diff_0[c] = 17'(x0[c]) - 17'(x1[c]);
      diff_m1[c] = 17'(xm1[c]) - 17'(x0[c]);
      diff_2[c] = 17'(x2[c]) - 17'(xm1[c]);
      span[c] = 18'(diff_m1[c]) + 18'(diff_0[c]);
      bend[c] = 19'(diff_m1[c]) - 19'(diff_0[c]);
      k3[c] = 19'(diff_2[c]) + 3 * 19'(diff_0[c]);
      k2[c] = 3 * 20'(bend[c]);
      k1[c] = -20'(k3[c]) - 3 * 20'(span[c]);
    end
  end

  // Sequence, one Horner step a cycle
  logic step_1;
  logic step_2;
  logic step_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_1 <= 1'b0;
      step_2 <= 1'b0;
      step_3 <= 1'b0;
    end else begin
      step_1 <= start;
      step_2 <= step_1;
      step_3 <= step_2;
    end
  end

  // Step operands: k3 times the fraction, then each running sum h + k times
  // the fraction, the last one times the fraction and 43691
  logic [7:0]         frac_held;
  logic [23:0]        multiplier;
  logic signed [20:0] operand [2];
  logic signed [19:0] k1_held [2];
  logic signed [19:0] k2_held [2];
  logic signed [15:0] x0_held [2];
  logic signed [46:0] sum [2];
  logic               held_clk;
  logic               multiplier_clk;

  // The gates also open in reset, so that the simulator resets these flops
  // when the core reset starts low without an edge
  clock_gate u_held_gate (
    .clk(clk),
    .enable(start | !rst_n),
    .test_enable(test_mode),
    .gclk(held_clk)
  );

  clock_gate u_multiplier_gate (
    .clk(clk),
    .enable(start | step_2 | !rst_n),
    .test_enable(test_mode),
    .gclk(multiplier_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_held <= '0;
      for (int c = 0; c < 2; c++) begin
        k1_held[c] <= '0;
        k2_held[c] <= '0;
        x0_held[c] <= '0;
      end
    end else if (start) begin
      frac_held <= frac;
      for (int c = 0; c < 2; c++) begin
        k1_held[c] <= k1[c];
        k2_held[c] <= k2[c];
        x0_held[c] <= x0[c];
      end
    end
  end

  always_ff @(posedge multiplier_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
    end else if (start) begin
      multiplier <= 24'(frac);
    end else if (step_2) begin
      multiplier <= frac_held * SIXTH;
    end
  end

  // Operands load in three cycles of the four and stay on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        operand[c] <= '0;
      end
    end else if (start) begin
      for (int c = 0; c < 2; c++) begin
        operand[c] <= 21'(k3[c]);
      end
    end else if (step_1 || step_2) begin
      for (int c = 0; c < 2; c++) begin
        operand[c] <= sum[c][28:8];
      end
    end
  end

  // Multiply-add per component. The first two steps add k2 and k1 above the
  // shift by 8. In the last, with s = h + k1, y = s * frac and r the low byte
  // of y, (y >>> 8) * 43691 equals (s * frac * 43691 - r * 43691) / 256
  // exactly, so we subtract r * 43691 and add x(0) above the shift by 26.
  logic [7:0]         remainder [2];
  logic [23:0]        correction [2];
  logic signed [46:0] addend [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      remainder[c] = operand[c][7:0] * frac_held;
      correction[c] = remainder[c] * SIXTH;
      if (step_1) begin
        addend[c] = 47'($signed({k2_held[c], 8'd0}));
      end else if (step_2) begin
        addend[c] = 47'($signed({k1_held[c], 8'd0}));
      end else begin
        addend[c] = 47'($signed({x0_held[c], 26'd0})) - 47'(correction[c]);
      end
      sum[c] = operand[c] * $signed({1'b0, multiplier}) + addend[c];
    end
  end

  // Saturation and output
  logic signed [20:0] result [2];
  logic signed [15:0] result_sat [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      result[c] = sum[c][46:26];
      if (result[c] > 21'sd32767) begin
        result_sat[c] = 16'sd32767;
      end else if (result[c] < -21'sd32768) begin
        result_sat[c] = -16'sd32768;
      end else begin
        result_sat[c] = result[c][15:0];
      end
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(step_3 | !rst_n),
    .test_enable(test_mode),
    .gclk(result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= step_3;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_i <= '0;
      u_q <= '0;
    end else if (step_3) begin
      u_i <= result_sat[0];
      u_q <= result_sat[1];
    end
  end

endmodule
