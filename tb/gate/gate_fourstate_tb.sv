`timescale 1ns/1ps

module gate_fourstate_tb;

  localparam realtime RESET_NS = 60.0;
  localparam int IDLE_CYCLES = 200;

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

  logic checking;
  integer clk_checks;
  integer ring_checks;
  integer value_checks;
  integer value_unknown;
  integer tag_unknown;
  integer unknown [4];
  realtime first_seen [4];
  logic [20:0] scan_unknown;
  string names [4] = '{"in_ready", "score_valid", "ring_out", "scan_out"};

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.25;
    forever #5 ring_clk = ~ring_clk;
  end

  function automatic void note(input int output_index, input logic seen);
    if ($isunknown(seen)) begin
      if (unknown[output_index] == 0)
        first_seen[output_index] = $realtime;
      unknown[output_index] = unknown[output_index] + 1;
    end
  endfunction

  // control outputs of the clk domain, and the scan outputs on both clocks
  always @(negedge clk) begin
    if (checking) begin
      clk_checks = clk_checks + 1;
      note(0, in_ready);
      note(1, score_valid);
      note(3, ^scan_out[19:0]);
      for (int chain = 0; chain < 20; chain++)
        if ($isunknown(scan_out[chain]))
          scan_unknown[chain] = 1'b1;
      if (score_valid === 1'b0) begin
        value_checks = value_checks + 1;
        if ($isunknown(score_value))
          value_unknown = value_unknown + 1;
        if ($isunknown(score_tag))
          tag_unknown = tag_unknown + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks = ring_checks + 1;
      note(2, ring_out);
      note(3, scan_out[20]);
      if ($isunknown(scan_out[20]))
        scan_unknown[20] = 1'b1;
    end
  end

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

  initial begin
    checking = 0;
    clk_checks = 0;
    ring_checks = 0;
    value_checks = 0;
    value_unknown = 0;
    tag_unknown = 0;
    scan_unknown = 0;
    for (int i = 0; i < 4; i++) begin
      unknown[i] = 0;
      first_seen[i] = 0.0;
    end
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

    // both resets low with both clocks running, outputs checked once the synchronizers have passed the reset
    #(RESET_NS - 20.0);
    checking = 1;
    #20.0;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(posedge clk);
    #0.3;
    rst_n = 1;

    // idle, disabled
    repeat (IDLE_CYCLES) @(negedge clk);

    // enabled through the ring, then idle again
    ring_write({31'h0, 1'b1, 32'h0000_0100});
    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 0;

    $display("%0d clk and %0d ring_clk samples from %0.1f ns", clk_checks, ring_checks, RESET_NS - 20.0);
    for (int i = 0; i < 4; i++)
      if (unknown[i] > 0)
        $display("FAIL %s unknown in %0d samples, first at %0.2f ns", names[i], unknown[i], first_seen[i]);
      else
        $display("%s known in every sample", names[i]);
    if (scan_unknown != 0)
      $display("scan_out bits ever unknown: %b", scan_unknown);
    $display("with score_valid low: score_value unknown in %0d of %0d samples, score_tag in %0d", value_unknown, value_checks, tag_unknown);
    $display("at the end: in_ready %b score_valid %b ring_out %b scan_out %b", in_ready, score_valid, ring_out, scan_out);
    $display("at the end: score_value %h score_tag %h", score_value, score_tag);
    if (unknown[0] == 0 && unknown[1] == 0 && unknown[2] == 0 && unknown[3] == 0 && clk_checks > 2 * IDLE_CYCLES && ring_checks > 40)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
