// Complex tap weights of the canceller with their sign-error LMS update. The
// update from one error writes the taps group by group, on the cycle after the
// MAC pass has read that group, so every pass sees the weights after the
// previous update exactly. A clear replaces the update with zero, and a side
// tap outside the written window is held at zero.

module tap_weights #(
  parameter int DENSE_TAPS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          capture,          // received sample captured
  input  logic                          update_valid,
  input  logic [1:0]                    update_group,
  input  logic                          adapt,
  input  logic                          zero,
  input  logic [3:0]                    side_in,
  input  logic [3:0]                    step_dense,
  input  logic [3:0]                    step_side,
  input  logic                          error_neg_i,
  input  logic                          error_neg_q,
  input  logic [(DENSE_TAPS+4)*16-1:0]  r_i,
  input  logic [(DENSE_TAPS+4)*16-1:0]  r_q,
  output logic [(DENSE_TAPS+4)*24-1:0]  w_i,
  output logic [(DENSE_TAPS+4)*24-1:0]  w_q,
  output logic                          ev_sat
);

  localparam int TAPS = DENSE_TAPS + 4;
  localparam int MACS = (TAPS + 3) / 4;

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

  // Update of each tap
  logic signed [23:0] weight_i [TAPS];
  logic signed [23:0] weight_q [TAPS];
  logic signed [23:0] next_i [TAPS];
  logic signed [23:0] next_q [TAPS];
  logic [TAPS-1:0]    write;
  logic [TAPS-1:0]    clipped;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic signed [15:0] reg_i;
      logic signed [15:0] reg_q;
      logic signed [17:0] term_r;
      logic signed [17:0] term_q;
      logic signed [17:0] delta_i;
      logic signed [17:0] delta_q;
      logic signed [24:0] sum_i;
      logic signed [24:0] sum_q;
      logic [3:0]         step;
      logic               live;

      reg_i = r_i[16*k +: 16];
      reg_q = r_q[16*k +: 16];
      step = (k < DENSE_TAPS) ? step_dense : step_side;
      live = (k < DENSE_TAPS) ? 1'b1 : side_in[k - DENSE_TAPS];

      // (sR + j sQ) * conj(r)
      term_r = error_neg_i ? -18'(reg_i) : 18'(reg_i);
      term_q = error_neg_q ? -18'(reg_q) : 18'(reg_q);
      delta_i = (term_r + term_q) >>> step;
      term_r = error_neg_q ? -18'(reg_i) : 18'(reg_i);
      term_q = error_neg_i ? -18'(reg_q) : 18'(reg_q);
      delta_q = (term_r - term_q) >>> step;

      sum_i = 25'(weight_i[k]) + 25'(delta_i);
      sum_q = 25'(weight_q[k]) + 25'(delta_q);

      write[k] = update_valid && update_group == 2'(k / MACS);
      clipped[k] = 1'b0;
      if (zero || !live) begin
        next_i[k] = '0;
        next_q[k] = '0;
      end else if (adapt) begin
        next_i[k] = saturate(sum_i);
        next_q[k] = saturate(sum_q);
        clipped[k] = (sum_i > WEIGHT_MAX) || (sum_i < WEIGHT_MIN)
                  || (sum_q > WEIGHT_MAX) || (sum_q < WEIGHT_MIN);
      end else begin
        next_i[k] = weight_i[k];
        next_q[k] = weight_q[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        weight_i[k] <= '0;
        weight_q[k] <= '0;
      end
      ev_sat <= 1'b0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (write[k]) begin
          weight_i[k] <= next_i[k];
          weight_q[k] <= next_q[k];
        end
      end
      ev_sat <= |(write & clipped);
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
  // in the last eleven cycles.
  logic [2:0]  owed [4];
  logic [11:0] captured;
  logic [3:0]  recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        owed[g] <= '0;
      end
      captured <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        owed[g] <= owed[g] + 3'(capture) - 3'(update_valid && update_group == 2'(g));
      end
      captured <= {captured[10:0], capture};
    end
  end

  always_comb begin
    recent = '0;
    for (int j = 0; j < 11; j++) begin
      recent = recent + 4'(captured[j]);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_update_age
    update_in_time : assert property (@(posedge clk) 4'(owed[g]) <= recent);
  end

endmodule
