// imd_engine top-level testbench

`timescale 1ns/1ps

module imd_engine_tb;

  // packet sizes
  localparam int PAIR_WORDS = 193;
  localparam int LEVELS_WORDS = 391;
  localparam int RECON_WORDS = 193;

  // expected data storage, sized for the rows case with margin
  localparam int SRC_DEPTH = 16384;
  localparam int LVL_DEPTH = 32768;
  localparam int REC_DEPTH = 16384;
  localparam int MAX_PAIRS = 256;
  localparam int SLOTS = 3;
  localparam int SYNTH_SLOT = 2;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h494D_4401;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0005;
  localparam logic [31:0] CTRL_BITS = 32'h0000_0005;
  localparam int STATUS_BUSY = 24;
  localparam int STATUS_LAST_FIELD = 25;
  localparam int STATUS_CFG_VALID = 26;

  // timing
  localparam real PCLK_PERIOD = 20.0;
  localparam real APB_DRIVE = 4.0;
  localparam real CONFIG_SETTLE_NS = 3000.0;
  localparam real STATUS_SETTLE_NS = 2000.0;
  localparam real STATUS_LAG_NS = 1000.0;
  localparam int STATUS_LAG_CLK = 15;
  localparam int STATUS_LAG_PCLK = 11;
  localparam real ENABLE_HOLD_NS = 2000.0;
  localparam real RUN_LIMIT_NS = 12.0e6;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int IDLE_CYCLES = 3200;
  localparam int QUIET_CYCLES = 1000;
  localparam int REPORT_LIMIT = 20;
  localparam int MISMATCH_LIMIT = 10;
  localparam int BUSY_PAIRS = 80;
  localparam int BUSY_GAP_CYCLES = 16;

  // random streams
  localparam int RNG_MAIN = 0;
  localparam int RNG_SOURCE = 1;
  localparam int RNG_READY = 2;
  localparam int RNG_APB = 3;
  localparam int RNG_NOISE = 4;

  // ready patterns
  localparam int READY_FREE = 0;
  localparam int READY_STALL = 1;
  localparam int READY_SHORT = 2;
  localparam int READY_LONG = 3;

  // source gap patterns
  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;

  // CTRL writes after an APB reset
  localparam int AFTER_NONE = 0;
  localparam int AFTER_DISABLE = 1;
  localparam int AFTER_ENABLE = 2;
  localparam int AFTER_RANDOM = 3;

  // core resets just after a CTRL write
  localparam int CTRL_RESET_ROUNDS = 192;
  localparam int CTRL_RESET_PAIR_EVERY = 24;
  localparam real CTRL_RESET_LONGEST_NS = 2500.0;
  localparam int STATUS_READS_AFTER_RESET = 16;

  // design under test
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [31:0] src_data = '0;
  logic src_first = 1'b0;
  logic src_valid = 1'b0;
  wire src_ready;

  wire [31:0] lvl_data;
  wire lvl_valid;
  wire lvl_first;
  wire lvl_last;
  wire lvl_ready;

  wire [31:0] rec_data;
  wire rec_valid;
  wire rec_first;
  wire rec_last;
  wire rec_ready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  imd_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .src_data    (src_data),
    .src_first   (src_first),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .lvl_data    (lvl_data),
    .lvl_valid   (lvl_valid),
    .lvl_first   (lvl_first),
    .lvl_last    (lvl_last),
    .lvl_ready   (lvl_ready),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_first   (rec_first),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string case_choice = "";
  int seed = 1;
  bit quiet_buses = 1'b0;
  real clk_period = 12.345;
  real drive_delay = 2.469;
  real pclk_phase = 1.0;
  int unsigned rng_state [5];

  // verdict
  int errors = 0;
  int mismatches = 0;
  bit finished = 1'b0;

  // test data, one slot a case
  logic [33:0] src_mem [SRC_DEPTH];
  logic [32:0] lvl_mem [LVL_DEPTH];
  logic [32:0] rec_mem [REC_DEPTH];
  int src_next = 0;
  int lvl_next = 0;
  int rec_next = 0;

  string case_name [SLOTS];
  int case_src_base [SLOTS];
  int case_src_words [SLOTS];
  int case_pairs [SLOTS];
  int case_lvl_base [SLOTS];
  int case_rec_base [SLOTS];
  int case_hdr_errors [SLOTS];
  int case_field_pairs [SLOTS];
  logic [31:0] case_ctrl [SLOTS];
  bit case_open_end [SLOTS];

  // scoreboard
  longint cycle = 0;
  longint last_activity = 0;
  int lvl_base = 0;
  int lvl_total = 0;
  int lvl_count = 0;
  int rec_base = 0;
  int rec_total = 0;
  int rec_count = 0;
  int levels_started = 0;
  int levels_done = 0;
  int recon_done = 0;
  int pairs_done = 0;
  int pairs_expected = 0;
  int expect_generation = 0;
  longint level_start_cycle [MAX_PAIRS];
  real level_start_ns [MAX_PAIRS];
  real pair_done_ns [MAX_PAIRS];

  // receivers, index 0 levels and 1 reconstruction, which rst_n leaves alone
  bit packet_open [2] = '{1'b0, 1'b0};
  bit packet_cut [2] = '{1'b0, 1'b0};
  int packet_word [2] = '{0, 0};
  int packet_pair [2] = '{0, 0};
  int packet_generation [2] = '{0, 0};
  int packets_started [2] = '{0, 0};
  int dropped_words [2] = '{0, 0};
  int dropped_packets [2] = '{0, 0};

  // what STATUS should show, counted since the last core reset
  int status_pairs = 0;
  int status_hdr_errors = 0;
  bit status_last_field = 1'b0;

  // source driver
  bit src_run = 1'b0;
  int src_pos = 0;
  int src_end = 0;
  int src_gap_mode = GAPS_NONE;
  int src_gap_left = 0;
  bit src_took = 1'b0;
  int src_words_accepted = 0;
  int src_headers_accepted = 0;

  // output receivers
  int ready_mode [2] = '{READY_FREE, READY_FREE};
  int ready_percent [2] = '{100, 100};
  int ready_hold [2] = '{0, 0};
  logic [1:0] ready_value = 2'b00;
  assign lvl_ready = ready_value[0];
  assign rec_ready = ready_value[1];

  // reset tracking
  bit judge_core = 1'b0;
  bit judge_apb = 1'b0;
  bit core_reset_event = 1'b0;
  bit apb_reset_event = 1'b0;
  int core_reset_changes = 0;
  int apb_reset_changes = 0;
  int core_low_edges = 0;
  int core_edges_since_rise = 1000;
  int apb_low_edges = 0;
  int apb_edges_since_rise = 1000;

  // protocol checks
  bit lvl_pending = 1'b0;
  logic [31:0] lvl_held_data = '0;
  logic lvl_held_first = 1'b0;
  logic lvl_held_last = 1'b0;
  bit rec_pending = 1'b0;
  logic [31:0] rec_held_data = '0;
  logic rec_held_first = 1'b0;
  logic rec_held_last = 1'b0;
  bit idle_window = 1'b0;
  bit src_must_block = 1'b0;
  bit src_must_open = 1'b0;

  // APB master, one process serving requests
  int apb_request = 0;
  int apb_served = 0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_request_chain = 1'b0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_ready_seen = 1'b0;
  bit apb_error_seen = 1'b0;
  logic [31:0] apb_rdata_seen = '0;

  // register scripts
  typedef struct packed {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] want;
    bit error;
    bit chain;
  } script_op_t;
  script_op_t script_ops [$];

  // reporting

  function automatic void note(string text);
    if (!finished) $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void report(string text);
    errors++;
    if (!finished && errors <= REPORT_LIMIT) $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void mismatch(string stream, int pair, int word, logic [31:0] want, logic [31:0] got);
    mismatches++;
    errors++;
    if (!finished && mismatches <= MISMATCH_LIMIT)
      $display("[%0.1f ns] MISMATCH %s pair %0d word %0d: expected %08h, got %08h", $realtime, stream, pair, word, want, got);
  endfunction

  function automatic void conclude();
    finished = 1'b1;
    $display("[%0.1f ns] test %s seed %0d: %0d errors, %0d mismatches, %0d cycles", $realtime, test_name, seed,
             errors, mismatches, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // A fatal error silences every later check, and the closing process
  // prints the verdict.
  function automatic void fail(string text);
    if (!finished) $display("[%0.1f ns] ERROR %s", $realtime, text);
    errors++;
    finished = 1'b1;
  endfunction

  // random numbers

  function automatic int unsigned draw(int stream);
    int unsigned x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % unsigned'(high - low + 1));
  endfunction

  // a point inside a clock period, clear of the drive and sample points
  function automatic real pick_phase(int stream);
    return 0.3 + 0.4 * real'(draw(stream) % 1000) / 1000.0;
  endfunction

  // test data

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(int slot, string name);
    string dir = {cases_dir, "/", name};
    logic [32:0] info [8];
    int src_words;
    int pairs;
    int fields;
    int last_header;

    // open every file first, because $readmemh only warns on a missing one
    foreach (info[i]) info[i] = 33'h1_0000_0000;
    if (!file_exists({dir, "/info.hex"}) || !file_exists({dir, "/src.hex"}) ||
        !file_exists({dir, "/lvl.hex"}) || !file_exists({dir, "/rec.hex"})) begin
      fail($sformatf("test data for case %s is missing under %s", name, dir));
      return;
    end
    $readmemh({dir, "/info.hex"}, info);
    for (int i = 0; i < 5; i++)
      if (info[i][32]) begin
        fail($sformatf("%s/info.hex has fewer than 5 lines", dir));
        return;
      end

    src_words = int'(info[0][31:0]);
    pairs = int'(info[1][31:0]);
    case_name[slot] = name;
    case_src_words[slot] = src_words;
    case_pairs[slot] = pairs;
    case_ctrl[slot] = info[2][31:0];
    case_hdr_errors[slot] = int'(info[3][31:0]);
    case_field_pairs[slot] = int'(info[4][31:0]);
    case_src_base[slot] = src_next;
    case_lvl_base[slot] = lvl_next;
    case_rec_base[slot] = rec_next;

    if (src_next + src_words + 1 > SRC_DEPTH || lvl_next + pairs * LEVELS_WORDS + 1 > LVL_DEPTH ||
        rec_next + pairs * RECON_WORDS + 1 > REC_DEPTH || pairs > MAX_PAIRS || src_words < 0 || pairs < 0) begin
      fail($sformatf("case %s does not fit the bench's arrays", name));
      return;
    end

    // mark the slot so that short or long files show up
    for (int i = 0; i <= src_words; i++) src_mem[src_next + i] = 34'h2_0000_0000;
    for (int i = 0; i <= pairs * LEVELS_WORDS; i++) lvl_mem[lvl_next + i] = 33'h1_0000_0000;
    for (int i = 0; i <= pairs * RECON_WORDS; i++) rec_mem[rec_next + i] = 33'h1_0000_0000;
    $readmemh({dir, "/src.hex"}, src_mem, src_next);
    $readmemh({dir, "/lvl.hex"}, lvl_mem, lvl_next);
    $readmemh({dir, "/rec.hex"}, rec_mem, rec_next);

    // check lengths against info.hex
    for (int i = 0; i < src_words; i++)
      if (src_mem[src_next + i][33]) fail($sformatf("%s/src.hex is shorter than %0d words", dir, src_words));
    if (!src_mem[src_next + src_words][33]) fail($sformatf("%s/src.hex is longer than %0d words", dir, src_words));
    for (int i = 0; i < pairs * LEVELS_WORDS; i++)
      if (lvl_mem[lvl_next + i][32]) fail($sformatf("%s/lvl.hex is shorter than %0d pairs", dir, pairs));
    if (!lvl_mem[lvl_next + pairs * LEVELS_WORDS][32]) fail($sformatf("%s/lvl.hex is longer than %0d pairs", dir, pairs));
    for (int i = 0; i < pairs * RECON_WORDS; i++)
      if (rec_mem[rec_next + i][32]) fail($sformatf("%s/rec.hex is shorter than %0d pairs", dir, pairs));
    if (!rec_mem[rec_next + pairs * RECON_WORDS][32]) fail($sformatf("%s/rec.hex is longer than %0d pairs", dir, pairs));

    // both packets of a pair start with the same header
    fields = 0;
    for (int p = 0; p < pairs; p++) begin
      if (lvl_mem[lvl_next + p * LEVELS_WORDS] != rec_mem[rec_next + p * RECON_WORDS])
        fail($sformatf("case %s pair %0d: the two expected packets carry different headers", name, p));
      fields += int'(lvl_mem[lvl_next + p * LEVELS_WORDS][0]);
    end
    if (fields != case_field_pairs[slot])
      fail($sformatf("case %s: %0d field pairs in lvl.hex, %0d in info.hex", name, fields, case_field_pairs[slot]));

    // a case that stops inside a pair leaves the engine busy
    last_header = -1;
    for (int i = 0; i < src_words; i++)
      if (src_mem[src_next + i][32]) last_header = i;
    case_open_end[slot] = (last_header >= 0) && (src_words - 1 - last_header < PAIR_WORDS - 1);

    src_next += src_words + 1;
    lvl_next += pairs * LEVELS_WORDS + 1;
    rec_next += pairs * RECON_WORDS + 1;
    note($sformatf("case %s: %0d source words, %0d pairs (%0d field), CTRL %0h, %0d header errors",
                   name, src_words, pairs, fields, case_ctrl[slot], case_hdr_errors[slot]));
  endtask

  // append a source sequence that the bench builds itself
  function automatic void synth_begin();
    case_name[SYNTH_SLOT] = "generated";
    case_src_base[SYNTH_SLOT] = src_next;
    case_src_words[SYNTH_SLOT] = 0;
    case_pairs[SYNTH_SLOT] = 0;
    case_lvl_base[SYNTH_SLOT] = lvl_next;
    case_rec_base[SYNTH_SLOT] = rec_next;
    case_hdr_errors[SYNTH_SLOT] = 0;
    case_field_pairs[SYNTH_SLOT] = 0;
    case_ctrl[SYNTH_SLOT] = CTRL_DEFAULT;
    case_open_end[SYNTH_SLOT] = 1'b0;
  endfunction

  function automatic void synth_word(bit first, logic [31:0] data);
    int index = case_src_base[SYNTH_SLOT] + case_src_words[SYNTH_SLOT];
    if (index >= SRC_DEPTH) begin
      fail("generated source does not fit the bench's arrays");
      return;
    end
    src_mem[index] = {1'b0, first, data};
    case_src_words[SYNTH_SLOT]++;
  endfunction

  function automatic logic [31:0] header_word(int qp, int column, bit slice_start, int lambda);
    return {4'd0, 12'(lambda), 3'd0, slice_start, 6'(column), 6'(qp)};
  endfunction

  // scoreboard

  function automatic void expect_case(int slot);
    lvl_base = case_lvl_base[slot];
    rec_base = case_rec_base[slot];
    pairs_expected = case_pairs[slot];
    lvl_total = pairs_expected * LEVELS_WORDS;
    rec_total = pairs_expected * RECON_WORDS;
    lvl_count = 0;
    rec_count = 0;
    levels_started = 0;
    levels_done = 0;
    recon_done = 0;
    pairs_done = 0;
    src_words_accepted = 0;
    src_headers_accepted = 0;
    packets_started = '{0, 0};
    expect_generation++;
  endfunction

  // expect only the first pairs of a loaded case
  function automatic void expect_pairs(int slot, int count);
    expect_case(slot);
    pairs_expected = count;
    lvl_total = count * LEVELS_WORDS;
    rec_total = count * RECON_WORDS;
  endfunction

  function automatic string stream_name(int stream);
    return stream == 0 ? "levels" : "reconstruction";
  endfunction

  // The receivers follow the first flags, as a receiver that rst_n does not
  // reach must. A word with the flag high ends an unfinished packet, which
  // is dropped. Only a core reset inside the packet makes that legal.
  function automatic void receive_flag(int stream, logic first);
    string name = stream_name(stream);
    if (first && packet_open[stream]) begin
      if (!packet_cut[stream])
        report($sformatf("%s pair %0d word %0d: first flag high inside a packet", name, packet_pair[stream],
                         packet_word[stream]));
      dropped_words[stream] += packet_word[stream];
      dropped_packets[stream]++;
      note($sformatf("%s receiver dropped %0d words of an unfinished packet", name, packet_word[stream]));
      if (packet_generation[stream] == expect_generation && packet_pair[stream] >= 0)
        packets_started[stream] = packet_pair[stream];
      packet_open[stream] = 1'b0;
    end else if (!first && !packet_open[stream]) begin
      report($sformatf("%s packet %0d: first flag low on word 0", name, packets_started[stream]));
    end else if (!first && packet_cut[stream]) begin
      report($sformatf("%s pair %0d joined across a core reset at word %0d: first flag low", name,
                       packet_pair[stream], packet_word[stream]));
      packet_cut[stream] = 1'b0;
    end

    // open the next expected packet
    if (!packet_open[stream]) begin
      packet_open[stream] = 1'b1;
      packet_cut[stream] = 1'b0;
      packet_word[stream] = 0;
      packet_generation[stream] = expect_generation;
      packet_pair[stream] = packets_started[stream] < pairs_expected ? packets_started[stream] : -1;
      packets_started[stream]++;
    end
  endfunction

  function automatic void take_levels_word();
    int pair;
    int word;
    logic [31:0] want;
    receive_flag(0, lvl_first);
    pair = packet_pair[0];
    word = packet_word[0];
    packet_word[0]++;
    if (lvl_last) packet_open[0] = 1'b0;
    if (pair < 0) begin
      if (word == 0) report($sformatf("levels word %08h after the %0d expected packets", lvl_data, pairs_expected));
      lvl_count++;
      return;
    end
    if (word >= LEVELS_WORDS) begin
      if (word == LEVELS_WORDS) report($sformatf("levels pair %0d runs past word %0d", pair, LEVELS_WORDS - 1));
      return;
    end
    lvl_count = pair * LEVELS_WORDS + word + 1;
    want = lvl_mem[lvl_base + pair * LEVELS_WORDS + word][31:0];
    if (lvl_data != want) mismatch("levels", pair, word, want, lvl_data);
    if (lvl_last != (word == LEVELS_WORDS - 1))
      report($sformatf("levels pair %0d word %0d: lvl_last is %0b", pair, word, lvl_last));
    if (word == 0) begin
      level_start_cycle[pair] = cycle;
      level_start_ns[pair] = $realtime;
      levels_started = pair + 1;
      status_last_field = want[0];
    end
    if (word == LEVELS_WORDS - 1) levels_done = pair + 1;
  endfunction

  function automatic void take_recon_word();
    int pair;
    int word;
    logic [31:0] want;
    receive_flag(1, rec_first);
    pair = packet_pair[1];
    word = packet_word[1];
    packet_word[1]++;
    if (rec_last) packet_open[1] = 1'b0;
    if (pair < 0) begin
      if (word == 0)
        report($sformatf("reconstruction word %08h after the %0d expected packets", rec_data, pairs_expected));
      rec_count++;
      return;
    end
    if (word >= RECON_WORDS) begin
      if (word == RECON_WORDS) report($sformatf("reconstruction pair %0d runs past word %0d", pair, RECON_WORDS - 1));
      return;
    end
    rec_count = pair * RECON_WORDS + word + 1;
    want = rec_mem[rec_base + pair * RECON_WORDS + word][31:0];
    if (rec_data != want) mismatch("reconstruction", pair, word, want, rec_data);
    if (rec_last != (word == RECON_WORDS - 1))
      report($sformatf("reconstruction pair %0d word %0d: rec_last is %0b", pair, word, rec_last));
    if (word == RECON_WORDS - 1) recon_done = pair + 1;
  endfunction

  // core clock sampler

  always @(negedge rst_n) begin
    core_reset_event = 1'b1;
    packet_cut = '{1'b1, 1'b1};
  end
  always @(negedge presetn) apb_reset_event = 1'b1;
  always @(rst_n) core_reset_changes++;
  always @(presetn) apb_reset_changes++;

  always @(posedge clk) begin
    if (!finished) begin
      cycle++;

      // reset windows
      if (!rst_n) begin
        core_low_edges++;
        core_edges_since_rise = 0;
        if (core_low_edges >= 2) judge_core = 1'b1;
      end else if (core_reset_event) begin
        core_edges_since_rise = 1;
      end else begin
        core_edges_since_rise++;
      end

      // outputs stay low in reset and until the synchronizer releases
      if (judge_core && (!rst_n || core_edges_since_rise <= 3)) begin
        if (src_ready) report("src_ready high during core reset or its release");
        if (lvl_valid) report("lvl_valid high during core reset or its release");
        if (rec_valid) report("rec_valid high during core reset or its release");
      end
      if (judge_core && src_must_block && src_ready) report("src_ready high while the engine must hold off new pairs");
      if (judge_core && src_must_open && !src_ready) report("src_ready low while the engine is idle and enabled");

      // valid, data and both flags hold while ready is low
      if (!rst_n || core_reset_event) begin
        lvl_pending = 1'b0;
        rec_pending = 1'b0;
      end else begin
        if (lvl_pending)
          assert (lvl_valid && lvl_data == lvl_held_data && lvl_first == lvl_held_first && lvl_last == lvl_held_last)
          else report("levels stream changed valid, data, first or last while lvl_ready was low");
        if (rec_pending)
          assert (rec_valid && rec_data == rec_held_data && rec_first == rec_held_first && rec_last == rec_held_last)
          else report("reconstruction stream changed valid, data, first or last while rec_ready was low");
        lvl_pending = judge_core && lvl_valid && !lvl_ready;
        rec_pending = judge_core && rec_valid && !rec_ready;
      end
      lvl_held_data = lvl_data;
      lvl_held_first = lvl_first;
      lvl_held_last = lvl_last;
      rec_held_data = rec_data;
      rec_held_first = rec_first;
      rec_held_last = rec_last;
      core_reset_event = 1'b0;

      // transfers
      src_took = src_valid && src_ready;
      if (src_took) begin
        src_words_accepted++;
        if (src_first) src_headers_accepted++;
        last_activity = cycle;
      end
      if (judge_core && lvl_valid && lvl_ready) begin
        take_levels_word();
        last_activity = cycle;
      end
      if (judge_core && rec_valid && rec_ready) begin
        take_recon_word();
        last_activity = cycle;
      end
      if (idle_window && (lvl_valid || rec_valid || src_took))
        report("stream activity inside the idle window");

      // pair completion
      while (pairs_done < levels_done && pairs_done < recon_done) begin
        if (pairs_done < MAX_PAIRS) pair_done_ns[pairs_done] = $realtime;
        pairs_done++;
        status_pairs++;
        note($sformatf("pair %0d of %0d checked, %0d mismatches so far", pairs_done, pairs_expected, mismatches));
      end
    end
  end

  // APB clock sampler

  always @(posedge pclk) begin
    if (!finished) begin
      apb_ready_seen = apb_pready;
      apb_error_seen = apb_pslverr;
      apb_rdata_seen = apb_prdata;
      if (!presetn) begin
        apb_low_edges++;
        apb_edges_since_rise = 0;
        if (apb_low_edges >= 2) judge_apb = 1'b1;
      end else if (apb_reset_event) begin
        apb_edges_since_rise = 1;
      end else begin
        apb_edges_since_rise++;
      end
      apb_reset_event = 1'b0;
      if (judge_apb && (!presetn || apb_edges_since_rise <= 3) && apb_pready)
        report("apb_pready high during APB reset or before its synchronizer releases");
    end
  end

  // clocks

  task automatic run_clk();
    real high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    real low = clk_period - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  // registered outputs

  // Inputs change a fifth of a period after each edge, so an output that
  // follows an input through logic moves between the two samples below.
  task automatic watch_core_outputs();
    logic [70:0] early;
    int changes;
    forever begin
      @(posedge clk);
      #(clk_period * 0.1);
      early = {src_ready, lvl_valid, lvl_first, lvl_last, lvl_data, rec_valid, rec_first, rec_last, rec_data};
      changes = core_reset_changes;
      #(clk_period * 0.8);
      if (judge_core && rst_n && changes == core_reset_changes &&
          early != {src_ready, lvl_valid, lvl_first, lvl_last, lvl_data, rec_valid, rec_first, rec_last, rec_data})
        report("a core-side output changed between clock edges");
    end
  endtask

  task automatic watch_apb_outputs();
    logic [33:0] early;
    int changes;
    forever begin
      @(posedge pclk);
      #(PCLK_PERIOD * 0.1);
      early = {apb_pready, apb_pslverr, apb_prdata};
      changes = apb_reset_changes;
      #(PCLK_PERIOD * 0.8);
      if (judge_apb && presetn && changes == apb_reset_changes &&
          early != {apb_pready, apb_pslverr, apb_prdata})
        report("an APB output changed between pclk edges");
    end
  endtask

  // stream drivers

  // Idle buses carry random values, except in the power run where they
  // hold still so that the windows measure the engine alone.
  function automatic void source_idle();
    src_valid = 1'b0;
    if (quiet_buses) return;
    src_first = 1'(draw(RNG_NOISE));
    src_data = draw(RNG_NOISE);
  endfunction

  function automatic void source_present(int index);
    src_valid = 1'b1;
    src_first = src_mem[index][32];
    src_data = src_mem[index][31:0];
  endfunction

  function automatic int source_gap();
    int roll;
    if (src_gap_mode == GAPS_NONE) return 0;
    roll = pick(RNG_SOURCE, 0, 999);
    if (roll < 600) return 0;
    if (roll < 900) return pick(RNG_SOURCE, 1, 3);
    if (roll < 995) return pick(RNG_SOURCE, 4, 40);
    return pick(RNG_SOURCE, 200, 2500);
  endfunction

  function automatic void start_source(int slot, int gap_mode);
    src_gap_mode = gap_mode;
    src_gap_left = 0;
    src_pos = case_src_base[slot];
    src_end = case_src_base[slot] + case_src_words[slot];
    src_run = 1'b1;
  endfunction

  function automatic bit source_pending();
    return src_run && src_pos < src_end;
  endfunction

  // A sender that raised valid keeps the word until it is taken.
  task automatic drive_source();
    forever begin
      clk_step();
      if (src_valid && src_took) src_pos++;
      if (src_valid && !src_took && src_run) continue;
      if (!source_pending()) begin
        source_idle();
      end else if (src_gap_left > 0) begin
        src_gap_left--;
        source_idle();
      end else begin
        source_present(src_pos);
        src_gap_left = source_gap();
      end
    end
  endtask

  function automatic bit next_ready(int stream);
    case (ready_mode[stream])
      READY_STALL: return 1'b0;
      READY_SHORT: return pick(RNG_READY, 0, 99) < ready_percent[stream];
      READY_LONG: begin
        if (ready_hold[stream] > 0) begin
          ready_hold[stream]--;
          return ready_value[stream];
        end
        if (ready_value[stream]) begin
          ready_hold[stream] = (pick(RNG_READY, 0, 3) == 0) ? pick(RNG_READY, 1, 6) : pick(RNG_READY, 100, 3000);
          return 1'b0;
        end
        ready_hold[stream] = pick(RNG_READY, 20, 800);
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_readies();
    forever begin
      clk_step();
      ready_value = {next_ready(1), next_ready(0)};
      if (!quiet_buses) scan_in = 9'(draw(RNG_NOISE));
    end
  endtask

  function automatic void set_ready(int stream, int mode, int percent);
    ready_mode[stream] = mode;
    ready_percent[stream] = percent;
    ready_hold[stream] = 0;
  endfunction

  function automatic void free_readies();
    set_ready(0, READY_FREE, 100);
    set_ready(1, READY_FREE, 100);
  endfunction

  // watchdog

  task automatic watchdog();
    forever begin
      repeat (1000) @(posedge clk);
      if (source_pending() || lvl_count < lvl_total || rec_count < rec_total) begin
        if (cycle - last_activity > WATCHDOG_CYCLES)
          fail($sformatf("watchdog: no transfer for %0d cycles, %0d source words left, %0d of %0d pairs checked",
                         cycle - last_activity, src_end - src_pos, pairs_done, pairs_expected));
      end else begin
        last_activity = cycle;
      end
      if ($realtime > RUN_LIMIT_NS) fail("run time limit reached");
    end
  endtask

  // APB master

  task automatic apb_step();
    @(posedge pclk);
    #(APB_DRIVE);
  endtask

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (quiet_buses) return;
    apb_pwrite = 1'(draw(RNG_APB));
    apb_paddr = 12'(draw(RNG_APB));
    apb_pwdata = draw(RNG_APB);
  endfunction

  // Transfers run here only, one after another. A request marked chain
  // keeps the bus selected, so the next request must follow at once.
  task automatic apb_master();
    bit chained = 1'b0;
    int waits;
    forever begin
      wait (apb_request != apb_served);
      if (!chained) apb_step();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_write ? apb_request_data : quiet_buses ? '0 : draw(RNG_APB);
      apb_step();
      if (apb_ready_seen)
        report($sformatf("apb_pready high in the setup phase of an access to %03h", apb_request_addr));
      apb_penable = 1'b1;
      apb_step();
      waits = 0;
      while (!apb_ready_seen) begin
        waits++;
        if (waits > APB_WAIT_LIMIT) fail($sformatf("APB access to %03h never completed", apb_request_addr));
        apb_step();
      end
      if (waits != 0) report($sformatf("APB access to %03h took %0d wait states", apb_request_addr, waits));
      apb_response_data = apb_rdata_seen;
      apb_response_error = apb_error_seen;
      chained = apb_request_chain;
      apb_served = apb_request;
      if (chained) begin
        #0.001;
        if (apb_request == apb_served) fail("chained APB transfer without a successor");
      end else begin
        apb_idle();
      end
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit chain);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = wdata;
    apb_request_chain = chain;
    apb_request++;
    wait (apb_served == apb_request);
    rdata = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0,
                           input bit chain = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, addr, data, unused, error, chain);
    if (error != expect_error) report($sformatf("APB write to %03h: pslverr %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit chain = 1'b0);
    bit error;
    apb_transfer(1'b0, addr, '0, data, error, chain);
    if (error != expect_error) report($sformatf("APB read of %03h: pslverr %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input string what,
                            input bit expect_error = 1'b0, input bit chain = 1'b0);
    logic [31:0] data;
    apb_read(addr, data, expect_error, chain);
    if (data != want) report($sformatf("%s: read %08h from %03h, expected %08h", what, data, addr, want));
  endtask

  // register scripts, played back in one loop
  function automatic void script_write(logic [11:0] addr, logic [31:0] data, bit error = 1'b0, bit chain = 1'b0);
    script_ops.push_back({1'b1, addr, data, 32'h0, error, chain});
  endfunction

  function automatic void script_read(logic [11:0] addr, logic [31:0] want, bit error = 1'b0, bit chain = 1'b0);
    script_ops.push_back({1'b0, addr, 32'h0, want, error, chain});
  endfunction

  task automatic play_script(string what);
    logic [31:0] data;
    bit error;
    foreach (script_ops[i]) begin
      apb_transfer(script_ops[i].write, script_ops[i].addr, script_ops[i].data, data, error, script_ops[i].chain);
      if (error != script_ops[i].error)
        report($sformatf("%s: %s %03h gave pslverr %0b", what, script_ops[i].write ? "write to" : "read of",
                         script_ops[i].addr, error));
      if (!script_ops[i].write && data != script_ops[i].want)
        report($sformatf("%s: read %08h from %03h, expected %08h", what, data, script_ops[i].addr, script_ops[i].want));
    end
    script_ops.delete();
    note($sformatf("%s checked", what));
  endtask

  // common sequences

  // Both resets fall just after time 0 so that asynchronous resets see an edge.
  task automatic bring_up(real apb_extra_ns);
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    fork
      begin
        @(posedge clk);
        #(clk_period * pick_phase(RNG_MAIN));
        rst_n = 1'b1;
      end
      begin
        #(apb_extra_ns);
        @(posedge pclk);
        #(PCLK_PERIOD * pick_phase(RNG_MAIN));
        src_must_block = 1'b0;
        presetn = 1'b1;
      end
    join

    // let the APB reset synchronizer release before the first transfer
    repeat (3) @(posedge pclk);
    note("resets released");
  endtask

  task automatic wait_src_ready(real limit_ns, string what);
    real start = $realtime;
    while (!src_ready) begin
      clk_step();
      if ($realtime - start > limit_ns) fail($sformatf("src_ready did not rise %s", what));
    end
  endtask

  task automatic configure(logic [31:0] ctrl);
    apb_write(ADDR_CTRL, ctrl);
    apb_expect(ADDR_CTRL, ctrl & CTRL_BITS, "CTRL after write");
    #(CONFIG_SETTLE_NS);
  endtask

  task automatic wait_outputs();
    while (source_pending() || lvl_count < lvl_total || rec_count < rec_total) clk_step();
    wait_cycles(QUIET_CYCLES);
    if (lvl_count != lvl_total || rec_count != rec_total)
      report($sformatf("%0d levels and %0d reconstruction words, expected %0d and %0d",
                       lvl_count, rec_count, lvl_total, rec_total));
  endtask

  // STATUS lags the core, so it is read only after the core has settled.
  task automatic check_status(string what, bit busy_known);
    logic [31:0] status;
    int errors_seen;
    #(STATUS_SETTLE_NS);
    apb_read(ADDR_STATUS, status);
    errors_seen = status_hdr_errors > 255 ? 255 : status_hdr_errors;
    if (status[15:0] != 16'(status_pairs))
      report($sformatf("%s: STATUS.PAIRS %0d, expected %0d", what, status[15:0], 16'(status_pairs)));
    if (status[23:16] != 8'(errors_seen))
      report($sformatf("%s: STATUS.HDR_ERRORS %0d, expected %0d", what, status[23:16], errors_seen));
    if (busy_known && status[STATUS_BUSY]) report($sformatf("%s: STATUS.BUSY still set", what));
    if (status_pairs > 0 && status[STATUS_LAST_FIELD] != status_last_field)
      report($sformatf("%s: STATUS.LAST_FIELD %0b, expected %0b", what, status[STATUS_LAST_FIELD], status_last_field));
    if (!status[STATUS_CFG_VALID]) report($sformatf("%s: STATUS.CFG_VALID clear", what));
    if (status[31:27] != 0) report($sformatf("%s: STATUS reserved bits %02h", what, status[31:27]));
    note($sformatf("%s: STATUS %08h", what, status));
  endtask

  // send a loaded case with the current receivers and check every word
  task automatic send_case(int slot, int gap_mode);
    expect_case(slot);
    start_source(slot, gap_mode);
    wait_outputs();
    status_hdr_errors += case_hdr_errors[slot];
  endtask

  // cases that each run sends, the first replaceable by +case
  function automatic void plan_cases(output string names [2]);
    names[0] = "";
    names[1] = "";
    if (test_name == "rows" || test_name == "slices" || test_name == "qp_extremes" ||
        test_name == "no8x8" || test_name == "hdr_errors")
      names[0] = test_name;
    else if (test_name == "workload" || test_name == "backpressure") names[0] = "workload";
    else if (test_name == "src_stalls") names[0] = "slices";
    else if (test_name == "core_reset") names = '{"workload", "after_reset"};
    else if (test_name == "apb_reset") names = '{"no8x8", "workload"};
    else if (test_name == "cdc_reset") names = '{"no8x8", "qp_extremes"};
    if (names[0] != "" && case_choice != "") names[0] = case_choice;
  endfunction

  // runs

  task automatic run_workload();
    longint longest = 0;
    real idle_start;
    int pairs;

    bring_up(0.0);
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    free_readies();
    send_case(0, GAPS_NONE);

    // measure the pair interval, skipping the first packet
    pairs = case_pairs[0];
    if (pairs < 3) fail("the workload case needs at least three pairs");
    for (int p = 2; p < pairs; p++)
      if (level_start_cycle[p] - level_start_cycle[p - 1] > longest)
        longest = level_start_cycle[p] - level_start_cycle[p - 1];
    $display("FIGURE pair_cycles %0d", longest);
    $display("FIGURE load_start_ns %0.0f", level_start_ns[1]);
    $display("FIGURE load_end_ns %0.0f", level_start_ns[pairs - 1]);

    // idle window with both clocks running and nothing in flight
    idle_start = $realtime;
    idle_window = 1'b1;
    wait_cycles(IDLE_CYCLES);
    idle_window = 1'b0;
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    check_status("after the workload", !case_open_end[0]);
  endtask

  task automatic run_plain();
    bring_up(0.0);
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    free_readies();
    send_case(0, GAPS_NONE);
    check_status({"after case ", case_name[0]}, !case_open_end[0]);
  endtask

  // Read STATUS while pairs stream through and bound PAIRS by the lag,
  // then send single pairs and check BUSY while each drains.
  task automatic run_rows();
    int targets [4] = '{5, 15, 25, 35};
    longint longest = 0;

    bring_up(0.0);
    if (case_src_words[0] != case_pairs[0] * PAIR_WORDS || case_hdr_errors[0] != 0 || case_pairs[0] == 0)
      fail($sformatf("rows needs a case of whole good pairs, %s is not one", case_name[0]));
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    free_readies();
    expect_case(0);
    start_source(0, GAPS_NONE);

    foreach (targets[t]) begin
      real read_start;
      int low;
      int high;
      logic [31:0] status;
      if (targets[t] + 4 > case_pairs[0]) continue;
      while (pairs_done < targets[t]) clk_step();
      read_start = $realtime;
      apb_read(ADDR_STATUS, status);
      low = 0;
      for (int p = 0; p < pairs_done; p++)
        if (pair_done_ns[p] < read_start - STATUS_LAG_NS) low = p + 1;
      high = pairs_done;
      if (int'(status[15:0]) < low || int'(status[15:0]) > high)
        report($sformatf("STATUS.PAIRS %0d during traffic, expected %0d to %0d", status[15:0], low, high));
      if (!status[STATUS_BUSY]) report("STATUS.BUSY clear during traffic");
      if (status[23:16] != 0) report($sformatf("STATUS.HDR_ERRORS %0d during traffic", status[23:16]));
      if (!status[STATUS_CFG_VALID]) report("STATUS.CFG_VALID clear during traffic");
      note($sformatf("STATUS %08h during traffic, PAIRS within %0d to %0d", status, low, high));
    end

    wait_outputs();
    status_hdr_errors += case_hdr_errors[0];
    for (int p = 2; p < case_pairs[0]; p++)
      if (level_start_cycle[p] - level_start_cycle[p - 1] > longest)
        longest = level_start_cycle[p] - level_start_cycle[p - 1];
    note($sformatf("longest pair interval %0d cycles", longest));
    check_status("after the rows case", !case_open_end[0]);

    // same configuration, no second reset
    send_single_pairs();
  endtask

  // Headers back to back, each ending the pair before it, drive
  // HDR_ERRORS past its ceiling of 255.
  task automatic run_hdr_errors();
    run_plain();

    synth_begin();
    for (int i = 0; i < 300; i++) begin
      synth_word(1'b1, header_word(pick(RNG_MAIN, 0, 51), pick(RNG_MAIN, 0, 44), 1'b1, pick(RNG_MAIN, 1, 4095)));
      synth_word(1'b0, draw(RNG_MAIN));
    end
    synth_word(1'b1, header_word(63, 0, 1'b1, 16));
    for (int i = 0; i < PAIR_WORDS - 1; i++) synth_word(1'b0, draw(RNG_MAIN));
    note("sending 301 faulty pairs to saturate HDR_ERRORS");
    send_case(SYNTH_SLOT, GAPS_NONE);
    status_hdr_errors += 301;
    check_status("after the saturating sequence", 1'b1);
  endtask

  // hold one receiver off and bound what the engine takes in meanwhile
  task automatic full_stall(int stream, int length);
    int held = stream == 0 ? levels_done : recon_done;
    int taken;
    string name = stream == 0 ? "levels" : "reconstruction";
    free_readies();
    set_ready(stream, READY_STALL, 0);
    note($sformatf("holding the %s stream for %0d cycles after %0d packets", name, length, held));
    wait_cycles(length - 2000);
    taken = src_words_accepted;
    wait_cycles(2000);
    if (src_headers_accepted > held + 4)
      report($sformatf("%0d pairs taken in while %s packet %0d was held", src_headers_accepted, name, held));
    if (source_pending() && src_words_accepted != taken)
      report($sformatf("source words still taken late in a %0d-cycle %s stall", length, name));
    if (stream == 0 && lvl_count < lvl_total && !lvl_valid)
      report("lvl_valid low at the end of a long stall with packets due");
    if (stream == 1 && rec_count < rec_total && !rec_valid)
      report("rec_valid low at the end of a long stall with packets due");
    free_readies();
  endtask

  task automatic run_backpressure();
    int patterns [6][2] = '{
      '{READY_SHORT, READY_FREE}, '{READY_FREE, READY_SHORT}, '{READY_SHORT, READY_SHORT},
      '{READY_LONG, READY_FREE}, '{READY_FREE, READY_LONG}, '{READY_LONG, READY_LONG}};
    int phase = 0;

    bring_up(0.0);
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    free_readies();
    expect_case(0);
    start_source(0, GAPS_NONE);

    // hold levels inside a packet, reconstruction between two packets
    while (levels_started == 0) clk_step();
    full_stall(0, 12000);
    while (!(rec_count % RECON_WORDS == 0 && rec_count > 0 && rec_count < rec_total)) clk_step();
    full_stall(1, 12000);

    // random patterns, each stream alone and both
    while (lvl_count < lvl_total || rec_count < rec_total) begin
      int index = phase < 6 ? phase : pick(RNG_MAIN, 0, 5);
      int length = pick(RNG_MAIN, 2000, 5000);
      set_ready(0, patterns[index][0], pick(RNG_MAIN, 20, 90));
      set_ready(1, patterns[index][1], pick(RNG_MAIN, 20, 90));
      note($sformatf("ready pattern %0d for %0d cycles", index, length));
      for (int i = 0; i < length && (lvl_count < lvl_total || rec_count < rec_total); i++) clk_step();
      phase++;
    end
    if (phase < 6) note($sformatf("only %0d of 6 ready patterns were reached", phase));
    free_readies();
    wait_outputs();
    status_hdr_errors += case_hdr_errors[0];
    check_status("after back-pressure", !case_open_end[0]);
  endtask

  task automatic run_src_stalls();
    bring_up(0.0);
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    free_readies();
    send_case(0, GAPS_RANDOM);
    check_status("after source gaps", !case_open_end[0]);
  endtask

  // Send one pair at a time, each after both packets of the one before,
  // and read STATUS back to back from its last source word until both of
  // its packets are out. The engine must be configured and idle, and the
  // first pair of the case must start a slice, so that each pass can send
  // the case again from its start.
  task automatic send_single_pairs();
    real lag_ns = STATUS_LAG_CLK * clk_period + STATUS_LAG_PCLK * PCLK_PERIOD;
    int passes = (BUSY_PAIRS + case_pairs[0] - 1) / case_pairs[0];
    int sent = 0;
    int reads = 0;
    int checked = 0;

    // the case again from its start, cut at the run's pair count
    for (int pass = 0; pass < passes; pass++) begin
      int count = BUSY_PAIRS - sent < case_pairs[0] ? BUSY_PAIRS - sent : case_pairs[0];
      expect_pairs(0, count);
      for (int pair = 0; pair < count; pair++) begin
        real judged_from;
        bit draining = 1'b1;

        // a random idle gap moves the hand-off against the status transfer
        wait_cycles(pick(RNG_SOURCE, 1, BUSY_GAP_CYCLES));
        start_source(0, GAPS_NONE);
        src_pos += pair * PAIR_WORDS;
        src_end = src_pos + PAIR_WORDS;
        while (source_pending()) clk_step();

        // Judge reads that end a full status lag after the last source word,
        // because an earlier read may still carry the idle value. A read that
        // ends after the last word of both packets may already show idle.
        judged_from = $realtime + lag_ns;

        // back-to-back reads until both packets are out
        while (draining) begin
          logic [31:0] status;
          real access_end;
          draining = pairs_done <= pair;
          apb_read(ADDR_STATUS, status, 1'b0, draining);

          // the master returns a drive delay after the edge that ends the access
          access_end = $realtime - APB_DRIVE;
          reads++;
          if (access_end < judged_from || (pairs_done > pair && pair_done_ns[pair] <= access_end)) continue;
          checked++;
          if (!status[STATUS_BUSY]) begin
            fail($sformatf("STATUS %08h with BUSY clear at pair %0d (%s pair %0d), %0d of %0d levels and %0d of %0d %s",
                           status, sent, case_name[0], pair, lvl_count - pair * LEVELS_WORDS, LEVELS_WORDS,
                           rec_count - pair * RECON_WORDS, RECON_WORDS, "reconstruction words sent"));
            return;
          end
        end
        sent++;
      end
      wait_outputs();
      note($sformatf("pass %0d of %0d: %0d pairs sent, %0d STATUS reads, %0d judged with BUSY set",
                     pass + 1, passes, sent, reads, checked));
    end

    $display("FIGURE busy_pairs %0d", sent);
    $display("FIGURE busy_reads %0d", checked);
    check_status("after single pairs", 1'b1);
  endtask

  // receiver state at the last core reset, for the drop check
  bit open_at_reset [2] = '{1'b0, 1'b0};
  int dropped_before_reset [2] = '{0, 0};

  function automatic void mark_receivers();
    open_at_reset = packet_open;
    dropped_before_reset = dropped_packets;
    foreach (packet_open[stream])
      if (packet_open[stream])
        note($sformatf("%s receiver holds %0d words of pair %0d at the core reset", stream_name(stream),
                       packet_word[stream], packet_pair[stream]));
  endfunction

  // A packet that the reset cut must be dropped at the next first flag.
  function automatic void check_drops(string where);
    foreach (open_at_reset[stream]) begin
      int drops = dropped_packets[stream] - dropped_before_reset[stream];
      if (drops != int'(open_at_reset[stream]))
        report($sformatf("%s: %s receiver dropped %0d packets after the core reset, expected %0d", where,
                         stream_name(stream), drops, open_at_reset[stream]));
    end
    note($sformatf("%s: receivers dropped %0d levels and %0d reconstruction words so far", where,
                   dropped_words[0], dropped_words[1]));
  endfunction

  // Assert rst_n between edges, hold it a few cycles, and offer the
  // after_reset header in the same instant as the release.
  task automatic core_reset(int offer_slot, string where);
    int hold = pick(RNG_MAIN, 2, 12);
    note($sformatf("core reset %s: %0d source words taken, levels word %0d, reconstruction word %0d",
                   where, src_words_accepted, lvl_count, rec_count));
    @(posedge clk);
    #(clk_period * pick_phase(RNG_MAIN));
    mark_receivers();
    rst_n = 1'b0;
    src_run = 1'b0;
    source_idle();
    free_readies();
    repeat (hold) @(posedge clk);
    #(clk_period * pick_phase(RNG_MAIN));
    status_pairs = 0;
    status_hdr_errors = 0;
    status_last_field = 1'b0;
    expect_case(offer_slot);
    start_source(offer_slot, GAPS_NONE);
    rst_n = 1'b1;
    source_present(src_pos);
  endtask

  task automatic check_after_reset(logic [31:0] scratch, logic [31:0] ctrl, string where);
    wait_outputs();
    status_hdr_errors += case_hdr_errors[1];
    check_status({"after the core reset ", where}, !case_open_end[1]);
    check_drops({"after the core reset ", where});
    apb_expect(ADDR_SCRATCH, scratch, "SCRATCH across a core reset");
    apb_expect(ADDR_CTRL, ctrl & CTRL_BITS, "CTRL across a core reset");
  endtask

  task automatic run_core_reset();
    logic [31:0] scratch;
    int offset;

    bring_up(0.0);
    if (case_ctrl[1] != case_ctrl[0]) fail("after_reset and the traffic case need the same CTRL");
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");

    // inside the source words of the third pair
    scratch = draw(RNG_MAIN);
    apb_write(ADDR_SCRATCH, scratch);
    free_readies();
    expect_case(0);
    start_source(0, GAPS_NONE);
    offset = 2 * PAIR_WORDS + pick(RNG_MAIN, 1, PAIR_WORDS - 1);
    while (src_words_accepted < offset) clk_step();
    core_reset(1, "inside source words");
    check_after_reset(scratch, case_ctrl[0], "inside source words");

    // while the second pair is processed
    scratch = draw(RNG_MAIN);
    apb_write(ADDR_SCRATCH, scratch);
    expect_case(0);
    start_source(0, GAPS_NONE);
    src_end = case_src_base[0] + 2 * PAIR_WORDS;
    while (pairs_done < 1) clk_step();
    wait_cycles(pick(RNG_MAIN, 20, 600));
    if (levels_started > 1) note("the second pair was already draining at the reset");
    core_reset(1, "while a pair is processed");
    check_after_reset(scratch, case_ctrl[0], "while a pair is processed");

    // while packets drain under random ready
    scratch = draw(RNG_MAIN);
    apb_write(ADDR_SCRATCH, scratch);
    expect_case(0);
    start_source(0, GAPS_NONE);
    set_ready(0, READY_SHORT, 60);
    set_ready(1, READY_SHORT, 60);
    offset = LEVELS_WORDS + pick(RNG_MAIN, 1, LEVELS_WORDS - 2);
    while (lvl_count < offset) clk_step();
    core_reset(1, "while packets drain");
    check_after_reset(scratch, case_ctrl[0], "while packets drain");
    if (dropped_packets[0] == 0) report("no levels packet was cut and dropped, so the first flag went unchecked");
  endtask

  task automatic run_apb_reset();
    logic [31:0] scratch;
    int edges;
    int pairs;

    bring_up(0.0);
    if (case_ctrl[1] != CTRL_DEFAULT) fail("the workload case must run under the default CTRL");
    configure(case_ctrl[0]);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    scratch = draw(RNG_MAIN) | 32'h1;
    apb_write(ADDR_SCRATCH, scratch);

    // reset the APB side once the last pair has started
    free_readies();
    expect_case(0);
    start_source(0, GAPS_NONE);
    pairs = case_pairs[0];
    if (pairs < 2) fail("the APB reset case needs at least two pairs");
    while (levels_started < pairs - 1 || source_pending()) clk_step();
    wait_cycles(16);
    apb_step();
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b0;
    note("APB reset asserted");
    repeat (pick(RNG_MAIN, 3, 8)) @(posedge pclk);

    // start a read of CTRL in the cycle where presetn rises
    #(PCLK_PERIOD * pick_phase(RNG_MAIN));
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_CTRL;
    apb_step();
    apb_penable = 1'b1;
    edges = 1;
    do begin
      apb_step();
      edges++;
      if (edges > APB_WAIT_LIMIT) fail("APB read after presetn never completed");
    end while (!apb_ready_seen);
    if (apb_rdata_seen != CTRL_DEFAULT || apb_error_seen)
      report($sformatf("CTRL read after APB reset gave %08h, pslverr %0b", apb_rdata_seen, apb_error_seen));
    note($sformatf("first APB read after presetn completed at pclk edge %0d", edges));
    apb_idle();
    apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after APB reset");
    apb_expect(ADDR_CTRL, CTRL_DEFAULT, "CTRL after APB reset");

    // the pairs in flight keep CTRL 0x1
    wait_outputs();
    status_hdr_errors += case_hdr_errors[0];
    check_status("after the APB reset", !case_open_end[0]);

    // the defaults now apply
    send_case(1, GAPS_NONE);
    check_status("after the workload under defaults", !case_open_end[1]);
  endtask

  task automatic run_apb_regs();
    logic [31:0] data;
    logic [31:0] scratch = draw(RNG_MAIN);
    logic [11:0] unmapped [14] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h080,
                                   12'h100, 12'h104, 12'h10C, 12'h200, 12'h400, 12'h80C, 12'hFFC};
    logic [31:0] configured = 32'h1 << STATUS_CFG_VALID;

    // the core waits for the APB side's first transfer
    src_must_block = 1'b1;
    bring_up(2000.0);
    wait_src_ready(CONFIG_SETTLE_NS, "after the APB reset");

    // identifier and reset values
    script_read(ADDR_ID, ID_VALUE);
    script_read(ADDR_CTRL, CTRL_DEFAULT);
    script_read(ADDR_SCRATCH, 32'h0);
    play_script("reset values");
    apb_read(ADDR_STATUS, data);
    if ((data & ~configured) != 0) report($sformatf("STATUS after reset reads %08h", data));
    #(STATUS_SETTLE_NS);

    // read-only registers ignore writes
    script_read(ADDR_STATUS, configured);
    script_write(ADDR_ID, 32'hFFFF_FFFF);
    script_read(ADDR_ID, ID_VALUE);
    script_write(ADDR_STATUS, 32'hFFFF_FFFF);
    script_read(ADDR_STATUS, configured);
    play_script("read-only registers");

    // CTRL keeps ENABLE and T8X8_EN only
    script_write(ADDR_CTRL, 32'hFFFF_FFFF);
    script_read(ADDR_CTRL, 32'h5);
    script_write(ADDR_CTRL, 32'h2);
    script_read(ADDR_CTRL, 32'h0);
    script_write(ADDR_CTRL, 32'h4);
    script_read(ADDR_CTRL, 32'h4);
    script_write(ADDR_CTRL, 32'hFFFF_FFFA);
    script_read(ADDR_CTRL, 32'h0);
    script_write(ADDR_CTRL, 32'h1);
    script_read(ADDR_CTRL, 32'h1);
    script_write(ADDR_CTRL, CTRL_DEFAULT);
    play_script("CTRL bits");

    // SCRATCH holds every pattern, also through address bits 1:0
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      script_write(ADDR_SCRATCH, 32'h1 << bit_index);
      script_read(ADDR_SCRATCH, 32'h1 << bit_index);
    end
    script_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    script_read(ADDR_SCRATCH, 32'hFFFF_FFFF);
    script_write(ADDR_SCRATCH | 12'h3, ~scratch);
    script_read(ADDR_SCRATCH | 12'h1, ~scratch);
    script_read(ADDR_ID | 12'h2, ID_VALUE);
    script_write(ADDR_SCRATCH, scratch);
    script_read(ADDR_SCRATCH, scratch);
    play_script("SCRATCH patterns");

    // unmapped addresses answer with pslverr, read 0 and change nothing
    foreach (unmapped[i]) begin
      script_read(unmapped[i], 32'h0, 1'b1);
      script_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    script_read(ADDR_CTRL, CTRL_DEFAULT);
    script_read(ADDR_SCRATCH, scratch);
    play_script("unmapped addresses");

    // back-to-back transfers, each in two cycles
    script_write(ADDR_SCRATCH, ~scratch, 1'b0, 1'b1);
    script_read(ADDR_SCRATCH, ~scratch, 1'b0, 1'b1);
    script_read(ADDR_ID, ID_VALUE, 1'b0, 1'b1);
    script_read(12'h020, 32'h0, 1'b1, 1'b1);
    script_write(ADDR_SCRATCH, scratch, 1'b0, 1'b1);
    script_read(ADDR_CTRL, CTRL_DEFAULT, 1'b0, 1'b1);
    script_read(ADDR_STATUS, configured, 1'b0, 1'b1);
    script_read(ADDR_SCRATCH, scratch);
    play_script("back-to-back transfers");

    // ENABLE low holds off new pairs
    apb_write(ADDR_CTRL, 32'h4);
    #(CONFIG_SETTLE_NS);
    src_must_block = 1'b1;
    #(2000.0);
    src_must_block = 1'b0;
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    wait_src_ready(CONFIG_SETTLE_NS, "after ENABLE returned");

    // of two quick writes the core keeps the later one
    script_write(ADDR_CTRL, 32'h4, 1'b0, 1'b1);
    script_write(ADDR_CTRL, CTRL_DEFAULT);
    play_script("CTRL written twice");
    #(CONFIG_SETTLE_NS);
    src_must_open = 1'b1;
    #(1000.0);
    src_must_open = 1'b0;
    script_write(ADDR_CTRL, CTRL_DEFAULT, 1'b0, 1'b1);
    script_write(ADDR_CTRL, 32'h4);
    play_script("CTRL written twice");
    #(CONFIG_SETTLE_NS);
    src_must_block = 1'b1;
    #(1000.0);
    src_must_block = 1'b0;
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    wait_src_ready(CONFIG_SETTLE_NS, "after the last CTRL write");
    script_read(ADDR_STATUS, configured);
    play_script("STATUS at the end");
  endtask

  // reset pulses against the configuration and status transfers

  function automatic logic [31:0] pick_ctrl();
    return pick(RNG_MAIN, 0, 1) == 1 ? 32'h5 : 32'h1;
  endfunction

  // Draw a pulse from part of a period up to longest periods. Both edges
  // fall clear of the clock edges and drive points, so no edge races the pulse.
  function automatic void pick_pulse(real period, int longest, output real fall, output real width);
    int periods = pick(RNG_MAIN, 0, longest);
    real rise = pick_phase(RNG_MAIN);
    fall = pick_phase(RNG_MAIN);
    if (periods == 0 && rise < fall) begin
      real early = rise;
      rise = fall;
      fall = early;
    end
    width = period * (real'(periods) + rise - fall);
    if (width < 0.2) width = 0.2;
    fall = fall * period;
  endfunction

  task automatic presetn_pulse(int longest, string where);
    real fall;
    real width;
    pick_pulse(PCLK_PERIOD, longest, fall, width);
    @(posedge pclk);
    #(fall);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
    if (where != "") note($sformatf("presetn pulse of %0.1f ns %s", width, where));

    // let the synchronizer release before the next transfer
    repeat (3) @(posedge pclk);
  endtask

  // Write CTRL after an APB reset, or leave the default. The core must
  // follow this value.
  task automatic rewrite_ctrl(inout logic [31:0] ctrl, input int kind);
    ctrl = CTRL_DEFAULT;
    if (kind == AFTER_RANDOM) kind = pick(RNG_MAIN, AFTER_NONE, AFTER_ENABLE);
    if (kind == AFTER_NONE) return;
    repeat (pick(RNG_MAIN, 0, 20)) @(posedge pclk);
    ctrl = kind == AFTER_DISABLE ? 32'h4 : pick_ctrl();
    apb_write(ADDR_CTRL, ctrl);
    note($sformatf("CTRL %0h written after the APB reset", ctrl));
  endtask

  // one or two APB resets, each between two CTRL writes
  task automatic apb_round(inout logic [31:0] ctrl, input int kind, input string where);
    int pulses = kind == AFTER_RANDOM ? 2 : 1;
    for (int i = 0; i < pulses; i++) begin
      logic [31:0] earlier = kind == AFTER_NONE ? 32'h1 : pick_ctrl();
      apb_write(ADDR_CTRL, earlier);
      note($sformatf("CTRL %0h written before the APB reset", earlier));

      // the handshake repeats every few hundred ns, so this lands at any point of it
      repeat (pick(RNG_MAIN, 0, 24)) @(posedge pclk);
      presetn_pulse(4, where);
      rewrite_ctrl(ctrl, kind);
    end
  endtask

  // Cut rst_n at a random clk phase after the given number of edges. The
  // receivers are left alone. When offer is set, the first pair of the case
  // for ctrl follows at the release.
  task automatic rst_n_pulse(logic [31:0] ctrl, bit offer, int edges, int longest, string where);
    int slot = ctrl == case_ctrl[0] ? 0 : 1;
    real fall;
    real width;
    pick_pulse(clk_period, longest, fall, width);
    repeat (edges) @(posedge clk);
    #(fall);
    mark_receivers();
    rst_n = 1'b0;
    src_run = 1'b0;
    source_idle();
    #(width);
    status_pairs = 0;
    status_hdr_errors = 0;
    status_last_field = 1'b0;
    expect_pairs(slot, offer ? 1 : 0);
    if (offer) begin
      start_source(slot, GAPS_NONE);
      src_end = src_pos + PAIR_WORDS;
    end
    rst_n = 1'b1;
    if (offer) source_present(src_pos);
    if (where != "") note($sformatf("rst_n pulse of %0.1f ns %s", width, where));
  endtask

  // Many short APB resets, each between two CTRL writes, with the register
  // read back after each. A later probe shows the core's copy.
  task automatic apb_burst(inout logic [31:0] ctrl, input int pulses);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      logic [31:0] earlier = pick_ctrl();
      apb_write(ADDR_CTRL, earlier);
      repeat (pick(RNG_MAIN, 0, 24)) @(posedge pclk);
      presetn_pulse(1, "");
      ctrl = pick_ctrl();
      apb_write(ADDR_CTRL, ctrl);
      apb_expect(ADDR_CTRL, ctrl, $sformatf("CTRL after APB reset %0d of the burst", pulse));
    end
    note($sformatf("%0d short APB resets done, CTRL %0h", pulses, ctrl));
  endtask

  // Many short core resets with the engine idle. The handshake period is
  // not known here, so each pulse comes a random 1 to 40 cycles after
  // src_ready shows that the configuration arrived.
  task automatic core_burst(logic [31:0] ctrl, int pulses);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      wait_src_ready(CONFIG_SETTLE_NS, $sformatf("after core reset %0d of the burst", pulse));
      rst_n_pulse(ctrl, 1'b0, pick(RNG_MAIN, 1, 40), 1, "");
    end
    wait_src_ready(CONFIG_SETTLE_NS, "after the last core reset of the burst");
    note($sformatf("%0d short core resets done", pulses));
  endtask

  // Check what the core follows through the output. Intra 8x8 wins in the
  // first no8x8 pair, and T8X8_EN moves the first qp_extremes pair to the
  // other structure, so each pair is exact under its own value only.
  task automatic probe_ctrl(inout logic [31:0] ctrl, input string where);
    int slot;
    #(CONFIG_SETTLE_NS);
    apb_expect(ADDR_CTRL, ctrl, {"CTRL ", where});
    free_readies();

    // With ENABLE low a header is offered and must wait for the next write.
    if (!ctrl[0]) begin
      ctrl = pick_ctrl();
      slot = ctrl == case_ctrl[0] ? 0 : 1;
      expect_pairs(slot, 1);
      start_source(slot, GAPS_NONE);
      src_end = src_pos + PAIR_WORDS;
      src_must_block = 1'b1;
      #(ENABLE_HOLD_NS);
      src_must_block = 1'b0;
      if (src_words_accepted != 0) report($sformatf("%s: a header was taken while ENABLE was 0", where));
      apb_write(ADDR_CTRL, ctrl);
    end else begin
      slot = ctrl == case_ctrl[0] ? 0 : 1;
      expect_pairs(slot, 1);
      start_source(slot, GAPS_NONE);
      src_end = src_pos + PAIR_WORDS;
    end
    wait_outputs();
    note($sformatf("%s: the core follows CTRL %0h", where, ctrl));
    check_status(where, 1'b1);
  endtask

  // stream the case for ctrl under random ready until PAIRS is about to count or has just counted
  task automatic stream_until_status(logic [31:0] ctrl, bit inside_packet);
    int slot = ctrl == case_ctrl[0] ? 0 : 1;
    expect_case(slot);
    start_source(slot, GAPS_NONE);
    set_ready(0, READY_SHORT, 70);
    set_ready(1, READY_SHORT, 70);
    if (inside_packet) begin
      // near the end of the first levels packet, so that one is cut
      int offset = LEVELS_WORDS - pick(RNG_MAIN, 2, 40);
      while (lvl_count < offset) clk_step();
    end else begin
      while (pairs_done < 1) clk_step();
      wait_cycles(pick(RNG_MAIN, 0, 60));
    end
  endtask

  task automatic run_cdc_reset();
    logic [31:0] ctrl = case_ctrl[0];
    string where;

    bring_up(0.0);
    if (case_ctrl[0] != 32'h1 || case_ctrl[1] != CTRL_DEFAULT) fail("cdc_reset needs a case under CTRL 0x1 and one under 0x5");
    for (int slot = 0; slot < 2; slot++)
      if (case_pairs[slot] < 3 || !src_mem[case_src_base[slot] + PAIR_WORDS][32])
        fail($sformatf("case %s must start with a whole pair", case_name[slot]));
    configure(ctrl);
    wait_src_ready(CONFIG_SETTLE_NS, "after the configuration");
    free_readies();

    // APB resets with the engine idle
    apb_round(ctrl, AFTER_NONE, "with the default left");
    probe_ctrl(ctrl, "after an APB reset with the default left");
    apb_round(ctrl, AFTER_DISABLE, "with ENABLE written low");
    probe_ctrl(ctrl, "after an APB reset with ENABLE written low");
    apb_round(ctrl, AFTER_RANDOM, "with CTRL rewritten");
    probe_ctrl(ctrl, "after two APB resets with CTRL rewritten");

    // bursts of short resets, the core's copy shown once at the end
    apb_burst(ctrl, 48);
    core_burst(ctrl, 160);
    probe_ctrl(ctrl, "after the reset bursts");

    // a core reset while pairs stream, inside the first levels packet
    where = "after a core reset inside a packet";
    stream_until_status(ctrl, 1'b1);
    rst_n_pulse(ctrl, 1'b1, 1, 4, where);
    wait_outputs();
    check_status(where, 1'b1);
    check_drops(where);

    // both resets just after a pair, the core waiting for the APB side's first transfer
    where = "after both resets";
    stream_until_status(ctrl, 1'b0);
    begin
      logic [31:0] earlier = pick_ctrl();
      apb_write(ADDR_CTRL, earlier);
      note($sformatf("CTRL %0h written before both resets", earlier));
    end
    repeat (pick(RNG_MAIN, 0, 8)) @(posedge pclk);
    fork
      rst_n_pulse(ctrl, 1'b0, 1, 4, where);
      begin
        #(pick(RNG_MAIN, 0, 40) * 1.0);
        presetn_pulse(4, where);
      end
    join
    rewrite_ctrl(ctrl, AFTER_RANDOM);
    probe_ctrl(ctrl, where);
    check_drops(where);

    // core resets just after CTRL is written with ENABLE low
    ctrl_reset_rounds(ctrl);
  endtask

  // Assert presetn shortly before the pair completes and release it a status
  // lag after the completion, so that the core holds a status request from
  // before the completion across the reset. Every STATUS read from the
  // release on must show 0 or a value that counts the pair.
  task automatic status_across_presetn(string where, inout int stale_reads);
    int left = pick(RNG_MAIN, 1, 120);
    int zero_reads = 0;
    int round_stale = 0;
    int first_counted = -1;
    logic [31:0] first_stale;
    real fell;
    real release_ns;

    // assert presetn up to about 1.5 us before the last output word
    while (lvl_total - lvl_count > left || rec_total - rec_count > left) clk_step();
    @(posedge pclk);
    #(PCLK_PERIOD * pick_phase(RNG_MAIN));
    presetn = 1'b0;
    fell = $realtime;
    while (pairs_done < pairs_expected) clk_step();
    #(STATUS_LAG_NS + real'(pick(RNG_MAIN, 0, 1500)));
    @(posedge pclk);
    #(PCLK_PERIOD * pick_phase(RNG_MAIN));
    presetn = 1'b1;
    release_ns = $realtime;
    repeat (3) @(posedge pclk);

    // read STATUS back to back from the synchronizer's release on
    for (int i = 0; i < STATUS_READS_AFTER_RESET; i++) begin
      logic [31:0] status;
      real read_start = $realtime;
      int low = 0;
      for (int p = 0; p < pairs_done; p++)
        if (pair_done_ns[p] < read_start - STATUS_LAG_NS) low = p + 1;
      apb_read(ADDR_STATUS, status, 1'b0, i < STATUS_READS_AFTER_RESET - 1);
      if (status == 0) begin
        zero_reads++;
      end else if (int'(status[15:0]) < low) begin
        if (round_stale == 0) first_stale = status;
        round_stale++;
      end else if (first_counted < 0) begin
        first_counted = i;
      end
    end
    if (round_stale != 0)
      report($sformatf("%s: %0d STATUS reads after presetn older than the pair completed %0.1f ns before the release, first %08h",
                       where, round_stale, release_ns - pair_done_ns[0], first_stale));
    stale_reads += round_stale;
    note($sformatf("%s: presetn held %0.1f ns across the completion, STATUS read 0 %0d times, counted the pair from read %0d",
                   where, $realtime - fell, zero_reads, first_counted));
    apb_expect(ADDR_CTRL, CTRL_DEFAULT, {"CTRL after presetn ", where});
  endtask

  // Each round writes CTRL with ENABLE low and cuts the configuration
  // transfer with rst_n 0 to 6 pclk periods after the write, while the
  // earlier value may still be on its way to the core. A header offered at
  // the release must wait until ENABLE is written high again. Every 24th
  // round lets its pair through and checks it, and the others leave it to
  // the next round's reset once its header has been taken.
  task automatic ctrl_reset_rounds(inout logic [31:0] ctrl);
    int long_periods = int'(CTRL_RESET_LONGEST_NS / clk_period);
    int taken_rounds = 0;
    int stale_reads = 0;
    real slowest_ready = 0.0;

    for (int round = 0; round < CTRL_RESET_ROUNDS && !finished; round++) begin
      bit full_round = round % CTRL_RESET_PAIR_EVERY == CTRL_RESET_PAIR_EVERY - 1;
      logic [31:0] disabled = pick(RNG_MAIN, 0, 1) == 1 ? 32'h4 : 32'h0;
      int longest = pick(RNG_MAIN, 0, 1) == 1 ? long_periods : 4;
      int edges;
      string where = $sformatf("round %0d", round);
      logic [31:0] earlier = ctrl;
      real disable_end;
      real enable_end;
      real fell;
      real width;
      real released;
      real taken_after = -1.0;
      real ready_delay;

      // Wait a random number of pclk cycles before the write. The round
      // before ends on src_ready, which follows a configuration request, so
      // without the wait every write would meet the transfer at one phase.
      repeat (pick(RNG_MAIN, 0, 24)) @(posedge pclk);

      // write ENABLE low
      apb_write(ADDR_CTRL, disabled);
      disable_end = $realtime - APB_DRIVE;

      // Cut the transfer with rst_n, mostly within two pclk periods of the
      // write, where the request that carries the earlier value can still be
      // unacknowledged.
      edges = pick(RNG_MAIN, 0, 3) == 0 ? pick(RNG_MAIN, 3, 9) : pick(RNG_MAIN, 1, 2);
      ctrl = pick_ctrl();
      fork
        rst_n_pulse(ctrl, 1'b1, edges, longest, "");
        begin
          @(negedge rst_n);
          fell = $realtime;
        end
      join
      width = $realtime - fell;

      // hold the offered header while ENABLE is 0
      released = $realtime;
      while ($realtime - released < ENABLE_HOLD_NS) begin
        clk_step();
        if (src_words_accepted != 0 && taken_after < 0.0) taken_after = $realtime - released;
      end
      if (src_words_accepted != 0) begin
        taken_rounds++;
        report($sformatf("%s: header taken %0.1f ns after the release with CTRL %0h, rst_n %0.1f ns after the write for %0.1f ns",
                         where, taken_after, disabled, fell - disable_end, width));
      end
      apb_expect(ADDR_CTRL, disabled, {"CTRL across the core reset in ", where});

      // set ENABLE with the value the pair follows
      apb_write(ADDR_CTRL, ctrl);
      enable_end = $realtime - APB_DRIVE;
      wait_src_ready(CONFIG_SETTLE_NS, {"after ENABLE was written in ", where});
      ready_delay = $realtime - enable_end;
      if (ready_delay > slowest_ready) slowest_ready = ready_delay;
      note($sformatf("%s: CTRL %0h to %0h, rst_n %0.1f ns after the write for %0.1f ns, CTRL %0h opened the source in %0.1f ns",
                     where, earlier, disabled, fell - disable_end, width, ctrl, ready_delay));

      // leave the pair to the next reset once its header is in
      if (!full_round) begin
        while (src_headers_accepted == 0) clk_step();
        continue;
      end

      // check the pair, and STATUS across presetn
      status_across_presetn(where, stale_reads);
      ctrl = CTRL_DEFAULT;
      wait_outputs();
      check_status(where, 1'b1);
    end

    note($sformatf("%0d core resets after a write of ENABLE 0, header taken early in %0d", CTRL_RESET_ROUNDS, taken_rounds));
    note($sformatf("%0d APB resets across a pair completion, %0d stale STATUS reads", CTRL_RESET_ROUNDS / CTRL_RESET_PAIR_EVERY,
                   stale_reads));
    note($sformatf("src_ready rose at most %0.1f ns after the end of an ENABLE write", slowest_ready));
  endtask

  // main

  initial begin
    string names [2];

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.345;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_choice)) case_choice = "";
    if (clk_period < 1.0) fail($sformatf("clock period %0.3f ns is too short", clk_period));
    drive_delay = clk_period * 0.2;
    quiet_buses = test_name == "workload";

    // seed every stream apart
    foreach (rng_state[i]) begin
      rng_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i + 1) * 32'h7F4A_7C15;
      if (rng_state[i] == 0) rng_state[i] = 32'h1234_5678;
      repeat (4) void'(draw(i));
    end
    pclk_phase = 1.0 + real'(draw(RNG_MAIN) % 20000) / 1000.0;
    $display("test %s seed %0d, clk %0.3f ns, pclk 20 ns from %0.3f ns", test_name, seed, clk_period, pclk_phase);

    plan_cases(names);
    foreach (names[slot])
      if (names[slot] != "") load_case(slot, names[slot]);

    fork
      begin
        wait (finished);
        conclude();
      end
      run_clk();
      run_pclk();
      drive_source();
      drive_readies();
      apb_master();
      watch_core_outputs();
      watch_apb_outputs();
      watchdog();
    join_none

    if (test_name == "workload") run_workload();
    else if (test_name == "rows") run_rows();
    else if (test_name == "slices" || test_name == "qp_extremes" || test_name == "no8x8") run_plain();
    else if (test_name == "hdr_errors") run_hdr_errors();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "src_stalls") run_src_stalls();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "apb_reset") run_apb_reset();
    else if (test_name == "apb_regs") run_apb_regs();
    else if (test_name == "cdc_reset") run_cdc_reset();
    else fail($sformatf("unknown test %s", test_name));

    finished = 1'b1;
  end

endmodule
