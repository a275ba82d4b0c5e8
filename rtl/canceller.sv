// Canceller: the received path from the input register to the output register,
// the estimate queue, the dense window and side histories, and the schedule of
// the MAC pass and the weight update. Every step is timed from the edge that
// captures the received sample (edge 0): the output leaves at edge 3, the pass
// for the estimate two samples ahead reads group g at edge 3 + g, and the update
// from the new error writes group g at edge 4 + g.

module canceller #(
  parameter int DENSE_TAPS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic signed [15:0]           rx_i,
  input  logic signed [15:0]           rx_q,
  input  logic                         rx_valid,
  output logic                         slot_start,
  output logic                         slot_phase1,
  output logic                         slot_phase2,
  output logic                         slot_phase6,
  output logic signed [15:0]           captured_i,
  output logic signed [15:0]           captured_q,
  output logic signed [15:0]           out_i,
  output logic signed [15:0]           out_q,
  output logic                         out_valid,
  input  logic                         farrow_done,
  input  logic signed [15:0]           u_i,
  input  logic signed [15:0]           u_q,
  input  logic [4*16-1:0]              side_i,
  input  logic [4*16-1:0]              side_q,
  input  logic                         pass_cancel,
  input  logic                         update_adapt,
  input  logic                         update_zero,
  input  logic [3:0]                   update_side_in,
  input  logic [3:0]                   step_dense,
  input  logic [3:0]                   step_side,
  input  logic                         window_clear,
  output logic [DENSE_TAPS*24-1:0]     dense_w_i,
  output logic [DENSE_TAPS*24-1:0]     dense_w_q,
  output logic [4*24-1:0]              side_w_i,
  output logic [4*24-1:0]              side_w_q,
  output logic                         ev_out_sat,
  output logic                         ev_weight_sat
);

  localparam int TAPS = DENSE_TAPS + 4;
  localparam int WINDOW = DENSE_TAPS + 2;

  // Input register beside the pins (edge 0), on the free clock like every
  // register at a port, so that the port budgets keep the free tree's
  // latency. Every gate below is also open in reset: the simulator applies an
  // asynchronous reset only at an edge, and the synchronized core reset can
  // start low without one, which would leave the gated flops at their random
  // start values.
  logic in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      captured_i <= '0;
      captured_q <= '0;
    end else begin
      in_valid <= rx_valid;
      if (rx_valid) begin
        captured_i <= rx_i;
        captured_q <= rx_q;
      end
    end
  end

  // Slot phases, k cycles after the capture
  logic [6:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase[6:1] <= '0;
    end else begin
      phase[6:1] <= phase[5:0];
    end
  end

  assign phase[0] = in_valid;
  assign slot_start = phase[0];
  assign slot_phase1 = phase[1];
  assign slot_phase2 = phase[2];
  assign slot_phase6 = phase[6];

  // Transport registers (edges 1 and 2)
  logic signed [15:0] carry1_i;
  logic signed [15:0] carry1_q;
  logic signed [15:0] carry2_i;
  logic signed [15:0] carry2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry1_i <= '0;
      carry1_q <= '0;
      carry2_i <= '0;
      carry2_q <= '0;
    end else begin
      carry1_i <= captured_i;
      carry1_q <= captured_q;
      carry2_i <= carry1_i;
      carry2_q <= carry1_q;
    end
  end

  // Estimate queue; est[0] and est[1] come from zero weights
  logic signed [15:0] queue_i [2];
  logic signed [15:0] queue_q [2];
  logic [1:0]         queue_count;
  logic               est_valid;
  logic signed [15:0] est_i;
  logic signed [15:0] est_q;
  logic               pop;
  logic               queue_clk;

  assign pop = phase[2];

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(pop | est_valid | !rst_n),
    .test_enable(test_mode),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_i[0] <= '0;
      queue_q[0] <= '0;
      queue_i[1] <= '0;
      queue_q[1] <= '0;
      queue_count <= 2'd2;
    end else begin
      if (pop) begin
        queue_i[0] <= queue_i[1];
        queue_q[0] <= queue_q[1];
      end
      if (est_valid) begin
        if (queue_count == 2'd2 || (queue_count == 2'd1 && !pop)) begin
          queue_i[1] <= est_i;
          queue_q[1] <= est_q;
        end else begin
          queue_i[0] <= est_i;
          queue_q[0] <= est_q;
        end
      end
      queue_count <= queue_count + 2'(est_valid) - 2'(pop);
    end
  end

  // Output register beside the west pins (edge 3)
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic               clip_i;
  logic               clip_q;

  assign diff_i = 17'(carry2_i) - 17'(queue_i[0]);
  assign diff_q = 17'(carry2_q) - 17'(queue_q[0]);
  assign clip_i = diff_i[16] != diff_i[15];
  assign clip_q = diff_q[16] != diff_q[15];

  // Clocks the update controls below
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(phase[2] | !rst_n),
    .test_enable(test_mode),
    .gclk(output_clk)
  );

  // The output register stays on the free clock, as the input register does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
      ev_out_sat <= 1'b0;
    end else begin
      out_valid <= phase[2];
      ev_out_sat <= phase[2] & (clip_i | clip_q);
      if (phase[2]) begin
        out_i <= clip_i ? {diff_i[16], {15{~diff_i[16]}}} : diff_i[15:0];
        out_q <= clip_q ? {diff_q[16], {15{~diff_q[16]}}} : diff_q[15:0];
      end
    end
  end

  // Dense window: entry k holds u[n + 2 - k] until edge 6 of sample n, when
  // u[n + 3] enters. A clear applying at n zeroes u[n - 1] and older at edge 2,
  // where the previous sample's u may enter at the same time, so that the
  // update from error n takes its regressors from the cleared window.
  logic signed [15:0] window_i [WINDOW];
  logic signed [15:0] window_q [WINDOW];
  logic               window_zero;
  logic               window_clk;

  assign window_zero = phase[1] & window_clear;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(phase[5] | window_zero | !rst_n),
    .test_enable(test_mode),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < WINDOW; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
    end else if (phase[5] || window_zero) begin
      if (phase[5]) begin
        window_i[0] <= u_i;
        window_q[0] <= u_q;
      end
      for (int k = 1; k < WINDOW; k++) begin
        if (window_zero && k >= 3) begin
          window_i[k] <= '0;
          window_q[k] <= '0;
        end else if (phase[5]) begin
          window_i[k] <= window_i[k-1];
          window_q[k] <= window_q[k-1];
        end
      end
    end
  end

  // Side histories, entry j holds x_s[n + 2 - j] up to edge 7
  logic signed [15:0] history_i [4][3];
  logic signed [15:0] history_q [4][3];
  logic               history_clk;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(phase[6] | !rst_n),
    .test_enable(test_mode),
    .gclk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 3; j++) begin
          history_i[s][j] <= '0;
          history_q[s][j] <= '0;
        end
      end
    end else if (phase[6]) begin
      for (int s = 0; s < 4; s++) begin
        history_i[s][0] <= side_i[16*s +: 16];
        history_q[s][0] <= side_q[16*s +: 16];
        for (int j = 1; j < 3; j++) begin
          history_i[s][j] <= history_i[s][j-1];
          history_q[s][j] <= history_q[s][j-1];
        end
      end
    end
  end

  // Update controls, held over edges 4 to 7
  logic       hold_adapt;
  logic       hold_zero;
  logic [3:0] hold_side_in;
  logic [3:0] hold_step_dense;
  logic [3:0] hold_step_side;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_adapt <= 1'b0;
      hold_zero <= 1'b0;
      hold_side_in <= '0;
      hold_step_dense <= '0;
      hold_step_side <= '0;
    end else if (phase[2]) begin
      hold_adapt <= update_adapt;
      hold_zero <= update_zero;
      hold_side_in <= update_side_in;
      hold_step_dense <= step_dense;
      hold_step_side <= step_side;
    end
  end

  // Regressors. Dense taps sit in groups 0 to 2 for every legal size, so
  // their update reads the window before the shift at edge 6; the side
  // histories shift at edge 7, after the last update has read them.
  logic [TAPS*16-1:0] pass_r_i;
  logic [TAPS*16-1:0] pass_r_q;
  logic [TAPS*16-1:0] update_r_i;
  logic [TAPS*16-1:0] update_r_q;

  always_comb begin
    for (int k = 0; k < DENSE_TAPS; k++) begin
      pass_r_i[16*k +: 16] = window_i[k];
      pass_r_q[16*k +: 16] = window_q[k];
      update_r_i[16*k +: 16] = window_i[k+2];
      update_r_q[16*k +: 16] = window_q[k+2];
    end
    for (int s = 0; s < 4; s++) begin
      pass_r_i[16*(DENSE_TAPS+s) +: 16] = history_i[s][0];
      pass_r_q[16*(DENSE_TAPS+s) +: 16] = history_q[s][0];
      update_r_i[16*(DENSE_TAPS+s) +: 16] = history_i[s][2];
      update_r_q[16*(DENSE_TAPS+s) +: 16] = history_q[s][2];
    end
  end

  // MAC pass for est[n + 2]
  localparam int MACS = (TAPS + 3) / 4;

  logic [TAPS*24-1:0] weight_i;
  logic [TAPS*24-1:0] weight_q;
  logic [MACS*24-1:0] read_w_i;
  logic [MACS*24-1:0] read_w_q;

  mac_array #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_mac_array (
    .clk(clk),
    .rst_n(rst_n),
    .group_select(phase[5:2]),
    .enable(pass_cancel),
    .w_i(weight_i),
    .w_q(weight_q),
    .r_i(pass_r_i),
    .r_q(pass_r_q),
    .read_w_i(read_w_i),
    .read_w_q(read_w_q),
    .est_valid(est_valid),
    .est_i(est_i),
    .est_q(est_q)
  );

  // Update from error n, from the weights the pass has just read
  tap_weights #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_tap_weights (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .capture(phase[0]),
    .update_select(phase[6:3]),
    .regressor_select(phase[5:2]),
    .adapt(hold_adapt),
    .zero(hold_zero),
    .side_in(hold_side_in),
    .step_dense(hold_step_dense),
    .step_side(hold_step_side),
    .error_neg_i(out_i[15]),
    .error_neg_q(out_q[15]),
    .read_w_i(read_w_i),
    .read_w_q(read_w_q),
    .r_i(update_r_i),
    .r_q(update_r_q),
    .w_i(weight_i),
    .w_q(weight_q),
    .ev_sat(ev_weight_sat)
  );

  assign dense_w_i = weight_i[DENSE_TAPS*24-1:0];
  assign dense_w_q = weight_q[DENSE_TAPS*24-1:0];
  assign side_w_i = weight_i[TAPS*24-1:DENSE_TAPS*24];
  assign side_w_q = weight_q[TAPS*24-1:DENSE_TAPS*24];

  // Schedule checks
  // disable iff samples the reset as a plain input, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  aligner_on_time : assert property (@(posedge clk) disable iff (!rst_n) farrow_done == phase[5]);
  queue_not_empty : assert property (@(posedge clk) disable iff (!rst_n) !pop || queue_count != 2'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
