module tb_unary #(
  parameter string UNIT = "rsqrt"
);

  localparam int LATENCY = UNIT == "rsqrt" ? 5 : 11;
  localparam int DEPTH = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic issue = 1'b0;
  logic issue_context = 1'b0;
  logic write = 1'b0;
  logic wide = 1'b0;
  logic [3:0] destination = 4'd0;
  logic [31:0] operand = 32'd0;
  logic result_valid;
  logic result_context;
  logic [3:0] result_destination;
  logic [31:0] result;

  if (UNIT == "rsqrt") begin : g_rsqrt
    cbf_rsqrt #(.CONTEXTS(2)) dut (
      .clk(clk),
      .rst(rst),
      .issue(issue),
      .issue_context(issue_context),
      .write(write),
      .wide(wide),
      .destination(destination),
      .operand(operand),
      .result_valid(result_valid),
      .result_context(result_context),
      .result_destination(result_destination),
      .result(result)
    );
  end else begin : g_cordic
    cbf_cordic #(.CONTEXTS(2)) dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .clock_enable(1'b1),
      .issue(issue),
      .issue_context(issue_context),
      .write(write),
      .destination(destination),
      .operand(operand),
      .result_valid(result_valid),
      .result_context(result_context),
      .result_destination(result_destination),
      .result(result)
    );
  end

  always #5 clk = ~clk;

  logic [72:0] vectors [DEPTH];
  int count;
  int errors;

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
    while (count < DEPTH && vectors[count][72]) begin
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
        logic [72:0] sent;
        logic expect_valid;
        sent = vectors[cycle - LATENCY];
        expect_valid = cycle - LATENCY < count && sent[71] && sent[69];
        if (result_valid !== expect_valid
            || (expect_valid && (result !== sent[31:0] || result_destination !== sent[67:64]
                                 || result_context !== sent[70]))) begin
          errors++;
          if (errors <= 10) begin
            $display("%s vector %0d: operand %h valid %b result %h dst %0d context %b, expected valid %b result %h dst %0d context %b",
                     UNIT, cycle - LATENCY, sent[63:32], result_valid, result, result_destination, result_context,
                     expect_valid, sent[31:0], sent[67:64], sent[70]);
          end
        end
      end
      if (cycle < count) begin
        {issue, issue_context, write, wide, destination, operand} = vectors[cycle][71:32];
      end else begin
        issue = 1'b0;
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d of %0d vectors differ", UNIT, errors, count);
    end
    $display("PASS %s: %0d vectors", UNIT, count);
    $finish;
  end

endmodule
