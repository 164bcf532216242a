module fie_ingest
  import fie_pkg::*;
(
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_kind,
  input  logic [15:0]  in_tag,
  input  logic         in_last,

  output logic         write_low,
  output logic         write_high,
  output logic         write_bank,
  output logic [5:0]   write_sample,
  output logic [255:0] write_data,

  input  logic         accumulator_busy_set,
  input  logic         accumulator_busy_clear,
  output logic         tag_write,
  output logic         tag_bank,
  output logic [5:0]   tag_sample,
  output logic [15:0]  tag_value,

  output logic         close_valid,
  output logic         close_bank,
  output logic [6:0]   close_count,

  output logic         load_request,
  input  logic         load_ready,
  output logic [10:0]  load_destination,

  input  logic         batch_done,
  input  logic         batch_done_bank,

  output logic [1:0]   error_set
);

  localparam int DEPTH = 2;

  // beat queue, written straight from the port
  logic [255:0] entry_data [DEPTH];
  logic [15:0]  entry_tag [DEPTH];
  logic         entry_kind [DEPTH];
  logic         entry_last [DEPTH];

  logic         arrival_valid;
  logic         arrival_ready;
  logic         arrival_second;
  logic         commit;
  logic         write_pointer;
  logic         write_index;
  logic         read_pointer;
  logic [1:0]   entry_count;
  logic [1:0]   entry_count_next;

  // head of the queue
  logic         head_valid;
  logic         head_second;
  logic         head_kind;
  logic         head_last;
  logic         first_beat;
  logic         second_beat;
  logic         model_word;
  logic         pop;

  // bank fill
  logic         fill_bank;
  logic [6:0]   fill_count;
  logic [1:0]   bank_busy;
  logic         bank_free;

  // the accumulator's busy window, as a copy of its register
  // The accumulator lies at the far end of the strip. Its busy register used
  // to feed the tag write, the pop and the feature buffer's write enable
  // here, a path across the strip with logic on both ends. This copy is
  // updated from the same set and clear terms, so it equals the accumulator's
  // register in every cycle, and only the set and clear terms cross the strip.
  // Synthesis keeps it apart from the accumulator's register (KEEP_APART).
  logic         accumulator_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator_busy <= 1'b0;
    end else if (accumulator_busy_set) begin
      accumulator_busy <= 1'b1;
    end else if (accumulator_busy_clear) begin
      accumulator_busy <= 1'b0;
    end
  end

  // port side
  assign commit = arrival_valid & arrival_ready;
  assign write_index = write_pointer ^ commit;

  // the free entry loads on in_ready alone, so in_valid reaches nothing but a flip-flop.
  // a beat that was not valid is never committed and is overwritten by the next one.
  // The entries load through plain enables on the ungated clock. Behind clock
  // gates their clock came 125 ps after the registers' mean at FF and 46 ps
  // before it at SS, and the hold padding that in_data then needed at FF did
  // not fit its setup window at SS.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         load;
    logic [255:0] data;
    logic [15:0]  tag;
    logic         kind;
    logic         last;

    assign load = in_ready & (write_index == i[0]);

    always_ff @(posedge clk) begin
      if (load) begin
        data <= in_data;
        tag <= in_tag;
        kind <= in_kind;
        last <= in_last;
      end
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
    assign entry_kind[i] = kind;
    assign entry_last[i] = last;
  end

  // in_valid goes straight into a register and is qualified a cycle later
  always_ff @(posedge clk) begin
    arrival_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & ((entry_count_next + {1'b0, in_ready}) < 2'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= '0;
    end else begin
      arrival_ready <= in_ready;
      write_pointer <= write_index;
      read_pointer <= read_pointer ^ pop;
      entry_count <= entry_count_next;
    end
  end

  assign entry_count_next = entry_count + {1'b0, commit} - {1'b0, pop};

  // error flags, by the beat position at acceptance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_second <= 1'b0;
      error_set <= '0;
    end else begin
      error_set <= '0;
      if (commit) begin
        error_set[0] <= !arrival_second & !entry_kind[write_pointer] & entry_last[write_pointer];
        error_set[1] <= arrival_second & entry_kind[write_pointer];
        if (arrival_second) begin
          arrival_second <= 1'b0;
        end else if (!entry_kind[write_pointer]) begin
          arrival_second <= 1'b1;
        end
      end
    end
  end

  // head decode
  assign head_valid = (entry_count != '0) | commit;
  assign head_kind = entry_kind[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign first_beat = head_valid & !head_second & !head_kind;
  assign second_beat = head_valid & head_second;
  assign model_word = head_valid & !head_second & head_kind;

  assign bank_free = !bank_busy[fill_bank];

  always_comb begin
    write_low = 1'b0;
    write_high = 1'b0;
    tag_write = 1'b0;
    load_request = 1'b0;
    close_valid = 1'b0;
    close_count = fill_count;
    pop = 1'b0;
    if (first_beat) begin
      // the tag write and the low half go together, so both wait for the accumulator
      write_low = bank_free & !accumulator_busy;
      tag_write = write_low;
      pop = write_low;
    end else if (second_beat) begin
      write_high = 1'b1;
      pop = 1'b1;
      close_valid = head_last | (fill_count == 7'd63);
      close_count = fill_count + 1'b1;
    end else if (model_word) begin
      if (fill_count != '0) begin
        close_valid = 1'b1;
      end else begin
        load_request = bank_busy == '0;
        pop = load_request & load_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_second <= 1'b0;
    end else if (pop) begin
      head_second <= first_beat;
    end
  end

  // bank ownership
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_bank <= 1'b0;
      fill_count <= '0;
      bank_busy <= '0;
    end else begin
      if (close_valid) begin
        fill_bank <= !fill_bank;
        fill_count <= '0;
      end else if (second_beat) begin
        fill_count <= fill_count + 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (close_valid & (fill_bank == b[0])) begin
          bank_busy[b] <= 1'b1;
        end else if (batch_done & (batch_done_bank == b[0])) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  assign close_bank = fill_bank;

  // outputs taken from the head
  assign write_bank = fill_bank;
  assign write_sample = fill_count[5:0];
  assign write_data = entry_data[read_pointer];
  assign tag_bank = fill_bank;
  assign tag_sample = fill_count[5:0];
  assign tag_value = entry_tag[read_pointer];
  assign load_destination = entry_tag[read_pointer][10:0];

endmodule
