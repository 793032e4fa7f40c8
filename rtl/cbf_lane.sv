module cbf_lane
  import cbf_pkg::*;
#(
  parameter int CONTEXTS = 2,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    clock_enable,
  input  logic                    issue,
  input  logic [CONTEXT_BITS-1:0] issue_context,
  input  logic                    accumulate,
  input  logic                    write,
  input  logic                    conjugate_a,
  input  logic                    conjugate_b,
  input  logic                    negate,
  input  logic [1:0]              b_mode,
  input  logic [4:0]              shift,
  input  logic [5:0]              destination,
  input  logic [31:0]             operand_a,
  input  logic [31:0]             operand_b,
  // a product-path operation leaves the accumulators alone and is not written back
  input  logic                    product = 1'b0,
  output logic                    result_valid,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic [5:0]              result_destination,
  output logic [31:0]             result,
  output logic [33:0]             result_exact
);

  logic lane_clk;

  cbf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable | rst),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // The valid, write and destination pipeline ends at the register file's write ports, where the placer puts
  // it, away from the datapath. It has a gate of its own with the same enable, so that each gate's tree
  // spans only the registers near it.
  logic control_clk;

  cbf_clock_gate u_control_gate (
    .clk(clk),
    .enable(clock_enable | rst),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  // operand stage
  logic                    operand_valid;
  logic [CONTEXT_BITS-1:0] operand_context;
  logic                    operand_accumulate;
  logic                    operand_product;
  logic                    operand_write;
  logic                    operand_conjugate_a;
  logic                    operand_conjugate_b;
  logic                    operand_negate;
  logic                    operand_unit;
  logic                    operand_scale;
  logic                    operand_wide;
  logic [4:0]              operand_shift;
  logic [5:0]              operand_destination;
  logic [31:0]             operand_a_q;
  logic [31:0]             operand_b_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
    operand_write <= write;
    operand_destination <= destination;
  end

  always_ff @(posedge lane_clk) begin
    operand_context <= issue_context;
    operand_accumulate <= accumulate;
    operand_product <= product;
    operand_conjugate_a <= conjugate_a;
    operand_conjugate_b <= conjugate_b;
    operand_negate <= negate;
    operand_unit <= b_mode == LANE_UNIT;
    operand_scale <= b_mode == LANE_SCALE;
    operand_wide <= b_mode == LANE_WIDE;
    operand_shift <= shift;
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
  end

  // product stage
  // radix-4 booth rows of both products of a part, reduced to two carry-save rows
  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imaginary;
  logic [15:0]        multiplier [4];
  logic [3:0]         subtract;
  logic signed [16:0] total_shift;
  logic [5:0]         clamped_shift;

  assign a_real = operand_a_q[15:0];
  assign a_imaginary = operand_a_q[31:16];
  assign b_real = operand_b_q[15:0];
  assign b_imaginary = operand_b_q[31:16];

  // unit mode multiplies by -2^15 and flips the sign, so the product is exactly a times 2^15
  always_comb begin
    if (operand_unit) begin
      multiplier[0] = 16'h8000;
      multiplier[1] = 16'h0000;
      multiplier[2] = 16'h0000;
      multiplier[3] = 16'h8000;
    end else if (operand_scale) begin
      multiplier[0] = b_real;
      multiplier[1] = 16'h0000;
      multiplier[2] = 16'h0000;
      multiplier[3] = b_real;
    end else begin
      multiplier[0] = b_real;
      multiplier[1] = b_imaginary;
      multiplier[2] = b_imaginary;
      multiplier[3] = b_real;
    end
  end

  assign subtract[0] = operand_negate ^ operand_unit;
  assign subtract[1] = ~(operand_conjugate_a ^ operand_conjugate_b) ^ operand_negate;
  assign subtract[2] = operand_conjugate_b ^ operand_negate;
  assign subtract[3] = operand_conjugate_a ^ operand_negate ^ operand_unit;

  assign total_shift = $signed({12'b0, operand_shift}) + (operand_scale ? 17'(b_imaginary) : 17'sd0);

  always_comb begin
    if (total_shift < 0) begin
      clamped_shift = 6'd0;
    end else if (total_shift > 39) begin
      clamped_shift = 6'd39;
    end else begin
      clamped_shift = total_shift[5:0];
    end
  end

  logic                    product_valid;
  logic [CONTEXT_BITS-1:0] product_context;
  logic                    product_accumulate;
  logic                    product_path;
  logic                    product_write;
  logic                    product_wide;
  logic [5:0]              product_shift;
  logic [5:0]              product_destination;
  carry_save_t             product_real;
  carry_save_t             product_imaginary;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
    product_write <= operand_write & ~operand_product;
    product_destination <= operand_destination;
  end

  always_ff @(posedge lane_clk) begin
    product_context <= operand_context;
    product_accumulate <= operand_accumulate & ~operand_product;
    product_path <= operand_product;
    product_wide <= operand_wide;
    product_shift <= clamped_shift;
    product_real <= part_rows(a_real, multiplier[0], subtract[0], a_imaginary, multiplier[1], subtract[1]);
    product_imaginary <= part_rows(a_real, multiplier[2], subtract[2], a_imaginary, multiplier[3], subtract[3]);
  end

  // accumulate stage
  function automatic logic [39:0] part_sum(input logic [39:0] base, input carry_save_t rows);
    carry_save_t merged;
    merged = compress(base, rows.sum, rows.carry);
    part_sum = prefix_sum(merged.sum, merged.carry);
  endfunction

  logic [39:0] accumulator_real [CONTEXTS];
  logic [39:0] accumulator_imaginary [CONTEXTS];
  logic [39:0] base_real;
  logic [39:0] base_imaginary;
  logic [39:0] sum_real;
  logic [39:0] sum_imaginary;

  assign base_real = product_accumulate ? accumulator_real[product_context] : 40'd0;
  assign base_imaginary = product_accumulate ? accumulator_imaginary[product_context] : 40'd0;
  assign sum_real = part_sum(base_real, product_real);
  assign sum_imaginary = part_sum(base_imaginary, product_imaginary);

  always_ff @(posedge lane_clk) begin
    if (product_valid && !product_path) begin
      accumulator_real[product_context] <= sum_real;
      accumulator_imaginary[product_context] <= sum_imaginary;
    end
  end

  // product path: one product with base 0, held for the round stage of the next cycle only. A product of
  // two 16-bit complex words fits 33 bits, so the upper bits are sign copies.
  logic [33:0] single_real;
  logic [33:0] single_imaginary;

  always_ff @(posedge lane_clk) begin
    if (product_valid && product_path) begin
      single_real <= sum_real[33:0];
      single_imaginary <= sum_imaginary[33:0];
    end
  end

  // the saturation mask and a shift copy for each part are registered here to keep the round stage short
  logic                    round_valid;
  logic [3:0]              round_single;
  logic [3:0][CONTEXT_BITS-1:0] round_select;
  logic [CONTEXT_BITS-1:0] round_context;
  logic                    round_wide;
  logic [5:0]              round_shift_real;
  logic [5:0]              round_shift_imaginary;
  logic [39:0]             round_mask;
  logic [5:0]              round_destination;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= product_valid & product_write;
    end
    round_destination <= product_destination;
  end

  // an instance of its own, or synthesis merges it with the real part's copy
  cbf_copy_register #(.WIDTH(6)) u_shift_copy (
    .clk(lane_clk),
    .d(product_shift),
    .q(round_shift_imaginary)
  );

  // the product-path and context selects drive 80 result bits, so each half of each part has its own copies
  for (genvar q = 0; q < 4; q++) begin : g_round_single
    cbf_copy_register #(.WIDTH(1)) u_copy (
      .clk(lane_clk),
      .d(product_path),
      .q(round_single[q])
    );

    cbf_copy_register #(.WIDTH(CONTEXT_BITS)) u_context_copy (
      .clk(lane_clk),
      .d(product_context),
      .q(round_select[q])
    );
  end

  always_ff @(posedge lane_clk) begin
    round_context <= product_context;
    round_wide <= product_wide;
    round_shift_real <= product_shift;
    round_mask <= {40{1'b1}} << (6'd15 + product_shift);
  end

  // round stage
  // with x = 2 acc >> s, the result is (x + 1) >> 1, so only x[16:0] is shifted out. x fits 17 bits
  // when acc[39:15+s] are all sign bits, and x = 65535 is the one value that still rounds past 32767.
  // The real part rounds x[32:0] for both widths and keeps the low half for a 16-bit result.
  function automatic logic [15:0] round_saturate(input logic [39:0] value, input logic [5:0] amount,
                                                 input logic [39:0] high_mask);
    logic signed [40:0] scaled;
    logic [16:0]        low;
    logic               fits;
    logic               rounds_over;
    scaled = $signed({value, 1'b0}) >>> amount;
    low = scaled[16:0];
    fits = ((value ^ {40{value[39]}}) & high_mask) == 40'd0;
    rounds_over = !low[16] && low[15:0] == 16'hffff;
    if (!fits) begin
      round_saturate = value[39] ? 16'h8000 : 16'h7fff;
    end else if (rounds_over) begin
      round_saturate = 16'h7fff;
    end else begin
      round_saturate = low[16:1] + 16'(low[0]);
    end
  endfunction

  // the carries of the rounding increment come from a prefix and tree, which also flags x[31:0] all ones
  function automatic logic [31:0] ones_below(input logic [31:0] x);
    ones_below = x;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        ones_below[i] = ones_below[i] & ones_below[i-distance];
      end
    end
  endfunction

  logic [39:0]        real_value;
  logic signed [40:0] real_scaled;
  logic [31:0]        real_ones;
  logic [31:0]        real_rounded;
  logic               real_sign;
  logic               narrow_fits;
  logic               narrow_over;
  logic               wide_fits;
  logic               wide_over;
  logic [15:0]        narrow_real;
  logic [15:0]        narrow_imaginary;
  logic [31:0]        wide_result;

  logic [39:0]        imaginary_value;

  logic [39:0] single_real_wide;
  logic [39:0] single_imaginary_wide;

  assign single_real_wide = {{6{single_real[33]}}, single_real};
  assign single_imaginary_wide = {{6{single_imaginary[33]}}, single_imaginary};
  assign real_value[19:0] = round_single[0] ? single_real_wide[19:0] : accumulator_real[round_select[0]][19:0];
  assign real_value[39:20] = round_single[1] ? single_real_wide[39:20] : accumulator_real[round_select[1]][39:20];
  assign imaginary_value[19:0] = round_single[2] ? single_imaginary_wide[19:0]
                                                 : accumulator_imaginary[round_select[2]][19:0];
  assign imaginary_value[39:20] = round_single[3] ? single_imaginary_wide[39:20]
                                                  : accumulator_imaginary[round_select[3]][39:20];
  assign real_scaled = $signed({real_value, 1'b0}) >>> round_shift_real;
  assign real_ones = ones_below(real_scaled[31:0]);
  assign real_rounded = real_scaled[32:1] ^ real_ones[31:0];
  assign real_sign = real_value[39];

  // the wide mask is the narrow one moved up by 16, so it costs no register
  assign narrow_fits = ((real_value ^ {40{real_sign}}) & round_mask) == 40'd0;
  assign narrow_over = !real_scaled[16] && real_ones[15];
  assign wide_fits = ((real_value ^ {40{real_sign}}) & {round_mask[23:0], 16'd0}) == 40'd0;
  assign wide_over = !real_scaled[32] && real_ones[31];

  always_comb begin
    if (!narrow_fits) begin
      narrow_real = real_sign ? 16'h8000 : 16'h7fff;
    end else if (narrow_over) begin
      narrow_real = 16'h7fff;
    end else begin
      narrow_real = real_rounded[15:0];
    end
    if (!wide_fits) begin
      wide_result = real_sign ? 32'h80000000 : 32'h7fffffff;
    end else if (wide_over) begin
      wide_result = 32'h7fffffff;
    end else begin
      wide_result = real_rounded;
    end
  end

  assign narrow_imaginary = round_saturate(imaginary_value, round_shift_imaginary, round_mask);

  assign result_valid = round_valid;
  assign result_context = round_context;
  assign result_destination = round_destination;
  assign result = round_wide ? wide_result : {narrow_imaginary, narrow_real};

  assign result_exact = single_real;

endmodule
