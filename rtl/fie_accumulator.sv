module fie_accumulator
  import fie_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic [3:0]                    leaf_valid_in,
  input  logic [3:0][LEAF_SUM_BITS-1:0] leaf_sum_in,
  input  logic [31:0]                   base,

  input  logic                          tag_write,
  input  logic                          tag_bank,
  input  logic [5:0]                    tag_sample,
  input  logic [15:0]                   tag_value,

  input  logic                          score_read,
  input  logic [5:0]                    score_sample,
  output logic [63:0]                   read_word,

  output logic                          busy,
  output logic                          busy_set,
  output logic                          busy_clear,
  output logic                          window_done
);

  localparam logic [ITEM_BITS-1:0] LAST_ITEM = ITEM_BITS'(PASS_ITEMS - 1);
  localparam int PAIR_BITS = LEAF_SUM_BITS + 1;
  localparam int TOTAL_BITS = LEAF_SUM_BITS + 2;

  logic [ITEM_BITS-1:0]                item_count;

  logic                                input_valid;
  logic [ITEM_BITS-1:0]                input_item;
  logic [3:0][LEAF_SUM_BITS-1:0]       input_sum;

  logic                                pair_valid;
  logic [ITEM_BITS-1:0]                pair_item;
  logic signed [PAIR_BITS-1:0]         pair_low;
  logic signed [PAIR_BITS-1:0]         pair_high;

  logic                                total_valid;
  logic [ITEM_BITS-1:0]                total_item;
  logic signed [TOTAL_BITS-1:0]        total;
  logic [31:0]                         old_score;

  logic                                sum_valid;
  logic [ITEM_BITS-1:0]                sum_item;
  logic [31:0]                         sum_score;

  logic                                tag_write_q;
  logic                                tag_bank_q;
  logic [5:0]                          tag_sample_q;
  logic [15:0]                         tag_value_q;

  logic                                accumulate_read;
  logic                                window_end;

  logic                                rf_ren;
  logic [5:0]                          rf_raddr;
  logic                                rf_wen;
  logic [5:0]                          rf_waddr;
  logic [63:0]                         rf_wdata;
  logic [63:0]                         rf_wmask;

  // input register, items in issue order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_count <= '0;
      input_valid <= 1'b0;
    end else begin
      input_valid <= leaf_valid_in[0];
      if (leaf_valid_in[0]) begin
        item_count <= item_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_valid_in[0]) begin
      input_item <= item_count;
    end
    for (int c = 0; c < 4; c++) begin
      if (leaf_valid_in[c]) begin
        input_sum[c] <= leaf_sum_in[c];
      end
    end
  end

  // pair sums, and the read of the running score
  assign accumulate_read = input_valid & (input_item[ITEM_BITS-1:6] != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      pair_item <= input_item;
      pair_low <= PAIR_BITS'(signed'(input_sum[0])) + PAIR_BITS'(signed'(input_sum[1]));
      pair_high <= PAIR_BITS'(signed'(input_sum[2])) + PAIR_BITS'(signed'(input_sum[3]));
    end
  end

  // four-way sum, read data registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      total_item <= pair_item;
      total <= TOTAL_BITS'(pair_low) + TOTAL_BITS'(pair_high);
      old_score <= read_word[31:0];
    end
  end

  // score add, slot 0 starts from the batch's base
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      sum_item <= total_item;
      if (total_item[ITEM_BITS-1:6] == '0) begin
        sum_score <= base + 32'(total);
      end else begin
        sum_score <= old_score + 32'(total);
      end
    end
  end

  // busy window, first slot-0 sum in the input register to the last slot write
  // busy_set and busy_clear come straight from registers, so that the ingest
  // keeps its own copy of busy beside the feature buffer (see fie_ingest).
  assign window_end = sum_valid & (sum_item == LAST_ITEM);
  assign busy_set = leaf_valid_in[0] & (item_count == '0);
  assign busy_clear = window_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_done <= window_end;
      if (busy_set) begin
        busy <= 1'b1;
      end else if (busy_clear) begin
        busy <= 1'b0;
      end
    end
  end

  // tag writes, registered beside the memory
  // The ingest lies at the far end of the strip, so its tag write is
  // registered here and reaches the memory a cycle later. The ingest writes
  // only while busy is low, so a registered write lands at the latest in the
  // first cycle of a busy window, three cycles ahead of the window's first
  // sum write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_write_q <= 1'b0;
    end else begin
      tag_write_q <= tag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write) begin
      tag_bank_q <= tag_bank;
      tag_sample_q <= tag_sample;
      tag_value_q <= tag_value;
    end
  end

  // port arbitration
  // The accumulation owns the read port inside its window. The write port
  // goes to a sum whenever there is one, which happens only inside the window.
  always_comb begin
    if (busy) begin
      rf_ren = accumulate_read;
      rf_raddr = input_item[5:0];
    end else begin
      rf_ren = score_read;
      rf_raddr = score_sample;
    end
    if (sum_valid) begin
      rf_wen = 1'b1;
      rf_waddr = sum_item[5:0];
      rf_wdata = {32'h0, sum_score};
      rf_wmask = {32'h0, 32'hffff_ffff};
    end else begin
      rf_wen = tag_write_q;
      rf_waddr = tag_sample_q;
      rf_wdata = {tag_value_q, tag_value_q, 32'h0};
      rf_wmask = tag_bank_q ? {16'hffff, 48'h0} : {16'h0, 16'hffff, 32'h0};
    end
  end

  fie_rf_64x64 u_scores (
    .clk   (clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (read_word),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .wmask (rf_wmask)
  );

endmodule
