module fie_score_out
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        reset_n,

  input  logic        window_done,
  input  logic        leaf_bank,
  input  logic [6:0]  leaf_count,

  input  logic        accumulator_busy,
  output logic        score_read,
  output logic [5:0]  score_sample,
  input  logic [63:0] read_word,

  output logic        scores_read,
  output logic        batch_done,
  output logic        batch_done_bank,

  output logic        score_valid,
  input  logic        score_ready,
  output logic [31:0] score_value,
  output logic [15:0] score_tag
);

  localparam int DEPTH = 3;

  // read sequence
  logic        reading;
  logic        read_bank;
  logic [6:0]  read_count;
  logic [5:0]  read_sample;
  logic        last_read;
  logic        return_valid;
  logic        return_last;

  // score queue
  logic [31:0] entry_value [DEPTH];
  logic [15:0] entry_tag [DEPTH];
  logic        entry_last [DEPTH];
  logic        entry_bank [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  entry_count;
  logic        head_valid;
  logic [31:0] head_value;
  logic [15:0] head_tag;
  logic        head_last;
  logic        head_bank;

  // output register
  logic        score_last;
  logic        score_bank;
  logic        take_if_ready;
  logic        take_if_stall;
  logic [1:0]  count_if_ready;
  logic [1:0]  count_if_stall;
  logic [1:0]  pointer_if_ready;
  logic [1:0]  pointer_if_stall;

  // reads wait for room, counting the read still in flight
  assign score_read = reading & !accumulator_busy & ((entry_count + {1'b0, return_valid}) < 2'(DEPTH));
  assign score_sample = read_sample;
  assign last_read = {1'b0, read_sample} == (read_count - 1'b1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      scores_read <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      scores_read <= score_read & last_read;
      return_valid <= score_read;
      if (window_done) begin
        reading <= 1'b1;
      end else if (score_read & last_read) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      read_bank <= leaf_bank;
      read_count <= leaf_count;
      read_sample <= '0;
    end else if (score_read) begin
      read_sample <= read_sample + 1'b1;
    end
    if (score_read) begin
      return_last <= last_read;
    end
  end

  // queue write, straight from the accumulator read data
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (return_valid & (write_pointer == e[1:0])) begin
        entry_value[e] <= read_word[31:0];
        entry_tag[e] <= read_bank ? read_word[63:48] : read_word[47:32];
        entry_last[e] <= return_last;
        entry_bank[e] <= read_bank;
      end
    end
  end

  assign head_valid = entry_count != '0;
  assign head_value = entry_value[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_bank = entry_bank[read_pointer];

  // next state both ways, score_ready selects last
  assign take_if_ready = head_valid;
  assign take_if_stall = head_valid & !score_valid;
  assign count_if_ready = entry_count + {1'b0, return_valid} - {1'b0, take_if_ready};
  assign count_if_stall = entry_count + {1'b0, return_valid} - {1'b0, take_if_stall};
  assign pointer_if_ready = !take_if_ready ? read_pointer : (read_pointer == 2'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign pointer_if_stall = !take_if_stall ? read_pointer : (read_pointer == 2'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= score_ready ? take_if_ready : (score_valid | take_if_stall);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      batch_done <= 1'b0;
    end else begin
      if (return_valid) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= score_ready ? pointer_if_ready : pointer_if_stall;
      entry_count <= score_ready ? count_if_ready : count_if_stall;
      batch_done <= score_ready ? (score_valid & score_last) : 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    score_value <= score_ready ? (take_if_ready ? head_value : score_value) : (take_if_stall ? head_value : score_value);
    score_tag <= score_ready ? (take_if_ready ? head_tag : score_tag) : (take_if_stall ? head_tag : score_tag);
    score_last <= score_ready ? (take_if_ready ? head_last : score_last) : (take_if_stall ? head_last : score_last);
    score_bank <= score_ready ? (take_if_ready ? head_bank : score_bank) : (take_if_stall ? head_bank : score_bank);
  end

  // the bank returns to ingest with the batch's last score
  always_ff @(posedge clk) begin
    if (score_valid & score_last) begin
      batch_done_bank <= score_bank;
    end
  end

endmodule
