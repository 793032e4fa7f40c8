module tb_engine;

  localparam int CONTEXTS = 2;
  localparam int RUNS = 64;
  localparam int RECORD = 1604;
  localparam int SLOTS = cbf_program_pkg::PROGRAM_SLOTS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase = 1'b0;
  logic [CONTEXTS-1:0] start = '0;
  logic [CONTEXTS-1:0][3:0] cfg_nt = '0;
  logic [CONTEXTS-1:0][2:0] cfg_nc = '0;
  logic [CONTEXTS-1:0][1:0] cfg_codebook = '0;
  logic [CONTEXTS-1:0][7:0] cfg_tag = '0;
  logic [CONTEXTS-1:0][11:0] cfg_sequence = '0;
  logic [CONTEXTS-1:0][3:0] cfg_exponent = '0;
  logic [CONTEXTS-1:0][3:0] cfg_illegal = '0;
  logic [CONTEXTS-1:0][4:0] cfg_report_slot = '0;
  logic load_valid = 1'b0;
  logic load_context = 1'b0;
  logic [3:0] load_pair = 4'd0;
  logic [31:0] load_word0 = 32'd0;
  logic [31:0] load_word1 = 32'd0;
  logic report_write;
  logic [7:0] report_address;
  logic [63:0] report_data;

  cbf_engine #(.CONTEXTS(CONTEXTS)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .phase(phase),
    .cfg_nt(cfg_nt),
    .cfg_nc(cfg_nc),
    .cfg_codebook(cfg_codebook),
    .cfg_tag(cfg_tag),
    .cfg_sequence(cfg_sequence),
    .cfg_exponent(cfg_exponent),
    .cfg_illegal(cfg_illegal),
    .cfg_report_slot(cfg_report_slot),
    .load_valid(load_valid),
    .load_valid_copy({6{load_valid}}),
    .load_context(load_context),
    .load_pair(load_pair),
    .load_word0(load_word0),
    .load_word1(load_word1),
    .report_write(report_write),
    .report_address(report_address),
    .report_data(report_data)
  );

  always #5 clk = ~clk;

  logic [RECORD-1:0] runs [RUNS];
  int count;
  int errors;
  int cycle;
  int last_start;

  // expected beats by report buffer address
  logic [63:0] expected [256];
  logic        pending [256];
  int          owner_run [256];

  function automatic logic [31:0] bank_word(input logic [RECORD-1:0] run, input int index);
    bank_word = run[1543 - 32 * index -: 32];
  endfunction

  // the phase counter changes at the rising edge, the stimulus at the falling edge
  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    phase <= rst ? 1'b0 : ~phase;
  end

  always @(negedge clk) begin
    if (!rst && report_write) begin
      if (!pending[report_address]) begin
        errors++;
        $display("cycle %0d: unexpected report write at %0d, data %h", cycle, report_address, report_data);
      end else if (report_data !== expected[report_address]) begin
        errors++;
        $display("run %0d beat %0d: report %h, expected %h", owner_run[report_address], report_address % 8,
                 report_data, expected[report_address]);
      end
      pending[report_address] = 1'b0;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("runs=%s", path)) begin
      $fatal(1, "no +runs= given");
    end
    for (int i = 0; i < RUNS; i++) begin
      runs[i] = '0;
    end
    for (int a = 0; a < 256; a++) begin
      pending[a] = 1'b0;
    end
    $readmemh(path, runs);
    count = 0;
    while (count < RUNS && runs[count][RECORD-1]) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no runs in %s", path);
    end
    errors = 0;
    last_start = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int r = 0; r < count; r++) begin
      logic context_index;
      int start_cycle;
      context_index = runs[r][1602];
      start_cycle = int'(runs[r][1601:1586]);
      last_start = start_cycle;
      while (cycle < start_cycle) begin
        @(negedge clk);
      end
      // configuration and expected beats, then the start pulse and the sixteen load cycles
      cfg_nt[context_index] = runs[r][1585:1582];
      cfg_nc[context_index] = runs[r][1581:1579];
      cfg_codebook[context_index] = runs[r][1578:1577];
      cfg_tag[context_index] = runs[r][1576:1569];
      cfg_sequence[context_index] = runs[r][1568:1557];
      cfg_exponent[context_index] = runs[r][1556:1553];
      cfg_illegal[context_index] = runs[r][1552:1549];
      cfg_report_slot[context_index] = runs[r][1548:1544];
      for (int k = 0; k < 8; k++) begin
        logic [7:0] address;
        address = {runs[r][1548:1544], 3'(k)};
        if (pending[address]) begin
          $fatal(1, "run %0d reuses report address %0d before it was written", r, address);
        end
        pending[address] = runs[r][519 - 65 * k];
        expected[address] = runs[r][518 - 65 * k -: 64];
        owner_run[address] = r;
      end
      start[context_index] = 1'b1;
      @(negedge clk);
      start = '0;
      for (int p = 0; p < 16; p++) begin
        load_valid = 1'b1;
        load_context = context_index;
        load_pair = 4'(p);
        load_word0 = bank_word(runs[r], 2 * p);
        load_word1 = bank_word(runs[r], 2 * p + 1);
        @(negedge clk);
        load_valid = 1'b0;
        @(negedge clk);
      end
    end
    while (cycle < last_start + 2 * SLOTS + 40) begin
      @(negedge clk);
    end
    for (int a = 0; a < 256; a++) begin
      if (pending[a]) begin
        errors++;
        $display("run %0d beat %0d: never written", owner_run[a], a % 8);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL engine: %0d report beats differ over %0d runs", errors, count);
    end
    $display("PASS engine: %0d runs, %0d slots each", count, SLOTS);
    $finish;
  end

endmodule
