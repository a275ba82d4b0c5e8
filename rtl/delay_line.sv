// Reference delay line: 512 samples in one 256x64 SRAM, written in pairs and
// read by five streams. Each stream keeps a small ring of the samples it will
// deliver, allocated per received sample with their reference indices; word
// reads fill them, two samples at a time where the next sample is the other
// half of the word. The bulk stream feeds the four-sample shift register of the
// aligner, each side stream its tap history. The arbiter serves the write first,
// then the bulk stream, then the side stream whose first unread sample is
// nearest delivery.

module delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic signed [15:0] ref_i,
  input  logic signed [15:0] ref_q,
  input  logic               ref_valid,
  output logic               ref_captured_valid,
  output logic signed [15:0] ref_captured_i,
  output logic signed [15:0] ref_captured_q,
  output logic [15:0]        ref_captured_index,
  input  logic               slot_phase1,
  input  logic               slot_phase6,
  input  logic               alloc,
  input  logic [15:0]        lead_index,
  input  logic [15:0]        bulk_first,
  input  logic [2:0]         bulk_count,
  input  logic [2:0]         bulk_zeros,
  input  logic [4*16-1:0]    side_index,
  input  logic [3:0]         side_zero,
  input  logic [2:0]         deliver_count,
  output logic               farrow_start,
  output logic signed [15:0] xm1_i,
  output logic signed [15:0] xm1_q,
  output logic signed [15:0] x0_i,
  output logic signed [15:0] x0_q,
  output logic signed [15:0] x1_i,
  output logic signed [15:0] x1_q,
  output logic signed [15:0] x2_i,
  output logic signed [15:0] x2_q,
  output logic [4*16-1:0]    side_i,
  output logic [4*16-1:0]    side_q,
  output logic               ev_underrun
);

  localparam int BULK_DEPTH = 10;
  localparam int SIDE_DEPTH = 6;
  localparam int STREAMS = 5;

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] FILLED = 2'd2;

  // A side ring holds the samples from the lead sample to the one delivered.
  // The bulk ring has room for a re-centring and a host write of DELAY that
  // land on adjacent samples, four shift register samples each.
  // The ring positions stay inside their arrays for every value of the
  // pointer registers, reachable or not, so that no read ever falls off the
  // end of an array.
  function automatic logic [2:0] side_ring(input logic [3:0] slot);
    if (slot >= 4'(2 * SIDE_DEPTH)) begin
      return 3'(slot - 4'(2 * SIDE_DEPTH));
    end else if (slot >= 4'(SIDE_DEPTH)) begin
      return 3'(slot - 4'(SIDE_DEPTH));
    end
    return slot[2:0];
  endfunction

  function automatic logic [3:0] bulk_ring(input logic [4:0] slot);
    if (slot >= 5'(3 * BULK_DEPTH)) begin
      return 4'(slot - 5'(3 * BULK_DEPTH));
    end else if (slot >= 5'(2 * BULK_DEPTH)) begin
      return 4'(slot - 5'(2 * BULK_DEPTH));
    end else if (slot >= 5'(BULK_DEPTH)) begin
      return 4'(slot - 5'(BULK_DEPTH));
    end
    return slot[3:0];
  endfunction

  // Reference input register beside the pins
  logic ref_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_captured_valid <= 1'b0;
      ref_captured_i <= '0;
      ref_captured_q <= '0;
      ref_captured_index <= '0;
      ref_seen <= 1'b0;
    end else begin
      ref_captured_valid <= ref_valid;
      if (ref_valid) begin
        ref_captured_i <= ref_i;
        ref_captured_q <= ref_q;
        ref_captured_index <= ref_seen ? ref_captured_index + 16'd1 : 16'd0;
        ref_seen <= 1'b1;
      end
    end
  end

  // Pairing buffer
  logic [31:0] even_sample;
  logic        write;
  logic [7:0]  write_word;
  logic [15:0] written;
  logic        even_gclk;

  assign write = ref_captured_valid & ref_captured_index[0];
  assign write_word = ref_captured_index[8:1];

  // Every clock gate of the unit also opens while rst_n is low. The core reset
  // can start low without an edge, and the simulator then applies it only at
  // a clock edge.
  clock_gate u_even_gate (
    .clk(clk),
    .enable((ref_captured_valid & !ref_captured_index[0]) | !rst_n),
    .test_enable(test_mode),
    .gclk(even_gclk)
  );

  always_ff @(posedge even_gclk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else if (ref_captured_valid && !ref_captured_index[0]) begin
      even_sample <= {ref_captured_q, ref_captured_i};
    end
  end

  // Samples in fully written words: an odd sample is written at the end of
  // the cycle after its capture
  assign written = !ref_seen ? 16'd0
                 : (ref_captured_index[0] && !ref_captured_valid) ? ref_captured_index + 16'd1
                 : {ref_captured_index[15:1], 1'b0};

  // Rings. Until its read returns, an entry keeps its reference index (mod
  // 512) in the low bits of its data. The data of each entry has a clock gate
  // and an always_ff of its own, which the linter takes for multiple drivers.
  logic [1:0]  bulk_state [BULK_DEPTH];
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] bulk_data [BULK_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]  bulk_head;
  logic [3:0]  bulk_fill;
  logic [3:0]  pushes_left;
  logic [3:0]  pushes_due;

  logic [1:0]  side_state [4][SIDE_DEPTH];
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] side_data [4][SIDE_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]  side_head [4];
  logic [2:0]  side_fill [4];

  // Next read of each stream
  logic                  want [STREAMS];
  logic [3:0]            want_position [STREAMS];
  logic [7:0]            want_word [STREAMS];
  logic [BULK_DEPTH-1:0] want_mask [STREAMS];

  // The first pending sample is found on the state vector turned to start at
  // the head, so that only its own slot and the next one are read for data.
  always_comb begin
    logic [BULK_DEPTH-1:0] pending;
    logic                  found;
    logic [3:0]            first;
    logic [3:0]            slot;
    logic [3:0]            next;

    for (int p = 0; p < BULK_DEPTH; p++) begin
      pending[p] = 4'(p) < bulk_fill && bulk_state[bulk_ring(5'(bulk_head) + 5'(p))] == PENDING;
    end
    found = 1'b0;
    first = '0;
    for (int p = BULK_DEPTH - 1; p >= 0; p--) begin
      if (pending[p]) begin
        found = 1'b1;
        first = 4'(p);
      end
    end
    slot = bulk_ring(5'(bulk_head) + 5'(first));
    next = bulk_ring(5'(slot) + 5'd1);

    want_position[0] = first;
    want_word[0] = bulk_data[slot][8:1];
    want_mask[0] = '0;
    want_mask[0][slot] = 1'b1;
    if (first + 4'd1 < bulk_fill) begin
      want[0] = found;
      if (!bulk_data[slot][0] && bulk_state[next] == PENDING
          && bulk_data[next][8:0] == {bulk_data[slot][8:1], 1'b1}) begin
        want_mask[0][next] = 1'b1;
      end
    end else begin
      // the partner may come with the next sample; wait unless the shift
      // register needs this one now
      want[0] = found && (bulk_data[slot][0] || first < pushes_due);
    end

    for (int s = 0; s < 4; s++) begin
      logic [SIDE_DEPTH-1:0] side_pending;
      logic                  side_found;
      logic [2:0]            side_first;
      logic [2:0]            side_slot;
      logic [2:0]            side_next;

      for (int p = 0; p < SIDE_DEPTH; p++) begin
        side_pending[p] = 3'(p) < side_fill[s]
                       && side_state[s][side_ring(4'(side_head[s]) + 4'(p))] == PENDING;
      end
      side_found = 1'b0;
      side_first = '0;
      for (int p = SIDE_DEPTH - 1; p >= 0; p--) begin
        if (side_pending[p]) begin
          side_found = 1'b1;
          side_first = 3'(p);
        end
      end
      side_slot = side_ring(4'(side_head[s]) + 4'(side_first));
      side_next = side_ring(4'(side_slot) + 4'd1);

      want_position[s+1] = 4'(side_first);
      want_word[s+1] = side_data[s][side_slot][8:1];
      want_mask[s+1] = '0;
      want_mask[s+1][4'(side_slot)] = 1'b1;
      if (side_first + 3'd1 < side_fill[s]) begin
        want[s+1] = side_found;
        if (!side_data[s][side_slot][0] && side_state[s][side_next] == PENDING
            && side_data[s][side_next][8:0] == {side_data[s][side_slot][8:1], 1'b1}) begin
          want_mask[s+1][4'(side_next)] = 1'b1;
        end
      end else begin
        want[s+1] = side_found && (side_data[s][side_slot][0] || side_first <= 3'd1);
      end
    end
  end

  // Arbiter
  logic                  read;
  logic [2:0]            read_stream;
  logic [7:0]            read_word;
  logic [BULK_DEPTH-1:0] read_mask;

  always_comb begin
    logic [3:0] best;
    read = 1'b0;
    best = '0;
    read_stream = '0;
    for (int c = 0; c < STREAMS; c++) begin
      if (want[c] && (!read || (read_stream != 3'd0 && want_position[c] < best))) begin
        read = 1'b1;
        best = want_position[c];
        read_stream = 3'(c);
      end
    end
    read_word = '0;
    read_mask = '0;
    for (int c = 0; c < STREAMS; c++) begin
      if (read_stream == 3'(c)) begin
        read_word = want_word[c];
        read_mask = want_mask[c];
      end
    end
    if (write) begin
      read = 1'b0;
    end
  end

  // Memory
  logic [63:0] rdata;

  sram_256x64 u_sram (
    .clk(clk),
    .enable(write | read),
    .write(write),
    .addr(write ? write_word : read_word),
    .wdata({ref_captured_q, ref_captured_i, even_sample}),
    .rdata(rdata)
  );

  // The read takes most of the cycle, so the data goes straight into a register
  logic [63:0]           landed;
  logic                  tag_valid [2];
  logic [2:0]            tag_stream [2];
  logic [BULK_DEPTH-1:0] tag_mask [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed <= '0;
      for (int t = 0; t < 2; t++) begin
        tag_valid[t] <= 1'b0;
        tag_stream[t] <= '0;
        tag_mask[t] <= '0;
      end
    end else begin
      landed <= rdata;
      tag_valid[0] <= read;
      tag_stream[0] <= read_stream;
      tag_mask[0] <= read_mask;
      tag_valid[1] <= tag_valid[0];
      tag_stream[1] <= tag_stream[0];
      tag_mask[1] <= tag_mask[0];
    end
  end

  // Bulk stream and the aligner's shift register. The register takes the
  // samples of the next position from the cycle the aligner starts on, since
  // the aligner registers its inputs at the end of that cycle.
  logic [31:0] shift [4];
  logic        bulk_pop;
  logic [3:0]  bulk_tail;
  logic        bulk_room;
  logic        bulk_underrun;

  assign pushes_due = pushes_left + (slot_phase1 ? 4'(deliver_count) : 4'd0);
  assign bulk_pop = pushes_due != 4'd0 && bulk_fill != 4'd0 && bulk_state[bulk_ring(5'(bulk_head))] == FILLED;
  assign bulk_tail = bulk_ring(5'(bulk_head) + 5'(bulk_fill));
  assign bulk_room = bulk_fill - 4'(bulk_pop) + 4'(bulk_count) <= 4'(BULK_DEPTH);
  assign bulk_underrun = (slot_phase1 && pushes_left != 4'd0) || (alloc && !bulk_room);

  // The states and pointers stay on the free clock, because they start the
  // read address paths into the SRAM, the unit's paths with the least slack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the ring starts with u[4] to u[6], whose samples lie below index zero
      for (int e = 0; e < BULK_DEPTH; e++) begin
        bulk_state[e] <= FILLED;
      end
      bulk_head <= '0;
      bulk_fill <= 4'd3;
      pushes_left <= '0;
    end else begin
      if (read && read_stream == 3'd0) begin
        for (int e = 0; e < BULK_DEPTH; e++) begin
          if (read_mask[e]) begin
            bulk_state[e] <= REQUESTED;
          end
        end
      end
      if (tag_valid[1] && tag_stream[1] == 3'd0) begin
        for (int e = 0; e < BULK_DEPTH; e++) begin
          if (tag_mask[1][e] && bulk_state[e] == REQUESTED) begin
            bulk_state[e] <= FILLED;
          end
        end
      end
      if (alloc && bulk_room) begin
        for (int k = 0; k < 4; k++) begin
          if (3'(k) < bulk_count) begin
            if (3'(k) < bulk_zeros) begin
              bulk_state[bulk_ring(5'(bulk_tail) + 5'(k))] <= FILLED;
            end else begin
              bulk_state[bulk_ring(5'(bulk_tail) + 5'(k))] <= PENDING;
            end
          end
        end
      end
      if (bulk_pop) begin
        bulk_head <= bulk_ring(5'(bulk_head) + 5'd1);
      end
      bulk_fill <= bulk_fill - 4'(bulk_pop) + ((alloc && bulk_room) ? 4'(bulk_count) : 4'd0);
      pushes_left <= pushes_due - 4'(bulk_pop);
    end
  end

  // Bulk data gates: the entry's landing read and its allocation
  logic [BULK_DEPTH-1:0] bulk_alloc;
  logic [BULK_DEPTH-1:0] bulk_enable;
  logic [BULK_DEPTH-1:0] bulk_gclk;

  always_comb begin
    bulk_alloc = '0;
    for (int k = 0; k < 4; k++) begin
      if (alloc && 3'(k) < bulk_count) begin
        bulk_alloc[bulk_ring(5'(bulk_tail) + 5'(k))] = 1'b1;
      end
    end
    for (int e = 0; e < BULK_DEPTH; e++) begin
      bulk_enable[e] = (tag_valid[1] && tag_stream[1] == 3'd0 && tag_mask[1][e])
                    || bulk_alloc[e] || !rst_n;
    end
  end

  for (genvar e = 0; e < BULK_DEPTH; e++) begin : g_bulk_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(bulk_enable[e]),
      .test_enable(test_mode),
      .gclk(bulk_gclk[e])
    );

    always_ff @(posedge bulk_gclk[e] or negedge rst_n) begin
      if (!rst_n) begin
        bulk_data[e] <= '0;
      end else begin
        if (tag_valid[1] && tag_stream[1] == 3'd0 && tag_mask[1][e] && bulk_state[e] == REQUESTED) begin
          bulk_data[e] <= bulk_data[e][0] ? landed[63:32] : landed[31:0];
        end
        if (alloc && bulk_room) begin
          for (int k = 0; k < 4; k++) begin
            if (3'(k) < bulk_count && bulk_ring(5'(bulk_tail) + 5'(k)) == 4'(e)) begin
              if (3'(k) < bulk_zeros) begin
                bulk_data[e] <= '0;
              end else begin
                bulk_data[e] <= 32'(bulk_first[8:0] + 9'(k));
              end
            end
          end
        end
      end
    end
  end

  // Shift register gate: a pop needs slot_phase1 or pushes still due
  logic shift_gclk;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(slot_phase1 | (pushes_left != 4'd0) | !rst_n),
    .test_enable(test_mode),
    .gclk(shift_gclk)
  );

  always_ff @(posedge shift_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        shift[k] <= '0;
      end
    end else if (bulk_pop) begin
      shift[0] <= bulk_data[bulk_ring(5'(bulk_head))];
      for (int k = 1; k < 4; k++) begin
        shift[k] <= shift[k-1];
      end
    end
  end

  assign farrow_start = slot_phase1;
  assign xm1_i = shift[0][15:0];
  assign xm1_q = shift[0][31:16];
  assign x0_i = shift[1][15:0];
  assign x0_q = shift[1][31:16];
  assign x1_i = shift[2][15:0];
  assign x1_q = shift[2][31:16];
  assign x2_i = shift[3][15:0];
  assign x2_q = shift[3][31:16];

  // Side streams, delivered at edge 7
  logic [3:0] side_underrun;
  logic [2:0] side_tail [4];
  logic [3:0] side_pop;
  logic [3:0] side_push;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      side_tail[s] = side_ring(4'(side_head[s]) + 4'(side_fill[s]));
      side_pop[s] = slot_phase6 && side_fill[s] != 3'd0;
      side_push[s] = alloc && side_fill[s] - 3'(side_pop[s]) < 3'(SIDE_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the rings start with x_s[3] to x_s[6], below index zero
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e < SIDE_DEPTH; e++) begin
          side_state[s][e] <= FILLED;
        end
        side_head[s] <= '0;
        side_fill[s] <= 3'd4;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (read && read_stream == 3'(s + 1)) begin
          for (int e = 0; e < SIDE_DEPTH; e++) begin
            if (read_mask[e]) begin
              side_state[s][e] <= REQUESTED;
            end
          end
        end
        if (tag_valid[1] && tag_stream[1] == 3'(s + 1)) begin
          for (int e = 0; e < SIDE_DEPTH; e++) begin
            if (tag_mask[1][e] && side_state[s][e] == REQUESTED) begin
              side_state[s][e] <= FILLED;
            end
          end
        end
        if (side_push[s]) begin
          if (side_zero[s]) begin
            side_state[s][side_tail[s]] <= FILLED;
          end else begin
            side_state[s][side_tail[s]] <= PENDING;
          end
        end
        if (side_pop[s]) begin
          side_head[s] <= side_ring(4'(side_head[s]) + 4'd1);
        end
        side_fill[s] <= side_fill[s] - 3'(side_pop[s]) + 3'(side_push[s]);
      end
    end
  end

  // Side data gates, as for the bulk ring
  logic [SIDE_DEPTH-1:0] side_enable [4];
  logic [SIDE_DEPTH-1:0] side_gclk [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < SIDE_DEPTH; e++) begin
        side_enable[s][e] = (tag_valid[1] && tag_stream[1] == 3'(s + 1) && tag_mask[1][e])
                         || (side_push[s] && side_tail[s] == 3'(e)) || !rst_n;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_side_stream
    for (genvar e = 0; e < SIDE_DEPTH; e++) begin : g_entry
      clock_gate u_gate (
        .clk(clk),
        .enable(side_enable[s][e]),
        .test_enable(test_mode),
        .gclk(side_gclk[s][e])
      );

      always_ff @(posedge side_gclk[s][e] or negedge rst_n) begin
        if (!rst_n) begin
          side_data[s][e] <= '0;
        end else begin
          if (tag_valid[1] && tag_stream[1] == 3'(s + 1) && tag_mask[1][e]
              && side_state[s][e] == REQUESTED) begin
            side_data[s][e] <= side_data[s][e][0] ? landed[63:32] : landed[31:0];
          end
          if (side_push[s] && side_tail[s] == 3'(e)) begin
            if (side_zero[s]) begin
              side_data[s][e] <= '0;
            end else begin
              side_data[s][e] <= 32'(side_index[16*s +: 9]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      side_i[16*s +: 16] = side_data[s][side_ring(4'(side_head[s]))][15:0];
      side_q[16*s +: 16] = side_data[s][side_ring(4'(side_head[s]))][31:16];
      side_underrun[s] = (slot_phase6 && (side_fill[s] == 3'd0 || side_state[s][side_ring(4'(side_head[s]))] != FILLED))
                      || (alloc && side_fill[s] == 3'(SIDE_DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_underrun <= 1'b0;
    end else begin
      ev_underrun <= bulk_underrun | (|side_underrun);
    end
  end

  // Every read lies within the written window: 15 to 442 samples before the
  // received sample it serves, in a word whose two samples are written
  function automatic logic in_window(input logic [15:0] index);
    logic [15:0] delay;
    logic [15:0] ahead;
    delay = lead_index - index;
    ahead = written - {index[15:1], 1'b1};
    return delay >= 16'd15 && delay <= 16'd442 && !ahead[15] && ahead != 16'd0;
  endfunction

  // disable iff samples the reset as a plain input, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  for (genvar s = 0; s < 4; s++) begin : g_side_window
    side_read_window : assert property (@(posedge clk) disable iff (!rst_n)
      !alloc || side_zero[s] || in_window(side_index[16*s +: 16]));
  end

  for (genvar k = 0; k < 4; k++) begin : g_bulk_window
    bulk_read_window : assert property (@(posedge clk) disable iff (!rst_n)
      !alloc || 3'(k) >= bulk_count || 3'(k) < bulk_zeros || in_window(bulk_first + 16'(k)));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
