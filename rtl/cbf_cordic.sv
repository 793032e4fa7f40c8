module cbf_cordic #(
  parameter int CONTEXTS = 2,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    clock_enable,
  input  logic                    issue,
  input  logic [CONTEXT_BITS-1:0] issue_context,
  input  logic                    write,
  input  logic [3:0]              destination,
  input  logic [31:0]             operand,
  output logic                    result_valid,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic [3:0]              result_destination,
  output logic [31:0]             result
);

  // normalization and fold, eight stages of two iterations, and the output
  localparam int STAGES = 10;

  // x and y carry two guard bits and stay below 2^19, z is kept modulo 2^18
  typedef struct packed {
    logic [19:0] x;
    logic [19:0] y;
    logic [17:0] z;
    logic [3:0]  shift;
    logic        zero;
  } rotation_t;

  // a[i] = floor(atan(2^-i) / (2 pi) * 2^18 + 0.5)
  function automatic logic [17:0] angle(input int i);
    case (i)
      0: angle = 18'd32768;
      1: angle = 18'd19344;
      2: angle = 18'd10221;
      3: angle = 18'd5188;
      4: angle = 18'd2604;
      5: angle = 18'd1303;
      6: angle = 18'd652;
      7: angle = 18'd326;
      8: angle = 18'd163;
      9: angle = 18'd81;
      10: angle = 18'd41;
      11: angle = 18'd20;
      12: angle = 18'd10;
      13: angle = 18'd5;
      14: angle = 18'd3;
      15: angle = 18'd1;
      default: angle = 18'd0;
    endcase
  endfunction

  function automatic rotation_t iterate(input rotation_t value, input int i);
    logic [19:0] x_shifted;
    logic [19:0] y_shifted;
    x_shifted = $signed(value.x) >>> i;
    y_shifted = $signed(value.y) >>> i;
    iterate.shift = value.shift;
    iterate.zero = value.zero;
    if (!value.y[19]) begin
      iterate.x = value.x + y_shifted;
      iterate.y = value.y - x_shifted;
      iterate.z = value.z + angle(i);
    end else begin
      iterate.x = value.x - y_shifted;
      iterate.y = value.y + x_shifted;
      iterate.z = value.z - angle(i);
    end
  endfunction

  logic cordic_clk;

  cbf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable | rst),
    .scan_en(scan_en),
    .gated_clk(cordic_clk)
  );

  // control
  logic [STAGES:0]         valid;
  logic [CONTEXT_BITS-1:0] context_q [STAGES+1];
  logic [3:0]              destination_q [STAGES+1];

  always_ff @(posedge cordic_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], issue & write};
    end
  end

  always_ff @(posedge cordic_clk) begin
    context_q[0] <= issue_context;
    destination_q[0] <= destination;
    for (int k = 1; k <= STAGES; k++) begin
      context_q[k] <= context_q[k-1];
      destination_q[k] <= destination_q[k-1];
    end
  end

  // operand, normalization and quadrant fold
  logic [31:0] operand_q;

  always_ff @(posedge cordic_clk) begin
    operand_q <= operand;
  end

  // Both parts shift left by the sign bits that they share, so that small
  // inputs keep their precision. Bit k of redundant is set where bit k of either
  // part differs from the bit above it.
  logic [14:0] redundant;
  logic [3:0]  shift;
  logic [16:0] x_folded;
  logic [16:0] y_folded;
  logic [16:0] x_normalized;
  logic [16:0] y_normalized;
  rotation_t   folded;

  assign redundant = (operand_q[15:1] ^ operand_q[14:0]) | (operand_q[31:17] ^ operand_q[30:16]);

  always_comb begin
    shift = 4'd15;
    for (int k = 0; k < 15; k++) begin
      if (redundant[k]) shift = 4'(14 - k);
    end
  end

  assign x_folded = operand_q[15] ? -{operand_q[15], operand_q[15:0]} : {operand_q[15], operand_q[15:0]};
  assign y_folded = operand_q[15] ? -{operand_q[31], operand_q[31:16]} : {operand_q[31], operand_q[31:16]};
  assign x_normalized = x_folded << shift;
  assign y_normalized = y_folded << shift;

  always_comb begin
    folded.x = {{1{x_normalized[16]}}, x_normalized, 2'b00};
    folded.y = {{1{y_normalized[16]}}, y_normalized, 2'b00};
    folded.z = operand_q[15] ? 18'h20000 : 18'h00000;
    folded.shift = shift;
    folded.zero = operand_q == '0;
  end

  // rotation stages
  rotation_t stage [1:STAGES-1];

  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    if (k == 1) begin : g_first
      always_ff @(posedge cordic_clk) begin
        stage[k] <= folded;
      end
    end else begin : g_next
      always_ff @(posedge cordic_clk) begin
        stage[k] <= iterate(iterate(stage[k-1], 2 * k - 4), 2 * k - 3);
      end
    end
  end

  // x is never negative after the fold
  logic [19:0] magnitude;
  logic [31:0] result_q;

  // the magnitude scaled back by the normalization's shift, and the angle
  function automatic logic [19:0] scaled_magnitude(input rotation_t value);
    scaled_magnitude = value.x >> (value.shift + 3);
  endfunction

  function automatic logic [15:0] final_angle(input rotation_t value);
    final_angle = value.zero ? 16'h0000 : value.z[17:2];
  endfunction

  assign magnitude = scaled_magnitude(stage[STAGES-1]);

  always_ff @(posedge cordic_clk) begin
    result_q[15:0] <= magnitude[19:15] != '0 ? 16'h7fff : {1'b0, magnitude[14:0]};
    result_q[31:16] <= final_angle(stage[STAGES-1]);
  end

  assign result_valid = valid[STAGES];
  assign result_context = context_q[STAGES];
  assign result_destination = destination_q[STAGES];
  assign result = result_q;

endmodule
