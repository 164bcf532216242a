`timescale 1ns/1ps

module fie_engine_tb;

  localparam int SAMPLES = 512;
  localparam int WORDS = 2048;
  localparam int BATCH = 64;
  localparam int BATCH_CYCLES = 3584;
  localparam int MAX_BATCHES = 2048;
  localparam int MAX_CONFIGS = 1024;
  localparam int MODEL_A = 0;
  localparam int MODEL_B = 1;
  localparam realtime RESET_NS = 50.0;
  localparam realtime NEVER = 1.0e15;

  typedef enum int {
    DISABLED,
    UNKNOWN,
    ENABLED
  } enable_t;

  typedef enum int {
    CHAIN_ZERO,
    CHAIN_SHIFTED,
    CHAIN_UPDATED
  } chain_t;

  typedef struct {
    bit kind;
    logic [255:0] data;
    logic [15:0] tag;
    bit last;
    bit second;
    int sample;
    int model;
    longint not_before;
  } beat_t;

  typedef struct {
    logic [15:0] tag;
    int sample;
    int model;
    int batch;
  } expect_t;

  // engine ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic in_kind;
  logic [15:0] in_tag;
  logic in_last;
  logic score_valid;
  logic score_ready;
  logic [31:0] score_value;
  logic [15:0] score_tag;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_out;
  logic ring_shift;
  logic ring_update;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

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

  // test data
  logic [271:0] model_a [WORDS];
  logic [271:0] model_b [WORDS];
  logic [255:0] words_a [WORDS];
  logic [511:0] samples [SAMPLES];
  logic [31:0] sums_a [SAMPLES];
  logic [31:0] sums_b [SAMPLES];
  int delta_words;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  realtime clk_start;
  bit clocks_on = 0;
  logic [63:0] prng;

  // failures
  int failures;
  int checked_scores;

  // clk-domain bookkeeping
  longint cycle;
  realtime edge_time;
  logic rst_at_edge;
  bit reset_seen;
  int reset_edges;
  int edges_in_reset;
  int edges_since_reset;
  enable_t enable_state;
  realtime disable_due;
  bit ready_seen;
  bit valid_seen;
  logic [31:0] value_seen;
  logic [15:0] tag_seen;
  int valid_percent;
  int ready_percent;
  bit ready_after_valid;
  bit score_hold;
  int hold_last_of;
  beat_t beats[$];
  expect_t expected[$];

  // bench copy of the ingest state
  int position;
  logic [15:0] first_tag;
  int bank_fill;
  int open_batch;
  int batch_total;
  int model_now;
  int next_sample;
  int done_since_reset;
  realtime rst_release;

  // batches by number
  realtime batch_close_lo [MAX_BATCHES];
  realtime batch_closed_at [MAX_BATCHES];
  realtime batch_first_at [MAX_BATCHES];
  realtime batch_last_at [MAX_BATCHES];
  int batch_samples [MAX_BATCHES];
  int batch_scored [MAX_BATCHES];
  int batch_config [MAX_BATCHES];
  bit batch_closed [MAX_BATCHES];
  int last_config;

  // shadow history: every configuration the clk domain may hold, in order
  realtime config_at [MAX_CONFIGS];
  realtime config_lag [MAX_CONFIGS];
  logic [31:0] config_base [MAX_CONFIGS];
  bit config_enable [MAX_CONFIGS];
  int configs;

  // ring-domain bookkeeping
  chain_t chain_state;
  logic [63:0] chain_word;
  logic [32:0] chain_config;
  realtime capture_at;
  realtime ring_exit;
  bit ring_in_reset;
  int updates_since_ring_reset;
  int last_count;
  logic [1:0] last_errors;
  realtime batch_ends[$];
  realtime ring_exits[$];
  realtime ring_falls[$];
  realtime reset_falls[$];
  realtime rst_falls[$];
  realtime error_events_0[$];
  realtime error_events_1[$];

  // random numbers
  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0] ^ prng[63:32];
  endfunction

  function automatic int below(int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // reporting
  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("ERROR %0t ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic longint cycle_at(realtime when);
    return longint'((when - clk_start) / period_ns + 0.5);
  endfunction

  task automatic finish_run();
    if (failures == 0 && expected.size() == 0 && beats.size() == 0) begin
      $display("%0d scores checked, %0d batches", checked_scores, batch_total);
      $display("BENCH PASS");
    end
    else begin
      $display("%0d scores checked, %0d failures, %0d scores and %0d beats left", checked_scores, failures, expected.size(), beats.size());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // test data files
  task automatic read_cases();
    bit seen [WORDS];
    for (int i = 0; i < WORDS; i++) begin
      model_a[i] = '1;
      model_b[i] = '1;
      seen[i] = 0;
    end
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] = '1;
      sums_a[i] = 32'h8000_0000;
      sums_b[i] = 32'h8000_0000;
    end
    $readmemh("tests/cases/model_a.hex", model_a);
    $readmemh("tests/cases/model_b.hex", model_b);
    $readmemh("tests/cases/samples.hex", samples);
    $readmemh("tests/cases/sums_a.hex", sums_a);
    $readmemh("tests/cases/sums_b.hex", sums_b);
    for (int i = 0; i < WORDS; i++) begin
      if (model_a[i] == '1) begin
        fail($sformatf("model_a.hex ends at word %0d", i));
        break;
      end
      if (seen[model_a[i][266:256]])
        fail($sformatf("model_a.hex writes word %0d twice", model_a[i][266:256]));
      seen[model_a[i][266:256]] = 1;
      words_a[model_a[i][266:256]] = model_a[i][255:0];
    end
    delta_words = 0;
    while (delta_words < WORDS && model_b[delta_words] != '1)
      delta_words++;
    if (delta_words == 0)
      fail("model_b.hex holds no word");
    if (samples[SAMPLES - 1] == '1 || sums_a[SAMPLES - 1] == 32'h8000_0000 || sums_b[SAMPLES - 1] == 32'h8000_0000)
      fail("sample or sum file is short");
  endtask

  // clocks
  initial begin
    clk = 0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    wait (clocks_on);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
    rst_at_edge = rst_n;
  end

  // configuration history
  function automatic void add_config(realtime when, realtime lag, logic [31:0] base, bit enable);
    if (configs >= MAX_CONFIGS) begin
      fail("bench: configuration history full");
      return;
    end
    config_at[configs] = when;
    config_lag[configs] = lag;
    config_base[configs] = base;
    config_enable[configs] = enable;
    configs++;
  endfunction

  function automatic realtime config_end(int index);
    if (index + 1 >= configs)
      return NEVER;
    return config_at[index + 1] + config_lag[index + 1];
  endfunction

  // batches
  function automatic void open_new_batch();
    if (batch_total >= MAX_BATCHES) begin
      fail("bench: batch table full");
      return;
    end
    open_batch = batch_total;
    batch_total++;
    batch_samples[open_batch] = 0;
    batch_scored[open_batch] = 0;
    batch_config[open_batch] = -1;
    batch_closed[open_batch] = 0;
    batch_close_lo[open_batch] = 0.0;
    batch_closed_at[open_batch] = 0.0;
    batch_first_at[open_batch] = 0.0;
    batch_last_at[open_batch] = 0.0;
  endfunction

  function automatic void close_batch();
    batch_closed[open_batch] = 1;
    batch_closed_at[open_batch] = edge_time;
    open_batch = -1;
    bank_fill = 0;
  endfunction

  // a beat taken at the edge just passed
  function automatic void accept(beat_t beat);
    if (enable_state == DISABLED)
      fail("beat taken while the engine must be disabled");
    if (position == 0 && beat.kind) begin
      if (bank_fill > 0)
        close_batch();
      return;
    end
    if (position == 0) begin
      if (beat.second)
        fail("bench: second beat queued at position 0");
      if (beat.last)
        error_events_0.push_back(edge_time);
      first_tag = beat.tag;
      position = 1;
      return;
    end
    if (!beat.second)
      fail("bench: first beat queued at position 1");
    if (beat.kind)
      error_events_1.push_back(edge_time);
    if (open_batch < 0)
      open_new_batch();
    expected.push_back('{tag: first_tag, sample: beat.sample, model: beat.model, batch: open_batch});
    batch_samples[open_batch]++;
    batch_close_lo[open_batch] = edge_time;
    bank_fill++;
    position = 0;
    if (beat.last || bank_fill == BATCH)
      close_batch();
  endfunction

  function automatic logic [31:0] leaf_sum(expect_t item);
    return item.model == MODEL_B ? sums_b[item.sample] : sums_a[item.sample];
  endfunction

  // the base a batch took, chosen at its first score among the configurations it could have met
  function automatic int choose_config(int batch, logic [31:0] value, logic [31:0] total);
    realtime window_low;
    realtime window_high;
    string seen_bases;
    window_low = batch_close_lo[batch];
    window_high = edge_time - BATCH_CYCLES * period_ns;
    seen_bases = "";
    for (int index = last_config; index < configs; index++) begin
      if (config_at[index] > window_high)
        break;
      if (!config_enable[index] || config_end(index) < window_low)
        continue;
      seen_bases = {seen_bases, $sformatf(" %08h", config_base[index])};
      if (config_base[index] + total == value)
        return index;
    end
    fail($sformatf("batch %0d: score %08h matches no base score it could have taken (leaf sum %08h, bases%s)", batch, value, total, seen_bases.len() > 0 ? seen_bases : " none"));
    return -2;
  endfunction

  // a score taken at the edge just passed
  function automatic void take_score(logic [31:0] value, logic [15:0] tag);
    expect_t item;
    int batch;
    logic [31:0] total;
    logic [31:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("score %08h tag %04h with no sample waiting", value, tag));
      return;
    end
    item = expected.pop_front();
    batch = item.batch;
    total = leaf_sum(item);
    checked_scores++;
    if (!batch_closed[batch])
      fail($sformatf("batch %0d scored while its bank is still open", batch));
    if (batch_scored[batch] == 0) begin
      batch_first_at[batch] = edge_time;
      if (batch_config[batch] == -1) begin
        batch_config[batch] = choose_config(batch, value, total);
        if (batch_config[batch] >= 0)
          last_config = batch_config[batch];
      end
    end
    if (tag != item.tag)
      fail($sformatf("batch %0d sample %0d: tag %04h, expected %04h", batch, batch_scored[batch], tag, item.tag));
    if (batch_config[batch] >= 0) begin
      want = config_base[batch_config[batch]] + total;
      if (value != want)
        fail($sformatf("batch %0d sample %0d (pool %0d, model %0d): score %08h, expected %08h with base %08h", batch, batch_scored[batch], item.sample, item.model, value, want, config_base[batch_config[batch]]));
    end
    batch_scored[batch]++;
    if (batch_scored[batch] == batch_samples[batch] && batch_closed[batch]) begin
      batch_last_at[batch] = edge_time;
      batch_ends.push_back(edge_time);
      done_since_reset++;
    end
  endfunction

  // rst_n seen low at the edge just passed: everything in the clk domain is dropped
  function automatic void drop_clk_domain();
    reset_edges = 0;
    edges_since_reset = 0;
    expected.delete();
    open_batch = -1;
    bank_fill = 0;
    position = 0;
    done_since_reset = 0;
    if (beats.size() > 0 && beats[0].second)
      void'(beats.pop_front());
  endfunction

  function automatic bit hold_score();
    int batch;
    if (score_hold)
      return 1;
    if (hold_last_of < 0 || expected.size() == 0)
      return 0;
    batch = expected[0].batch;
    return batch == hold_last_of && batch_closed[batch] && batch_scored[batch] == batch_samples[batch] - 1;
  endfunction

  // port process: transfers of the edge just passed, output checks, then the next inputs
  always @(negedge clk) begin
    bit accepted;
    bit present;
    if (clocks_on && cycle > 0) begin
      accepted = 0;
      if (!rst_at_edge) begin
        if (!reset_seen)
          drop_clk_domain();
        reset_seen = 1;
        enable_state = DISABLED;
        reset_edges++;
        edges_in_reset++;
      end
      else begin
        reset_seen = 0;
        edges_in_reset = 0;
        if (reset_edges > 0)
          edges_since_reset++;
        if (in_valid && ready_seen) begin
          accepted = 1;
          if (beats.size() == 0)
            fail("bench: beat taken from an empty queue");
          else
            accept(beats.pop_front());
        end
        if (valid_seen && score_ready)
          take_score(value_seen, tag_seen);
        else if (valid_seen && (!score_valid || score_value != value_seen || score_tag != tag_seen))
          fail($sformatf("score %08h tag %04h changed to valid %0b %08h %04h while score_ready was low", value_seen, tag_seen, score_valid, score_value, score_tag));
      end
      if (enable_state == UNKNOWN && disable_due > 0.0 && $realtime >= disable_due) begin
        enable_state = DISABLED;
        disable_due = 0.0;
      end
      // the ports clear at the third edge with rst_n low, so as sampled they may be high up to that edge
      if (enable_state == DISABLED && in_ready && !(edges_in_reset > 0 && edges_in_reset <= 2))
        fail($sformatf("in_ready high while the engine must be disabled (%0d edges with rst_n low and %0d since, %0d ring resets)", reset_edges, edges_since_reset, ring_falls.size()));
      if (score_valid && expected.size() == 0 && !(edges_in_reset > 0 && edges_in_reset <= 2))
        fail($sformatf("score_valid with no sample waiting (value %08h tag %04h)", score_value, score_tag));
      ready_seen = in_ready;
      valid_seen = score_valid;
      value_seen = score_value;
      tag_seen = score_tag;

      // next ingest beat, held until taken
      present = 0;
      if (beats.size() > 0) begin
        if (in_valid && !accepted)
          present = 1;
        else if (cycle + 1 >= beats[0].not_before && (valid_percent >= 100 || below(100) < valid_percent))
          present = 1;
      end
      if (present) begin
        in_valid <= 1;
        in_data <= beats[0].data;
        in_kind <= beats[0].kind;
        in_tag <= beats[0].tag;
        in_last <= beats[0].last;
      end
      else begin
        in_valid <= 0;
        in_data <= random256();
        in_kind <= random32() % 2;
        in_tag <= random32();
        in_last <= random32() % 2;
      end

      // next score_ready
      if (hold_score())
        score_ready <= 0;
      else
        score_ready <= (ready_percent >= 100 || below(100) < ready_percent) && (!ready_after_valid || score_valid);
    end
  end

  // queueing work for the host
  function automatic logic [15:0] new_tag();
    return random32();
  endfunction

  function automatic void push_beat(bit kind, logic [255:0] data, logic [15:0] tag, bit last, bit second, int sample, longint not_before);
    beats.push_back('{kind: kind, data: data, tag: tag, last: last, second: second, sample: sample, model: model_now, not_before: not_before});
  endfunction

  function automatic void push_sample(int sample, bit last, bit first_last = 0, bit second_kind = 0, longint not_before = 0);
    logic [15:0] junk;
    junk = random32();
    push_beat(0, samples[sample][255:0], new_tag(), first_last, 0, sample, not_before);
    push_beat(second_kind, samples[sample][511:256], junk, last, 1, sample, 0);
  endfunction

  function automatic int pick_sample();
    next_sample = (next_sample + 1) % SAMPLES;
    return next_sample;
  endfunction

  function automatic void push_batch(int count, bit last);
    for (int i = 0; i < count; i++)
      push_sample(pick_sample(), last && i == count - 1);
  endfunction

  function automatic void push_model_a();
    for (int i = 0; i < WORDS; i++)
      push_beat(1, model_a[i][255:0], model_a[i][271:256], 0, 0, -1, 0);
    model_now = MODEL_A;
  endfunction

  function automatic void push_model_b();
    for (int i = 0; i < delta_words; i++)
      push_beat(1, model_b[i][255:0], model_b[i][271:256], 0, 0, -1, 0);
    model_now = MODEL_B;
  endfunction

  // back to model A on the words that B changed
  function automatic void push_model_a_back();
    logic [10:0] place;
    for (int i = 0; i < delta_words; i++) begin
      place = model_b[i][266:256];
      push_beat(1, words_a[place], {random32() % 32, place}, 0, 0, -1, 0);
    end
    model_now = MODEL_A;
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (beats.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingest stalled: %0d beats not taken after %0d cycles", beats.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    int scored;
    waited = 0;
    scored = checked_scores;
    while (beats.size() > 0 || expected.size() > 0) begin
      @(negedge clk);
      waited++;
      if (checked_scores != scored || (beats.size() > 0 && !in_valid)) begin
        scored = checked_scores;
        waited = 0;
      end
      if (waited > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d scores and %0d beats outstanding", limit, expected.size(), beats.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_closed(int batch, int limit = 20000);
    int waited;
    waited = 0;
    while (batch >= batch_total || !batch_closed[batch]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("batch %0d not closed in %0d cycles", batch, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_first_score(int batch, int limit = 20000);
    int waited;
    waited = 0;
    while (batch >= batch_total || batch_scored[batch] == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("batch %0d gave no score in %0d cycles", batch, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_batch_done(int batch, int limit = 20000);
    int waited;
    waited = 0;
    while (batch >= batch_total || !batch_closed[batch] || batch_scored[batch] < batch_samples[batch]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("batch %0d not finished in %0d cycles", batch, limit));
        finish_run();
      end
    end
  endtask

  function automatic void show_batches(int from);
    for (int batch = from; batch < batch_total; batch++)
      $display("batch %0d: %0d samples, closed at cycle %0d, scores from %0d to %0d, base %08h", batch, batch_samples[batch], cycle_at(batch_closed_at[batch]), cycle_at(batch_first_at[batch]), cycle_at(batch_last_at[batch]), batch_config[batch] >= 0 ? config_base[batch_config[batch]] : 32'hx);
  endfunction

  // status expected at a capture: batches counted and error flags
  function automatic void count_range(realtime at, output int low, output int high);
    realtime exit_time;
    exit_time = 0.0;
    foreach (ring_exits[i])
      if (ring_falls[i] <= at)
        exit_time = ring_exits[i];
    low = 0;
    high = 0;
    foreach (batch_ends[i]) begin
      realtime done;
      bit unsure;
      done = batch_ends[i];
      if (done > at || done <= exit_time - 30.0)
        continue;
      high++;
      unsure = done <= exit_time + 10.0 || done > at - 50.0;
      foreach (rst_falls[j])
        if (done <= rst_falls[j] && done > rst_falls[j] - 60.0)
          unsure = 1;
      if (!unsure)
        low++;
    end
  endfunction

  function automatic void error_range(realtime at, int flag, output bit must, output bit may);
    realtime events[$];
    if (flag == 0)
      events = error_events_0;
    else
      events = error_events_1;
    must = 0;
    may = 0;
    foreach (events[i]) begin
      bit cleared;
      bit cleared_early;
      if (events[i] > at)
        continue;
      cleared = 0;
      cleared_early = 0;
      foreach (reset_falls[j]) begin
        if (reset_falls[j] >= events[i] && reset_falls[j] <= at)
          cleared = 1;
        if (reset_falls[j] >= events[i] && reset_falls[j] <= at - 60.0)
          cleared_early = 1;
      end
      if (!cleared_early)
        may = 1;
      if (!cleared && events[i] <= at - 60.0)
        must = 1;
    end
  endfunction

  function automatic void check_chain(logic [63:0] seen);
    int low;
    int high;
    bit must;
    bit may;
    case (chain_state)
      CHAIN_ZERO: begin
        if (seen != 0)
          fail($sformatf("ring read %016h after a ring reset, expected zero", seen));
      end
      CHAIN_SHIFTED: begin
        if (seen != chain_word)
          fail($sformatf("ring read %016h, expected the word shifted in %016h", seen, chain_word));
      end
      default: begin
        if (seen[32:0] != chain_config)
          fail($sformatf("ring read configuration %09h, expected %09h", seen[32:0], chain_config));
        if (seen[39:33] != 0 || seen[63:58] != 0)
          fail($sformatf("ring read %016h, reserved bits not zero", seen));
        count_range(capture_at, low, high);
        last_count = seen[55:40];
        last_errors = seen[57:56];
        if (seen[55:40] < low || seen[55:40] > high)
          fail($sformatf("batch_count %0d captured at %0t ns, expected %0d to %0d", seen[55:40], capture_at, low, high));
        error_range(capture_at, 0, must, may);
        if ((must && !seen[56]) || (!may && seen[56]))
          fail($sformatf("error flag 0 captured as %0b at %0t ns", seen[56], capture_at));
        error_range(capture_at, 1, must, may);
        if ((must && !seen[57]) || (!may && seen[57]))
          fail($sformatf("error flag 1 captured as %0b at %0t ns", seen[57], capture_at));
        $display("%0t ns: status batch_count %0d (expected %0d to %0d), errors %02b", $realtime, seen[55:40], low, high, seen[57:56]);
      end
    endcase
  endfunction

  // ring access, driven on the falling edge of ring_clk
  task automatic ring_shift_word(logic [63:0] word);
    logic [63:0] seen;
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      seen[i] = ring_out;
      ring_in = word[i];
      ring_shift = 1;
    end
    @(negedge ring_clk);
    ring_shift = 0;
    ring_in = random32() % 2;
    check_chain(seen);
    chain_state = CHAIN_SHIFTED;
    chain_word = word;
  endtask

  function automatic void record_update(realtime at);
    logic [32:0] taken;
    if (ring_in_reset || at < ring_exit || !rst_n || at < rst_release + 8.0 * period_ns) begin
      fail("bench: ring update while a reset is in progress");
      return;
    end
    case (chain_state)
      CHAIN_SHIFTED: taken = chain_word[32:0];
      CHAIN_UPDATED: taken = chain_config;
      default: taken = 0;
    endcase
    chain_state = CHAIN_UPDATED;
    chain_config = taken;
    capture_at = at;
    updates_since_ring_reset++;
    add_config(at, 9.0 * period_ns, taken[31:0], taken[32]);
    if (taken[32]) begin
      enable_state = ENABLED;
      disable_due = 0.0;
    end
    else begin
      enable_state = UNKNOWN;
      disable_due = at + 12.0 * period_ns;
    end
  endfunction

  // returns at the ring_clk edge that takes the update
  task automatic ring_update_edge();
    @(negedge ring_clk);
    ring_update = 1;
    @(posedge ring_clk);
    record_update($realtime);
    fork
      begin
        @(negedge ring_clk);
        ring_update = 0;
      end
    join_none
  endtask

  task automatic ring_update_pulse();
    ring_update_edge();
    @(negedge ring_clk);
  endtask

  function automatic realtime next_ring_edge(realtime at);
    realtime first;
    longint count;
    first = clk_start + ring_phase_ns + ring_period_ns / 2.0;
    if (at <= first)
      return first;
    count = longint'((at - first) / ring_period_ns);
    if (first + count * ring_period_ns < at)
      count++;
    return first + count * ring_period_ns;
  endfunction

  // update taken at the ring_clk edge given
  task automatic ring_update_at(realtime at);
    @(negedge ring_clk);
    while ($realtime + ring_period_ns / 2.0 < at - 0.01)
      @(negedge ring_clk);
    ring_update = 1;
    @(posedge ring_clk);
    record_update($realtime);
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  function automatic logic [63:0] config_word(logic [31:0] base, bit enable);
    logic [31:0] junk;
    junk = random32();
    return {junk[30:0], enable, base};
  endfunction

  task automatic configure(logic [31:0] base, bit enable = 1);
    ring_shift_word(config_word(base, enable));
    ring_update_pulse();
  endtask

  // status of this moment: capture, then shift the same configuration back in
  task automatic read_status(int settle = 100);
    logic [32:0] keep;
    logic [31:0] junk;
    wait_cycles(settle);
    ring_update_pulse();
    keep = chain_config;
    junk = random32();
    ring_shift_word({junk[30:0], keep});
  endtask

  // resets, 50 ns each
  function automatic void rst_start();
    rst_n = 0;
    reset_falls.push_back($realtime);
    rst_falls.push_back($realtime);
  endfunction

  function automatic void rst_end();
    rst_n = 1;
    rst_release = $realtime;
  endfunction

  function automatic void ring_reset_start();
    ring_rst_n = 0;
    ring_in_reset = 1;
    ring_falls.push_back($realtime);
    reset_falls.push_back($realtime);
    ring_exits.push_back(NEVER);
    ring_exit = NEVER;
    if (enable_state != DISABLED)
      enable_state = UNKNOWN;
    disable_due = 0.0;
    add_config($realtime, RESET_NS, 0, 0);
  endfunction

  function automatic void ring_reset_end();
    ring_rst_n = 1;
    ring_in_reset = 0;
    enable_state = DISABLED;
    chain_state = CHAIN_ZERO;
    updates_since_ring_reset = 0;
  endfunction

  function automatic void set_ring_exit(realtime at);
    ring_exit = at;
    ring_exits[ring_exits.size() - 1] = at;
  endfunction

  // for a release at any point, the fourth edge is safely past the exit
  task automatic ring_exit_mark();
    repeat (4) @(posedge ring_clk);
    set_ring_exit($realtime);
  endtask

  task automatic rst_pulse(realtime offset = 0.3);
    @(posedge clk);
    #(offset * period_ns);
    rst_start();
    #(RESET_NS);
    rst_end();
  endtask

  // ring_rst_n alone from a falling ring_clk edge, so the release is half a ring period before an edge
  task automatic ring_rst_pulse();
    @(negedge ring_clk);
    ring_reset_start();
    #(RESET_NS - 0.5);
    if (ring_out !== 0)
      fail("ring_out not zero in ring reset");
    #(0.5);
    ring_reset_end();
    set_ring_exit($realtime + ring_period_ns / 2.0 + 2.0 * ring_period_ns);
  endtask

  task automatic both_pulse();
    rst_start();
    ring_reset_start();
    #(RESET_NS);
    rst_end();
    ring_reset_end();
    ring_exit_mark();
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // bring-up: both resets, enable, model A
  task automatic bring_up(logic [31:0] base);
    #(60.0);
    @(negedge ring_clk);
    ring_reset_end();
    set_ring_exit($realtime + ring_period_ns / 2.0 + 2.0 * ring_period_ns);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_end();
    repeat (4) @(posedge ring_clk);
    configure(base);
    push_model_a();
    wait_sent();
  endtask

  // workload: back-to-back full batches with the host never stalling
  task automatic test_workload();
    int first;
    longint gap;
    longint worst;
    longint latency;
    bring_up(32'h7fff_c000);
    first = batch_total;
    for (int i = 0; i < 6; i++)
      push_batch(BATCH, 0);
    wait_idle();
    latency = cycle_at(batch_first_at[first]) - cycle_at(batch_closed_at[first]);
    $display("first score %0d cycles after the bank closed", latency);
    if (latency > BATCH_CYCLES + 128)
      fail("first score of an idle engine later than 3,712 cycles after its bank closed");
    worst = 0;
    gap = 0;
    for (int i = first + 1; i < first + 6; i++) begin
      gap = cycle_at(batch_last_at[i]) - cycle_at(batch_last_at[i - 1]);
      $display("batch %0d: last score %0d cycles after the previous batch's", i, gap);
      if (i >= first + 2 && gap > worst)
        worst = gap;
    end
    $display("FIGURE batch_cycles %0d", gap);
    if (worst > BATCH_CYCLES)
      fail($sformatf("steady-state batch interval %0d cycles, more than %0d", worst, BATCH_CYCLES));
    read_status();
  endtask

  // model load and reload, partial batches
  task automatic test_reload();
    bring_up(32'h8000_0040);
    push_batch(1, 1);
    push_batch(BATCH, 0);
    push_batch(10, 0);
    push_model_b();
    push_batch(BATCH, 0);
    push_batch(3, 1);
    push_model_a_back();
    push_batch(20, 1);
    wait_idle(30000);
    configure(32'hfffe_0001);
    push_batch(2, 1);
    push_model_b();
    push_sample(0, 0);
    push_sample(1, 0);
    push_sample(2, 1);
    wait_idle();
    read_status();
    if (last_count != batch_ends.size())
      fail($sformatf("batch_count %0d after %0d batches", last_count, batch_ends.size()));

    // the bench holds twelve runs, so the S4 pairs follow the reload here
    close_pairs();
  endtask

  // back-pressure, ingest gaps and base-score updates at random times
  task automatic test_stalls();
    int rounds;
    bit pushing;
    bring_up(random32());
    rounds = 8;
    pushing = 1;
    // a host that raises score_ready only once it sees score_valid
    ready_after_valid = (seed % 2) == 0;
    fork
      begin
        for (int round = 0; round < rounds; round++) begin
          valid_percent = (round == 0) ? 100 : 5 + below(96);
          if (below(3) == 0)
            push_batch(BATCH, 0);
          else
            push_batch(1 + below(BATCH), 1);
          if (round == 2) begin
            push_batch(1 + below(20), 0);
            push_model_b();
          end
          wait_sent(40000);
        end
        pushing = 0;
      end
      begin
        while (pushing || expected.size() > 0) begin
          ready_percent = below(4) == 0 ? 100 : 5 + below(90);
          score_hold = below(4) == 0;
          wait_cycles(50 + below(3000));
          score_hold = 0;
        end
      end
      begin
        repeat (3) begin
          wait_cycles(2000 + below(4000));
          configure(random32());
        end
      end
    join
    ready_percent = 100;
    score_hold = 0;
    wait_idle(30000);
    read_status();
  endtask

  // rst_n alone mid-traffic after odd and even counts of updates and of finished batches
  task automatic test_rst_alone();
    int want_updates [4] = '{1, 0, 0, 1};
    int want_done [4] = '{1, 0, 1, 0};
    int batch;
    bring_up(32'h0000_1234);
    for (int round = 0; round < 4; round++) begin
      if (done_since_reset % 2 != want_done[round]) begin
        push_batch(BATCH - bank_fill, 0);
        wait_idle();
      end
      batch = open_batch >= 0 ? open_batch : batch_total;
      push_batch(BATCH - bank_fill, 0);
      push_sample(pick_sample(), 0, round % 2 == 0);
      push_batch(20, 0);
      wait_closed(batch);
      if (round == 0)
        read_status();
      if (updates_since_ring_reset % 2 != want_updates[round])
        ring_update_pulse();
      if (round == 0) begin
        wait_until_cycle(cycle_at(batch_closed_at[batch]) + 3300);
      end
      else if (round == 3) begin
        ready_percent = 50;
        wait_first_score(batch);
        wait_cycles(20);
      end
      else begin
        wait_cycles(100 + below(2500));
      end
      push_batch(8, 0);
      $display("%0t ns: rst_n with %0d updates and %0d finished batches since the resets", $realtime, updates_since_ring_reset, done_since_reset);
      rst_pulse();

      // the beat offered in the first cycle after reset is a sample or a model word
      while (beats.size() > 2)
        void'(beats.pop_back());
      if (round % 2 == 1) begin
        beats.delete();
        push_beat(1, words_a[11'h1c5], {5'h1f, 11'h1c5}, 0, 0, -1, 0);
      end
      ready_percent = 100;
      wait_cycles(40);
      ring_update_pulse();
      wait_sent();
      if (round % 2 == 1)
        read_status();
    end
    push_batch(5, 1);
    wait_idle();
    read_status();
  endtask

  // ring_rst_n alone during a leaf pass, and at the end of a batch
  task automatic test_ring_rst_alone();
    int batch;
    int held;
    bring_up(32'h0bad_cafe);
    batch = batch_total;
    push_batch(BATCH, 0);
    push_sample(pick_sample(), 0, 0, 1);
    push_batch(30, 0);
    wait_closed(batch);
    wait_until_cycle(cycle_at(batch_closed_at[batch]) + 3300);
    push_batch(30, 0);
    ring_rst_pulse();

    // shifts at the first two edges after release are ignored
    ring_in = 1;
    ring_shift = 1;
    @(negedge ring_clk);
    configure(32'h1357_9bdf);
    push_sample(pick_sample(), 1);
    wait_sent();
    held = batch_total - 1;
    wait_batch_done(batch);

    // the last score of the next batch leaves inside a ring reset
    hold_last_of = held;
    while (!(expected.size() == 1 && hold_score() && score_valid))
      @(negedge clk);
    wait_cycles(20);
    fork
      ring_rst_pulse();
      begin
        @(negedge ring_clk);
        #(35.0);
        hold_last_of = -1;
      end
    join
    wait_cycles(40);
    configure(32'h0000_0001);
    read_status();
    if (last_count != 0)
      fail($sformatf("batch_count %0d, the batch that ended in ring reset was counted", last_count));
    push_batch(4, 1);
    wait_idle();
    read_status();
    if (last_count != 1)
      fail($sformatf("batch_count %0d after one batch", last_count));
  endtask

  // both resets together at random points of traffic
  task automatic test_both_rst();
    bring_up(random32());
    valid_percent = 60;
    ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      push_batch(BATCH, 0);
      push_batch(1 + below(BATCH), 1);
      push_batch(BATCH, 0);
      push_batch(1 + below(30), 0);
      wait_cycles(2000 + below(9000));
      #(below(1000) / 1000.0 * period_ns);
      both_pulse();
      wait_cycles(30);
      configure(random32());
    end
    push_batch(BATCH, 0);
    push_batch(3, 1);
    wait_idle(30000);
    read_status();
  endtask

  // a reset in each cycle of an update's passage into clk, and just after a batch ends
  task automatic test_xfer_rst();
    int batch;
    bring_up(32'h0000_0100);
    for (int kind = 0; kind < 3; kind++) begin
      for (int lag = 0; lag < 12; lag++) begin
        push_batch(6, 0);
        if (kind > 0)
          ring_shift_word(config_word(32'h0000_0100 + 16 * kind + lag, 1));
        ring_update_edge();
        #((lag + 0.3) * period_ns);
        if (kind != 1)
          rst_start();
        if (kind != 0)
          ring_reset_start();
        #(RESET_NS);
        if (kind != 1)
          rst_end();
        if (kind != 0) begin
          ring_reset_end();
          ring_exit_mark();
        end
        wait_cycles(40);
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      ring_shift_word(config_word(32'h0000_0200, 1));
      ring_update_pulse();
      batch = open_batch >= 0 ? open_batch : batch_total;
      push_batch(2, 1);
      wait_batch_done(batch);
      if (kind == 0) begin
        wait_cycles(1);
        rst_pulse();
        wait_cycles(40);
      end
      else begin
        wait_cycles(12);
        ring_rst_pulse();
        wait_cycles(40);
      end
    end
    configure(32'h0000_0300);
    push_batch(BATCH, 0);
    push_batch(7, 1);
    wait_idle();
    read_status();
  endtask

  // rst_n at sixteen phases of clk, with beats streaming or scores leaving
  task automatic rst_phases();
    int batch;
    real offset;
    for (int round = 0; round < 16; round++) begin
      offset = ((round * 7) % 16 + 0.5) / 16.0;
      if (round % 2 == 0) begin
        push_batch(BATCH, 0);
        wait_cycles(20 + below(40));
      end
      else begin
        batch = open_batch >= 0 ? open_batch : batch_total;
        push_batch(BATCH - bank_fill, 0);
        wait_first_score(batch);
        push_batch(BATCH, 0);
        wait_cycles(5 + below(40));
      end
      fork
        rst_pulse(offset);
        watch_rst_edges(offset);
      join

      // back up on the configuration the chain still holds
      wait_cycles(40);
      ring_update_pulse();
      wait_sent();
    end
    push_batch(5, 1);
    wait_idle();
    read_status();
  endtask

  // the handshakes as sampled at each edge from an rst_n fall to six edges past its release
  task automatic watch_rst_edges(real offset);
    int count;
    int released;
    string ready_trace;
    string beat_trace;
    string valid_trace;
    string score_trace;
    @(negedge rst_n);
    count = 0;
    released = 0;
    ready_trace = "";
    beat_trace = "";
    valid_trace = "";
    score_trace = "";
    while (released < 6) begin
      @(posedge clk);
      if (rst_n) begin
        released++;
        if (in_ready || score_valid)
          fail($sformatf("in_ready %0b, score_valid %0b at edge %0d after the release of rst_n", in_ready, score_valid, released));
        continue;
      end
      count++;
      if (count <= 6) begin
        ready_trace = {ready_trace, in_ready ? "1" : "0"};
        beat_trace = {beat_trace, (in_valid && in_ready) ? "1" : "0"};
        valid_trace = {valid_trace, score_valid ? "1" : "0"};
        score_trace = {score_trace, (score_valid && score_ready) ? "1" : "0"};
      end
      if (count >= 4 && in_ready)
        fail($sformatf("in_ready high as sampled at edge %0d with rst_n low", count));
      if (count >= 4 && score_valid)
        fail($sformatf("score_valid high as sampled at edge %0d with rst_n low", count));
    end
    $display("rst_n fell %0.3f into a clk period; edges 1 to 6 in reset: in_ready %s (taken %s), score_valid %s (taken %s)", offset, ready_trace, beat_trace, valid_trace, score_trace);
  endtask

  // issue held at a leaf-pass boundary by score back-pressure, and a stream that ends after one batch
  task automatic test_r2();
    int first;
    bring_up(32'h0000_0000);
    push_batch(BATCH, 0);
    wait_idle();
    first = batch_total;
    push_batch(BATCH, 0);
    push_batch(BATCH, 0);
    push_batch(BATCH, 0);
    wait_closed(first);
    score_hold = 1;
    wait_cycles(2 * BATCH_CYCLES + 500);
    score_hold = 0;
    wait_first_score(first + 1);
    score_hold = 1;
    wait_cycles(2900);
    score_hold = 0;
    ready_percent = 4;
    wait_batch_done(first + 1, 60000);
    ready_percent = 100;
    wait_idle();
    show_batches(0);
    read_status();
  endtask

  // sample beats and score_ready high in every cycle around the end of a batch
  task automatic test_r3();
    int offsets [4] = '{-600, -20, -19, -1};
    int batch;
    longint latency;
    bring_up(32'h0000_7fff);
    batch = batch_total;
    push_batch(BATCH, 0);
    wait_first_score(batch);
    latency = cycle_at(batch_first_at[batch]) - cycle_at(batch_closed_at[batch]);
    $display("first score %0d cycles after the bank closed", latency);
    wait_idle();
    batch = batch_total;
    push_batch(BATCH, 0);
    wait_closed(batch);
    foreach (offsets[i]) begin
      longint start;
      start = cycle_at(batch_closed_at[batch]) + latency + offsets[i];
      push_sample(pick_sample(), 0, 0, 0, start);
      push_batch(BATCH - 1, 0);
      batch++;
      wait_closed(batch);
      $display("beats offered from cycle %0d, batch %0d first score at %0d, batch %0d closed at %0d", start, batch - 1, cycle_at(batch_first_at[batch - 1]), batch, cycle_at(batch_closed_at[batch]));
    end
    wait_idle();
    read_status();
  endtask

  // ring updates landing in each cycle around the end of one batch and the start of the next
  task automatic test_r4();
    int batch;
    realtime update_at;
    longint close_cycle;
    bring_up(32'h0000_4000);
    batch = batch_total;
    push_batch(BATCH, 0);
    wait_closed(batch);
    for (int lag = -6; lag < 10; lag++) begin
      push_batch(BATCH - 1, 0);
      ring_shift_word(config_word(32'h0001_0000 * (lag + 8), 1));
      wait_first_score(batch);
      update_at = next_ring_edge(batch_first_at[batch] + 80.0 * period_ns);
      close_cycle = cycle_at(update_at) + lag;
      push_sample(pick_sample(), 0);
      beats[beats.size() - 1].not_before = close_cycle;
      fork
        ring_update_at(update_at);
      join_none
      batch++;
      wait_closed(batch);
      $display("batch %0d closed %0d cycles after the update to base %08h", batch, cycle_at(batch_closed_at[batch]) - cycle_at(update_at), chain_config[31:0]);
    end
    wait_idle();
    show_batches(0);
    read_status();
  endtask

  // error flags from malformed beats
  task automatic test_errors();
    int batch;
    bring_up(32'h0000_0010);
    batch = batch_total;
    push_batch(10, 0);
    push_sample(pick_sample(), 0, 1);
    push_batch(20, 0);
    push_sample(pick_sample(), 0, 0, 1);
    beats[beats.size() - 1].tag = model_a[5][271:256];
    push_batch(BATCH - 32, 0);
    wait_batch_done(batch);
    read_status();
    if (last_errors != 2'b11 || last_count != 1)
      fail($sformatf("status after malformed beats: errors %02b, batch_count %0d", last_errors, last_count));
    push_batch(BATCH, 0);
    wait_idle();
    read_status();
    if (last_errors != 2'b11)
      fail("error flags did not hold");
  endtask

  // two batches ending a few cycles apart, released at several phases of ring_clk
  task automatic test_s4();
    bring_up(32'h0000_0504);
    close_pairs();
  endtask

  task automatic close_pairs();
    int sizes [5] = '{1, 2, 1, 3, 1};
    int phases [5] = '{0, 2, 4, 6, 8};
    int held;
    longint gap;
    foreach (sizes[pair]) begin
      held = batch_total;
      hold_last_of = held;
      push_batch(BATCH, 0);
      push_batch(sizes[pair], 1);
      wait_closed(held + 1);

      // the held batch's last score waits on the port while the short batch is scored behind it
      while (!(hold_score() && score_valid))
        @(negedge clk);
      wait_until_cycle(cycle_at(batch_first_at[held]) + BATCH_CYCLES + 1000);

      @(posedge ring_clk);
      repeat (phases[pair]) @(posedge clk);
      hold_last_of = -1;
      wait_batch_done(held + 1);
      gap = cycle_at(batch_last_at[held + 1]) - cycle_at(batch_last_at[held]);
      $display("batches %0d and %0d (%0d samples) ended %0d cycles apart, released %0d cycles after a ring_clk edge", held, held + 1, sizes[pair], gap, phases[pair]);
      if (gap < 1 || gap >= 10)
        fail($sformatf("batches %0d and %0d ended %0d cycles apart, not within one ring period", held, held + 1, gap));

      read_status();
      if (last_count != batch_ends.size())
        fail($sformatf("batch_count %0d after %0d batches", last_count, batch_ends.size()));
    end
  endtask

  // watchdog
  initial begin
    realtime limit_ns;
    wait (clocks_on);
    if (!$value$plusargs("timeout_us=%f", limit_ns))
      limit_ns = 150.0;
    #(limit_ns * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_ns));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    ring_period_ns = 10.0;
    ring_phase_ns = 3.25 + 0.1 * (seed % 4);
    prng = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    failures = 0;
    checked_scores = 0;
    cycle = 0;
    edge_time = 0.0;
    rst_at_edge = 0;
    reset_seen = 0;
    reset_edges = 0;
    edges_since_reset = 0;
    enable_state = DISABLED;
    disable_due = 0.0;
    ready_seen = 0;
    valid_seen = 0;
    value_seen = 0;
    tag_seen = 0;
    valid_percent = 100;
    ready_percent = 100;
    score_hold = 0;
    hold_last_of = -1;
    position = 0;
    first_tag = 0;
    bank_fill = 0;
    open_batch = -1;
    batch_total = 0;
    model_now = MODEL_A;
    next_sample = seed * 97 % SAMPLES;
    done_since_reset = 0;
    rst_release = 0.0;
    last_config = 0;
    configs = 0;
    chain_state = CHAIN_ZERO;
    chain_word = 0;
    chain_config = 0;
    capture_at = 0.0;
    ring_exit = NEVER;
    ring_in_reset = 1;
    updates_since_ring_reset = 0;
    last_count = -1;
    last_errors = 0;

    rst_n = 0;
    ring_rst_n = 0;
    in_valid = 0;
    in_data = 0;
    in_kind = 0;
    in_tag = 0;
    in_last = 0;
    score_ready = 0;
    ring_in = 0;
    ring_shift = 0;
    ring_update = 0;
    scan_en = 0;
    scan_in = 0;
    read_cases();
    if (failures > 0)
      finish_run();
    add_config(0.0, RESET_NS, 0, 0);
    ring_falls.push_back(0.0);
    ring_exits.push_back(NEVER);
    reset_falls.push_back(0.0);
    rst_falls.push_back(0.0);
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    clk_start = $realtime;
    clocks_on = 1;

    case (test_name)
      "workload": test_workload();
      "reload": test_reload();
      "stalls": test_stalls();
      "rst_alone": begin
        test_rst_alone();
        rst_phases();
      end
      "ring_rst_alone": test_ring_rst_alone();
      "both_rst": test_both_rst();
      "xfer_rst": test_xfer_rst();
      "r2": test_r2();
      "r3": test_r3();
      "r4": test_r4();
      "errors": test_errors();
      "s4": test_s4();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_idle();
    wait_cycles(300);
    finish_run();
  end

endmodule
