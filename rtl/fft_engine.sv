// Arithmetic unit and sequencer of the correlator's memory passes. A transform runs the
// nine radix-2 stages in place: each butterfly reads both banks of its array in an even
// cycle and writes both three cycles later, so no bank reads and writes in one cycle. The
// same four multipliers form the cross-spectrum products, two bins per row, and the engine
// also normalizes the spectrum into A and searches the correlation for its peak.

module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start_transform,
  input  logic        transform_a,
  input  logic        transform_inverse,
  input  logic        start_accumulate,
  input  logic        first_segment,
  input  logic        start_normalize,
  input  logic        start_search,
  output logic        done,
  // working arrays: the banks of A and B share address, data and direction
  output logic [1:0]  a_enable,
  output logic [1:0]  b_enable,
  output logic        work_write,
  output logic [7:0]  work_addr0,
  output logic [7:0]  work_addr1,
  output logic [31:0] work_wdata0,
  output logic [31:0] work_wdata1,
  input  logic [31:0] a_rdata0,
  input  logic [31:0] a_rdata1,
  input  logic [31:0] b_rdata0,
  input  logic [31:0] b_rdata1,
  // cross-spectrum
  output logic [1:0]  spectrum_enable,
  output logic [1:0]  spectrum_write,
  output logic [7:0]  spectrum_addr0,
  output logic [7:0]  spectrum_addr1,
  output logic [47:0] spectrum_wdata,
  input  logic [47:0] spectrum_rdata0,
  input  logic [47:0] spectrum_rdata1,
  // peak search
  output logic [7:0]  peak_delay,
  output logic [16:0] peak_mag,
  output logic        saturated
);

  localparam int DEPTH = 6;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse8[bit_index] = value[7 - bit_index];
    end
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate16 = -16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [28:0] value);
    if (value > 29'sd8388607) begin
      saturate24 = 24'sh7fffff;
    end else if (value < -29'sd8388608) begin
      saturate24 = -24'sh800000;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  function automatic logic [23:0] magnitude24(input logic signed [23:0] value);
    magnitude24 = value[23] ? 24'(-value) : 24'(value);
  endfunction

  function automatic logic [15:0] magnitude16(input logic signed [15:0] value);
    magnitude16 = value[15] ? 16'(-value) : 16'(value);
  endfunction

  // Operation
  logic       running;
  logic       issuing;
  logic       transform;
  logic       accumulate;
  logic       normalize;
  logic       search;
  logic       array_a;
  logic       inverse;
  logic       first;
  logic [3:0] stage;
  logic [8:0] span;
  logic [9:0] step;
  logic [9:0] last_step;
  logic       start;
  logic       pipeline_busy;

  assign start = start_transform | start_accumulate | start_normalize | start_search;

  always_comb begin
    if (transform) begin
      last_step = 10'd513;
    end else if (accumulate) begin
      last_step = 10'd511;
    end else begin
      last_step = 10'd255;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      transform <= 1'b0;
      accumulate <= 1'b0;
      normalize <= 1'b0;
      search <= 1'b0;
      array_a <= 1'b0;
      inverse <= 1'b0;
      first <= 1'b0;
      stage <= '0;
      span <= '0;
      step <= '0;
    end else if (abort) begin
      running <= 1'b0;
      issuing <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      issuing <= 1'b1;
      transform <= start_transform;
      accumulate <= start_accumulate;
      normalize <= start_normalize;
      search <= start_search;
      array_a <= transform_a;
      inverse <= transform_inverse;
      first <= first_segment;
      stage <= '0;
      span <= 9'd256;
      step <= '0;
    end else if (issuing) begin
      if (step != last_step) begin
        step <= step + 10'd1;
      end else if (transform && stage != 4'd8) begin
        step <= '0;
        stage <= stage + 4'd1;
        span <= span >> 1;
      end else begin
        issuing <= 1'b0;
      end
    end else if (done) begin
      running <= 1'b0;
    end
  end

  // Issue
  // A transform issues one butterfly every second step; steps 512 and 513 drain the
  // stage, so that the next stage reads only written values.
  logic       issue;
  logic [7:0] pair;
  logic [7:0] low_mask;
  logic [8:0] first_index;
  logic [7:0] second_row;
  logic [7:0] twiddle_index;
  logic [7:0] row;
  logic [7:0] issue_row0;
  logic [7:0] issue_row1;
  logic       issue_select;

  assign issue = issuing & (normalize | search | (~step[0] & ~step[9]));
  assign pair = step[8:1];
  assign low_mask = 8'(span - 9'd1);
  assign first_index = {pair & ~low_mask, 1'b0} | {1'b0, pair & low_mask};
  assign second_row = first_index[8:1] | span[8:1];
  assign twiddle_index = 8'((pair & low_mask) << stage);

  always_comb begin
    if (search) begin
      row = reverse8(step[7:0]);
    end else if (normalize) begin
      row = step[7:0];
    end else begin
      row = step[8:1];
    end
  end

  always_comb begin
    if (transform) begin
      issue_select = ^first_index;
      issue_row0 = issue_select ? second_row : first_index[8:1];
      issue_row1 = issue_select ? first_index[8:1] : second_row;
    end else begin
      issue_select = ^row;
      issue_row0 = row;
      issue_row1 = row;
    end
  end

  // Pipeline, entry k valid in the k-th cycle after the issue cycle
  logic [DEPTH-1:0] valid;
  logic [7:0]       row0 [DEPTH];
  logic [7:0]       row1 [4];
  logic             select [4];
  logic [7:0]       angle [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        row0[k] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        row1[k] <= '0;
        select[k] <= 1'b0;
      end
      angle[0] <= '0;
      angle[1] <= '0;
    end else begin
      valid <= abort ? '0 : {valid[DEPTH-2:0], issue};
      row0[0] <= issue_row0;
      row1[0] <= issue_row1;
      select[0] <= issue_select;
      angle[0] <= twiddle_index;
      for (int k = 1; k < DEPTH; k++) begin
        row0[k] <= row0[k-1];
      end
      angle[1] <= angle[0];
      for (int k = 1; k < 4; k++) begin
        row1[k] <= row1[k-1];
        select[k] <= select[k-1];
      end
    end
  end

  assign pipeline_busy = |valid;
  assign done = running & ~issuing & ~pipeline_busy;

  // Read data registers, nothing in front of them
  logic [31:0] a_data0;
  logic [31:0] a_data1;
  logic [31:0] b_data0;
  logic [31:0] b_data1;
  logic [47:0] spectrum_data0;
  logic [47:0] spectrum_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data0 <= '0;
      a_data1 <= '0;
      b_data0 <= '0;
      b_data1 <= '0;
      spectrum_data0 <= '0;
      spectrum_data1 <= '0;
    end else begin
      a_data0 <= a_rdata0;
      a_data1 <= a_rdata1;
      b_data0 <= b_rdata0;
      b_data1 <= b_rdata1;
      spectrum_data0 <= spectrum_rdata0;
      spectrum_data1 <= spectrum_rdata1;
    end
  end

  // Twiddle
  // One quarter-wave table serves both components: the cosine is looked up in the issue
  // cycle and the sine in the next, since butterflies are two cycles apart.
  logic       cosine_half;
  logic [7:0] cosine_index;
  logic [7:0] sine_index;
  logic [7:0] rom_index;
  logic [14:0] rom_value;
  logic [14:0] cosine_magnitude;
  logic        cosine_negative;
  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sine;

  assign cosine_half = angle[0] > 8'd128;
  assign cosine_index = cosine_half ? 8'd0 - angle[0] : angle[0];
  assign sine_index = (angle[1] > 8'd128) ? angle[1] - 8'd128 : 8'd128 - angle[1];
  assign rom_index = valid[0] ? cosine_index : sine_index;

  twiddle_rom u_twiddle_rom (
    .index(rom_index),
    .value(rom_value)
  );

  // With the first operand in bank 1 the difference is taken the other way round, so
  // both twiddle components change sign; the inverse changes the sign of the sine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_magnitude <= '0;
      cosine_negative <= 1'b0;
      twiddle_cosine <= '0;
      twiddle_sine <= '0;
    end else begin
      cosine_magnitude <= rom_value;
      cosine_negative <= cosine_half ^ select[0];
      twiddle_cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
      twiddle_sine <= (select[1] ^ inverse) ? -$signed({1'b0, rom_value}) : $signed({1'b0, rom_value});
    end
  end

  // Multiplier operands, two cycles after the issue (accumulation: and three)
  logic        bin_bank;
  logic [31:0] a_bin;
  logic [31:0] b_bin;
  logic [31:0] operand_u;
  logic [31:0] operand_v;
  logic signed [16:0] operand_i;
  logic signed [16:0] operand_q;
  logic signed [15:0] factor_c;
  logic signed [15:0] factor_s;

  assign bin_bank = valid[3] ? ~select[3] : select[2];
  assign a_bin = bin_bank ? a_data1 : a_data0;
  assign b_bin = bin_bank ? b_data1 : b_data0;

  always_comb begin
    if (transform) begin
      operand_u = array_a ? a_data0 : b_data0;
      operand_v = array_a ? a_data1 : b_data1;
      factor_c = twiddle_cosine;
      factor_s = twiddle_sine;
    end else begin
      operand_u = a_bin;
      operand_v = '0;
      factor_c = $signed(b_bin[15:0]);
      factor_s = $signed(b_bin[31:16]);
    end
  end

  assign operand_i = 17'($signed(operand_u[15:0])) - 17'($signed(operand_v[15:0]));
  assign operand_q = 17'($signed(operand_u[31:16])) - 17'($signed(operand_v[31:16]));

  // Products and half sum
  logic signed [32:0] product0;
  logic signed [32:0] product1;
  logic signed [32:0] product2;
  logic signed [32:0] product3;
  logic [31:0]        half_sum;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign sum_i = 17'($signed(operand_u[15:0])) + 17'($signed(operand_v[15:0]));
  assign sum_q = 17'($signed(operand_u[31:16])) + 17'($signed(operand_v[31:16]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
      product2 <= '0;
      product3 <= '0;
      half_sum <= '0;
    end else begin
      product0 <= operand_i * factor_c;
      product1 <= operand_q * factor_s;
      product2 <= operand_q * factor_c;
      product3 <= operand_i * factor_s;
      half_sum <= {16'(sum_q >>> 1), 16'(sum_i >>> 1)};
    end
  end

  // Butterfly result, written straight from the product registers
  logic signed [33:0] complex_i;
  logic signed [33:0] complex_q;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic [31:0]        rotated;
  logic               rotated_saturated;

  assign complex_i = 34'(product0) + 34'(product1);
  assign complex_q = 34'(product2) - 34'(product3);
  assign rotated_i = saturate16(complex_i[33:15]);
  assign rotated_q = saturate16(complex_q[33:15]);
  assign rotated = {rotated_q, rotated_i};
  assign rotated_saturated = (19'(rotated_i) != complex_i[33:15]) | (19'(rotated_q) != complex_q[33:15]);

  // Accumulation
  logic [47:0]        spectrum_in;
  logic signed [28:0] total_i;
  logic signed [28:0] total_q;
  logic signed [23:0] sum24_i;
  logic signed [23:0] sum24_q;
  logic               sum24_saturated;
  logic [47:0]        accumulated;
  logic [23:0]        largest;
  logic [3:0]         shift;

  assign spectrum_in = first ? '0 : (valid[4] ? spectrum_data1 : spectrum_data0);
  assign total_i = 29'($signed(spectrum_in[23:0])) + 29'(complex_i >>> 6);
  assign total_q = 29'($signed(spectrum_in[47:24])) + 29'(complex_q >>> 6);
  assign sum24_i = saturate24(total_i);
  assign sum24_q = saturate24(total_q);
  assign sum24_saturated = (29'(sum24_i) != total_i) | (29'(sum24_q) != total_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= '0;
    end else begin
      accumulated <= {sum24_q, sum24_i};
    end
  end

  // M is kept as the OR of all magnitudes: its highest set bit is that of the largest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest <= '0;
    end else if (start_accumulate) begin
      largest <= '0;
    end else if (accumulate && (valid[4] || valid[5])) begin
      largest <= largest | magnitude24(accumulated[23:0]) | magnitude24(accumulated[47:24]);
    end
  end

  // sh is the position of the highest set bit above bit 14, less 14
  logic [3:0] shift_next;

  always_comb begin
    shift_next = '0;
    for (int bit_index = 15; bit_index < 24; bit_index++) begin
      if (largest[bit_index]) begin
        shift_next = 4'(bit_index - 14);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= shift_next;
    end
  end

  // Normalization, written straight from the spectrum read registers
  logic signed [23:0] shifted [4];
  logic [31:0]        normalized_low;
  logic [31:0]        normalized_high;
  logic [6:0]         normalized_row;

  assign shifted[0] = $signed(spectrum_data0[23:0]) >>> shift;
  assign shifted[1] = $signed(spectrum_data0[47:24]) >>> shift;
  assign shifted[2] = $signed(spectrum_data1[23:0]) >>> shift;
  assign shifted[3] = $signed(spectrum_data1[47:24]) >>> shift;
  assign normalized_low = {shifted[1][15:0], shifted[0][15:0]};
  assign normalized_high = {shifted[3][15:0], shifted[2][15:0]};
  assign normalized_row = {<<{row0[2][6:0]}};

  // Peak search, in order of rising delay so that the first of equal peaks stays
  logic [31:0] correlation;
  logic [16:0] magnitude;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;

  assign correlation = select[2] ? a_data0 : a_data1;
  assign magnitude_i = magnitude16($signed(correlation[15:0]));
  assign magnitude_q = magnitude16($signed(correlation[31:16]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      peak_mag <= '0;
      peak_delay <= '0;
    end else begin
      magnitude <= 17'(magnitude_i) + 17'(magnitude_q);
      if (start_search) begin
        peak_mag <= '0;
        peak_delay <= '0;
      end else if (search && valid[3] && magnitude > peak_mag) begin
        peak_mag <= magnitude;
        peak_delay <= reverse8(row0[3]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (transform & valid[3] & rotated_saturated)
                 | (accumulate & (valid[3] | valid[4]) & sum24_saturated);
    end
  end

  // Memory requests
  logic transform_write;
  logic normalize_write;
  logic a_read;
  logic b_read;
  logic a_write;
  logic b_write;
  logic spectrum_read0;
  logic spectrum_read1;
  logic spectrum_write0;
  logic spectrum_write1;

  assign transform_write = transform & valid[3];
  assign normalize_write = normalize & valid[2];
  assign a_read = valid[0] & (accumulate | search | (transform & array_a));
  assign b_read = valid[0] & (accumulate | (transform & ~array_a));
  assign a_write = (transform_write & array_a) | normalize_write;
  assign b_write = transform_write & ~array_a;
  assign spectrum_read0 = (accumulate & ~first & valid[1]) | (normalize & valid[0]);
  assign spectrum_read1 = (accumulate & ~first & valid[2]) | (normalize & valid[0]);
  assign spectrum_write0 = accumulate & valid[4];
  assign spectrum_write1 = accumulate & valid[5];

  assign a_enable = {2{a_read | a_write}};
  assign b_enable = {2{b_read | b_write}};
  assign work_write = transform_write | normalize_write;

  always_comb begin
    if (transform_write) begin
      work_addr0 = row0[3];
      work_addr1 = row1[3];
      work_wdata0 = select[3] ? rotated : half_sum;
      work_wdata1 = select[3] ? half_sum : rotated;
    end else if (normalize_write) begin
      work_addr0 = {select[2], normalized_row};
      work_addr1 = {~select[2], normalized_row};
      work_wdata0 = select[2] ? normalized_high : normalized_low;
      work_wdata1 = select[2] ? normalized_low : normalized_high;
    end else begin
      work_addr0 = row0[0];
      work_addr1 = row1[0];
      work_wdata0 = '0;
      work_wdata1 = '0;
    end
  end

  assign spectrum_enable = {spectrum_read1 | spectrum_write1, spectrum_read0 | spectrum_write0};
  assign spectrum_write = {spectrum_write1, spectrum_write0};
  assign spectrum_addr0 = spectrum_write0 ? row0[4] : (accumulate ? row0[1] : row0[0]);
  assign spectrum_addr1 = spectrum_write1 ? row0[5] : (accumulate ? row0[2] : row0[0]);
  assign spectrum_wdata = accumulated;

  // No bank reads and writes in one cycle
  a_read_write : assert property (@(posedge clk) !(a_read && a_write));
  b_read_write : assert property (@(posedge clk) !(b_read && b_write));
  spectrum0_read_write : assert property (@(posedge clk) !(spectrum_read0 && spectrum_write0));
  spectrum1_read_write : assert property (@(posedge clk) !(spectrum_read1 && spectrum_write1));

endmodule
