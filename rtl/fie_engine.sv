module fie_engine
  import fie_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [255:0]                  in_data,
  input  logic                          in_kind,
  input  logic [15:0]                   in_tag,
  input  logic                          in_last,

  output logic                          score_valid,
  input  logic                          score_ready,
  output logic [31:0]                   score_value,
  output logic [15:0]                   score_tag,

  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in,
  output logic                          ring_out,
  input  logic                          ring_shift,
  input  logic                          ring_update,

  input  logic                          scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic                          reset_n;
  logic                          domain_reset_n;
  logic                          ring_reset_n;
  logic                          ring_reset_clk_n;
  logic                          clk_reset_ring_n;
  logic                          cluster_reset_n;

  // configuration
  logic                          shadow_enable;
  logic [31:0]                   shadow_base;
  logic [1:0]                    error_set;

  // ingest
  logic                          write_low;
  logic                          write_high;
  logic                          write_bank;
  logic [5:0]                    write_sample;
  logic [255:0]                  write_data;
  logic                          tag_write;
  logic                          tag_bank;
  logic [5:0]                    tag_sample;
  logic [15:0]                   tag_value;
  logic                          close_valid;
  logic                          close_bank;
  logic [6:0]                    close_count;
  logic                          load_request;
  logic                          load_ready;
  logic [10:0]                   load_destination;

  // sequencer
  logic                          cmd_valid;
  logic [1:0]                    cmd_op;
  logic [2:0]                    cmd_depth;
  logic [SLOT_BITS-1:0]          cmd_slot;
  logic [5:0]                    cmd_sample;
  logic [3:0]                    cmd_load_en;
  logic [2:0]                    cmd_load_lane;
  logic [5:0]                    cmd_load_word;
  logic                          load_valid;
  logic [255:0]                  load_data;
  logic                          feature_valid;
  logic                          feature_bank;
  logic [5:0]                    feature_sample;
  logic [31:0]                   leaf_base;
  logic                          leaf_bank;
  logic [6:0]                    leaf_count;

  // feature buffer
  logic                          buffer_feat_valid;
  logic [511:0]                  buffer_feat;

  // trunk after S0
  logic                          trunk_cmd_valid;
  logic [1:0]                    trunk_op;
  logic [2:0]                    trunk_depth;
  logic [SLOT_BITS-1:0]          trunk_slot;
  logic [5:0]                    trunk_sample;
  logic [3:0]                    trunk_load_en;
  logic [2:0]                    trunk_load_lane;
  logic [5:0]                    trunk_load_word;
  logic                          trunk_feat_valid;
  logic [511:0]                  trunk_feat;

  // S1 of each cluster
  logic                          bcast_cmd_valid [4];
  logic [1:0]                    bcast_op [4];
  logic [2:0]                    bcast_depth [4];
  logic [SLOT_BITS-1:0]          bcast_slot [4];
  logic [5:0]                    bcast_sample [4];
  logic                          bcast_load_en [4];
  logic [2:0]                    bcast_load_lane [4];
  logic [5:0]                    bcast_load_word [4];
  logic                          bcast_feat_valid [4];
  logic [511:0]                  bcast_feat [4];

  // leaf return
  logic                          leaf_valid [4];
  logic [LEAF_SUM_BITS-1:0]      leaf_sum [4];
  logic                          return_valid [4][3];
  logic [LEAF_SUM_BITS-1:0]      return_sum [4][3];
  logic [3:0]                    accumulate_valid;
  logic [3:0][LEAF_SUM_BITS-1:0] accumulate_sum;

  // accumulator and score port
  logic                          accumulator_busy;
  logic                          accumulator_busy_set;
  logic                          accumulator_busy_clear;
  logic                          window_done;
  logic [63:0]                   read_word;
  logic                          score_read;
  logic [5:0]                    score_sample;
  logic                          scores_read;
  logic                          batch_done;
  logic                          batch_done_bank;

  // reset synchronizers, one per domain and one per crossing
  fie_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  fie_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  fie_sync u_ring_reset_to_clk (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_reset_clk_n)
  );

  fie_sync u_reset_to_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (clk_reset_ring_n)
  );

  // The port handshakes clear from the synchronizer and the rest of the
  // domain an edge later, so that the last beat or score that the ports
  // pass is discarded with the domain's state, never taken by logic that
  // is already in reset.
  always_ff @(posedge clk) begin
    domain_reset_n <= reset_n;
    cluster_reset_n <= domain_reset_n;
  end

  // no transfer into or out of logic in reset
  // Each port register clears from the synchronizer one edge ahead of the
  // domain, so after the first edge the two can disagree only if a port
  // passes a transfer into logic in reset. The first edge is skipped, since
  // a random start state is judged there.
  in_ready_live: assert property (@(posedge clk) $past(1'b1) && in_ready |-> domain_reset_n);
  score_valid_live: assert property (@(posedge clk) $past(1'b1) && score_valid |-> domain_reset_n);

  // west block
  fie_ingest u_ingest (
    .clk              (clk),
    .port_reset_n     (reset_n),
    .reset_n          (domain_reset_n),
    .enable           (shadow_enable),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_kind          (in_kind),
    .in_tag           (in_tag),
    .in_last          (in_last),
    .write_low        (write_low),
    .write_high       (write_high),
    .write_bank       (write_bank),
    .write_sample     (write_sample),
    .write_data       (write_data),
    .accumulator_busy_set   (accumulator_busy_set),
    .accumulator_busy_clear (accumulator_busy_clear),
    .tag_write        (tag_write),
    .tag_bank         (tag_bank),
    .tag_sample       (tag_sample),
    .tag_value        (tag_value),
    .close_valid      (close_valid),
    .close_bank       (close_bank),
    .close_count      (close_count),
    .load_request     (load_request),
    .load_ready       (load_ready),
    .load_destination (load_destination),
    .batch_done       (batch_done),
    .batch_done_bank  (batch_done_bank),
    .error_set        (error_set)
  );

  fie_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (domain_reset_n),
    .scan_en          (scan_en),
    .shadow_enable    (shadow_enable),
    .shadow_base      (shadow_base),
    .close_valid      (close_valid),
    .close_bank       (close_bank),
    .close_count      (close_count),
    .load_request     (load_request),
    .load_ready       (load_ready),
    .load_destination (load_destination),
    .load_data_in     (write_data),
    .scores_read      (scores_read),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_depth        (cmd_depth),
    .cmd_slot         (cmd_slot),
    .cmd_sample       (cmd_sample),
    .cmd_load_en      (cmd_load_en),
    .cmd_load_lane    (cmd_load_lane),
    .cmd_load_word    (cmd_load_word),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .feature_valid    (feature_valid),
    .feature_bank     (feature_bank),
    .feature_sample   (feature_sample),
    .leaf_base        (leaf_base),
    .leaf_bank        (leaf_bank),
    .leaf_count       (leaf_count)
  );

  fie_feature_buffer u_feature_buffer (
    .clk            (clk),
    .reset_n        (domain_reset_n),
    .scan_en        (scan_en),
    .write_low      (write_low),
    .write_high     (write_high),
    .write_bank     (write_bank),
    .write_sample   (write_sample),
    .write_data     (write_data),
    .read_request   (feature_valid),
    .read_bank_in   (feature_bank),
    .read_sample_in (feature_sample),
    .load_valid_in  (load_valid),
    .load_data_in   (load_data),
    .feat_valid     (buffer_feat_valid),
    .feat           (buffer_feat)
  );

  fie_bcast_station #(
    .LOAD_ENABLES (4)
  ) u_s0 (
    .clk           (clk),
    .reset_n       (domain_reset_n),
    .scan_en       (scan_en),
    .cmd_valid_in  (cmd_valid),
    .op_in         (cmd_op),
    .depth_in      (cmd_depth),
    .slot_in       (cmd_slot),
    .sample_in     (cmd_sample),
    .load_en_in    (cmd_load_en),
    .load_lane_in  (cmd_load_lane),
    .load_word_in  (cmd_load_word),
    .feat_valid_in (buffer_feat_valid),
    .feat_in       (buffer_feat),
    .cmd_valid     (trunk_cmd_valid),
    .op            (trunk_op),
    .depth         (trunk_depth),
    .slot          (trunk_slot),
    .sample        (trunk_sample),
    .load_en       (trunk_load_en),
    .load_lane     (trunk_load_lane),
    .load_word     (trunk_load_word),
    .feat_valid    (trunk_feat_valid),
    .feat          (trunk_feat)
  );

  // cluster 0
  fie_bcast_station #(
    .LOAD_ENABLES (1)
  ) u_s1_0 (
    .clk           (clk),
    .reset_n       (domain_reset_n),
    .scan_en       (scan_en),
    .cmd_valid_in  (trunk_cmd_valid),
    .op_in         (trunk_op),
    .depth_in      (trunk_depth),
    .slot_in       (trunk_slot),
    .sample_in     (trunk_sample),
    .load_en_in    (trunk_load_en[0]),
    .load_lane_in  (trunk_load_lane),
    .load_word_in  (trunk_load_word),
    .feat_valid_in (trunk_feat_valid),
    .feat_in       (trunk_feat),
    .cmd_valid     (bcast_cmd_valid[0]),
    .op            (bcast_op[0]),
    .depth         (bcast_depth[0]),
    .slot          (bcast_slot[0]),
    .sample        (bcast_sample[0]),
    .load_en       (bcast_load_en[0]),
    .load_lane     (bcast_load_lane[0]),
    .load_word     (bcast_load_word[0]),
    .feat_valid    (bcast_feat_valid[0]),
    .feat          (bcast_feat[0])
  );

  fie_cluster u_cluster0 (
    .clk              (clk),
    .rst_n            (cluster_reset_n),
    .bcast_cmd_valid  (bcast_cmd_valid[0]),
    .bcast_op         (bcast_op[0]),
    .bcast_depth      (bcast_depth[0]),
    .bcast_slot       (bcast_slot[0]),
    .bcast_sample     (bcast_sample[0]),
    .bcast_load_en    (bcast_load_en[0]),
    .bcast_load_lane  (bcast_load_lane[0]),
    .bcast_load_word  (bcast_load_word[0]),
    .bcast_feat_valid (bcast_feat_valid[0]),
    .bcast_feat       (bcast_feat[0]),
    .leaf_valid       (leaf_valid[0]),
    .leaf_sum         (leaf_sum[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out         (scan_out[0*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  fie_leaf_station u_leaf_c0_0 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (leaf_valid[0]),
    .sum_in   (leaf_sum[0]),
    .valid    (return_valid[0][0]),
    .sum      (return_sum[0][0])
  );

  fie_leaf_station u_leaf_c0_1 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[0][0]),
    .sum_in   (return_sum[0][0]),
    .valid    (return_valid[0][1]),
    .sum      (return_sum[0][1])
  );

  fie_leaf_station u_leaf_c0_2 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[0][1]),
    .sum_in   (return_sum[0][1]),
    .valid    (return_valid[0][2]),
    .sum      (return_sum[0][2])
  );

  assign accumulate_valid[0] = return_valid[0][2];
  assign accumulate_sum[0] = return_sum[0][2];

  // cluster 1
  fie_bcast_station #(
    .LOAD_ENABLES (1)
  ) u_s1_1 (
    .clk           (clk),
    .reset_n       (domain_reset_n),
    .scan_en       (scan_en),
    .cmd_valid_in  (trunk_cmd_valid),
    .op_in         (trunk_op),
    .depth_in      (trunk_depth),
    .slot_in       (trunk_slot),
    .sample_in     (trunk_sample),
    .load_en_in    (trunk_load_en[1]),
    .load_lane_in  (trunk_load_lane),
    .load_word_in  (trunk_load_word),
    .feat_valid_in (trunk_feat_valid),
    .feat_in       (trunk_feat),
    .cmd_valid     (bcast_cmd_valid[1]),
    .op            (bcast_op[1]),
    .depth         (bcast_depth[1]),
    .slot          (bcast_slot[1]),
    .sample        (bcast_sample[1]),
    .load_en       (bcast_load_en[1]),
    .load_lane     (bcast_load_lane[1]),
    .load_word     (bcast_load_word[1]),
    .feat_valid    (bcast_feat_valid[1]),
    .feat          (bcast_feat[1])
  );

  fie_cluster u_cluster1 (
    .clk              (clk),
    .rst_n            (cluster_reset_n),
    .bcast_cmd_valid  (bcast_cmd_valid[1]),
    .bcast_op         (bcast_op[1]),
    .bcast_depth      (bcast_depth[1]),
    .bcast_slot       (bcast_slot[1]),
    .bcast_sample     (bcast_sample[1]),
    .bcast_load_en    (bcast_load_en[1]),
    .bcast_load_lane  (bcast_load_lane[1]),
    .bcast_load_word  (bcast_load_word[1]),
    .bcast_feat_valid (bcast_feat_valid[1]),
    .bcast_feat       (bcast_feat[1]),
    .leaf_valid       (leaf_valid[1]),
    .leaf_sum         (leaf_sum[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out         (scan_out[1*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  fie_leaf_station u_leaf_c1_0 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (leaf_valid[1]),
    .sum_in   (leaf_sum[1]),
    .valid    (return_valid[1][0]),
    .sum      (return_sum[1][0])
  );

  fie_leaf_station u_leaf_c1_1 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[1][0]),
    .sum_in   (return_sum[1][0]),
    .valid    (return_valid[1][1]),
    .sum      (return_sum[1][1])
  );

  fie_leaf_station u_leaf_c1_2 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[1][1]),
    .sum_in   (return_sum[1][1]),
    .valid    (return_valid[1][2]),
    .sum      (return_sum[1][2])
  );

  assign accumulate_valid[1] = return_valid[1][2];
  assign accumulate_sum[1] = return_sum[1][2];

  // cluster 2
  fie_bcast_station #(
    .LOAD_ENABLES (1)
  ) u_s1_2 (
    .clk           (clk),
    .reset_n       (domain_reset_n),
    .scan_en       (scan_en),
    .cmd_valid_in  (trunk_cmd_valid),
    .op_in         (trunk_op),
    .depth_in      (trunk_depth),
    .slot_in       (trunk_slot),
    .sample_in     (trunk_sample),
    .load_en_in    (trunk_load_en[2]),
    .load_lane_in  (trunk_load_lane),
    .load_word_in  (trunk_load_word),
    .feat_valid_in (trunk_feat_valid),
    .feat_in       (trunk_feat),
    .cmd_valid     (bcast_cmd_valid[2]),
    .op            (bcast_op[2]),
    .depth         (bcast_depth[2]),
    .slot          (bcast_slot[2]),
    .sample        (bcast_sample[2]),
    .load_en       (bcast_load_en[2]),
    .load_lane     (bcast_load_lane[2]),
    .load_word     (bcast_load_word[2]),
    .feat_valid    (bcast_feat_valid[2]),
    .feat          (bcast_feat[2])
  );

  fie_cluster u_cluster2 (
    .clk              (clk),
    .rst_n            (cluster_reset_n),
    .bcast_cmd_valid  (bcast_cmd_valid[2]),
    .bcast_op         (bcast_op[2]),
    .bcast_depth      (bcast_depth[2]),
    .bcast_slot       (bcast_slot[2]),
    .bcast_sample     (bcast_sample[2]),
    .bcast_load_en    (bcast_load_en[2]),
    .bcast_load_lane  (bcast_load_lane[2]),
    .bcast_load_word  (bcast_load_word[2]),
    .bcast_feat_valid (bcast_feat_valid[2]),
    .bcast_feat       (bcast_feat[2]),
    .leaf_valid       (leaf_valid[2]),
    .leaf_sum         (leaf_sum[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out         (scan_out[2*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  fie_leaf_station u_leaf_c2_0 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (leaf_valid[2]),
    .sum_in   (leaf_sum[2]),
    .valid    (return_valid[2][0]),
    .sum      (return_sum[2][0])
  );

  fie_leaf_station u_leaf_c2_1 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[2][0]),
    .sum_in   (return_sum[2][0]),
    .valid    (return_valid[2][1]),
    .sum      (return_sum[2][1])
  );

  fie_leaf_station u_leaf_c2_2 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[2][1]),
    .sum_in   (return_sum[2][1]),
    .valid    (return_valid[2][2]),
    .sum      (return_sum[2][2])
  );

  assign accumulate_valid[2] = return_valid[2][2];
  assign accumulate_sum[2] = return_sum[2][2];

  // cluster 3
  fie_bcast_station #(
    .LOAD_ENABLES (1)
  ) u_s1_3 (
    .clk           (clk),
    .reset_n       (domain_reset_n),
    .scan_en       (scan_en),
    .cmd_valid_in  (trunk_cmd_valid),
    .op_in         (trunk_op),
    .depth_in      (trunk_depth),
    .slot_in       (trunk_slot),
    .sample_in     (trunk_sample),
    .load_en_in    (trunk_load_en[3]),
    .load_lane_in  (trunk_load_lane),
    .load_word_in  (trunk_load_word),
    .feat_valid_in (trunk_feat_valid),
    .feat_in       (trunk_feat),
    .cmd_valid     (bcast_cmd_valid[3]),
    .op            (bcast_op[3]),
    .depth         (bcast_depth[3]),
    .slot          (bcast_slot[3]),
    .sample        (bcast_sample[3]),
    .load_en       (bcast_load_en[3]),
    .load_lane     (bcast_load_lane[3]),
    .load_word     (bcast_load_word[3]),
    .feat_valid    (bcast_feat_valid[3]),
    .feat          (bcast_feat[3])
  );

  fie_cluster u_cluster3 (
    .clk              (clk),
    .rst_n            (cluster_reset_n),
    .bcast_cmd_valid  (bcast_cmd_valid[3]),
    .bcast_op         (bcast_op[3]),
    .bcast_depth      (bcast_depth[3]),
    .bcast_slot       (bcast_slot[3]),
    .bcast_sample     (bcast_sample[3]),
    .bcast_load_en    (bcast_load_en[3]),
    .bcast_load_lane  (bcast_load_lane[3]),
    .bcast_load_word  (bcast_load_word[3]),
    .bcast_feat_valid (bcast_feat_valid[3]),
    .bcast_feat       (bcast_feat[3]),
    .leaf_valid       (leaf_valid[3]),
    .leaf_sum         (leaf_sum[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out         (scan_out[3*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  fie_leaf_station u_leaf_c3_0 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (leaf_valid[3]),
    .sum_in   (leaf_sum[3]),
    .valid    (return_valid[3][0]),
    .sum      (return_sum[3][0])
  );

  fie_leaf_station u_leaf_c3_1 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[3][0]),
    .sum_in   (return_sum[3][0]),
    .valid    (return_valid[3][1]),
    .sum      (return_sum[3][1])
  );

  fie_leaf_station u_leaf_c3_2 (
    .clk      (clk),
    .reset_n  (domain_reset_n),
    .valid_in (return_valid[3][1]),
    .sum_in   (return_sum[3][1]),
    .valid    (return_valid[3][2]),
    .sum      (return_sum[3][2])
  );

  assign accumulate_valid[3] = return_valid[3][2];
  assign accumulate_sum[3] = return_sum[3][2];

  // east block
  fie_accumulator u_accumulator (
    .clk           (clk),
    .reset_n       (domain_reset_n),
    .leaf_valid_in (accumulate_valid),
    .leaf_sum_in   (accumulate_sum),
    .base          (leaf_base),
    .tag_write     (tag_write),
    .tag_bank      (tag_bank),
    .tag_sample    (tag_sample),
    .tag_value     (tag_value),
    .score_read    (score_read),
    .score_sample  (score_sample),
    .read_word     (read_word),
    .busy          (accumulator_busy),
    .busy_set      (accumulator_busy_set),
    .busy_clear    (accumulator_busy_clear),
    .window_done   (window_done)
  );

  fie_score_out u_score_out (
    .clk              (clk),
    .port_reset_n     (reset_n),
    .reset_n          (domain_reset_n),
    .window_done      (window_done),
    .leaf_bank        (leaf_bank),
    .leaf_count       (leaf_count),
    .accumulator_busy (accumulator_busy),
    .score_read       (score_read),
    .score_sample     (score_sample),
    .read_word        (read_word),
    .scores_read      (scores_read),
    .batch_done       (batch_done),
    .batch_done_bank  (batch_done_bank),
    .score_valid      (score_valid),
    .score_ready      (score_ready),
    .score_value      (score_value),
    .score_tag        (score_tag)
  );

  // south band
  fie_ring u_ring (
    .clk              (clk),
    .reset_n          (domain_reset_n),
    .ring_reset_clk_n (ring_reset_clk_n),
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .clk_reset_ring_n (clk_reset_ring_n),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .batch_done       (batch_done),
    .error_set        (error_set),
    .shadow_enable    (shadow_enable),
    .shadow_base      (shadow_base)
  );

  // the engine's own chains are stitched by the flow
  assign scan_out[ENGINE_SCAN_CHAINS-1 -: ENGINE_OWN_SCAN_CHAINS] = '0;

endmodule
