// Control and status registers of the core. An access from the register port
// executes in its acc_valid cycle: a write updates the register and raises its
// strobe in the next cycle, and a read registers its data for the port.

module reg_file #(
  parameter int DENSE_TAPS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    acc_valid,
  input  logic                    acc_write,
  input  logic [7:0]              acc_addr,
  // No register has a field in bits 15:12
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             acc_rdata,
  output logic                    ctrl_wr,
  output logic [4:0]              ctrl_enables,
  output logic                    clear_cmd,
  output logic                    corr_en_raw,
  output logic                    delay_wr,
  output logic [8:0]              delay_bulk,
  output logic [7:0]              delay_frac,
  output logic                    step_wr,
  output logic [3:0]              step_dense,
  output logic [3:0]              step_side,
  output logic                    track_wr,
  output logic [7:0]              track_threshold,
  output logic [3:0]              side_wr,
  output logic [31:0]             side_offsets,
  output logic [4:0]              corr_segments,
  output logic [15:0]             corr_threshold,
  input  logic                    ev_out_sat,
  input  logic                    ev_weight_sat,
  input  logic                    ev_fft_sat,
  input  logic                    ev_underrun,
  input  logic                    ev_peak,
  input  logic                    ev_recentred,
  input  logic                    ev_wrapped,
  input  logic [3:0]              side_out,
  input  logic                    corr_busy,
  input  logic [15:0]             rx_index,
  input  logic [8:0]              cur_bulk,
  input  logic [7:0]              cur_frac,
  input  logic [35:0]             side_effective,
  input  logic [3:0]              side_in_window,
  input  logic [7:0]              peak_delay,
  input  logic [16:0]             peak_mag,
  input  logic [7:0]              corr_rounds,
  input  logic [DENSE_TAPS*24-1:0] dense_w_i,
  input  logic [DENSE_TAPS*24-1:0] dense_w_q,
  input  logic [4*24-1:0]         side_w_i,
  input  logic [4*24-1:0]         side_w_q
);

  // Register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_DELAY       = 8'h02;
  localparam logic [7:0] ADDR_STEP        = 8'h03;
  localparam logic [7:0] ADDR_TRACK       = 8'h04;
  localparam logic [7:0] ADDR_CORR        = 8'h05;
  localparam logic [7:0] ADDR_STATUS      = 8'h06;
  localparam logic [7:0] ADDR_RX_COUNT    = 8'h07;
  localparam logic [7:0] ADDR_CORR_PEAK   = 8'h08;
  localparam logic [7:0] ADDR_CORR_ROUNDS = 8'h09;
  localparam logic [7:0] ADDR_OUT_SAT_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_SIDE        = 8'h10;
  localparam logic [7:0] ADDR_WDENSE      = 8'h40;
  localparam logic [7:0] ADDR_WSIDE       = 8'h60;

  localparam logic [31:0] ID_VALUE = {16'h4C49, 8'(DENSE_TAPS), 8'h02};

  localparam logic [8:0] BULK_MIN = 9'd16;
  localparam logic [8:0] BULK_MAX = 9'd440;

  // Every clock gate also opens in reset. A simulation in which rst_n starts
  // low sees no falling edge of it, so a register behind a closed gate would
  // keep its initial value instead of its reset value.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Write decode
  logic write;
  logic write_ctrl;
  logic write_delay;
  logic write_step;
  logic write_track;
  logic write_corr;
  logic write_status;
  logic [3:0] write_side;

  assign write = acc_valid & acc_write;
  assign write_ctrl = write & (acc_addr == ADDR_CTRL);
  assign write_delay = write & (acc_addr == ADDR_DELAY);
  assign write_step = write & (acc_addr == ADDR_STEP);
  assign write_track = write & (acc_addr == ADDR_TRACK);
  assign write_corr = write & (acc_addr == ADDR_CORR);
  assign write_status = write & (acc_addr == ADDR_STATUS);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_side[s] = write & (acc_addr == ADDR_SIDE + 8'(s));
    end
  end

  // Written values
  logic [8:0] bulk_clamped;
  logic [4:0] segments_normalized;

  always_comb begin
    if (acc_wdata[8:0] < BULK_MIN) begin
      bulk_clamped = BULK_MIN;
    end else if (acc_wdata[8:0] > BULK_MAX) begin
      bulk_clamped = BULK_MAX;
    end else begin
      bulk_clamped = acc_wdata[8:0];
    end
  end

  always_comb begin
    if (acc_wdata[4:0] == 5'd0) begin
      segments_normalized = 5'd1;
    end else if (acc_wdata[4:0] > 5'd16) begin
      segments_normalized = 5'd16;
    end else begin
      segments_normalized = acc_wdata[4:0];
    end
  end

  // Register map and write strobes. The gate stays open in the cycle after a
  // write, which clears the strobes.
  logic map_clk;

  clock_gate map_gate (
    .clk(clk),
    .enable(in_reset | write | ctrl_wr | clear_cmd | delay_wr | step_wr | track_wr | (|side_wr)),
    .test_enable(test_mode),
    .gclk(map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_wr <= 1'b0;
      ctrl_enables <= '0;
      clear_cmd <= 1'b0;
      delay_wr <= 1'b0;
      delay_bulk <= BULK_MIN;
      delay_frac <= '0;
      step_wr <= 1'b0;
      step_dense <= 4'd4;
      step_side <= 4'd4;
      track_wr <= 1'b0;
      track_threshold <= 8'h20;
      side_wr <= '0;
      side_offsets <= '0;
      corr_segments <= 5'd4;
      corr_threshold <= 16'h0200;
    end else begin
      ctrl_wr <= write_ctrl;
      clear_cmd <= write_ctrl & acc_wdata[8];
      delay_wr <= write_delay;
      step_wr <= write_step;
      track_wr <= write_track;
      side_wr <= write_side;
      if (write_ctrl) begin
        ctrl_enables <= acc_wdata[4:0];
      end
      if (write_delay) begin
        delay_bulk <= bulk_clamped;
        delay_frac <= acc_wdata[23:16];
      end
      if (write_step) begin
        step_dense <= acc_wdata[3:0];
        step_side <= acc_wdata[11:8];
      end
      if (write_track) begin
        track_threshold <= acc_wdata[7:0];
      end
      for (int s = 0; s < 4; s++) begin
        if (write_side[s]) begin
          side_offsets[8*s +: 8] <= acc_wdata[7:0];
        end
      end
      if (write_corr) begin
        corr_segments <= segments_normalized;
        corr_threshold <= acc_wdata[31:16];
      end
    end
  end

  assign corr_en_raw = ctrl_enables[3];

  // Status, an event wins over a clear in the same cycle
  logic [6:0] sticky;
  logic [6:0] events;
  logic [6:0] cleared;

  assign events = {ev_wrapped, ev_recentred, ev_peak, ev_underrun, ev_fft_sat, ev_weight_sat, ev_out_sat};
  assign cleared = write_status ? acc_wdata[6:0] : 7'd0;

  // Status bits and the saturation count
  logic status_clk;

  clock_gate status_gate (
    .clk(clk),
    .enable(in_reset | write_status | (|events)),
    .test_enable(test_mode),
    .gclk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~cleared) | events;
    end
  end

  // Output saturation count: saturated cancelled samples since the count was
  // last cleared, stopping at 0xFFFF. A write of 1 to STATUS.out_sat clears
  // it with the sticky bit; a saturated sample in the same cycle wins, and
  // the count is then 1.
  logic [15:0] out_sat_count;

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sat_count <= '0;
    end else if (ev_out_sat) begin
      if (cleared[0]) begin
        out_sat_count <= 16'd1;
      end else if (out_sat_count != 16'hFFFF) begin
        out_sat_count <= out_sat_count + 16'd1;
      end
    end else if (cleared[0]) begin
      out_sat_count <= '0;
    end
  end

  // Read multiplexer
  logic [31:0] read_value;
  logic [4:0]  weight_index;
  logic [23:0] dense_weight;
  logic [23:0] side_weight;
  logic [1:0]  side_index;

  assign weight_index = acc_addr[5:1];
  assign side_index = acc_addr[2:1];

  always_comb begin
    dense_weight = '0;
    for (int k = 0; k < DENSE_TAPS; k++) begin
      if (weight_index == 5'(k)) begin
        dense_weight = acc_addr[0] ? dense_w_q[24*k +: 24] : dense_w_i[24*k +: 24];
      end
    end
  end

  assign side_weight = acc_addr[0] ? side_w_q[24*side_index +: 24] : side_w_i[24*side_index +: 24];

  always_comb begin
    read_value = '0;
    case (acc_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[4:0] = ctrl_enables;
      end
      ADDR_DELAY: begin
        read_value[8:0] = cur_bulk;
        read_value[23:16] = cur_frac;
      end
      ADDR_STEP: begin
        read_value[3:0] = step_dense;
        read_value[11:8] = step_side;
      end
      ADDR_TRACK: begin
        read_value[7:0] = track_threshold;
      end
      ADDR_CORR: begin
        read_value[4:0] = corr_segments;
        read_value[31:16] = corr_threshold;
      end
      ADDR_STATUS: begin
        read_value[6:0] = sticky;
        read_value[11:8] = side_out;
        read_value[16] = corr_busy;
      end
      ADDR_RX_COUNT: begin
        read_value[15:0] = rx_index;
      end
      ADDR_CORR_PEAK: begin
        read_value[7:0] = peak_delay;
        read_value[24:8] = peak_mag;
      end
      ADDR_CORR_ROUNDS: begin
        read_value[7:0] = corr_rounds;
      end
      ADDR_OUT_SAT_COUNT: begin
        read_value[15:0] = out_sat_count;
      end
      default: begin
        if (acc_addr[7:2] == ADDR_SIDE[7:2]) begin
          read_value[7:0] = side_offsets[8*acc_addr[1:0] +: 8];
          read_value[24:16] = side_effective[9*acc_addr[1:0] +: 9];
          read_value[31] = side_in_window[acc_addr[1:0]];
        end else if (acc_addr[7:5] == ADDR_WDENSE[7:5]) begin
          read_value = {{8{dense_weight[23]}}, dense_weight};
        end else if (acc_addr[7:3] == ADDR_WSIDE[7:3]) begin
          read_value = {{8{side_weight[23]}}, side_weight};
        end
      end
    endcase
  end

  // Registered read data, zero for a write
  logic read_clk;

  clock_gate read_gate (
    .clk(clk),
    .enable(in_reset | acc_valid),
    .test_enable(test_mode),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
    end else if (acc_valid) begin
      acc_rdata <= acc_write ? 32'd0 : read_value;
    end
  end

endmodule
