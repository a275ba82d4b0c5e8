// Background correlator of the reference and received streams, on its own gated clock.
// Each segment period captures 512 reference samples into B and, 256 samples later, 256
// received samples into A, transforms both and accumulates A times conj(B) into the
// cross-spectrum; the period after the last segment normalizes the spectrum into A,
// transforms it back and searches bins 256 to 511 for the peak, which is reported at the
// first sample of the next period.

module correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               corr_en_raw,
  input  logic               corr_en,
  input  logic [4:0]         segments,
  input  logic [15:0]        threshold,
  input  logic               ref_valid,
  input  logic signed [15:0] ref_i,
  input  logic signed [15:0] ref_q,
  // Periods repeat every 4096 samples, so the top index bits are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        ref_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               rx_valid,
  input  logic signed [15:0] rx_i,
  input  logic signed [15:0] rx_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        rx_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               report,
  output logic [7:0]         peak_delay,
  output logic [16:0]        peak_mag,
  output logic               peak_above,
  output logic [7:0]         rounds,
  output logic               ev_fft_sat,
  output logic               busy
);

  // Clock branch
  // The enable register runs on the ungated clock. The branch therefore runs one cycle
  // past the end of busy, which ends the report and event pulses.
  logic gclk;
  logic gate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= corr_en_raw | corr_en | busy;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  // Period events
  logic boundary;
  logic boundary_lead;
  logic capture_last;
  logic armed;

  assign boundary = rx_valid & (rx_index[11:0] == 12'd0);
  assign boundary_lead = rx_valid & (rx_index[11:0] == 12'd4032);
  assign capture_last = rx_valid & (rx_index[11:0] == 12'd511);

  // armed: corr_en has applied without a break since a sample q - 64
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!corr_en) begin
      armed <= 1'b0;
    end else if (boundary_lead) begin
      armed <= 1'b1;
    end
  end

  // Round sequence
  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    FORWARD_B,
    FORWARD_A,
    ACCUMULATE,
    WAIT,
    NORMALIZE,
    INVERSE,
    SEARCH,
    DONE
  } state_t;

  state_t      state;
  logic [3:0]  remaining;
  logic        first_segment;
  logic [15:0] round_threshold;
  logic        engine_done;
  logic [7:0]  engine_delay;
  logic [16:0] engine_mag;

  assign busy = state != IDLE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      first_segment <= 1'b0;
      round_threshold <= '0;
      report <= 1'b0;
      peak_delay <= '0;
      peak_mag <= '0;
      peak_above <= 1'b0;
      rounds <= '0;
    end else begin
      report <= 1'b0;
      if (!corr_en) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (boundary && armed) begin
              state <= CAPTURE;
              remaining <= 4'(segments - 5'd1);
              first_segment <= 1'b1;
              round_threshold <= threshold;
            end
          end
          CAPTURE: begin
            if (capture_last) begin
              state <= FORWARD_B;
            end
          end
          FORWARD_B: begin
            if (engine_done) begin
              state <= FORWARD_A;
            end
          end
          FORWARD_A: begin
            if (engine_done) begin
              state <= ACCUMULATE;
            end
          end
          ACCUMULATE: begin
            if (engine_done) begin
              state <= WAIT;
            end
          end
          WAIT: begin
            if (boundary) begin
              if (remaining == 4'd0) begin
                state <= NORMALIZE;
              end else begin
                state <= CAPTURE;
                remaining <= remaining - 4'd1;
                first_segment <= 1'b0;
              end
            end
          end
          NORMALIZE: begin
            if (engine_done) begin
              state <= INVERSE;
            end
          end
          INVERSE: begin
            if (engine_done) begin
              state <= SEARCH;
            end
          end
          SEARCH: begin
            if (engine_done) begin
              state <= DONE;
            end
          end
          DONE: begin
            if (boundary) begin
              report <= 1'b1;
              peak_delay <= engine_delay;
              peak_mag <= engine_mag;
              peak_above <= engine_mag > 17'(round_threshold);
              rounds <= rounds + 8'd1;
              // the next round starts at the same boundary
              if (armed) begin
                state <= CAPTURE;
                remaining <= 4'(segments - 5'd1);
                first_segment <= 1'b1;
                round_threshold <= threshold;
              end else begin
                state <= IDLE;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Capture
  // B takes every reference sample of a period's first 512 while the engine leaves it
  // alone, so that it holds ref[q] onwards whichever boundary starts the round. Samples are
  // written in the cycle they arrive, straight from the registers of the sample path.
  logic capture_b;
  logic capture_a;

  assign capture_b = ref_valid & (ref_index[11:9] == 3'd0)
                   & (state != FORWARD_B) & (state != FORWARD_A) & (state != ACCUMULATE);
  assign capture_a = rx_valid & (rx_index[11:8] == 4'd1) & (state == CAPTURE);

  // Engine
  logic [1:0]  engine_a_enable;
  logic [1:0]  engine_b_enable;
  logic        engine_write;
  logic [7:0]  engine_addr0;
  logic [7:0]  engine_addr1;
  logic [31:0] engine_a_wdata0;
  logic [31:0] engine_a_wdata1;
  logic [31:0] engine_b_wdata0;
  logic [31:0] engine_b_wdata1;
  logic [31:0] a_rdata0;
  logic [31:0] a_rdata1;
  logic [31:0] b_rdata0;
  logic [31:0] b_rdata1;
  logic [1:0]  spectrum_enable;
  logic        spectrum_write;
  logic [7:0]  spectrum_addr;
  logic [47:0] spectrum_wdata;
  logic [47:0] spectrum_rdata0;
  logic [47:0] spectrum_rdata1;

  fft_engine u_fft_engine (
    .clk(gclk),
    .rst_n(rst_n),
    .transform((state == FORWARD_B) | (state == FORWARD_A) | (state == INVERSE)),
    .array_a((state == FORWARD_A) | (state == INVERSE)),
    .inverse(state == INVERSE),
    .accumulate(state == ACCUMULATE),
    .first_segment(first_segment),
    .normalize(state == NORMALIZE),
    .search(state == SEARCH),
    .done(engine_done),
    .a_enable(engine_a_enable),
    .b_enable(engine_b_enable),
    .work_write(engine_write),
    .work_addr0(engine_addr0),
    .work_addr1(engine_addr1),
    .a_wdata0(engine_a_wdata0),
    .a_wdata1(engine_a_wdata1),
    .b_wdata0(engine_b_wdata0),
    .b_wdata1(engine_b_wdata1),
    .a_rdata0(a_rdata0),
    .a_rdata1(a_rdata1),
    .b_rdata0(b_rdata0),
    .b_rdata1(b_rdata1),
    .spectrum_enable(spectrum_enable),
    .spectrum_write(spectrum_write),
    .spectrum_addr(spectrum_addr),
    .spectrum_wdata(spectrum_wdata),
    .spectrum_rdata0(spectrum_rdata0),
    .spectrum_rdata1(spectrum_rdata1),
    .peak_delay(engine_delay),
    .peak_mag(engine_mag),
    .saturated(ev_fft_sat)
  );

  // Working array B: element i in bank parity(i), row i >> 1
  logic b_bank;

  assign b_bank = ^ref_index[8:0];

  sram_256x32 u_bank_b0 (
    .clk(gclk),
    .enable((capture_b & ~b_bank) | engine_b_enable[0]),
    .write(capture_b | engine_write),
    .addr(capture_b ? ref_index[8:1] : engine_addr0),
    .wdata(capture_b ? {ref_q, ref_i} : engine_b_wdata0),
    .rdata(b_rdata0)
  );

  sram_256x32 u_bank_b1 (
    .clk(gclk),
    .enable((capture_b & b_bank) | engine_b_enable[1]),
    .write(capture_b | engine_write),
    .addr(capture_b ? ref_index[8:1] : engine_addr1),
    .wdata(capture_b ? {ref_q, ref_i} : engine_b_wdata1),
    .rdata(b_rdata1)
  );

  // Working array A: a capture writes rx into element i and the zero pad into i + 256,
  // which lies in the other bank
  logic       a_bank;
  logic [7:0] a_sample_row;
  logic [7:0] a_pad_row;

  assign a_bank = ^rx_index[7:0];
  assign a_sample_row = {1'b0, rx_index[7:1]};
  assign a_pad_row = {1'b1, rx_index[7:1]};

  sram_256x32 u_bank_a0 (
    .clk(gclk),
    .enable(capture_a | engine_a_enable[0]),
    .write(capture_a | engine_write),
    .addr(capture_a ? (a_bank ? a_pad_row : a_sample_row) : engine_addr0),
    .wdata(capture_a ? (a_bank ? 32'd0 : {rx_q, rx_i}) : engine_a_wdata0),
    .rdata(a_rdata0)
  );

  sram_256x32 u_bank_a1 (
    .clk(gclk),
    .enable(capture_a | engine_a_enable[1]),
    .write(capture_a | engine_write),
    .addr(capture_a ? (a_bank ? a_sample_row : a_pad_row) : engine_addr1),
    .wdata(capture_a ? (a_bank ? {rx_q, rx_i} : 32'd0) : engine_a_wdata1),
    .rdata(a_rdata1)
  );

  // Cross-spectrum: bin address i in bank i & 1, row i >> 1
  sram_256x48 u_spectrum0 (
    .clk(gclk),
    .enable(spectrum_enable[0]),
    .write(spectrum_write),
    .addr(spectrum_addr),
    .wdata(spectrum_wdata),
    .rdata(spectrum_rdata0)
  );

  sram_256x48 u_spectrum1 (
    .clk(gclk),
    .enable(spectrum_enable[1]),
    .write(spectrum_write),
    .addr(spectrum_addr),
    .wdata(spectrum_wdata),
    .rdata(spectrum_rdata1)
  );

  // Captures and the engine never meet in a bank
  // disable iff samples the reset as a plain input, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  capture_b_engine : assert property (@(posedge gclk) disable iff (!rst_n) !(capture_b && (engine_b_enable != 2'b00)));
  capture_a_engine : assert property (@(posedge gclk) disable iff (!rst_n) !(capture_a && (engine_a_enable != 2'b00)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
