// Per-sample control of the sample path. We resolve everything that applies to
// a received sample once, at a lead sample seven ahead of the last capture:
// register writes (from rx_index + 16), tracker steps, re-centrings and clears,
// with the host over a re-centring over a tracker step. The resolved values then
// move down a pipeline of one stage per sample to the units that use them: the
// delay line allocates the lead sample's reads, the aligner and the canceller
// take their sample's values, and the registers read those of rx_index.

module sample_control #(
  parameter int DENSE_TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               slot_start,
  input  logic               slot_phase1,
  input  logic               slot_phase2,
  input  logic               slot_phase6,
  input  logic               ctrl_wr,
  input  logic [4:0]         ctrl_enables,
  input  logic               clear_cmd,
  input  logic               delay_wr,
  input  logic [8:0]         delay_bulk,
  input  logic [7:0]         delay_frac,
  input  logic               step_wr,
  input  logic [3:0]         step_dense,
  input  logic [3:0]         step_side,
  input  logic               track_wr,
  input  logic [7:0]         track_threshold,
  input  logic [3:0]         side_wr,
  input  logic [31:0]        side_offsets,
  output logic               tracker_start,
  output logic [7:0]         tracker_threshold,
  input  logic               tracker_done,
  input  logic               step_up,
  input  logic               step_down,
  input  logic               report,
  input  logic [7:0]         peak_delay,
  input  logic               peak_above,
  output logic               corr_en,
  output logic               alloc,
  output logic [15:0]        lead_index,
  output logic [15:0]        bulk_first,
  output logic [2:0]         bulk_count,
  output logic [2:0]         bulk_zeros,
  output logic [4*16-1:0]    side_index,
  output logic [3:0]         side_zero,
  output logic [2:0]         deliver_count,
  output logic [7:0]         frac,
  output logic               pass_cancel,
  output logic               update_adapt,
  output logic               update_zero,
  output logic [3:0]         update_side_in,
  output logic [3:0]         update_step_dense,
  output logic [3:0]         update_step_side,
  output logic               window_clear,
  output logic [15:0]        rx_index,
  output logic [8:0]         cur_bulk,
  output logic [7:0]         cur_frac,
  output logic [35:0]        side_effective,
  output logic [3:0]         side_in_window,
  output logic               ev_recentred,
  output logic               ev_wrapped
);

  localparam int LATENCY = 16;
  localparam int LEAD = 6;
  localparam logic [8:0] BULK_MIN = 9'd16;
  localparam logic [8:0] BULK_MAX = 9'd440;

  // Tracker decisions apply from 64i + 80 and re-centrings from q + 16 with q a
  // multiple of 4096; both are 16 modulo 32, and both are resolved at the lead
  // before it gets there, so a match of the low five bits is enough.
  localparam logic [4:0] EVENT_TAG = 5'd16;

  // Every clock gate also opens in reset. A simulation in which rst_n starts
  // low sees no falling edge of it, so a register behind a closed gate would
  // keep its initial value instead of its reset value.
  logic in_reset;

  assign in_reset = ~rst_n;

  typedef struct packed {
    logic [8:0]  bulk;
    logic [7:0]  frac;
    logic [35:0] effective;
    logic [3:0]  in_window;
    logic [2:0]  pushes;
    logic [4:0]  enables;
    logic        clear;
    logic [3:0]  step_dense;
    logic [3:0]  step_side;
    logic        recentred;
    logic        wrapped;
  } sample_t;

  // bulk, frac, effective, in_window, pushes, enables, clear, steps, events
  localparam sample_t RESET_SAMPLE = {BULK_MIN, 8'd0, 36'd0, 4'hF, 3'd1, 5'd0, 1'b0, 4'd4, 4'd4,
                                      1'b0, 1'b0};

  // Host writes waiting for their sample
  logic [4:0] write_tag;

  assign write_tag = 5'(rx_index + 16'(LATENCY));

  logic       ctrl_wait;
  logic [4:0] ctrl_tag;
  logic [4:0] ctrl_value;
  logic       ctrl_clear;
  logic       delay_wait;
  logic [4:0] delay_tag;
  logic [8:0] delay_value;
  logic [7:0] delay_frac_value;
  logic       step_wait;
  logic [4:0] step_tag;
  logic [3:0] step_dense_value;
  logic [3:0] step_side_value;
  logic       track_wait;
  logic [4:0] track_tag;
  logic [7:0] track_value;
  logic [3:0] side_wait;
  logic [4:0] side_tag [4];
  logic [7:0] side_value [4];

  // Tracker step and re-centring waiting for their sample
  logic       tracker_wait;
  logic       tracker_up;
  logic       recentre_wait;
  logic [8:0] recentre_bulk;

  // Lead sample
  sample_t     lead;
  logic [31:0] programmed;
  logic [7:0]  threshold;
  logic        lead_late;

  // Resolution of the next lead sample
  logic [15:0] next_index;
  logic [4:0]  next_tag;
  logic        hit_ctrl;
  logic        hit_delay;
  logic        hit_step;
  logic        hit_track;
  logic [3:0]  hit_side;
  logic        hit_recentre;
  logic        hit_tracker;
  sample_t     next;
  logic [31:0] next_programmed;
  logic [7:0]  next_threshold;
  logic        next_recentred;
  logic        next_wrapped;

  assign next_index = lead_index + 16'd1;
  assign next_tag = next_index[4:0];
  assign hit_ctrl = ctrl_wait && ctrl_tag == next_tag;
  assign hit_delay = delay_wait && delay_tag == next_tag;
  assign hit_step = step_wait && step_tag == next_tag;
  assign hit_track = track_wait && track_tag == next_tag;
  assign hit_recentre = recentre_wait && next_tag == EVENT_TAG;
  assign hit_tracker = tracker_wait && next_tag == EVENT_TAG;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hit_side[s] = side_wait[s] && side_tag[s] == next_tag;
    end
  end

  function automatic logic window_inside(input logic [8:0] bulk, input logic [8:0] offset);
    logic signed [10:0] total;
    total = $signed({2'b00, bulk}) + $signed({{2{offset[8]}}, offset});
    return $signed(offset) >= -9'sd128 && $signed(offset) <= 9'sd127
        && total >= 11'sd15 && total <= 11'sd442;
  endfunction

  always_comb begin
    logic signed [9:0] bulk_change;

    next = lead;
    next_programmed = programmed;
    next_threshold = threshold;
    next_recentred = 1'b0;
    next_wrapped = 1'b0;

    // Registers
    next.clear = hit_ctrl && ctrl_clear;
    if (hit_ctrl) begin
      next.enables = ctrl_value;
    end
    if (hit_step) begin
      next.step_dense = step_dense_value;
      next.step_side = step_side_value;
    end
    if (hit_track) begin
      next_threshold = track_value;
    end
    for (int s = 0; s < 4; s++) begin
      if (hit_side[s]) begin
        next_programmed[8*s +: 8] = side_value[s];
        next.effective[9*s +: 9] = {side_value[s][7], side_value[s]};
      end
    end

    // Delay: host write, else re-centring, else tracker step
    if (hit_delay) begin
      next.bulk = delay_value;
      next.frac = delay_frac_value;
      for (int s = 0; s < 4; s++) begin
        next.effective[9*s +: 9] = {next_programmed[8*s+7], next_programmed[8*s +: 8]};
      end
    end else if (hit_recentre) begin
      next.bulk = recentre_bulk;
      next.frac = 8'd0;
      next.clear = 1'b1;
      next_recentred = 1'b1;
      for (int s = 0; s < 4; s++) begin
        next.effective[9*s +: 9] = {next_programmed[8*s+7], next_programmed[8*s +: 8]};
      end
    end else if (hit_tracker) begin
      if (tracker_up) begin
        if (lead.frac != 8'd255) begin
          next.frac = lead.frac + 8'd1;
        end else if (lead.bulk != BULK_MAX) begin
          next.frac = 8'd0;
          next.bulk = lead.bulk + 9'd1;
          next_wrapped = 1'b1;
        end
      end else begin
        if (lead.frac != 8'd0) begin
          next.frac = lead.frac - 8'd1;
        end else if (lead.bulk != BULK_MIN) begin
          next.frac = 8'd255;
          next.bulk = lead.bulk - 9'd1;
          next_wrapped = 1'b1;
        end
      end
      // at a wrap the side taps keep their absolute delays
      if (next_wrapped) begin
        for (int s = 0; s < 4; s++) begin
          if (!hit_side[s]) begin
            next.effective[9*s +: 9] = tracker_up ? next.effective[9*s +: 9] - 9'd1
                                               : next.effective[9*s +: 9] + 9'd1;
          end
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      next.in_window[s] = window_inside(next.bulk, next.effective[9*s +: 9]);
    end
    next.recentred = next_recentred;
    next.wrapped = next_wrapped;

    // The aligner's position moves by 1 - (change of the bulk delay); the shift
    // register takes the new samples, or four where it jumps
    bulk_change = $signed({1'b0, next.bulk}) - $signed({1'b0, lead.bulk});
    case (bulk_change)
      10'sd1:  next.pushes = 3'd0;
      10'sd0:  next.pushes = 3'd1;
      -10'sd1: next.pushes = 3'd2;
      default: next.pushes = 3'd4;
    endcase
  end

  // Sample pipeline: stage k holds sample rx_index + k - 1 from cycle 1 of a
  // slot. Each field goes only as far as its last user: the bulk pushes to the
  // delay line's delivery (stage 4), the values read back and the status events
  // to stage 1, and the update controls to the canceller's update (stage 0).
  typedef struct packed {
    logic [8:0]  bulk;
    logic [7:0]  frac;
    logic [35:0] effective;
    logic        corr_en;
    logic        recentred;
    logic        wrapped;
  } shown_t;

  typedef struct packed {
    logic [3:0] in_window;
    logic       cancel;
    logic       adapt;
    logic       clear;
    logic [3:0] step_dense;
    logic [3:0] step_side;
  } update_t;

  localparam shown_t RESET_SHOWN = {BULK_MIN, 8'd0, 36'd0, 1'b0, 1'b0, 1'b0};
  localparam update_t RESET_UPDATE = {4'hF, 1'b0, 1'b0, 1'b0, 4'd4, 4'd4};

  shown_t  lead_shown;
  update_t lead_update;

  assign lead_shown = {lead.bulk, lead.frac, lead.effective, lead.enables[3],
                       lead.recentred, lead.wrapped};
  assign lead_update = {lead.in_window, lead.enables[0], lead.enables[1], lead.clear,
                        lead.step_dense, lead.step_side};

  // Each stage runs on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0] stage_pushes [4:6];
  shown_t     stage_shown [1:6];
  update_t    stage_update [0:6];
  /* verilator lint_on MULTIDRIVEN */

  // Sample counters, and the events as their sample reaches stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_index <= 16'(LEAD);
      lead_late <= 1'b0;
      rx_index <= '0;
      ev_recentred <= 1'b0;
      ev_wrapped <= 1'b0;
    end else begin
      ev_recentred <= 1'b0;
      ev_wrapped <= 1'b0;
      if (slot_start) begin
        lead_index <= next_index;
        lead_late <= lead_late | (next_index[15:10] != 6'd0);
        rx_index <= rx_index + 16'd1;
        ev_recentred <= stage_shown[2].recentred;
        ev_wrapped <= stage_shown[2].wrapped;
      end
    end
  end

  // Lead sample
  logic lead_clk;

  clock_gate lead_gate (
    .clk(clk),
    .enable(in_reset | slot_start),
    .test_enable(test_mode),
    .gclk(lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= RESET_SAMPLE;
    end else if (slot_start) begin
      lead <= next;
    end
  end

  // Programmed values, which change only when a pending write resolves
  logic programmed_clk;

  clock_gate programmed_gate (
    .clk(clk),
    .enable(in_reset | (slot_start & (track_wait | (|side_wait)))),
    .test_enable(test_mode),
    .gclk(programmed_clk)
  );

  always_ff @(posedge programmed_clk or negedge rst_n) begin
    if (!rst_n) begin
      programmed <= '0;
      threshold <= 8'h20;
    end else if (slot_start) begin
      programmed <= next_programmed;
      threshold <= next_threshold;
    end
  end

  // Stage k takes stage k + 1 (the lead for stage 6) at every slot start, but
  // its clock runs only when the two differ. They are equal for all but a few
  // slots after a change of the lead.
  logic [6:0] stage_moves;
  logic [6:0] stage_clk;

  always_comb begin
    stage_moves[6] = {lead.pushes, lead_shown, lead_update}
                  != {stage_pushes[6], stage_shown[6], stage_update[6]};
    for (int k = 4; k < 6; k++) begin
      stage_moves[k] = {stage_pushes[k+1], stage_shown[k+1], stage_update[k+1]}
                    != {stage_pushes[k], stage_shown[k], stage_update[k]};
    end
    for (int k = 1; k < 4; k++) begin
      stage_moves[k] = {stage_shown[k+1], stage_update[k+1]} != {stage_shown[k], stage_update[k]};
    end
    stage_moves[0] = stage_update[1] != stage_update[0];
  end

  for (genvar k = 0; k <= 6; k++) begin : g_stage_gate
    clock_gate stage_gate (
      .clk(clk),
      .enable(in_reset | (slot_start & stage_moves[k])),
      .test_enable(test_mode),
      .gclk(stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      stage_pushes[6] <= RESET_SAMPLE.pushes;
      stage_shown[6] <= RESET_SHOWN;
      stage_update[6] <= RESET_UPDATE;
    end else if (slot_start) begin
      stage_pushes[6] <= lead.pushes;
      stage_shown[6] <= lead_shown;
      stage_update[6] <= lead_update;
    end
  end

  for (genvar k = 4; k < 6; k++) begin : g_stage_pushes
    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stage_pushes[k] <= RESET_SAMPLE.pushes;
      end else if (slot_start) begin
        stage_pushes[k] <= stage_pushes[k+1];
      end
    end
  end

  for (genvar k = 1; k < 6; k++) begin : g_stage_shown
    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stage_shown[k] <= RESET_SHOWN;
      end else if (slot_start) begin
        stage_shown[k] <= stage_shown[k+1];
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_stage_update
    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stage_update[k] <= RESET_UPDATE;
      end else if (slot_start) begin
        stage_update[k] <= stage_update[k+1];
      end
    end
  end

  // Pending writes; a new write replaces one not yet resolved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_wait <= 1'b0;
      delay_wait <= 1'b0;
      step_wait <= 1'b0;
      track_wait <= 1'b0;
      side_wait <= '0;
    end else begin
      if (slot_start) begin
        if (hit_ctrl) begin
          ctrl_wait <= 1'b0;
        end
        if (hit_delay) begin
          delay_wait <= 1'b0;
        end
        if (hit_step) begin
          step_wait <= 1'b0;
        end
        if (hit_track) begin
          track_wait <= 1'b0;
        end
        for (int s = 0; s < 4; s++) begin
          if (hit_side[s]) begin
            side_wait[s] <= 1'b0;
          end
        end
      end
      if (ctrl_wr) begin
        ctrl_wait <= 1'b1;
      end
      if (delay_wr) begin
        delay_wait <= 1'b1;
      end
      if (step_wr) begin
        step_wait <= 1'b1;
      end
      if (track_wr) begin
        track_wait <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (side_wr[s]) begin
          side_wait[s] <= 1'b1;
        end
      end
    end
  end

  // Written values, with the samples they wait for
  logic write_clk;

  clock_gate write_gate (
    .clk(clk),
    .enable(in_reset | ctrl_wr | delay_wr | step_wr | track_wr | (|side_wr)),
    .test_enable(test_mode),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_tag <= '0;
      ctrl_value <= '0;
      ctrl_clear <= 1'b0;
      delay_tag <= '0;
      delay_value <= BULK_MIN;
      delay_frac_value <= '0;
      step_tag <= '0;
      step_dense_value <= '0;
      step_side_value <= '0;
      track_tag <= '0;
      track_value <= '0;
      for (int s = 0; s < 4; s++) begin
        side_tag[s] <= '0;
        side_value[s] <= '0;
      end
    end else begin
      if (ctrl_wr) begin
        ctrl_tag <= write_tag;
        ctrl_value <= ctrl_enables;
        ctrl_clear <= clear_cmd;
      end
      if (delay_wr) begin
        delay_tag <= write_tag;
        delay_value <= delay_bulk;
        delay_frac_value <= delay_frac;
      end
      if (step_wr) begin
        step_tag <= write_tag;
        step_dense_value <= step_dense;
        step_side_value <= step_side;
      end
      if (track_wr) begin
        track_tag <= write_tag;
        track_value <= track_threshold;
      end
      for (int s = 0; s < 4; s++) begin
        if (side_wr[s]) begin
          side_tag[s] <= write_tag;
          side_value[s] <= side_offsets[8*s +: 8];
        end
      end
    end
  end

  // Tracker: snapshot after the update from error 64i + 63, at edge 7 of that
  // sample, with track_en and the threshold that apply to it
  logic       snapshot_enable;
  logic [7:0] snapshot_threshold;
  logic       snapshot_due;

  // The snapshot loads at a slot start with the next index 63 modulo 64, the
  // round's values with it 0 modulo 4096 or on a report. The lead index is
  // then 62 or 63 modulo 64, so the gate opens at two slots in 64.
  logic round_clk;

  clock_gate round_gate (
    .clk(clk),
    .enable(in_reset | (slot_start & (&lead_index[5:1])) | report),
    .test_enable(test_mode),
    .gclk(round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_enable <= 1'b0;
      snapshot_threshold <= '0;
    end else if (slot_start && next_index[5:0] == 6'd63) begin
      snapshot_enable <= next.enables[2];
      snapshot_threshold <= next_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_due <= 1'b0;
      tracker_wait <= 1'b0;
      tracker_up <= 1'b0;
    end else begin
      if (slot_phase2) begin
        snapshot_due <= snapshot_enable && rx_index[5:0] == 6'd0;
      end
      if (slot_start && next_tag == EVENT_TAG) begin
        tracker_wait <= 1'b0;
      end
      if (tracker_done && (step_up || step_down)) begin
        tracker_wait <= 1'b1;
        tracker_up <= step_up;
      end
    end
  end

  assign tracker_start = slot_phase6 & snapshot_due;
  assign tracker_threshold = snapshot_threshold;

  // Re-centring from the correlator's report at sample q, against the bulk
  // delay and recentre_en that apply to q
  localparam logic signed [9:0] HALF_TAPS = 10'(DENSE_TAPS / 2);
  localparam logic [8:0] LAST_TAP = 9'(DENSE_TAPS - 1);

  logic              round_recentre;
  logic [8:0]        round_bulk;
  logic signed [9:0] target_raw;
  logic [8:0]        target;
  logic              peak_tracked;
  logic              recentre_request;

  assign target_raw = $signed({2'b00, peak_delay}) - HALF_TAPS;
  assign target = (target_raw < $signed({1'b0, BULK_MIN})) ? BULK_MIN
                : (target_raw > $signed({1'b0, BULK_MAX})) ? BULK_MAX
                : target_raw[8:0];
  assign peak_tracked = {1'b0, peak_delay} >= round_bulk && {1'b0, peak_delay} <= round_bulk + LAST_TAP;

  // a host write of DELAY for the same sample wins
  assign recentre_request = report && peak_above && round_recentre && !peak_tracked
                         && target != round_bulk && !(delay_wait && delay_tag == EVENT_TAG);

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_recentre <= 1'b0;
      round_bulk <= BULK_MIN;
      recentre_bulk <= BULK_MIN;
    end else begin
      if (slot_start && next_index[11:0] == 12'd0) begin
        round_recentre <= next.enables[4];
        round_bulk <= next.bulk;
      end
      if (recentre_request) begin
        recentre_bulk <= target;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recentre_wait <= 1'b0;
    end else begin
      if (slot_start && next_tag == EVENT_TAG) begin
        recentre_wait <= 1'b0;
      end
      if (recentre_request) begin
        recentre_wait <= 1'b1;
      end
    end
  end

  // Reads of the delay line for the lead sample (cycle 1 of a slot)
  logic [15:0] position;

  assign alloc = slot_phase1;
  assign position = lead_index - 16'(lead.bulk);
  assign bulk_count = lead.pushes;
  assign bulk_first = (lead.pushes == 3'd4) ? position - 16'd2 : position + 16'd2 - 16'(lead.pushes);

  always_comb begin
    logic signed [15:0] below;
    below = -$signed(bulk_first);
    if (lead_late || below <= 16'sd0) begin
      bulk_zeros = 3'd0;
    end else if (below >= 16'(lead.pushes)) begin
      bulk_zeros = lead.pushes;
    end else begin
      bulk_zeros = below[2:0];
    end
    for (int s = 0; s < 4; s++) begin
      logic [15:0] offset;
      offset = {{7{lead.effective[9*s+8]}}, lead.effective[9*s +: 9]};
      side_index[16*s +: 16] = position - offset;
      side_zero[s] = !lead.in_window[s] || (!lead_late && side_index[16*s+15]);
    end
  end

  // Values of the sample being fetched (cycle 1) and computed (cycle 2)
  assign deliver_count = stage_pushes[4];
  assign frac = stage_shown[3].frac;
  assign pass_cancel = stage_update[2].cancel;
  assign update_adapt = stage_update[0].cancel & stage_update[0].adapt;
  assign update_zero = stage_update[1].clear | stage_update[2].clear | stage_update[3].clear;
  assign update_side_in = stage_update[0].in_window;
  assign update_step_dense = stage_update[0].step_dense;
  assign update_step_side = stage_update[0].step_side;
  assign window_clear = stage_update[0].clear;

  // The sample about to be captured
  assign corr_en = stage_shown[1].corr_en;
  assign cur_bulk = stage_shown[1].bulk;
  assign cur_frac = stage_shown[1].frac;
  assign side_effective = stage_shown[1].effective;
  assign side_in_window = stage_update[1].in_window;

endmodule
