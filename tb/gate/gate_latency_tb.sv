`timescale 1ns/1ps

module gate_latency_tb;

  localparam int WORDS = 2048;
  localparam int SAMPLES = 64;
  localparam int POOL = 512;
  localparam int CYCLE_LIMIT = 20000;
  localparam logic [31:0] BASE = 32'h7fff_c000;

  logic clk;
  logic rst_n;
  logic in_valid;
  wire in_ready;
  logic [255:0] in_data;
  logic in_kind;
  logic [15:0] in_tag;
  logic in_last;
  wire score_valid;
  logic score_ready;
  wire [31:0] score_value;
  wire [15:0] score_tag;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  wire ring_out;
  logic ring_shift;
  logic ring_update;
  logic scan_en;
  logic [20:0] scan_in;
  wire [20:0] scan_out;

  fie_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_kind(in_kind),
    .in_tag(in_tag),
    .in_last(in_last),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_value(score_value),
    .score_tag(score_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // probe flops, named by the netlist
  wire issue_valid;
  wire [1:0] issue_op;
  wire [2:0] issue_depth;
  wire [2:0] issue_slot;
  wire [5:0] issue_sample;
  wire [3:0] issue_load_en;
  wire s0_valid;
  wire [5:0] s0_sample;
  wire acc_valid;
  wire [75:0] acc_sum;
  wire c0_in_valid, c1_in_valid, c2_in_valid, c3_in_valid;
  wire [1:0] c0_in_op, c1_in_op, c2_in_op, c3_in_op;
  wire [2:0] c0_in_depth, c1_in_depth, c2_in_depth, c3_in_depth;
  wire [2:0] c0_in_slot, c1_in_slot, c2_in_slot, c3_in_slot;
  wire [5:0] c0_in_sample, c1_in_sample, c2_in_sample, c3_in_sample;
  wire c0_in_load_en, c1_in_load_en, c2_in_load_en, c3_in_load_en;
  wire c0_leaf_valid, c1_leaf_valid, c2_leaf_valid, c3_leaf_valid;
  wire [18:0] c0_leaf_sum, c1_leaf_sum, c2_leaf_sum, c3_leaf_sum;
`include "probes.vh"

  // test data
  logic [271:0] model [WORDS];
  logic [511:0] samples [POOL];
  logic [31:0] sums [POOL];

  integer trace;
  integer cycle;
  integer sent;
  integer beat;
  integer scores;
  integer wrong;
  logic ready_seen;
  logic tracing;
  string cases;
  string trace_name;

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.25;
    forever #5 ring_clk = ~ring_clk;
  end

  // ring word, bit 0 first, then an update
  task automatic ring_write(input logic [63:0] word);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      ring_in = word[i];
      ring_shift = 1;
    end
    @(negedge ring_clk);
    ring_shift = 0;
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  // beat k of the stream: model words, then two beats a sample
  function automatic logic [273:0] stream_beat(input integer k);
    integer sample;
    logic [15:0] tag;
    if (k < WORDS)
      return {1'b1, 1'b0, model[k][271:256], model[k][255:0]};
    sample = (k - WORDS) / 2;
    tag = 16'ha000 + 16'(sample);
    if ((k - WORDS) % 2 == 0)
      return {1'b0, 1'b0, tag, samples[sample][255:0]};
    return {1'b0, sample == SAMPLES - 1, 16'h0000, samples[sample][511:256]};
  endfunction

  // ports on the falling edge, probes as captured by the rising edge before it
  always @(negedge clk) begin
    logic [273:0] next;
    if (tracing) begin
      cycle = cycle + 1;
      $fwrite(trace, "%0d %b %h %h %h %h %h %b %h %b %h", cycle, issue_valid, issue_op, issue_depth, issue_slot, issue_sample, issue_load_en, s0_valid, s0_sample, acc_valid, acc_sum);
      $fwrite(trace, " %b %h %h %h %h %b %b %h", c0_in_valid, c0_in_op, c0_in_depth, c0_in_slot, c0_in_sample, c0_in_load_en, c0_leaf_valid, c0_leaf_sum);
      $fwrite(trace, " %b %h %h %h %h %b %b %h", c1_in_valid, c1_in_op, c1_in_depth, c1_in_slot, c1_in_sample, c1_in_load_en, c1_leaf_valid, c1_leaf_sum);
      $fwrite(trace, " %b %h %h %h %h %b %b %h", c2_in_valid, c2_in_op, c2_in_depth, c2_in_slot, c2_in_sample, c2_in_load_en, c2_leaf_valid, c2_leaf_sum);
      $fwrite(trace, " %b %h %h %h %h %b %b %h\n", c3_in_valid, c3_in_op, c3_in_depth, c3_in_slot, c3_in_sample, c3_in_load_en, c3_leaf_valid, c3_leaf_sum);

      if (in_valid && ready_seen)
        beat = beat + 1;
      if (beat < WORDS + 2 * SAMPLES && sent) begin
        next = stream_beat(beat);
        in_valid = 1;
        in_kind = next[273];
        in_last = next[272];
        in_tag = next[271:256];
        in_data = next[255:0];
      end
      else begin
        in_valid = 0;
        in_kind = 0;
        in_last = 0;
      end
      ready_seen = in_ready;

      // score_ready stays high, so a valid score now is taken at the next edge
      if (score_valid) begin
        if (scores >= SAMPLES) begin
          $display("FAIL score %08h tag %04h beyond the %0d samples sent", score_value, score_tag, SAMPLES);
          wrong = wrong + 1;
        end
        else if (score_value !== BASE + sums[scores] || score_tag !== 16'ha000 + 16'(scores)) begin
          if (wrong < 10)
            $display("FAIL score %0d: %08h tag %04h, expected %08h tag %04h", scores, score_value, score_tag, BASE + sums[scores], 16'ha000 + 16'(scores));
          wrong = wrong + 1;
        end
        scores = scores + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "latency.trace";
    $readmemh({cases, "/model_a.hex"}, model);
    $readmemh({cases, "/samples.hex"}, samples);
    $readmemh({cases, "/sums_a.hex"}, sums);
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("FAIL cannot write %s", trace_name);
      $finish;
    end
    $fwrite(trace, "cycle issue_valid issue_op issue_depth issue_slot issue_sample issue_load_en s0_valid s0_sample acc_valid acc_sum");
    for (int c = 0; c < 4; c++)
      $fwrite(trace, " c%0d_in_valid c%0d_in_op c%0d_in_depth c%0d_in_slot c%0d_in_sample c%0d_in_load_en c%0d_leaf_valid c%0d_leaf_sum", c, c, c, c, c, c, c, c);
    $fwrite(trace, "\n");

    tracing = 0;
    cycle = 0;
    sent = 0;
    beat = 0;
    scores = 0;
    wrong = 0;
    ready_seen = 0;
    rst_n = 0;
    ring_rst_n = 0;
    in_valid = 0;
    in_data = 0;
    in_kind = 0;
    in_tag = 0;
    in_last = 0;
    score_ready = 1;
    ring_in = 0;
    ring_shift = 0;
    ring_update = 0;
    scan_en = 0;
    scan_in = 0;

    // both resets low for 60 ns with both clocks running
    #60;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(posedge clk);
    #0.3;
    rst_n = 1;
    tracing = 1;
    repeat (4) @(posedge ring_clk);
    ring_write({31'h0, 1'b1, BASE});
    repeat (20) @(negedge clk);
    sent = 1;

    while (scores < SAMPLES && cycle < CYCLE_LIMIT)
      @(negedge clk);
    repeat (40) @(negedge clk);
    $fclose(trace);
    if (scores < SAMPLES)
      $display("FAIL time-out after %0d cycles: %0d of %0d scores, %0d beats taken", cycle, scores, SAMPLES, beat);
    $display("scores %0d checked, %0d wrong, %0d beats taken, %0d cycles", scores, wrong, beat, cycle);
    if (scores == SAMPLES && wrong == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
