`timescale 1ns/1ps

module gate_cells_tb;

  localparam int CYCLES = 400;

  logic clk;
  logic d;
  logic se;
  logic si;
  logic enable;
  logic gate_se;
  logic flop_expect;
  logic gate_open;
  logic gate_expect;
  logic flops_known;
  integer errors;
  integer dffhqn_cells;
  integer sdfh_cells;
  integer icg_cells;

  // flop: QN is the inverse of D at the last rising edge
`define CHECK_DFFHQN(cell) \
  wire cell``_qn; \
  cell u_``cell (.CLK(clk), .D(d), .QN(cell``_qn)); \
  initial dffhqn_cells = dffhqn_cells + 1; \
  always @(posedge check_flops) \
    if (flops_known && cell``_qn !== ~flop_expect_d) begin \
      if (errors < 20) $display("FAIL %s: QN %b with D %b at the last edge", `"cell`", cell``_qn, flop_expect_d); \
      errors = errors + 1; \
    end

  // scan flop: SE selects SI over D, and QN inverts
`define CHECK_SDFH(cell) \
  wire cell``_qn; \
  cell u_``cell (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(cell``_qn)); \
  initial sdfh_cells = sdfh_cells + 1; \
  always @(posedge check_flops) \
    if (flops_known && cell``_qn !== ~flop_expect) begin \
      if (errors < 20) $display("FAIL %s: QN %b, expected %b", `"cell`", cell``_qn, ~flop_expect); \
      errors = errors + 1; \
    end

  // clock gate: enable latched while CLK is low, GCLK never glitches
`define CHECK_ICG(cell) \
  wire cell``_gclk; \
  cell u_``cell (.CLK(clk), .ENA(enable), .SE(gate_se), .GCLK(cell``_gclk)); \
  initial icg_cells = icg_cells + 1; \
  always @(posedge check_gate) \
    if (gate_known && cell``_gclk !== gate_expect) begin \
      if (errors < 20) $display("FAIL %s: GCLK %b, expected %b at %0t", `"cell`", cell``_gclk, gate_expect, $time); \
      errors = errors + 1; \
    end

  logic check_flops;
  logic check_gate;
  logic gate_known;
  logic flop_expect_d;
  logic [63:0] state;

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  initial begin
    errors = 0;
    dffhqn_cells = 0;
    sdfh_cells = 0;
    icg_cells = 0;
  end

`include "cell_list.vh"

  // one cycle of 10 ns: rising edge at 0, falling at 5
  initial begin
    state = 64'h0123_4567_89ab_cdef;
    clk = 0;
    d = 0;
    se = 0;
    si = 0;
    enable = 0;
    gate_se = 0;
    flops_known = 0;
    gate_known = 0;
    gate_open = 0;
    check_flops = 0;
    check_gate = 0;
    #7;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // low phase: new inputs, the latch follows
      state = step(state);
      d = state[0];
      si = state[1];
      se = state[2];
      enable = state[3];
      gate_se = state[4] & state[5];
      gate_open = enable | gate_se;
      gate_expect = 0;
      #1 check_gate = 1;
      #0.5 check_gate = 0;
      #1.5;

      // rising edge
      clk = 1;
      flop_expect = se ? si : d;
      flop_expect_d = d;
      gate_expect = gate_open;
      #1 flops_known = cycle > 0;
      gate_known = cycle > 0;
      check_flops = 1;
      check_gate = 1;
      #0.5 check_flops = 0;
      check_gate = 0;

      // high phase: enable changes must not reach GCLK
      state = step(state);
      enable = state[6];
      gate_se = state[7] & state[8];
      d = state[9];
      si = state[10];
      #1 check_gate = 1;
      check_flops = 1;
      #0.5 check_gate = 0;
      check_flops = 0;
      #1;

      // falling edge
      clk = 0;
      #1;
    end
    $display("cells: %0d DFFHQN, %0d SDFH, %0d ICG models over %0d cycles, %0d errors", dffhqn_cells, sdfh_cells, icg_cells, CYCLES, errors);
    if (errors == 0 && dffhqn_cells > 0 && sdfh_cells > 0 && icg_cells > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
