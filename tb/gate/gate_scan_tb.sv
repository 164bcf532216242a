`timescale 1ns/1ps

module gate_scan_tb;

`ifdef CLUSTER_ONLY
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 21;
`endif
  localparam int RING_CHAIN = 20;

  logic clk;
  logic ring_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] clk_in;
  logic ring_in_bit;

`ifdef CLUSTER_ONLY
  wire leaf_valid;
  wire [18:0] leaf_sum;

  fie_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .bcast_cmd_valid(1'b0),
    .bcast_op(2'd0),
    .bcast_depth(3'd0),
    .bcast_slot(3'd0),
    .bcast_sample(6'd0),
    .bcast_load_en(1'b0),
    .bcast_load_lane(3'd0),
    .bcast_load_word(6'd0),
    .bcast_feat_valid(1'b0),
    .bcast_feat(512'd0),
    .leaf_valid(leaf_valid),
    .leaf_sum(leaf_sum),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(*)
    scan_in = clk_in;
`else
  wire in_ready;
  wire score_valid;
  wire [31:0] score_value;
  wire [15:0] score_tag;
  wire ring_out;

  fie_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(256'd0),
    .in_kind(1'b0),
    .in_tag(16'd0),
    .in_last(1'b0),
    .score_valid(score_valid),
    .score_ready(1'b0),
    .score_value(score_value),
    .score_tag(score_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the ring_clk chain takes its own stream
  always @(*) begin
    scan_in = clk_in;
    scan_in[RING_CHAIN] = ring_in_bit;
  end
`endif

  integer trace;
  integer edges;
  integer clk_edges;
  integer ring_edges;
  logic [63:0] state;
  string trace_name;

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  // both clocks at 100 MHz, as in shift mode
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // drive the bits for the next rising edge, record them with what the last edge shifted out
  always @(negedge clk) begin
    if (scan_en && clk_edges < edges) begin
      state = step(state);
      clk_in = state[CHAINS-1:0];
      $fwrite(trace, "clk %0d %b %b\n", clk_edges, clk_in, scan_out);
      clk_edges = clk_edges + 1;
    end
  end

`ifndef CLUSTER_ONLY
  always @(negedge ring_clk) begin
    logic [CHAINS-1:0] driven;
    if (scan_en && ring_edges < edges) begin
      ring_in_bit = state[40] ^ state[3];
      driven = 0;
      driven[RING_CHAIN] = ring_in_bit;
      $fwrite(trace, "ring_clk %0d %b %b\n", ring_edges, driven, scan_out);
      ring_edges = ring_edges + 1;
    end
  end
`endif

  initial begin
    if (!$value$plusargs("edges=%d", edges))
      edges = 2000;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "scan.trace";
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("FAIL cannot write %s", trace_name);
      $finish;
    end
    state = 64'h9e37_79b9_7f4a_7c15;
    clk_in = 0;
    ring_in_bit = 0;
    clk_edges = 0;
    ring_edges = 0;
    scan_en = 0;
    #3;
    scan_en = 1;
`ifdef CLUSTER_ONLY
    wait (clk_edges >= edges);
`else
    wait (clk_edges >= edges && ring_edges >= edges);
`endif
    $fclose(trace);
    $display("shifted %0d edges on each clock", edges);
    $display("BENCH DONE");
    $finish;
  end

endmodule
