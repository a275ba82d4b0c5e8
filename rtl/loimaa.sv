// Loimaa-ICS echo canceller, one flat level

module loimaa #(
  parameter int DENSE_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        rx_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        ref_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Core reset
  logic core_rst_n;

  sync_reset u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Register port and registers
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .clk(clk),
    .rst_n_pin(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  logic        ctrl_wr;
  logic [4:0]  ctrl_enables;
  logic        clear_cmd;
  logic        corr_en_raw;
  logic        delay_wr;
  logic [8:0]  delay_bulk;
  logic [7:0]  delay_frac;
  logic        step_wr;
  logic [3:0]  step_dense;
  logic [3:0]  step_side;
  logic        track_wr;
  logic [7:0]  track_threshold;
  logic [3:0]  side_wr;
  logic [31:0] side_offsets;
  logic [4:0]  corr_segments;
  logic [15:0] corr_threshold;

  logic        ev_out_sat;
  logic        ev_weight_sat;
  logic        ev_fft_sat;
  logic        ev_underrun;
  logic        ev_recentred;
  logic        ev_wrapped;
  logic        corr_busy;
  logic [15:0] rx_index;
  logic [8:0]  cur_bulk;
  logic [7:0]  cur_frac;
  logic [35:0] side_effective;
  logic [3:0]  side_in_window;
  logic        report;
  logic [7:0]  peak_delay;
  logic [16:0] peak_mag;
  logic        peak_above;
  logic [7:0]  corr_rounds;

  logic [DENSE_TAPS*24-1:0] dense_w_i;
  logic [DENSE_TAPS*24-1:0] dense_w_q;
  logic [4*24-1:0]          side_w_i;
  logic [4*24-1:0]          side_w_q;

  reg_file #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .ctrl_wr(ctrl_wr),
    .ctrl_enables(ctrl_enables),
    .clear_cmd(clear_cmd),
    .corr_en_raw(corr_en_raw),
    .delay_wr(delay_wr),
    .delay_bulk(delay_bulk),
    .delay_frac(delay_frac),
    .step_wr(step_wr),
    .step_dense(step_dense),
    .step_side(step_side),
    .track_wr(track_wr),
    .track_threshold(track_threshold),
    .side_wr(side_wr),
    .side_offsets(side_offsets),
    .corr_segments(corr_segments),
    .corr_threshold(corr_threshold),
    .ev_out_sat(ev_out_sat),
    .ev_weight_sat(ev_weight_sat),
    .ev_fft_sat(ev_fft_sat),
    .ev_underrun(ev_underrun),
    .ev_peak(report & peak_above),
    .ev_recentred(ev_recentred),
    .ev_wrapped(ev_wrapped),
    .side_out(~side_in_window),
    .corr_busy(corr_busy),
    .rx_index(rx_index),
    .cur_bulk(cur_bulk),
    .cur_frac(cur_frac),
    .side_effective(side_effective),
    .side_in_window(side_in_window),
    .peak_delay(peak_delay),
    .peak_mag(peak_mag),
    .corr_rounds(corr_rounds),
    .dense_w_i(dense_w_i),
    .dense_w_q(dense_w_q),
    .side_w_i(side_w_i),
    .side_w_q(side_w_q)
  );

  // Received path
  logic               slot_start;
  logic               slot_phase1;
  logic               slot_phase2;
  logic               slot_phase6;
  logic signed [15:0] captured_i;
  logic signed [15:0] captured_q;
  logic               farrow_done;
  logic signed [15:0] u_i;
  logic signed [15:0] u_q;
  logic [4*16-1:0]    side_i;
  logic [4*16-1:0]    side_q;
  logic               pass_cancel;
  logic               update_adapt;
  logic               update_zero;
  logic [3:0]         update_side_in;
  logic [3:0]         update_step_dense;
  logic [3:0]         update_step_side;
  logic               window_clear;

  canceller #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_canceller (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_valid(rx_valid),
    .slot_start(slot_start),
    .slot_phase1(slot_phase1),
    .slot_phase2(slot_phase2),
    .slot_phase6(slot_phase6),
    .captured_i(captured_i),
    .captured_q(captured_q),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .farrow_done(farrow_done),
    .u_i(u_i),
    .u_q(u_q),
    .side_i(side_i),
    .side_q(side_q),
    .pass_cancel(pass_cancel),
    .update_adapt(update_adapt),
    .update_zero(update_zero),
    .update_side_in(update_side_in),
    .step_dense(update_step_dense),
    .step_side(update_step_side),
    .window_clear(window_clear),
    .dense_w_i(dense_w_i),
    .dense_w_q(dense_w_q),
    .side_w_i(side_w_i),
    .side_w_q(side_w_q),
    .ev_out_sat(ev_out_sat),
    .ev_weight_sat(ev_weight_sat)
  );

  // Reference path
  logic               ref_captured_valid;
  logic signed [15:0] ref_captured_i;
  logic signed [15:0] ref_captured_q;
  logic [15:0]        ref_captured_index;
  logic               alloc;
  logic [15:0]        lead_index;
  logic [15:0]        bulk_first;
  logic [2:0]         bulk_count;
  logic [2:0]         bulk_zeros;
  logic [4*16-1:0]    side_index;
  logic [3:0]         side_zero;
  logic [2:0]         deliver_count;
  logic [7:0]         frac;
  logic               farrow_start;
  logic signed [15:0] xm1_i;
  logic signed [15:0] xm1_q;
  logic signed [15:0] x0_i;
  logic signed [15:0] x0_q;
  logic signed [15:0] x1_i;
  logic signed [15:0] x1_q;
  logic signed [15:0] x2_i;
  logic signed [15:0] x2_q;

  delay_line u_delay_line (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .ref_valid(ref_valid),
    .ref_captured_valid(ref_captured_valid),
    .ref_captured_i(ref_captured_i),
    .ref_captured_q(ref_captured_q),
    .ref_captured_index(ref_captured_index),
    .slot_phase1(slot_phase1),
    .slot_phase6(slot_phase6),
    .alloc(alloc),
    .lead_index(lead_index),
    .bulk_first(bulk_first),
    .bulk_count(bulk_count),
    .bulk_zeros(bulk_zeros),
    .side_index(side_index),
    .side_zero(side_zero),
    .deliver_count(deliver_count),
    .farrow_start(farrow_start),
    .xm1_i(xm1_i),
    .xm1_q(xm1_q),
    .x0_i(x0_i),
    .x0_q(x0_q),
    .x1_i(x1_i),
    .x1_q(x1_q),
    .x2_i(x2_i),
    .x2_q(x2_q),
    .side_i(side_i),
    .side_q(side_q),
    .ev_underrun(ev_underrun)
  );

  farrow u_farrow (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(farrow_start),
    .xm1_i(xm1_i),
    .xm1_q(xm1_q),
    .x0_i(x0_i),
    .x0_q(x0_q),
    .x1_i(x1_i),
    .x1_q(x1_q),
    .x2_i(x2_i),
    .x2_q(x2_q),
    .frac(frac),
    .done(farrow_done),
    .u_i(u_i),
    .u_q(u_q)
  );

  // Tracker
  logic       tracker_start;
  logic [7:0] tracker_threshold;
  logic       tracker_done;
  logic       step_up;
  logic       step_down;

  delay_tracker #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_delay_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(tracker_start),
    .w_i(dense_w_i),
    .w_q(dense_w_q),
    .threshold(tracker_threshold),
    .done(tracker_done),
    .step_up(step_up),
    .step_down(step_down)
  );

  // Correlator
  logic corr_en;

  correlator u_correlator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .corr_en_raw(corr_en_raw),
    .corr_en(corr_en),
    .segments(corr_segments),
    .threshold(corr_threshold),
    .ref_valid(ref_captured_valid),
    .ref_i(ref_captured_i),
    .ref_q(ref_captured_q),
    .ref_index(ref_captured_index),
    .rx_valid(slot_start),
    .rx_i(captured_i),
    .rx_q(captured_q),
    .rx_index(rx_index),
    .report(report),
    .peak_delay(peak_delay),
    .peak_mag(peak_mag),
    .peak_above(peak_above),
    .rounds(corr_rounds),
    .ev_fft_sat(ev_fft_sat),
    .busy(corr_busy)
  );

  // Per-sample control
  sample_control #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_sample_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .slot_start(slot_start),
    .slot_phase1(slot_phase1),
    .slot_phase2(slot_phase2),
    .slot_phase6(slot_phase6),
    .ctrl_wr(ctrl_wr),
    .ctrl_enables(ctrl_enables),
    .clear_cmd(clear_cmd),
    .delay_wr(delay_wr),
    .delay_bulk(delay_bulk),
    .delay_frac(delay_frac),
    .step_wr(step_wr),
    .step_dense(step_dense),
    .step_side(step_side),
    .track_wr(track_wr),
    .track_threshold(track_threshold),
    .side_wr(side_wr),
    .side_offsets(side_offsets),
    .tracker_start(tracker_start),
    .tracker_threshold(tracker_threshold),
    .tracker_done(tracker_done),
    .step_up(step_up),
    .step_down(step_down),
    .report(report),
    .peak_delay(peak_delay),
    .peak_above(peak_above),
    .corr_en(corr_en),
    .alloc(alloc),
    .lead_index(lead_index),
    .bulk_first(bulk_first),
    .bulk_count(bulk_count),
    .bulk_zeros(bulk_zeros),
    .side_index(side_index),
    .side_zero(side_zero),
    .deliver_count(deliver_count),
    .frac(frac),
    .pass_cancel(pass_cancel),
    .update_adapt(update_adapt),
    .update_zero(update_zero),
    .update_side_in(update_side_in),
    .update_step_dense(update_step_dense),
    .update_step_side(update_step_side),
    .window_clear(window_clear),
    .rx_index(rx_index),
    .cur_bulk(cur_bulk),
    .cur_frac(cur_frac),
    .side_effective(side_effective),
    .side_in_window(side_in_window),
    .ev_recentred(ev_recentred),
    .ev_wrapped(ev_wrapped)
  );

endmodule
