// Early/late energy balance of the dense weights. At start we take a snapshot
// of the top 12 bits of every weight component and shift it through one
// squarer, one component a cycle, summing the energies of the taps before and
// after the centre tap and of all taps. The share of the total set by the
// threshold is then formed two threshold bits a cycle, and the step decision
// compares the two sums with it.

module delay_tracker #(
  parameter int DENSE_TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     start,
  // Only the top 12 bits of each weight component are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DENSE_TAPS*24-1:0] w_i,
  input  logic [DENSE_TAPS*24-1:0] w_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]               threshold,
  output logic                     done,
  output logic                     step_up,
  output logic                     step_down
);

  localparam int COMPONENTS = 2 * DENSE_TAPS;
  localparam int CENTRE = DENSE_TAPS / 2;
  localparam int SIDE_TAPS = (CENTRE < DENSE_TAPS - 1 - CENTRE) ? CENTRE : DENSE_TAPS - 1 - CENTRE;
  localparam int INDEX_BITS = $clog2(COMPONENTS + 1);
  localparam int TOTAL_BITS = 23 + $clog2(COMPONENTS);

  // Every clock gate also opens in reset. A simulation in which rst_n starts
  // low sees no falling edge of it, so a register behind a closed gate would
  // keep its initial value instead of its reset value.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Sequence
  logic [INDEX_BITS-1:0] index;
  logic squaring;
  logic summing;
  logic [INDEX_BITS-2:0] summed_tap;
  logic scaling;
  logic [1:0] digit;
  logic deciding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      squaring <= 1'b0;
      summing <= 1'b0;
      summed_tap <= '0;
      scaling <= 1'b0;
      digit <= '0;
      deciding <= 1'b0;
    end else begin
      if (start) begin
        index <= '0;
        squaring <= 1'b1;
      end else if (squaring) begin
        index <= index + 1'b1;
        if (index == INDEX_BITS'(COMPONENTS - 1)) begin
          squaring <= 1'b0;
        end
      end
      summing <= squaring & ~start;
      summed_tap <= index[INDEX_BITS-1:1];
      if (start) begin
        scaling <= 1'b0;
      end else if (summing && !squaring) begin
        scaling <= 1'b1;
        digit <= '0;
      end else if (scaling) begin
        digit <= digit + 1'b1;
        if (digit == 2'd3) begin
          scaling <= 1'b0;
        end
      end
      deciding <= scaling & (digit == 2'd3) & ~start;
    end
  end

  // Snapshot, I and Q of tap 0 first
  logic signed [11:0] snapshot [COMPONENTS];
  logic               shift_clk;

  clock_gate shift_gate (
    .clk(clk),
    .enable(in_reset | start | squaring),
    .test_enable(test_mode),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < COMPONENTS; j++) begin
        snapshot[j] <= '0;
      end
    end else if (start) begin
      for (int k = 0; k < DENSE_TAPS; k++) begin
        snapshot[2*k] <= w_i[24*k+12 +: 12];
        snapshot[2*k+1] <= w_q[24*k+12 +: 12];
      end
    end else if (squaring) begin
      for (int j = 0; j < COMPONENTS - 1; j++) begin
        snapshot[j] <= snapshot[j+1];
      end
    end
  end

  // Serial squarer, at most 2^22 for a 12-bit component
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] square_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] square;

  assign square_full = snapshot[0] * snapshot[0];

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else if (squaring) begin
      square <= square_full[22:0];
    end
  end

  // Energy sums, the centre tap counts in the total only
  logic [TOTAL_BITS-1:0] early;
  logic [TOTAL_BITS-1:0] late;
  logic [TOTAL_BITS-1:0] total;
  logic in_early;
  logic in_late;

  assign in_early = (int'(summed_tap) >= CENTRE - SIDE_TAPS) && (int'(summed_tap) < CENTRE);
  assign in_late = (int'(summed_tap) > CENTRE) && (int'(summed_tap) <= CENTRE + SIDE_TAPS);

  // Sums and share
  logic sum_clk;

  clock_gate sum_gate (
    .clk(clk),
    .enable(in_reset | start | summing | scaling),
    .test_enable(test_mode),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
      late <= '0;
      total <= '0;
    end else if (start) begin
      early <= '0;
      late <= '0;
      total <= '0;
    end else if (summing) begin
      total <= total + TOTAL_BITS'(square);
      if (in_early) begin
        early <= early + TOTAL_BITS'(square);
      end
      if (in_late) begin
        late <= late + TOTAL_BITS'(square);
      end
    end
  end

  // Share of the total, most significant threshold bits first
  logic [7:0] threshold_held;
  logic [TOTAL_BITS+7:0] share;
  logic [TOTAL_BITS-1:0] limit;

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_held <= '0;
      share <= '0;
    end else if (start) begin
      threshold_held <= threshold;
      share <= '0;
    end else if (scaling) begin
      threshold_held <= threshold_held << 2;
      share <= (share << 2) + total * threshold_held[7:6];
    end
  end

  assign limit = TOTAL_BITS'(share >> 8);

  // Decision, with a limit of zero or more at most one step holds
  logic [TOTAL_BITS:0] early_margin;
  logic [TOTAL_BITS:0] late_margin;

  assign early_margin = early + limit;
  assign late_margin = late + limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      step_up <= 1'b0;
      step_down <= 1'b0;
    end else begin
      done <= deciding;
      step_up <= deciding & ({1'b0, late} > early_margin);
      step_down <= deciding & ({1'b0, early} > late_margin);
    end
  end

endmodule
