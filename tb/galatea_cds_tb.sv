// ============================================================================
// galatea_cds_tb.sv
// Self-checking top-level testbench of galatea_cds
// ============================================================================
module galatea_cds_tb;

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

  // Cycles from the unload handshake to the first cycle on the bank port
  localparam int LATENCY = (LANES == 12) ? 7 : 6;

  // A word is held to LATENCY only when no stall, gap or reset fell in the
  // QUIET cycles before its handshake, because the hold trees and pending
  // catch-up steps can still delay it after the cause has gone.
  localparam int QUIET = 40;

  // A lone miss in acceptance cycle A raises the catch-up hold at the other
  // tiles' pins in A+5 and A+6. Their pipelines follow the output stages by
  // two cycles, so ready is low in A+8 and A+9. The check needs QUIET_BEFORE
  // undisturbed cycles ahead of the miss.
  localparam int STEP_FIRST   = 8;
  localparam int QUIET_BEFORE = 20;

  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_PHASE  = 1.337;

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] WINDOW   = 12'h008;
  localparam logic [11:0] GEOMETRY = 12'h00C;
  localparam logic [11:0] OFFSET0  = 12'h010;

  localparam logic [31:0] WINDOW_MASK   = 32'h0000_011F;
  localparam logic [31:0] GEOMETRY_MASK = 32'h3FFF_03FF;
  localparam logic [31:0] OFFSET_MASK   = 32'h0000_1FFF;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_IGNORED      = 1;
  localparam int STATUS_CFG_VALID    = 2;
  localparam int STATUS_FRAME_ACTIVE = 3;

  localparam int RESET_WORDS = 25;
  localparam int RESET_ROWS  = 4375;

  localparam int NEVER = 32'h7FFF_FFFF;

  localparam int STATUS_BURST = 16;

  // Release points of rst_n, 0.15 ns apart, around the hresetn edge
  localparam int OVERLAP_STEPS = 40;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic [4:0]       rotate;
    logic             mirror;
    logic [9:0]       words;
    logic [13:0]      rows;
    logic [7:0][12:0] offset;
  } frame_config_t;

  typedef struct packed {
    logic [287:0] data;
    int           accept_cycle;
    int           tile;
    int           index;
  } expected_t;

  typedef enum int {
    DO_BEGIN_FRAME,
    DO_END_FRAME,
    DO_WAIT_IDLE,
    DO_SETTLE,
    DO_WAIT_CONFIG_VALID
  } command_t;

  typedef struct packed {
    logic        write;
    logic        select;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
  } ahb_request_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                clk     = 1'b0;
  logic                hclk    = 1'b0;
  logic                rst_n   = 1'b0;
  logic                hresetn = 1'b0;

  logic [575:0]        unload_data  [TILES];
  logic [TILES-1:0]    unload_valid;
  wire  [TILES-1:0]    unload_ready;

  wire  [287:0]        bank_data [BANKS];
  wire  [17:0]         bank_addr [BANKS];
  wire  [BANKS-1:0]    bank_valid;
  logic [BANKS-1:0]    bank_ready;

  logic                ahb_hsel   = 1'b0;
  logic [11:0]         ahb_haddr  = '0;
  logic [1:0]          ahb_htrans = 2'b00;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize  = 3'd2;
  logic [31:0]         ahb_hwdata = '0;
  wire                 ahb_hready;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;

  wire  [36:0]         scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  galatea_cds dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .unload0_data  (unload_data[0]),
    .unload0_valid (unload_valid[0]),
    .unload0_ready (unload_ready[0]),
    .unload1_data  (unload_data[1]),
    .unload1_valid (unload_valid[1]),
    .unload1_ready (unload_ready[1]),
    .unload2_data  (unload_data[2]),
    .unload2_valid (unload_valid[2]),
    .unload2_ready (unload_ready[2]),
    .unload3_data  (unload_data[3]),
    .unload3_valid (unload_valid[3]),
    .unload3_ready (unload_ready[3]),
    .unload4_data  (unload_data[4]),
    .unload4_valid (unload_valid[4]),
    .unload4_ready (unload_ready[4]),
    .unload5_data  (unload_data[5]),
    .unload5_valid (unload_valid[5]),
    .unload5_ready (unload_ready[5]),
    .unload6_data  (unload_data[6]),
    .unload6_valid (unload_valid[6]),
    .unload6_ready (unload_ready[6]),
    .unload7_data  (unload_data[7]),
    .unload7_valid (unload_valid[7]),
    .unload7_ready (unload_ready[7]),
    .bank0_data    (bank_data[0]),
    .bank0_addr    (bank_addr[0]),
    .bank0_valid   (bank_valid[0]),
    .bank0_ready   (bank_ready[0]),
    .bank1_data    (bank_data[1]),
    .bank1_addr    (bank_addr[1]),
    .bank1_valid   (bank_valid[1]),
    .bank1_ready   (bank_ready[1]),
    .bank2_data    (bank_data[2]),
    .bank2_addr    (bank_addr[2]),
    .bank2_valid   (bank_valid[2]),
    .bank2_ready   (bank_ready[2]),
    .bank3_data    (bank_data[3]),
    .bank3_addr    (bank_addr[3]),
    .bank3_valid   (bank_valid[3]),
    .bank3_ready   (bank_ready[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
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

  // hclk runs at an odd phase to clk, so the crossings see every alignment
  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string         test_name = "workload";
  int            seed      = 1;
  longint unsigned random_state;

  int            error_count = 0;
  string         first_error = "";
  int            watchdog_cycle = 400000;
  bit            checks_on = 1'b0;
  bit            fabric_checks_on = 1'b0;

  // Draw of offsets and unload words
  bit            sensor_draw = 1'b0;
  bit            cover_no_clamp = 1'b0;
  int            cover_dark_tile = -1;

  // Result cover points at the bank ports
  bit            cover_required = 1'b0;
  int            unclamped [TILES][CLUSTERS];
  int            clamped_low = 0;
  int            clamped_high = 0;

  // Register copy and frame in flight
  frame_config_t registers;
  frame_config_t frame_config;
  bit            start_ignored = 1'b0;
  bit            frame_may_run = 1'b0;
  bit            frame_clean = 1'b0;
  int            frame_number = 0;
  int            accepted [TILES];
  expected_t     expected [int];
  expected_t     aborted [int];
  int            written_total = 0;
  int            written_in_frame = 0;
  int            latency_exact = 0;
  int            latency_held = 0;
  int            latency_in_frame = 0;

  // Main reset and the no-handshake rule
  int            rst_fall_cycle = 0;
  int            reset_exempt_until = NEVER;
  bit            reset_block_armed = 1'b1;
  bit            restart_possible = 1'b0;
  logic [TILES-1:0] handshake_blocked = '0;

  // Reset values at the ports
  bit            ready_watch = 1'b0;
  int            ready_watch_end = NEVER;
  int            ready_quiet_from = NEVER;
  bit            bank_reset_armed = 1'b0;
  logic [BANKS-1:0] bank_zero_watch = '0;
  int            main_reset_hclk_edges = 0;
  int            fabric_reset_edges = 0;
  bit            config_known_valid = 1'b0;
  int            reset_status_checks = 0;

  // Stimulus controls
  int            stall_remaining [BANKS];
  int            stall_percent = 0;
  int            stall_run_max = 1;
  int            gap_remaining [TILES];
  int            gap_percent = 0;
  int            gap_run_max = 1;
  logic [TILES-1:0] unload_taken = '0;

  // Previous cycle at the ports
  logic [TILES-1:0] previous_unload_ready = '0;
  logic [BANKS-1:0] previous_bank_valid = '0;
  logic [BANKS-1:0] previous_bank_ready = '0;
  logic [287:0]  previous_bank_data [BANKS];
  logic [17:0]   previous_bank_addr [BANKS];
  int            present_cycle [BANKS];

  // Per-cycle history for the latency window and the throughput figure
  int            disturb_prefix [$];
  int            transfer_prefix [$];
  logic [TILES-1:0] ready_history [$];

  // Isolated misses waiting for their catch-up check
  int            miss_tile [$];
  int            miss_cycle [$];
  int            catchup_checks = 0;

  // An accepted START keeps BUSY up one read beyond FRAME_ACTIVE
  bit            start_accepted = 1'b0;
  int            busy_tail_checks = 0;
  bit            measuring = 1'b0;
  int            full_first = -1;
  int            full_last = -1;

  // AHB master
  ahb_request_t  ahb_queue [$];
  logic [31:0]   ahb_results [$];
  string         ahb_label = "";
  int            ahb_issued = 0;
  int            ahb_done = 0;
  bit            ahb_release_fabric = 1'b0;
  bit            start_will_be_ignored = 1'b0;

  // Frame server requests
  command_t      command;
  string         command_where = "";
  frame_config_t command_setup;
  bit            command_write_registers;
  bit            command_read_after;
  int            command_cycles;
  int            commands_issued = 0;
  int            commands_done = 0;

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

  // The clock process ends the run once errors pile up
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

  function automatic logic [575:0] random_unload_word();
    logic [575:0] word;
    for (int part = 0; part < 18; part++) begin
      word[32*part +: 32] = random_word();
    end
    return word;
  endfunction

  // Clamp ends and full range, for the directed runs
  function automatic logic [12:0] corner_offset();
    case (random_below(6))
      0:       return 13'h1000;
      1:       return 13'h0FFF;
      2:       return 13'(random_below(64));
      3:       return 13'(-random_below(64));
      default: return 13'(random_word());
    endcase
  endfunction

  // Black levels of a sensor
  function automatic logic [12:0] sensor_offset();
    if (cover_no_clamp) begin
      return 13'(1 + random_below(256));
    end
    if (random_below(8) == 0) begin
      return 13'(-(1 + random_below(64)));
    end
    return 13'(random_below(257));
  endfunction

  function automatic logic [11:0] binary_to_gray(input int value);
    return 12'(value) ^ (12'(value) >> 1);
  endfunction

  // Reset code at a dark level, signal code with light on top of it
  function automatic logic [23:0] sensor_cluster();
    int reset_level;
    int signal_level;
    int kind;
    reset_level = 16 + random_below(112);
    kind = cover_no_clamp ? 2 : random_below(16);
    case (kind)
      0:       signal_level = 4095;
      1:       signal_level = reset_level - random_below(reset_level + 1);
      default: signal_level = reset_level + random_below(3700);
    endcase
    return {binary_to_gray(signal_level), binary_to_gray(reset_level)};
  endfunction

  // One word in four stays fully random, so the Gray decode sees every pattern
  function automatic logic [575:0] sensor_unload_word();
    logic [575:0] word;
    if (!cover_no_clamp && random_below(4) == 0) begin
      return random_unload_word();
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      word[24*cluster +: 24] = sensor_cluster();
    end
    return word;
  endfunction

  // Point inside a clock period, never on an edge
  function automatic real edge_fraction();
    return 0.05 + 0.1 * random_below(9);
  endfunction

  // ==========================================================================
  // Reference model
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

  function automatic int words_per_tile(input frame_config_t setup);
    return int'(setup.words) * int'(setup.rows);
  endfunction

  function automatic int location(input int bank, input logic [17:0] address);
    return (bank << 18) | int'(address);
  endfunction

  // Vectors also held by the model's own tests
  task automatic check_model_vectors();
    logic [575:0] word;
    word = 576'hdaf87c17f986f109693deb71e8da8e2c1a64e0ae5765cf9bab3f607fbd5ab24c95522c259e944a4b55b085652bc187470c76b4c8763e1d82c1d163b93753366bb6bb000800800000;
    if (expected_result(word, 5'd5, 1'b0, 13'(-37)) !== 288'h6ee010000000fda0000000000000000000340002780004bc0007000229442660004aa000) begin
      fail("model vector 1 (rotate 5, offset -37) differs");
    end
    if (expected_result(word, 5'd29, 1'b1, 13'd1000) !== 288'h1d98b7000673d5142fb0d1eb8c90006850004410001fd000000000000fff0003e841dafb) begin
      fail("model vector 2 (rotate 29, mirror, offset 1000) differs");
    end
    if (expected_result(word, 5'd23, 1'b1, 13'd4095) !== 288'h98cfff000fffffffffdf0fffbacffffffffffffe02fffbbefff97afff736e144f2bd02ae) begin
      fail("model vector 3 (rotate 23, mirror, offset 4095) differs");
    end
    if (expected_result(word, 5'd0, 1'b0, 13'h1000) !== 288'd0) begin
      fail("model vector 4 (offset -4096) differs");
    end
    if (gray_to_binary(12'h800) !== 12'hFFF || gray_to_binary(12'hFFF) !== 12'hAAA ||
        gray_to_binary(12'h555) !== 12'h666 || gray_to_binary(12'h9C3) !== 12'hE82) begin
      fail("model Gray vectors differ");
    end
    if (bank_address(3, 2, 9, 10, 1'b0) !== 18'd59 || bank_address(3, 2, 9, 10, 1'b1) !== 18'd60 ||
        bank_address(6, 100, 24, 25, 1'b1) !== 18'd5607 || bank_address(0, 4374, 24, 25, 1'b0) !== 18'd244950 ||
        bank_address(7, 4374, 0, 25, 1'b1) !== 18'd244950 || bank_address(5, 0, 6, 7, 1'b1) !== 18'd4) begin
      fail("model address vectors differ");
    end
  endtask

  // ==========================================================================
  // Configurations
  // ==========================================================================
  function automatic frame_config_t reset_config();
    frame_config_t setup;
    setup.rotate = 5'd0;
    setup.mirror = 1'b0;
    setup.words  = 10'(RESET_WORDS);
    setup.rows   = 14'(RESET_ROWS);
    setup.offset = '0;
    return setup;
  endfunction

  function automatic frame_config_t make_config(input int words, input int rows, input int rotate, input bit mirror);
    frame_config_t setup;
    setup.rotate = 5'(rotate);
    setup.mirror = mirror;
    setup.words  = 10'(words);
    setup.rows   = 14'(rows);
    /*verilator unroll_disable*/
    for (int tile = 0; tile < TILES; tile++) begin
      if (!sensor_draw) begin
        setup.offset[tile] = corner_offset();
      end else if (tile == cover_dark_tile) begin
        setup.offset[tile] = 13'h1000;
      end else begin
        setup.offset[tile] = sensor_offset();
      end
    end
    return setup;
  endfunction

  function automatic frame_config_t random_config(input int most_words);
    int words;
    int rows;
    words = 1 + random_below(24);
    rows = 1 + random_below(most_words / words > 1 ? most_words / words : 1);
    return make_config(words, rows, random_below(32), random_below(2) == 1);
  endfunction

  function automatic logic [31:0] register_value(input frame_config_t setup, input logic [11:0] address);
    case (address[11:2])
      10'd2:   return {23'd0, setup.mirror, 3'd0, setup.rotate};
      10'd3:   return {2'd0, setup.rows, 6'd0, setup.words};
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11:
               return {19'd0, setup.offset[address[11:2] - 10'd4]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address[11:2])
      10'd0:   return 32'hFFFF_FFFF;
      10'd1:   return 32'h0000_000F;
      10'd2:   return WINDOW_MASK;
      10'd3:   return GEOMETRY_MASK;
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11:
               return OFFSET_MASK;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void note_register_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      10'd0: begin
        if (data[0] && start_will_be_ignored) begin
          start_ignored = 1'b1;
          start_will_be_ignored = 1'b0;
        end
      end
      10'd1: begin
        if (data[STATUS_IGNORED]) begin
          start_ignored = 1'b0;
        end
      end
      10'd2: begin
        registers.rotate = data[4:0];
        registers.mirror = data[8];
      end
      10'd3: begin
        registers.words = data[9:0];
        registers.rows  = data[29:16];
      end
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11: begin
        registers.offset[address[11:2] - 10'd4] = data[12:0];
      end
      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic bit frame_pending();
    if (!frame_may_run) begin
      return 1'b0;
    end
    if (expected.size() > 0) begin
      return 1'b1;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (accepted[tile] < words_per_tile(frame_config)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit quiet(input int from_cycle, input int to_cycle);
    int earlier;
    if (from_cycle < 1) begin
      from_cycle = 1;
    end
    earlier = disturb_prefix[from_cycle - 1];
    return disturb_prefix[to_cycle] == earlier;
  endfunction

  function automatic void accept_word(input int tile);
    int          index;
    int          row;
    int          word;
    int          bank;
    logic [17:0] address;
    int          key;
    expected_t   entry;

    if (!frame_may_run) begin
      fail($sformatf("unload%0d: handshake with no frame running", tile));
      return;
    end
    if (accepted[tile] >= words_per_tile(frame_config)) begin
      fail($sformatf("unload%0d: handshake beyond the frame's %0d words", tile, words_per_tile(frame_config)));
      return;
    end

    index = accepted[tile];
    row = index / int'(frame_config.words);
    word = index % int'(frame_config.words);
    bank = (index + tile) % BANKS;
    address = bank_address(tile, row, word, int'(frame_config.words), frame_config.mirror);
    key = location(bank, address);
    if (expected.exists(key)) begin
      fail($sformatf("bench: two words expected at bank %0d address %0d", bank, address));
    end
    entry.data = expected_result(unload_data[tile], frame_config.rotate, frame_config.mirror, frame_config.offset[tile]);
    entry.accept_cycle = cycle;
    entry.tile = tile;
    entry.index = index;
    expected[key] = entry;
    accepted[tile]++;
  endfunction

  // ==========================================================================
  // Result cover points
  // ==========================================================================
  function automatic void count_results(input int tile, input logic [287:0] data);
    logic [11:0] result;
    for (int lane = 0; lane < CLUSTERS; lane++) begin
      result = data[12*lane +: 12];
      if (result == 12'd0) begin
        clamped_low++;
      end else if (result == 12'hFFF) begin
        clamped_high++;
      end else begin
        unclamped[tile][lane]++;
      end
    end
  endfunction

  function automatic void report_cover();
    int lanes_hit;
    int fewest;
    int fewest_tile;
    int fewest_lane;
    lanes_hit = 0;
    fewest = NEVER;
    fewest_tile = 0;
    fewest_lane = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < CLUSTERS; lane++) begin
        if (unclamped[tile][lane] > 0) begin
          lanes_hit++;
        end
        if (unclamped[tile][lane] < fewest) begin
          fewest = unclamped[tile][lane];
          fewest_tile = tile;
          fewest_lane = lane;
        end
      end
    end
    $display("%s cover: unclamped in %0d of %0d tile lanes (fewest %0d, tile %0d lane %0d), %0d clamped at 0, %0d clamped at 4095",
             test_name, lanes_hit, TILES * CLUSTERS, fewest, fewest_tile, fewest_lane, clamped_low, clamped_high);
    if (!cover_required) begin
      return;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < CLUSTERS; lane++) begin
        if (unclamped[tile][lane] == 0) begin
          fail($sformatf("cover point unclamped result, tile %0d lane %0d, never hit", tile, lane));
        end
      end
    end
    if (clamped_low == 0) begin
      fail("cover point result clamped at 0 never hit");
    end
    if (clamped_high == 0) begin
      fail("cover point result clamped at 4095 never hit");
    end
  endfunction

  function automatic void bank_write(input int bank);
    int        key;
    int        due;
    expected_t entry;

    key = location(bank, bank_addr[bank]);
    if (expected.exists(key)) begin
      entry = expected[key];
      if (bank_data[bank] !== entry.data) begin
        fail($sformatf("bank%0d address %0d (tile %0d word %0d): data %h, expected %h", bank, bank_addr[bank],
                       entry.tile, entry.index, bank_data[bank], entry.data));
      end else begin
        count_results(entry.tile, bank_data[bank]);
        due = entry.accept_cycle + LATENCY;
        if (present_cycle[bank] < due) begin
          fail($sformatf("bank%0d address %0d (tile %0d word %0d): presented in cycle %0d, before %0d (accepted %0d)",
                         bank, bank_addr[bank], entry.tile, entry.index, present_cycle[bank], due, entry.accept_cycle));
        end else if (present_cycle[bank] == due) begin
          latency_exact++;
        end else if (quiet(entry.accept_cycle - QUIET, due)) begin
          fail($sformatf("bank%0d address %0d (tile %0d word %0d): presented in cycle %0d, expected %0d (accepted %0d, no stall or gap)",
                         bank, bank_addr[bank], entry.tile, entry.index, present_cycle[bank], due, entry.accept_cycle));
        end else begin
          latency_held++;
        end
      end
      expected.delete(key);
      written_total++;
      written_in_frame++;
    end else if (aborted.exists(key)) begin
      if (bank_data[bank] !== aborted[key].data) begin
        fail($sformatf("bank%0d address %0d: data of an aborted frame %h, expected %h", bank, bank_addr[bank],
                       bank_data[bank], aborted[key].data));
      end
      aborted.delete(key);
    end else begin
      fail($sformatf("bank%0d: unexpected write to address %0d", bank, bank_addr[bank]));
    end
  endfunction

  // Words of a frame that a main reset cut short may still be written until
  // the reset reaches the bank ports; anything after that is unexpected.
  function automatic void abort_frame();
    foreach (expected[key]) begin
      aborted[key] = expected[key];
    end
    expected.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      accepted[tile] = 0;
    end
    if (!restart_possible) begin
      frame_may_run = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Port drivers and monitors (clk)
  // ==========================================================================
  function automatic void drive_bank_ready();
    /*verilator unroll_disable*/
    for (int bank = 0; bank < BANKS; bank++) begin
      if (stall_remaining[bank] > 0) begin
        bank_ready[bank] = 1'b0;
        stall_remaining[bank]--;
      end else if (stall_percent > 0 && random_below(100) < stall_percent) begin
        bank_ready[bank] = 1'b0;
        stall_remaining[bank] = random_below(stall_run_max);
      end else begin
        bank_ready[bank] = 1'b1;
      end
    end
  endfunction

  // Valid stays up with stable data until the word is taken
  function automatic void drive_unload();
    /*verilator unroll_disable*/
    for (int tile = 0; tile < TILES; tile++) begin
      if (!unload_valid[tile] || unload_taken[tile]) begin
        if (gap_remaining[tile] > 0) begin
          unload_valid[tile] = 1'b0;
          gap_remaining[tile]--;
        end else if (gap_percent > 0 && random_below(100) < gap_percent) begin
          unload_valid[tile] = 1'b0;
          gap_remaining[tile] = 2 * (1 + random_below(gap_run_max)) - 1;
        end else begin
          unload_valid[tile] = 1'b1;
          unload_data[tile] = sensor_draw ? sensor_unload_word() : random_unload_word();
        end
      end
    end
  endfunction

  function automatic void check_unknowns();
    if ($isunknown(unload_ready) || $isunknown(bank_valid)) begin
      fail("unknown value on unload ready or bank valid");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_valid[bank] === 1'b1 && ($isunknown(bank_data[bank]) || $isunknown(bank_addr[bank]))) begin
        fail($sformatf("bank%0d: unknown data or address while valid", bank));
      end
    end
  endfunction

  // The bank ports reset at the 4th edge after the pin falls, one edge
  // after the spine register. From there valid stays 0 and data and address
  // read 0 until the next word, which only a new or restarted frame sends.
  function automatic void check_bank_reset();
    if (bank_reset_armed && cycle >= rst_fall_cycle + 4) begin
      bank_reset_armed = 1'b0;
      bank_zero_watch = '1;
      if (bank_valid != '0) begin
        fail($sformatf("bank valid %b at edge %0d after rst_n fell", bank_valid, cycle - rst_fall_cycle));
        bank_zero_watch = '0;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_zero_watch[bank]) begin
        if (bank_valid[bank]) begin
          bank_zero_watch[bank] = 1'b0;
          if (!frame_may_run) begin
            fail($sformatf("bank%0d: a word presented after rst_n with no frame started", bank));
          end
        end else if (bank_data[bank] !== '0 || bank_addr[bank] !== '0) begin
          bank_zero_watch[bank] = 1'b0;
          fail($sformatf("bank%0d: data %h address %h after rst_n, expected 0 until the next word", bank,
                         bank_data[bank], bank_addr[bank]));
        end
      end
    end
  endfunction

  // A lone miss must hold every other tile for exactly the step that the
  // missing tile's bubble needs, so all tiles keep their common send slots.
  function automatic void check_catchup(input bit stalled, input logic [TILES-1:0] missed);
    int tile;
    int miss;
    if (!stalled && $countones(missed) == 1 && cycle > QUIET_BEFORE && quiet(cycle - QUIET_BEFORE, cycle - 1)) begin
      for (int index = 0; index < TILES; index++) begin
        if (missed[index]) begin
          miss_tile.push_back(index);
          miss_cycle.push_back(cycle);
        end
      end
    end
    while (miss_cycle.size() > 0 && miss_cycle[0] + STEP_FIRST + 2 <= cycle) begin
      tile = miss_tile.pop_front();
      miss = miss_cycle.pop_front();
      if (miss + STEP_FIRST + 2 == cycle && quiet(miss + 1, cycle)) begin
        catchup_checks++;
        for (int other = 0; other < TILES; other++) begin
          if (other != tile && (ready_history[miss + STEP_FIRST][other] || ready_history[miss + STEP_FIRST + 1][other])) begin
            fail($sformatf("unload%0d: ready in cycle %0d or %0d, while the catch-up step for the miss of unload%0d in cycle %0d holds it",
                           other, miss + STEP_FIRST, miss + STEP_FIRST + 1, tile, miss));
          end
        end
      end
    end
  endfunction

  function automatic void clock_cycle();
    bit exempt;
    bit disturbed;
    bit stalled;
    int transfers;
    logic [TILES-1:0] missed;

    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    end
    if (error_count > 0 && (error_count >= 10 || cycle > watchdog_cycle)) begin
      finish_bench();
    end

    // Main reset bookkeeping
    if (reset_block_armed && cycle >= rst_fall_cycle + 5) begin
      reset_block_armed = 1'b0;
      handshake_blocked = '1;
      abort_frame();
    end
    if (aborted.size() > 0 && rst_n && cycle > reset_exempt_until) begin
      aborted.delete();
    end
    exempt = !rst_n || cycle <= reset_exempt_until;

    // Reset values after rst_n
    if (ready_watch && cycle >= rst_fall_cycle + 6 && cycle <= ready_watch_end && unload_ready != '0) begin
      fail($sformatf("unload ready %b at edge %0d after rst_n fell, before the next frame", unload_ready,
                     cycle - rst_fall_cycle));
    end
    check_bank_reset();

    if (checks_on) begin
      check_unknowns();
    end

    // Bank ports: protocol, then this cycle's transfers
    for (int bank = 0; bank < BANKS; bank++) begin
      if (checks_on && !exempt && previous_bank_valid[bank] && !previous_bank_ready[bank]) begin
        if (!bank_valid[bank]) begin
          fail($sformatf("bank%0d: valid fell before the transfer", bank));
        end else if (bank_data[bank] !== previous_bank_data[bank] || bank_addr[bank] !== previous_bank_addr[bank]) begin
          fail($sformatf("bank%0d: data or address changed before the transfer", bank));
        end
      end
      if (bank_valid[bank] && !(previous_bank_valid[bank] && !previous_bank_ready[bank])) begin
        present_cycle[bank] = cycle;
      end
    end

    drive_bank_ready();

    // Loops that call the scoreboard stay rolled to keep the build small
    transfers = 0;
    /*verilator unroll_disable*/
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_valid[bank] && bank_ready[bank]) begin
        transfers++;
        if (checks_on) begin
          bank_write(bank);
        end
      end
    end

    // Unload ports
    drive_unload();

    stalled = !checks_on || exempt || bank_ready != '1;
    disturbed = stalled;
    missed = unload_ready & ~unload_valid;
    /*verilator unroll_disable*/
    for (int tile = 0; tile < TILES; tile++) begin
      if (handshake_blocked[tile] && (rst_n || reset_block_armed) && unload_ready[tile] && !previous_unload_ready[tile]) begin
        handshake_blocked[tile] = 1'b0;
      end
      if (unload_ready[tile] && !unload_valid[tile]) begin
        disturbed = 1'b1;
      end
      if (checks_on && unload_ready[tile] && unload_valid[tile]) begin
        if (handshake_blocked[tile]) begin
          fail($sformatf("unload%0d: handshake %0d cycles after rst_n fell, before ready was raised again",
                         tile, cycle - rst_fall_cycle));
        end else begin
          accept_word(tile);
        end
      end
    end
    unload_taken = unload_ready & unload_valid;

    // History
    while (disturb_prefix.size() < cycle) begin
      disturb_prefix.push_back(disturb_prefix.size() > 0 ? disturb_prefix[$] : 0);
      transfer_prefix.push_back(transfer_prefix.size() > 0 ? transfer_prefix[$] : 0);
    end
    while (ready_history.size() < cycle) begin
      ready_history.push_back('0);
    end
    disturb_prefix.push_back((disturb_prefix.size() > 0 ? disturb_prefix[$] : 0) + int'(disturbed));
    transfer_prefix.push_back((transfer_prefix.size() > 0 ? transfer_prefix[$] : 0) + transfers);
    ready_history.push_back(unload_ready);
    check_catchup(stalled, missed);
    if (measuring && transfers == BANKS) begin
      if (full_first < 0) begin
        full_first = cycle;
      end
      full_last = cycle;
    end

    previous_unload_ready = unload_ready;
    previous_bank_valid = bank_valid;
    previous_bank_ready = bank_ready;
    for (int bank = 0; bank < BANKS; bank++) begin
      previous_bank_data[bank] = bank_data[bank];
      previous_bank_addr[bank] = bank_addr[bank];
    end
  endfunction

  always @(negedge clk) begin
    clock_cycle();
  end

  // hresetn moves only at falling hclk edges. A rst_n edge that meets a
  // rising one can shift the main count by one, which the check's margin
  // of one edge covers.
  always @(posedge hclk) begin
    fabric_reset_edges = hresetn ? 0 : fabric_reset_edges + 1;
    main_reset_hclk_edges = (!rst_n && cycle >= rst_fall_cycle + 5) ? main_reset_hclk_edges + 1 : 0;
  end

  always @(negedge hclk) begin
    if (fabric_reset_edges > 0) begin
      if (ahb_hrdata !== '0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB in hresetn: hrdata %h hreadyout %b hresp %b, expected 0, 1 and 0", ahb_hrdata,
                       ahb_hreadyout, ahb_hresp));
      end
    end else if (fabric_checks_on && hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end
  end

  // ==========================================================================
  // AHB-Lite master (hclk)
  // ==========================================================================
  function automatic ahb_request_t ahb_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    ahb_request_t request;
    request.write   = write;
    request.select  = 1'b1;
    request.trans   = 2'b10;
    request.size    = 3'd2;
    request.address = address;
    request.wdata   = data;
    return request;
  endfunction

  function automatic void ahb_push(input bit write, input logic [11:0] address, input logic [31:0] data);
    ahb_queue.push_back(ahb_request(write, address, data));
  endfunction

  function automatic void check_status(input logic [31:0] value, input string where);
    if (value[STATUS_IGNORED] !== start_ignored) begin
      fail($sformatf("%s: STATUS.START_IGNORED reads %b, expected %b", where, value[STATUS_IGNORED], start_ignored));
    end
    if (frame_clean && frame_pending() && value[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("%s: STATUS.BUSY reads 0 while frame %0d runs", where, frame_number));
    end
    if (frame_clean && frame_pending() && written_in_frame >= 16 && value[STATUS_FRAME_ACTIVE] !== 1'b1) begin
      fail($sformatf("%s: STATUS.FRAME_ACTIVE reads 0 while frame %0d runs", where, frame_number));
    end
    if (value[STATUS_FRAME_ACTIVE] && !value[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS.FRAME_ACTIVE without BUSY", where));
    end

    // Three hclk edges after the clk side has reset, its flags have passed
    // both synchronizer stages.
    if (!rst_n && main_reset_hclk_edges >= 3) begin
      reset_status_checks++;
      if (value[STATUS_CFG_VALID] !== 1'b0 || value[STATUS_FRAME_ACTIVE] !== 1'b0) begin
        fail($sformatf("%s: STATUS reads %h during rst_n, expected CFG_VALID 0 and FRAME_ACTIVE 0", where, value));
      end
    end
  endfunction

  // A START transfer that rst_n let through restarts its frame and shows
  // BUSY; otherwise every STATUS bit is 0 after both resets.
  function automatic void check_status_both_resets(input logic [31:0] value, input string where);
    if (value[STATUS_BUSY] === 1'b0 && value !== 32'd0) begin
      fail($sformatf("%s: STATUS reads %h after both resets, expected 0", where, value));
    end
  endfunction

  function automatic void check_status_fabric_reset(input logic [31:0] value, input string where);
    if (config_known_valid && value[STATUS_CFG_VALID] !== 1'b1) begin
      fail($sformatf("%s: STATUS.CFG_VALID reads 0 after hresetn alone", where));
    end
  endfunction

  // Every read is checked against the register copy as it is taken
  function automatic void check_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] mask;
    if (address[11:2] == 10'd1) begin
      check_status(value, ahb_label);
    end else begin
      mask = register_mask(address);
      if ((value & mask) !== (register_value(registers, address) & mask)) begin
        fail($sformatf("%s: register 0x%03h reads %h, expected %h", ahb_label, address, value & mask,
                       register_value(registers, address) & mask));
      end
    end
  endfunction

  task automatic ahb_run(input string where);
    ahb_label = where;
    ahb_issued++;
    wait (ahb_done == ahb_issued);
  endtask

  // Back-to-back transfers: each address phase overlaps the previous data
  // phase, and read data is taken in the middle of its data phase.
  initial begin : ahb_master
    ahb_request_t previous;
    bit           have_previous;
    int           count;
    forever begin
      wait (ahb_issued != ahb_done);
      have_previous = 1'b0;
      count = ahb_queue.size();
      ahb_results.delete();
      for (int step = 0; step <= count; step++) begin
        @(negedge hclk);
        if (ahb_release_fabric) begin
          hresetn = 1'b1;
          ahb_release_fabric = 1'b0;
          registers = reset_config();
          start_ignored = 1'b0;
        end
        if (have_previous) begin
          if (previous.write) begin
            ahb_hwdata = previous.wdata;
            if (previous.select && previous.trans[1]) begin
              note_register_write(previous.address, previous.wdata);
            end
          end else begin
            ahb_results.push_back(ahb_hrdata);
            check_read(previous.address, ahb_hrdata);
          end
        end
        if (step < count) begin
          previous = ahb_queue.pop_front();
          have_previous = 1'b1;
          ahb_hsel   = previous.select;
          ahb_htrans = previous.trans;
          ahb_haddr  = previous.address;
          ahb_hwrite = previous.write;
          ahb_hsize  = previous.size;
        end else begin
          have_previous = 1'b0;
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
        end
      end
      ahb_done = ahb_issued;
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input string where);
    ahb_push(1'b1, address, data);
    ahb_run(where);
  endtask

  task automatic ahb_read(input logic [11:0] address, input string where);
    ahb_push(1'b0, address, 32'd0);
    ahb_run(where);
  endtask

  function automatic void queue_register_reads();
    ahb_push(1'b0, CTRL, 32'd0);
    ahb_push(1'b0, WINDOW, 32'd0);
    ahb_push(1'b0, GEOMETRY, 32'd0);
    /*verilator unroll_disable*/
    for (int tile = 0; tile < TILES; tile++) begin
      ahb_push(1'b0, OFFSET0 + 12'(4 * tile), 32'd0);
    end
  endfunction

  function automatic void queue_config_writes(input frame_config_t setup);
    ahb_push(1'b1, WINDOW, register_value(setup, WINDOW));
    ahb_push(1'b1, GEOMETRY, register_value(setup, GEOMETRY));
    /*verilator unroll_disable*/
    for (int tile = 0; tile < TILES; tile++) begin
      ahb_push(1'b1, OFFSET0 + 12'(4 * tile), register_value(setup, OFFSET0 + 12'(4 * tile)));
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void note_main_fall(input bit restart);
    rst_fall_cycle = cycle;
    reset_exempt_until = NEVER;
    reset_block_armed = 1'b1;
    restart_possible = restart;
    frame_clean = 1'b0;
    start_accepted = 1'b0;
    ready_watch = 1'b1;
    ready_watch_end = NEVER;
    ready_quiet_from = cycle + 6;
    bank_reset_armed = 1'b1;
    config_known_valid = 1'b0;
  endfunction

  // A restarted frame may raise ready once the tile pins leave reset, four
  // edges after the pin rises.
  function automatic void note_main_release();
    reset_exempt_until = cycle + 8;
    if (restart_possible) begin
      ready_watch_end = cycle + 4;
    end
  endfunction

  // rst_n falls between clock edges, as the pin is asynchronous
  task automatic assert_main_reset(input bit restart);
    @(posedge clk);
    #(edge_fraction() * period_ns);
    rst_n = 1'b0;
    note_main_fall(restart);
  endtask

  task automatic release_main_reset();
    @(posedge clk);
    #(edge_fraction() * period_ns);
    rst_n = 1'b1;
    note_main_release();
  endtask

  // hresetn is asserted and released by the fabric on hclk edges
  task automatic assert_fabric_reset(input bit keeps_frame);
    @(negedge hclk);
    hresetn = 1'b0;
    start_accepted = 1'b0;
    if (!keeps_frame) begin
      frame_clean = 1'b0;
    end
  endtask

  // ==========================================================================
  // Frame server
  // ==========================================================================
  // Frame steps run in this one process, and the tests only hand it
  // requests, so that each step is built once.
  task automatic send_command(input command_t what, input string where);
    command = what;
    command_where = where;
    commands_issued++;
    wait (commands_done == commands_issued);
  endtask

  task automatic begin_frame(input frame_config_t setup, input bit write_registers, input bit read_after);
    command_setup = setup;
    command_write_registers = write_registers;
    command_read_after = read_after;
    send_command(DO_BEGIN_FRAME, "");
  endtask

  task automatic end_frame(input int most_cycles, input string where);
    command_cycles = most_cycles;
    send_command(DO_END_FRAME, where);
  endtask

  task automatic wait_idle(input int most_cycles, input string where);
    command_cycles = most_cycles;
    send_command(DO_WAIT_IDLE, where);
  endtask

  task automatic settle_after_reset(input string where);
    send_command(DO_SETTLE, where);
  endtask

  task automatic wait_config_valid(input string where);
    send_command(DO_WAIT_CONFIG_VALID, where);
  endtask

  task automatic check_all_registers(input string where);
    queue_register_reads();
    ahb_run(where);
  endtask

  function automatic int frame_cycles(input frame_config_t setup);
    return 2 * words_per_tile(setup) + 400;
  endfunction

  task automatic run_frame(input frame_config_t setup, input string where);
    begin_frame(setup, 1'b1, 1'b1);
    end_frame(frame_cycles(setup), where);
  endtask

  // STATUS is read in back-to-back bursts. After an accepted START, BUSY
  // clears one cycle after FRAME_ACTIVE, so the first read that shows
  // FRAME_ACTIVE low must still show BUSY.
  task automatic serve_wait_idle(input int most_cycles, input string where);
    int start;
    start = cycle;
    forever begin
      /*verilator unroll_disable*/
      for (int read = 0; read < STATUS_BURST; read++) begin
        ahb_push(1'b0, STATUS, 32'd0);
      end
      ahb_run(where);
      /*verilator unroll_disable*/
      for (int read = 1; read < STATUS_BURST; read++) begin
        if (start_accepted && ahb_results[read - 1][STATUS_FRAME_ACTIVE] && !ahb_results[read][STATUS_FRAME_ACTIVE]) begin
          busy_tail_checks++;
          if (!ahb_results[read][STATUS_BUSY]) begin
            fail($sformatf("%s: STATUS.BUSY fell with FRAME_ACTIVE after an accepted START", where));
          end
        end
      end
      if (!ahb_results[STATUS_BURST - 1][STATUS_BUSY]) begin
        start_accepted = 1'b0;
        return;
      end
      if (cycle - start > most_cycles) begin
        fail($sformatf("%s: STATUS.BUSY still 1 after %0d cycles", where, most_cycles));
        return;
      end
    end
  endtask

  function automatic void open_frame();
    frame_config = registers;
    for (int tile = 0; tile < TILES; tile++) begin
      accepted[tile] = 0;
    end
    frame_may_run = 1'b1;
    frame_clean = 1'b1;
    ready_watch = 1'b0;
    ready_quiet_from = NEVER;
    frame_number++;
    written_in_frame = 0;
    latency_in_frame = latency_exact;
  endfunction

  task automatic serve_begin_frame();
    if (command_write_registers) begin
      queue_config_writes(command_setup);
      ahb_run("configuration writes");
    end
    open_frame();
    ahb_push(1'b1, CTRL, 32'd1);
    if (command_read_after) begin
      ahb_push(1'b0, STATUS, 32'd0);
    end
    ahb_run("STATUS right after START");
    start_accepted = 1'b1;
    if (command_read_after && ahb_results[0][STATUS_BUSY] !== 1'b1) begin
      fail("STATUS.BUSY reads 0 right after START");
    end
  endtask

  task automatic serve_end_frame(input int most_cycles, input string where);
    serve_wait_idle(most_cycles, where);
    wait_cycles(4);
    if (expected.size() > 0) begin
      fail($sformatf("%s: frame %0d ended with %0d words never written", where, frame_number, expected.size()));
      expected.delete();
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (accepted[tile] != words_per_tile(frame_config)) begin
        fail($sformatf("%s: tile %0d took %0d of %0d words", where, tile, accepted[tile], words_per_tile(frame_config)));
      end
    end
    ahb_read(STATUS, where);
    if (ahb_results[0][STATUS_FRAME_ACTIVE] !== 1'b0 || ahb_results[0][STATUS_CFG_VALID] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads %h after the frame, expected CFG_VALID 1 and FRAME_ACTIVE 0", where, ahb_results[0]));
    end else begin
      config_known_valid = 1'b1;
    end
    $display("frame %0d (%s): %0d x %0d words, rotate %0d, mirror %0d, %0d written, %0d at fixed latency",
             frame_number, where, frame_config.words, frame_config.rows, frame_config.rotate, frame_config.mirror,
             written_in_frame, latency_exact - latency_in_frame);
    frame_may_run = 1'b0;
  endtask

  // After a reset that may have hit a transfer, the frame it carried either
  // runs to its end or never starts; words cut short by rst_n are dropped.
  task automatic serve_settle(input string where);
    wait_cycles(80);
    serve_wait_idle(frame_cycles(frame_config), where);
    wait_cycles(10);
    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d words of the frame after the reset never written", where, expected.size()));
      expected.delete();
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (accepted[tile] != accepted[0] || (accepted[tile] != 0 && accepted[tile] != words_per_tile(frame_config))) begin
        fail($sformatf("%s: tile %0d took %0d words of %0d after the reset", where, tile, accepted[tile],
                       words_per_tile(frame_config)));
      end
    end
    if (accepted[0] == 0 && ready_quiet_from != NEVER) begin
      for (int past = ready_quiet_from; past < ready_history.size(); past++) begin
        if (ready_history[past] != '0) begin
          fail($sformatf("%s: unload ready %b in cycle %0d after rst_n, and no frame ran", where, ready_history[past], past));
          break;
        end
      end
    end
    if (accepted[0] == 0) begin
      $display("%s: no frame ran after the reset", where);
    end else begin
      $display("%s: the frame ran to its end after the reset", where);
    end
    frame_may_run = 1'b0;
    restart_possible = 1'b0;
    ahb_write(STATUS, 32'h2, where);
  endtask

  // After rst_n the register set is sent again without a start
  task automatic serve_wait_config_valid(input string where);
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(STATUS, where);
      if (ahb_results[0][STATUS_CFG_VALID]) begin
        config_known_valid = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: STATUS.CFG_VALID stays 0", where));
  endtask

  initial begin : frame_server
    forever begin
      wait (commands_issued != commands_done);
      case (command)
        DO_BEGIN_FRAME:       serve_begin_frame();
        DO_END_FRAME:         serve_end_frame(command_cycles, command_where);
        DO_WAIT_IDLE:         serve_wait_idle(command_cycles, command_where);
        DO_SETTLE:            serve_settle(command_where);
        DO_WAIT_CONFIG_VALID: serve_wait_config_valid(command_where);
        default:              fail("bench: unknown frame command");
      endcase
      commands_done = commands_issued;
    end
  end

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    note_main_fall(1'b0);
    repeat (3) @(negedge hclk);
    ahb_release_fabric = 1'b1;
    fabric_checks_on = 1'b1;
    ahb_read(STATUS, "first read after power-on reset");
    check_status_both_resets(ahb_results[0], "first read after power-on reset");
    release_main_reset();
    wait_cycles(12);
    checks_on = 1'b1;
    check_all_registers("after power-on reset");
    wait_config_valid("after power-on reset");
  endtask

  // ==========================================================================
  // Test: workload (drain burst)
  // ==========================================================================
  task automatic test_workload();
    frame_config_t setup;
    real           figure;
    int            transfers;
    setup = make_config(12, 48, 3, 1'b0);
    measuring = 1'b1;
    run_frame(setup, "workload");
    measuring = 1'b0;
    if (full_first < 1) begin
      fail("workload: no cycle with all four bank ports transferring");
      return;
    end
    transfers = transfer_prefix[full_last] - transfer_prefix[full_first - 1];
    figure = 24.0 * transfers / (full_last - full_first + 1);
    $display("FIGURE codes_per_cycle %0.3f", figure);
    $display("workload: %0d transfers in cycles %0d to %0d", transfers, full_first, full_last);
    if (figure < 96.0) begin
      fail($sformatf("workload: %0.3f codes per cycle, below 96", figure));
    end
    if (latency_exact != TILES * words_per_tile(setup)) begin
      fail($sformatf("workload: %0d of %0d words at fixed latency", latency_exact, TILES * words_per_tile(setup)));
    end
  endtask

  // ==========================================================================
  // Test: window
  // ==========================================================================
  task automatic test_window();
    frame_config_t setups [4];
    setups[0] = make_config(10, 12, 5, 1'b0);
    setups[0].offset = {13'h1000, 13'h1FFF, 13'h0000, 13'h0001, 13'h0025, 13'h1ED4, 13'h0FFF, 13'h07D0};
    setups[1] = make_config(7, 9, 29, 1'b0);
    setups[1].offset = {13'h07D0, 13'h0FFF, 13'h1000, 13'h1F00, 13'h0100, 13'h1FFF, 13'h0001, 13'h1800};
    setups[2] = make_config(1, 6, 23, 1'b0);
    setups[3] = make_config(13, 3, 12, 1'b0);
    for (int index = 0; index < 4; index++) begin
      run_frame(setups[index], $sformatf("window W=%0d", setups[index].words));
    end
    if (busy_tail_checks == 0) begin
      fail("window: no frame end was seen in back-to-back STATUS reads");
    end
  endtask

  // ==========================================================================
  // Test: mirror
  // ==========================================================================
  task automatic test_mirror();
    frame_config_t setups [4];
    setups[0] = make_config(6, 10, 0, 1'b1);
    setups[1] = make_config(11, 4, 17, 1'b1);
    setups[2] = make_config(4, 3, 31, 1'b1);
    setups[3] = make_config(1, 5, 2, 1'b1);
    for (int index = 0; index < 4; index++) begin
      run_frame(setups[index], $sformatf("mirror W=%0d", setups[index].words));
    end
  endtask

  // ==========================================================================
  // Test: bank_stall
  // ==========================================================================
  task automatic wait_written(input int count);
    while (written_in_frame < count && frame_pending()) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frame_done();
    while (frame_pending()) begin
      @(negedge clk);
    end
  endtask

  task automatic stall_script();
    wait_written(64);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int length = 1; length <= 3; length++) begin
        stall_remaining[bank] = length;
        wait_cycles(24);
      end
    end
    for (int length = 1; length <= 3; length++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stall_remaining[bank] = length;
      end
      wait_cycles(24);
    end
    stall_remaining[1] = 200;
    wait_cycles(260);
    for (int bank = 0; bank < BANKS; bank++) begin
      stall_remaining[bank] = 200;
    end
    wait_cycles(260);
    stall_percent = 20;
    stall_run_max = 4;
    wait_frame_done();
    stall_percent = 0;
  endtask

  task automatic test_bank_stall();
    frame_config_t setup;
    setup = make_config(16, 48, 9, 1'b0);
    begin_frame(setup, 1'b1, 1'b1);
    fork
      stall_script();
      end_frame(4 * frame_cycles(setup) + 1000, "bank_stall scripted");
    join
    stall_percent = 35;
    stall_run_max = 12;
    setup = make_config(10, 20, 14, 1'b1);
    begin_frame(setup, 1'b1, 1'b1);
    end_frame(8 * frame_cycles(setup), "bank_stall random");
    stall_percent = 0;
  endtask

  // ==========================================================================
  // Test: unload_gap
  // ==========================================================================
  task automatic gap_script();
    wait_written(64);
    for (int tile = 0; tile < TILES; tile++) begin
      gap_remaining[tile] = 2;
      wait_cycles(30);
    end
    gap_remaining[1] = 2;
    gap_remaining[3] = 2;
    wait_cycles(30);
    gap_remaining[4] = 4;
    gap_remaining[5] = 2;
    wait_cycles(30);
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      gap_remaining[2] = 2;
      wait_cycles(30);
    end
    for (int slots = 2; slots <= 5; slots++) begin
      gap_remaining[2] = 2 * slots;
      wait_cycles(40);
    end
    gap_remaining[5] = 200;
    wait_cycles(300);
    gap_remaining[1] = 6;
    gap_remaining[6] = 6;
    wait_cycles(40);
    gap_remaining[0] = 2;
    gap_remaining[7] = 4;
    wait_cycles(40);
    gap_percent = 4;
    gap_run_max = 3;
    wait_frame_done();
    gap_percent = 0;
  endtask

  task automatic test_unload_gap();
    frame_config_t setup;
    setup = make_config(16, 48, 1, 1'b0);
    begin_frame(setup, 1'b1, 1'b1);
    fork
      gap_script();
      end_frame(4 * frame_cycles(setup) + 1000, "unload_gap scripted");
    join
    gap_percent = 8;
    gap_run_max = 6;
    stall_percent = 5;
    stall_run_max = 3;
    setup = make_config(9, 20, 20, 1'b1);
    begin_frame(setup, 1'b1, 1'b1);
    end_frame(8 * frame_cycles(setup), "unload_gap random");
    gap_percent = 0;
    stall_percent = 0;
    if (catchup_checks == 0) begin
      fail("unload_gap: no lone miss was followed by a checked catch-up step");
    end
  endtask

  // ==========================================================================
  // Test: reset_main
  // ==========================================================================
  // Every bank port stalled with its skid entries full, then rst_n held
  // long enough for STATUS reads to see the clk side in reset.
  task automatic reset_in_stall(input string where);
    int checks;
    wait_written(400);
    for (int bank = 0; bank < BANKS; bank++) begin
      stall_remaining[bank] = 400;
    end
    wait_cycles(40);
    if (bank_valid != '1 || bank_ready != '0) begin
      fail($sformatf("%s: bank valid %b ready %b, expected every port stalled with a word", where, bank_valid, bank_ready));
    end
    checks = reset_status_checks;
    assert_main_reset(1'b0);
    wait_cycles(24);
    for (int read = 0; read < 4; read++) begin
      ahb_push(1'b0, STATUS, 32'd0);
    end
    ahb_run({where, ": STATUS during rst_n"});
    wait_cycles(4);
    if (reset_status_checks == checks) begin
      fail($sformatf("%s: no STATUS read fell inside rst_n", where));
    end
    release_main_reset();
  endtask

  task automatic test_reset_main();
    string where;
    string names [3];
    names = '{"reset_main after one transfer", "reset_main after two transfers", "reset_main in a bank stall"};
    for (int round = 0; round < 3; round++) begin
      where = names[round];
      if (round == 1) begin
        run_frame(make_config(3, 4, 2, 1'b0), "reset_main second transfer");
      end
      begin_frame(make_config(10, 30, 6, 1'b0), 1'b1, 1'b1);
      if (round == 2) begin
        reset_in_stall(where);
      end else begin
        wait_written(1000);
        assert_main_reset(1'b0);
        wait_cycles(8);
        release_main_reset();
      end

      // Accesses in the first cycle after the reset: every unload valid is
      // still up, and an AHB write and reads go out at once.
      ahb_push(1'b1, OFFSET0 + 12'd8, 32'h0000_1ABC);
      ahb_push(1'b0, OFFSET0 + 12'd8, 32'd0);
      ahb_push(1'b0, GEOMETRY, 32'd0);
      ahb_run({where, ": access in the first cycle after rst_n"});
      wait_cycles(60);
      for (int bank = 0; bank < BANKS; bank++) begin
        stall_remaining[bank] = 0;
      end
      if (unload_ready !== '0) begin
        fail($sformatf("%s: unload ready %b after rst_n with no frame started", where, unload_ready));
      end
      wait_idle(400, {where, ": busy after rst_n"});
      wait_config_valid({where, ": configuration sent again"});
      run_frame(make_config(7, 8, 11, 1'b1), {where, ": frame after rst_n"});
    end
  endtask

  // ==========================================================================
  // Test: reset_fabric
  // ==========================================================================
  task automatic test_reset_fabric();
    frame_config_t setup;
    string         where;
    for (int round = 0; round < 2; round++) begin
      where = round == 0 ? "reset_fabric after one transfer" : "reset_fabric after two transfers";
      if (round == 1) begin
        run_frame(make_config(3, 2, 8, 1'b0), "reset_fabric second transfer");
      end
      setup = make_config(8, 40, 19, 1'b0);
      begin_frame(setup, 1'b1, 1'b1);
      wait_written(1200);
      assert_fabric_reset(1'b1);
      repeat (4) @(negedge hclk);

      // First transfer after hresetn: a write, read back at once
      ahb_release_fabric = 1'b1;
      ahb_push(1'b1, WINDOW, 32'h0000_010D);
      ahb_push(1'b0, WINDOW, 32'd0);
      ahb_run({where, ": write in the first cycle after hresetn"});
      if (ahb_results[0][8:0] !== 9'h10D) begin
        fail($sformatf("%s: WINDOW reads %h after the first write past hresetn", where, ahb_results[0]));
      end
      check_all_registers({where, ": registers after hresetn"});
      ahb_read(STATUS, {where, ": STATUS after hresetn"});
      check_status_fabric_reset(ahb_results[0], {where, ": STATUS after hresetn"});

      // The frame keeps running, so BUSY stays 1 and a START is ignored
      start_will_be_ignored = 1'b1;
      ahb_push(1'b1, CTRL, 32'd1);
      ahb_push(1'b0, STATUS, 32'd0);
      ahb_run({where, ": START during the frame after hresetn"});
      ahb_write(STATUS, 32'h2, where);
      ahb_read(STATUS, where);
      end_frame(frame_cycles(setup), where);
      run_frame(make_config(5, 6, 4, 1'b1), {where, ": next frame"});
    end
  endtask

  // ==========================================================================
  // Test: reset_both
  // ==========================================================================
  task automatic both_resets(input int main_cycles, input int fabric_cycles);
    fork
      begin
        assert_main_reset(1'b1);
        wait_cycles(main_cycles);
        release_main_reset();
      end
      begin
        assert_fabric_reset(1'b0);
        repeat (fabric_cycles) @(negedge hclk);
        ahb_release_fabric = 1'b1;
        ahb_read(STATUS, "reset_both: first read after hresetn");
        check_status_both_resets(ahb_results[0], "reset_both: first read after hresetn");
      end
    join
  endtask

  // The START transfer waits behind rst_n, hresetn falls while it is
  // requested, and rst_n ends at a point swept across that hresetn edge.
  // The clk side then captures with or without the start bit, and a frame
  // that runs must read BUSY from the first transfer after hresetn.
  task automatic test_reset_overlap();
    real release_delay;
    int  frames_run;
    frames_run = 0;
    for (int step = 0; step < OVERLAP_STEPS; step++) begin
      queue_config_writes(make_config(4, 12, step, step % 2 == 1));
      ahb_run("reset overlap: configuration writes");
      open_frame();
      ahb_write(CTRL, 32'd1, "reset overlap: START");

      // START is taken at the next hclk edge and requested one edge later
      release_delay = 3.4 + 0.15 * step;
      fork
        begin
          #(0.5);
          rst_n = 1'b0;
          note_main_fall(1'b1);
          #(release_delay - 0.5);
          rst_n = 1'b1;
          note_main_release();
        end
        begin
          @(negedge hclk);
          assert_fabric_reset(1'b0);
          repeat (3) @(negedge hclk);
        end
      join

      ahb_release_fabric = 1'b1;
      ahb_read(STATUS, "reset overlap: first read after hresetn");
      if (!ahb_results[0][STATUS_BUSY]) begin
        frame_may_run = 1'b0;
      end
      settle_after_reset($sformatf("reset overlap: rst_n released %0.2f ns after START", release_delay));
      if (accepted[0] != 0) begin
        frames_run++;
      end
    end
    $display("reset overlap: the frame ran in %0d of %0d steps", frames_run, OVERLAP_STEPS);
    wait_config_valid("reset overlap: configuration sent again");
    run_frame(make_config(3, 4, 9, 1'b1), "reset overlap: next frame");
  endtask

  task automatic test_reset_both();
    frame_config_t setup;
    int            delay;
    for (int round = 0; round < 4; round++) begin
      stall_percent = 10;
      stall_run_max = 4;
      gap_percent = 3;
      gap_run_max = 3;
      setup = random_config(300);
      begin_frame(setup, 1'b1, 1'b0);
      delay = random_below(round == 0 ? 40 : 2 * words_per_tile(setup) + 60);
      wait_cycles(delay);
      both_resets(4 + random_below(8), 3 + random_below(3));
      stall_percent = 0;
      gap_percent = 0;
      settle_after_reset($sformatf("reset_both round %0d at cycle %0d of the frame", round, delay));
      wait_config_valid("reset_both: configuration sent again");
      check_all_registers("reset_both: registers after hresetn");
      run_frame(random_config(200), $sformatf("reset_both round %0d: next frame", round));
    end
    test_reset_overlap();
  endtask

  // ==========================================================================
  // Test: reset_min
  // ==========================================================================
  // Each reset at its minimum length, started at every cycle across one
  // configuration transfer and the start of its frame.
  task automatic min_reset(input int kind);
    case (kind)
      0: begin
        assert_main_reset(1'b1);
        #(3.0 * period_ns);
        rst_n = 1'b1;
        note_main_release();
      end
      1: begin
        assert_fabric_reset(1'b0);
        repeat (2) @(negedge hclk);
        ahb_release_fabric = 1'b1;
        ahb_read(STATUS, "reset_min: first read after hresetn");
        check_status_fabric_reset(ahb_results[0], "reset_min: first read after hresetn");
        check_all_registers("reset_min: registers after hresetn");
      end
      default: begin
        @(negedge hclk);
        hresetn = 1'b0;
        rst_n = 1'b0;
        note_main_fall(1'b1);
        #(3.0 * period_ns);
        rst_n = 1'b1;
        note_main_release();
        repeat (2) @(negedge hclk);
        ahb_release_fabric = 1'b1;
        ahb_read(STATUS, "reset_min: first read after both resets");
        check_status_both_resets(ahb_results[0], "reset_min: first read after both resets");
        check_all_registers("reset_min: registers after both resets");
      end
    endcase
  endtask

  task automatic test_reset_min();
    string names [3];
    int    steps [3];
    names = '{"rst_n", "hresetn", "rst_n and hresetn"};
    steps = '{48, 13, 48};
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps[kind]; step++) begin
        begin_frame(make_config(2, 3, step, step % 2 == 1), 1'b1, 1'b0);
        if (kind == 1) begin
          repeat (step) @(negedge hclk);
        end else begin
          wait_cycles(step);
        end
        min_reset(kind);
        settle_after_reset($sformatf("reset_min %s at step %0d", names[kind], step));
        run_frame(make_config(3, 2, 7, 1'b0), $sformatf("reset_min %s at step %0d: next frame", names[kind], step));
      end
    end
  endtask

  // ==========================================================================
  // Test: config
  // ==========================================================================
  task automatic test_config();
    frame_config_t first_setup;
    frame_config_t second_setup;
    ahb_request_t  request;

    // Read right after a write to the same register
    ahb_push(1'b1, WINDOW, 32'hFFFF_FFFF);
    ahb_push(1'b0, WINDOW, 32'd0);
    ahb_push(1'b1, GEOMETRY, 32'hFFFF_FFFF);
    ahb_push(1'b0, GEOMETRY, 32'd0);
    ahb_push(1'b1, OFFSET0 + 12'd20, 32'hFFFF_F5A5);
    ahb_push(1'b0, OFFSET0 + 12'd20, 32'd0);
    ahb_push(1'b1, OFFSET0, 32'h0000_0A5A);
    ahb_push(1'b0, OFFSET0, 32'd0);
    ahb_run("read right after a write");

    // Unmapped words, aliases and transfers that are not taken
    ahb_push(1'b1, 12'h030, 32'hFFFF_FFFF);
    ahb_push(1'b1, 12'h808, 32'h0000_0000);
    ahb_push(1'b1, 12'h40C, 32'h0000_0000);
    ahb_push(1'b1, 12'hC10, 32'h0000_0000);
    ahb_push(1'b1, 12'hFFC, 32'hFFFF_FFFF);
    request = ahb_request(1'b1, WINDOW, 32'h0000_0000);
    request.select = 1'b0;
    ahb_queue.push_back(request);
    request = ahb_request(1'b1, GEOMETRY, 32'h0000_0000);
    request.trans = 2'b01;
    ahb_queue.push_back(request);
    request = ahb_request(1'b1, OFFSET0 + 12'd4, 32'h0000_0321);
    request.size = 3'd0;
    ahb_queue.push_back(request);
    request = ahb_request(1'b1, OFFSET0 + 12'd8, 32'h0000_1234);
    request.trans = 2'b11;
    request.size = 3'd1;
    ahb_queue.push_back(request);
    ahb_push(1'b0, 12'h030, 32'd0);
    ahb_push(1'b0, 12'h808, 32'd0);
    ahb_push(1'b0, 12'hFFC, 32'd0);
    ahb_push(1'b0, 12'h100, 32'd0);
    ahb_run("unmapped and untaken transfers");
    check_all_registers("after unmapped and untaken writes");

    // CTRL writes without START bit 0
    ahb_write(CTRL, 32'hFFFF_FFFE, "CTRL without START");
    ahb_write(CTRL, 32'h0, "CTRL without START");
    wait_cycles(60);
    ahb_read(STATUS, "after CTRL writes without START");
    if (ahb_results[0][STATUS_BUSY] !== 1'b0) begin
      fail("CTRL write without bit 0 set BUSY");
    end

    // START during the transfer, then a configuration write and a START in
    // mid-frame; the frame keeps the first configuration
    first_setup = make_config(9, 24, 7, 1'b0);
    second_setup = make_config(5, 6, 19, 1'b1);
    begin_frame(first_setup, 1'b1, 1'b1);
    start_will_be_ignored = 1'b1;
    ahb_push(1'b1, CTRL, 32'd1);
    ahb_push(1'b0, STATUS, 32'd0);
    ahb_run("START while the first transfer runs");
    ahb_write(STATUS, 32'h2, "START_IGNORED cleared");
    ahb_read(STATUS, "START_IGNORED cleared");
    wait_written(160);
    queue_config_writes(second_setup);
    ahb_run("configuration written in mid-frame");
    check_all_registers("configuration written in mid-frame");
    start_will_be_ignored = 1'b1;
    ahb_write(CTRL, 32'd1, "START while the frame runs");
    ahb_read(STATUS, "START while the frame runs");
    ahb_write(STATUS, 32'hFFFF_FFFD, "STATUS written without bit 1");
    ahb_read(STATUS, "STATUS written without bit 1");
    ahb_write(STATUS, 32'h2, "START_IGNORED cleared again");
    ahb_read(STATUS, "START_IGNORED cleared again");
    end_frame(frame_cycles(first_setup), "config: frame with a mid-frame write");
    begin_frame(second_setup, 1'b0, 1'b1);
    end_frame(frame_cycles(second_setup), "config: frame from the mid-frame write");

    // Frames of no words
    run_frame(make_config(0, 5, 0, 1'b0), "config: no words per row");
    run_frame(make_config(3, 0, 0, 1'b0), "config: no rows");
    run_frame(make_config(2, 2, 1, 1'b0), "config: frame after empty frames");
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================
  task automatic test_random();
    frame_config_t setup;
    for (int round = 0; round < 12; round++) begin
      stall_percent = random_below(4) * 10;
      stall_run_max = 1 + random_below(8);
      gap_percent = random_below(3) * 4;
      gap_run_max = 1 + random_below(4);
      setup = random_config(160);
      begin_frame(setup, 1'b1, random_below(2) == 1);
      while (frame_pending()) begin
        wait_cycles(random_below(60));
        case (random_below(4))
          0:       ahb_read(WINDOW, "random: WINDOW during a frame");
          1:       ahb_read(OFFSET0 + 12'(4 * random_below(8)), "random: OFFSET during a frame");
          default: ahb_read(STATUS, "random: STATUS during a frame");
        endcase
      end
      end_frame(6 * frame_cycles(setup), $sformatf("random round %0d", round));
    end
    stall_percent = 0;
    gap_percent = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    cover_no_clamp = $test$plusargs("cover_no_clamp");
    void'($value$plusargs("cover_dark_tile=%d", cover_dark_tile));
    for (int tile = 0; tile < TILES; tile++) begin
      unload_data[tile] = '0;
      gap_remaining[tile] = 0;
      accepted[tile] = 0;
      for (int lane = 0; lane < CLUSTERS; lane++) begin
        unclamped[tile][lane] = 0;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      stall_remaining[bank] = 0;
      present_cycle[bank] = 0;
      previous_bank_data[bank] = '0;
      previous_bank_addr[bank] = '0;
    end
    unload_valid = '1;
    bank_ready = '1;
    registers = reset_config();
    frame_config = reset_config();

    check_model_vectors();

    // Sensor draw and cover points in the drain burst and the random runs
    sensor_draw = test_name == "workload" || test_name == "random";
    cover_required = sensor_draw;

    power_on_reset();

    case (test_name)
      "workload":     watchdog_cycle = 6000;
      "window":       watchdog_cycle = 6000;
      "mirror":       watchdog_cycle = 6000;
      "bank_stall":   watchdog_cycle = 40000;
      "unload_gap":   watchdog_cycle = 30000;
      "reset_main":   watchdog_cycle = 10000;
      "reset_fabric": watchdog_cycle = 12000;
      "reset_both":   watchdog_cycle = 60000;
      "reset_min":    watchdog_cycle = 120000;
      "config":       watchdog_cycle = 10000;
      default:        watchdog_cycle = 80000;
    endcase

    case (test_name)
      "workload":     test_workload();
      "window":       test_window();
      "mirror":       test_mirror();
      "bank_stall":   test_bank_stall();
      "unload_gap":   test_unload_gap();
      "reset_main":   test_reset_main();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "reset_min":    test_reset_min();
      "config":       test_config();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (expected.size() > 0) begin
      fail($sformatf("%0d expected words never written", expected.size()));
    end
    $display("%s: %0d words written, %0d at fixed latency, %0d delayed by stalls or gaps, %0d cycles",
             test_name, written_total, latency_exact, latency_held, cycle);
    $display("%s: %0d catch-up steps and %0d BUSY tails checked", test_name, catchup_checks, busy_tail_checks);
    report_cover();
    finish_bench();
  end

endmodule
