module tb_lane;

  localparam int LATENCY = 3;
  localparam int DEPTH = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic issue = 1'b0;
  logic issue_context = 1'b0;
  logic accumulate = 1'b0;
  logic write = 1'b0;
  logic conjugate_a = 1'b0;
  logic conjugate_b = 1'b0;
  logic negate = 1'b0;
  logic [1:0] b_mode = 2'd0;
  logic [4:0] shift = 5'd0;
  logic [5:0] destination = 6'd0;
  logic [31:0] operand_a = 32'd0;
  logic [31:0] operand_b = 32'd0;
  logic result_valid;
  logic result_context;
  logic [5:0] result_destination;
  logic [31:0] result;
  logic clock_enable = 1'b1;

  cbf_lane #(.CONTEXTS(2)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .clock_enable(clock_enable),
    .issue(issue),
    .issue_context(issue_context),
    .accumulate(accumulate),
    .write(write),
    .conjugate_a(conjugate_a),
    .conjugate_b(conjugate_b),
    .negate(negate),
    .b_mode(b_mode),
    .shift(shift),
    .destination(destination),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .result_valid(result_valid),
    .result_context(result_context),
    .result_destination(result_destination),
    .result(result)
  );

  always #5 clk = ~clk;

  logic [116:0] vectors [DEPTH];
  int count;
  int errors;

  function automatic logic checked(input logic [116:0] vector);
    checked = vector[116] && vector[115] && vector[112];
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][116]) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    errors = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < count + LATENCY + 1; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        logic [116:0] sent;
        logic expect_valid;
        sent = vectors[cycle - LATENCY];
        expect_valid = cycle - LATENCY < count && checked(sent);
        if (result_valid !== expect_valid
            || (expect_valid && (result !== sent[31:0] || result_destination !== sent[101:96]
                                 || result_context !== sent[114]))) begin
          errors++;
          if (errors <= 10) begin
            $display("lane vector %0d: valid %b result %h dst %0d context %b, expected valid %b result %h dst %0d context %b",
                     cycle - LATENCY, result_valid, result, result_destination, result_context, expect_valid,
                     sent[31:0], sent[101:96], sent[114]);
          end
        end
      end
      if (cycle < count) begin
        {issue, issue_context, accumulate, write, conjugate_a, conjugate_b, negate, b_mode, shift, destination,
         operand_a, operand_b} = vectors[cycle][115:32];
      end else begin
        issue = 1'b0;
      end
    end
    // With both clock gates closed the lane's outputs hold while its inputs change.
    begin
      logic       held_valid;
      logic [5:0] held_destination;
      logic [31:0] held_result;
      clock_enable = 1'b0;
      held_valid = result_valid;
      held_destination = result_destination;
      held_result = result;
      for (int cycle = 0; cycle < 32; cycle++) begin
        {issue, write, destination, operand_a, operand_b} = {$urandom, $urandom, $urandom};
        @(negedge clk);
        if (result_valid !== held_valid || result_destination !== held_destination || result !== held_result) begin
          errors++;
          $display("lane gated cycle %0d: valid %b dst %0d result %h changed from %b %0d %h", cycle,
                   result_valid, result_destination, result, held_valid, held_destination, held_result);
        end
      end
      issue = 1'b0;
      clock_enable = 1'b1;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL lane: %0d of %0d vectors differ", errors, count);
    end
    $display("PASS lane: %0d vectors, then 32 cycles with the gates closed", count);
    $finish;
  end

endmodule
