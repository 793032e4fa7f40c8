`timescale 1ns/1ps

`define WATCH(signal) watch(signal, `"signal`");

module four_state_tb;

  localparam int LATENCY = cbf_program_pkg::LATENCY;
  localparam int SPACING = cbf_program_pkg::SPACING;
  localparam int WATCHED = 256;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_header;
  logic [127:0] in_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire          out_valid;
  wire          out_last;
  wire          out_drop;
  wire  [63:0]  out_data;
  wire  [7:0]   scan_out;

  cbf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_header (in_header),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_drop  (out_drop),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle;
  int outputs_armed;
  int state_armed;
  int slot;
  int outputs_watched;
  int state_watched;
  int unknown;
  bit seen [WATCHED];
  int beats;
  int lasts;
  int drops;
  int seed;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic watch(input logic [1023:0] value, input string name);
    if ((^value) === 1'bx && !seen[slot]) begin
      seen[slot] = 1'b1;
      unknown++;
      $display("cycle %0d: %s is unknown", cycle, name);
    end
    slot++;
  endtask

  // ports from the first reset edge on
  task automatic watch_outputs;
    `WATCH(out_valid)
    `WATCH(out_last)
    `WATCH(out_drop)
    `WATCH(scan_out)
  endtask

  // control state from the second reset edge on
  task automatic watch_state;
    `WATCH(dut.u_reset.rst)
    `WATCH(dut.u_capture.valid)
    `WATCH(dut.u_capture.open)
    `WATCH(dut.u_capture.nt)
    `WATCH(dut.u_capture.nc)
    `WATCH(dut.u_capture.codebook)
    `WATCH(dut.u_capture.tag)
    `WATCH(dut.u_capture.illegal_count)
    `WATCH(dut.u_capture.next_sequence)
    `WATCH(dut.u_capture.since_reference)
    `WATCH(dut.u_capture.spacing_ok)
    `WATCH(dut.u_capture.delay_slot)
    `WATCH(dut.u_capture.next_context)
    `WATCH(dut.u_capture.phase)
    `WATCH(dut.u_capture.start_pending)
    `WATCH(dut.u_capture.load_begin)
    `WATCH(dut.u_capture.start)
    `WATCH(dut.u_capture.report_claim)
    `WATCH(dut.u_capture.buffer_write)
    `WATCH(dut.u_normalizer.active)
    `WATCH(dut.u_normalizer.load_valid)
    `WATCH(dut.u_normalizer.buffer_read)
    `WATCH(dut.u_output.now)
    `WATCH(dut.u_output.pending)
    `WATCH(dut.u_output.write_pointer)
    `WATCH(dut.u_output.read_pointer)
    `WATCH(dut.u_output.reading)
    `WATCH(dut.u_output.beat)
    `WATCH(dut.u_output.slot)
    `WATCH(dut.u_output.data_valid)
    `WATCH(dut.u_output.data_last)
    `WATCH(dut.u_engine.u_sequencer.owner)
    `WATCH(dut.u_engine.u_sequencer.busy)
    `WATCH(dut.u_engine.u_sequencer.pc)
    `WATCH(dut.u_engine.u_sequencer.drain)
    `WATCH(dut.u_engine.u_sequencer.awake)
    `WATCH(dut.u_engine.g_lane[0].u_lane.operand_valid)
    `WATCH(dut.u_engine.g_lane[0].u_lane.product_valid)
    `WATCH(dut.u_engine.g_lane[0].u_lane.round_valid)
    `WATCH(dut.u_engine.g_lane[0].u_lane.lane_clk)
    `WATCH(dut.u_engine.g_lane[0].u_lane.control_clk)
    `WATCH(dut.u_engine.g_lane[1].u_lane.operand_valid)
    `WATCH(dut.u_engine.g_lane[1].u_lane.product_valid)
    `WATCH(dut.u_engine.g_lane[1].u_lane.round_valid)
    `WATCH(dut.u_engine.g_lane[1].u_lane.lane_clk)
    `WATCH(dut.u_engine.g_lane[1].u_lane.control_clk)
    `WATCH(dut.u_engine.u_rsqrt.valid)
    `WATCH(dut.u_engine.u_cordic.valid)
    `WATCH(dut.u_engine.u_cordic.cordic_clk)
    `WATCH(dut.u_engine.g_alu[0].u_alu.operand_valid)
    `WATCH(dut.u_engine.g_alu[1].u_alu.operand_valid)
    `WATCH(dut.u_engine.u_regfile.g_bank[0].bank_clk)
    `WATCH(dut.u_engine.u_regfile.g_bank[1].bank_clk)
    `WATCH(dut.u_engine.memory_read_pending)
    `WATCH(dut.u_engine.g_context[0].u_memory.householder_enable)
    `WATCH(dut.u_engine.g_context[0].u_memory.householder_write_q)
    `WATCH(dut.u_engine.g_context[0].u_memory.vector_enable)
    `WATCH(dut.u_engine.g_context[0].u_memory.vector_write_q)
    `WATCH(dut.u_engine.g_context[1].u_memory.householder_enable)
    `WATCH(dut.u_engine.g_context[1].u_memory.householder_write_q)
    `WATCH(dut.u_engine.g_context[1].u_memory.vector_enable)
    `WATCH(dut.u_engine.g_context[1].u_memory.vector_write_q)
    `WATCH(dut.u_engine.u_packer.operation_valid)
    `WATCH(dut.u_engine.u_packer.report_write)
  endtask

  always @(negedge clk) begin
    slot = 0;
    if (outputs_armed) begin
      watch_outputs();
      outputs_watched = slot;
    end
    slot = 64;
    if (state_armed) begin
      watch_state();
      state_watched = slot - 64;
    end
    if (outputs_armed) begin
      beats += out_valid === 1'b1;
      lasts += out_last === 1'b1;
      drops += out_drop === 1'b1;
    end
  end

  // stimulus, applied at the falling edge
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_header = 1'bx;
      in_data = 'x;
    end
  endtask

  task automatic header(input logic [3:0] nt, input logic [2:0] nc, input logic [1:0] codebook, input logic [7:0] tag);
    @(negedge clk);
    in_valid = 1'b1;
    in_header = 1'b1;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_data[3:0] = nt;
    in_data[7:4] = {1'b0, nc};
    in_data[10:8] = {1'b0, codebook};
    in_data[23:16] = tag;
  endtask

  task automatic group(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_header = 1'b0;
      in_data = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // The shortest reset the specification allows. Inputs are unknown while it lasts, and a
  // data beat can be given at the first edge with rst_n high.
  task automatic reset(input bit beat);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'bx;
    in_header = 1'bx;
    in_data = 'x;
    @(posedge clk);
    outputs_armed = 1;
    @(posedge clk);
    state_armed = 1;
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = beat;
    in_header = 1'b0;
    in_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic wait_report(input int limit);
    int waited;
    waited = 0;
    while (out_valid !== 1'b1 && waited < limit) begin
      idle(1);
      waited++;
    end
  endtask

  initial begin
    cycle = 0;
    outputs_armed = 0;
    state_armed = 0;
    unknown = 0;
    outputs_watched = 0;
    state_watched = 0;
    beats = 0;
    lasts = 0;
    drops = 0;
    seed = 17;
    void'($urandom(seed));
    scan_en = 1'b0;
    scan_in = 8'd0;

    // traffic into the unknown state
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_header = 1'bx;
    in_data = 'x;
    idle(3);
    rst_n = 1'b1;
    group(8);
    header(4'd4, 3'd2, 2'd1, 8'd5);
    group(12);

    reset(0);

    // accepted, rejected, illegal header, cut by a header, accepted again
    header(4'd4, 3'd2, 2'd1, 8'd5);
    idle(3);
    group(8);
    idle(100);
    group(8);
    idle(10);
    header(4'd1, 3'd1, 2'd0, 8'd6);
    idle(540);
    group(5);
    header(4'd8, 3'd4, 2'd3, 8'd7);
    idle(40);
    group(8);

    // a second reset while a report leaves and a group is open
    wait_report(2 * LATENCY);
    idle(2);
    group(3);
    reset(1);

    // a beat in the first cycle after reset, then a group that runs out of its window
    group(7);
    idle(SPACING + 10);
    group(3);
    idle(40);
    group(8);
    wait_report(2 * LATENCY);
    idle(LATENCY);

    $display("after reset: %0d report beats, %0d last beats, %0d drops, %0d cycles", beats, lasts, drops, cycle);
    $display("watched: %0d outputs, %0d control state signals", outputs_watched, state_watched);
    $display("FOUR_STATE unknown %0d", unknown);
    $display("FOUR_STATE done");
    $finish;
  end

endmodule
