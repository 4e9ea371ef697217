// Gacrux-ME top-level testbench

`timescale 1ns/1ps

module gacrux_me_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 8192;
  localparam logic [143:0] STIM_UNREAD = {8'hEE, 136'd0};
  localparam logic [63:0] SEGMENT_MARK = 64'hFFFF_FFFF_FFFF_FFFF;
  // A result never has bits 24:16 set, so this marks an entry that expect.hex did not fill.
  localparam logic [63:0] EXPECT_UNREAD = 64'h0000_0000_01FF_0000;
  localparam int CORE = 1;
  localparam int FABRIC = 2;
  localparam int BOTH = 3;
  localparam int FCLK_ORIGIN_PS = 773;
  localparam int EDGE_MARGIN_PS = 3;
  localparam int MAX_ERRORS = 20;
  localparam int HANG_CYCLES = 20000;
  localparam int SCHEDULE_STREAM = 0;
  localparam int INPUT_STREAM = 1;
  localparam int FABRIC_STREAM = 2;
  localparam int RESULT_STREAM = 3;
  localparam int INPUT_PORT = 0;
  localparam int RESULT_PORT = 1;
  localparam int REQUEST_PORT = 2;
  localparam int DATA_PORT = 3;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic fclk = 1'b0;
  logic frst_n = 1'b1;
  logic [23:0] rf_req_addr;
  logic rf_req_valid;
  logic rf_req_ready = 1'b0;
  logic [127:0] rf_data = '0;
  logic rf_data_valid = 1'b0;
  logic rf_data_ready;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  gacrux_me dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .fclk(fclk),
    .frst_n(frst_n),
    .rf_req_addr(rf_req_addr),
    .rf_req_valid(rf_req_valid),
    .rf_req_ready(rf_req_ready),
    .rf_data(rf_data),
    .rf_data_valid(rf_data_valid),
    .rf_data_ready(rf_data_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string case_name = "workload";
  string test_name = "normal";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real fclk_ns = 1.25;
  longint clk_ps = 943;
  longint clk_origin_ps = 471;
  longint fclk_ps = 1250;
  longint reset_ps = 10000;
  longint max_cycles = 400000;
  int stall_pct [4] = '{20, 20, 20, 20};
  int long_hold = 0;
  int latency_min = 2;
  int latency_max = 16;
  bit measure_blocks = 1'b0;
  bit random_start = 1'b0;
  bit junk_when_idle = 1'b1;
  bit setup_done = 1'b0;

  // Stimulus and expected results
  logic [143:0] stim [STIM_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  int stim_items = 0;
  int expect_items = 0;
  int restart_item = -1;
  int restart_expect = -1;
  int results_after [EXPECT_DEPTH + 1];
  logic [15:0] restart_picture [4];

  // Reset control, written only by the reset schedule
  bit scramble = 1'b0;
  bit checking = 1'b0;
  bit reset_active = 1'b0;
  longint release_ps = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int restarts = 0;
  int resets_applied = 0;
  bit hold_at_segment_end = 1'b0;
  bit schedule_done = 1'b0;

  // Shared status
  int unsigned random_state [4];
  bit stalled [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int hold_left [4] = '{0, 0, 0, 0};
  int errors = 0;
  bit concluded = 1'b0;
  logic [15:0] picture [4] = '{16'd0, 16'd0, 16'd0, 16'd0};

  // Input stream
  int stim_index = 0;
  int rows_left = 0;
  int idle_left = 0;
  int results_owed = 0;
  int segment_beats = 0;
  int beats_accepted = 0;
  int idle_cycles = 0;
  int segments_passed = 0;
  int driver_restarts = 0;
  bit presenting = 1'b0;
  bit stim_done = 1'b0;
  bit at_segment_end = 1'b0;

  // Configured windows of each reference, the latest first, and some from before the last core reset
  localparam int WINDOW_HISTORY = 4;
  int unsigned window_column [4][WINDOW_HISTORY];
  int unsigned window_row [4][WINDOW_HISTORY];
  int window_count [4] = '{0, 0, 0, 0};
  int unsigned old_column [4][8];
  int unsigned old_row [4][8];
  int old_count [4] = '{0, 0, 0, 0};

  // Refill fabric
  logic [23:0] fabric_address [$];
  longint fabric_due [$];
  bit fabric_stale [$];
  bit fabric_held [$];
  logic [15:0] fabric_picture [$];
  longint fabric_cycles = 0;
  int stale_count = 0;
  int requests_accepted = 0;
  int words_returned = 0;
  int stale_returned = 0;
  int fresh_words = 0;
  longint fresh_word_ps = 0;
  int fabric_core_resets = 0;
  int fabric_fabric_resets = 0;
  int core_edges = 0;
  bit hold_in_core_reset = 1'b1;
  bit request_lock = 1'b0;
  bit held_pending = 1'b0;
  logic [23:0] held_address = '0;
  bit word_presented = 1'b0;
  bit unsolicited = 1'b0;
  longint last_word_cycle = -1000;

  // Window moves that the refill owes, from the configurations taken since the last core reset
  typedef struct packed {
    logic whole;
    logic [1:0] reference;
    logic [8:0] old_column;
    logic [12:0] old_row;
    logic [8:0] new_column;
    logic [12:0] new_row;
  } move_t;

  localparam int WINDOW_WORDS = 512;
  // A word returned this many fclk cycles before a fabric reset may still be in the data FIFO, where the reset drops it
  localparam int RECENT_WORD_CYCLES = 24;

  bit configured [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [15:0] last_scale_x [4];
  logic [15:0] last_scale_y [4];
  logic [1:0] last_filter [4];
  logic [8:0] last_column [4];
  logic [12:0] last_row [4];
  move_t moves_due [4][$];
  // Slot 0 follows the running move, slot 1 the move that the last core reset cut off
  localparam int RUNNING = 0;
  localparam int INTERRUPTED = 1;
  move_t followed [2];
  bit following [2] = '{1'b0, 1'b0};
  int followed_position [2] = '{0, 0};
  bit may_be_whole [2] = '{1'b0, 1'b0};
  bit head_may_be_whole [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit restart_optional = 1'b0;
  int moves_queued = 0;
  int moves_started = 0;
  int moves_restarted = 0;
  int requests_checked = 0;

  // Old words held back across a new-picture configuration
  localparam int HELD_WORDS = 6;
  localparam int HOLD_CYCLES = 300;
  localparam int HOLD_OFF = 0;
  localparam int HOLD_ARMED = 1;
  localparam int HOLD_ON = 2;
  localparam int HOLD_RELEASED = 3;
  localparam int HOLD_DONE = 4;
  int hold_state = HOLD_OFF;
  int hold_item = -1;
  int hold_reference = 0;
  move_t hold_move;
  int held_outstanding = 0;
  bit newpic_taken = 1'b0;
  longint newpic_cycle = 0;
  bit later_config_taken = 1'b0;
  int beats_after_config = 0;
  int ready_low_cycles = 0;
  longint last_old_word_cycle = 0;
  int new_words = 0;
  bit new_request_seen = 1'b0;
  bit watch_valid = 1'b0;
  bit watch_done = 1'b0;
  logic [15:0] watch_tag = '0;

  // Result checker
  int expect_index = 0;
  int marks_passed = 0;
  int results_received = 0;
  int segment_received = 0;
  int checker_restarts = 0;
  bit tag_seen = 1'b0;
  logic [15:0] last_tag = '0;
  longint block_start [$];

  // Port rules on the core side
  bit core_reset_seen = 1'b0;
  bit result_held = 1'b0;
  logic [63:0] held_result = '0;

  // Port rules on the fabric side
  bit fabric_reset_seen = 1'b0;
  bit request_held = 1'b0;
  logic [23:0] held_request = '0;

  // Watchdog
  longint watched_cycles = 0;
  longint quiet_cycles = 0;
  longint last_activity = -1;

  // Time and random helpers

  // Read $realtime into a variable first, because Verilator evaluates it as zero inside a product.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint core_cycle();
    return (now_ps() - clk_origin_ps) / clk_ps;
  endfunction

  function automatic bit near_edge(input longint time_ps, input longint origin, input longint period);
    longint phase;
    phase = (((time_ps - origin) % period) + period) % period;
    return phase < EDGE_MARGIN_PS || phase > period - EDGE_MARGIN_PS;
  endfunction

  function automatic bit last_core_edge_of_reset();
    return reset_active && now_ps() + clk_ps > release_ps;
  endfunction

  function automatic bit near_any_edge(input longint time_ps);
    return near_edge(time_ps, clk_origin_ps, clk_ps) || near_edge(time_ps, FCLK_ORIGIN_PS, fclk_ps);
  endfunction

  // Each process draws from its own stream, so that one process's draws never shift another's.
  function automatic int unsigned next_random(input int stream);
    int unsigned state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    int unsigned draw;
    draw = next_random(stream);
    return (draw % 100) < percent;
  endfunction

  function automatic int pick(input int stream, input int low, input int high);
    int unsigned draw;
    draw = next_random(stream);
    return low + int'(draw % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_word(input int stream);
    logic [127:0] word;
    for (int k = 0; k < 4; k++) word[32*k +: 32] = next_random(stream);
    return word;
  endfunction

  function automatic string port_name(input int port);
    if (port == INPUT_PORT) return "in_valid";
    if (port == RESULT_PORT) return "res_ready";
    if (port == REQUEST_PORT) return "rf_req_ready";
    return "rf_data_valid";
  endfunction

  // Decide whether a port stalls in its next cycle. Stalls come in bursts, and about one stalled cycle in 2000
  // starts a long hold so that the queues behind the port fill up.
  function automatic bit next_stall(input int port, input int stream);
    int unsigned draw;
    if (hold_left[port] > 0) begin
      hold_left[port]--;
      return 1'b1;
    end
    stalled[port] = stalled[port] ? chance(stream, 50) : chance(stream, stall_pct[port]);
    draw = next_random(stream);
    if (stalled[port] && long_hold > 0 && draw % 2000 == 0) begin
      hold_left[port] = pick(stream, long_hold / 10, long_hold);
      $display("%0.3f ns: %s held for %0d cycles", $realtime, port_name(port), hold_left[port]);
    end
    return stalled[port];
  endfunction

  // Test fabric picture contents
  function automatic logic [7:0] pix(input int unsigned reference, input int unsigned pic, input int unsigned row,
                                     input int unsigned col);
    logic [31:0] h;
    logic [31:0] sum;
    h = (row * 32'd2654435761) ^ (col * 32'd2246822519) ^ (reference * 32'd3266489917) ^ (pic * 32'd668265263);
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    h = h ^ (h >> 13);
    sum = row * 5 + col * 3 + reference * 64 + pic * 32 + (h & 32'd31);
    return sum[7:0];
  endfunction

  function automatic logic [127:0] fabric_word(input logic [23:0] address, input logic [15:0] pic);
    logic [127:0] word;
    int unsigned reference;
    int unsigned row;
    int unsigned column;
    reference = address[23:22];
    row = address[21:9];
    column = 16 * address[8:0];
    for (int k = 0; k < 16; k++) word[8*k +: 8] = pix(reference, pic, row, column + k);
    return word;
  endfunction

  function automatic string describe(input logic [63:0] result);
    return $sformatf("%016h (tag %04h ref %0d mv %0d,%0d none %0d cost %0d)", result, result[63:48], result[47:46],
                     $signed(result[45:36]), $signed(result[35:26]), result[25], result[15:0]);
  endfunction

  // Verdict
  task automatic conclude();
    if (concluded) return;
    concluded = 1'b1;
    $display("summary: %0d beats, %0d results, %0d refill requests, %0d fabric words (%0d discarded), %0d resets, %0d errors",
             beats_accepted, results_received, requests_accepted, words_returned, stale_returned, resets_applied, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic flag_error(input string text);
    errors++;
    $error("%s", text);
    if (errors >= MAX_ERRORS) conclude();
  endtask

  task automatic stop_run(input string text);
    errors++;
    $display("%0.3f ns: %s", $realtime, text);
    conclude();
  endtask

  // Set up the run
  initial begin : setup
    int unsigned picture_setting [4];
    int stall_setting;
    int mode;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fclk_ns=%f", fclk_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    clk_ps = longint'(period_ns * 1000.0);
    clk_origin_ps = clk_ps / 2;
    fclk_ps = longint'(fclk_ns * 1000.0);
    reset_ps = (8 * clk_ps > 8 * fclk_ps) ? 8 * clk_ps : 8 * fclk_ps;

    // Choose stalls and resets for the test
    if (test_name == "workload") begin
      stall_pct = '{0, 0, 10, 10};
      latency_min = 4;
      latency_max = 12;
      measure_blocks = 1'b1;
      junk_when_idle = 1'b0;
    end else if (test_name == "stalls") begin
      stall_pct = '{50, 50, 50, 50};
      long_hold = 2500;
      latency_min = 1;
      latency_max = 40;
    end else if (test_name == "rst_both") begin
      random_start = 1'b1;
    end else if (test_name != "normal" && test_name != "rst_core" && test_name != "rst_fab" && test_name != "sweep" &&
                 test_name != "newpic_hold") begin
      stop_run($sformatf("unknown test '%s'", test_name));
    end
    if ($value$plusargs("stall=%d", stall_setting)) stall_pct = '{stall_setting, stall_setting, stall_setting, stall_setting};

    // Run in test mode with scan disabled, where the raw resets replace the synchronized ones
    if ($value$plusargs("test_mode=%d", mode)) test_mode = (mode != 0);

    // Load the case
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = STIM_UNREAD;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = EXPECT_UNREAD;
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);
    while (stim_items < STIM_DEPTH && stim[stim_items] != STIM_UNREAD) stim_items++;
    while (expect_items < EXPECT_DEPTH && expected[expect_items] != EXPECT_UNREAD) expect_items++;
    if (stim_items == 0) stop_run($sformatf("tests/cases/%s/stim.hex holds no items", case_name));
    if (stim[stim_items - 1][143:136] != 8'hFF) stop_run("stim.hex does not end with an end item");

    // Find where a core reset restarts the stimulus
    for (int r = 0; r < 4; r++) picture_setting[r] = 0;
    for (int i = 0; i < stim_items && restart_item < 0; i++) begin
      if (stim[i][143:136] == 8'h01) picture_setting[stim[i][129:128]] = stim[i][15:0];
      if (stim[i][143:136] == 8'h02) restart_item = i + 1;
    end
    for (int r = 0; r < 4; r++) restart_picture[r] = 16'(picture_setting[r]);
    for (int i = 0; i < expect_items && restart_expect < 0; i++) begin
      if (expected[i] == SEGMENT_MARK) restart_expect = i + 1;
    end
    results_after[expect_items] = 0;
    for (int i = expect_items - 1; i >= 0; i--) results_after[i] = results_after[i + 1] + (expected[i] != SEGMENT_MARK ? 1 : 0);
    if ((test_name == "rst_core" || test_name == "rst_both" || test_name == "sweep") && (restart_item < 0 || restart_expect < 0))
      stop_run($sformatf("test %s needs a case with two segments", test_name));

    // Find the last configuration of a reference that no block uses before its picture switch
    if (test_name == "newpic_hold") begin
      find_hold_configuration();
      if (hold_item < 0) stop_run($sformatf("test %s needs a case with a window move just before a picture switch", test_name));
    end

    // Seed the random streams
    for (int i = 0; i < 4; i++) begin
      random_state[i] = (seed * 32'd2654435761) ^ (32'h5EED_0000 + i);
      if (random_state[i] == 0) random_state[i] = 32'h5EED_0000 + i;
      repeat (4) void'(next_random(i));
    end

    $display("gacrux_me_tb: case %s, test %s, seed %0d, clk %0d ps, fclk %0d ps, reset %0d ps", case_name, test_name, seed,
             clk_ps, fclk_ps, reset_ps);
    $display("gacrux_me_tb: %0d stimulus items, %0d expected results", stim_items, results_after[0]);
    setup_done = 1'b1;
  end

  // Clocks
  initial begin : core_clock
    wait (setup_done);
    #(clk_origin_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
      #((clk_ps - clk_ps / 2) / 1000.0);
    end
  end

  // Fabric clock, started at an odd offset from clk
  initial begin : fabric_clock
    wait (setup_done);
    #(FCLK_ORIGIN_PS / 1000.0);
    forever begin
      fclk = 1'b1;
      #((fclk_ps / 2) / 1000.0);
      fclk = 1'b0;
      #((fclk_ps - fclk_ps / 2) / 1000.0);
    end
  end

  // Reset generation
  function automatic string reset_name(input int kind);
    if (kind == CORE) return "rst_n";
    if (kind == FABRIC) return "frst_n";
    return "rst_n and frst_n";
  endfunction

  task automatic apply_reset(input int kind, input bit restart, input string reason);
    longint start_ps;

    // Move both reset edges off the clock edges so that every process samples them alike
    start_ps = now_ps();
    while (near_any_edge(start_ps) || near_any_edge(start_ps + reset_ps)) begin
      #0.001;
      start_ps = now_ps();
    end

    release_ps = start_ps + reset_ps;
    reset_active = 1'b1;
    checking = 1'b1;
    resets_applied++;
    if (restart) restarts++;
    if ((kind & CORE) != 0) begin
      rst_n = 1'b0;
      core_resets++;
    end
    if ((kind & FABRIC) != 0) begin
      frst_n = 1'b0;
      fabric_resets++;
    end
    $display("%0.3f ns: reset %0d, %s low for %0.3f ns, %s (%0d results in, %0d refill words outstanding)", $realtime,
             resets_applied, reset_name(kind), reset_ps / 1000.0, reason, segment_received, fabric_address.size());
    #(reset_ps / 1000.0);

    if ((kind & CORE) != 0) rst_n = 1'b1;
    if ((kind & FABRIC) != 0) frst_n = 1'b1;
    scramble = 1'b0;
    reset_active = 1'b0;
  endtask

  function automatic bit drained();
    return stim_done && results_after[expect_index] == 0;
  endfunction

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for refill traffic, past a few accepted beats and results of the segment
  task automatic wait_mid_refill(input int most_beats, input int least_results, input int most_delay);
    int beats;
    int results;
    beats = segment_beats + pick(SCHEDULE_STREAM, 0, most_beats);
    results = segment_received + pick(SCHEDULE_STREAM, least_results, 2 * least_results);
    while (!((segment_beats >= beats && segment_received >= results && fabric_address.size() > 0) || at_segment_end || drained()))
      @(posedge fclk);
    repeat (pick(SCHEDULE_STREAM, 0, most_delay)) @(posedge fclk);
    while (!(fabric_address.size() > 0 || at_segment_end || drained())) @(posedge fclk);
    #(pick(SCHEDULE_STREAM, 0, int'(fclk_ps)) / 1000.0);
  endtask

  function automatic string refill_state();
    return fabric_address.size() > 0 ? "mid-refill" : "with no refill in progress";
  endfunction

  // Wait until results of the segment are coming out
  task automatic wait_mid_traffic();
    while (!((segment_received >= 1 && segment_received < results_owed) || drained())) @(posedge clk);
    wait_core_cycles(pick(SCHEDULE_STREAM, 0, 60));
    #(pick(SCHEDULE_STREAM, 0, int'(clk_ps)) / 1000.0);
  endtask

  // Wait for the next word of a new refill, then step past it by offset_ps
  task automatic wait_sweep_point(input longint offset_ps);
    int words;
    int waited;
    words = fresh_words;
    waited = 0;
    while (fresh_words == words && waited < HANG_CYCLES / 2) begin
      @(posedge clk);
      waited++;
    end
    if (fresh_words == words) $display("%0.3f ns: no refill word arrived, so this reset is not placed in a refill", $realtime);
    else if (fresh_word_ps + offset_ps > now_ps()) #((fresh_word_ps + offset_ps - now_ps()) / 1000.0);
  endtask

  initial begin : reset_schedule
    int kind;
    wait (setup_done);
    hold_at_segment_end = (test_name == "rst_core" || test_name == "rst_both");

    // Start with both resets, under random inputs for a random start
    scramble = random_start;
    apply_reset(BOTH, 1'b0, random_start ? "initial, random inputs" : "initial");

    if (test_name == "rst_core" || test_name == "rst_both") begin
      kind = (test_name == "rst_core") ? CORE : BOTH;
      wait_mid_refill(24, 2, 30);
      apply_reset(kind, 1'b1, {refill_state(), " in segment 1"});
      hold_at_segment_end = 1'b0;
      wait_mid_traffic();
      apply_reset(kind, 1'b1, "mid-traffic in segment 2");
    end else if (test_name == "rst_fab") begin
      for (int i = 0; i < 3; i++) begin
        wait_mid_refill(24, 0, 600);
        apply_reset(FABRIC, 1'b0, refill_state());
      end
    end else if (test_name == "sweep") begin
      // Step each kind of reset through about eight core and six fabric cycles after a refill word crosses
      for (int i = 0; i < 36; i++) begin
        kind = (i % 3 == 0) ? CORE : (i % 3 == 1) ? FABRIC : BOTH;
        wait_sweep_point((i / 3) * 710);
        apply_reset(kind, kind != FABRIC, $sformatf("sweep step %0d, %0d ps after a refill word", i, (i / 3) * 710));
      end
    end
    schedule_done = 1'b1;
  end

  // Input stream
  task automatic note_configuration(input int reference, input int unsigned column, input int unsigned row);
    for (int k = WINDOW_HISTORY - 1; k > 0; k--) begin
      window_column[reference][k] = window_column[reference][k - 1];
      window_row[reference][k] = window_row[reference][k - 1];
    end
    window_column[reference][0] = column;
    window_row[reference][0] = row;
    window_count[reference]++;
  endtask

  task automatic retire_configurations();
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < WINDOW_HISTORY && k < window_count[r]; k++) begin
        old_column[r][old_count[r] % 8] = window_column[r][k];
        old_row[r][old_count[r] % 8] = window_row[r][k];
        old_count[r]++;
      end
      window_count[r] = 0;
    end
  endtask

  task automatic take_beat(input logic [127:0] beat);
    beats_accepted++;
    segment_beats++;
    note_hold_beat();
    if (rows_left > 0) begin
      rows_left--;
    end else if (beat[127:124] == 4'h1) begin
      note_configuration(int'(beat[121:120]), beat[72:64], beat[60:48]);
      note_move(beat);
      note_hold_configuration(beat);
    end else if (beat[127:124] == 4'h2) begin
      rows_left = 16;
      results_owed += $countones(beat[115:112]);
      if (newpic_taken && !watch_valid && beat[112 + hold_reference]) begin
        watch_valid = 1'b1;
        watch_tag = beat[111:96];
      end
    end
  endtask

  task automatic restart_stimulus();
    stim_index = restart_item;
    for (int r = 0; r < 4; r++) picture[r] = restart_picture[r];
    rows_left = 0;
    idle_left = 0;
    results_owed = 0;
    segment_beats = 0;
    segments_passed = 1;
    presenting = 1'b0;
    stim_done = 1'b0;
    at_segment_end = 1'b0;
    retire_configurations();
  endtask

  task automatic advance_stimulus();
    logic [143:0] item;
    bit more;
    if (idle_left > 0) begin
      idle_left--;
      idle_cycles++;
      return;
    end
    more = 1'b1;
    while (more) begin
      item = stim[stim_index];
      case (item[143:136])
        8'h00: begin
          more = 1'b0;
          // Keep a beat waiting through every reset, so that one is offered in the first cycle after it
          if (!next_stall(INPUT_PORT, INPUT_STREAM) || reset_active) presenting = 1'b1;
        end
        8'h01: begin
          if (item[135:130] != 0)
            flag_error($sformatf("stim.hex item %0d switches the picture of reference %0d", stim_index, item[135:128]));
          if (segment_received >= results_owed) begin
            picture[item[129:128]] = item[15:0];
            $display("%0.3f ns: picture of reference %0d is now %0d", $realtime, item[129:128], item[15:0]);
            stim_index++;
          end else begin
            more = 1'b0;
          end
        end
        8'h02: begin
          if (hold_at_segment_end) begin
            at_segment_end = 1'b1;
            more = 1'b0;
          end else begin
            segments_passed++;
            $display("%0.3f ns: segment %0d sent", $realtime, segments_passed);
            stim_index++;
          end
        end
        8'h03: begin
          idle_left = int'(item[15:0]);
          stim_index++;
          if (idle_left > 0) begin
            idle_left--;
            idle_cycles++;
            more = 1'b0;
          end
        end
        8'hFF: begin
          stim_done = 1'b1;
          more = 1'b0;
        end
        default: begin
          flag_error($sformatf("stim.hex item %0d has unknown op %02h", stim_index, item[143:136]));
          stim_done = 1'b1;
          more = 1'b0;
        end
      endcase
    end
  endtask

  always @(posedge clk) begin : drive_input
    if (scramble && !last_core_edge_of_reset()) begin
      in_valid <= chance(INPUT_STREAM, 50);
      in_data <= random_word(INPUT_STREAM);
    end else begin
      if (restarts != driver_restarts) begin
        driver_restarts = restarts;
        restart_stimulus();
      end else if (presenting && in_ready && rst_n) begin
        take_beat(stim[stim_index][127:0]);
        stim_index++;
        presenting = 1'b0;
      end

      if (!presenting && !stim_done && !at_segment_end) advance_stimulus();
      in_valid <= presenting;
      if (presenting) in_data <= stim[stim_index][127:0];
      else if (junk_when_idle) in_data <= random_word(INPUT_STREAM);
    end
  end

  // Refill order
  function automatic bit move_covers(input move_t move, input int position);
    int unsigned row;
    int unsigned word;
    if (move.whole) return 1'b1;
    row = move.new_row + position / 8;
    word = move.new_column + position % 8;
    return !(word >= move.old_column && word <= move.old_column + 7 && row >= move.old_row && row <= move.old_row + 63);
  endfunction

  function automatic int next_position(input move_t move, input int position);
    int next;
    next = position;
    while (next < WINDOW_WORDS && !move_covers(move, next)) next++;
    return next;
  endfunction

  function automatic logic [23:0] move_address(input move_t move, input int position);
    logic [12:0] row;
    logic [8:0] word;
    row = move.new_row + 13'(position / 8);
    word = move.new_column + 9'(position % 8);
    return {move.reference, row, word};
  endfunction

  function automatic move_t whole_move(input move_t move);
    move_t copy;
    copy = move;
    copy.whole = 1'b1;
    return copy;
  endfunction

  function automatic bit move_open(input move_t move, input int position, input bit either);
    if (next_position(move, position) < WINDOW_WORDS) return 1'b1;
    return either && next_position(whole_move(move), position) < WINDOW_WORDS;
  endfunction

  function automatic int words_left(input move_t move, input int position);
    int count;
    count = 0;
    for (int i = position; i < WINDOW_WORDS; i++) count += move_covers(move, i);
    return count;
  endfunction

  function automatic string move_text(input move_t move);
    if (move.whole)
      return $sformatf("whole window of reference %0d at row %0d word %0d", move.reference, move.new_row, move.new_column);
    return $sformatf("move of reference %0d from row %0d word %0d to row %0d word %0d", move.reference, move.old_row,
                     move.old_column, move.new_row, move.new_column);
  endfunction

  function automatic string address_text(input logic [23:0] address);
    return $sformatf("%06h (reference %0d row %0d word %0d)", address, address[23:22], address[21:9], address[8:0]);
  endfunction

  // Queue the move that a configuration starts when it becomes active. The filter set is compared as sent, and no
  // case changes it between 0 and 3 alone.
  task automatic note_move(input logic [127:0] beat);
    int reference;
    move_t move;
    reference = int'(beat[121:120]);
    move.reference = beat[121:120];
    move.old_column = last_column[reference];
    move.old_row = last_row[reference];
    move.new_column = beat[72:64];
    move.new_row = beat[60:48];
    move.whole = !configured[reference] || beat[111:96] != last_scale_x[reference] || beat[95:80] != last_scale_y[reference] ||
                 beat[41:40] != last_filter[reference] || beat[32];
    if (move.whole || move.new_column != move.old_column || move.new_row != move.old_row) begin
      moves_due[reference].push_back(move);
      moves_queued++;
    end
    configured[reference] = 1'b1;
    last_scale_x[reference] = beat[111:96];
    last_scale_y[reference] = beat[95:80];
    last_filter[reference] = beat[41:40];
    last_column[reference] = beat[72:64];
    last_row[reference] = beat[60:48];
  endtask

  // Match a request with the next word of a followed move. A move that may have been restarted by a fabric reset
  // turns into its whole window at the first request that only the whole window explains.
  function automatic bit follow_move(input int slot, input logic [23:0] address);
    int next;
    next = next_position(followed[slot], followed_position[slot]);
    if (next < WINDOW_WORDS && address == move_address(followed[slot], next)) begin
      followed_position[slot] = next + 1;
      return 1'b1;
    end
    if (may_be_whole[slot] && !followed[slot].whole) begin
      next = next_position(whole_move(followed[slot]), followed_position[slot]);
      if (next < WINDOW_WORDS && address == move_address(followed[slot], next)) begin
        followed[slot].whole = 1'b1;
        followed_position[slot] = next + 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit slot_open(input int slot);
    return following[slot] && move_open(followed[slot], followed_position[slot], may_be_whole[slot]);
  endfunction

  task automatic start_move(input move_t move, input int first, input bit either);
    void'(moves_due[move.reference].pop_front());
    followed[RUNNING] = move;
    followed_position[RUNNING] = first;
    may_be_whole[RUNNING] = either;
    following[RUNNING] = 1'b1;
    head_may_be_whole = '{1'b0, 1'b0, 1'b0, 1'b0};
    restart_optional = 1'b0;
    moves_started++;
  endtask

  task automatic check_refill_order(input logic [23:0] address, input bit stale);
    bit matched;
    int reference;
    int first;
    move_t move;
    requests_checked++;
    reference = int'(address[23:22]);

    // Continue the move that a core reset cut off, with the requests that were already on their way
    if (stale) begin
      matched = following[INTERRUPTED] && follow_move(INTERRUPTED, address);
      if (!matched) flag_error($sformatf("refill request %s after the core reset does not continue the move it cut off",
                                         address_text(address)));
      return;
    end

    // Continue the running move, which no other request may interrupt
    if (following[RUNNING]) begin
      if (follow_move(RUNNING, address)) return;
      first = next_position(followed[RUNNING], followed_position[RUNNING]);
      if (first < WINDOW_WORDS) begin
        flag_error($sformatf("refill request %s where %s is due next, in the %s", address_text(address),
                             address_text(move_address(followed[RUNNING], first)), move_text(followed[RUNNING])));
        followed_position[RUNNING] = first + 1;
        return;
      end
    end

    // Start the next move of the reference, which after a fabric reset may ask for its whole window
    if (moves_due[reference].size() > 0) begin
      move = moves_due[reference][0];
      first = next_position(move, 0);
      if (address == move_address(move, first)) begin
        start_move(move, first + 1, head_may_be_whole[reference] && !move.whole);
        return;
      end
      if (head_may_be_whole[reference] && address == move_address(move, 0)) begin
        start_move(whole_move(move), 1, 1'b0);
        return;
      end
    end

    // Repeat a move that ended just before a fabric reset
    if (restart_optional && followed[RUNNING].reference == 2'(reference) && address == move_address(followed[RUNNING], 0)) begin
      followed[RUNNING].whole = 1'b1;
      followed_position[RUNNING] = 1;
      may_be_whole[RUNNING] = 1'b0;
      restart_optional = 1'b0;
      moves_restarted++;
      return;
    end

    if (moves_due[reference].size() == 0)
      flag_error($sformatf("refill request %s, but reference %0d owes no window move", address_text(address), reference));
    else
      flag_error($sformatf("refill request %s, but the %s begins with %s", address_text(address), move_text(move),
                           address_text(move_address(move, next_position(move, 0)))));
  endtask

  // Restart the running move as its whole window when a fabric reset finds it incomplete. A move that has not sent a
  // request yet may already have started inside the engine, so the first move of each reference may also come whole.
  task automatic note_fabric_reset();
    int outstanding;
    outstanding = fabric_address.size() - stale_count;
    following[INTERRUPTED] = 1'b0;
    restart_optional = 1'b0;
    for (int r = 0; r < 4; r++) head_may_be_whole[r] = moves_due[r].size() > 0;
    if (!following[RUNNING]) return;
    if (next_position(followed[RUNNING], followed_position[RUNNING]) < WINDOW_WORDS || outstanding > 0) begin
      $display("%0.3f ns: fabric reset with %0d words of the %s unrequested and %0d outstanding, so it restarts whole",
               $realtime, words_left(followed[RUNNING], followed_position[RUNNING]), move_text(followed[RUNNING]), outstanding);
      followed[RUNNING].whole = 1'b1;
      followed_position[RUNNING] = 0;
      may_be_whole[RUNNING] = 1'b0;
      head_may_be_whole = '{1'b0, 1'b0, 1'b0, 1'b0};
      moves_restarted++;
    end else if (slot_open(RUNNING) || fabric_cycles - last_word_cycle <= RECENT_WORD_CYCLES) begin
      restart_optional = 1'b1;
    end
  endtask

  // Forget every window on a core reset, keeping the running move for the requests already on their way
  task automatic note_core_reset();
    following[INTERRUPTED] = slot_open(RUNNING);
    followed[INTERRUPTED] = followed[RUNNING];
    followed_position[INTERRUPTED] = followed_position[RUNNING];
    may_be_whole[INTERRUPTED] = may_be_whole[RUNNING];
    following[RUNNING] = 1'b0;
    head_may_be_whole = '{1'b0, 1'b0, 1'b0, 1'b0};
    restart_optional = 1'b0;
    for (int r = 0; r < 4; r++) begin
      moves_due[r].delete();
      configured[r] = 1'b0;
    end
  endtask

  function automatic int refill_words_owed();
    int owed;
    owed = 0;
    if (following[RUNNING]) owed += words_left(followed[RUNNING], followed_position[RUNNING]);
    for (int r = 0; r < 4; r++) begin
      foreach (moves_due[r][i]) owed += words_left(moves_due[r][i], 0);
    end
    return owed;
  endfunction

  function automatic bit refill_due();
    if (following[RUNNING] && next_position(followed[RUNNING], followed_position[RUNNING]) < WINDOW_WORDS) return 1'b1;
    for (int r = 0; r < 4; r++) begin
      if (moves_due[r].size() > 0) return 1'b1;
    end
    return fabric_address.size() > 0;
  endfunction

  // Old words across a new-picture configuration
  task automatic find_hold_configuration();
    int last_config [4];
    int rows;
    logic [143:0] item;
    last_config = '{-1, -1, -1, -1};
    rows = 0;
    for (int i = 0; i < stim_items && hold_item < 0; i++) begin
      item = stim[i];
      if (item[143:136] == 8'h00) begin
        if (rows > 0) begin
          rows--;
        end else if (item[127:124] == 4'h1) begin
          last_config[item[121:120]] = i;
        end else if (item[127:124] == 4'h2) begin
          rows = 16;
          for (int r = 0; r < 4; r++) if (item[112 + r]) last_config[r] = -1;
        end
      end else if (item[143:136] == 8'h01 && last_config[item[129:128]] >= 0) begin
        hold_item = last_config[item[129:128]];
        hold_reference = int'(item[129:128]);
      end
    end
    if (hold_item >= 0)
      $display("gacrux_me_tb: the move of stimulus item %0d is held back across the picture switch of reference %0d",
               hold_item, hold_reference);
  endtask

  // Arm the hold at its move, then follow the new-picture configuration and the next configuration of the reference
  task automatic note_hold_configuration(input logic [127:0] beat);
    if (int'(beat[121:120]) != hold_reference) return;
    if (stim_index == hold_item) begin
      if (moves_due[hold_reference].size() == 0) begin
        stop_run($sformatf("stimulus item %0d moves no window of reference %0d", hold_item, hold_reference));
        return;
      end
      hold_move = moves_due[hold_reference][$];
      hold_state = HOLD_ARMED;
      $display("%0.3f ns: the last %0d words of the %s will be held back", $realtime, HELD_WORDS, move_text(hold_move));
    end else if (hold_state != HOLD_OFF && beat[32] && !newpic_taken) begin
      newpic_taken = 1'b1;
      newpic_cycle = fabric_cycles;
      $display("%0.3f ns: new-picture configuration of reference %0d taken with %0d old words outstanding", $realtime,
               hold_reference, held_outstanding);
      if (hold_state != HOLD_ON)
        flag_error($sformatf("the new-picture configuration of reference %0d came before its old move had sent every request, so no old word is held",
                             hold_reference));
    end else if (newpic_taken && !later_config_taken && held_outstanding > 0) begin
      later_config_taken = 1'b1;
      $display("%0.3f ns: next configuration of reference %0d taken while the new-picture one waits", $realtime,
               hold_reference);
    end
  endtask

  // A configuration of a reference whose pending copy is full stops the stream one beat later at most
  task automatic note_hold_beat();
    if (!later_config_taken || held_outstanding == 0) return;
    beats_after_config++;
    if (beats_after_config == 2)
      flag_error($sformatf("a second beat was taken after the next configuration of reference %0d with %0d old words outstanding, so its new-picture configuration became active too early",
                           hold_reference, held_outstanding));
  endtask

  // Hold back the last words of the old move, and take no request of its reference while they are outstanding
  task automatic hold_request(input logic [23:0] address, output bit held);
    held = 1'b0;
    if (int'(address[23:22]) == hold_reference) begin
      if (hold_state == HOLD_ON || hold_state == HOLD_RELEASED)
        flag_error($sformatf("refill request %s taken while %0d words of the old picture of reference %0d are outstanding, so its new-picture configuration became active too early",
                             address_text(address), held_outstanding, hold_reference));
      if (hold_state == HOLD_DONE && !new_request_seen) begin
        new_request_seen = 1'b1;
        $display("%0.3f ns: first request of the new window of reference %0d, %0d fclk cycles after the last old word",
                 $realtime, hold_reference, fabric_cycles - last_old_word_cycle);
      end
    end
    if (hold_state != HOLD_ARMED || !following[RUNNING] || followed[RUNNING] != hold_move) return;
    if (words_left(followed[RUNNING], followed_position[RUNNING]) >= HELD_WORDS) return;
    held = 1'b1;
    held_outstanding++;
    if (words_left(followed[RUNNING], followed_position[RUNNING]) == 0) begin
      hold_state = HOLD_ON;
      $display("%0.3f ns: holding back %0d words of picture %0d of reference %0d", $realtime, held_outstanding,
               picture[hold_reference], hold_reference);
    end
  endtask

  function automatic bit word_held();
    return fabric_held[0] && hold_state != HOLD_RELEASED;
  endfunction

  task automatic release_held_words();
    $display("%0.3f ns: releasing %0d old words of reference %0d, %0d fclk cycles after its new-picture configuration, in_ready low for %0d cycles",
             $realtime, held_outstanding, hold_reference, fabric_cycles - newpic_cycle, ready_low_cycles);
    if (!later_config_taken)
      flag_error($sformatf("no later configuration of reference %0d was taken during the hold, so the stream stop was not checked",
                           hold_reference));
    hold_state = HOLD_RELEASED;
  endtask

  // Count the words of the new window once the last old word is in
  task automatic note_word(input logic [23:0] address, input bit held);
    if (held) begin
      held_outstanding--;
      if (held_outstanding == 0) begin
        hold_state = HOLD_DONE;
        last_old_word_cycle = fabric_cycles;
        $display("%0.3f ns: last old word of reference %0d returned", $realtime, hold_reference);
      end
    end else if (hold_state == HOLD_DONE && int'(address[23:22]) == hold_reference) begin
      new_words++;
    end
  endtask

  // The first block of the reference after the new-picture configuration reads only the new window
  task automatic check_hold_result(input logic [63:0] result);
    if (!watch_valid || watch_done || int'(result[47:46]) != hold_reference || result[63:48] != watch_tag) return;
    watch_done = 1'b1;
    if (new_words < WINDOW_WORDS)
      flag_error($sformatf("result %s arrived when %0d of the %0d words of the new window of reference %0d had returned, so old words made that window valid",
                           describe(result), new_words, WINDOW_WORDS, hold_reference));
    else
      $display("%0.3f ns: block %04h searched reference %0d after all %0d words of its new window", $realtime, watch_tag,
               hold_reference, new_words);
  endtask

  // Refill fabric
  function automatic bit inside_window(input logic [23:0] address, input bit any_generation);
    int unsigned reference;
    int unsigned row;
    int unsigned word;
    reference = address[23:22];
    row = address[21:9];
    word = address[8:0];
    // Two configurations of one reference can wait in the input register behind its full pending copy, so the
    // active window may be the fourth latest
    for (int k = 0; k < WINDOW_HISTORY && k < window_count[reference]; k++) begin
      if (word >= window_column[reference][k] && word <= window_column[reference][k] + 7 &&
          row >= window_row[reference][k] && row <= window_row[reference][k] + 63) return 1'b1;
    end
    if (any_generation) begin
      for (int k = 0; k < 8 && k < old_count[reference]; k++) begin
        if (word >= old_column[reference][k] && word <= old_column[reference][k] + 7 &&
            row >= old_row[reference][k] && row <= old_row[reference][k] + 63) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic take_request(input logic [23:0] address);
    bit stale;
    bit held;
    requests_accepted++;
    stale = 1'b0;

    // Allow requests that left before the core reset crossed its two-flop synchronizer, with one edge of margin,
    // then only the request held on the port
    if (request_lock) begin
      if (core_edges <= 4) begin
        stale = 1'b1;
      end else if (held_pending && address == held_address) begin
        stale = 1'b1;
        held_pending = 1'b0;
      end else begin
        flag_error($sformatf("refill request %06h taken while the core is in reset or before its discard completed", address));
      end
    end

    if (!inside_window(address, stale)) begin
      if (window_count[address[23:22]] == 0 && !stale)
        flag_error($sformatf("refill request %06h for reference %0d, which has no configuration", address, address[23:22]));
      else
        flag_error($sformatf("refill request %06h (reference %0d row %0d word %0d) lies outside the configured windows",
                             address, address[23:22], address[21:9], address[8:0]));
    end

    check_refill_order(address, stale);
    held = 1'b0;
    if (!stale) hold_request(address, held);

    // Answer with the picture of the time of the request, so that a word requested before a picture switch is old
    fabric_address.push_back(address);
    fabric_due.push_back(fabric_cycles + longint'(pick(FABRIC_STREAM, latency_min, latency_max)));
    fabric_stale.push_back(stale);
    fabric_held.push_back(held);
    fabric_picture.push_back(picture[address[23:22]]);
    if (stale) stale_count++;
  endtask

  always @(posedge fclk) begin : fabric
    bit last_edge_of_reset;
    bit requested;
    bit data_stalled;
    fabric_cycles++;
    last_edge_of_reset = reset_active && now_ps() + fclk_ps > release_ps;
    if (scramble && !last_edge_of_reset) begin
      rf_req_ready <= chance(FABRIC_STREAM, 50);
      rf_data_valid <= chance(FABRIC_STREAM, 50);
      rf_data <= random_word(FABRIC_STREAM);
    end else begin
      // Drop every outstanding request on the fabric's own reset
      if (fabric_resets != fabric_fabric_resets) begin
        fabric_fabric_resets = fabric_resets;
        note_fabric_reset();
        fabric_address.delete();
        fabric_due.delete();
        fabric_stale.delete();
        fabric_held.delete();
        fabric_picture.delete();
        held_outstanding = 0;
        stale_count = 0;
        held_pending = 1'b0;
        word_presented = 1'b0;
      end

      // Mark what the core reset leaves behind
      if (core_resets != fabric_core_resets) begin
        fabric_core_resets = core_resets;
        note_core_reset();
        for (int i = 0; i < fabric_stale.size(); i++) fabric_stale[i] = 1'b1;
        stale_count = fabric_stale.size();
        request_lock = 1'b1;
        held_pending = 1'b0;
        core_edges = 0;
        hold_in_core_reset = chance(FABRIC_STREAM, 50);
      end
      if (request_lock && core_edges < 1000) core_edges++;

      // Check the word offered in the first cycle after frst_n rose
      if (unsolicited) begin
        if (rf_data_ready && frst_n) flag_error("rf_data taken in the first fclk cycle after frst_n rose");
        unsolicited = 1'b0;
        word_presented = 1'b0;
      end else if (word_presented && rf_data_ready && frst_n) begin
        if (fabric_stale[0]) begin
          stale_count--;
          stale_returned++;
        end else begin
          fresh_words++;
          fresh_word_ps = now_ps();
          last_word_cycle = fabric_cycles;
          note_word(fabric_address[0], fabric_held[0]);
        end
        words_returned++;
        void'(fabric_address.pop_front());
        void'(fabric_due.pop_front());
        void'(fabric_stale.pop_front());
        void'(fabric_held.pop_front());
        void'(fabric_picture.pop_front());
        word_presented = 1'b0;
      end

      // Take a request
      requested = rf_req_valid && rf_req_ready && frst_n;
      if (requested) take_request(rf_req_addr);
      if (request_lock && core_edges == 4 && rf_req_valid && !requested && frst_n) begin
        held_pending = 1'b1;
        held_address = rf_req_addr;
      end
      if (request_lock && rst_n && core_edges > 4 && stale_count == 0 && !held_pending) request_lock = 1'b0;

      // Release the old words some time after the new-picture configuration
      if (hold_state == HOLD_ON && newpic_taken && fabric_cycles - newpic_cycle >= HOLD_CYCLES) release_held_words();

      // Offer the next word. During about half of the core resets the words are held back, so that one is offered in the
      // first cycle after it, and during the rest they keep coming for the fabric side to discard.
      data_stalled = next_stall(DATA_PORT, FABRIC_STREAM);
      if (!word_presented && frst_n && fabric_address.size() > 0) begin
        if (last_edge_of_reset ||
            ((rst_n || !hold_in_core_reset) && fabric_due[0] <= fabric_cycles && !data_stalled && !word_held()))
          word_presented = 1'b1;
      end
      if (!frst_n && last_edge_of_reset) begin
        word_presented = 1'b1;
        unsolicited = 1'b1;
      end
      rf_data_valid <= word_presented;
      if (unsolicited) rf_data <= random_word(FABRIC_STREAM);
      else if (word_presented) rf_data <= fabric_word(fabric_address[0], fabric_picture[0]);
      else if (junk_when_idle) rf_data <= random_word(FABRIC_STREAM);

      rf_req_ready <= !frst_n || last_edge_of_reset || !next_stall(REQUEST_PORT, FABRIC_STREAM);
    end
  end

  // Result checker
  task automatic check_result(input logic [63:0] result);
    while (expect_index < expect_items && expected[expect_index] == SEGMENT_MARK && marks_passed < segments_passed) begin
      expect_index++;
      marks_passed++;
    end
    results_received++;
    segment_received++;
    if (expect_index >= expect_items) begin
      flag_error($sformatf("case %s: result %s arrived after every expected result", case_name, describe(result)));
    end else if (expected[expect_index] == SEGMENT_MARK) begin
      flag_error($sformatf("case %s: result %s arrived beyond the end of the segment (entry %0d)", case_name,
                           describe(result), expect_index));
    end else if (result !== expected[expect_index]) begin
      flag_error($sformatf("case %s: result entry %0d is %s, expected %s", case_name, expect_index, describe(result),
                           describe(expected[expect_index])));
      expect_index++;
    end else begin
      $display("%0.3f ns: result %0d ok, %s", $realtime, expect_index, describe(result));
      expect_index++;
    end
    check_hold_result(result);
    if (!tag_seen || result[63:48] != last_tag) block_start.push_back(core_cycle());
    tag_seen = 1'b1;
    last_tag = result[63:48];
  endtask

  always @(posedge clk) begin : check_results
    if (scramble && !last_core_edge_of_reset()) begin
      res_ready <= chance(RESULT_STREAM, 50);
    end else begin
      if (restarts != checker_restarts) begin
        checker_restarts = restarts;
        expect_index = restart_expect;
        marks_passed = 1;
        segment_received = 0;
      end else if (res_valid && res_ready && rst_n) begin
        check_result(res_data);
      end
      res_ready <= reset_active || !next_stall(RESULT_PORT, RESULT_STREAM);
    end
  end

  // Port rules on the core side
  always @(posedge clk) begin : core_port_rules
    if (checking) begin
      if ($isunknown({in_ready, res_valid})) flag_error("in_ready or res_valid is unknown");
      if (core_reset_seen && (in_ready || res_valid)) flag_error("in_ready or res_valid high while rst_n is low");
      if (result_held && rst_n && !core_reset_seen && !(res_valid && res_data == held_result))
        flag_error($sformatf("res_valid or res_data changed before res_ready, held %s", describe(held_result)));
    end
    core_reset_seen = !rst_n;
    result_held = rst_n && res_valid && !res_ready;
    held_result = res_data;
  end

  // Port rules on the fabric side
  always @(posedge fclk) begin : fabric_port_rules
    if (checking) begin
      if ($isunknown({rf_req_valid, rf_data_ready})) flag_error("rf_req_valid or rf_data_ready is unknown");
      if (fabric_reset_seen && (rf_req_valid || rf_data_ready))
        flag_error("rf_req_valid or rf_data_ready high while frst_n is low");
      if (request_held && frst_n && !fabric_reset_seen && !(rf_req_valid && rf_req_addr == held_request))
        flag_error($sformatf("rf_req_valid or rf_req_addr changed before rf_req_ready, held %06h", held_request));
    end
    fabric_reset_seen = !frst_n;
    request_held = frst_n && rf_req_valid && !rf_req_ready;
    held_request = rf_req_addr;
  end

  // Count the cycles that the stream waits behind the held words
  always @(posedge clk) begin : hold_stream
    if (later_config_taken && held_outstanding > 0 && !in_ready) ready_low_cycles++;
  end

  // Watchdog
  always @(posedge clk) begin : watchdog
    longint activity;
    activity = beats_accepted + results_received + requests_accepted + words_returned + idle_cycles + resets_applied;
    watched_cycles++;
    if (activity != last_activity) begin
      last_activity = activity;
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles >= HANG_CYCLES)
      stop_run($sformatf("watchdog: no transfer for %0d cycles, stimulus item %0d, %0d results still expected, %0d words outstanding",
                         HANG_CYCLES, stim_index, results_after[expect_index], fabric_address.size()));
    if (watched_cycles >= max_cycles) stop_run($sformatf("watchdog: time limit of %0d core cycles reached", max_cycles));
  end

  // End of run
  initial begin : finish_run
    real mean;
    int intervals;
    wait (setup_done);
    wait (stim_done && schedule_done);
    $display("%0.3f ns: stimulus sent, waiting for %0d results", $realtime, results_after[expect_index]);

    // Wait for every expected result, then look for strays
    while (results_after[expect_index] > 0) @(posedge clk);
    for (int i = 0; i < 5000 && segment_received < results_owed; i++) @(posedge clk);
    wait_core_cycles(300);

    // Wait for the refill of every window configured, then check that none of its words was left out
    for (int i = 0; i < 5000 && refill_due(); i++) @(posedge clk);
    if (refill_due())
      flag_error($sformatf("the refill still owes %0d requests of the configured windows, with %0d words outstanding",
                           refill_words_owed(), fabric_address.size()));
    $display("refill order: %0d moves queued, %0d started, %0d restarted by a fabric reset, %0d requests checked",
             moves_queued, moves_started, moves_restarted, requests_checked);
    if (segment_received != results_owed)
      flag_error($sformatf("the stimulus asks for %0d results since the last restart, and %0d arrived", results_owed,
                           segment_received));
    if (hold_item >= 0 && !(hold_state == HOLD_DONE && watch_done))
      flag_error($sformatf("the hold of reference %0d stopped at step %0d of %0d, and the block after it was %0s",
                           hold_reference, hold_state, HOLD_DONE, watch_done ? "checked" : "not checked"));

    // Report the block interval of the workload
    if (measure_blocks) begin
      intervals = block_start.size() - 3;
      if (intervals < 8) begin
        flag_error($sformatf("only %0d block intervals to measure, at least 8 are needed", intervals));
      end else begin
        mean = real'(block_start[block_start.size() - 1] - block_start[2]) / intervals;
        $display("block interval over %0d blocks after the first two: %0.1f cycles", intervals, mean);
        $display("FIGURE block_cycles %0.1f", mean);
      end
    end
    conclude();
  end

endmodule
