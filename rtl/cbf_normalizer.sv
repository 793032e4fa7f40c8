module cbf_normalizer #(parameter int CONTEXTS = 2) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        load_begin,
  input  logic [$clog2(CONTEXTS)-1:0] claimed_context,
  input  logic [4:0]                  load_slot,
  input  logic [3:0]                  exponent,

  output logic                        buffer_read,
  output logic [7:0]                  buffer_read_address,
  input  logic [127:0]                buffer_read_data,

  output logic                        load_valid,
  // copies of load_valid, three for each register-file write port: its
  // controls, and the low and high halves of its data
  output logic [1:0][2:0]             load_valid_copy,
  output logic [$clog2(CONTEXTS)-1:0] load_context,
  output logic [3:0]                  load_pair,
  output logic [31:0]                 load_word0,
  output logic [31:0]                 load_word1
);

  // step counts the cycles from the one before the start, so the beat read at step 4k lands at
  // 4k + 1 and its two pairs reach the bank in the cycles after steps 4k + 1 and 4k + 3
  logic       active;
  logic [4:0] step;

  always_ff @(posedge clk)
    if (rst)
      active <= 1'b0;
    else if (load_begin)
      active <= 1'b1;
    else if (step == 5'd31)
      active <= 1'b0;

  always_ff @(posedge clk)
    if (load_begin)
      step <= 5'd1;
    else if (active)
      step <= step + 5'd1;

  // beat reads
  assign buffer_read = load_begin | (active & step[1:0] == 2'd0);
  assign buffer_read_address = {load_slot, load_begin ? 3'd0 : step[4:2]};

  // shift amounts, taken once the exponent is final
  logic [3:0] shift_left;
  logic [1:0] shift_right;
  logic [2:0] round;

  always_ff @(posedge clk)
    if (load_begin) begin
      shift_left <= exponent >= 4'd3 ? exponent - 4'd3 : 4'd0;
      shift_right <= exponent >= 4'd3 ? 2'd0 : 2'(4'd3 - exponent);
      round <= exponent >= 4'd3 ? 3'd0 : 3'(3'd4 >> exponent);
    end

  // upper pair held for its slot
  logic [63:0] upper;

  always_ff @(posedge clk)
    if (active && step[1:0] == 2'd1)
      upper <= buffer_read_data[127:64];

  // normalize
  // the exponent is the smallest leading sign count of the group, so the left shift cannot
  // overflow and has no saturation
  logic [63:0]        pair;
  logic [63:0]        normalized;
  logic signed [16:0] rounded;
  logic signed [16:0] shifted;

  assign pair = step[1] ? upper : buffer_read_data[63:0];

  always_comb begin
    normalized = 64'd0;
    for (int i = 0; i < 4; i++) begin
      rounded = {pair[16*i+15], pair[16*i+:16]} + 17'(round);
      shifted = rounded >>> shift_right;
      normalized[16*i+:16] = 16'(shifted) << shift_left;
    end
  end

  // bank load
  always_ff @(posedge clk)
    if (rst)
      load_valid <= 1'b0;
    else
      load_valid <= active & step[0];

  // the copies take the same next state, reset included
  logic load_valid_next;

  assign load_valid_next = !rst && active && step[0];

  for (genvar k = 0; k < 2; k++) begin : g_load_copy
    cbf_copy_register #(.WIDTH(3)) u_copy (
      .clk(clk),
      .d({3{load_valid_next}}),
      .q(load_valid_copy[k])
    );
  end

  // checked once reset has acted, since the copies start unrelated to the flag
  logic reset_seen;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && reset_seen)
      assert (load_valid_copy == {6{load_valid}});

  always_ff @(posedge clk)
    if (active && step[0]) begin
      load_pair <= step[4:1];
      load_word0 <= normalized[31:0];
      load_word1 <= normalized[63:32];
    end

  assign load_context = claimed_context;

endmodule
