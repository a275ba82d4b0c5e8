// Cubic Farrow interpolator in Horner form, bit-exact to the integer formula
// of the specification, for the I and Q components. The coefficients are formed
// from the inputs in the start cycle and the two first Horner steps take a
// cycle each. The last step and the multiply by 43691 / 2^18 share one product
// with a precomputed gain, so that every multiply has registered operands and
// the result is ready four cycles after start.

module farrow (
  input  logic               clk,
  input  logic               rst_n,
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

  // Coefficients
  logic signed [19:0] k1 [2];
  logic signed [19:0] k2 [2];
  logic signed [18:0] k3 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      k1[c] = -2 * 20'(xm1[c]) - 3 * 20'(x0[c]) + 6 * 20'(x1[c]) - 20'(x2[c]);
      k2[c] = 3 * 20'(xm1[c]) - 6 * 20'(x0[c]) + 3 * 20'(x1[c]);
      k3[c] = -19'(xm1[c]) + 3 * 19'(x0[c]) - 3 * 19'(x1[c]) + 19'(x2[c]);
    end
  end

  // Stage 1 operands
  logic               valid_1;
  logic [7:0]         frac_1;
  logic signed [19:0] k1_1 [2];
  logic signed [19:0] k2_1 [2];
  logic signed [18:0] k3_1 [2];
  logic signed [15:0] x0_1 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      frac_1 <= '0;
      for (int c = 0; c < 2; c++) begin
        k1_1[c] <= '0;
        k2_1[c] <= '0;
        k3_1[c] <= '0;
        x0_1[c] <= '0;
      end
    end else begin
      valid_1 <= start;
      if (start) begin
        frac_1 <= frac;
        for (int c = 0; c < 2; c++) begin
          k1_1[c] <= k1[c];
          k2_1[c] <= k2[c];
          k3_1[c] <= k3[c];
          x0_1[c] <= x0[c];
        end
      end
    end
  end

  // First Horner step
  logic signed [27:0] product_1 [2];
  logic signed [20:0] sum_1 [2];
  logic [23:0]        gain;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product_1[c] = k3_1[c] * $signed({1'b0, frac_1});
      sum_1[c] = 21'(product_1[c] >>> 8) + 21'(k2_1[c]);
    end
  end

  assign gain = frac_1 * SIXTH;

  // Stage 2 operands
  logic               valid_2;
  logic [7:0]         frac_2;
  logic [23:0]        gain_2;
  logic signed [20:0] a2_2 [2];
  logic signed [19:0] k1_2 [2];
  logic signed [15:0] x0_2 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      frac_2 <= '0;
      gain_2 <= '0;
      for (int c = 0; c < 2; c++) begin
        a2_2[c] <= '0;
        k1_2[c] <= '0;
        x0_2[c] <= '0;
      end
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        frac_2 <= frac_1;
        gain_2 <= gain;
        for (int c = 0; c < 2; c++) begin
          a2_2[c] <= sum_1[c];
          k1_2[c] <= k1_1[c];
          x0_2[c] <= x0_1[c];
        end
      end
    end
  end

  // Second Horner step
  logic signed [29:0] product_2 [2];
  logic signed [20:0] sum_2 [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product_2[c] = a2_2[c] * $signed({1'b0, frac_2});
      sum_2[c] = 21'(product_2[c] >>> 8) + 21'(k1_2[c]);
    end
  end

  // Stage 3 operands
  logic               valid_3;
  logic [7:0]         frac_3;
  logic [23:0]        gain_3;
  logic signed [20:0] a3_3 [2];
  logic signed [15:0] x0_3 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      frac_3 <= '0;
      gain_3 <= '0;
      for (int c = 0; c < 2; c++) begin
        a3_3[c] <= '0;
        x0_3[c] <= '0;
      end
    end else begin
      valid_3 <= valid_2;
      if (valid_2) begin
        frac_3 <= frac_2;
        gain_3 <= gain_2;
        for (int c = 0; c < 2; c++) begin
          a3_3[c] <= sum_2[c];
          x0_3[c] <= x0_2[c];
        end
      end
    end
  end

  // Last Horner step and one sixth. With y = a3 * frac and r its low byte,
  // (y >>> 8) * 43691 equals (a3 * gain - r * 43691) / 256 exactly, so we
  // subtract r * 43691 from the product with the gain and shift by 26.
  logic [15:0]        remainder_full [2];
  logic [23:0]        correction [2];
  logic signed [46:0] scaled [2];
  logic signed [20:0] result [2];
  logic signed [15:0] result_sat [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      remainder_full[c] = a3_3[c][7:0] * frac_3;
      correction[c] = remainder_full[c][7:0] * SIXTH;
      scaled[c] = a3_3[c] * $signed({1'b0, gain_3})
                - 47'($signed({1'b0, correction[c]}))
                + 47'($signed({x0_3[c], 26'd0}));
      result[c] = scaled[c][46:26];
      if (result[c] > 21'sd32767) begin
        result_sat[c] = 16'sd32767;
      end else if (result[c] < -21'sd32768) begin
        result_sat[c] = -16'sd32768;
      end else begin
        result_sat[c] = result[c][15:0];
      end
    end
  end

  // Output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      u_i <= '0;
      u_q <= '0;
    end else begin
      done <= valid_3;
      if (valid_3) begin
        u_i <= result_sat[0];
        u_q <= result_sat[1];
      end
    end
  end

endmodule
