module cbf_chase
  import cbf_pkg::*;
#(
  parameter int CONTEXTS = 2,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [CONTEXT_BITS-1:0] owner,
  // hand-over of B in the owner's slot, words (d, e) from the scalar file's read path
  input  logic                    handover,
  input  logic [3:0][31:0]        handover_word,
  // result words of a context, complete from the cycle in which its last z update lands
  input  logic [CONTEXT_BITS-1:0] result_context,
  output logic [11:0][31:0]       result_word,
  output logic [CONTEXTS-1:0]     result_ready,
  // units that the owner's slot leaves to the chase, and the program's requests for the check
  output logic [1:0]              claim_lane,
  output logic                    claim_rsqrt,
  input  logic [1:0]              program_lane_issue,
  input  logic                    program_rsqrt_issue,
  // lane requests, all on the product path
  output logic [1:0]              lane_issue,
  output logic [1:0]              lane_conjugate_b,
  output logic [1:0][1:0]         lane_b_mode,
  output logic [1:0][4:0]         lane_shift,
  output logic [1:0][31:0]        lane_operand_a,
  output logic [1:0][31:0]        lane_operand_b,
  input  logic [1:0][31:0]        lane_result,
  input  logic [1:0][33:0]        lane_exact,
  // reciprocal square root requests, never wide
  output logic                    rsqrt_issue,
  output logic [31:0]             rsqrt_operand,
  input  logic [31:0]             rsqrt_result
);

  localparam int LAST_FRAME = 24;
  localparam logic [15:0] ONE = 16'd16384;
  localparam logic [6:0] FLOOR = 7'd8;
  localparam logic [15:0] DIAGONAL_FLOOR = 16'd4;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_SHIFT = 2'd1;
  localparam logic [1:0] KIND_POSITION = 2'd2;

  // claimed frame offsets, bit k for offset k; the frame after the last holds only the final z update
  localparam logic [9:0] LANE0_CLAIMS = 10'b11_0010_1111;
  localparam logic [9:0] LANE1_CLAIMS = 10'b01_0110_1111;
  localparam logic [9:0] RSQRT_CLAIMS = 10'b10_0111_1111;
  localparam logic [9:0] TAIL_CLAIMS = 10'b00_0000_0110;

  // arithmetic helpers

  function automatic logic [39:0] add(input logic [39:0] x, input logic [39:0] y, input logic carry);
    add = x + y + {39'd0, carry};
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] x);
    magnitude = 16'(add({24'd0, x ^ {16{x[15]}}}, 40'd0, x[15]));
  endfunction

  function automatic logic [33:0] wide_magnitude(input logic [33:0] x);
    wide_magnitude = 34'(add({6'd0, x ^ {34{x[33]}}}, 40'd0, x[33]));
  endfunction

  // leading zeros by a tree of (all zero, count) pairs; node i of a level covers the nodes 2i + 1 (upper)
  // and 2i of the level below
  function automatic logic [6:0] leading_zeros(input logic [63:0] x);
    logic [63:0]      zero;
    logic [63:0][5:0] count;
    zero = ~x;
    count = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        count[i] = zero[2*i+1] ? (6'(1) << level) | count[2*i] : count[2*i+1];
        zero[i] = zero[2*i+1] & zero[2*i];
      end
    end
    leading_zeros = zero[0] ? 7'd64 : {1'b0, count[0]};
  endfunction

  // |e| <= 8 + (max(|left|, |right|) >> 9), from the magnitudes of the neighbours
  function automatic logic [6:0] deflation_threshold(input logic [15:0] left, input logic [15:0] right);
    logic [6:0] left_top;
    logic [6:0] right_top;
    left_top = 7'(left >> 9);
    right_top = 7'(right >> 9);
    deflation_threshold = (left_top < right_top ? right_top : left_top) + FLOOR;
  endfunction

  function automatic logic deflates(input logic [15:0] size, input logic [6:0] bound);
    deflates = size[15:7] == '0 && size[6:0] <= bound;
  endfunction

  // (re, im) shifted left so that the larger magnitude reaches [2^14, 2^15), with the shift in the top bits
  function automatic logic [35:0] normalize_pair(input logic [31:0] pair_word);
    logic [15:0] either;
    logic [6:0]  zeros;
    logic [3:0]  amount;
    either = magnitude(pair_word[15:0]) | magnitude(pair_word[31:16]);
    zeros = leading_zeros({either, 1'b1, 47'd0});
    amount = zeros == 7'd0 || zeros == 7'd16 ? 4'd0 : 4'(zeros - 7'd1);
    normalize_pair = {amount, 16'(pair_word[31:16] << amount), 16'(pair_word[15:0] << amount)};
  endfunction

  // the hand-over's block scale: a left shift, or a right shift of up to 3 rounded half up
  function automatic logic [15:0] block_scale(input logic [15:0] x, input logic signed [4:0] amount);
    logic [2:0]  right;
    logic [39:0] biased;
    right = 3'(-amount);
    biased = add({{24{x[15]}}, x}, 40'(40'd1 << right) >> 1, 1'b0);
    block_scale = amount[4] ? 16'($signed(biased) >>> right) : 16'(x << amount);
  endfunction

  // direction normalizer, second half: the shift by the leading-zero count found in the receive half, then
  // the rounding at 2^18 and the saturation of 2^15
  function automatic logic [15:0] direction_part(input logic [33:0] value, input logic [5:0] zeros);
    logic [34:0] aligned;
    logic [39:0] rounded;
    aligned = {value[33], value} << zeros;
    rounded = add({{23{aligned[34]}}, aligned[34:18]}, 40'd0, 1'b1);
    direction_part = rounded[17:16] == 2'b01 ? 16'h7fff : rounded[16:1];
  endfunction

  // Context in each half of a slot: the owner issues, and the results of the other context's issues land.
  // A select drives a multiplexer for every bit of its state group, so each group has a copy of its own.
  localparam int ISSUE_COPIES = 9;
  localparam int RECEIVE_COPIES = 3;

  logic [CONTEXT_BITS-1:0]                     owner_following;
  logic [CONTEXT_BITS-1:0]                     issue_next;
  logic [CONTEXT_BITS-1:0]                     receive_next;
  logic [ISSUE_COPIES-1:0][CONTEXT_BITS-1:0]   issue_copy;
  logic [RECEIVE_COPIES-1:0][CONTEXT_BITS-1:0] receive_copy;
  logic [CONTEXT_BITS-1:0]                     issue_context;
  logic [CONTEXT_BITS-1:0]                     issue_data;
  logic [CONTEXT_BITS-1:0]                     issue_data_e;
  logic [CONTEXT_BITS-1:0]                     issue_magnitude;
  logic [CONTEXT_BITS-1:0]                     issue_held;
  logic [CONTEXT_BITS-1:0]                     issue_coefficient;
  logic [CONTEXT_BITS-1:0]                     issue_z_top;
  logic [CONTEXT_BITS-1:0]                     issue_z_bottom;
  logic [CONTEXT_BITS-1:0]                     issue_write;
  logic [CONTEXT_BITS-1:0]                     receive_context;
  logic [CONTEXT_BITS-1:0]                     receive_data;
  logic [CONTEXT_BITS-1:0]                     receive_write;
  logic [CONTEXTS-1:0]                         issue_here;
  logic [CONTEXTS-1:0]                         receive_here;

  assign owner_following = owner == CONTEXT_BITS'(CONTEXTS - 1) ? '0 : owner + 1'b1;
  assign issue_next = rst ? '0 : owner_following;
  assign receive_next = rst ? CONTEXT_BITS'(CONTEXTS - 1) : owner;

  for (genvar k = 0; k < ISSUE_COPIES; k++) begin : g_issue_copy
    cbf_copy_register #(.WIDTH(CONTEXT_BITS)) u_copy (
      .clk(clk),
      .d(issue_next),
      .q(issue_copy[k])
    );
  end

  for (genvar k = 0; k < RECEIVE_COPIES; k++) begin : g_receive_copy
    cbf_copy_register #(.WIDTH(CONTEXT_BITS)) u_copy (
      .clk(clk),
      .d(receive_next),
      .q(receive_copy[k])
    );
  end

  // control; d and the bulge; held products and p; reciprocal square roots, directions and (c, s); z rows
  // 0 and 1; z rows 2 and 3; write enables; the magnitudes of d; e, the low magnitude and the threshold
  assign issue_context = issue_copy[0];
  assign issue_data = issue_copy[1];
  assign issue_held = issue_copy[2];
  assign issue_coefficient = issue_copy[3];
  assign issue_z_top = issue_copy[4];
  assign issue_z_bottom = issue_copy[5];
  assign issue_write = issue_copy[6];
  assign issue_magnitude = issue_copy[7];
  assign issue_data_e = issue_copy[8];
  assign receive_context = receive_copy[0];
  assign receive_data = receive_copy[1];
  assign receive_write = receive_copy[2];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_here
    assign issue_here[c] = issue_write == CONTEXT_BITS'(c);
    assign receive_here[c] = receive_write == CONTEXT_BITS'(c);
  end

  // per-context state
  logic [CONTEXTS-1:0]                 running;
  logic [CONTEXTS-1:0]                 ready;
  logic [CONTEXTS-1:0]                 done;
  logic [CONTEXTS-1:0]                 first;
  logic [CONTEXTS-1:0]                 last;
  logic [CONTEXTS-1:0]                 zero_right;
  logic [CONTEXTS-1:0]                 zero_left;
  logic [CONTEXTS-1:0]                 zero_diagonal;
  logic [CONTEXTS-1:0]                 previous_position;
  logic [CONTEXTS-1:0]                 previous_last;
  logic [CONTEXTS-1:0]                 previous_zero;
  logic [CONTEXTS-1:0]                 z_pending;
  logic [CONTEXTS-1:0][1:0]            kind;
  logic [CONTEXTS-1:0][4:0]            frame;
  logic [CONTEXTS-1:0][3:0]            offset;
  logic [CONTEXTS-1:0][1:0]            index;
  logic [CONTEXTS-1:0][1:0]            previous_index;
  logic [CONTEXTS-1:0][1:0]            low;
  logic [CONTEXTS-1:0][1:0]            high;
  logic [CONTEXTS-1:0][1:0]            z_index;
  logic [CONTEXTS-1:0][3:0][15:0]      d;
  logic [CONTEXTS-1:0][2:0][15:0]      e;
  logic [CONTEXTS-1:0][15:0]           bulge;
  logic [CONTEXTS-1:0][3:0][3:0][15:0] z;
  logic [CONTEXTS-1:0][31:0]           direction_right;
  logic [CONTEXTS-1:0][31:0]           direction_left;
  logic [CONTEXTS-1:0][31:0]           held_x;
  logic [CONTEXTS-1:0][31:0]           held_y;
  logic [CONTEXTS-1:0][31:0]           root;
  logic [CONTEXTS-1:0][31:0]           root_second;
  logic [CONTEXTS-1:0][31:0]           pair;
  logic [CONTEXTS-1:0][31:0]           rotation;
  logic [CONTEXTS-1:0][15:0]           low_magnitude;
  logic [CONTEXTS-1:0][3:0]            magnitude_amount;
  logic [CONTEXTS-1:0][3:0]            p_shift;
  logic [CONTEXTS-1:0][3:0]            q_shift;
  logic [CONTEXTS-1:0][6:0]            threshold;
  logic [CONTEXTS-1:0][4:0]            block_shift;

  // registers between the two halves of a slot, shared by the contexts
  logic [33:0] stage_re;
  logic [33:0] stage_im;
  logic [5:0]  stage_zeros;
  logic        stage_zero;
  logic [15:0] sum_first;
  logic [15:0] sum_second;
  logic        sum_pending;
  logic [15:0] difference;
  logic [31:0] pair_normalized;
  logic [14:0] root_mantissa;
  logic [15:0] minus;
  logic [16:0] sums_either;

  // issue half: decode

  logic [9:0]       issue_at;
  logic             issue_position;
  logic             issue_shift;
  logic             issue_fresh;
  logic             issue_first;
  logic             issue_last;
  logic [1:0]       issue_index;
  logic [1:0]       issue_low;
  logic [1:0]       issue_high;
  logic [1:0]       issue_top;
  logic [3:0][15:0] issue_d;
  logic [3:0][15:0] issue_e;
  logic [15:0]      issue_bulge;
  logic [31:0]      issue_held_x;
  logic [31:0]      issue_held_y;
  logic [15:0]      d_here;
  logic [15:0]      d_below;
  logic [15:0]      d_low;
  logic [15:0]      e_here;
  logic [15:0]      e_below;
  logic [15:0]      e_above;
  logic [15:0]      e_top;
  logic [15:0]      e_low;
  logic [15:0]      e_previous;
  logic [3:0][15:0] issue_d_magnitude;
  logic [15:0]      d_here_magnitude;

  assign issue_at = running[issue_context] && !handover ? 10'd1 << offset[issue_context] : 10'd0;
  assign issue_position = issue_at != '0 && kind[issue_context] == KIND_POSITION;
  assign issue_shift = issue_at != '0 && kind[issue_context] == KIND_SHIFT && !done[issue_context];
  assign issue_first = first[issue_context];
  assign issue_last = last[issue_context];
  assign issue_index = index[issue_context];
  assign issue_fresh = issue_position && issue_index != 2'd0 && !issue_first;
  assign issue_low = low[issue_context];
  assign issue_high = high[issue_context];
  assign issue_top = issue_high - 2'd1;
  assign issue_d = d[issue_data];
  assign issue_bulge = bulge[issue_data];
  assign issue_held_x = held_x[issue_held];
  assign issue_held_y = held_y[issue_held];

  // e has three entries, so index 3 reads as zero
  assign issue_e = {16'd0, e[issue_data_e]};
  assign d_here = issue_d[issue_index];
  assign d_below = issue_d[issue_index + 2'd1];
  assign d_low = issue_d[issue_low];
  assign e_here = issue_e[issue_index];
  assign e_below = issue_e[issue_index + 2'd1];
  assign e_above = issue_e[issue_index - 2'd1];
  assign e_top = issue_e[issue_top];
  assign e_low = issue_e[issue_low];
  assign e_previous = issue_e[previous_index[issue_context]];

  // The magnitudes of d are formed in each context and selected after, as the pair normalizer's are: the issue
  // select drives half of the chase's state through a buffer tree, and the deflation thresholds behind these
  // magnitudes missed placement by 89 ps with the select ahead of them.
  logic [CONTEXTS-1:0][3:0][15:0] d_magnitude;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_magnitude
    for (genvar j = 0; j < 4; j++) begin : g_magnitude
      assign d_magnitude[c][j] = magnitude(d[c][j]);
    end
  end

  assign issue_d_magnitude = d_magnitude[issue_magnitude];

  assign d_here_magnitude = issue_d_magnitude[issue_index];

  // The direction normalizer spans both cycles of a slot: the receive half finds the leading-zero count of
  // the exact products and registers it in stage_*, this half shifts and rounds.
  logic [31:0] stage_direction;
  logic [31:0] right_direction;

  assign stage_direction = {direction_part(stage_im, stage_zeros), direction_part(stage_re, stage_zeros)};
  assign right_direction = issue_first ? stage_direction : direction_right[issue_coefficient];

  // magnitude r = m2 >> (14 - s') rounded half up, as r = (X + 1) >> 1 with X = 2 m2 >> (14 - s'), where s' is
  // the exponent of the unnormalized pair's reciprocal square root
  logic [15:0] magnitude_round;
  logic [39:0] magnitude_sum;
  logic [15:0] magnitude_value;

  assign magnitude_round = {root_mantissa, 1'b0} >> magnitude_amount[issue_context];
  assign magnitude_sum = add({24'd0, magnitude_round}, 40'd0, 1'b1);
  assign magnitude_value = magnitude_sum[16:1];

  // shift frame: p = d(hi-1) + d(hi), where one of them may be the magnitude r that has just landed, folded
  // in as (X + 2 other + 1) >> 1
  logic [17:0] pair_first;
  logic [39:0] pair_sum;
  logic [15:0] pair_real;

  assign pair_first = sum_pending ? {2'b00, magnitude_round} : {sum_first[15], sum_first, 1'b0};
  assign pair_sum = add({{22{pair_first[17]}}, pair_first}, {{23{sum_second[15]}}, sum_second, 1'b0},
                        sum_pending);
  assign pair_real = pair_sum[16:1];

  // shift frame: q and its normalized copy for the lane
  logic [35:0] q_normalized;

  assign q_normalized = normalize_pair({e_top, difference});

  // shift frame: with x = |p| - |q| and D = |d(lo)|, sigma = (|x| + 1) >> 1 and the factors are
  // D + sigma = (2D + |x| + 1) >> 1 and D - sigma = (2D - |x|) >> 1
  logic [15:0] plus;
  logic [39:0] twice_plus_x;
  logic [39:0] twice_minus_x;
  logic        x_negative;
  logic [39:0] factor_plus_sum;
  logic [39:0] factor_minus_sum;
  logic [15:0] factor_plus;
  logic [15:0] factor_minus;

  assign plus = issue_held_x[15:0];
  assign x_negative = $signed(plus) < $signed(minus);
  assign twice_plus_x = {23'd0, low_magnitude[issue_data_e], 1'b0} + {{24{plus[15]}}, plus}
                        - {{24{minus[15]}}, minus};
  assign twice_minus_x = {23'd0, low_magnitude[issue_data_e], 1'b0} - {{24{plus[15]}}, plus}
                         + {{24{minus[15]}}, minus};
  assign factor_plus_sum = add(x_negative ? twice_minus_x : twice_plus_x, 40'd0, 1'b1);
  assign factor_plus = factor_plus_sum[16:1];
  assign factor_minus_sum = x_negative ? twice_plus_x : twice_minus_x;
  assign factor_minus = factor_minus_sum[16:1];

  // issue half: unit requests, one source a slot

  // z rows 0 and 1 go to the lanes in the second slot of a frame, rows 2 and 3 in the third
  logic [3:0][3:0][15:0] z_top;
  logic [3:0][3:0][15:0] z_bottom;
  logic [3:0][3:0][15:0] issue_z;
  logic [1:0][3:0][15:0] z_rows;
  logic [1:0][31:0]      z_pair;

  assign z_top = z[issue_z_top];
  assign z_bottom = z[issue_z_bottom];
  assign issue_z = {z_bottom[3:2], z_top[1:0]};
  assign z_rows = issue_at[2] ? issue_z[3:2] : issue_z[1:0];

  for (genvar k = 0; k < 2; k++) begin : g_z_pair
    assign z_pair[k] = {z_rows[k][z_index[issue_context] + 2'd1], z_rows[k][z_index[issue_context]]};
  end

  logic select_right;
  logic select_z;
  logic select_scale;
  logic select_pair;
  logic select_left;
  logic select_power;
  logic select_power_second;
  logic select_start;
  logic select_coefficients;

  assign select_right = issue_position && issue_at[0];
  assign select_z = z_pending[issue_context] && (issue_at[1] || issue_at[2]);
  assign select_scale = issue_position && (issue_at[3] || issue_at[8]);
  assign select_pair = issue_shift && issue_at[3];
  assign select_left = issue_position && issue_at[5];
  assign select_power = issue_shift && issue_at[5];
  assign select_power_second = issue_shift && issue_at[6];
  assign select_start = issue_shift && issue_at[8];
  assign select_coefficients = issue_position && issue_at[9];

  // in the last frame the left scale on lane 0 takes (x_re, x_im), which gives e(i) and d(i+1)
  logic [31:0] scale_first;
  logic [31:0] scale_second;

  assign scale_first = issue_last && issue_at[8] ? issue_held_x : {issue_held_y[15:0], issue_held_x[15:0]};
  assign scale_second = {issue_held_y[31:16], issue_held_x[31:16]};

  always_comb begin
    lane_issue[0] = select_right || select_z || select_scale || select_pair || select_left || select_power
                    || select_start || select_coefficients;
    lane_issue[1] = select_right || select_z || (select_scale && !(issue_last && issue_at[8])) || select_pair
                    || (select_left && !issue_last) || select_power_second || select_start;
    lane_conjugate_b[0] = select_right || select_z || select_pair || select_left;
    lane_conjugate_b[1] = lane_conjugate_b[0];
    lane_b_mode[0] = select_scale || select_power || select_coefficients ? LANE_SCALE : LANE_COMPLEX;
    lane_b_mode[1] = select_scale || select_power_second ? LANE_SCALE : LANE_COMPLEX;
    lane_shift[0] = select_scale || select_power ? 5'd0 : select_z ? 5'd14 : select_pair ? 5'd16
                    : select_coefficients ? 5'd1 : 5'd15;
    lane_shift[1] = select_scale || select_power_second ? 5'd0 : select_z ? 5'd14 : select_pair ? 5'd16 : 5'd15;
  end

  // operand sources by a binary code, so that each operand is one multiplexer tree
  logic [2:0]       source_first;
  logic [2:0]       source_second;
  logic [7:0][31:0] first_a;
  logic [7:0][31:0] first_b;
  logic [7:0][31:0] second_a;
  logic [7:0][31:0] second_b;

  assign source_first = {select_left || select_power || select_start || select_coefficients,
                         select_scale || select_pair || select_start || select_coefficients,
                         select_z || select_pair || select_power || select_coefficients};
  assign source_second = {select_left || select_power_second || select_start,
                          select_scale || select_pair || select_start,
                          select_z || select_pair || select_power_second};

  assign first_a = {direction_left[issue_coefficient], {16'd0, factor_minus}, {16'd0, issue_held_x[15:0]},
                    {d_below, e_here}, pair[issue_held], scale_first, z_pair[0], {e_here, d_here}};
  assign first_b = {root[issue_coefficient], {16'd0, factor_plus}, root[issue_coefficient],
                    direction_left[issue_coefficient], pair_normalized, root[issue_coefficient],
                    rotation[issue_coefficient], right_direction};
  assign second_a = {32'd0, {16'd0, d_low}, {16'd0, issue_held_y[15:0]}, {e_below, 16'd0}, {e_top, difference},
                     scale_second, z_pair[1], {d_below, 16'd0}};
  assign second_b = {32'd0, {16'd0, e_low}, root_second[issue_coefficient], direction_left[issue_coefficient],
                     q_normalized[31:0], root[issue_coefficient], rotation[issue_coefficient], right_direction};

  assign lane_operand_a = {second_a[source_second], first_a[source_first]};
  assign lane_operand_b = {second_b[source_second], first_b[source_first]};

  // The magnitudes go to the reciprocal square root without normalizing: that keeps its mantissa and lowers
  // its exponent by the normalizing shift, which the rounding of r and the shift-frame scale take back.
  logic select_magnitude;
  logic select_inverse;
  logic select_p;
  logic select_q;
  logic [2:0]       source_root;
  logic [7:0][31:0] root_operand;

  assign select_magnitude = (issue_fresh && issue_at[1]) || (issue_position && issue_at[6]);
  assign select_inverse = (issue_fresh && issue_at[4]) || (issue_position && issue_at[9]);
  assign select_p = issue_shift && issue_at[2];
  assign select_q = issue_shift && issue_at[3];
  assign source_root = {select_left || select_p || select_q, select_inverse || select_q,
                        select_magnitude || select_p};
  assign root_operand = {32'd0, {e_top, difference}, {e_top, pair_real}, direction_left[issue_coefficient], 32'd0,
                         {17'd0, root_mantissa}, {issue_bulge, issue_at[1] ? e_above : d_here}, right_direction};

  assign rsqrt_issue = select_right || select_magnitude || select_inverse || select_left || select_p || select_q;
  assign rsqrt_operand = root_operand[source_root];

  // issue half: state writes

  logic [3:0]       issue_d_write;
  logic [3:0][15:0] issue_d_value;
  logic [2:0]       issue_e_write;
  logic [2:0][15:0] issue_e_value;
  logic [3:0][15:0] handover_d;
  logic [2:0][15:0] handover_e;
  logic [6:0]       block_zeros;
  logic [4:0]       block_exponent;
  logic             direction_right_write;
  logic             direction_left_write;
  logic             threshold_write;
  logic [6:0]       threshold_value;
  logic             window_write;
  logic             window_zero_diagonal;

  for (genvar j = 0; j < 4; j++) begin : g_handover
    assign handover_d[j] = handover_word[j][15:0];
    if (j < 3) begin : g_e
      assign handover_e[j] = handover_word[j][31:16];
    end
  end

  assign block_zeros = leading_zeros({sums_either, 1'b1, 46'd0});
  assign block_exponent = sums_either == '0 ? 5'd0 : 5'(block_zeros) - 5'd3;

  always_comb begin
    issue_d_write = '0;
    issue_d_value = '0;
    issue_e_write = '0;
    issue_e_value = '0;
    if (handover) begin
      issue_d_write = '1;
      issue_e_write = '1;
      issue_d_value = handover_d;
      issue_e_value = handover_e;
    end

    // block scale in the first frame
    if (issue_at[1] && frame[issue_context] == '0) begin
      issue_d_write = '1;
      issue_e_write = '1;
      for (int j = 0; j < 4; j++) begin
        issue_d_value[j] = block_scale(issue_d[j], block_exponent);
      end
      for (int j = 0; j < 3; j++) begin
        issue_e_value[j] = block_scale(issue_e[j], block_exponent);
      end
    end

    // d(i) of the last left rotation
    if (issue_at[2] && previous_position[issue_context]) begin
      issue_d_write[previous_index[issue_context]] = 1'b1;
      issue_d_value[previous_index[issue_context]] = magnitude_value;
    end

    // bottom entry of the sweep before, tested beside d(i) and d(i+1) as they stood before its left rotation
    if (issue_at[0] && previous_last[issue_context]
        && deflates(magnitude(e_previous), threshold[issue_data_e])) begin
      issue_e_write[previous_index[issue_context]] = 1'b1;
      issue_e_value[previous_index[issue_context]] = '0;
    end

    // e(i-1) from its magnitude, tested beside d(i-1) and the new d(i)
    if (issue_fresh && issue_at[7]) begin
      issue_e_write[issue_index - 2'd1] = 1'b1;
      issue_e_value[issue_index - 2'd1] = deflates(magnitude_value, threshold[issue_data_e]) ? 16'd0
                                                                                            : magnitude_value;
    end
  end

  assign direction_right_write = (select_right && issue_first) || (issue_position && issue_at[7]);
  assign direction_left_write = issue_position && issue_at[2];
  assign threshold_write = issue_position && (issue_at[6] || issue_at[8]);
  assign threshold_value = issue_at[6]
                           ? deflation_threshold(issue_d_magnitude[issue_index - 2'd1], d_here_magnitude)
                           : deflation_threshold(d_here_magnitude, issue_d_magnitude[issue_index + 2'd1]);
  assign window_write = issue_shift && issue_at[5];

  // a diagonal entry of the window near zero starts the sweep without a shift
  always_comb begin
    window_zero_diagonal = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (2'(j) >= issue_low && 2'(j) <= issue_high && issue_d_magnitude[j] <= DIAGONAL_FLOOR) begin
        window_zero_diagonal = 1'b1;
      end
    end
  end

  // receive half: decode

  logic [9:0]       receive_at;
  logic [4:0]       receive_frame;
  logic             receive_position;
  logic             receive_shift;
  logic             receive_fresh;
  logic             receive_last;
  logic [1:0]       receive_index;
  logic [3:0][15:0] receive_d;
  logic [2:0][15:0] receive_e;

  assign receive_at = running[receive_context] ? 10'd1 << offset[receive_context] : 10'd0;
  assign receive_frame = frame[receive_context];
  assign receive_position = receive_at != '0 && kind[receive_context] == KIND_POSITION;
  assign receive_shift = receive_at != '0 && kind[receive_context] == KIND_SHIFT && !done[receive_context];
  assign receive_last = last[receive_context];
  assign receive_index = index[receive_context];
  assign receive_fresh = receive_position && receive_index != 2'd0 && !first[receive_context];
  assign receive_d = d[receive_data];
  assign receive_e = e[receive_data];

  // block exponent: the largest row or column sum of magnitudes goes to [2^13, 2^14), and since the bit
  // length of the largest sum is that of the OR of all sums, the sums are only ORed here
  logic [16:0] sums_either_next;

  logic [3:0][15:0] receive_d_magnitude;
  logic [2:0][15:0] receive_e_magnitude;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      receive_d_magnitude[j] = magnitude(receive_d[j]);
    end
    for (int j = 0; j < 3; j++) begin
      receive_e_magnitude[j] = magnitude(receive_e[j]);
    end
    sums_either_next = {1'b0, receive_d_magnitude[3]};
    for (int j = 0; j < 3; j++) begin
      sums_either_next |= {1'b0, receive_d_magnitude[j]} + {1'b0, receive_e_magnitude[j]};
      sums_either_next |= {1'b0, receive_d_magnitude[j+1]} + {1'b0, receive_e_magnitude[j]};
    end
  end

  // shift frame window: hi is one past the lowest nonzero e, lo the top of its run
  logic [2:0] nonzero;
  logic [1:0] window_high;
  logic [1:0] window_low;
  logic [1:0] window_top;
  logic       window_empty;
  logic       window_over;
  logic [5:0] frames_left;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      nonzero[j] = receive_e[j] != 16'd0;
    end
    window_high = nonzero[2] ? 2'd3 : nonzero[1] ? 2'd2 : nonzero[0] ? 2'd1 : 2'd0;
    window_low = window_high;
    for (int j = 2; j >= 0; j--) begin
      if (2'(j) < window_high && 2'(j + 1) == window_low && nonzero[j]) begin
        window_low = 2'(j);
      end
    end
    window_top = window_high - 2'd1;
    window_empty = window_high == 2'd0;
    frames_left = 6'(LAST_FRAME + 1) - {1'b0, receive_frame};
    window_over = {3'd0, 3'd1 + {1'b0, window_high} - {1'b0, window_low}} > frames_left;
  end

  // direction normalizer, first half: the leading-zero count over both exact parts. A zero direction
  // gives zero products, so only the real part needs the pair that the rotation kept.
  logic [33:0] stage_re_next;
  logic [33:0] stage_im_next;
  logic [33:0] stage_either;
  logic [6:0]  stage_zeros_next;
  logic [15:0] receive_d_low;
  logic [15:0] receive_e_low;

  assign receive_d_low = receive_d[low[receive_context]];
  assign receive_e_low = low[receive_context] == 2'd3 ? 16'd0 : receive_e[low[receive_context]];

  always_comb begin
    stage_re_next = lane_exact[0];
    stage_im_next = lane_exact[1];
    if (receive_at[1] && zero_right[receive_context]) begin
      stage_re_next = 34'($signed(receive_d[receive_index]));
    end
    if (receive_at[6] && zero_left[receive_context]) begin
      stage_re_next = 34'($signed(receive_e[receive_index]));
    end
    if (receive_at[9] && zero_diagonal[receive_context]) begin
      stage_re_next = 34'($signed(receive_d_low));
      stage_im_next = 34'($signed(receive_e_low));
    end
    stage_either = wide_magnitude(stage_re_next) | wide_magnitude(stage_im_next);
    stage_zeros_next = leading_zeros({stage_either, 1'b1, 29'd0});
  end

  // shift frame: operands of p, where d(hi-1) or d(hi) may be the magnitude that lands now
  logic [15:0] window_a;
  logic [15:0] window_c;
  logic        a_pending;
  logic        c_pending;
  logic [1:0]  receive_top;
  logic [15:0] receive_d_top;
  logic [15:0] receive_d_high;
  logic [39:0] difference_next;
  logic [35:0] p_normalized;

  assign window_a = receive_d[window_top];
  assign window_c = receive_d[window_high];
  assign a_pending = previous_position[receive_context] && window_top == previous_index[receive_context];
  assign c_pending = previous_position[receive_context] && window_high == previous_index[receive_context];
  assign receive_top = high[receive_context] - 2'd1;
  assign receive_d_top = receive_d[receive_top];
  assign receive_d_high = receive_d[high[receive_context]];
  assign difference_next = add({{24{receive_d_top[15]}}, receive_d_top},
                               ~{{24{receive_d_high[15]}}, receive_d_high}, 1'b1);
  // Each context's pair is normalized on its own and the result selected after: the receive select reaches
  // half the state bits through a buffer tree, so it joins at the end of the leading-zero count and shift
  // rather than ahead of them.
  logic [CONTEXTS-1:0][35:0] p_normalized_each;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_pair_normalize
    assign p_normalized_each[c] = normalize_pair(pair[c]);
  end

  assign p_normalized = p_normalized_each[receive_data];

  always_ff @(posedge clk) begin
    stage_re <= stage_re_next;
    stage_im <= stage_im_next;
    stage_zeros <= stage_zeros_next[5:0];
    stage_zero <= stage_either == '0;
    sum_first <= window_a;
    sum_second <= c_pending ? window_a : window_c;
    sum_pending <= a_pending || c_pending;
    difference <= difference_next[15:0];
    pair_normalized <= p_normalized[31:0];
    root_mantissa <= rsqrt_result[14:0];
    minus <= lane_result[1][15:0];
    sums_either <= sums_either_next;
  end

  // receive half: state writes

  logic [3:0]       receive_d_write;
  logic [3:0][15:0] receive_d_value;
  logic [2:0]       receive_e_write;
  logic [2:0][15:0] receive_e_value;
  logic             receive_bulge_write;
  logic [3:0]       receive_z_columns;
  logic [3:0][3:0]  receive_z_write;
  logic             held_write;
  logic             held_y_write;
  logic             root_write;
  logic [31:0]      root_value;

  always_comb begin
    receive_d_write = '0;
    receive_d_value = '0;
    receive_e_write = '0;
    receive_e_value = '0;

    // right rotation: A = (d(i), bulge) on lane 0, B = (e(i), d(i+1)) on lane 1; a zero direction keeps them
    if (receive_position && receive_at[4] && !zero_right[receive_context]) begin
      receive_d_write[receive_index] = 1'b1;
      receive_d_value[receive_index] = lane_result[0][15:0];
      receive_d_write[receive_index + 2'd1] = 1'b1;
      receive_d_value[receive_index + 2'd1] = lane_result[1][31:16];
      receive_e_write[receive_index] = 1'b1;
      receive_e_value[receive_index] = lane_result[1][15:0];
    end

    // left rotation: A = (e(i), bulge), B = (d(i+1), e(i+1)), or (e(i), d(i+1)) on lane 0 in the last frame
    if (receive_position && receive_at[9] && !zero_left[receive_context]) begin
      receive_e_write[receive_index] = 1'b1;
      receive_e_value[receive_index] = lane_result[0][15:0];
      receive_d_write[receive_index + 2'd1] = 1'b1;
      receive_d_value[receive_index + 2'd1] = receive_last ? lane_result[0][31:16] : lane_result[1][15:0];
      if (!receive_last && receive_index != 2'd2) begin
        receive_e_write[receive_index + 2'd1] = 1'b1;
        receive_e_value[receive_index + 2'd1] = lane_result[1][31:16];
      end
    end

    // z update: rows 0 and 1 land in the third slot of a frame, rows 2 and 3 in the fourth
    receive_z_columns = '0;
    receive_z_columns[z_index[receive_context]] = 1'b1;
    receive_z_columns[z_index[receive_context] + 2'd1] = 1'b1;
    receive_z_write = '0;
    for (int row = 0; row < 4; row++) begin
      if (z_pending[receive_context] && (row < 2 ? receive_at[2] : receive_at[3])) begin
        receive_z_write[row] = receive_z_columns;
      end
    end
  end

  // a zero direction gives a zero bulge on its own
  assign receive_bulge_write = receive_position && (receive_at[4] || (receive_at[9] && !receive_last));
  assign held_write = (receive_position && (receive_at[1] || receive_at[6])) || (receive_shift && receive_at[4])
                      || (receive_shift && receive_at[6]);
  assign held_y_write = held_write && !(receive_shift && receive_at[6]);

  // the shift frame's scale shifts are s + k - 1, with k the shift that normalized p or q
  assign root_write = (receive_position && (receive_at[2] || receive_at[7])) || (receive_shift && receive_at[4]);
  assign root_value = receive_shift ? {{12'd0, rsqrt_result[19:16]} + {12'd0, p_shift[receive_data]} - 16'd1,
                                      rsqrt_result[15:0]}
                                    : rsqrt_result;

  // per-context registers
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
      ready <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (issue_here[c] && handover) begin
          running[c] <= 1'b1;
          ready[c] <= 1'b0;
        end else if (receive_here[c] && running[c] && frame[c] == 5'(LAST_FRAME + 1)
                     && offset[c] == 4'd3) begin
          running[c] <= 1'b0;
          ready[c] <= 1'b1;
        end
      end
    end
  end

  // Icarus accepts a variable select of a packed array only as its last select, so the contexts and the z rows
  // are generated.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context

    // z
    for (genvar row = 0; row < 4; row++) begin : g_z_row
      always_ff @(posedge clk) begin
        for (int column = 0; column < 4; column++) begin
          if (issue_here[c] && handover) begin
            z[c][row][column] <= row == column ? ONE : 16'd0;
          end else if (receive_here[c] && receive_z_write[row][column]) begin
            z[c][row][column] <= column == int'(z_index[c]) ? lane_result[row % 2][15:0]
                                                            : lane_result[row % 2][31:16];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      // B and the scales
      for (int j = 0; j < 4; j++) begin
        if (issue_here[c] && issue_d_write[j]) begin
          d[c][j] <= issue_d_value[j];
        end else if (receive_here[c] && receive_d_write[j]) begin
          d[c][j] <= receive_d_value[j];
        end
      end
      for (int j = 0; j < 3; j++) begin
        if (issue_here[c] && issue_e_write[j]) begin
          e[c][j] <= issue_e_value[j];
        end else if (receive_here[c] && receive_e_write[j]) begin
          e[c][j] <= receive_e_value[j];
        end
      end
      if (receive_here[c] && receive_bulge_write) begin
        bulge[c] <= lane_result[0][31:16];
      end
      if (issue_here[c] && issue_at[1] && frame[c] == '0) begin
        block_shift[c] <= block_exponent;
      end

      // issue half
      if (issue_here[c]) begin
        if (direction_right_write) begin
          direction_right[c] <= stage_direction;
          zero_right[c] <= stage_zero;
        end
        if (direction_left_write) begin
          direction_left[c] <= stage_direction;
          zero_left[c] <= stage_zero;
        end
        if (select_p) begin
          pair[c] <= {e_top, pair_real};
        end
        if (select_q) begin
          q_shift[c] <= q_normalized[35:32];
        end
        if (threshold_write) begin
          threshold[c] <= threshold_value;
        end
        if (window_write) begin
          low_magnitude[c] <= issue_d_magnitude[issue_low];
          zero_diagonal[c] <= window_zero_diagonal;
        end
      end

      // receive half
      if (receive_here[c] && running[c]) begin
        if (held_write) begin
          held_x[c] <= lane_result[0];
        end
        if (held_y_write) begin
          held_y[c] <= lane_result[1];
        end
        if (root_write) begin
          root[c] <= root_value;
        end
        if (receive_shift && receive_at[5]) begin
          root_second[c] <= {{12'd0, rsqrt_result[19:16]} + {12'd0, q_shift[c]} - 16'd1, rsqrt_result[15:0]};
        end
        if (receive_shift && receive_at[2]) begin
          p_shift[c] <= p_normalized[35:32];
        end
        if (receive_position && (receive_at[3] || receive_at[8])) begin
          magnitude_amount[c] <= 4'd14 - rsqrt_result[19:16];
        end
        if (receive_shift && receive_at[1]) begin
          low[c] <= window_low;
          high[c] <= window_high;
          if (window_empty || window_over) begin
            done[c] <= 1'b1;
          end
        end

        // (c, s) of the last left rotation for the z update
        if (receive_at[0] && previous_position[c]) begin
          rotation[c] <= previous_zero[c] ? {16'd0, ONE} : lane_result[0];
          z_pending[c] <= 1'b1;
          z_index[c] <= previous_index[c];
        end
        if (receive_at[3]) begin
          z_pending[c] <= 1'b0;
        end

        // slot and frame
        if (receive_at[9]) begin
          offset[c] <= '0;
          frame[c] <= receive_frame + 5'd1;
          previous_position[c] <= kind[c] == KIND_POSITION;
          previous_last[c] <= kind[c] == KIND_POSITION && receive_last;
          previous_index[c] <= receive_index;
          previous_zero[c] <= zero_left[c];
          if (receive_frame == 5'(LAST_FRAME)) begin
            kind[c] <= KIND_IDLE;
          end else if (kind[c] == KIND_POSITION) begin
            kind[c] <= receive_last ? KIND_SHIFT : KIND_POSITION;
            index[c] <= receive_index + 2'd1;
            first[c] <= 1'b0;
            last[c] <= receive_index + 2'd2 == high[c];
          end else if (kind[c] == KIND_SHIFT && !done[c]) begin
            kind[c] <= KIND_POSITION;
            index[c] <= low[c];
            first[c] <= 1'b1;
            last[c] <= low[c] + 2'd1 == high[c];
          end else begin
            kind[c] <= KIND_IDLE;
          end
        end else begin
          offset[c] <= offset[c] + 4'd1;
        end
      end

      // hand-over
      if (issue_here[c] && handover) begin
        frame[c] <= '0;
        offset[c] <= '0;
        kind[c] <= KIND_SHIFT;
        done[c] <= 1'b0;
        previous_position[c] <= 1'b0;
        previous_last[c] <= 1'b0;
        z_pending[c] <= 1'b0;
      end
    end
  end

  // results, with a z update that lands in this cycle already in place
  logic [3:0][15:0]      result_d;
  logic [3:0][3:0][15:0] result_stored;
  logic [3:0][3:0][15:0] result_z;
  logic                  result_landing;

  assign result_d = d[result_context];
  assign result_stored = z[result_context];
  assign result_landing = result_context == receive_context;

  for (genvar row = 0; row < 4; row++) begin : g_result_z
    always_comb begin
      for (int column = 0; column < 4; column++) begin
        if (result_landing && receive_z_write[row][column]) begin
          result_z[row][column] = column == int'(z_index[receive_context]) ? lane_result[row % 2][15:0]
                                                                           : lane_result[row % 2][31:16];
        end else begin
          result_z[row][column] = result_stored[row][column];
        end
      end
    end
  end

  always_comb begin
    result_word[0] = {result_d[1], result_d[0]};
    result_word[1] = {result_d[3], result_d[2]};
    for (int column = 0; column < 4; column++) begin
      result_word[2+column] = {result_z[1][column], result_z[0][column]};
      result_word[6+column] = {result_z[3][column], result_z[2][column]};
    end
    result_word[10] = {16'(16'sd14 + 16'($signed(block_shift[result_context]))), ONE};
    result_word[11] = {31'd0, e[result_context] == '0};
  end

  // the last z update of a context lands in the second cycle of the slot before the return
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ready
    assign result_ready[c] = ready[c] || (receive_here[c] && running[c] && frame[c] == 5'(LAST_FRAME + 1)
                                          && offset[c] == 4'd3);
  end

  // claims of the owner's slot: every offset of the static pattern, whatever this context's data
  logic [9:0] claim_at;
  logic       claim_tail;

  assign claim_at = handover ? 10'd1 : issue_at;
  assign claim_tail = frame[issue_context] == 5'(LAST_FRAME + 1) && !handover;

  assign claim_lane[0] = |(claim_at & (claim_tail ? TAIL_CLAIMS : LANE0_CLAIMS));
  assign claim_lane[1] = |(claim_at & (claim_tail ? TAIL_CLAIMS : LANE1_CLAIMS));
  assign claim_rsqrt = |(claim_at & (claim_tail ? 10'd0 : RSQRT_CLAIMS));

  // checks, once reset has set the context copies
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (CONTEXTS == 2);
      for (int k = 0; k < ISSUE_COPIES; k++) begin
        assert (issue_copy[k] == owner);
      end
      for (int k = 0; k < RECEIVE_COPIES; k++) begin
        assert (receive_copy[k] == owner_following);
      end
      for (int k = 0; k < 2; k++) begin
        assert (!(claim_lane[k] && program_lane_issue[k]));
        assert (!lane_issue[k] || claim_lane[k]);
      end
      assert (!(claim_rsqrt && program_rsqrt_issue));
      assert (!rsqrt_issue || claim_rsqrt);

      // The block scale keeps every entry below about 2^14, so these sums fit the units' 16-bit operands and
      // no pair reaches a magnitude of 2^15, which would need r to be shifted left.
      if (select_p) begin
        assert (pair_sum[39:16] == '0 || pair_sum[39:16] == '1);
      end
      if (receive_shift && receive_at[2]) begin
        assert (difference_next[39:15] == '0 || difference_next[39:15] == '1);
      end
      if (select_start) begin
        assert (factor_plus_sum[39:16] == '0);
        assert (factor_minus_sum[39:16] == '0 || factor_minus_sum[39:16] == '1);
      end
      if ((receive_fresh && receive_at[3]) || (receive_position && receive_at[8])) begin
        assert (rsqrt_result[19:16] <= 4'd14);
      end

      // the second reciprocal square root of a magnitude has exponent 14, since m' is at least 2^14
      if ((receive_fresh && receive_at[6]) || (previous_position[receive_context] && receive_at[1])) begin
        assert (rsqrt_result[31:16] == 16'd14 || rsqrt_result[15:0] == '0);
      end
    end
  end

endmodule
