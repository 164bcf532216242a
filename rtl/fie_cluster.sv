module fie_cluster
  import fie_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           bcast_cmd_valid,
  input  logic [1:0]                     bcast_op,
  input  logic [2:0]                     bcast_depth,
  input  logic [SLOT_BITS-1:0]           bcast_slot,
  input  logic [5:0]                     bcast_sample,
  input  logic                           bcast_load_en,
  input  logic [2:0]                     bcast_load_lane,
  input  logic [5:0]                     bcast_load_word,
  input  logic                           bcast_feat_valid,
  input  logic [511:0]                   bcast_feat,

  output logic                           leaf_valid,
  output logic [LEAF_SUM_BITS-1:0]       leaf_sum,

  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  logic cmd_valid_q;
  logic [1:0] op_q;
  logic [2:0] depth_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [5:0] sample_q;
  logic load_en_q;
  logic [2:0] load_lane_q;
  logic [5:0] load_word_q;
  logic feat_valid_q;
  logic [511:0] feat_q;

  logic item_c0;
  logic load_c0;
  logic compare_c3;
  logic leaf_c3;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;

  logic item_valid_c1_q;
  logic item_valid_c2_q;
  logic item_valid_c3_q;
  logic compare_valid_c4_q;
  logic leaf_valid_c4_q;
  logic compare_valid_c5_q;
  logic leaf_c1_q;
  logic leaf_c2_q;
  logic leaf_c3_q;
  logic [2:0] depth_c1_q;
  logic [2:0] depth_c2_q;
  logic [SLOT_BITS-1:0] slot_c1_q;
  logic [SLOT_BITS-1:0] slot_c2_q;
  logic [SLOT_BITS-1:0] slot_c3_q;
  logic [SLOT_BITS-1:0] slot_c4_q;
  logic [SLOT_BITS-1:0] slot_c5_q;
  logic [5:0] sample_c1_q;
  logic [5:0] sample_c2_q;
  logic [5:0] sample_c3_q;
  logic [5:0] sample_c4_q;
  logic [5:0] sample_c5_q;

  logic [LANES-1:0][5:0] index;
  logic [LANES-1:0][5:0] next_index;
  logic [LANES-1:0][15:0] leaf;

  logic [STORES-1:0] store_load;
  logic [STORES-1:0] store_ce;
  logic [STORES-1:0] store_we;
  logic [STORES-1:0][5:0] store_addr;
  logic [STORES-1:0][255:0] store_rdata;
  logic [255:0] store_wdata;

  // broadcast input register
  fie_bcast_in u_bcast_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bcast_cmd_valid (bcast_cmd_valid),
    .bcast_op        (bcast_op),
    .bcast_depth     (bcast_depth),
    .bcast_slot      (bcast_slot),
    .bcast_sample    (bcast_sample),
    .bcast_load_en   (bcast_load_en),
    .bcast_load_lane (bcast_load_lane),
    .bcast_load_word (bcast_load_word),
    .bcast_feat_valid(bcast_feat_valid),
    .bcast_feat      (bcast_feat),
    .cmd_valid_q     (cmd_valid_q),
    .op_q            (op_q),
    .depth_q         (depth_q),
    .slot_q          (slot_q),
    .sample_q        (sample_q),
    .load_en_q       (load_en_q),
    .load_lane_q     (load_lane_q),
    .load_word_q     (load_word_q),
    .feat_valid_q    (feat_valid_q),
    .feat_q          (feat_q)
  );

  // cycle 0, command decode
  assign item_c0 = cmd_valid_q & ((op_q == OP_COMPARE) | (op_q == OP_LEAF));
  assign load_c0 = cmd_valid_q & feat_valid_q & load_en_q & (op_q == OP_LOAD);
  assign compare_c3 = item_valid_c3_q & !leaf_c3_q;
  assign leaf_c3 = item_valid_c3_q & leaf_c3_q;

  // command pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid_c1_q <= 1'b0;
      item_valid_c2_q <= 1'b0;
      item_valid_c3_q <= 1'b0;
      compare_valid_c4_q <= 1'b0;
      leaf_valid_c4_q <= 1'b0;
      compare_valid_c5_q <= 1'b0;
    end else begin
      item_valid_c1_q <= item_c0;
      item_valid_c2_q <= item_valid_c1_q;
      item_valid_c3_q <= item_valid_c2_q;
      compare_valid_c4_q <= compare_c3;
      leaf_valid_c4_q <= leaf_c3;
      compare_valid_c5_q <= compare_valid_c4_q;
    end
  end

  // command pipeline fields
  fie_clock_gate u_stage1_gate (
    .clk    (clk),
    .enable (item_c0),
    .scan_en(scan_en),
    .gclk   (stage1_clk)
  );

  fie_clock_gate u_stage2_gate (
    .clk    (clk),
    .enable (item_valid_c1_q),
    .scan_en(scan_en),
    .gclk   (stage2_clk)
  );

  fie_clock_gate u_stage3_gate (
    .clk    (clk),
    .enable (item_valid_c2_q),
    .scan_en(scan_en),
    .gclk   (stage3_clk)
  );

  fie_clock_gate u_stage4_gate (
    .clk    (clk),
    .enable (compare_c3),
    .scan_en(scan_en),
    .gclk   (stage4_clk)
  );

  fie_clock_gate u_stage5_gate (
    .clk    (clk),
    .enable (compare_valid_c4_q),
    .scan_en(scan_en),
    .gclk   (stage5_clk)
  );

  always_ff @(posedge stage1_clk) begin
    leaf_c1_q <= op_q == OP_LEAF;
    depth_c1_q <= depth_q;
    slot_c1_q <= slot_q;
    sample_c1_q <= sample_q;
  end

  always_ff @(posedge stage2_clk) begin
    leaf_c2_q <= leaf_c1_q;
    depth_c2_q <= depth_c1_q;
    slot_c2_q <= slot_c1_q;
    sample_c2_q <= sample_c1_q;
  end

  always_ff @(posedge stage3_clk) begin
    leaf_c3_q <= leaf_c2_q;
    slot_c3_q <= slot_c2_q;
    sample_c3_q <= sample_c2_q;
  end

  always_ff @(posedge stage4_clk) begin
    slot_c4_q <= slot_c3_q;
    sample_c4_q <= sample_c3_q;
  end

  always_ff @(posedge stage5_clk) begin
    slot_c5_q <= slot_c4_q;
    sample_c5_q <= sample_c4_q;
  end

  // index memory, read in cycle 0 and written back in cycle 5
  fie_index_mem u_index_mem (
    .clk         (clk),
    .read        (item_c0 & (depth_q != 3'd0)),
    .read_slot   (slot_q),
    .read_sample (sample_q),
    .index       (index),
    .write       (compare_valid_c5_q),
    .write_slot  (slot_c5_q),
    .write_sample(sample_c5_q),
    .write_index (next_index)
  );

  // node store loads in cycle 0
  for (genvar store = 0; store < STORES; store++) begin : g_load
    assign store_load[store] = load_c0 & (load_lane_q == 3'(store));
  end

  // node store write data
  // The eight stores take their write data from the lower half of the
  // feature word, which changes on nearly every cycle of inference, and
  // their write data pins are the longest nets of the partition. The word
  // is held at 0 outside a load cycle, so that these nets switch only when
  // a store writes. A store writes only when load_c0 is set, so what every
  // store holds, and reads, is unchanged.
  assign store_wdata = feat_q[255:0] & {256{load_c0}};

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fie_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .item_valid_c1   (item_valid_c1_q),
      .item_valid_c2   (item_valid_c2_q),
      .item_valid_c3   (item_valid_c3_q),
      .compare_valid_c4(compare_valid_c4_q),
      .depth_c2        (depth_c2_q),
      .slot_c2         (slot_c2_q),
      .index           (index[lane]),
      .next_index      (next_index[lane]),
      .store_load      (store_load[lane*LANE_STORES +: LANE_STORES]),
      .load_word       (load_word_q),
      .store_ce        (store_ce[lane*LANE_STORES +: LANE_STORES]),
      .store_we        (store_we[lane*LANE_STORES +: LANE_STORES]),
      .store_addr      (store_addr[lane*LANE_STORES +: LANE_STORES]),
      .store_rdata     (store_rdata[lane*LANE_STORES +: LANE_STORES]),
      .feat            (feat_q),
      .leaf            (leaf[lane])
    );
  end

  // node stores
  fie_sram_64x256 u_store0 (
    .clk  (clk),
    .ce   (store_ce[0]),
    .we   (store_we[0]),
    .addr (store_addr[0]),
    .wdata(store_wdata),
    .rdata(store_rdata[0])
  );

  fie_sram_64x256 u_store1 (
    .clk  (clk),
    .ce   (store_ce[1]),
    .we   (store_we[1]),
    .addr (store_addr[1]),
    .wdata(store_wdata),
    .rdata(store_rdata[1])
  );

  fie_sram_64x256 u_store2 (
    .clk  (clk),
    .ce   (store_ce[2]),
    .we   (store_we[2]),
    .addr (store_addr[2]),
    .wdata(store_wdata),
    .rdata(store_rdata[2])
  );

  fie_sram_64x256 u_store3 (
    .clk  (clk),
    .ce   (store_ce[3]),
    .we   (store_we[3]),
    .addr (store_addr[3]),
    .wdata(store_wdata),
    .rdata(store_rdata[3])
  );

  fie_sram_64x256 u_store4 (
    .clk  (clk),
    .ce   (store_ce[4]),
    .we   (store_we[4]),
    .addr (store_addr[4]),
    .wdata(store_wdata),
    .rdata(store_rdata[4])
  );

  fie_sram_64x256 u_store5 (
    .clk  (clk),
    .ce   (store_ce[5]),
    .we   (store_we[5]),
    .addr (store_addr[5]),
    .wdata(store_wdata),
    .rdata(store_rdata[5])
  );

  fie_sram_64x256 u_store6 (
    .clk  (clk),
    .ce   (store_ce[6]),
    .we   (store_we[6]),
    .addr (store_addr[6]),
    .wdata(store_wdata),
    .rdata(store_rdata[6])
  );

  fie_sram_64x256 u_store7 (
    .clk  (clk),
    .ce   (store_ce[7]),
    .we   (store_we[7]),
    .addr (store_addr[7]),
    .wdata(store_wdata),
    .rdata(store_rdata[7])
  );

  // leaf sum
  fie_leaf_tree u_leaf_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .leaf_valid_c4(leaf_valid_c4_q),
    .leaf         (leaf),
    .sum_valid_q  (leaf_valid),
    .sum_q        (leaf_sum)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
