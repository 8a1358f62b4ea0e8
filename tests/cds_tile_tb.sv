// ============================================================================
// cds_tile_tb.sv
// Self-checking bench of one tile and its output stage
// ============================================================================
module cds_tile_tb;

  // ==========================================================================
  // Sizes and settings
  // ==========================================================================
  localparam int TILES    = 8;
  localparam int BANKS    = 4;
  localparam int CLUSTERS = 24;

`ifdef CDS_TILE_LANES
  localparam int LANES = `CDS_TILE_LANES;
`else
  localparam int LANES = 24;
`endif

  // Active pipeline cycles from the handshake to the delivery from stage S
  localparam int PIPE_STAGES = (LANES == 12) ? 5 : 4;

  // Cycles from the handshake cycle to the send cycle when no hold acts
  localparam int LATENCY = (LANES == 12) ? 6 : 5;

  // rst_n cycles of the long reset. The reset copy clocks stages U to O at
  // six edges, and a word on the unload bus needs five to reach the head.
  localparam int FLUSH_RESET = 6;

  localparam int STALL_LENGTHS = 10;
  localparam int STALL_LENGTH [STALL_LENGTHS] = '{3, 3, 3, 3, 4, 5, 6, 8, 12, 21};

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    int               tile;
    logic [4:0]       rotate;
    logic             mirror;
    logic [12:0]      offset;
    logic [9:0]       words;
    logic [13:0]      rows;
  } frame_config_t;

  // One slot of stage S or stage O, with or without a word
  typedef struct packed {
    logic             full;
    logic             word;
    logic             second;
    logic [BANKS-1:0] valid;
    logic [17:0]      address;
    logic [287:0]     data;
    int               index;
    int               accept_cycle;
  } slot_t;

  typedef enum int {
    HOLD_NONE,
    HOLD_STALL,
    HOLD_STEP,
    HOLD_ANY
  } hold_mode_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic               clk          = 1'b0;
  logic               rst_n        = 1'b0;
  logic [2:0]         tile_index   = 3'd0;
  logic [575:0]       unload_data  = '0;
  logic               unload_valid = 1'b0;
  wire                unload_ready;
  logic               hold         = 1'b0;
  logic               frame_start  = 1'b0;
  logic               cfg_valid    = 1'b0;
  logic [4:0]         cfg_rotate   = '0;
  logic               cfg_mirror   = 1'b0;
  logic [12:0]        cfg_offset   = '0;
  logic [9:0]         cfg_words    = '0;
  logic [13:0]        cfg_rows     = '0;
  wire  [287:0]       out_data;
  wire  [17:0]        out_addr;
  wire  [BANKS-1:0]   out_valid;
  wire                miss;
  wire                idle;
  wire  [3:0]         scan_out;

  cds_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_index   (tile_index),
    .unload_data  (unload_data),
    .unload_valid (unload_valid),
    .unload_ready (unload_ready),
    .hold         (hold),
    .frame_start  (frame_start),
    .cfg_valid    (cfg_valid),
    .cfg_rotate   (cfg_rotate),
    .cfg_mirror   (cfg_mirror),
    .cfg_offset   (cfg_offset),
    .cfg_words    (cfg_words),
    .cfg_rows     (cfg_rows),
    .out_data     (out_data),
    .out_addr     (out_addr),
    .out_valid    (out_valid),
    .miss         (miss),
    .idle         (idle),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns = 0.941;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Cycle n starts at rising edge n
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string           test_name = "burst";
  int              seed      = 1;
  int              run_tile  = 0;
  longint unsigned random_state;

  int              error_count    = 0;
  string           first_error    = "";
  int              watchdog_cycle = 60000;
  int              reset_samples  = 0;
  bit              model_no_second = 1'b0;

  // Stimulus controls
  hold_mode_t      hold_mode    = HOLD_NONE;
  int              hold_gap_max = 8;
  bit              hold_plan [$];
  int              miss_percent = 0;
  int              miss_run_max = 1;
  int              miss_left    = 0;
  bit              scramble_cfg = 1'b1;
  bit              start_request = 1'b0;
  int              reset_left   = 0;
  frame_config_t   next_config;
  bit              reset_word_on = 1'b0;
  logic [575:0]    reset_word;
  bit              hold_force    = 1'b0;
  bit              sensor_draw   = 1'b0;
  bit              offset_fixed  = 1'b0;
  int              fixed_offset  = 0;

  // Model: committed frame, hold samples H(n), H(n-1) and H(n-2), phases
  frame_config_t   frame;
  bit              armed       = 1'b0;
  int              total_words = 0;
  int              accepted    = 0;
  bit              held_now    = 1'b0;
  bit              held_last   = 1'b0;
  bit              held_before = 1'b0;
  bit              out_phase   = 1'b0;
  bit              pipe_phase  = 1'b0;
  bit              miss_due    = 1'b0;
  int              miss_wait [$];
  bit              hold_at [int];

  // Model: the two entries of stage O and the words in stages U to S
  slot_t           head;
  slot_t           second;
  slot_t           pipe_words [$];
  int              pipe_left [$];

  // Tallies
  int              frames_done     = 0;
  int              words_sent      = 0;
  int              latency_exact   = 0;
  int              second_writes   = 0;
  int              second_sends    = 0;
  int              second_dropped  = 0;
  int              misses_seen     = 0;
  int              resets_full     = 0;
  int              resets_taking   = 0;
  int              first_send      = -1;
  int              last_send       = -1;
  int              sends_in_frame  = 0;
  bit              flush_due       = 1'b0;
  logic [287:0]    flush_result;
  int              flush_checks    = 0;

  // Reset values and the address left by a reset
  int              reset_edges      = 0;
  bit              reset_values_due = 1'b0;
  int              reset_checks     = 0;
  int              resets_held      = 0;
  int              head_entries     = 0;
  int              entries_at_reset = 0;
  bit              address_due      = 1'b0;
  logic [17:0]     reset_address;
  int              address_start    = 0;
  int              address_checks   = 0;

  // Cover points of the checked results
  bit              cover_due        = 1'b0;
  int              cover_unclamped [CLUSTERS];
  int              cover_low        = 0;
  int              cover_high       = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % (limit > 0 ? limit : 1));
  endfunction

  function automatic logic [11:0] binary_to_gray(input logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  // Reset code near the word's dark level, signal code above it by the light
  function automatic logic [23:0] sensor_cluster(input int dark);
    int reset_level;
    int signal_level;
    reset_level = dark - 16 + random_below(33);
    signal_level = reset_level + random_below(4096 - reset_level);
    return {binary_to_gray(12'(signal_level)), binary_to_gray(12'(reset_level))};
  endfunction

  function automatic logic [575:0] sensor_word();
    logic [575:0] word;
    int           dark;
    dark = 32 + random_below(225);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      word[24*cluster +: 24] = sensor_cluster(dark);
    end
    return word;
  endfunction

  // In the sensor draw one word in eight stays fully random, so that both
  // clamps are still reached.
  function automatic logic [575:0] random_unload_word();
    logic [575:0] word;
    if (sensor_draw && random_below(8) != 0) begin
      return sensor_word();
    end
    for (int part = 0; part < 18; part++) begin
      word[32*part +: 32] = random_word();
    end
    return word;
  endfunction

  function automatic logic [12:0] random_offset();
    if (offset_fixed) begin
      return 13'(fixed_offset);
    end
    if (sensor_draw) begin
      case (random_below(16))
        0, 1, 2: return 13'(-(1 + random_below(32)));
        3:       return 13'(random_word());
        default: return 13'(random_below(257));
      endcase
    end
    case (random_below(6))
      0:       return 13'h1000;
      1:       return 13'h0FFF;
      2:       return 13'(random_below(64));
      3:       return 13'(-random_below(64));
      default: return 13'(random_word());
    endcase
  endfunction

  // ==========================================================================
  // Reference computation
  // ==========================================================================
  function automatic logic [11:0] gray_to_binary(input logic [11:0] code);
    logic [11:0] value;
    value[11] = code[11];
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ code[bit_index];
    end
    return value;
  endfunction

  function automatic logic [11:0] cds_result(input logic [11:0] signal_code, input logic [11:0] reset_code,
                                             input logic [12:0] offset);
    int sum;
    sum = int'(gray_to_binary(signal_code)) - int'(gray_to_binary(reset_code)) + int'($signed(offset));
    if (sum < 0) begin
      return 12'd0;
    end
    if (sum > 4095) begin
      return 12'd4095;
    end
    return sum[11:0];
  endfunction

  function automatic logic [287:0] expected_result(input logic [575:0] word, input logic [4:0] rotate,
                                                   input logic mirror, input logic [12:0] offset);
    logic [287:0] result;
    logic [23:0]  cluster;
    int           rotation;
    int           source;
    rotation = int'(rotate) % CLUSTERS;
    for (int slot = 0; slot < CLUSTERS; slot++) begin
      source = ((mirror ? CLUSTERS - 1 - slot : slot) + rotation) % CLUSTERS;
      cluster = word[24*source +: 24];
      result[12*slot +: 12] = cds_result(cluster[23:12], cluster[11:0], offset);
    end
    return result;
  endfunction

  function automatic logic [17:0] bank_address(input int tile, input int row, input int word, input int words,
                                               input logic mirror);
    int quads;
    int tile_slot;
    int word_slot;
    quads = (words + 3) / 4;
    tile_slot = mirror ? TILES - 1 - tile : tile;
    word_slot = mirror ? words - 1 - word : word;
    return 18'((row * TILES + tile_slot) * quads + word_slot / 4);
  endfunction

  // Vectors also held by the model's own tests
  function automatic void check_reference_vectors();
    logic [575:0] word;
    word = 576'hdaf87c17f986f109693deb71e8da8e2c1a64e0ae5765cf9bab3f607fbd5ab24c95522c259e944a4b55b085652bc187470c76b4c8763e1d82c1d163b93753366bb6bb000800800000;
    if (expected_result(word, 5'd5, 1'b0, 13'(-37)) !== 288'h6ee010000000fda0000000000000000000340002780004bc0007000229442660004aa000) begin
      fail("reference vector 1 (rotate 5, offset -37) differs");
    end
    if (expected_result(word, 5'd29, 1'b1, 13'd1000) !== 288'h1d98b7000673d5142fb0d1eb8c90006850004410001fd000000000000fff0003e841dafb) begin
      fail("reference vector 2 (rotate 29, mirror, offset 1000) differs");
    end
    if (bank_address(3, 2, 9, 10, 1'b0) !== 18'd59 || bank_address(3, 2, 9, 10, 1'b1) !== 18'd60 ||
        bank_address(6, 100, 24, 25, 1'b1) !== 18'd5607 || bank_address(5, 0, 6, 7, 1'b1) !== 18'd4) begin
      fail("reference address vectors differ");
    end
  endfunction

  // ==========================================================================
  // Output stage model
  // ==========================================================================
  function automatic bit tile_row();
    return frame.tile >= TILES / 2;
  endfunction

  function automatic bit accept_phase();
    return (LANES == 12) ? tile_row() : !tile_row();
  endfunction

  function automatic bit words_inside();
    return head.word || second.word || pipe_words.size() > 0;
  endfunction

  function automatic bit frame_busy();
    return armed && (accepted < total_words || words_inside());
  endfunction

  function automatic bit send_slot();
    return armed && !held_now && out_phase == tile_row();
  endfunction

  function automatic bit ready_expected();
    return armed && !held_before && pipe_phase == accept_phase() && accepted < total_words;
  endfunction

  function automatic slot_t word_slot(input logic [575:0] word);
    slot_t slot;
    int    bank;
    int    row;
    int    column;
    bank = (accepted + frame.tile) % BANKS;
    row = accepted / int'(frame.words);
    column = accepted % int'(frame.words);
    slot = '0;
    slot.full = 1'b1;
    slot.word = 1'b1;
    slot.valid = BANKS'(1) << bank;
    slot.address = bank_address(frame.tile, row, column, int'(frame.words), frame.mirror);
    slot.data = expected_result(word, frame.rotate, frame.mirror, frame.offset);
    slot.index = accepted;
    slot.accept_cycle = cycle;
    return slot;
  endfunction

  function automatic void clear_model();
    head = '0;
    second = '0;
    pipe_words.delete();
    pipe_left.delete();
    miss_wait.delete();
    miss_due = 1'b0;
  endfunction

  // No hold sampled at edges A-1 to A+LATENCY leaves the word at fixed latency
  function automatic bit hold_free(input int accept_cycle);
    for (int edge_index = accept_cycle - 1; edge_index <= accept_cycle + LATENCY; edge_index++) begin
      if (hold_at.exists(edge_index) && hold_at[edge_index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Values that the first edge sampling rst_n low sets, held until the
  // next frame_start
  function automatic void check_reset_values();
    string where;
    where = $sformatf("%0d edges after rst_n was first sampled low", reset_edges);
    if (reset_edges == 0) begin
      where = "after rst_n, before the next frame";
    end
    if (unload_ready !== 1'b0) begin
      fail($sformatf("%s: unload_ready %b, reset value 0", where, unload_ready));
    end
    if (out_valid !== '0) begin
      fail($sformatf("%s: out_valid %b, reset value 0", where, out_valid));
    end
    if (miss !== 1'b0) begin
      fail($sformatf("%s: miss %b, reset value 0", where, miss));
    end
    if (idle !== 1'b1) begin
      fail($sformatf("%s: idle %b, reset value 1", where, idle));
    end
    reset_checks++;
  endfunction

  function automatic void count_cover();
    logic [11:0] result;
    for (int slot = 0; slot < CLUSTERS; slot++) begin
      result = out_data[12*slot +: 12];
      if (result == 12'd0) begin
        cover_low++;
      end else if (result == 12'd4095) begin
        cover_high++;
      end else begin
        cover_unclamped[slot]++;
      end
    end
  endfunction

  // Ports of cycle n against the model, before its closing edge
  function automatic void check_outputs();
    logic [BANKS-1:0] want_valid;
    string            origin;

    if (scan_out !== 4'b0000) begin
      fail($sformatf("scan_out %b, tied to 0 in the RTL", scan_out));
    end

    // The address register is clocked through the reset and then loads
    // only when a word enters the head.
    if (address_due && cycle >= address_start) begin
      if (out_addr !== reset_address) begin
        fail($sformatf("out_addr %0d after rst_n, expected %0d, the address of word %0d of the aborted frame",
                       out_addr, reset_address, entries_at_reset));
      end
      address_checks++;
    end

    if (reset_values_due) begin
      check_reset_values();
      check_flush();
      return;
    end

    if ($isunknown({unload_ready, out_valid, miss, idle})) begin
      fail($sformatf("unknown control output: ready %b out_valid %b miss %b idle %b",
                     unload_ready, out_valid, miss, idle));
      return;
    end

    want_valid = (send_slot() && head.word) ? head.valid : '0;
    origin = head.second ? " from the second entry" : "";
    if (out_valid !== want_valid) begin
      if (want_valid != '0) begin
        fail($sformatf("word %0d%s: out_valid %b, expected %b", head.index, origin, out_valid, want_valid));
      end else begin
        fail($sformatf("out_valid %b outside a predicted send", out_valid));
      end
    end else if (want_valid != '0) begin
      if (out_addr !== head.address) begin
        fail($sformatf("word %0d%s: out_addr %0d, expected %0d", head.index, origin, out_addr, head.address));
      end
      if (out_data !== head.data) begin
        fail($sformatf("word %0d%s: out_data %h, expected %h", head.index, origin, out_data, head.data));
      end else begin
        count_cover();
      end
      if (head.second) begin
        second_sends++;
      end
      if (hold_free(head.accept_cycle)) begin
        if (cycle != head.accept_cycle + LATENCY) begin
          fail($sformatf("word %0d: sent in cycle %0d, accepted in %0d with no hold", head.index, cycle,
                         head.accept_cycle));
        end
        latency_exact++;
      end
      if (first_send < 0) begin
        first_send = cycle;
      end
      last_send = cycle;
      sends_in_frame++;
      words_sent++;
    end

    if (unload_ready !== ready_expected()) begin
      fail($sformatf("unload_ready %b, expected %b", unload_ready, ready_expected()));
    end
    if (miss !== miss_due) begin
      fail($sformatf("miss %b, expected %b", miss, miss_due));
    end
    if (idle !== !frame_busy()) begin
      fail($sformatf("idle %b, expected %b", idle, !frame_busy()));
    end
    check_flush();
  endfunction

  // Head after a reset that clocked every data stage
  function automatic void check_flush();
    if (flush_due) begin
      if (out_data !== flush_result) begin
        fail($sformatf("out_data %h after a %0d-cycle reset, expected %h from the word on unload_data",
                       out_data, FLUSH_RESET, flush_result));
      end
      flush_checks++;
    end
  endfunction

  function automatic logic [17:0] word_address(input int index);
    return bank_address(frame.tile, index / int'(frame.words), index % int'(frame.words), int'(frame.words),
                        frame.mirror);
  endfunction

  // Moves at the edge that ends cycle n. start and reset are the pins that
  // this edge samples, next_hold is H(n+1).
  // The tile's control takes the reset one edge after the pins, so the
  // model keeps its moves for that edge too. A head word whose send slot
  // falls in it is not sent, because out_valid is already held at 0.
  function automatic void model_step(input bit handshake, input bit next_hold, input bit start, input bit reset);
    bit    pipe_active;
    bit    deliver;
    bit    reset_follows;
    slot_t delivered;

    pipe_active = !held_before;
    miss_due = 1'b0;
    reset_follows = reset_edges == 1;

    if (reset && reset_edges == 0 && armed && head.word && second.word && next_hold) begin
      resets_held++;
    end

    if (armed) begin

      // Send slot, second entry moves up
      if (send_slot()) begin
        if (reset_follows && head.word && head.second) begin
          second_dropped++;
        end
        head = '0;
        if (held_last && held_before) begin
          head = second;
          second = '0;
          if (head.word) begin
            head_entries++;
            address_due = 1'b0;
          end
        end
      end

      // Stages U to S
      delivered = '0;
      if (pipe_active) begin
        foreach (pipe_left[position]) begin
          pipe_left[position]--;
        end
        if (pipe_left.size() > 0 && pipe_left[0] == 0) begin
          delivered = pipe_words.pop_front();
          void'(pipe_left.pop_front());
        end
      end

      // Delivery from stage S, a word or an empty slot
      deliver = pipe_active && pipe_phase != tile_row();
      if (deliver) begin
        delivered.full = 1'b1;
        if (!held_now || !held_last || model_no_second) begin
          if (head.full) begin
            fail("model delivers a slot into a full head");
          end
          head = delivered;
          if (delivered.word) begin
            head_entries++;
            address_due = 1'b0;
          end
        end else begin
          if (second.full) begin
            fail("model delivers a slot into a full second entry");
          end
          if (delivered.word) begin
            delivered.second = 1'b1;
            second_writes++;
          end
          second = delivered;
        end
      end else if (delivered.word) begin
        fail($sformatf("word %0d leaves stage S of the model out of phase", delivered.index));
      end

      // Misses waiting for their output-stage cycles
      if (miss_wait.size() > 0 && !held_now) begin
        miss_wait[0]--;
        if (miss_wait[0] == 0) begin
          void'(miss_wait.pop_front());
          miss_due = 1'b1;
        end
      end

      // Unload handshake or miss
      if (handshake) begin
        pipe_words.push_back(word_slot(unload_data));
        pipe_left.push_back(PIPE_STAGES);
        accepted++;
      end else if (ready_expected() && !reset_follows) begin
        misses_seen++;
        if (!held_last && !held_now) begin
          miss_due = 1'b1;
        end else begin
          miss_wait.push_back(int'(held_last) + int'(held_now));
        end
      end
    end

    // Phases and hold samples of the next cycle
    if (!held_now) begin
      out_phase = !out_phase;
    end
    if (pipe_active) begin
      pipe_phase = !pipe_phase;
    end
    held_before = held_last;
    held_last = held_now;
    held_now = next_hold;
    hold_at[cycle + 1] = next_hold;

    // Reset: values at once, moves and address one edge later
    if (reset && reset_edges == 0) begin
      reset_values_due = 1'b1;
      entries_at_reset = head_entries;
    end
    if (reset_follows) begin
      if (armed) begin
        second_dropped += int'(second.word) + int'(head.word && head.second);
        if (reset) begin
          entries_at_reset = head_entries;
        end
        if (frame.words != 0) begin
          reset_address = word_address(entries_at_reset);
          address_start = cycle + 2;
          address_due = 1'b1;
        end
      end
      armed = 1'b0;
      clear_model();
    end
    reset_edges = reset ? reset_edges + 1 : 0;

    if (start) begin
      if (frame_busy()) begin
        fail("frame start with words still in the tile");
      end
      flush_due = 1'b0;
      reset_values_due = 1'b0;
      head_entries = 0;
      clear_model();
      frame = next_config;
      armed = 1'b1;
      total_words = int'(frame.words) * int'(frame.rows);
      accepted = 0;
      out_phase = 1'b0;
      pipe_phase = 1'b0;
      held_last = 1'b0;
      held_before = 1'b0;
      first_send = -1;
      last_send = -1;
      sends_in_frame = 0;
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic void plan_holds();
    int gap;
    int length;
    if (!frame_busy() || hold_mode == HOLD_NONE) begin
      return;
    end
    gap = 1 + random_below(hold_gap_max);
    case (hold_mode)
      HOLD_STALL: length = STALL_LENGTH[random_below(STALL_LENGTHS)];
      HOLD_STEP:  length = (random_below(4) == 0) ? 2 * (2 + random_below(2)) : 2;
      default:    length = 1 + random_below(7);
    endcase
    repeat (gap) hold_plan.push_back(1'b0);
    repeat (length) hold_plan.push_back(1'b1);
  endfunction

  function automatic bit next_hold_value();
    if (hold_force) begin
      return 1'b1;
    end
    if (hold_plan.size() == 0) begin
      plan_holds();
    end
    return (hold_plan.size() > 0) ? hold_plan.pop_front() : 1'b0;
  endfunction

  // A miss is valid low in a cycle with ready high
  function automatic bit next_valid_value();
    if (unload_ready !== 1'b1) begin
      return random_below(2) == 0;
    end
    if (miss_left > 0) begin
      miss_left--;
      return 1'b0;
    end
    if (miss_percent > 0 && random_below(100) < miss_percent) begin
      miss_left = random_below(miss_run_max);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_config(input bit start);
    if (start) begin
      cfg_valid  = 1'b1;
      cfg_rotate = next_config.rotate;
      cfg_mirror = next_config.mirror;
      cfg_offset = next_config.offset;
      cfg_words  = next_config.words;
      cfg_rows   = next_config.rows;
    end else if (scramble_cfg) begin
      cfg_rotate = 5'(random_word());
      cfg_mirror = 1'(random_word());
      cfg_offset = 13'(random_word());
      cfg_words  = 10'(random_word());
      cfg_rows   = 14'(random_word());
    end
  endfunction

  // One cycle, run at the falling edge: check, drive the pins for the
  // coming edge, then move the model across it
  function automatic void clock_cycle();
    bit handshake;
    bit start;
    bit reset;

    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
    if (error_count >= 10) begin
      finish_bench();
    end

    // Nothing is judged before reset has acted
    if (reset_samples > 0) begin
      check_outputs();
    end

    reset = reset_left > 0;
    if (reset) begin
      reset_left--;
    end
    start = start_request && !reset;
    start_request = 1'b0;

    rst_n = !reset;
    frame_start = start;
    hold = next_hold_value();
    drive_config(start);
    unload_valid = next_valid_value();
    unload_data = random_unload_word();
    if (reset && reset_word_on) begin
      unload_data = reset_word;
    end

    handshake = unload_ready === 1'b1 && unload_valid;
    model_step(handshake, hold, start, reset);
    if (reset) begin
      reset_samples++;
      resets_taking += int'(handshake);
    end
  endfunction

  task automatic tick();
    @(negedge clk);
    clock_cycle();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic frame_config_t make_config(input int words, input int rows, input int rotate, input bit mirror);
    frame_config_t setup;
    setup.tile   = run_tile;
    setup.rotate = 5'(rotate);
    setup.mirror = mirror;
    setup.offset = random_offset();
    setup.words  = 10'(words);
    setup.rows   = 14'(rows);
    return setup;
  endfunction

  function automatic frame_config_t random_config(input int most_words);
    return make_config(1 + random_below(most_words), 1 + random_below(4), random_below(32), random_below(2) == 1);
  endfunction

  task automatic start_frame(input frame_config_t setup);
    next_config = setup;
    wait_cycles(4);
    start_request = 1'b1;
    tick();
  endtask

  task automatic finish_frame(input string where);
    int limit;
    limit = cycle + 40 * total_words + 200;
    while (frame_busy() && cycle < limit) begin
      tick();
    end
    if (frame_busy()) begin
      fail($sformatf("%s: frame of %0d words not drained, %0d accepted", where, total_words, accepted));
    end
    hold_plan.delete();
    miss_left = 0;
    wait_cycles(3);
    frames_done++;
  endtask

  task automatic run_frame(input frame_config_t setup, input string where);
    start_frame(setup);
    finish_frame(where);
  endtask

  task automatic apply_reset(input int length);
    reset_left = length;
    wait_cycles(length);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Unbroken drain: every word at fixed latency, one send every two cycles
  task automatic test_burst();
    frame_config_t setup;
    int            words;
    sensor_draw = 1'b1;
    cover_due = 1'b1;
    hold_mode = HOLD_NONE;
    miss_percent = 0;
    for (int frame_number = 0; frame_number < 6; frame_number++) begin
      case (frame_number)
        0:       setup = make_config(25, 4, 0, 1'b0);
        1:       setup = make_config(10, 3, 7, 1'b1);
        2:       setup = make_config(7, 5, 29, 1'b0);
        3:       setup = make_config(13, 2, 23, 1'b1);
        4:       setup = make_config(1, 6, 12, 1'b1);
        default: setup = make_config(25, 4, 31, 1'b0);
      endcase
      words = int'(setup.words) * int'(setup.rows);
      run_frame(setup, $sformatf("burst frame %0d", frame_number));
      if (sends_in_frame != words || last_send - first_send != 2 * (words - 1)) begin
        fail($sformatf("burst frame %0d: %0d of %0d words sent over %0d cycles, expected one every two cycles",
                       frame_number, sends_in_frame, words, last_send - first_send + 1));
      end else begin
        $display("%s: frame %0d, %0d words sent in %0d cycles (24 results every two cycles)",
                 test_name, frame_number, words, last_send - first_send + 1);
      end
    end

    // Frames of no words end at once
    run_frame(make_config(0, 3, 0, 1'b0), "burst, no words");
    run_frame(make_config(9, 0, 0, 1'b0), "burst, no rows");

    if (latency_exact != words_sent) begin
      fail($sformatf("%0d of %0d words at fixed latency", latency_exact, words_sent));
    end
    if (second_writes != 0) begin
      fail($sformatf("second entry written %0d times with no hold", second_writes));
    end
  endtask

  // Hold patterns of the bank back-pressure: 3 cycles for a one-cycle drop
  // of bankB_ready, longer for longer drops
  task automatic test_backpressure();
    hold_mode = HOLD_STALL;
    miss_percent = 0;
    for (int frame_number = 0; frame_number < 8; frame_number++) begin
      hold_gap_max = (frame_number < 4) ? 4 : 12;
      run_frame(random_config(25), $sformatf("back-pressure frame %0d", frame_number));
    end
    hold_mode = HOLD_ANY;
    for (int frame_number = 0; frame_number < 4; frame_number++) begin
      hold_gap_max = 6;
      run_frame(random_config(25), $sformatf("back-pressure frame %0d, any holds", frame_number + 8));
    end
  endtask

  // Misses of this tile, and the two-cycle steps that other tiles' misses
  // impose on it
  task automatic test_catchup();
    hold_mode = HOLD_NONE;
    miss_percent = 10;
    miss_run_max = 1;
    run_frame(make_config(25, 4, 3, 1'b0), "catch-up, lone misses");
    miss_run_max = 6;
    run_frame(make_config(25, 4, 3, 1'b1), "catch-up, runs of misses");

    hold_mode = HOLD_STEP;
    miss_percent = 0;
    for (int frame_number = 0; frame_number < 4; frame_number++) begin
      hold_gap_max = 10;
      run_frame(random_config(25), $sformatf("catch-up steps, frame %0d", frame_number));
    end

    miss_percent = 8;
    miss_run_max = 3;
    for (int frame_number = 0; frame_number < 4; frame_number++) begin
      hold_gap_max = 8;
      run_frame(random_config(25), $sformatf("catch-up steps and misses, frame %0d", frame_number));
    end
  endtask

  // rst_n while a stall keeps words in both entries, then a clean frame
  task automatic test_reset();
    int            limit;
    frame_config_t long_reset_setup;
    for (int round = 0; round < 6; round++) begin
      hold_mode = HOLD_STALL;
      hold_gap_max = 4;
      miss_percent = (round % 2 == 1) ? 10 : 0;
      miss_run_max = 2;
      start_frame(make_config(12 + random_below(14), 4, random_below(32), random_below(2) == 1));
      wait_cycles(4 + random_below(30));
      limit = cycle + 400;
      while (!(head.word && second.word) && cycle < limit) begin
        tick();
      end
      if (head.word && second.word) begin
        resets_full++;
      end else begin
        fail($sformatf("reset round %0d: both entries never held a word", round));
      end

      // Even rounds keep hold high through the reset
      hold_force = round % 2 == 0;
      apply_reset(1 + round % 4);
      hold_force = 1'b0;
      hold_plan.delete();
      hold_mode = HOLD_NONE;
      miss_percent = 0;
      miss_left = 0;
      wait_cycles(3 + random_below(6));
      run_frame(random_config(13), $sformatf("frame after reset round %0d", round));
    end

    // In mid-traffic, with a handshake at the edge where ready falls
    start_frame(make_config(25, 4, 0, 1'b0));
    wait_cycles(40);
    while (!ready_expected()) begin
      tick();
    end
    reset_left = 2;
    wait_cycles(8);
    run_frame(make_config(25, 2, 0, 1'b0), "frame after a reset in mid-traffic");

    // Long reset in mid-stall
    // Reset clocks every data register, so the head's discarded word gives
    // way to the result of the word held on unload_data, and it stays there
    // until the next frame delivers. The beat select in reset is not
    // specified for 12 lanes, so the check runs with 24 only.
    if (LANES == 24) begin
      hold_mode = HOLD_STALL;
      hold_gap_max = 4;

      // A small offset and a sensor word keep the results off the clamp,
      // where a stale word could still match.
      long_reset_setup = make_config(12 + random_below(14), 4, random_below(32), random_below(2) == 1);
      long_reset_setup.offset = 13'(random_below(64));
      start_frame(long_reset_setup);
      limit = cycle + 400;
      while (!(head.word && second.word) && cycle < limit) begin
        tick();
      end
      if (!(head.word && second.word)) begin
        fail("long reset: both entries never held a word");
      end

      // The edge that first samples rst_n low can still load the unload
      // register on ready, so the fixed word goes on the bus one edge later.
      reset_word = sensor_word();
      reset_left = FLUSH_RESET;
      hold_force = 1'b1;
      tick();
      reset_word_on = 1'b1;
      wait_cycles(FLUSH_RESET - 1);
      reset_word_on = 1'b0;
      hold_force = 1'b0;
      hold_plan.delete();
      hold_mode = HOLD_NONE;
      tick();
      flush_result = expected_result(reset_word, frame.rotate, frame.mirror, frame.offset);
      flush_due = 1'b1;
      wait_cycles(6);
      run_frame(random_config(13), "frame after a long reset");
      if (flush_checks == 0) begin
        fail("long reset: out_data was never checked after it");
      end
    end
  endtask

  // Everything at once
  task automatic test_random();
    sensor_draw = 1'b1;
    cover_due = 1'b1;
    hold_mode = HOLD_ANY;
    miss_percent = 6;
    miss_run_max = 3;
    for (int frame_number = 0; frame_number < 10; frame_number++) begin
      hold_mode = hold_mode_t'(1 + random_below(3));
      hold_gap_max = 2 + random_below(12);
      run_frame(random_config(40), $sformatf("random frame %0d", frame_number));
    end
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================
  function automatic void check_second_entry();
    $display("%s: %0d frames, %0d words sent, %0d at fixed latency, %0d misses", test_name, frames_done,
             words_sent, latency_exact, misses_seen);
    $display("%s: second entry written %0d times, %0d of those words sent as predicted, %0d dropped by rst_n",
             test_name, second_writes, second_sends, second_dropped);
    if (test_name == "burst") begin
      return;
    end
    if (second_writes == 0) begin
      fail($sformatf("%s: the second entry was never written", test_name));
    end
    if (second_sends + second_dropped != second_writes) begin
      fail($sformatf("%s: %0d words through the second entry, %0d sent as predicted and %0d dropped by rst_n",
                     test_name, second_writes, second_sends, second_dropped));
    end
  endfunction

  // Every lane unclamped, and both clamps, in the runs of the sensor draw
  function automatic void check_cover();
    string lane_counts;
    string missing;
    lane_counts = "";
    missing = "";
    for (int slot = 0; slot < CLUSTERS; slot++) begin
      lane_counts = {lane_counts, $sformatf(" %0d", cover_unclamped[slot])};
      if (cover_unclamped[slot] == 0) begin
        missing = {missing, $sformatf(", unclamped in lane %0d", slot)};
      end
    end
    if (cover_low == 0) begin
      missing = {missing, ", clamped at 0"};
    end
    if (cover_high == 0) begin
      missing = {missing, ", clamped at 4095"};
    end
    $display("%s: cover, unclamped results by lane:%s", test_name, lane_counts);
    $display("%s: cover, results clamped at 0: %0d, clamped at 4095: %0d", test_name, cover_low, cover_high);
    if (cover_due && missing != "") begin
      fail($sformatf("cover points never hit: %s", missing.substr(2, missing.len() - 1)));
    end
  endfunction

  function automatic void check_resets();
    $display("%s: reset values checked in %0d cycles, out_addr after rst_n in %0d", test_name, reset_checks,
             address_checks);
    $display("%s: %0d resets with hold high and words in both entries", test_name, resets_held);
    if (reset_checks == 0) begin
      fail("reset values were never checked");
    end
    if (test_name == "reset" && (address_checks == 0 || resets_held == 0)) begin
      fail($sformatf("reset: out_addr checked in %0d cycles after rst_n, %0d resets with hold high in mid-stall",
                     address_checks, resets_held));
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // The top ties tile_index, so it stays fixed for the whole run
    void'($value$plusargs("tile=%d", run_tile));
    tile_index = 3'(run_tile);

    // Without the second entry the model must fail the stall runs
    model_no_second = $test$plusargs("model_no_second");

    // One offset for every frame, for the cover point case
    offset_fixed = $value$plusargs("offset=%d", fixed_offset);

    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    frame = '0;
    next_config = '0;
    clear_model();
    check_reference_vectors();

    reset_left = 4;
    wait_cycles(10);

    case (test_name)
      "burst":        test_burst();
      "backpressure": test_backpressure();
      "catchup":      test_catchup();
      "reset":        test_reset();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "reset") begin
      $display("%s: %0d resets with words in both entries, %0d with a handshake at the edge where ready falls",
               test_name, resets_full, resets_taking);
      if (resets_full == 0 || resets_taking == 0) begin
        fail("reset: no reset met words in both entries or a handshake");
      end
      $display("%s: out_data checked in %0d cycles after the %0d-cycle reset", test_name, flush_checks, FLUSH_RESET);
    end
    check_second_entry();
    check_resets();
    check_cover();
    $display("%s: %0d cycles", test_name, cycle);
    finish_bench();
  end

endmodule
