`timescale 1ns/1ps

// Self-checking top-level testbench of txdsp, one run per folder of tests/cases
module txdsp_tb;

  localparam int FILE_LINES = 65536;
  localparam int BLOCK_SAMPLES = 48;
  localparam int MAX_BLOCKS = FILE_LINES / BLOCK_SAMPLES;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_RESETS = 4096;

  // Bench timing
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real RESET_LEAD_NS = 0.3;
  localparam real RX_PERIOD_NS = 1.28;
  localparam real RX_START_NS = 0.337;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_START_NS = 3.71;
  localparam real CLOCK_STOP_NS = 100.0;

  // A block's output ends within this time after its last word
  localparam real BLOCK_FLIGHT_NS = 800.0;

  localparam int APB_WAIT_LIMIT = 1000;
  localparam int SERVED_LIMIT = 10;
  localparam int POLL_LIMIT = 20000;
  localparam int WAIT_DAC_LIMIT = 5000;
  localparam int QUIET_EDGES = 1000;
  localparam int LATENCY_LIMIT = 640;
  localparam int BLOCK_CYCLES_LIMIT = 128;

  // Reset bits as in the case scripts
  localparam logic [3:0] RESET_HALF = 4'b0001;
  localparam logic [3:0] RESET_DSP = 4'b0010;
  localparam logic [3:0] RESET_RX = 4'b0100;
  localparam logic [3:0] RESET_APB = 4'b1000;
  localparam logic [3:0] RESET_EVERY = 4'b1111;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] RESET_STATUS = 12'h004;
  localparam logic [11:0] FRAMER_ERRORS = 12'h100;
  localparam logic [11:0] BLOCK_COUNT = 12'h104;
  localparam logic [11:0] SKEW = 12'h200;
  localparam logic [11:0] ARM = 12'h204;
  localparam logic [11:0] SWAP_STATUS = 12'h208;
  localparam logic [11:0] LAST_BLOCK = 12'h20C;
  localparam logic [11:0] DROP_ACTIVE = 12'h210;
  localparam logic [11:0] DROP_SEQUENCE = 12'h214;
  localparam logic [11:0] FIFO_OVERFLOW = 12'h300;
  localparam logic [11:0] PILOT_SPARE_WORD = 12'h424;

  // Ports
  logic clk_dsp = 1'b0;
  logic clk_half = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic rst_half_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic fr_valid = 1'b0;
  logic fr_first = 1'b0;
  logic [15:0] fr_data = '0;
  logic fr_ready;
  logic fb_valid = 1'b0;
  logic [31:0] fb_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic dac_valid;
  logic [7:0] dac_xi;
  logic [7:0] dac_xq;
  logic [7:0] dac_yi;
  logic [7:0] dac_yq;
  logic [11:0] dac_tag;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  txdsp dut (
    .clk_dsp     (clk_dsp),
    .clk_half    (clk_half),
    .clk_rx      (clk_rx),
    .clk_apb     (clk_apb),
    .rst_dsp_n   (rst_dsp_n),
    .rst_half_n  (rst_half_n),
    .rst_rx_n    (rst_rx_n),
    .rst_apb_n   (rst_apb_n),
    .fr_valid    (fr_valid),
    .fr_first    (fr_first),
    .fr_data     (fr_data),
    .fr_ready    (fr_ready),
    .fb_valid    (fb_valid),
    .fb_data     (fb_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .dac_valid   (dac_valid),
    .dac_xi      (dac_xi),
    .dac_xq      (dac_xq),
    .dac_yi      (dac_yi),
    .dac_yq      (dac_yq),
    .dac_tag     (dac_tag),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "";
  real dsp_period = 0.96;
  real watchdog_ns = 200000.0;
  bit tag_mode = 1'b0;
  bit measure_latency = 1'b0;
  bit sustained_load = 1'b0;
  int stall_percent = 0;
  int stall_longest = 1;
  logic [31:0] random_state = 32'h2545F491;
  bit failed = 1'b0;

  // Outputs are judged once the first reset has acted
  localparam real JUDGE_FROM_NS = 25.0;
  bit outputs_judged = 1'b0;

  // Case files, one entry per data line; the generator's header is a comment
  logic [19:0] framer_file [FILE_LINES];
  logic [35:0] feedback_file [FILE_LINES];
  logic [79:0] apb_file [FILE_LINES];
  logic [47:0] expect_file [FILE_LINES];
  int framer_end = 0;
  int feedback_end = 0;
  int expect_count = 0;
  int expect_blocks = 0;
  int file_blocks = 0;
  int block_start [MAX_RECORDS];
  int block_stop [MAX_RECORDS];

  // The overflow run stops clk_dsp and clk_half when the feedback stream leaves this wait
  localparam int OVERFLOW_EVENT = 2;

  // Messages sent with the FIFO full and clk_dsp held, enough to saturate the overflow count
  localparam int OVERFLOW_BURST = 65536 + 64;

  // Stream state
  bit event_raised [256];
  bit framer_done = 1'b0;
  bit feedback_done = 1'b0;
  int feedback_line = 0;
  int script_line = 0;
  bit framer_accepted = 1'b0;
  bit replay_stop = 1'b0;
  bit replay_running = 1'b0;
  bit noise_running = 1'b0;

  // Clock state
  longint dsp_edges = 0;
  longint apb_edges = 0;
  bit clock_stop_request = 1'b0;
  int clock_stops = 0;
  bit dsp_clock_hold = 1'b0;
  bit dsp_clocks_held = 1'b0;
  bit rx_clock_hold = 1'b0;

  // Reset history
  real block_reset_ns [MAX_RESETS];
  int block_resets = 0;
  real last_block_reset_ns = -1.0e9;
  int apb_driver_resets = 0;
  longint release_apb_edge = 0;
  longint apb_reset_release_edge = 0;
  int words_refused_in_reset = 0;
  int reset_edges_with_word = 0;

  // APB sampling
  bit apb_done = 1'b0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 1'b0;
  int apb_wait_cycles = 0;

  // Framer acceptance
  longint h0_accepted = 0;
  bit accepted_block_open = 1'b0;
  int accepted_header_words = 0;
  logic [11:0] accepted_block_tag = '0;
  longint last_accept_edge = 0;
  int accepted_blocks = 0;
  longint accepted_last_edge [MAX_RECORDS];
  logic [11:0] accepted_tag [MAX_RECORDS];

  // Offered blocks, for the tag mode
  int records = 0;
  int record_open = -1;
  int record_tag [MAX_RECORDS];
  real record_start_ns [MAX_RECORDS];
  real record_stop_ns [MAX_RECORDS];
  bit record_matched [MAX_RECORDS];

  // DAC monitor
  bit dac_checking = 1'b1;
  int dac_run_length = 0;
  logic [11:0] dac_block_tag = '0;
  real dac_block_start_ns = 0.0;
  bit dac_block_checked = 1'b0;
  int dac_blocks_complete = 0;
  int dac_blocks_checked = 0;
  int dac_blocks_cut = 0;
  int expect_index = 0;
  bit candidate [MAX_BLOCKS];
  longint dac_first_edge [MAX_RECORDS];
  logic [11:0] dac_first_tag [MAX_RECORDS];

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Settings by run
  task automatic choose_settings();
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> given");
    end
    if (!$value$plusargs("period_ns=%f", dsp_period)) begin
      dsp_period = 0.96;
    end
    seed = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h2545F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    tag_mode = (test_name.len() >= 5) && (test_name.substr(0, 4) == "reset");
    measure_latency = (test_name == "workload") || (test_name == "pacing");
    sustained_load = (test_name == "workload");
    if (sustained_load) begin
      stall_percent = 0;
    end else if (test_name == "pacing") begin
      stall_percent = 35;
      stall_longest = 8;
    end else begin
      stall_percent = 10;
      stall_longest = 3;
    end
  endtask

  // Case files
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    foreach (event_raised[i]) begin
      event_raised[i] = 1'b0;
    end
    foreach (framer_file[i]) begin
      framer_file[i] = 20'hC0000;
      feedback_file[i] = 36'hC_0000_0000;
      apb_file[i] = {4'hF, 76'h0};
      expect_file[i] = {4'hF, 44'h0};
    end
    if (!file_exists({folder, "framer.hex"}) || !file_exists({folder, "feedback.hex"})
        || !file_exists({folder, "apb.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail({"case files missing in ", folder});
    end
    $readmemh({folder, "framer.hex"}, framer_file);
    $readmemh({folder, "feedback.hex"}, feedback_file);
    $readmemh({folder, "apb.hex"}, apb_file);
    $readmemh({folder, "expect.hex"}, expect_file);

    while (framer_end < FILE_LINES - 1 && framer_file[framer_end][19:18] != 2'd3) begin
      framer_end++;
    end
    while (feedback_end < FILE_LINES - 1 && feedback_file[feedback_end][35:34] != 2'd3) begin
      feedback_end++;
    end
    while (expect_count < FILE_LINES - 1 && expect_file[expect_count][47:44] != 4'hF) begin
      if (expect_file[expect_count][47:44] != 4'h0) begin
        fail($sformatf("expect.hex entry %0d has an unknown kind", expect_count + 1));
      end
      expect_count++;
    end

    // Blocks of the framer stream
    for (int line = 0; line < framer_end; line++) begin
      if (framer_file[line][19:18] == 2'd0 && framer_file[line][16]) begin
        if (file_blocks > 0) begin
          block_stop[file_blocks - 1] = line;
        end
        block_start[file_blocks] = line;
        file_blocks++;
      end
    end
    if (file_blocks > 0) begin
      block_stop[file_blocks - 1] = framer_end;
    end

    // Expected blocks
    expect_blocks = expect_count / BLOCK_SAMPLES;
    if (tag_mode) begin
      if (expect_count % BLOCK_SAMPLES != 0) begin
        fail("expect.hex is not made of whole blocks");
      end
      for (int b = 0; b < expect_blocks; b++) begin
        for (int i = 1; i < BLOCK_SAMPLES; i++) begin
          if (expect_file[b * BLOCK_SAMPLES + i][43:32] != expect_file[b * BLOCK_SAMPLES][43:32]) begin
            fail($sformatf("expected block %0d changes its tag", b));
          end
        end
      end
    end

    $display("case %s: %0d framer lines, %0d blocks, %0d feedback lines, %0d expected samples",
             test_name, framer_end, file_blocks, feedback_end, expect_count);
  endtask

  // Resets
  function automatic real reset_length(logic [3:0] which);
    return which[3] ? 80.0 : 40.0;
  endfunction

  function automatic void assert_resets(logic [3:0] which);
    if (which[0]) begin
      rst_half_n = 1'b0;
    end
    if (which[1]) begin
      rst_dsp_n = 1'b0;
    end
    if (which[2]) begin
      rst_rx_n = 1'b0;
    end
    if (which[3]) begin
      rst_apb_n = 1'b0;
      apb_driver_resets++;
    end
    if (which[1:0] != 2'b00) begin
      last_block_reset_ns = $realtime;
      if (block_resets < MAX_RESETS) begin
        block_reset_ns[block_resets] = $realtime;
        block_resets++;
      end
    end
  endfunction

  function automatic void release_resets(logic [3:0] which);
    release_apb_edge = apb_edges;
    if (which[0]) begin
      rst_half_n = 1'b1;
    end
    if (which[1]) begin
      rst_dsp_n = 1'b1;
    end
    if (which[2]) begin
      rst_rx_n = 1'b1;
    end
    if (which[3]) begin
      rst_apb_n = 1'b1;
      apb_reset_release_edge = apb_edges;
    end
  endfunction

  task automatic pulse_reset(logic [3:0] which, real length_ns);
    assert_resets(which);
    #(length_ns);
    release_resets(which);
  endtask

  // Each reset at its own minimum, all asserted together
  task automatic reset_every_domain();
    assert_resets(RESET_EVERY);
    #(reset_length(RESET_HALF));
    release_resets(RESET_HALF | RESET_DSP | RESET_RX);
    #(reset_length(RESET_APB) - reset_length(RESET_HALF));
    release_resets(RESET_APB);
  endtask

  function automatic bit block_reset_near(real start_ns, real stop_ns);
    for (int i = 0; i < block_resets; i++) begin
      if (block_reset_ns[i] >= start_ns - 1.0 && block_reset_ns[i] <= stop_ns + BLOCK_FLIGHT_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Clocks
  task automatic run_dsp_clocks();
    bit half_phase;
    half_phase = 1'b0;
    #(dsp_period / 2.0 - SAMPLE_LEAD_NS);
    forever begin
      if (!half_phase && clock_stop_request) begin
        #(CLOCK_STOP_NS);
        clock_stop_request = 1'b0;
        clock_stops++;
      end
      if (!half_phase && dsp_clock_hold) begin
        dsp_clocks_held = 1'b1;
        wait (!dsp_clock_hold);
        dsp_clocks_held = 1'b0;
      end
      dsp_before_edge();
      if (!half_phase) begin
        half_before_edge();
      end
      #(SAMPLE_LEAD_NS);
      clk_dsp = 1'b1;
      clk_half = !half_phase;
      dsp_edges++;
      #(dsp_period / 2.0);
      clk_dsp = 1'b0;
      half_phase = !half_phase;
      #(dsp_period / 2.0 - SAMPLE_LEAD_NS);
    end
  endtask

  task automatic run_rx_clock();
    #(RX_START_NS);
    forever begin
      if (rx_clock_hold) begin
        wait (!rx_clock_hold);
        #(RX_PERIOD_NS / 2.0);
      end
      clk_rx = 1'b1;
      #(RX_PERIOD_NS / 2.0);
      clk_rx = 1'b0;
      #(RX_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_apb_clock();
    #(APB_START_NS - SAMPLE_LEAD_NS);
    forever begin
      apb_before_edge();
      #(SAMPLE_LEAD_NS);
      clk_apb = 1'b1;
      apb_edges++;
      #(APB_PERIOD_NS / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns (apb.hex entry %0d, feedback.hex entry %0d)",
                   watchdog_ns, script_line, feedback_line + 1));
  endtask

  // Framer port, sampled just before each clk_half edge
  function automatic void close_accepted_block();
    if (accepted_blocks < MAX_RECORDS) begin
      accepted_last_edge[accepted_blocks] = last_accept_edge;
      accepted_tag[accepted_blocks] = accepted_block_tag;
    end
    accepted_blocks++;
    accepted_block_open = 1'b0;
  endfunction

  function automatic void half_before_edge();
    if (!outputs_judged) begin
      framer_accepted = 1'b0;
      return;
    end
    if (!(rst_half_n && rst_dsp_n)) begin
      if (fr_ready) begin
        fail("fr_ready is high while rst_half_n or rst_dsp_n is asserted");
      end
      if (fr_valid) begin
        words_refused_in_reset++;
      end
    end
    framer_accepted = fr_valid && fr_ready;
    if (framer_accepted) begin
      if (fr_first) begin
        h0_accepted++;
        if (accepted_block_open) begin
          close_accepted_block();
        end
        accepted_block_open = 1'b1;
        accepted_header_words = 1;
      end else if (accepted_block_open && accepted_header_words == 1) begin
        accepted_block_tag = fr_data[11:0];
        accepted_header_words = 2;
      end
      last_accept_edge = dsp_edges + 1;
    end
  endfunction

  // APB port, sampled just before each clk_apb edge
  function automatic void apb_before_edge();
    if (!outputs_judged) begin
      apb_done = 1'b0;
      return;
    end
    if (!rst_apb_n && apb_pready) begin
      fail("apb_pready is high while rst_apb_n is asserted");
    end
    apb_done = apb_psel && apb_penable && apb_pready;
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
  endfunction

  // DAC port, sampled just before each clk_dsp edge
  function automatic string sample_text(logic [43:0] sample);
    return $sformatf("tag %03h xi %02h xq %02h yi %02h yq %02h",
                     sample[43:32], sample[31:24], sample[23:16], sample[15:8], sample[7:0]);
  endfunction

  function automatic void strict_sample(int index, logic [43:0] sample);
    if (expect_index >= expect_count) begin
      fail($sformatf("DAC sample beyond the %0d expected: %s", expect_count, sample_text(sample)));
    end
    if (expect_file[expect_index][43:0] != sample) begin
      fail($sformatf("DAC sample %0d (block %0d, position %0d): expected %s, got %s",
                     expect_index, expect_index / BLOCK_SAMPLES, index,
                     sample_text(expect_file[expect_index][43:0]), sample_text(sample)));
    end
    expect_index++;
  endfunction

  function automatic void tag_block_begin(logic [11:0] tag);
    int count;
    count = 0;
    for (int b = 0; b < expect_blocks; b++) begin
      candidate[b] = (expect_file[b * BLOCK_SAMPLES][43:32] == tag);
      if (candidate[b]) begin
        count++;
      end
    end
    if (count == 0) begin
      fail($sformatf("a block with tag %03h appeared, and no block with that tag is expected", tag));
    end
  endfunction

  function automatic void tag_sample(int index, logic [43:0] sample);
    int first;
    int left;
    first = -1;
    left = 0;
    for (int b = 0; b < expect_blocks; b++) begin
      if (candidate[b]) begin
        if (first < 0) begin
          first = b;
        end
        if (expect_file[b * BLOCK_SAMPLES + index][43:0] == sample) begin
          left++;
        end else begin
          candidate[b] = 1'b0;
        end
      end
    end
    if (left == 0) begin
      fail($sformatf("DAC block with tag %03h, position %0d: expected %s, got %s", sample[43:32], index,
                     sample_text(expect_file[first * BLOCK_SAMPLES + index][43:0]), sample_text(sample)));
    end
  endfunction

  // The latest offer of the tag before the block's first sample; earlier ones were lost
  function automatic void match_record(logic [11:0] tag);
    for (int r = records - 1; r >= 0; r--) begin
      if (record_tag[r] == int'(tag) && record_start_ns[r] < dac_block_start_ns) begin
        if (record_matched[r]) begin
          break;
        end
        record_matched[r] = 1'b1;
        return;
      end
    end
    fail($sformatf("block %03h appeared at the DAC port more often than the framer sent it", tag));
  endfunction

  function automatic void dac_block_cut();
    if (!dac_block_checked) begin
      return;
    end
    if (!tag_mode || last_block_reset_ns < dac_block_start_ns - 3.0 * dsp_period) begin
      fail($sformatf("DAC block with tag %03h ended after %0d samples", dac_block_tag, dac_run_length % BLOCK_SAMPLES));
    end
    dac_blocks_cut++;
  endfunction

  function automatic void dsp_before_edge();
    logic [43:0] sample;
    int index;
    if (!outputs_judged) begin
      return;
    end
    sample = {dac_tag, dac_xi, dac_xq, dac_yi, dac_yq};
    if (!dac_valid) begin
      if (sample != '0) begin
        fail($sformatf("DAC outputs not 0 while dac_valid is low: %s", sample_text(sample)));
      end
      if (dac_run_length % BLOCK_SAMPLES != 0) begin
        dac_block_cut();
      end
      dac_run_length = 0;
      return;
    end
    index = dac_run_length % BLOCK_SAMPLES;
    if (index == 0) begin
      dac_block_tag = dac_tag;
      dac_block_start_ns = $realtime;
      dac_block_checked = dac_checking;
      if (dac_checking && measure_latency && dac_blocks_complete < MAX_RECORDS) begin
        dac_first_edge[dac_blocks_complete] = dsp_edges + 1;
        dac_first_tag[dac_blocks_complete] = dac_tag;
      end
      if (dac_checking && tag_mode) begin
        tag_block_begin(dac_tag);
      end
    end else if (dac_tag != dac_block_tag) begin
      fail($sformatf("dac_tag changed from %03h to %03h within a block", dac_block_tag, dac_tag));
    end
    if (dac_block_checked) begin
      if (tag_mode) begin
        tag_sample(index, sample);
      end else begin
        strict_sample(index, sample);
      end
    end
    dac_run_length++;
    if (index == BLOCK_SAMPLES - 1) begin
      dac_blocks_complete++;
      if (dac_block_checked) begin
        dac_blocks_checked++;
        if (tag_mode) begin
          match_record(dac_block_tag);
        end
      end
    end
  endfunction

  // Offered blocks
  function automatic void close_record();
    if (record_open >= 0) begin
      record_stop_ns[record_open] = $realtime;
    end
    record_open = -1;
  endfunction

  function automatic bit tag_expected(int tag);
    for (int b = 0; b < expect_blocks; b++) begin
      if (int'(expect_file[b * BLOCK_SAMPLES][43:32]) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void open_record(int line);
    int tag;
    close_record();
    tag = -1;
    if (line + 1 < framer_end && framer_file[line + 1][19:18] == 2'd0 && !framer_file[line + 1][16]) begin
      tag = int'(framer_file[line + 1][11:0]);
    end
    if (tag < 0 || !tag_expected(tag) || records >= MAX_RECORDS) begin
      return;
    end
    record_tag[records] = tag;
    record_start_ns[records] = $realtime;
    record_stop_ns[records] = $realtime;
    record_matched[records] = 1'b0;
    record_open = records;
    records++;
  endfunction

  // Framer driver, acting three eighths of a period after each clk_half edge.
  // It must not wake on the falling clk_dsp edge: Verilator then drops that
  // edge now and then, which hides a falling-edge fault or shows a false one.
  task automatic framer_step();
    @(posedge clk_half);
    #(0.75 * dsp_period);
  endtask

  task automatic framer_idle_bus();
    logic [31:0] noise;
    noise = random_word();
    fr_valid = 1'b0;
    fr_first = noise[16];
    fr_data = noise[15:0];
  endtask

  task automatic framer_offer(bit first, logic [15:0] data, int line);
    if (stall_percent > 0 && random_below(100) < stall_percent) begin
      framer_idle_bus();
      repeat (1 + random_below(stall_longest)) begin
        framer_step();
      end
    end
    if (first && line >= 0) begin
      open_record(line);
    end
    fr_valid = 1'b1;
    fr_first = first;
    fr_data = data;
    do begin
      framer_step();
    end while (!framer_accepted);
    framer_idle_bus();
  endtask

  task automatic framer_play(int first_line, int stop_line, bit follow_events);
    logic [19:0] entry;
    for (int line = first_line; line < stop_line; line++) begin
      entry = framer_file[line];
      case (entry[19:18])
        2'd0: begin
          framer_offer(entry[16], entry[15:0], line);
        end
        2'd1: begin
          framer_idle_bus();
          repeat (int'(entry[15:0])) begin
            framer_step();
          end
        end
        2'd2: begin
          if (follow_events && !event_raised[entry[7:0]]) begin
            wait (event_raised[entry[7:0]]);
            framer_step();
          end
        end
        default: begin
          break;
        end
      endcase
    end
    close_record();
  endtask

  task automatic framer_case();
    framer_step();
    framer_play(0, framer_end, 1'b1);
    if (accepted_block_open) begin
      close_accepted_block();
    end
    framer_done = 1'b1;
  endtask

  // Plays the blocks of the case again, until stopped or count blocks (0 means no limit)
  task automatic framer_replay(int count);
    replay_running = 1'b1;
    framer_step();
    for (int played = 0; !replay_stop && (count == 0 || played < count); played++) begin
      framer_play(block_start[played % file_blocks], block_stop[played % file_blocks], 1'b0);
    end
    replay_running = 1'b0;
  endtask

  task automatic start_replay();
    replay_stop = 1'b0;
    replay_running = 1'b1;
    fork
      framer_replay(0);
    join_none
  endtask

  task automatic stop_replay();
    replay_stop = 1'b1;
    wait (!replay_running);
    replay_stop = 1'b0;
  endtask

  // Feedback driver, acting a quarter period after each clk_rx edge
  task automatic feedback_step();
    @(posedge clk_rx);
    #(RX_PERIOD_NS / 4.0);
  endtask

  task automatic feedback_idle_bus();
    fb_valid = 1'b0;
    fb_data = random_word();
  endtask

  task automatic feedback_send(logic [31:0] message);
    fb_valid = 1'b1;
    fb_data = message;
    feedback_step();
    feedback_idle_bus();
  endtask

  task automatic feedback_case();
    logic [35:0] entry;
    feedback_step();
    while (feedback_line < feedback_end) begin
      entry = feedback_file[feedback_line];
      case (entry[35:34])
        2'd0: begin
          feedback_send(entry[31:0]);
        end
        2'd1: begin
          repeat (int'(entry[15:0])) begin
            feedback_step();
          end
        end
        2'd2: begin
          if (!event_raised[entry[7:0]]) begin
            wait (event_raised[entry[7:0]]);
            feedback_step();
          end
          if (test_name == "overflow" && int'(entry[7:0]) == OVERFLOW_EVENT) begin
            clock_stop_request = 1'b1;
          end
        end
        default: begin
        end
      endcase
      feedback_line++;
    end
    feedback_done = 1'b1;
  endtask

  // The first wait that the feedback stream will stop at, or its end
  function automatic int feedback_stop_line();
    int line;
    line = feedback_line;
    while (line < feedback_end) begin
      if (feedback_file[line][35:34] == 2'd2 && !event_raised[feedback_file[line][7:0]]) begin
        return line;
      end
      line++;
    end
    return feedback_end;
  endfunction

  // Feedback message of sequence index q
  function automatic logic [31:0] message(bit bank, int q, logic [15:0] value);
    return {6'b0, bank, 9'(q), value};
  endfunction

  // APB master, acting a quarter period after each clk_apb edge
  task automatic apb_step();
    @(posedge clk_apb);
    #(APB_PERIOD_NS / 4.0);
  endtask

  task automatic apb_idle_bus();
    logic [31:0] noise;
    noise = random_word();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = noise[31];
    apb_paddr = noise[11:0];
    apb_pwdata = random_word();
  endtask

  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string outcome_name(bit completed, bit error);
    string name;
    name = "abandoned";
    if (completed && error) begin
      name = "apb_pslverr";
    end else if (completed) begin
      name = "served";
    end
    return name;
  endfunction

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int resets_before;
    int waited;
    resets_before = apb_driver_resets;
    waited = 0;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    apb_step();
    if (apb_driver_resets != resets_before) begin
      apb_idle_bus();
      return;
    end
    apb_penable = 1'b1;
    forever begin
      apb_step();
      if (apb_driver_resets != resets_before) begin
        apb_idle_bus();
        return;
      end
      if (apb_done) begin
        break;
      end
      waited++;
      if (waited >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h got no apb_pready in %0d cycles", access_name(write), address, waited));
      end
    end
    read_data = apb_read_data;
    error = apb_error;
    completed = 1'b1;
    apb_wait_cycles = waited;
    apb_idle_bus();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, value, read_data, error, completed);
    if (!completed || error) begin
      fail($sformatf("APB write of %08h to %03h: %s", value, address, outcome_name(completed, 1'b1)));
    end
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string label);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, read_data, error, completed);
    if (!completed || error) begin
      fail($sformatf("%s: APB read of %03h: %s", label, address, outcome_name(completed, 1'b1)));
    end
    if ((read_data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", label, address, read_data, value, mask));
    end
  endtask

  task automatic check_refused(bit write, logic [11:0] address, logic [31:0] value, string label);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_transfer(write, address, value, read_data, error, completed);
    if (!completed) begin
      fail($sformatf("%s: APB access to %03h abandoned", label, address));
    end
    if (!error) begin
      fail($sformatf("%s: APB %s of %03h completed without apb_pslverr", label, access_name(write), address));
    end
    if (!write && read_data != '0) begin
      fail($sformatf("%s: failed read of %03h returned %08h, not 0", label, address, read_data));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, value, error, completed);
    if (!completed || error) begin
      fail($sformatf("APB read of %03h: %s", address, outcome_name(completed, 1'b1)));
    end
  endtask

  task automatic apb_delay(int cycles);
    repeat (cycles) begin
      apb_step();
    end
  endtask

  // Case script
  task automatic apb_case();
    logic [79:0] entry;
    logic [3:0] operation;
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit completed;
    int waited;
    longint poll_start;
    int target;
    real length_ns;
    string label;
    apb_step();
    for (int line = 0; line < FILE_LINES; line++) begin
      entry = apb_file[line];
      operation = entry[79:76];
      address = entry[75:64];
      mask = entry[63:32];
      data = entry[31:0];
      label = $sformatf("apb.hex entry %0d", line + 1);
      script_line = line + 1;
      apb_wait_cycles = 0;
      case (operation)
        4'd0: begin
          apb_transfer(1'b1, address, data, read_data, error, completed);
          if (!completed || error) begin
            fail($sformatf("%s: write of %08h to %03h %s", label, data, address, outcome_name(completed, 1'b1)));
          end
        end
        4'd1: begin
          check_register(address, mask, data, label);
        end
        4'd2: begin
          poll_start = apb_edges;
          forever begin
            apb_transfer(1'b0, address, '0, read_data, error, completed);
            if (completed && !error && (read_data & mask) == (data & mask)) begin
              break;
            end
            if (apb_edges - poll_start >= longint'(POLL_LIMIT)) begin
              fail($sformatf("%s: register %03h still reads %08h, waiting for %08h under mask %08h",
                             label, address, read_data, data, mask));
            end
          end
        end
        4'd3: begin
          event_raised[data[7:0]] = 1'b1;
        end
        4'd4: begin
          waited = 0;
          while (dac_blocks_complete < int'(data)) begin
            apb_step();
            waited++;
            if (waited >= WAIT_DAC_LIMIT) begin
              fail($sformatf("%s: %0d DAC blocks seen, waiting for %0d", label, dac_blocks_complete, data));
            end
          end
        end
        4'd5: begin
          apb_delay(int'(data));
        end
        4'd6: begin
          check_refused(mask[0], address, data, label);
        end
        4'd7: begin
          target = feedback_stop_line();
          waited = 0;
          while (feedback_line < target) begin
            apb_step();
            waited++;
            if (waited >= POLL_LIMIT) begin
              fail($sformatf("%s: the feedback stream did not reach entry %0d", label, target + 1));
            end
          end
        end
        4'd8: begin
          length_ns = (data[31:16] == 16'd0) ? reset_length(data[3:0]) : real'(data[31:16]);
          repeat (1 + random_below(2)) begin
            @(posedge clk_dsp);
          end
          #(dsp_period / 4.0);
          pulse_reset(data[3:0], length_ns);
          apb_step();
        end
        4'd15: begin
          line = FILE_LINES;
        end
        default: begin
          fail($sformatf("%s: unknown operation %0d", label, operation));
        end
      endcase

      // clk_apb registers complete in the first access cycle, once rst_apb_n's synchronizer has let go
      if (operation <= 4'd2 && address < FRAMER_ERRORS && apb_wait_cycles != 0
          && apb_edges - apb_reset_release_edge > 6) begin
        fail($sformatf("%s: access to %03h took %0d access cycles", label, address, apb_wait_cycles + 1));
      end
    end
  endtask

  // Waits for the streams to end and the DAC port to fall quiet
  task automatic settle();
    int waited;
    waited = 0;
    while (!(framer_done && feedback_done) || replay_running) begin
      apb_step();
      waited++;
      if (waited >= WAIT_DAC_LIMIT) begin
        fail($sformatf("the case streams did not end (framer %0d, feedback line %0d of %0d)",
                       framer_done, feedback_line + 1, feedback_end + 1));
      end
    end
    while (dsp_edges < last_accept_edge + longint'(QUIET_EDGES) || dac_run_length != 0) begin
      @(posedge clk_dsp);
    end
  endtask

  task automatic check_outcome();
    close_record();
    if (!tag_mode) begin
      if (expect_index != expect_count) begin
        fail($sformatf("%0d of %0d expected DAC samples appeared", expect_index, expect_count));
      end
      return;
    end
    for (int r = 0; r < records; r++) begin
      if (!record_matched[r] && !block_reset_near(record_start_ns[r], record_stop_ns[r])) begin
        fail($sformatf("block %03h offered at %0.1f ns never appeared at the DAC port, with no reset near it",
                       record_tag[r], record_start_ns[r]));
      end
    end
  endtask

  // Throughput and latency of the workload and pacing runs
  task automatic report_latency();
    int pairs;
    longint latency;
    longint lowest;
    longint highest;
    real interval;
    pairs = (accepted_blocks < dac_blocks_checked) ? accepted_blocks : dac_blocks_checked;
    if (accepted_blocks != dac_blocks_checked || pairs < 2) begin
      fail($sformatf("%0d blocks accepted at the framer port and %0d seen at the DAC port", accepted_blocks, dac_blocks_checked));
    end
    lowest = 64'h7FFF_FFFF;
    highest = 0;
    for (int i = 0; i < pairs; i++) begin
      if (accepted_tag[i] != dac_first_tag[i]) begin
        fail($sformatf("block %0d: tag %03h at the framer port, %03h at the DAC port", i, accepted_tag[i], dac_first_tag[i]));
      end
      latency = dac_first_edge[i] - accepted_last_edge[i];
      if (latency < lowest) begin
        lowest = latency;
      end
      if (latency > highest) begin
        highest = latency;
      end
    end
    interval = real'(dac_first_edge[pairs - 1] - dac_first_edge[0]) / real'(pairs - 1);
    if (sustained_load) begin
      $display("FIGURE block_cycles %0d", $rtoi(interval + 0.5));
      $display("FIGURE latency_cycles %0d", highest);
      $display("FIGURE latency_spread_cycles %0d", highest - lowest);
      if (interval > real'(BLOCK_CYCLES_LIMIT)) begin
        fail($sformatf("%0.2f clk_dsp cycles per block, over %0d", interval, BLOCK_CYCLES_LIMIT));
      end
    end else begin
      $display("%0d blocks, latency %0d to %0d clk_dsp cycles", pairs, lowest, highest);
    end
    if (highest > longint'(LATENCY_LIMIT)) begin
      fail($sformatf("latency of %0d clk_dsp cycles, over %0d", highest, LATENCY_LIMIT));
    end
    if (highest != lowest) begin
      fail($sformatf("latency varies from %0d to %0d clk_dsp cycles", lowest, highest));
    end
  endtask

  // A reset at each of count clk_half edges into a block, from 0.3 ns before the edge
  task automatic resets_across_block(logic [3:0] which, int count);
    longint target;
    int offset;
    int met_before;
    met_before = reset_edges_with_word;
    start_replay();
    for (int i = 0; i < count; i++) begin
      offset = (i < 16) ? i : 16 + 4 * (i - 16);
      target = h0_accepted + 2;
      while (h0_accepted < target) begin
        @(posedge clk_half);
      end
      repeat (offset) begin
        @(posedge clk_half);
      end
      #(2.0 * dsp_period - RESET_LEAD_NS);
      if (fr_valid) begin
        reset_edges_with_word++;
      end
      pulse_reset(which, reset_length(which));
    end
    stop_replay();
    settle();
    if (reset_edges_with_word == met_before) begin
      fail("no reset met a word offered at the framer port");
    end
  endtask

  // A reset while the DAC port shows a block, at several sample positions
  task automatic resets_during_output(logic [3:0] which);
    int cut_before;
    cut_before = dac_blocks_cut;
    start_replay();
    for (int i = 0; i < 4; i++) begin
      wait (dac_valid && dac_run_length % BLOCK_SAMPLES == 1 + 15 * i);
      #(dsp_period / 4.0);
      pulse_reset(which, reset_length(which));
    end
    stop_replay();
    settle();
    if (dac_blocks_cut == cut_before) begin
      fail("no DAC block was cut by a reset");
    end
  endtask

  // A reset at each of count clk_apb edges of a transfer, from 0.3 ns before the edge, then a checked access
  task automatic resets_across_transfer(logic [3:0] which, logic [11:0] address, bit write, int count,
                                        logic [11:0] check_address);
    logic [31:0] read_data;
    bit error;
    bit completed;
    logic [31:0] value;
    for (int k = 0; k < count; k++) begin
      value = random_word() & 32'h7777;
      fork
        apb_transfer(write, address, value, read_data, error, completed);
        begin
          #(0.75 * APB_PERIOD_NS + real'(k) * APB_PERIOD_NS - RESET_LEAD_NS);
          pulse_reset(which, reset_length(which));
        end
      join
      if (!completed && !which[3]) begin
        fail($sformatf("APB access to %03h abandoned around a reset at cycle %0d", address, k));
      end
      while (!rst_apb_n) begin
        apb_step();
      end
      wait_served(check_address);
      value = (check_address == SKEW) ? (random_word() & 32'h7777) : random_word();
      if (check_address == FIFO_OVERFLOW) begin
        value = 32'h0;
      end
      write_register(check_address, value);
      check_register(check_address, 32'hFFFF_FFFF, value, $sformatf("access after a reset at transfer cycle %0d", k));
    end
  endtask

  // An access refused while a reset is held, then one in the first clk_apb cycle after it ends
  task automatic access_around_reset(logic [3:0] which, logic [11:0] address, logic [11:0] other_address,
                                     logic [31:0] status_bit);
    logic [31:0] read_data;
    bit error;
    bit completed;
    assert_resets(which);
    #(reset_length(which));
    apb_delay(3);
    check_refused(1'b0, address, '0, "read while the domain is in reset");
    check_refused(1'b1, address, 32'h1, "write while the domain is in reset");
    check_refused(1'b0, other_address, '0, "read while the domain is in reset");
    check_register(RESET_STATUS, status_bit, status_bit, "RESET_STATUS while the reset is held");
    release_resets(which);
    apb_transfer(1'b0, address, '0, read_data, error, completed);
    if (!completed) begin
      fail($sformatf("read of %03h in the first clk_apb cycle after the reset was abandoned", address));
    end
    if (read_data != '0) begin
      fail($sformatf("register %03h reads %08h in the first cycle after its reset, not 0", address, read_data));
    end
    wait_served(address);
    $display("reset %b: the read of %03h in the first clk_apb cycle after it got %s, reads are served from cycle %0d",
             which, address, outcome_name(completed, error), apb_edges - release_apb_edge);
    check_register(address, 32'hFFFF_FFFF, 32'h0, "register after its reset");
    check_register(RESET_STATUS, 32'h7, 32'h0, "RESET_STATUS after the reset");
  endtask

  // Reads until one is served, which must be within SERVED_LIMIT clk_apb cycles of the last release
  task automatic wait_served(logic [11:0] address);
    logic [31:0] read_data;
    bit error;
    bit completed;
    forever begin
      apb_transfer(1'b0, address, '0, read_data, error, completed);
      if (!completed) begin
        fail($sformatf("read of %03h abandoned", address));
      end
      if (!error) begin
        break;
      end
      if (apb_edges - release_apb_edge > longint'(SERVED_LIMIT)) begin
        fail($sformatf("%03h is still refused %0d clk_apb cycles after its domain's reset ended",
                       address, apb_edges - release_apb_edge));
      end
    end
  endtask

  // A word offered in the first clk_half cycle after rst_half_n ends
  task automatic word_after_half_reset(bit first_word);
    int stalls;
    stalls = stall_percent;
    stall_percent = 0;
    @(posedge clk_half);
    #(0.75 * dsp_period);
    assert_resets(RESET_HALF);
    #(reset_length(RESET_HALF));
    @(posedge clk_half);
    #(0.75 * dsp_period);
    release_resets(RESET_HALF);
    if (first_word) begin
      framer_play(block_start[0], block_stop[0], 1'b0);
    end else begin
      framer_offer(1'b0, 16'(random_word()), -1);
    end
    stall_percent = stalls;
  endtask

  task automatic choose_free_bank(output bit bank);
    logic [31:0] status;
    write_register(ARM, 32'h8000_0000);
    read_register(SWAP_STATUS, status);
    bank = status[0] ? !status[1] : 1'b0;
  endtask

  task automatic send_repeated(bit bank, int q, int count);
    repeat (count) begin
      feedback_send(message(bank, q, 16'(random_word())));
    end
  endtask

  // rst_half_n alone
  task automatic half_sequences();
    write_register(ARM, 32'h8000_0000);
    resets_across_block(RESET_HALF, 27);
    resets_during_output(RESET_HALF);
    access_around_reset(RESET_HALF, FRAMER_ERRORS, BLOCK_COUNT, 32'h1);

    // Words in the first clk_half cycle after the reset
    word_after_half_reset(1'b0);
    apb_delay(4);
    check_register(FRAMER_ERRORS, 32'hFFFF, 32'h1, "a word before H0 after rst_half_n is dropped and counted");
    word_after_half_reset(1'b1);
    settle();
    check_register(FRAMER_ERRORS, 32'hFFFF, 32'h0, "an H0 in the first cycle after rst_half_n is taken");

    resets_across_transfer(RESET_HALF, PILOT_SPARE_WORD, 1'b1, 12, PILOT_SPARE_WORD);
    resets_across_transfer(RESET_HALF, FRAMER_ERRORS, 1'b0, 4, PILOT_SPARE_WORD);
    framer_replay(2 * file_blocks);
    settle();
  endtask

  // clk_dsp and clk_half stopped low, between two clk_half cycles
  task automatic hold_dsp_clocks();
    dsp_clock_hold = 1'b1;
    wait (dsp_clocks_held);
  endtask

  task automatic restart_dsp_clocks();
    dsp_clock_hold = 1'b0;
    wait (!dsp_clocks_held);
  endtask

  // A read cut by rst_dsp_n leaves its request raised. With clk_dsp and clk_half held after
  // the release, only clk_rx leaves reset, and a clk_rx write in that time must not change
  // the access that clk_dsp makes for the raised request once its clock runs again.
  task automatic pending_access_with_clocks_held();
    logic [31:0] read_data;
    bit error;
    bit completed;
    write_register(SKEW, 32'h0000_3210);
    fork
      apb_transfer(1'b0, SKEW, '0, read_data, error, completed);
      begin
        #(1.75 * APB_PERIOD_NS - RESET_LEAD_NS);
        assert_resets(RESET_DSP);
      end
    join
    if (!completed || !error) begin
      fail($sformatf("read of SKEW cut by rst_dsp_n in its first access cycle: %s", outcome_name(completed, error)));
    end
    #(reset_length(RESET_DSP));
    hold_dsp_clocks();
    release_resets(RESET_DSP);
    apb_delay(4);
    check_register(RESET_STATUS, 32'h7, 32'h3, "RESET_STATUS with clk_dsp and clk_half held after rst_dsp_n");
    write_register(FIFO_OVERFLOW, 32'h0000_7654);
    apb_delay(4);
    restart_dsp_clocks();
    release_apb_edge = apb_edges;
    wait_served(SKEW);
    check_register(SKEW, 32'hFFFF_FFFF, 32'h0, "SKEW after a read left raised by rst_dsp_n and a clk_rx write");
    check_register(RESET_STATUS, 32'h7, 32'h0, "RESET_STATUS after the clocks restart");
  endtask

  // rst_dsp_n alone
  task automatic dsp_sequences();
    write_register(ARM, 32'h8000_0000);
    resets_across_block(RESET_DSP, 16);
    resets_during_output(RESET_DSP);
    access_around_reset(RESET_DSP, SKEW, LAST_BLOCK, 32'h2);
    check_register(SWAP_STATUS, 32'hFFFF_007F, 32'h0, "SWAP_STATUS after rst_dsp_n");
    check_register(ARM, 32'hFFFF_FFFF, 32'h0, "ARM after rst_dsp_n");
    assert_resets(RESET_DSP);
    #(reset_length(RESET_DSP));
    apb_delay(3);
    check_refused(1'b0, SWAP_STATUS, '0, "SWAP_STATUS in reset");
    check_refused(1'b1, ARM, 32'h8000_0000, "ARM in reset");
    release_resets(RESET_DSP);
    apb_delay(4);
    resets_across_transfer(RESET_DSP, SKEW, 1'b1, 12, SKEW);
    resets_across_transfer(RESET_DSP, SKEW, 1'b0, 12, SKEW);
    pending_access_with_clocks_held();
    write_register(SKEW, 32'h0);
    framer_replay(2 * file_blocks);
    settle();
  endtask

  // rst_rx_n alone, with blocks flowing throughout
  task automatic rx_sequences();
    bit bank;
    int counted;
    logic [31:0] value;
    write_register(ARM, 32'h8000_0000);
    choose_free_bank(bank);
    start_replay();
    access_around_reset(RESET_RX, FIFO_OVERFLOW, FIFO_OVERFLOW, 32'h4);
    resets_across_transfer(RESET_RX, FIFO_OVERFLOW, 1'b0, 8, FIFO_OVERFLOW);

    // A reset at each clk_rx cycle of a burst of out-of-sequence messages
    for (int i = 0; i < 16; i++) begin
      write_register(DROP_SEQUENCE, 32'h0);
      feedback_send(message(bank, 0, 16'h4000));
      fork
        send_repeated(bank, 5, 24);
        begin
          #(0.75 * RX_PERIOD_NS + real'(i) * RX_PERIOD_NS - RESET_LEAD_NS);
          pulse_reset(RESET_RX, reset_length(RESET_RX));
        end
      join
      apb_delay(10);
      read_register(DROP_SEQUENCE, value);
      counted = int'(value[15:0]);
      if (counted > i) begin
        fail($sformatf("%0d messages counted from a burst cut by rst_rx_n after %0d", counted, i));
      end
      write_register(DROP_SEQUENCE, 32'h0);
      send_repeated(bank, 5, 8);
      apb_delay(10);
      check_register(DROP_SEQUENCE, 32'hFFFF, 32'd8, $sformatf("messages after rst_rx_n at burst cycle %0d", i));
      check_register(FIFO_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "FIFO_OVERFLOW after rst_rx_n");
    end

    // clk_rx stopped through the whole reset, with old messages in the FIFO memory
    write_register(DROP_SEQUENCE, 32'h0);
    feedback_send(message(bank, 0, 16'h4000));
    send_repeated(bank, 5, 40);
    apb_delay(10);
    check_register(DROP_SEQUENCE, 32'hFFFF, 32'd40, "messages before the stopped clk_rx reset");
    write_register(DROP_SEQUENCE, 32'h0);
    rx_clock_hold = 1'b1;
    #(5.0);
    pulse_reset(RESET_RX, 60.0);
    apb_delay(20);
    check_register(DROP_SEQUENCE, 32'hFFFF, 32'd0, "no stale message while clk_rx is stopped");
    rx_clock_hold = 1'b0;
    apb_delay(10);
    check_register(DROP_SEQUENCE, 32'hFFFF, 32'd0, "no stale message after clk_rx restarts");
    check_register(FIFO_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "FIFO_OVERFLOW after the stopped clk_rx reset");
    send_repeated(bank, 5, 8);
    apb_delay(10);
    check_register(DROP_SEQUENCE, 32'hFFFF, 32'd8, "messages after the stopped clk_rx reset");

    // A full update still loads the bank
    write_register(DROP_SEQUENCE, 32'h0);
    for (int q = 0; q < 512; q++) begin
      feedback_send(message(bank, q, (q % 4 == 0) ? 16'h4000 : 16'h0000));
    end
    apb_delay(10);
    check_register(DROP_SEQUENCE, 32'hFFFF, 32'd0, "full update after rst_rx_n");
    check_register(SWAP_STATUS, 32'h4 << bank, 32'h4 << bank, "bank loaded after rst_rx_n");
    stop_replay();
    settle();
  endtask

  // The overflow count saturates at 65535 while clk_dsp is held and the FIFO stays full.
  // The 32 messages that fit are for the active bank, so they are dropped once clk_dsp runs.
  task automatic overflow_saturation();
    logic [31:0] status;
    read_register(SWAP_STATUS, status);
    if (!status[0]) begin
      fail("the overflow case leaves no active bank");
    end
    write_register(DROP_ACTIVE, 32'h0);
    write_register(FIFO_OVERFLOW, 32'h0);
    hold_dsp_clocks();
    for (int i = 0; i < OVERFLOW_BURST; i++) begin
      feedback_send(message(status[1], i % 512, 16'(i)));
    end
    check_register(FIFO_OVERFLOW, 32'hFFFF_FFFF, 32'h8000_FFFF, "FIFO_OVERFLOW after a long burst into a full FIFO");
    restart_dsp_clocks();
    apb_delay(10);
    check_register(DROP_ACTIVE, 32'hFFFF_FFFF, 32'd32, "messages held in a full FIFO");
    write_register(FIFO_OVERFLOW, 32'hFFFF_FFFF);
    check_register(FIFO_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "FIFO_OVERFLOW cleared after saturating");
  endtask

  // Random inputs with no reset, for the random start state
  task automatic framer_noise();
    logic [31:0] noise;
    framer_step();
    while (noise_running) begin
      noise = random_word();
      fr_valid = noise[20] | noise[21];
      fr_first = (noise[24:22] == 3'd0);
      fr_data = noise[15:0];
      framer_step();
    end
    framer_idle_bus();
  endtask

  task automatic feedback_noise();
    logic [31:0] noise;
    while (noise_running) begin
      noise = random_word();
      fb_valid = noise[0];
      fb_data = random_word();
      feedback_step();
    end
    feedback_idle_bus();
  endtask

  task automatic apb_noise();
    logic [31:0] read_data;
    bit error;
    bit completed;
    logic [11:0] address;
    logic [31:0] noise;
    while (noise_running) begin
      noise = random_word();
      case (noise[3:0])
        4'd0: address = SKEW;
        4'd1: address = ARM;
        4'd2: address = DROP_ACTIVE;
        4'd3: address = DROP_SEQUENCE;
        4'd4: address = FIFO_OVERFLOW;
        4'd5: address = FRAMER_ERRORS;
        4'd6: address = SWAP_STATUS;
        4'd7: address = {4'h4, noise[9:4], 2'b00};
        default: address = noise[15:4] & 12'h3FC;
      endcase
      apb_transfer(noise[16] && address < 12'h400, address, random_word(), read_data, error, completed);
    end
  endtask

  // All four resets together
  task automatic every_sequences();
    logic [31:0] read_data;
    bit error;
    bit completed;
    write_register(ARM, 32'h8000_0000);

    // Together, in traffic
    start_replay();
    wait (dac_valid && dac_run_length % BLOCK_SAMPLES == 20);
    fork
      send_repeated(1'b0, 5, 100);
      apb_transfer(1'b0, SKEW, 32'h0, read_data, error, completed);
      begin
        #(2.0 + real'(random_below(1500)) / 100.0);
        reset_every_domain();
      end
    join
    stop_replay();
    settle();
    check_register(RESET_STATUS, 32'h7, 32'h0, "RESET_STATUS after every reset");
    check_register(SKEW, 32'hFFFF_FFFF, 32'h0, "SKEW after every reset");
    check_register(FIFO_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "FIFO_OVERFLOW after every reset");
    check_register(ARM, 32'hFFFF_FFFF, 32'h0, "ARM after every reset");
    check_register(ID, 32'hFFFF_FF00, 32'h5458_0100, "ID after every reset");

    // rst_apb_n at each cycle of a transfer to clk_dsp
    resets_across_transfer(RESET_APB, SKEW, 1'b1, 12, SKEW);
    resets_across_transfer(RESET_APB, ARM, 1'b0, 4, SKEW);
    access_around_apb_reset();
    apb_reset_in_scan_mode();

    // Random start state
    dac_checking = 1'b0;
    noise_running = 1'b1;
    fork
      framer_noise();
      feedback_noise();
      apb_noise();
      begin
        #(2000.0);
        noise_running = 1'b0;
      end
    join
    apb_delay(1);
    reset_every_domain();
    dac_checking = 1'b1;
    apb_delay(8);
    check_register(RESET_STATUS, 32'h7, 32'h0, "RESET_STATUS after the random start");
    check_register(FRAMER_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMER_ERRORS after the random start");
    check_register(BLOCK_COUNT, 32'hFFFF_FFFF, 32'h0, "BLOCK_COUNT after the random start");
    check_register(SKEW, 32'hFFFF_FFFF, 32'h0, "SKEW after the random start");
    check_register(ARM, 32'hFFFF_FFFF, 32'h0, "ARM after the random start");
    check_register(SWAP_STATUS, 32'hFFFF_FFFF, 32'h0, "SWAP_STATUS after the random start");
    check_register(LAST_BLOCK, 32'hFFFF_FFFF, 32'h0, "LAST_BLOCK after the random start");
    check_register(DROP_ACTIVE, 32'hFFFF_FFFF, 32'h0, "DROP_ACTIVE after the random start");
    check_register(DROP_SEQUENCE, 32'hFFFF_FFFF, 32'h0, "DROP_SEQUENCE after the random start");
    check_register(FIFO_OVERFLOW, 32'hFFFF_FFFF, 32'h0, "FIFO_OVERFLOW after the random start");
    framer_replay(2 * file_blocks);
    settle();
  endtask

  // With scan_mode high the synchronizers pass each reset straight through, so
  // an access set up in the first clk_apb cycle after rst_apb_n completes at once.
  task automatic apb_reset_in_scan_mode();
    logic [31:0] read_data;
    bit error;
    bit completed;
    scan_mode = 1'b1;
    apb_step();
    assert_resets(RESET_APB);
    #(reset_length(RESET_APB));
    apb_step();
    release_resets(RESET_APB);
    apb_transfer(1'b0, ID, '0, read_data, error, completed);
    if (!completed || error || read_data[31:8] != 24'h545801 || apb_wait_cycles != 0) begin
      fail($sformatf("read of ID right after rst_apb_n in scan mode: %s, %08h, %0d access cycles",
                     outcome_name(completed, error), read_data, apb_wait_cycles + 1));
    end
    scan_mode = 1'b0;
    apb_step();
  endtask

  // rst_apb_n held, then an access in its first cycle after release
  task automatic access_around_apb_reset();
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_step();
    assert_resets(RESET_APB);
    #(reset_length(RESET_APB));
    apb_step();
    release_resets(RESET_APB);
    apb_transfer(1'b0, ID, '0, read_data, error, completed);
    if (!completed || error || read_data[31:8] != 24'h545801) begin
      fail($sformatf("read of ID in the first clk_apb cycle after rst_apb_n: %s, %08h",
                     outcome_name(completed, error), read_data));
    end
  endtask

  // Run
  initial begin : main
    choose_settings();
    load_case();
    fork
      run_dsp_clocks();
      run_rx_clock();
      run_apb_clock();
      run_watchdog();
    join_none

    // Every reset at time 0 for its minimum length
    assert_resets(RESET_EVERY);
    #(JUDGE_FROM_NS);
    outputs_judged = 1'b1;
    #(reset_length(RESET_HALF) - JUDGE_FROM_NS);
    release_resets(RESET_HALF | RESET_DSP | RESET_RX);
    #(reset_length(RESET_APB) - reset_length(RESET_HALF));
    release_resets(RESET_APB);

    fork
      framer_case();
      feedback_case();
    join_none
    apb_case();
    settle();
    check_outcome();
    $display("case %s: %0d DAC blocks checked, %0d samples compared, %0d blocks cut by resets",
             test_name, dac_blocks_checked, tag_mode ? dac_blocks_checked * BLOCK_SAMPLES : expect_index, dac_blocks_cut);
    if (test_name == "overflow" && clock_stops != 1) begin
      fail("the clocks were not stopped during the feedback burst");
    end
    if (test_name == "overflow") begin
      overflow_saturation();
    end
    if (measure_latency) begin
      report_latency();
    end

    // The bench's own reset sequences
    if (tag_mode) begin
      if (file_blocks == 0) begin
        fail("the case sends no blocks to play again");
      end
      if (test_name == "reset_half") begin
        half_sequences();
      end else if (test_name == "reset_dsp") begin
        dsp_sequences();
      end else if (test_name == "reset_rx") begin
        rx_sequences();
      end else begin
        every_sequences();
      end
      check_outcome();
      $display("%0d DAC blocks checked in all, %0d cut by resets, %0d words refused in reset, %0d resets met a word",
               dac_blocks_checked, dac_blocks_cut, words_refused_in_reset, reset_edges_with_word);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
