// Arithmetic unit and sequencer of the correlator's memory passes: the nine radix-2 stages of a
// transform in place, the cross-spectrum accumulation, the normalization of the spectrum into A
// and the peak search. Two multipliers form a complex product in two cycles, so a butterfly or
// a bin takes two cycles. Each pass is a fixed schedule on one step counter, in groups of four
// steps: banks are read on even steps, and each result is formed on an odd step of the next
// group, held in a write-back register and written two steps later, again on an odd step.

module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  // pass, held by the round sequence until done
  input  logic        transform,
  input  logic        array_a,
  input  logic        inverse,
  input  logic        accumulate,
  input  logic        first_segment,
  input  logic        normalize,
  input  logic        search,
  output logic        done,
  // working arrays: the banks of A and B share address and direction; each bank pair has its
  // own write data
  output logic [1:0]  a_enable,
  output logic [1:0]  b_enable,
  output logic        work_write,
  output logic [7:0]  work_addr0,
  output logic [7:0]  work_addr1,
  output logic [31:0] a_wdata0,
  output logic [31:0] a_wdata1,
  output logic [31:0] b_wdata0,
  output logic [31:0] b_wdata1,
  input  logic [31:0] a_rdata0,
  input  logic [31:0] a_rdata1,
  input  logic [31:0] b_rdata0,
  input  logic [31:0] b_rdata1,
  // cross-spectrum: both banks share address, data and direction
  output logic [1:0]  spectrum_enable,
  output logic        spectrum_write,
  output logic [7:0]  spectrum_addr,
  output logic [47:0] spectrum_wdata,
  input  logic [47:0] spectrum_rdata0,
  input  logic [47:0] spectrum_rdata1,
  // peak search
  output logic [7:0]  peak_delay,
  output logic [16:0] peak_mag,
  output logic        saturated
);

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse8[bit_index] = value[7 - bit_index];
    end
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reverse7[bit_index] = value[6 - bit_index];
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

  function automatic logic signed [23:0] saturate24(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      saturate24 = 24'sh7fffff;
    end else if (value < -28'sd8388608) begin
      saturate24 = -24'sh800000;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  // Step counter
  // A transform stage and the search take 520 steps, the accumulation and the normalization
  // 1032 (a row of two bins every four steps). Step 4g + k belongs to group g. Groups 1 to 128
  // (1 to 256) form results; the last group is the drain, in which the held writes land.
  logic        running;
  logic        long_pass;
  logic [10:0] step;
  logic [3:0]  stage;
  logic [8:0]  group;
  logic [7:0]  write_group;
  logic        last_step;
  logic        reading;
  logic        drain;
  logic        settled;

  assign running = transform | accumulate | normalize | search;
  assign long_pass = accumulate | normalize;
  assign group = step[10:2];
  assign write_group = group[7:0] - 8'd1;
  // The pass ends at step 4 * 129 + 3 (4 * 257 + 3); the step counter goes no further.
  assign drain = step[2] & (long_pass ? step[10] : step[9]);
  assign last_step = (step[1:0] == 2'd3) & drain;
  assign done = last_step & (~transform | (stage == 4'd8));
  assign reading = long_pass ? ~step[10] : ~step[9];
  assign settled = (group != 9'd0) & ~drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      stage <= '0;
    end else if (!running || done) begin
      step <= '0;
      stage <= '0;
    end else if (last_step) begin
      step <= '0;
      stage <= stage + 4'd1;
    end else begin
      step <= step + 11'd1;
    end
  end

  // Addresses
  // Even steps address the read of their own group, odd steps the write of the group before.
  logic [7:0] pair;
  logic [7:0] row;
  logic [7:0] low_mask;
  logic [7:0] span_row;
  logic [7:0] first_row;
  logic       pair_parity;
  logic [7:0] pass_addr;

  assign row = step[0] ? write_group : group[7:0];
  assign pair = {row[6:0], step[1]};
  assign low_mask = 8'hff >> stage;
  assign span_row = 8'h80 >> stage;
  assign first_row = (pair & ~low_mask) | ((pair & low_mask) >> 1);
  assign pair_parity = ^pair;

  // Normalization writes spectrum address 2r + b to element {b, bitrev8(r)} of A
  always_comb begin
    if (accumulate) begin
      pass_addr = row;
    end else if (normalize) begin
      pass_addr = {step[1], reverse7(row[6:0])};
    end else begin
      pass_addr = reverse8(pair);
    end
  end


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

  // Operand bank
  // The parity of the last even step's pair or row gives the bank of each operand: in the
  // accumulation the first bin of row r lies in bank parity(r), the second in the other, and
  // the searched bin 256 + d in bank ~parity(d).
  logic read_parity;
  logic operand_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
    end else if (!step[0]) begin
      read_parity <= accumulate ? ^row : pair_parity;
    end
  end

  assign operand_bank = accumulate ? read_parity ^ ~step[1] : ~read_parity;

  // Twiddle
  // One quarter-wave table serves both factors: the cosine is looked up in the odd step after
  // the read and the sine in the even step that loads the multiplier operands.
  logic [7:0]  angle;
  logic        cosine_half;
  logic [7:0]  cosine_index;
  logic [7:0]  sine_index;
  logic [14:0] rom_value;
  logic [14:0] cosine_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (!step[0]) begin
      angle <= 8'(pair << stage);
    end
  end

  assign cosine_half = angle > 8'd128;
  assign cosine_index = cosine_half ? 8'd0 - angle : angle;
  assign sine_index = cosine_half ? angle - 8'd128 : 8'd128 - angle;

  twiddle_rom u_twiddle_rom (
    .index(step[0] ? cosine_index : sine_index),
    .value(rom_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_magnitude <= '0;
    end else begin
      cosine_magnitude <= rom_value;
    end
  end

  // Multiplier operands
  // Even steps load x from the adder (bank 0 less bank 1 in a transform, an A bin otherwise)
  // and y (twiddle magnitudes, a B bin, or ones for the search); odd steps swap the halves of x
  // for the second product and load the half sum. Signs of the factors go to the final adder.
  logic [31:0]        operand_u;
  logic [31:0]        operand_v;
  logic [31:0]        b_bin;
  logic               subtract;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic               sign_i;
  logic               sign_q;
  logic signed [16:0] x_i;
  logic signed [16:0] x_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic               negative_i;
  logic               negative_q;
  logic [31:0]        half_sum;

  always_comb begin
    if (transform) begin
      operand_u = array_a ? a_data0 : b_data0;
      operand_v = array_a ? a_data1 : b_data1;
    end else begin
      operand_u = operand_bank ? a_data1 : a_data0;
      operand_v = '0;
    end
  end

  assign subtract = ~step[0];
  assign sum_i = 17'($signed(operand_u[15:0])) + (17'($signed(operand_v[15:0])) ^ {17{subtract}}) + 17'(subtract);
  assign sum_q = 17'($signed(operand_u[31:16])) + (17'($signed(operand_v[31:16])) ^ {17{subtract}}) + 17'(subtract);
  assign b_bin = operand_bank ? b_data1 : b_data0;

  // With the first operand in bank 1 the difference is taken the other way round, so both
  // twiddle factors change sign; the inverse changes the sign of the sine.
  always_comb begin
    if (transform) begin
      factor_i = $signed({1'b0, cosine_magnitude});
      factor_q = $signed({1'b0, rom_value});
      sign_i = cosine_half ^ read_parity;
      sign_q = inverse ^ read_parity;
    end else if (search) begin
      factor_i = 16'sd1;
      factor_q = 16'sd1;
      sign_i = sum_i[16];
      sign_q = sum_q[16];
    end else begin
      factor_i = $signed(b_bin[15:0]);
      factor_q = $signed(b_bin[31:16]);
      sign_i = 1'b0;
      sign_q = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
      y_i <= '0;
      y_q <= '0;
      negative_i <= 1'b0;
      negative_q <= 1'b0;
      half_sum <= '0;
    end else if (!step[0]) begin
      x_i <= sum_i;
      x_q <= sum_q;
      y_i <= factor_i;
      y_q <= factor_q;
      negative_i <= sign_i;
      negative_q <= sign_q;
    end else begin
      x_i <= x_q;
      x_q <= x_i;
      half_sum <= {sum_q[16:1], sum_i[16:1]};
    end
  end

  // Products
  // The first product gives x_i y_i + x_q y_q, the second (x swapped) x_q y_i - x_i y_q.
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic               negate_i;
  logic               negate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      negate_i <= 1'b0;
      negate_q <= 1'b0;
    end else begin
      product_i <= x_i * y_i;
      product_q <= x_q * y_q;
      negate_i <= negative_i;
      negate_q <= negative_q ^ ~step[0];
    end
  end

  // Sum of products, with the spectrum component added at bit 6 in the accumulation
  logic [47:0]        spectrum_word;
  logic [23:0]        component;
  logic [23:0]        spectrum_in;
  logic signed [33:0] total;

  assign spectrum_word = step[1] ? spectrum_data1 : spectrum_data0;
  assign component = step[0] ? spectrum_word[47:24] : spectrum_word[23:0];
  assign spectrum_in = (accumulate & ~first_segment) ? component : '0;
  assign total = 34'($signed(product_i ^ {33{negate_i}}))
               + 34'($signed(product_q ^ {33{negate_q}}))
               + 34'($signed({spectrum_in, 5'd0, negate_q}))
               + 34'(negate_i);

  // Results
  // A result word is written from the result of its odd step and the one held from the step
  // before: {Q, I} of a butterfly's difference, an accumulated bin or a normalized bin.
  logic signed [15:0] rotated;
  logic signed [23:0] accumulated;
  logic               rotated_saturated;
  logic               accumulated_saturated;
  logic [3:0]         shift;
  logic [15:0]        normalized;
  logic [23:0]        result;
  logic [23:0]        held;
  logic [31:0]        result_word;

  assign rotated = saturate16(total[33:15]);
  assign accumulated = saturate24(total[33:6]);
  assign rotated_saturated = total[33:30] != {4{total[30]}};
  assign accumulated_saturated = total[33:29] != {5{total[29]}};
  assign normalized = 16'($signed(component) >>> shift);

  always_comb begin
    result[23:16] = accumulated[23:16];
    if (accumulate) begin
      result[15:0] = accumulated[15:0];
    end else if (transform) begin
      result[15:0] = rotated;
    end else begin
      result[15:0] = normalized;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= result;
    end
  end

  assign result_word = {result[15:0], held[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= settled & ((transform & rotated_saturated) | (accumulate & accumulated_saturated));
    end
  end

  // Block shift
  // M is kept as the OR of all magnitudes from bit 15 up: its highest set bit is that of the
  // largest. sh is the position of that bit, less 14. We take each bin from the held result,
  // a cycle after the sum, which keeps the magnitude off the adder's path.
  logic       held_accumulated;
  logic [8:0] magnitude;
  logic [8:0] largest;
  logic [3:0] shift_next;

  assign magnitude = 9'((held[23] ? 24'(-held) : held) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_accumulated <= 1'b0;
      largest <= '0;
    end else begin
      held_accumulated <= accumulate & settled;
      if (transform) begin
        largest <= '0;
      end else if (held_accumulated) begin
        largest <= largest | magnitude;
      end
    end
  end

  always_comb begin
    shift_next = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (largest[bit_index]) begin
        shift_next = 4'(bit_index + 1);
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

  // Peak search, in order of rising delay so that the first of equal peaks stays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_mag <= '0;
      peak_delay <= '0;
    end else if (inverse) begin
      peak_mag <= '0;
      peak_delay <= '0;
    end else if (search && !step[0] && settled && total[16:0] > peak_mag) begin
      peak_mag <= total[16:0];
      peak_delay <= {write_group[6:0], step[1]};
    end
  end

  // Memory requests
  // A write is formed on an odd step, as it was issued before the write-back registers, and held
  // in them for two steps: they drive the banks on the next odd step, so that the adder's
  // result reaches a register and not the banks' inputs. The data registers of A and B load
  // only for their own array, which keeps one register per bank pair. Reads are not held.
  logic       even_read;
  logic       odd_write;
  logic       row_read;
  logic       a_read;
  logic       b_read;
  logic       a_write;
  logic       b_write;
  logic       normalize_write;
  logic       normalize_bank;
  logic       spectrum_read;
  logic       spectrum_write0;
  logic       spectrum_write1;
  logic [1:0] a_write_request;
  logic       a_data_load;
  logic       spectrum_load;

  assign even_read = ~step[0] & reading;
  assign odd_write = step[0] & settled;
  assign row_read = even_read & ~step[1];
  assign a_read = ((transform & array_a) | search) & even_read | (accumulate & row_read);
  assign b_read = (transform & ~array_a & even_read) | (accumulate & row_read);
  assign a_write = transform & array_a & odd_write;
  assign b_write = transform & ~array_a & odd_write;
  assign normalize_write = normalize & odd_write;
  assign normalize_bank = ^row ^ step[1];
  assign spectrum_read = ((accumulate & ~first_segment) | normalize) & reading & (step[1:0] == 2'd2);
  assign spectrum_write0 = accumulate & odd_write & ~step[1];
  assign spectrum_write1 = accumulate & odd_write & step[1];
  assign a_write_request = {a_write | (normalize_write & normalize_bank),
                            a_write | (normalize_write & ~normalize_bank)};
  assign a_data_load = step[0] & (transform & array_a | normalize);
  assign spectrum_load = step[0] & accumulate;

  // Write-back registers: requests, addresses and data
  logic [1:0]  wb_a_write;
  logic        wb_b_write;
  logic [1:0]  wb_spectrum_write;
  logic [7:0]  wb_addr0;
  logic [7:0]  wb_addr1;
  logic [7:0]  wb_spectrum_addr;
  logic [31:0] wb_a_data0;
  logic [31:0] wb_a_data1;
  logic [31:0] wb_b_data0;
  logic [31:0] wb_b_data1;
  logic [47:0] wb_spectrum_data;
  logic [7:0]  read_addr0;
  logic [7:0]  read_addr1;

  assign read_addr0 = transform ? (first_row | (pair_parity ? span_row : 8'd0)) : pass_addr;
  assign read_addr1 = transform ? (first_row | (pair_parity ? 8'd0 : span_row)) : pass_addr;

  // A pass that stops early drops its held write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_a_write <= '0;
      wb_b_write <= 1'b0;
      wb_spectrum_write <= '0;
    end else if (!running) begin
      wb_a_write <= '0;
      wb_b_write <= 1'b0;
      wb_spectrum_write <= '0;
    end else if (step[0]) begin
      wb_a_write <= a_write_request;
      wb_b_write <= b_write;
      wb_spectrum_write <= {spectrum_write1, spectrum_write0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_addr0 <= '0;
      wb_addr1 <= '0;
      wb_spectrum_addr <= '0;
    end else if (step[0]) begin
      wb_addr0 <= read_addr0;
      wb_addr1 <= read_addr1;
      wb_spectrum_addr <= row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_a_data0 <= '0;
      wb_a_data1 <= '0;
    end else if (a_data_load) begin
      wb_a_data0 <= (transform & ~pair_parity) ? half_sum : result_word;
      wb_a_data1 <= (transform & pair_parity) ? half_sum : result_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_b_data0 <= '0;
      wb_b_data1 <= '0;
    end else if (b_write) begin
      wb_b_data0 <= pair_parity ? result_word : half_sum;
      wb_b_data1 <= pair_parity ? half_sum : result_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_spectrum_data <= '0;
    end else if (spectrum_load) begin
      wb_spectrum_data <= {result, held};
    end
  end

  assign work_addr0 = step[0] ? wb_addr0 : read_addr0;
  assign work_addr1 = step[0] ? wb_addr1 : read_addr1;
  assign a_enable = {2{a_read}} | ({2{step[0]}} & wb_a_write);
  assign b_enable = {2{b_read | (step[0] & wb_b_write)}};
  assign work_write = step[0] & ((|wb_a_write) | wb_b_write);
  assign a_wdata0 = wb_a_data0;
  assign a_wdata1 = wb_a_data1;
  assign b_wdata0 = wb_b_data0;
  assign b_wdata1 = wb_b_data1;
  assign spectrum_enable = {spectrum_read, spectrum_read} | ({2{step[0]}} & wb_spectrum_write);
  assign spectrum_write = step[0] & (|wb_spectrum_write);
  assign spectrum_addr = step[0] ? wb_spectrum_addr : row;
  assign spectrum_wdata = wb_spectrum_data;

  // No bank reads and writes in one cycle
  // disable iff samples the reset as a plain input, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  a_read_write : assert property (@(posedge clk) disable iff (!rst_n) !(a_read && (a_write || normalize_write)));
  b_read_write : assert property (@(posedge clk) disable iff (!rst_n) !(b_read && b_write));
  spectrum0_read_write : assert property (@(posedge clk) disable iff (!rst_n) !(spectrum_read && spectrum_write0));
  spectrum1_read_write : assert property (@(posedge clk) disable iff (!rst_n) !(spectrum_read && spectrum_write1));
  // No read meets a held write to its own row, which would return the row before the write.
  // Within a transform stage reads and writes touch different butterflies, and a pass ends
  // drained (below); the accumulation reads the spectrum row after the one it holds.
  spectrum_held_write : assert property (@(posedge clk) disable iff (!rst_n) !(spectrum_read && (wb_spectrum_write != 2'b00) && (row == wb_spectrum_addr)));
  // A pass ends with no held write
  drained : assert property (@(posedge clk) disable iff (!rst_n) !(last_step && ((wb_a_write != 2'b00) || wb_b_write || (wb_spectrum_write != 2'b00))));
  /* verilator lint_on SYNCASYNCNET */

endmodule
