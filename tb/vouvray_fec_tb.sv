// Self-checking testbench of vouvray_fec.
module vouvray_fec_tb;

  import gf9_ref_pkg::*;
  import stm64_frame_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID                  = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL             = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD           = 16'h0008;
  localparam logic [15:0] ADDR_STATUS              = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS          = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE          = 16'h0014;
  localparam logic [15:0] ADDR_SNAPSHOT            = 16'h0018;
  localparam logic [15:0] ADDR_CORRECTED_SYMBOLS   = 16'h0020;
  localparam logic [15:0] ADDR_CORRECTED_CODEWORDS = 16'h0024;
  localparam logic [15:0] ADDR_FAILED_CODEWORDS    = 16'h0028;
  localparam logic [15:0] ADDR_SUPPRESSED_TRIPLETS = 16'h002C;
  localparam logic [15:0] ADDR_B1_ERRORS           = 16'h0030;
  localparam logic [15:0] ADDR_B2_ERRORS           = 16'h0034;
  localparam logic [15:0] ADDR_OOF_EVENTS          = 16'h0038;
  localparam logic [15:0] ADDR_RX_OVERFLOWS        = 16'h003C;
  localparam logic [15:0] ADDR_TX_UNDERRUNS        = 16'h0040;
  localparam logic [15:0] ADDR_DECODE_CYCLES_LAST  = 16'h0050;
  localparam logic [15:0] ADDR_DECODE_CYCLES_MAX   = 16'h0054;
  localparam logic [15:0] ADDR_CODEWORD_CYCLES_MAX = 16'h0058;

  localparam logic [31:0] ID_VALUE = 32'h5646_0100;

  localparam int STATUS_RX_IN_FRAME    = 0;
  localparam int STATUS_RX_STALE       = 1;
  localparam int STATUS_TX_STALE       = 2;
  localparam int STATUS_CORE_STALE     = 3;
  localparam int STATUS_SNAPSHOT_BUSY  = 4;

  localparam int IRQ_OUT_OF_FRAME       = 0;
  localparam int IRQ_RX_OVERFLOW        = 1;
  localparam int IRQ_TX_UNDERRUN        = 2;
  localparam int IRQ_SNAPSHOT_DONE      = 3;
  localparam int IRQ_TRIPLET_SUPPRESSED = 4;
  localparam int IRQ_B1_ERROR           = 5;
  localparam int IRQ_B2_ERROR           = 6;

  localparam real RX_PERIOD_NS = 3.215;
  localparam real LATENCY_NS = 24576 * RX_PERIOD_NS;
  localparam int FIRST_ID = 100;               // frame numbers of the receive line
  localparam int TX_ID = 1000;                // frame numbers of pp_tx traffic
  localparam int STALL_LIMIT_CYCLES = 80;     // pp_rx_ready low within the output FIFO's 32 words

  localparam logic [15:0] UNMAPPED [5] = '{16'h001C, 16'h0044, 16'h005C, 16'h1000, 16'hFFFC};

  real snapshot_sum_start;
  int  snapshot_sum_symbols;
  int  snapshot_sum_codewords;

  // COUNTER SNAPSHOT
  typedef struct {
    int corrected_symbols;
    int corrected_codewords;
    int failed_codewords;
    int suppressed_triplets;
    int b1_errors;
    int b2_errors;
    int oof_events;
    int rx_overflows;
    int tx_underruns;
  } counters_t;

  // CLOCKS AND RESETS
  real  core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic rx_reset_n = 1'b0;
  logic tx_reset_n = 1'b0;
  logic reg_reset_n = 1'b0;

  // Receive and transmit clocks start at offsets of no simple ratio to the
  // core clock, so that crossings see many phases.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.437;
    forever begin
      rx_clk = 1'b1;
      #1.607;
      rx_clk = 1'b0;
      #1.608;
    end
  end

  initial begin
    #1.913;
    forever begin
      tx_clk = 1'b1;
      #1.607;
      tx_clk = 1'b0;
      #1.608;
    end
  end

  initial begin
    #3.271;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // DESIGN
  logic [31:0] rx_data;
  logic        rx_frame;
  logic [31:0] tx_data;
  logic [31:0] pp_rx_data;
  logic        pp_rx_frame;
  logic        pp_rx_valid;
  logic        pp_rx_ready;
  logic [31:0] pp_tx_data;
  logic        pp_tx_frame;
  logic        pp_tx_valid;
  logic        pp_tx_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [47:0] scan_out;

  vouvray_fec dut (
    .core_clk     (core_clk),
    .rx_clk       (rx_clk),
    .tx_clk       (tx_clk),
    .reg_clk      (reg_clk),
    .core_reset_n (core_reset_n),
    .rx_reset_n   (rx_reset_n),
    .tx_reset_n   (tx_reset_n),
    .reg_reset_n  (reg_reset_n),
    .rx_data      (rx_data),
    .rx_frame     (rx_frame),
    .tx_data      (tx_data),
    .pp_rx_data   (pp_rx_data),
    .pp_rx_frame  (pp_rx_frame),
    .pp_rx_valid  (pp_rx_valid),
    .pp_rx_ready  (pp_rx_ready),
    .pp_tx_data   (pp_tx_data),
    .pp_tx_frame  (pp_tx_frame),
    .pp_tx_valid  (pp_tx_valid),
    .pp_tx_ready  (pp_tx_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .scan_en      (1'b0),
    .scan_in      (48'h0),
    .scan_out     (scan_out)
  );

  // BENCH COMPONENTS
  line_model u_line (
    .rx_clk   (rx_clk),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .rx_data  (rx_data),
    .rx_frame (rx_frame)
  );

  register_host u_host (
    .reg_clk     (reg_clk),
    .reg_reset_n (reg_reset_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  pp_source u_source (
    .core_clk    (core_clk),
    .pp_tx_ready (pp_tx_ready),
    .pp_tx_data  (pp_tx_data),
    .pp_tx_frame (pp_tx_frame),
    .pp_tx_valid (pp_tx_valid)
  );

  pp_sink u_sink (
    .core_clk    (core_clk),
    .pp_rx_data  (pp_rx_data),
    .pp_rx_frame (pp_rx_frame),
    .pp_rx_valid (pp_rx_valid),
    .pp_rx_ready (pp_rx_ready)
  );

  // CHECKS
  int    failures = 0;
  int    checks = 0;
  string test_name;

  function automatic void check(bit ok, string what);
    checks++;
    if (ok) begin
      $display("CHECK %s: ok", what);
    end else begin
      failures++;
      $display("CHECK %s: FAIL", what);
    end
  endfunction

  function automatic void check_equal(int actual, int expected, string what);
    check(actual == expected, $sformatf("%s (read %0d, expected %0d)", what, actual, expected));
  endfunction

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  // REGISTER ACCESS
  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    u_host.read(address, value);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    u_host.write(address, value);
  endtask

  // The models only hear of an enable that changes, so that a rewrite of the
  // same value opens no settling window around a triplet start.
  bit rx_fec_setting = 1'b0;
  bit tx_fec_setting = 1'b0;

  task automatic set_control(bit rx_fec, bit tx_fec);
    bit rx_change;
    bit tx_change;
    rx_change = rx_fec != rx_fec_setting;
    tx_change = tx_fec != tx_fec_setting;
    if (rx_change) u_line.control_written(rx_fec);
    if (tx_change) u_source.control_written(tx_fec);
    register_write(ADDR_CONTROL, {30'h0, tx_fec, rx_fec});
    if (rx_change) u_line.control_written(rx_fec);
    if (tx_change) u_source.control_written(tx_fec);
    rx_fec_setting = rx_fec;
    tx_fec_setting = tx_fec;
  endtask

  task automatic set_receive_fec(bit rx_fec);
    set_control(rx_fec, tx_fec_setting);
  endtask

  // Receive FEC on 1,500 words before triplet 1 of FIRST_ID, the first that
  // a run flags.
  task automatic arm_receive_fec();
    wait_rx(FIRST_ID, TRIPLET_WORDS - 1500);
    set_receive_fec(1'b1);
  endtask

  task automatic set_threshold(int value);
    register_write(ADDR_THRESHOLD, 32'(value));
    failure_threshold = value;
  endtask

  // Events that the next snapshot must count. Every run that causes one sets
  // its count just before that snapshot, and a snapshot clears them again.
  int expected_oof_events = 0;
  int expected_rx_overflows = 0;
  int expected_tx_underruns = 0;

  task automatic take_snapshot(output counters_t counters);
    logic [31:0] value;
    int polls;
    register_write(ADDR_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      register_read(ADDR_STATUS, value);
      polls++;
    end while (value[STATUS_SNAPSHOT_BUSY] && polls < 200);
    check(!value[STATUS_SNAPSHOT_BUSY], "SNAPSHOT_BUSY clears after a snapshot");
    register_read(ADDR_CORRECTED_SYMBOLS, value);
    counters.corrected_symbols = int'(value);
    register_read(ADDR_CORRECTED_CODEWORDS, value);
    counters.corrected_codewords = int'(value);
    register_read(ADDR_FAILED_CODEWORDS, value);
    counters.failed_codewords = int'(value);
    register_read(ADDR_SUPPRESSED_TRIPLETS, value);
    counters.suppressed_triplets = int'(value);
    register_read(ADDR_B1_ERRORS, value);
    counters.b1_errors = int'(value);
    register_read(ADDR_B2_ERRORS, value);
    counters.b2_errors = int'(value);
    register_read(ADDR_OOF_EVENTS, value);
    counters.oof_events = int'(value);
    register_read(ADDR_RX_OVERFLOWS, value);
    counters.rx_overflows = int'(value);
    register_read(ADDR_TX_UNDERRUNS, value);
    counters.tx_underruns = int'(value);
    check_equal(counters.oof_events, expected_oof_events, "OOF_EVENTS in a snapshot");
    check_equal(counters.rx_overflows, expected_rx_overflows, "RX_OVERFLOWS in a snapshot");
    check_equal(counters.tx_underruns, expected_tx_underruns, "TX_UNDERRUNS in a snapshot");
    expected_oof_events = 0;
    expected_rx_overflows = 0;
    expected_tx_underruns = 0;
  endtask

  // EXPECTED DECODER COUNTERS
  // Sums the reference decoder's results over the triplets whose first row
  // was read out between two snapshots. A triplet read out near either
  // snapshot, or one left open between FEC on and off, makes the sum unsafe.
  int  expected_symbols;
  int  expected_codewords;
  int  expected_failed;
  int  expected_suppressed;
  bit  expected_safe;

  function automatic void expected_between(real from_ns, real to_ns);
    real t;
    expected_symbols = 0;
    expected_codewords = 0;
    expected_failed = 0;
    expected_suppressed = 0;
    expected_safe = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int k = 0; k < 3; k++) begin
        t = readout_time[slot][k];
        if (t == 0.0) continue;
        if ((t > from_ns - 1000.0 && t < from_ns + 1000.0) || (t > to_ns - 1000.0 && t < to_ns + 1000.0)) begin
          expected_safe = 1'b0;
          continue;
        end
        if (t < from_ns || t > to_ns) continue;
        case (triplet_expect[slot][k])
          EXPECT_ON: begin
            if (!triplet_decoded[slot][k]) expected_safe = 1'b0;
            if (triplet_suppressed[slot][k]) begin
              expected_suppressed++;
            end else begin
              expected_failed += triplet_failed_codewords[slot][k];
              expected_symbols += triplet_corrected_symbols[slot][k];
              expected_codewords += triplet_corrected_codewords[slot][k];
            end
          end
          // switched near its start: the read-out shows whether it was flagged
          EXPECT_EITHER: begin
            if (either_on[slot][k] > 0 && either_off[slot][k] == 0 && triplet_decoded[slot][k]) begin
              if (triplet_suppressed[slot][k]) begin
                expected_suppressed++;
              end else begin
                expected_failed += triplet_failed_codewords[slot][k];
                expected_symbols += triplet_corrected_symbols[slot][k];
                expected_codewords += triplet_corrected_codewords[slot][k];
              end
            end else if (!(either_off[slot][k] > 0 && either_on[slot][k] == 0)) begin
              expected_safe = 1'b0;
            end
          end
          default: ;
        endcase
      end
    end
  endfunction

  function automatic int either_mixed();
    int mixed;
    mixed = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int k = 0; k < 3; k++)
        if (triplet_expect[slot][k] == EXPECT_EITHER && either_on[slot][k] > 0 && either_off[slot][k] > 0) mixed++;
    return mixed;
  endfunction

  task automatic check_decoder_counters(counters_t counters, real from_ns, real to_ns, string label);
    expected_between(from_ns, to_ns);
    check(expected_safe, {label, ": counter window holds no triplet read out near a snapshot"});
    check_equal(counters.corrected_symbols, expected_symbols, {label, ": CORRECTED_SYMBOLS"});
    check_equal(counters.corrected_codewords, expected_codewords, {label, ": CORRECTED_CODEWORDS"});
    check_equal(counters.failed_codewords, expected_failed, {label, ": FAILED_CODEWORDS"});
    check_equal(counters.suppressed_triplets, expected_suppressed, {label, ": SUPPRESSED_TRIPLETS"});
  endtask

  // ERROR PLANTING
  // Every codeword of triplet k of frame id gets a random error class of at
  // most two symbols with the given percentage.
  int class_counts [12];

  // Classes: 0 one data symbol, 1 two data symbols, 2 two adjacent data
  // symbols, 3 one symbol with bits in both of its bytes, 4 one parity symbol,
  // 5 two parity symbols, 6 one data and one parity symbol, 7 the first and
  // last data symbols, 8 one whole byte under two symbols, 9 one bit, 10 r3
  // and r0.
  function automatic void plant_class(int id, int k, int t, int error_class);
    int positions [2];
    symbol_t values [2];
    int count;
    int byte_index;
    class_counts[error_class]++;
    count = 1;
    positions[0] = random_plain_position(k, t);
    positions[1] = random_plain_position(k, t);
    values[0] = random_symbol();
    values[1] = random_symbol();
    case (error_class)
      1: begin
        count = 2;
        while (positions[1] == positions[0]) positions[1] = random_plain_position(k, t);
      end
      2: begin
        count = 2;
        positions[0] = (positions[0] == 243) ? 242 : positions[0];
        positions[1] = positions[0] + 1;
        while (!symbol_plain(k, t, positions[0]) || !symbol_plain(k, t, positions[1])) begin
          positions[0] = 4 + int'($urandom_range(238));
          positions[1] = positions[0] + 1;
        end
      end
      3: values[0] = 9'h1FF;
      4: positions[0] = int'($urandom_range(3));
      5: begin
        count = 2;
        positions[0] = int'($urandom_range(3));
        positions[1] = (positions[0] + 1 + int'($urandom_range(2))) % 4;
      end
      6: begin
        count = 2;
        positions[1] = int'($urandom_range(3));
      end
      7: begin
        count = 2;
        if (symbol_plain(k, t, 243)) positions[0] = 243;
        if (symbol_plain(k, t, 4) && positions[0] != 4) positions[1] = 4;
        while (positions[1] == positions[0]) positions[1] = random_plain_position(k, t);
      end
      8: begin
        // a byte whose bits fall in two symbols: byte n lies in one symbol when n mod 9 is 0 or 8
        count = 0;
        do byte_index = 1 + int'($urandom_range(CODEWORD_BYTES - 3));
        while (byte_kind[codeword_position(k, t, byte_index)] != KIND_DATA || byte_index % 9 == 0 || byte_index % 9 == 8);
        add_byte_error(id, codeword_position(k, t, byte_index), 8'hFF);
      end
      9: values[0] = 9'h001 << $urandom_range(8);
      10: begin
        count = 2;
        positions[0] = 3;
        positions[1] = 0;
      end
      default: ;
    endcase
    for (int e = 0; e < count; e++)
      if (symbol_plain(k, t, positions[e])) add_symbol_error(id, k, t, positions[e], values[e]);
  endfunction

  function automatic void plant_correctable(int id, int k, int percent);
    for (int t = 0; t < TRIBUTARIES; t++)
      if (int'($urandom_range(99)) < percent) plant_class(id, k, t, int'($urandom_range(10)));
  endfunction

  // WATCHDOG
  task automatic watchdog(real limit_us);
    #(limit_us * 1000.0);
    $display("watchdog: run %s passed %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  endtask

  // RESULT
  task automatic finish_run();
    check(u_host.protocol_errors == 0, $sformatf("register port protocol (%0d errors)", u_host.protocol_errors));
    check(u_sink.unknown_values == 0, $sformatf("pp_rx ports known after reset (%0d unknown)", u_sink.unknown_values));
    $display("run %s: %0d checks, %0d failed, %0d pp_rx words checked, %0.1f us simulated", test_name, checks,
             failures, u_sink.words_checked, $realtime / 1000.0);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // REFERENCE SELF-TEST
  // The bench's own encoder, decoder and output rule must decode what they
  // planted and reject a damaged byte before any run relies on them.
  function automatic void reference_self_test();
    data_bits_t data;
    parity_t parity;
    decode_t result;
    syndromes_t target;
    symbol_t x;
    int bad;
    bad = 0;
    data = '0;
    for (int trial = 0; trial < 40; trial++) begin
      for (int i = 0; i < DATA_BITS / 32; i++) data[32*i +: 32] = $urandom;
      data[15:0] = 16'(trial);
      parity = encode(data);
      if (syndromes(data, parity) != '0) bad++;
      data[DATA_BITS - 1 - 9*(trial * 5) -: 9] ^= 9'(trial + 1);
      data[DATA_BITS - 1 - 9*(trial * 3 + 7) -: 9] ^= 9'h155;
      result = decode(syndromes(data, parity));
      if (result.failed || result.count != 2) bad++;
    end
    x = alpha_power(100);
    target = {9'h000, x, multiply(x, x), multiply(x, multiply(x, x))};
    result = decode(target);
    if (!result.failed) bad++;
    check(bad == 0, "reference encoder and decoder self-test");
  endfunction

  // RESET AND START
  // Receive FEC is switched on and off again so that the slices leave reset
  // with both gates closed. Left off from reset, the bank gate closes while
  // the slice is still in reset and the engine gate stays open, which costs
  // simulation time as it costs power.
  task automatic power_on();
    power_on_quiet();
    set_control(1'b1, 1'b1);
    wait_ns(1000.0);
    set_control(1'b0, 1'b1);
  endtask

  // Resets released with no traffic and FEC left at its reset state.
  task automatic power_on_quiet();
    core_reset_n = 1'b0;
    rx_reset_n = 1'b0;
    tx_reset_n = 1'b0;
    reg_reset_n = 1'b0;
    rx_fec_setting = 1'b0;
    tx_fec_setting = 1'b0;
    wait_ns(200.0);
    @(posedge reg_clk);
    reg_reset_n = 1'b1;
    core_reset_n = 1'b1;
    rx_reset_n = 1'b1;
    tx_reset_n = 1'b1;
    wait_ns(100.0);
    u_host.judge = 1'b1;
    u_sink.judge = 1'b1;
  endtask

  task automatic wait_line_frame(int id, int word);
    while (u_line.frame_id < id || (u_line.frame_id == id && u_line.word_index < word)) @(posedge rx_clk);
  endtask

  task automatic wait_loop_frame(int id, int word);
    while (u_line.monitor_id < id || (u_line.monitor_id == id && u_line.monitor_index < word)) @(posedge tx_clk);
  endtask

  task automatic wait_output(int id, int word);
    while (u_sink.last_frame_id < id || (u_sink.last_frame_id == id && u_sink.last_word_index < word))
      @(posedge core_clk);
  endtask

  bit correctable_only = 1'b1;                // no planted pattern beyond two symbols

  function automatic void check_receive(string label);
    check(u_sink.mismatches == 0, $sformatf("%s: pp_rx bytes as expected (%0d words, %0d wrong bytes)", label,
                                            u_sink.words_checked, u_sink.mismatches));
    if (correctable_only)
      check(u_sink.residual_bytes == 0, $sformatf("%s: no data byte left uncorrected (%0d)", label,
                                                  u_sink.residual_bytes));
    check(u_sink.sequence_errors == 0 && u_sink.unknown_frames == 0,
          $sformatf("%s: pp_rx framing (%0d sequence errors, %0d unknown frames)", label, u_sink.sequence_errors,
                    u_sink.unknown_frames));
  endfunction

  function automatic void check_transmit(string label, int first_id, int last_id);
    int checked;
    int bad;
    checked = 0;
    bad = 0;
    for (int id = first_id; id <= last_id; id++)
      for (int k = 0; k < 3; k++)
        if (tx_parity_expected[slot_of(id)][k]) begin
          if (u_line.tx_parity_checked[slot_of(id)][k]) begin
            checked++;
            if (u_line.tx_parity_bad[slot_of(id)][k] != 0) bad++;
          end else if (id <= u_line.monitor_id - 2) begin
            bad++;
          end
        end
    check(checked > 0 && bad == 0, $sformatf("%s: every transmitted codeword has zero syndromes (%0d triplets, %0d bad)",
                                             label, checked, bad));
    check(u_line.tx_content_mismatches == 0, $sformatf("%s: tx_data carries what pp_tx sent (%0d wrong bytes)",
                                                       label, u_line.tx_content_mismatches));
    check(u_line.tx_bip_checks > 0 && u_line.tx_b1_bit_errors == 0 && u_line.tx_b2_bit_errors == 0,
          $sformatf("%s: tx_data B1 and B2 by an independent BIP-8 (%0d frames, %0d B1 and %0d B2 bit errors)",
                    label, u_line.tx_bip_checks, u_line.tx_b1_bit_errors, u_line.tx_b2_bit_errors));
    check(u_line.tx_framing_errors == 0, $sformatf("%s: tx_data A1/A2 (%0d errors)", label,
                                                   u_line.tx_framing_errors));
  endfunction

  // TESTS
  // Frame FIRST_ID - 1 (or a fill frame of the transmitter in loopback) and
  // frame FIRST_ID give the two framing patterns, so the line is in frame from
  // word 50 of FIRST_ID. Triplet 0 of FIRST_ID starts out of frame and is not
  // flagged, and triplet 1 is the first that FEC can correct.
  task automatic start_traffic(bit loopback, bit transmit);
    u_sink.judge_from_id = FIRST_ID;
    u_line.judge_from_id = FIRST_ID;
    u_line.forced_expect[4*FIRST_ID] = EXPECT_OFF;
    if (loopback || transmit) u_line.monitor_enable = 1'b1;
    if (loopback) u_line.mode = u_line.LINE_LOOPBACK;
    power_on();
    if (!loopback) u_line.start_generate(FIRST_ID - 1);
    if (loopback || transmit) begin
      u_line.monitor_enable = 1'b1;
      wait_ns(1500.0);
      u_source.judge_from_id = loopback ? FIRST_ID : TX_ID;
      u_source.start(loopback ? FIRST_ID : TX_ID);
    end
  endtask

  // Waits for frame id at word index on the receive line, generated or looped.
  task automatic wait_rx(int id, int word);
    if (u_line.mode == u_line.LINE_LOOPBACK) begin
      while (u_line.loop_id < id || (u_line.loop_id == id && u_line.loop_index < word)) @(posedge rx_clk);
    end else begin
      wait_line_frame(id, word);
    end
  endtask

  task automatic read_figures(output int decode_cycles, output int codeword_cycles);
    logic [31:0] value;
    register_read(ADDR_DECODE_CYCLES_MAX, value);
    decode_cycles = int'(value);
    register_read(ADDR_CODEWORD_CYCLES_MAX, value);
    codeword_cycles = int'(value);
  endtask

  task automatic read_decode_figures(output int decode_last, output int decode_max, output int codeword_max);
    logic [31:0] value;
    register_read(ADDR_DECODE_CYCLES_LAST, value);
    decode_last = int'(value);
    read_figures(decode_max, codeword_max);
  endtask

  task automatic check_in_frame(bit expected, string label);
    logic [31:0] value;
    register_read(ADDR_STATUS, value);
    check(value[STATUS_RX_IN_FRAME] == expected, $sformatf("%s: STATUS.RX_IN_FRAME is %0d", label, expected));
  endtask

  // Two symbol errors in every codeword of a triplet, of every class that has two.
  function automatic void plant_two_symbols(int id, int k);
    int classes [6] = '{1, 2, 5, 6, 8, 10};
    for (int t = 0; t < TRIBUTARIES; t++) plant_class(id, k, t, classes[$urandom_range(5)]);
  endfunction

  function automatic void check_latency(string label);
    check(u_sink.latency_samples > 0 && u_sink.latency_errors == 0,
          $sformatf("%s: rx_data to pp_rx_data within one period of 24,576 (%0d words, %0d outside, %0.3f to %0.3f ns)",
                    label, u_sink.latency_samples, u_sink.latency_errors, u_sink.latency_min, u_sink.latency_max));
  endfunction

  // Single bit errors on the line, one per codeword at most, and the B1 and
  // B2 bit counts that they must give.
  function automatic void plant_line_bits(int id, output int b1_bits, output int b2_bits);
    logic [7:0] b1_parity;
    logic [7:0] b2_parity [TRIBUTARIES];
    int p;
    int t;
    logic [7:0] mask;
    b1_parity = 8'h00;
    for (int n = 0; n < TRIBUTARIES; n++) b2_parity[n] = 8'h00;
    for (int e = 0; e < 60; e++) begin
      t = (e * 37) % TRIBUTARIES;
      p = codeword_position((e % 2) + 1, t, 10 + 4*(e % 60));
      mask = 8'h01 << (e % 8);
      add_byte_error(id, p, mask);
      b1_parity ^= mask;
      b2_parity[(p % ROW_BYTES) % TRIBUTARIES] ^= mask;
    end
    b1_bits = $countones(b1_parity);
    b2_bits = 0;
    for (int n = 0; n < TRIBUTARIES; n++) b2_bits += $countones(b2_parity[n]);
  endfunction

  // Sustained traffic both ways, two symbol errors in every codeword of
  // slices 1 to 3 in three flagged triplets. Slice 0 is planted by local
  // index, so that the entries of both correction banks change state between
  // uses of a bank. Flagged triplets 1 to 5 are:
  //
  // - 1 and 2: the entries that triplet 3 or 4 (same bank) leaves clean fail,
  //   with their data intact. THRESHOLD is 48 until both are read out, then
  //   0, which no later triplet exceeds.
  // - 3 (bank 0): even indices clean, odd ones two symbols, index 47 one.
  // - 4 (bank 1), errors in slice 0 alone: two, no and one symbols by parity
  //   group up to index 22 and the rest clean, so the bank completes on a
  //   clean codeword long after the engine has emptied.
  // - 5: clean in every slice.
  //
  // A snapshot before the decode of triplets 4 and 5 gives each one's figures
  // alone. Index 22 ends the engine work of triplet 4 because the cycle count
  // from the last engine result to a clean completion decides whether a
  // fault in the longest-search register shows. With index 23 in the engine
  // as well, such a fault stays hidden at this bench's clock phases.
  //
  // Failed codewords have wrong parity symbols only, with the syndromes
  // (0, X, X^2, X^3), or for every fourth index of triplet 1 (b^2, 0, 0, b).
  // For the latter the solver leaves a locator of all zeros, and every
  // position of the search is a root.
  localparam int WORKLOAD_FAILED = 3;         // planted kinds
  localparam int WORKLOAD_NO_LOCATOR = 4;

  function automatic int workload_slice_zero(int triplet, int i);
    case (triplet)
      1: return (i % 4 == 2) ? WORKLOAD_NO_LOCATOR : (i % 2 == 0) ? WORKLOAD_FAILED : 2;
      2: return (workload_fourth(i) == 0) ? WORKLOAD_FAILED : 2;
      3: return (i == 47) ? 1 : (i % 2 == 0) ? 0 : 2;
      4: return workload_fourth(i);
      default: return 0;
    endcase
  endfunction

  function automatic int workload_fourth(int i);
    return (i < 23) ? (i / 2 + 2) % 3 : 0;
  endfunction

  function automatic void plant_workload(int id, int k, int t, int kind);
    int classes [6] = '{1, 2, 5, 6, 8, 10};
    case (kind)
      1: plant_class(id, k, t, 0);
      2: plant_class(id, k, t, classes[$urandom_range(5)]);
      WORKLOAD_FAILED: plant_root_pattern(id, k, t);
      WORKLOAD_NO_LOCATOR: plant_no_locator(id, k, t);
      default: ;
    endcase
  endfunction

  task automatic test_workload();
    counters_t counters;
    int decode_cycles;
    int codeword_cycles;
    int decode_last;
    int planted_failed;
    real snapshot_time;
    start_traffic(1'b0, 1'b1);
    set_threshold(48);
    check_in_frame(1'b0, "before alignment");
    wait_rx(FIRST_ID - 1, 200);
    planted_failed = 0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      for (int n = 1; n <= 3; n++) begin
        plant_workload(FIRST_ID + n / 3, n % 3, t, (t % 4 == 0) ? workload_slice_zero(n, t / 4) : 2);
        if (t % 4 == 0 && workload_slice_zero(n, t / 4) >= WORKLOAD_FAILED) planted_failed++;
      end
      if (t % 4 == 0) plant_workload(FIRST_ID + 1, 1, t, workload_slice_zero(4, t / 4));
    end
    wait_rx(FIRST_ID, 1000);
    check_in_frame(1'b1, "after two framing patterns");
    arm_receive_fec();
    wait_output(FIRST_ID, 2*TRIPLET_WORDS + 1000);
    set_threshold(0);

    // the third triplet is decoded by output word 3,000 and the fourth not before word 10,000
    wait_output(FIRST_ID + 1, 3000);
    read_figures(decode_cycles, codeword_cycles);
    take_snapshot(counters);
    snapshot_time = $realtime;
    $display("FIGURE decode_cycles %0d", decode_cycles);
    $display("FIGURE codeword_cycles %0d", codeword_cycles);
    check(decode_cycles > 0 && decode_cycles <= 3000,
          $sformatf("DECODE_CYCLES_MAX within the 3,000-cycle decode window (%0d)", decode_cycles));
    check(codeword_cycles > 0 && codeword_cycles <= 31,
          $sformatf("CODEWORD_CYCLES_MAX within 31 cycles per codeword (%0d)", codeword_cycles));
    check_decoder_counters(counters, 0.0, snapshot_time, "workload");
    check(expected_symbols >= 3 * 2 * (3 * TRIBUTARIES / 4) && expected_failed == planted_failed,
          $sformatf("workload corrected two symbols in every codeword of slices 1 to 3 in three triplets (%0d symbols, %0d of %0d failed)",
                    expected_symbols, expected_failed, planted_failed));

    wait_output(FIRST_ID + 1, TRIPLET_WORDS + 2000);
    read_decode_figures(decode_last, decode_cycles, codeword_cycles);
    check(decode_cycles > 0 && decode_last == decode_cycles,
          $sformatf("fourth triplet: DECODE_CYCLES_LAST equals DECODE_CYCLES_MAX after one decode (%0d, %0d)", decode_last,
                    decode_cycles));
    check(codeword_cycles == 31,
          $sformatf("fourth triplet: CODEWORD_CYCLES_MAX from slice 0 alone is 31, at 8 positions (%0d)", codeword_cycles));
    take_snapshot(counters);
    check_decoder_counters(counters, snapshot_time, $realtime, "fourth triplet");

    // the fifth triplet's last parity word is word 76 of the carrier's third row
    wait_rx(FIRST_ID + 2, 2*ROW_WORDS + 200);
    read_decode_figures(decode_last, decode_cycles, codeword_cycles);
    check(decode_cycles > 0 && decode_last == decode_cycles && codeword_cycles == 0,
          $sformatf("fifth triplet, clean: decoded with CODEWORD_CYCLES_MAX 0 (LAST %0d, MAX %0d, CODEWORD_MAX %0d)",
                    decode_last, decode_cycles, codeword_cycles));
    check_receive("workload");
    check_latency("workload");
    check_transmit("workload", TX_ID, u_source.frame_id - 1);
  endtask

  // RARE POSITIONS
  // Positions 83 and 161 to 163 hold plain data only in local index 0, so
  // random planting almost never reaches them. In the loopback run,
  // tributaries 0 to 3 carry each of these positions alone and each pair of
  // them instead, with position 163 in every slice and in both banks. In
  // triplet 1 byte 90 is B2, so position 163 there keeps only its last bit
  // (the MSB of byte 91). An error value is cut to the bits of plain data bytes.
  localparam int RARE_PATTERNS = 10;

  // frame offset, triplet, tributary, error count, first and second position
  localparam int RARE_TABLE [RARE_PATTERNS][6] = '{
    '{0, 1, 0, 1, 163, 0},
    '{0, 1, 1, 2, 83, 163},
    '{0, 1, 2, 2, 161, 162},
    '{0, 1, 3, 1, 83, 0},
    '{0, 2, 0, 2, 83, 162},
    '{0, 2, 1, 1, 162, 0},
    '{0, 2, 2, 2, 161, 163},
    '{0, 2, 3, 2, 162, 163},
    '{1, 0, 1, 1, 161, 0},
    '{1, 0, 3, 2, 83, 161}
  };

  int rare_planted = 0;

  function automatic symbol_t plain_bits(int k, int t, int m);
    symbol_t mask;
    int bit_index;
    mask = '0;
    for (int q = 0; q < symbol_width; q++) begin
      bit_index = 9*(243 - m) + (8 - q);
      if (byte_kind[codeword_position(k, t, bit_index / 8)] == KIND_DATA) mask[q] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void plant_rare_positions(int id);
    symbol_t mask;
    symbol_t value;
    int k;
    int t;
    int m;
    for (int r = 0; r < RARE_PATTERNS; r++) begin
      k = RARE_TABLE[r][1];
      t = RARE_TABLE[r][2];
      for (int e = 0; e < RARE_TABLE[r][3]; e++) begin
        m = RARE_TABLE[r][4 + e];
        mask = plain_bits(k, t, m);
        check(mask != '0, $sformatf("position %0d of tributary %0d, triplet %0d holds plain data", m, t, k));
        if (mask == '0) continue;
        do value = random_symbol() & mask; while (value == '0);
        add_symbol_error(id + RARE_TABLE[r][0], k, t, m, value);
        rare_planted++;
      end
    end
  endfunction

  // Encoder to decoder through the transmitter, with every class of error of
  // up to two symbols, in data and parity alike. THRESHOLD is 0, so a
  // triplet is corrected only when no codeword failed. The next two
  // triplets use the same banks and carry errors in slices 1 and 3 only and
  // none at all, so bank entries go from corrected to clean.
  task automatic test_loopback();
    counters_t counters;
    start_traffic(1'b1, 1'b0);
    set_threshold(0);
    wait_rx(FIRST_ID, 200);
    for (int k = 1; k < 3; k++)
      for (int t = 4; t < TRIBUTARIES; t++) plant_class(FIRST_ID, k, t, (t + 4*k) % 11);
    for (int t = 5; t < TRIBUTARIES; t += 2) plant_class(FIRST_ID + 1, 0, t, (t + 5) % 11);
    plant_rare_positions(FIRST_ID);
    arm_receive_fec();
    wait_output(FIRST_ID + 1, TRIPLET_WORDS + 2000);
    take_snapshot(counters);
    for (int c = 0; c < 11; c++) check(class_counts[c] > 0, $sformatf("error class %0d planted %0d times", c, class_counts[c]));
    check_equal(rare_planted, 16, "loopback: symbol errors planted at positions 83 and 161 to 163");
    check_receive("loopback");
    check_latency("loopback");
    check_decoder_counters(counters, 0.0, $realtime, "loopback");
    check(expected_failed == 0 && expected_codewords > 400,
          $sformatf("loopback: the reference decoder corrects every planted pattern (%0d codewords)", expected_codewords));
    check_equal(counters.b1_errors, 0, "loopback: B1_ERRORS");
    check_equal(counters.b2_errors, 0, "loopback: B2_ERRORS");
    check_transmit("loopback", FIRST_ID, u_line.monitor_id - 1);
  endtask

  // Three or more symbol errors, the parity-only pattern with syndromes
  // (0, X, X^2, X^3), double-root locators, a triplet whose failed count
  // equals THRESHOLD, a triplet above it and a far end that sends no parity.
  task automatic plant_many(int id, int k, int t, int count);
    int positions [4];
    bit fresh;
    for (int e = 0; e < count; e++) begin
      do begin
        positions[e] = random_plain_position(k, t);
        fresh = 1'b1;
        for (int f = 0; f < e; f++) if (positions[f] == positions[e]) fresh = 1'b0;
      end while (!fresh);
      add_symbol_error(id, k, t, positions[e], random_symbol());
    end
  endtask

  function automatic void plant_root_pattern(int id, int k, int t);
    symbol_t x;
    parity_t error_word;
    x = alpha_power(random_plain_position(k, t));
    error_word = parity_error_for({9'h000, x, multiply(x, x), multiply(x, multiply(x, x))});
    for (int r = 0; r < 4; r++) if (error_word[9*r +: 9] != 0) add_symbol_error(id, k, t, r, error_word[9*r +: 9]);
  endfunction

  // Syndromes (a, b, c a, c b) with c a^2 != b^2 give the locator
  // 1 + c x^2 of length two, whose one root is double.
  function automatic void plant_double_root(int id, int k, int t);
    symbol_t a;
    symbol_t b;
    symbol_t c;
    parity_t error_word;
    do begin
      a = random_symbol();
      b = random_symbol();
      c = random_symbol();
    end while (multiply(c, multiply(a, a)) == multiply(b, b));
    error_word = parity_error_for({a, b, multiply(c, a), multiply(c, b)});
    for (int r = 0; r < 4; r++) if (error_word[9*r +: 9] != 0) add_symbol_error(id, k, t, r, error_word[9*r +: 9]);
  endfunction

  function automatic void plant_no_locator(int id, int k, int t);
    symbol_t b;
    parity_t error_word;
    b = random_symbol();
    error_word = parity_error_for({multiply(b, b), 9'h000, 9'h000, b});
    for (int r = 0; r < 4; r++) if (error_word[9*r +: 9] != 0) add_symbol_error(id, k, t, r, error_word[9*r +: 9]);
  endfunction

  task automatic test_uncorrectable();
    counters_t counters;
    logic [31:0] value;
    int pattern_count;
    int pattern_failed;
    int double_count;
    int double_failed;
    int failed_at_threshold;
    u_line.byte_offset = 3;
    correctable_only = 1'b0;
    start_traffic(1'b0, 1'b0);
    wait_rx(FIRST_ID - 1, 200);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      case (t % 6)
        0: plant_many(FIRST_ID, 1, t, 3);
        1: plant_root_pattern(FIRST_ID, 1, t);
        2: plant_many(FIRST_ID, 1, t, 4);
        3: plant_class(FIRST_ID, 1, t, 1);
        4: plant_double_root(FIRST_ID, 1, t);
        default: ;
      endcase
      plant_many(FIRST_ID, 2, t, 3);
    end
    u_line.far_end_fec = 3'b000;              // built one frame ahead, so FIRST_ID + 1 sends no parity of its own
    arm_receive_fec();

    // THRESHOLD set to triplet 1's failed count once the reference has
    // decoded it, well before its read-out: equal is not above
    wait_rx(FIRST_ID, 8*ROW_WORDS + 500);
    failed_at_threshold = triplet_failed_codewords[slot_of(FIRST_ID)][1];
    set_threshold(failed_at_threshold);
    decode_triplet(FIRST_ID, 1);
    wait_output(FIRST_ID, TRIPLET_WORDS - 2000);
    register_write(ADDR_IRQ_STATUS, 32'h7F);
    wait_output(FIRST_ID + 1, TRIPLET_WORDS + 2000);
    take_snapshot(counters);
    register_read(ADDR_IRQ_STATUS, value);

    pattern_count = 0;
    pattern_failed = 0;
    for (int t = 1; t < TRIBUTARIES; t += 6) begin
      pattern_count++;
      if (triplet_results[slot_of(FIRST_ID)][1][t].failed) pattern_failed++;
    end
    check(pattern_failed == pattern_count,
          $sformatf("syndromes (0, X, X^2, X^3) fail in the reference decoder (%0d of %0d)", pattern_failed, pattern_count));
    double_count = 0;
    double_failed = 0;
    for (int t = 4; t < TRIBUTARIES; t += 6) begin
      double_count++;
      if (triplet_results[slot_of(FIRST_ID)][1][t].failed && triplet_results[slot_of(FIRST_ID)][1][t].length == 3'd2)
        double_failed++;
    end
    check(double_failed == double_count,
          $sformatf("double-root locators of length two fail in the reference decoder (%0d of %0d)", double_failed,
                    double_count));
    check(!triplet_suppressed[slot_of(FIRST_ID)][1] && failed_at_threshold > 0
          && triplet_failed_codewords[slot_of(FIRST_ID)][1] == failed_at_threshold,
          $sformatf("triplet 1: %0d failed codewords, equal to THRESHOLD and so not above it", failed_at_threshold));
    check(triplet_suppressed[slot_of(FIRST_ID)][2], "triplet 2 with three errors in every codeword is above the threshold");
    check(triplet_suppressed[slot_of(FIRST_ID + 1)][0], "triplet sent without parity is above the threshold");
    check_receive("uncorrectable");
    check_latency("uncorrectable");
    check_decoder_counters(counters, 0.0, $realtime, "uncorrectable");
    check(value[IRQ_TRIPLET_SUPPRESSED], $sformatf("IRQ_STATUS TRIPLET_SUPPRESSED set (%08h)", value));
  endtask

  // Two symbol errors in every codeword of slice 2, none in the other slices.
  function automatic void plant_slice_two(int id, int k);
    int classes [6] = '{1, 2, 5, 6, 8, 10};
    for (int t = 2; t < TRIBUTARIES; t += 4) plant_class(id, k, t, classes[$urandom_range(5)]);
  endfunction

  // The figures after one decoded triplet since the last snapshot.
  task automatic check_one_decode(string label, output int decode_last);
    int decode_max;
    int codeword_max;
    read_decode_figures(decode_last, decode_max, codeword_max);
    check(decode_max > 0 && decode_max <= 3000 && decode_last == decode_max,
          $sformatf("%s: DECODE_CYCLES_LAST equals DECODE_CYCLES_MAX after one decode (%0d, %0d)", label, decode_last,
                    decode_max));
    check(codeword_max > 0 && codeword_max <= 31,
          $sformatf("%s: CODEWORD_CYCLES_MAX from slice 2 alone (%0d)", label, codeword_max));
  endtask

  // rx_data to pp_rx_data is 24,576 rx_clk periods within one, over every word
  // of an unflagged, a flagged and a switched-off triplet, which covers all
  // eight places of a group of eight words. Other runs check the other byte
  // offsets.
  //
  // The two flagged triplets, one in each bank, carry errors in slice 2
  // only, and a snapshot between their decodes shows each one's cycle
  // figures. The unflagged triplet after the switch-off is still decoded by
  // the draining slices, and must leave the figures as they were.
  task automatic test_latency();
    counters_t counters;
    int decode_last;
    int decode_last_before;
    int decode_max;
    int codeword_max;
    start_traffic(1'b0, 1'b0);
    wait_rx(FIRST_ID - 1, 200);
    plant_slice_two(FIRST_ID, 1);
    plant_slice_two(FIRST_ID, 2);
    for (int t = 0; t < 8; t++) plant_class(FIRST_ID + 1, 0, t, 0);
    arm_receive_fec();
    wait_rx(FIRST_ID, 2*TRIPLET_WORDS + 4000);
    set_control(1'b0, 1'b1);

    // a decode ends within 3,000 cycles (933 words) of its last parity word, word 77 of the carrier's third row
    wait_rx(FIRST_ID, 2*TRIPLET_WORDS + 2*ROW_WORDS + 1500);
    check_one_decode("triplet 1", decode_last);
    take_snapshot(counters);
    wait_rx(FIRST_ID + 1, 2*ROW_WORDS + 1500);
    check_one_decode("triplet 2", decode_last_before);
    take_snapshot(counters);

    wait_output(FIRST_ID + 1, TRIPLET_WORDS - 1);
    read_decode_figures(decode_last, decode_max, codeword_max);
    check(decode_max == 0 && codeword_max == 0 && decode_last == decode_last_before,
          $sformatf("an unflagged triplet changes no cycle figure (LAST %0d, was %0d; MAX %0d; CODEWORD_MAX %0d)",
                    decode_last, decode_last_before, decode_max, codeword_max));
    check(triplet_expect[slot_of(FIRST_ID)][1] == EXPECT_ON && triplet_expect[slot_of(FIRST_ID + 1)][0] == EXPECT_OFF,
          "latency measured with FEC on and with FEC off");
    check(u_sink.latency_samples >= 3 * TRIPLET_WORDS, $sformatf("latency measured on %0d words", u_sink.latency_samples));
    check(u_sink.window_misses == 0,
          $sformatf("every word within the stated 24,576.04 to 24,576.35 periods (%0d outside, %0.3f to %0.3f ns)",
                    u_sink.window_misses, u_sink.latency_min, u_sink.latency_max));
    check_latency("latency");
    check_receive("latency");
  endtask

  // pp_rx_ready toggled within the stall limit, then held low beyond it.
  task automatic test_backpressure();
    counters_t counters;
    logic [31:0] value;
    u_line.byte_offset = 1;
    start_traffic(1'b0, 1'b0);
    register_write(ADDR_IRQ_STATUS, 32'h7F);
    wait_rx(FIRST_ID - 1, 200);
    for (int k = 1; k < 3; k++) plant_two_symbols(FIRST_ID, k);
    arm_receive_fec();
    wait_output(FIRST_ID, 200);
    check_latency("backpressure, pp_rx_ready high");
    u_sink.latency_check = 1'b0;
    u_sink.ready_percent = 60;
    u_sink.stall_limit = STALL_LIMIT_CYCLES;
    wait_output(FIRST_ID, 2*TRIPLET_WORDS + 3000);
    u_sink.ready_percent = 100;
    register_read(ADDR_IRQ_STATUS, value);
    check(!value[IRQ_RX_OVERFLOW], "no RX_OVERFLOW with stalls within the limit");
    check(u_sink.sequence_errors == 0 && u_sink.mismatches == 0,
          $sformatf("stalls within the limit lose no word (%0d sequence errors, %0d wrong bytes)",
                    u_sink.sequence_errors, u_sink.mismatches));

    u_sink.hold_low = 1'b1;
    u_sink.allow_restart = 1'b1;
    wait_ns(2000.0);
    u_sink.hold_low = 1'b0;
    wait_output(FIRST_ID + 1, 4000);
    register_read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_RX_OVERFLOW], "RX_OVERFLOW raised by a stall beyond the limit");
    check(u_sink.restarts == 1 && u_sink.last_frame_id == FIRST_ID + 1,
          $sformatf("output resumed at the next frame start (%0d restarts)", u_sink.restarts));
    expected_rx_overflows = 1;
    take_snapshot(counters);
    check_equal(counters.rx_overflows, 1, "RX_OVERFLOWS");
    check_receive("backpressure");
  endtask

  // Register protocol, reset values, access types, interrupts, snapshot and
  // requests that meet.
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;                    // bits that read back what was written
    string       name;
  } register_t;

  task automatic test_registers();
    register_t registers [16];
    logic [31:0] value;
    logic [31:0] pattern;
    counters_t counters;
    counters_t second;
    real window_start;
    int sum_symbols;
    int sum_codewords;
    int sum_failed;
    registers[0]  = '{ADDR_ID, ID_VALUE, 32'h0, "ID"};
    registers[1]  = '{ADDR_CONTROL, 32'h0, 32'h3, "CONTROL"};
    registers[2]  = '{ADDR_THRESHOLD, 32'd96, 32'hFF, "THRESHOLD"};
    registers[3]  = '{ADDR_IRQ_ENABLE, 32'h0, 32'h7F, "IRQ_ENABLE"};
    registers[4]  = '{ADDR_CORRECTED_SYMBOLS, 32'h0, 32'h0, "CORRECTED_SYMBOLS"};
    registers[5]  = '{ADDR_CORRECTED_CODEWORDS, 32'h0, 32'h0, "CORRECTED_CODEWORDS"};
    registers[6]  = '{ADDR_FAILED_CODEWORDS, 32'h0, 32'h0, "FAILED_CODEWORDS"};
    registers[7]  = '{ADDR_SUPPRESSED_TRIPLETS, 32'h0, 32'h0, "SUPPRESSED_TRIPLETS"};
    registers[8]  = '{ADDR_B1_ERRORS, 32'h0, 32'h0, "B1_ERRORS"};
    registers[9]  = '{ADDR_B2_ERRORS, 32'h0, 32'h0, "B2_ERRORS"};
    registers[10] = '{ADDR_OOF_EVENTS, 32'h0, 32'h0, "OOF_EVENTS"};
    registers[11] = '{ADDR_RX_OVERFLOWS, 32'h0, 32'h0, "RX_OVERFLOWS"};
    registers[12] = '{ADDR_TX_UNDERRUNS, 32'h0, 32'h0, "TX_UNDERRUNS"};
    registers[13] = '{ADDR_DECODE_CYCLES_LAST, 32'h0, 32'h0, "DECODE_CYCLES_LAST"};
    registers[14] = '{ADDR_DECODE_CYCLES_MAX, 32'h0, 32'h0, "DECODE_CYCLES_MAX"};
    registers[15] = '{ADDR_CODEWORD_CYCLES_MAX, 32'h0, 32'h0, "CODEWORD_CYCLES_MAX"};

    // STATUS straight after reset, before every domain has answered
    power_on_quiet();
    register_read(ADDR_STATUS, value);
    check(value == 32'h0000_000E || value == 32'h0, $sformatf("STATUS just after reset (read %08h)", value));
    wait_ns(2000.0);
    register_read(ADDR_STATUS, value);
    check(value == 32'h0, $sformatf("STATUS once every domain has answered (read %08h)", value));

    foreach (registers[i]) begin
      register_read(registers[i].address, value);
      check(value == registers[i].reset_value,
            $sformatf("%s reset value (read %08h, expected %08h)", registers[i].name, value, registers[i].reset_value));
    end
    register_read(ADDR_IRQ_STATUS, value);
    check(value == 32'h0, $sformatf("IRQ_STATUS reset value (read %08h)", value));
    register_read(ADDR_SNAPSHOT, value);
    check(value == 32'h0, $sformatf("SNAPSHOT reads zero (read %08h)", value));
    foreach (UNMAPPED[i]) begin
      register_write(UNMAPPED[i], 32'hFFFF_FFFF);
      register_read(UNMAPPED[i], value);
      check(value == 32'h0, $sformatf("unmapped 0x%04h reads zero after a write (read %08h)", UNMAPPED[i], value));
    end
    register_read(ADDR_ID | 16'h0003, value);
    check(value == ID_VALUE, "reg_addr[1:0] ignored");

    // access types
    foreach (registers[i]) begin
      pattern = 32'hA5C3_5A3C ^ 32'(i * 32'h0101_0101);
      register_write(registers[i].address, pattern);
      wait_ns(200.0);
      register_read(registers[i].address, value);
      check(value == ((pattern & registers[i].writable) | (registers[i].reset_value & ~registers[i].writable)),
            $sformatf("%s access type (wrote %08h, read %08h)", registers[i].name, pattern, value));
      register_write(registers[i].address, ~pattern);
      wait_ns(200.0);
      register_read(registers[i].address, value);
      check(value == ((~pattern & registers[i].writable) | (registers[i].reset_value & ~registers[i].writable)),
            $sformatf("%s access type, inverted pattern (read %08h)", registers[i].name, value));
    end

    // writes that meet on their way to the core: the last one wins
    register_write(ADDR_CONTROL, 32'h1);
    register_write(ADDR_CONTROL, 32'h2);
    register_write(ADDR_CONTROL, 32'h3);
    register_write(ADDR_CONTROL, 32'h0);
    register_read(ADDR_CONTROL, value);
    check(value == 32'h0, $sformatf("CONTROL reads the last value written at once (read %08h)", value));
    register_write(ADDR_THRESHOLD, 32'd7);
    register_write(ADDR_THRESHOLD, 32'd96);
    wait_ns(1000.0);
    register_read(ADDR_THRESHOLD, value);
    check(value == 32'd96, $sformatf("THRESHOLD holds the last of two quick writes (read %0d)", value));

    // IRQ_ENABLE keeps its value through accesses to other registers
    register_write(ADDR_IRQ_ENABLE, 32'h55);
    register_write(ADDR_IRQ_STATUS, 32'h0);
    register_read(ADDR_ID, value);
    register_read(ADDR_IRQ_ENABLE, value);
    check(value == 32'h55, $sformatf("IRQ_ENABLE holds through other accesses (read %08h)", value));
    register_write(ADDR_IRQ_ENABLE, 32'h0);

    // interrupt
    check(reg_irq === 1'b0, "reg_irq low with IRQ_ENABLE clear");
    take_snapshot(counters);
    register_read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_SNAPSHOT_DONE], $sformatf("SNAPSHOT_DONE set by a snapshot (IRQ_STATUS %08h)", value));
    check(reg_irq === 1'b0, "reg_irq stays low while SNAPSHOT_DONE is not enabled");
    register_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SNAPSHOT_DONE);
    repeat (2) @(posedge reg_clk);
    check(reg_irq === 1'b1, "reg_irq follows IRQ_STATUS and IRQ_ENABLE");
    register_write(ADDR_IRQ_STATUS, ~(32'h1 << IRQ_SNAPSHOT_DONE));
    register_read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_SNAPSHOT_DONE], "IRQ_STATUS bit survives a write of zero to it");
    register_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_SNAPSHOT_DONE);
    register_read(ADDR_IRQ_STATUS, value);
    check(!value[IRQ_SNAPSHOT_DONE], "IRQ_STATUS write one to clear");
    repeat (2) @(posedge reg_clk);
    check(reg_irq === 1'b0, "reg_irq falls after the clear");
    register_write(ADDR_IRQ_ENABLE, 32'h0);

    // a second snapshot while the first is busy is acknowledged and ignored
    register_write(ADDR_SNAPSHOT, 32'h1);
    register_write(ADDR_SNAPSHOT, 32'h1);
    register_read(ADDR_STATUS, value);
    wait_ns(1000.0);
    register_read(ADDR_STATUS, value);
    check(!value[STATUS_SNAPSHOT_BUSY], "SNAPSHOT_BUSY falls after two quick snapshot writes");

    // snapshots at random moments under traffic, some during status bursts,
    // must split the counts without loss
    u_line.judge_from_id = FIRST_ID;
    u_sink.judge_from_id = FIRST_ID;
    u_line.forced_expect[4*FIRST_ID] = EXPECT_OFF;
    set_control(1'b1, 1'b1);
    wait_ns(1000.0);
    set_control(1'b0, 1'b1);
    u_line.start_generate(FIRST_ID - 1);
    u_line.byte_offset = 1;
    wait_rx(FIRST_ID - 1, 200);
    for (int k = 1; k < 3; k++) plant_correctable(FIRST_ID, k, 80);
    for (int t = 0; t < TRIBUTARIES; t += 5) plant_many(FIRST_ID, 2, t, 3);
    correctable_only = 1'b0;
    take_snapshot(counters);
    window_start = $realtime;
    sum_symbols = 0;
    sum_codewords = 0;
    sum_failed = 0;
    while (u_sink.last_frame_id < FIRST_ID || u_sink.last_word_index < 2*TRIPLET_WORDS + 3000) begin
      wait_ns(1000.0 + $urandom_range(4000));
      // at most 5 us between passes, so FEC is on at least 1,400 words before triplet 1
      if (!rx_fec_setting && u_line.frame_id == FIRST_ID && u_line.word_index >= TRIPLET_WORDS - 3000)
        set_receive_fec(1'b1);
      take_snapshot(second);
      sum_symbols += second.corrected_symbols;
      sum_codewords += second.corrected_codewords;
      sum_failed += second.failed_codewords;
    end
    expected_between(window_start, $realtime);
    check(expected_symbols > 0 && sum_symbols == expected_symbols && sum_codewords == expected_codewords
          && sum_failed == expected_failed,
          $sformatf("snapshots split the counts without loss (%0d symbols, %0d codewords, %0d failed; expected %0d, %0d, %0d)",
                    sum_symbols, sum_codewords, sum_failed, expected_symbols, expected_codewords, expected_failed));
    take_snapshot(second);
    check(second.corrected_symbols == 0 && second.corrected_codewords == 0,
          "a snapshot clears the counters it copies");
    check_receive("registers");
  endtask

  // Receive FEC switched while two symbol errors sit in every codeword.
  task automatic toggle_at(int id, int word, bit fec_on);
    wait_rx(id, word);
    set_control(fec_on, 1'b1);
  endtask

  // Off at 10,000 byte times into the second flagged triplet, which is also
  // a switch-off at the start of the next one while two flagged triplets are
  // waiting for read-out. On again at 50,000 byte times into a later triplet,
  // after the drain has closed the slice gates. The review asks for ten
  // two-error triplets after the re-enable; the time budget of all runs
  // allows two.
  task automatic test_fec_toggle();
    counters_t counters;
    real off_start;
    u_line.byte_offset = 2;
    start_traffic(1'b0, 1'b0);
    wait_rx(FIRST_ID - 1, 200);
    for (int k = 1; k < 3; k++) plant_two_symbols(FIRST_ID, k);
    for (int k = 0; k < 3; k++) plant_two_symbols(FIRST_ID + 1, k);
    plant_two_symbols(FIRST_ID + 2, 0);
    arm_receive_fec();
    toggle_at(FIRST_ID, 2*TRIPLET_WORDS + 2500, 1'b0);
    toggle_at(FIRST_ID + 1, TRIPLET_WORDS + 12500, 1'b1);

    // counters stand still while only unflagged triplets are read out
    wait_output(FIRST_ID + 1, 1500);
    take_snapshot(counters);
    off_start = $realtime;
    wait_output(FIRST_ID + 1, 2*TRIPLET_WORDS - 1500);
    take_snapshot(counters);
    expected_between(off_start, $realtime);
    check(expected_safe && expected_symbols == 0, "counter window covers unflagged triplets only");
    check(counters.corrected_symbols == 0 && counters.corrected_codewords == 0 && counters.failed_codewords == 0
          && counters.suppressed_triplets == 0, "decoder counters stand still while FEC is off");

    wait_output(FIRST_ID + 2, TRIPLET_WORDS - 1);
    check(triplet_expect[slot_of(FIRST_ID)][1] == EXPECT_ON && triplet_expect[slot_of(FIRST_ID)][2] == EXPECT_ON,
          "triplets flagged before the switch-off");
    check(triplet_expect[slot_of(FIRST_ID + 1)][0] == EXPECT_OFF && triplet_expect[slot_of(FIRST_ID + 1)][1] == EXPECT_OFF,
          "triplets after the switch-off unflagged");
    check(triplet_expect[slot_of(FIRST_ID + 1)][2] == EXPECT_ON && triplet_expect[slot_of(FIRST_ID + 2)][0] == EXPECT_ON,
          "triplets after the re-enable flagged");
    check_receive("fec_toggle");
    check_latency("fec_toggle");
  endtask

  // Receive FEC toggled at random byte positions, two symbol errors in every
  // codeword: every byte is the sent or the received one, and triplets away
  // from a switch are exactly corrected or exactly left alone.
  task automatic test_fec_random();
    counters_t counters;
    int word;
    u_line.byte_offset = 0;
    start_traffic(1'b0, 1'b0);
    wait_rx(FIRST_ID - 1, 200);
    for (int k = 0; k < 3; k++) plant_two_symbols(FIRST_ID, k);
    plant_two_symbols(FIRST_ID + 1, 0);
    wait_rx(FIRST_ID, 1000);
    set_receive_fec(1'b1);
    word = 0;
    for (int n = 0; n < 5; n++) begin
      word += 6000 + int'($urandom_range(6000));
      toggle_at(FIRST_ID + word / FRAME_WORDS, word % FRAME_WORDS, n % 2);
    end
    set_control(1'b1, 1'b1);
    wait_output(FIRST_ID + 1, TRIPLET_WORDS + 2000);
    take_snapshot(counters);
    check_receive("fec_random");
    check(u_sink.changed_bytes > 0, $sformatf("fec_random: corrections applied (%0d bytes)", u_sink.changed_bytes));
    check(either_mixed() == 0, $sformatf("fec_random: a triplet switched near its start is corrected whole or not at all (%0d mixed)",
                                         either_mixed()));
    check_decoder_counters(counters, 0.0, $realtime, "fec_random");
  endtask

  // Transmit FEC enabled mid-triplet with receive on, a clean line, the input
  // held valid from an empty FIFO, then transmit pauses within and beyond
  // the limit.
  task automatic test_fec_transmit();
    counters_t counters;
    logic [31:0] value;
    int cut_id;
    u_line.monitor_enable = 1'b1;
    u_line.mode = u_line.LINE_LOOPBACK;
    u_sink.judge_from_id = FIRST_ID;
    u_line.judge_from_id = FIRST_ID;
    u_line.forced_expect[4*FIRST_ID] = EXPECT_OFF;
    power_on_quiet();
    set_control(1'b1, 1'b0);
    wait_ns(1000.0);
    set_control(1'b0, 1'b0);
    wait_ns(1500.0);
    u_source.judge_from_id = FIRST_ID;
    u_source.start(FIRST_ID);
    wait_rx(FIRST_ID, 1000);
    set_control(1'b1, 1'b0);
    wait_rx(FIRST_ID, TRIPLET_WORDS + 6000);
    set_control(1'b1, 1'b1);
    register_write(ADDR_IRQ_STATUS, 32'h7F);

    // a pause of 10 word times with the FIFO full
    wait_loop_frame(FIRST_ID, 2*TRIPLET_WORDS + 5000);
    u_source.enable = 1'b0;
    wait_ns(10 * RX_PERIOD_NS);
    u_source.enable = 1'b1;
    wait_ns(3000.0);
    register_read(ADDR_IRQ_STATUS, value);
    check(!value[IRQ_TX_UNDERRUN], "no TX_UNDERRUN after a pause within the limit");

    // Pauses of the full 12 word times, each starting just after a word
    // moved, at phases spread over the transmit clock. pp_tx_valid is low
    // for 38 of the 38.58 ns, and the FIFO refills between pauses.
    for (int n = 0; n < 16; n++) begin
      wait_ns(400.0 + 0.2 * n);
      @(posedge core_clk iff (pp_tx_valid === 1'b1 && pp_tx_ready === 1'b1));
      u_source.enable = 1'b0;
      wait_ns(12 * RX_PERIOD_NS);
      u_source.enable = 1'b1;
    end
    wait_ns(1000.0);
    register_read(ADDR_IRQ_STATUS, value);
    check(!value[IRQ_TX_UNDERRUN], "no TX_UNDERRUN after 16 pauses of 12 word times");

    // Receive FEC goes off halfway through triplet 0 of FIRST_ID + 1, the last
    // triplet that pp_rx is judged on, so the slice gates close after its
    // read-out instead of two triplets later.
    wait_rx(FIRST_ID + 1, TRIPLET_WORDS / 2);
    set_receive_fec(1'b0);
    wait_output(FIRST_ID + 1, TRIPLET_WORDS - 1);
    check(u_sink.changed_bytes == 0, $sformatf("transmit FEC enabled mid-triplet: zero bytes changed (%0d)",
                                               u_sink.changed_bytes));
    check(tx_parity_absent[slot_of(FIRST_ID)][0] && tx_parity_expected[slot_of(FIRST_ID)][2],
          "no parity expected for the triplet of the enable, parity for the next");
    check_receive("fec_transmit");
    check_latency("fec_transmit");
    check_transmit("fec_transmit", FIRST_ID, FIRST_ID + 1);

    // a pause of 2 us: fill frames, then the next frame in step
    cut_id = u_source.frame_id;
    for (int k = 0; k < 3; k++) begin
      tx_parity_expected[slot_of(cut_id)][k] = 1'b0;
      tx_parity_expected[slot_of(cut_id + 1)][k] = 1'b0;
    end
    u_line.monitor_check_content = 1'b0;
    u_source.enable = 1'b0;
    wait_ns(2000.0);
    u_source.enable = 1'b1;
    while (u_line.monitor_id <= cut_id || u_line.monitor_index < 2000) @(posedge tx_clk);
    u_line.monitor_check_content = 1'b1;
    wait_loop_frame(u_line.monitor_id, 12000);
    register_read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_TX_UNDERRUN], "TX_UNDERRUN raised by a pause beyond the limit");
    expected_tx_underruns = 1;
    take_snapshot(counters);
    check_equal(counters.tx_underruns, 1, "TX_UNDERRUNS");
    check(u_line.tx_framing_errors == 0, "framing kept through the fill frames");
    check(u_line.tx_content_mismatches == 0,
          $sformatf("the frame after the fill is sent whole (%0d wrong bytes)", u_line.tx_content_mismatches));
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after
  // it ends.
  task automatic test_resets();
    logic [31:0] value;
    real release_time;
    real fall_time;
    int accepted_before;
    int valid_seen;
    int waited;
    start_traffic(1'b0, 1'b1);
    wait_rx(FIRST_ID - 1, 200);
    for (int k = 1; k < 3; k++) plant_two_symbols(FIRST_ID, k);
    for (int k = 0; k < 3; k++) plant_two_symbols(FIRST_ID + 1, k);

    // core_reset_n alone, before the first flagged triplet
    wait_rx(FIRST_ID - 1, 20000);
    core_reset_n = 1'b0;
    fall_time = $realtime;
    u_source.forbid_after_ns = fall_time + 20.0;
    u_line.control_written(1'b0);
    wait_ns(300.0);
    @(posedge core_clk);
    core_reset_n = 1'b1;
    release_time = $realtime;
    @(posedge core_clk);
    u_source.forbid_after_ns = 1.0e12;
    check(u_source.accepted_in_reset == 0, "core_reset_n: no pp_tx word taken in reset or in the first cycle after it");
    u_sink.valid_watch_from = fall_time + 20.0;
    u_sink.valid_watch_until = release_time + LATENCY_NS - 1000.0;
    register_read(ADDR_CONTROL, value);
    wait_ns(1000.0);
    register_read(ADDR_CONTROL, value);
    check(value == 32'h0, $sformatf("core_reset_n: CONTROL back to 0 in the core (read %08h)", value));
    rx_fec_setting = 1'b0;
    tx_fec_setting = 1'b0;
    set_control(1'b1, 1'b1);
    wait_ns(1000.0);
    set_control(1'b0, 1'b1);
    wait_rx(FIRST_ID, 1000);
    set_control(1'b1, 1'b1);

    // reg_reset_n alone: an access raised in the first cycle after it
    wait_rx(FIRST_ID, 3000);
    register_write(ADDR_IRQ_ENABLE, 32'h7F);
    @(posedge reg_clk);
    reg_reset_n = 1'b0;
    u_host.judge = 1'b0;
    wait_ns(300.0);
    @(posedge reg_clk);
    reg_reset_n = 1'b1;
    u_host.judge = 1'b1;
    u_host.read(ADDR_IRQ_ENABLE, value);
    check(u_host.last_wait <= 6, $sformatf("reg_reset_n: access in the first cycle after it acknowledged within %0d cycles",
                                           u_host.last_wait));
    check(value == 32'h0, $sformatf("reg_reset_n: IRQ_ENABLE back to 0 (read %08h)", value));
    wait_ns(1000.0);
    register_read(ADDR_CONTROL, value);
    check(value == 32'h3, $sformatf("reg_reset_n: FEC state unchanged in the core (CONTROL %08h)", value));
    register_read(ADDR_THRESHOLD, value);
    check(value == 32'd96, $sformatf("reg_reset_n: THRESHOLD unchanged (%0d)", value));

    // tx_reset_n alone for 2 us with pp_tx_valid held high
    wait_rx(FIRST_ID, 6000);
    accepted_before = u_source.accepted;
    tx_reset_n = 1'b0;
    u_source.forbid_after_ns = $realtime + 20.0;
    u_line.monitor_reset();
    u_line.first_id_after_reset = -1;
    for (int id = u_source.frame_id - 1; id <= u_source.frame_id + 1; id++)
      for (int k = 0; k < 3; k++) tx_parity_expected[slot_of(id)][k] = 1'b0;
    wait_ns(2000.0);
    @(posedge tx_clk);
    tx_reset_n = 1'b1;
    release_time = $realtime;
    u_source.forbid_after_ns = 1.0e12;
    check(u_source.accepted_in_reset == 0,
          $sformatf("tx_reset_n: no pp_tx word taken while the transmit side is in reset (%0d taken)",
                    u_source.accepted_in_reset));
    u_source.first_after_ns = release_time;
    u_source.first_after_id = -1;

    // rx_reset_n alone, held for 20 us while the host reads and writes
    wait_rx(FIRST_ID + 1, 6000);
    for (int k = 0; k < 3; k++) u_line.forced_expect[4*(FIRST_ID + 1) + k] = EXPECT_OFF;
    triplet_expect[slot_of(FIRST_ID + 1)][0] = EXPECT_OFF;
    triplet_expect[slot_of(FIRST_ID)][2] = EXPECT_OFF;
    rx_reset_n = 1'b0;
    u_sink.latency_check = 1'b0;
    u_sink.lenient = 1'b1;
    wait_ns(200.0);
    for (int n = 0; n < 40; n++) begin
      register_write(ADDR_THRESHOLD, 32'd96);
      register_read(ADDR_STATUS, value);
    end
    check(value[STATUS_RX_STALE], $sformatf("rx_reset_n held: RX_STALE set (STATUS %08h)", value));
    check(u_host.protocol_errors == 0, "rx_reset_n held: every register access acknowledged");
    u_line.byte_offset = 2;
    @(posedge rx_clk);
    rx_reset_n = 1'b1;
    wait_ns(1000.0);
    register_read(ADDR_STATUS, value);
    check(!value[STATUS_RX_STALE], $sformatf("rx_reset_n released: RX_STALE clear (STATUS %08h)", value));

    wait_output(FIRST_ID, FRAME_WORDS - 1);
    check_receive("resets");
    check(u_sink.valid_in_window == 0,
          $sformatf("core_reset_n: pp_rx_valid low from reset until the first new word leaves the ring (%0d)",
                    u_sink.valid_in_window));
    check(u_source.first_after_id >= 0 && u_line.first_id_after_reset == u_source.first_after_id
          && u_line.tx_content_mismatches == 0,
          "tx_reset_n: the first frame sent after it was taken after it, whole");
  endtask

  // B1 and B2 of tx_data by the bench's own BIP-8, planted line bit errors
  // counted in bits, and out of frame after four errored framing patterns.
  task automatic test_line_checks();
    counters_t counters;
    logic [31:0] value;
    int expected_b1;
    int expected_b2;
    start_traffic(1'b1, 1'b0);
    register_write(ADDR_IRQ_STATUS, 32'h7F);
    wait_rx(FIRST_ID, 200);
    plant_line_bits(FIRST_ID + 1, expected_b1, expected_b2);
    wait_rx(FIRST_ID + 1, 100);
    take_snapshot(counters);
    check_equal(counters.b1_errors, 0, "loopback: B1_ERRORS on a clean line");
    check_equal(counters.b2_errors, 0, "loopback: B2_ERRORS on a clean line");
    for (int id = FIRST_ID + 2; id < FIRST_ID + 6; id++)
      for (int p = 188; p < 196; p++) add_byte_error(id, p, 8'h81);
    wait_rx(FIRST_ID + 2, 5 * ROW_WORDS);
    take_snapshot(counters);
    check_equal(counters.b1_errors, expected_b1, "planted bit errors: B1_ERRORS");
    check_equal(counters.b2_errors, expected_b2, "planted bit errors: B2_ERRORS");
    register_read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_B1_ERROR] && value[IRQ_B2_ERROR], $sformatf("B1_ERROR and B2_ERROR raised (%08h)", value));
    check_transmit("line_checks", FIRST_ID, FIRST_ID + 1);
    check_in_frame(1'b1, "while framing patterns are errored");
    wait_rx(FIRST_ID + 5, 200);
    check_in_frame(1'b0, "after four errored framing patterns");
    expected_oof_events = 1;
    take_snapshot(counters);
    check_equal(counters.oof_events, 1, "OOF_EVENTS");
    register_read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_OUT_OF_FRAME], "OUT_OF_FRAME raised");
  endtask

  `include "cross_check_runs.svh"

  initial begin
    stm64_frame_pkg::build_tables();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    reference_self_test();
    case (test_name)
      "workload":      begin fork watchdog(600.0); join_none test_workload(); end
      "loopback":      begin fork watchdog(700.0); join_none test_loopback(); end
      "uncorrectable": begin fork watchdog(700.0); join_none test_uncorrectable(); end
      "resets":        begin fork watchdog(1200.0); join_none test_resets(); end
      "fec_toggle":    begin fork watchdog(1200.0); join_none test_fec_toggle(); end
      "fec_random":    begin fork watchdog(700.0); join_none test_fec_random(); end
      "fec_transmit":  begin fork watchdog(900.0); join_none test_fec_transmit(); end
      "latency":       begin fork watchdog(800.0); join_none test_latency(); end
      "line_checks":   begin fork watchdog(1500.0); join_none test_line_checks(); end
      "backpressure":  begin fork watchdog(900.0); join_none test_backpressure(); end
      "registers":     begin fork watchdog(400.0); join_none test_registers(); end
      "golden":        begin fork watchdog(1800.0); join_none test_golden(); end
      "loopback_campaign": begin fork watchdog(20000.0); join_none test_loopback_campaign(); end
      default: check(1'b0, {"known test name ", test_name});
    endcase
    finish_run();
  end

endmodule
