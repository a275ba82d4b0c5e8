// Complex tap weights of the canceller with their sign-error LMS update. The
// update from one error runs group by group through MACS update units, one
// cycle after the MAC pass has read that group: each unit starts from the
// weight that the pass holds in its operand register and writes the result
// back to that tap, so every pass sees the weights after the previous update
// exactly. A clear replaces the update with zero, and a side tap outside the
// written window is held at zero.

module tap_weights #(
  parameter int DENSE_TAPS = 8,
  localparam int MACS = (DENSE_TAPS + 7) / 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          capture,          // received sample captured
  input  logic [3:0]                    update_select,    // one-hot group
  input  logic [3:0]                    regressor_select, // the same, one cycle earlier
  input  logic                          adapt,
  input  logic                          zero,
  input  logic [3:0]                    side_in,
  input  logic [3:0]                    step_dense,
  input  logic [3:0]                    step_side,
  input  logic                          error_neg_i,
  input  logic                          error_neg_q,
  input  logic [MACS*24-1:0]            read_w_i,
  input  logic [MACS*24-1:0]            read_w_q,
  input  logic [(DENSE_TAPS+4)*16-1:0]  r_i,
  input  logic [(DENSE_TAPS+4)*16-1:0]  r_q,
  output logic [(DENSE_TAPS+4)*24-1:0]  w_i,
  output logic [(DENSE_TAPS+4)*24-1:0]  w_q,
  output logic                          ev_sat
);

  localparam int TAPS = DENSE_TAPS + 4;

  localparam logic signed [24:0] WEIGHT_MAX = 25'sd8388607;
  localparam logic signed [24:0] WEIGHT_MIN = -25'sd8388608;

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value > WEIGHT_MAX) begin
      return 24'sd8388607;
    end else if (value < WEIGHT_MIN) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  // Regressors of the units, taken one cycle ahead: the window and the side
  // histories already hold them then, and the update cycle is the longest of
  // the canceller
  logic signed [15:0] unit_r_i [MACS];
  logic signed [15:0] unit_r_q [MACS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MACS; m++) begin
        unit_r_i[m] <= '0;
        unit_r_q[m] <= '0;
      end
    end else if (|regressor_select) begin
      for (int m = 0; m < MACS; m++) begin
        unit_r_i[m] <= '0;
        unit_r_q[m] <= '0;
        for (int g = 0; g < 4; g++) begin
          if (regressor_select[g] && g * MACS + m < TAPS) begin
            unit_r_i[m] <= r_i[16*(g*MACS+m) +: 16];
            unit_r_q[m] <= r_q[16*(g*MACS+m) +: 16];
          end
        end
      end
    end
  end

  // Update units, unit m serving tap group * MACS + m
  logic signed [23:0] next_i [MACS];
  logic signed [23:0] next_q [MACS];
  logic [MACS-1:0]    clipped;

  always_comb begin
    for (int m = 0; m < MACS; m++) begin
      logic signed [15:0] reg_i;
      logic signed [15:0] reg_q;
      logic [3:0]         step;
      logic               live;
      logic signed [17:0] term_r;
      logic signed [17:0] term_q;
      logic signed [17:0] delta_i;
      logic signed [17:0] delta_q;
      logic signed [24:0] sum_i;
      logic signed [24:0] sum_q;

      reg_i = unit_r_i[m];
      reg_q = unit_r_q[m];
      step = step_dense;
      live = 1'b1;
      for (int g = 0; g < 4; g++) begin
        if (update_select[g] && g * MACS + m >= DENSE_TAPS && g * MACS + m < TAPS) begin
          step = step_side;
          live = side_in[g*MACS+m-DENSE_TAPS];
        end
      end

      // (sR + j sQ) * conj(r)
      term_r = error_neg_i ? -18'(reg_i) : 18'(reg_i);
      term_q = error_neg_q ? -18'(reg_q) : 18'(reg_q);
      delta_i = (term_r + term_q) >>> step;
      term_r = error_neg_q ? -18'(reg_i) : 18'(reg_i);
      term_q = error_neg_i ? -18'(reg_q) : 18'(reg_q);
      delta_q = (term_r - term_q) >>> step;

      sum_i = 25'($signed(read_w_i[24*m +: 24])) + 25'(delta_i);
      sum_q = 25'($signed(read_w_q[24*m +: 24])) + 25'(delta_q);

      clipped[m] = 1'b0;
      if (zero || !live) begin
        next_i[m] = '0;
        next_q[m] = '0;
      end else if (adapt) begin
        next_i[m] = saturate(sum_i);
        next_q[m] = saturate(sum_q);
        clipped[m] = (sum_i > WEIGHT_MAX) || (sum_i < WEIGHT_MIN)
                  || (sum_q > WEIGHT_MAX) || (sum_q < WEIGHT_MIN);
      end else begin
        next_i[m] = read_w_i[24*m +: 24];
        next_q[m] = read_w_q[24*m +: 24];
      end
    end
  end

  // Weights. Each tap group runs on its own gated clock, which is also open
  // in reset, so that the simulator resets the weights even when the core
  // reset starts low without an edge.
  /* verilator lint_off MULTIDRIVEN */
  logic signed [23:0] weight_i [TAPS];
  logic signed [23:0] weight_q [TAPS];
  /* verilator lint_on MULTIDRIVEN */

  for (genvar g = 0; g < 4; g++) begin : g_weight_group
    localparam int FIRST = g * MACS;
    localparam int LAST = (g + 1) * MACS < TAPS ? (g + 1) * MACS - 1 : TAPS - 1;

    logic weight_clk;

    clock_gate u_weight_gate (
      .clk(clk),
      .enable(update_select[g] | !rst_n),
      .test_enable(test_mode),
      .gclk(weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = FIRST; k <= LAST; k++) begin
          weight_i[k] <= '0;
          weight_q[k] <= '0;
        end
      end else begin
        for (int k = FIRST; k <= LAST; k++) begin
          if (update_select[k / MACS]) begin
            weight_i[k] <= next_i[k % MACS];
            weight_q[k] <= next_q[k % MACS];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sat <= 1'b0;
    end else begin
      ev_sat <= (|update_select) & (|clipped);
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      w_i[24*k +: 24] = weight_i[k];
      w_q[24*k +: 24] = weight_q[k];
    end
  end

  // Updates still owed to captured samples, per group: each must land within
  // twelve cycles of its capture, so no more may be owed than samples captured
  // in the last eleven cycles
  logic [2:0]  owed [4];
  logic [10:0] captured;
  logic [3:0]  recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        owed[g] <= '0;
      end
      captured <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        owed[g] <= owed[g] + 3'(capture) - 3'(update_select[g]);
      end
      captured <= {captured[9:0], capture};
    end
  end

  always_comb begin
    recent = '0;
    for (int j = 0; j < 11; j++) begin
      recent = recent + 4'(captured[j]);
    end
  end

  // disable iff samples the reset as a plain input, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  for (genvar g = 0; g < 4; g++) begin : g_update_age
    update_in_time : assert property (@(posedge clk) disable iff (!rst_n) 4'(owed[g]) <= recent);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
