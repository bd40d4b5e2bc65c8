diff -ruN a/tb/pp_sink.sv b/tb/pp_sink.sv
--- a/tb/pp_sink.sv
+++ b/tb/pp_sink.sv
@@ -53,6 +53,12 @@
   int  last_frame_id = -1;
   int  last_word_index = -1;
   real first_word_time = 0.0;
+  // Frame starts marked away from a pause in the stream (more than 100 ns
+  // between two words) whose word 97 holds no known frame number.
+  int  stray_marks = 0;
+  int  since_pause = 0;
+  real last_arrival = 0.0;
+  bit  mark_after_pause = 1'b0;
 
   function automatic void clear_results();
     words_checked = 0;
@@ -112,6 +118,10 @@
   function automatic void take_word(logic [31:0] word, logic frame_flag, real arrival);
     int id;
     words++;
+    if (arrival - last_arrival > 100.0) since_pause = 0;
+    else since_pause++;
+    last_arrival = arrival;
+    if (frame_flag) mark_after_pause = since_pause <= 8;
     if (frame_flag) begin
       if (word_index >= 0 && word_index != FRAME_WORDS - 1 && allow_restart) begin
         allow_restart = 1'b0;
@@ -142,6 +152,7 @@
     if (word_index == 97) begin
       id = int'(word);
       if (clean_owner[slot_of(id)] != id) begin
+        if (!mark_after_pause) stray_marks++;
         if (last_frame_id >= judge_from_id && !lenient) unknown_frames++;
         if (unknown_frames <= 3) $display("[%0t] pp_rx: frame with unknown number %0d", $time, id);
         word_index = -1;
diff -ruN a/tb/pp_source.sv b/tb/pp_source.sv
--- a/tb/pp_source.sv
+++ b/tb/pp_source.sv
@@ -15,6 +15,7 @@
   real forbid_after_ns = 1.0e12;              // the transmit side is in reset from here
   real first_after_ns = 1.0e12;
   int  first_after_id = -1;                   // first frame whose word 0 moved after first_after_ns
+  bit  framing_zero = 1'b0;                   // A1 and A2 positions sent as zeros instead of junk
 
   // TRANSMIT EXPECTATIONS
   bit  tx_fec_on = 1'b0;
@@ -45,14 +46,25 @@
     enable = 1'b1;
   endfunction
 
-  // Bytes that the transmitter replaces (B1, B2, parity) are sent as junk,
-  // so that a missing insertion shows at the far end.
+  // Bytes that the transmitter replaces (A1, A2, B1, B2, parity) are sent
+  // as junk, so that a missing insertion, or one made after the parity was
+  // computed, shows at the far end. Junk at A1 and A2 is neither 0xF6 nor 0x28.
+  function automatic logic [7:0] framing_junk(int p);
+    logic [7:0] value;
+    if (framing_zero) return 8'h00;
+    value = junk_byte(p);
+    if (value == A1 || value == A2) value = ~value;
+    return value;
+  endfunction
+
   function automatic logic [31:0] word_at(int id, int index);
     logic [31:0] word;
     int p;
     for (int lane = 0; lane < 4; lane++) begin
       p = 4*index + lane;
-      if (byte_kind[p] == KIND_B1 || byte_kind[p] == KIND_B2 || byte_kind[p] == KIND_PARITY)
+      if (p < 384)
+        word[31 - 8*lane -: 8] = framing_junk(p);
+      else if (byte_kind[p] == KIND_B1 || byte_kind[p] == KIND_B2 || byte_kind[p] == KIND_PARITY)
         word[31 - 8*lane -: 8] = junk_byte(p);
       else
         word[31 - 8*lane -: 8] = clean_store[slot_of(id)][p];
diff -ruN a/tb/vouvray_fec_tb.sv b/tb/vouvray_fec_tb.sv
--- a/tb/vouvray_fec_tb.sv
+++ b/tb/vouvray_fec_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [15:0] ADDR_DECODE_CYCLES_MAX   = 16'h0054;
   localparam logic [15:0] ADDR_CODEWORD_CYCLES_MAX = 16'h0058;
 
-  localparam logic [31:0] ID_VALUE = 32'h5646_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5646_0102;
 
   localparam int STATUS_RX_IN_FRAME    = 0;
   localparam int STATUS_RX_STALE       = 1;
@@ -89,6 +89,10 @@
     end
   end
 
+  // A run stops rx_clk by setting rx_clk_stop_ns: the clock then stays low
+  // that much longer after its next low phase.
+  real  rx_clk_stop_ns = 0.0;
+
   initial begin
     #0.437;
     forever begin
@@ -96,6 +100,10 @@
       #1.607;
       rx_clk = 1'b0;
       #1.608;
+      if (rx_clk_stop_ns > 0.0) begin
+        #(rx_clk_stop_ns);
+        rx_clk_stop_ns = 0.0;
+      end
     end
   end
 
@@ -1337,10 +1345,13 @@
 
   // Receive FEC toggled at random byte positions, two symbol errors in every
   // codeword: every byte is the sent or the received one, and triplets away
-  // from a switch are exactly corrected or exactly left alone.
+  // from a switch are exactly corrected or exactly left alone. The last
+  // switch falls in frame FIRST_ID + 1 at the latest, so the run goes on
+  // with the receive clock gaps from frame FIRST_ID + 2.
   task automatic test_fec_random();
     counters_t counters;
     int word;
+    real snapshot_time;
     u_line.byte_offset = 0;
     start_traffic(1'b0, 1'b0);
     wait_rx(FIRST_ID - 1, 200);
@@ -1354,22 +1365,35 @@
       toggle_at(FIRST_ID + word / FRAME_WORDS, word % FRAME_WORDS, n % 2);
     end
     set_control(1'b1, 1'b1);
+
+    // Planted after the last switch so that the switch positions stay as
+    // drawn, and before frame FIRST_ID + 2 goes on the line.
+    expect_clock_gaps(FIRST_ID + 2);
+    plant_clock_gaps(FIRST_ID + 2);
+
     wait_output(FIRST_ID + 1, TRIPLET_WORDS + 2000);
     take_snapshot(counters);
+    snapshot_time = $realtime;
     check_receive("fec_random");
     check(u_sink.changed_bytes > 0, $sformatf("fec_random: corrections applied (%0d bytes)", u_sink.changed_bytes));
     check(either_mixed() == 0, $sformatf("fec_random: a triplet switched near its start is corrected whole or not at all (%0d mixed)",
                                          either_mixed()));
-    check_decoder_counters(counters, 0.0, $realtime, "fec_random");
+    check_decoder_counters(counters, 0.0, snapshot_time, "fec_random");
+
+    // receive clock gaps
+    set_control(1'b1, 1'b0);
+    run_clock_gaps(FIRST_ID + 2, snapshot_time);
   endtask
 
   // Transmit FEC enabled mid-triplet with receive on, a clean line, the input
   // held valid from an empty FIFO, then transmit pauses within and beyond
-  // the limit.
+  // the limit. The pointer processor sends zeros at A1 and A2, and the
+  // parity of triplet 0 of FIRST_ID + 1 must cover A1 and A2 as sent.
   task automatic test_fec_transmit();
     counters_t counters;
     logic [31:0] value;
     int cut_id;
+    u_source.framing_zero = 1'b1;
     u_line.monitor_enable = 1'b1;
     u_line.mode = u_line.LINE_LOOPBACK;
     u_sink.judge_from_id = FIRST_ID;
@@ -1416,6 +1440,7 @@
     // read-out instead of two triplets later.
     wait_rx(FIRST_ID + 1, TRIPLET_WORDS / 2);
     set_receive_fec(1'b0);
+    check_framing_parity(FIRST_ID + 1);
     wait_output(FIRST_ID + 1, TRIPLET_WORDS - 1);
     check(u_sink.changed_bytes == 0, $sformatf("transmit FEC enabled mid-triplet: zero bytes changed (%0d)",
                                                u_sink.changed_bytes));
@@ -1734,8 +1759,8 @@
     register_read(ADDR_IRQ_STATUS, value);
     check(value == REGAINED && reg_irq === 1'b1, $sformatf("a write of 0 to bit 7 leaves FRAME_REGAINED set (IRQ_STATUS %08h)", value));
     register_read(ADDR_ID, value);
-    check(value == ID_VALUE && value[31:16] == 16'h5646 && value[15:8] == 8'h01 && value[7:0] == 8'h01,
-          $sformatf("ID reads release 1.1, DEVICE 0x5646, MAJOR 1, MINOR 1 (read %08h)", value));
+    check(value == ID_VALUE && value[31:16] == 16'h5646 && value[15:8] == 8'h01 && value[7:0] == 8'h02,
+          $sformatf("ID reads release 1.2, DEVICE 0x5646, MAJOR 1, MINOR 2 (read %08h)", value));
 
     // core_reset_n and tx_reset_n alone with the bit set
     u_sink.lenient = 1'b1;
@@ -1930,6 +1955,211 @@
           $sformatf("reg_reset_n across a loss and a regain: RX_IN_FRAME 1 and RX_STALE 0 after that answer (STATUS %08h)", status));
   endtask
 
+  // TRANSMIT PARITY OVER A1 AND A2
+  // With framing_zero set, the pointer processor sends zeros at row 0
+  // columns 0 to 383. The line carries A1 = 0xF6 and A2 = 0x28 there, so the
+  // parity inserted for triplet 0 of frame id must be that of the codewords
+  // with those bytes, as the monitor descrambled them from tx_data. The
+  // parity of the codewords with the pointer processor's zeros is computed
+  // too, to show which one the block inserted. Triplet 0 of frame id must be
+  // sent with transmit FEC on.
+  task automatic check_framing_parity(int id);
+    int slot;
+    int next_slot;
+    int line_right;
+    int over_sent;
+    data_bits_t data;
+    parity_t inserted;
+    // triplet 0's last parity word is word 144 of row 5
+    wait_loop_frame(id, 5*ROW_WORDS + 200);
+    slot = slot_of(id);
+    next_slot = slot_of(id + 1);
+    line_right = 0;
+    over_sent = 0;
+    for (int t = 0; t < TRIBUTARIES; t++) begin
+      data = clean_data(slot, 0, t);
+      inserted = group_parity(u_line.clean_group(slot, next_slot, 0, t), t);
+      if (inserted == encode(data)) line_right++;
+      data[DATA_BITS - 1 -: 16] = 16'h0000;
+      if (inserted == encode(data)) over_sent++;
+    end
+    check(u_line.monitor_id == id && clean_store[slot][0] == A1 && clean_store[slot][191] == A1
+          && clean_store[slot][192] == A2 && clean_store[slot][383] == A2 && tx_parity_expected[slot][0],
+          $sformatf("tx_framing: frame %0d seen on tx_data with A1 and A2, its triplet 0 sent with FEC on", id));
+    check(line_right == TRIBUTARIES,
+          $sformatf("tx_framing: parity of triplet 0 computed over A1 and A2 as on the line (%0d of %0d codewords; %0d computed over the pointer processor's zeros)",
+                    line_right, TRIBUTARIES, over_sent));
+    check(u_line.tx_parity_checked[slot][0] && u_line.tx_parity_bad[slot][0] == 0,
+          $sformatf("tx_framing: every codeword of triplet 0 has zero syndromes on tx_data (%0d bad)", u_line.tx_parity_bad[slot][0]));
+    check(u_line.tx_content_mismatches == 0 && u_line.tx_framing_errors == 0,
+          $sformatf("tx_framing: tx_data carries A1, A2 and what pp_tx sent elsewhere (%0d wrong bytes, %0d framing errors)",
+                    u_line.tx_content_mismatches, u_line.tx_framing_errors));
+  endtask
+
+  // Directed run: transmit FEC on from power-on, receive line idle. The
+  // fec_transmit run makes the same checks on frame FIRST_ID + 1.
+  task automatic test_tx_framing();
+    u_source.framing_zero = 1'b1;
+    u_line.monitor_enable = 1'b1;
+    power_on();
+    wait_ns(1500.0);
+    u_source.judge_from_id = TX_ID;
+    u_source.start(TX_ID);
+    check_framing_parity(TX_ID);
+  endtask
+
+  // RECEIVE CLOCK GAPS
+  // rx_clk stops in frame, with receive FEC on (CONTROL = 0x1) and one
+  // symbol error in 30% of the codewords of every triplet from frame B on.
+  // A gap discards the triplet in progress and the triplet whose parity it
+  // carries, and nothing more:
+  //
+  // - frame F = B + 1, gap of 437 ns at word 4,321 (triplet 0):
+  //   triplet 2 of B and triplet 0 of F discarded, triplets 1 and 2 of F
+  //   corrected and counted;
+  // - frame G = B + 2, gap of 61 ns at word 15,555 (triplet 1):
+  //   triplets 0 and 1 of G discarded, triplet 2 of G corrected and counted.
+  //
+  // rx_data carries the next word of the line after each gap. Then
+  // rx_reset_n for 1 us in frame R = B + 3: the receive line's counter
+  // restarts at word 0, and the core must mark pp_rx_frame only at that word
+  // and at the line's frame starts, none at its old frame boundaries.
+  //
+  // Triplet 1 of B must be flagged, and the errors planted before frame B
+  // goes on the line. The scenario ends the run, because the sink is lenient
+  // after rx_reset_n.
+  task automatic stop_rx_clock(real duration);
+    rx_clk_stop_ns = duration;
+    wait_ns(duration + 10.0);
+  endtask
+
+  function automatic void expect_clock_gaps(int base);
+    int f;
+    int g;
+    int r;
+    f = base + 1;
+    g = base + 2;
+    r = base + 3;
+    u_line.forced_expect[4*(f - 1) + 2] = EXPECT_OFF;
+    u_line.forced_expect[4*f] = EXPECT_OFF;
+    u_line.forced_expect[4*g] = EXPECT_OFF;
+    u_line.forced_expect[4*g + 1] = EXPECT_OFF;
+    u_line.forced_expect[4*r] = EXPECT_OFF;   // cut by rx_reset_n, read out before it
+    u_line.forced_expect[4*r + 1] = EXPECT_IGNORE;
+    u_line.forced_expect[4*r + 2] = EXPECT_IGNORE;
+    for (int k = 0; k < 3; k++) u_line.forced_expect[4*(r + 1) + k] = EXPECT_OFF; // out of frame after rx_reset_n
+  endfunction
+
+  function automatic void plant_clock_gaps(int base);
+    for (int id = base; id <= base + 3; id++)
+      for (int k = 0; k < 3; k++)
+        for (int t = 0; t < TRIBUTARIES; t++)
+          if ($urandom_range(99) < 30) plant_class(id, k, t, 0);
+  endfunction
+
+  // window_start is the time of the last snapshot before the scenario.
+  task automatic run_clock_gaps(int base, real window_start);
+    counters_t counters;
+    int f;
+    int g;
+    int r;
+    int mismatches;
+    int residual;
+    int changed;
+    f = base + 1;
+    g = base + 2;
+    r = base + 3;
+    u_sink.latency_check = 1'b0;              // a stopped rx_clk moves the sampling edges
+
+    wait_rx(f, 4321);
+    stop_rx_clock(437.0);
+    wait_output(base, 2*TRIPLET_WORDS - 1);
+    check(u_sink.mismatches == 0 && u_sink.residual_bytes == 0 && triplet_expect[slot_of(base)][1] == EXPECT_ON,
+          $sformatf("rx_clock_gap: triplet 1 of frame %0d corrected (%0d wrong bytes, %0d left uncorrected)", base,
+                    u_sink.mismatches, u_sink.residual_bytes));
+    mismatches = u_sink.mismatches;
+    changed = u_sink.changed_bytes;
+    wait_output(f, 2000);
+    take_snapshot(counters);
+    check_decoder_counters(counters, window_start, $realtime, "rx_clock_gap, before the gaps' triplets");
+    window_start = $realtime;
+    wait_output(f, TRIPLET_WORDS - 1);
+    check(u_sink.mismatches == mismatches && u_sink.changed_bytes == changed,
+          $sformatf("rx_clock_gap, gap in triplet 0: triplet 2 of frame %0d and triplet 0 of frame %0d discarded, read out uncorrected (%0d wrong bytes, %0d changed)",
+                    f - 1, f, u_sink.mismatches - mismatches, u_sink.changed_bytes - changed));
+    mismatches = u_sink.mismatches;
+    residual = u_sink.residual_bytes;
+    changed = u_sink.changed_bytes;
+
+    wait_rx(g, 15555);
+    stop_rx_clock(61.0);
+    wait_output(f, FRAME_WORDS - 1);
+    check(u_sink.mismatches == mismatches && u_sink.residual_bytes == residual && u_sink.changed_bytes > changed
+          && triplet_expect[slot_of(f)][1] == EXPECT_ON && triplet_expect[slot_of(f)][2] == EXPECT_ON,
+          $sformatf("rx_clock_gap, gap in triplet 0: triplets 1 and 2 of frame %0d corrected (%0d wrong bytes, %0d left uncorrected, %0d corrected)",
+                    f, u_sink.mismatches - mismatches, u_sink.residual_bytes - residual, u_sink.changed_bytes - changed));
+    wait_output(g, 2000);
+    take_snapshot(counters);
+    check_decoder_counters(counters, window_start, $realtime, "rx_clock_gap, gap in triplet 0: triplets 1 and 2 of the frame");
+    check(expected_codewords > 0 && expected_symbols > 0,
+          $sformatf("rx_clock_gap, gap in triplet 0: the window holds corrections (%0d codewords)", expected_codewords));
+    window_start = $realtime;
+    mismatches = u_sink.mismatches;
+    changed = u_sink.changed_bytes;
+    wait_output(g, 2*TRIPLET_WORDS - 1);
+    check(u_sink.mismatches == mismatches && u_sink.changed_bytes == changed,
+          $sformatf("rx_clock_gap, gap in triplet 1: triplets 0 and 1 of frame %0d discarded, read out uncorrected (%0d wrong bytes, %0d changed)",
+                    g, u_sink.mismatches - mismatches, u_sink.changed_bytes - changed));
+    mismatches = u_sink.mismatches;
+    residual = u_sink.residual_bytes;
+    changed = u_sink.changed_bytes;
+    wait_output(g, 2*TRIPLET_WORDS + 2000);
+    take_snapshot(counters);
+    check_decoder_counters(counters, window_start, $realtime, "rx_clock_gap, gap in triplet 1: triplet 2 of the frame");
+    check(expected_codewords > 0 && expected_symbols > 0,
+          $sformatf("rx_clock_gap, gap in triplet 1: the window holds corrections (%0d codewords)", expected_codewords));
+
+    // rx_reset_n after triplet 2 of G has its parity
+    wait_rx(r, 20000);
+    rx_reset_n = 1'b0;
+    wait_ns(1000.0);
+    @(posedge rx_clk);
+    rx_reset_n = 1'b1;
+    wait_output(g, FRAME_WORDS - 1);
+    check(u_sink.mismatches == mismatches && u_sink.residual_bytes == residual && u_sink.changed_bytes > changed
+          && triplet_expect[slot_of(g)][2] == EXPECT_ON,
+          $sformatf("rx_clock_gap, gap in triplet 1: triplet 2 of frame %0d corrected (%0d wrong bytes, %0d left uncorrected, %0d corrected)",
+                    g, u_sink.mismatches - mismatches, u_sink.residual_bytes - residual, u_sink.changed_bytes - changed));
+    check(u_sink.sequence_errors == 0 && u_sink.unknown_frames == 0 && u_sink.stray_marks == 0,
+          $sformatf("rx_clock_gap: pp_rx_frame kept its place through both gaps (%0d sequence errors, %0d unknown frames)",
+                    u_sink.sequence_errors, u_sink.unknown_frames));
+
+    // the cut of rx_reset_n reaches pp_rx at word 20,000 of frame r
+    u_sink.lenient = 1'b1;
+    mismatches = u_sink.mismatches;
+    wait_rx(r + 1, 0);
+    wait_ns((24576 + 2000) * RX_PERIOD_NS);
+    check(u_sink.stray_marks == 0,
+          $sformatf("rx_reset_n: pp_rx_frame marks no frame start at the core's old frame boundaries (%0d misplaced)",
+                    u_sink.stray_marks));
+    check(u_sink.last_frame_id == r + 1 && u_sink.last_word_index >= 1000 && u_sink.mismatches == mismatches,
+          $sformatf("rx_reset_n: frame %0d, the line's next frame start, marked and read out as received (at frame %0d word %0d, %0d wrong bytes)",
+                    r + 1, u_sink.last_frame_id, u_sink.last_word_index, u_sink.mismatches - mismatches));
+  endtask
+
+  // Directed run with B = FIRST_ID. The fec_random run ends with the same
+  // scenario from B = FIRST_ID + 2.
+  task automatic test_rx_clock_gap();
+    u_line.byte_offset = 0;
+    start_traffic(1'b0, 1'b0);
+    expect_clock_gaps(FIRST_ID);
+    wait_rx(FIRST_ID - 1, 200);
+    plant_clock_gaps(FIRST_ID);
+    wait_rx(FIRST_ID, TRIPLET_WORDS - 1500);
+    set_control(1'b1, 1'b0);
+    run_clock_gaps(FIRST_ID, 0.0);
+  endtask
+
   `include "cross_check_runs.svh"
 
   initial begin
@@ -1942,13 +2172,15 @@
       "uncorrectable": begin fork watchdog(700.0); join_none test_uncorrectable(); end
       "resets":        begin fork watchdog(1200.0); join_none test_resets(); end
       "fec_toggle":    begin fork watchdog(1200.0); join_none test_fec_toggle(); end
-      "fec_random":    begin fork watchdog(700.0); join_none test_fec_random(); end
+      "fec_random":    begin fork watchdog(1300.0); join_none test_fec_random(); end
       "fec_transmit":  begin fork watchdog(900.0); join_none test_fec_transmit(); end
       "latency":       begin fork watchdog(800.0); join_none test_latency(); end
       "line_checks":   begin fork watchdog(1500.0); join_none test_line_checks(); end
       "backpressure":  begin fork watchdog(900.0); join_none test_backpressure(); end
       "registers":     begin fork watchdog(400.0); join_none test_registers(); end
       "frame_regained": begin fork watchdog(2000.0); join_none test_frame_regained(); end
+      "tx_framing":    begin fork watchdog(600.0); join_none test_tx_framing(); end
+      "rx_clock_gap":  begin fork watchdog(900.0); join_none test_rx_clock_gap(); end
       "golden":        begin fork watchdog(1800.0); join_none test_golden(); end
       "loopback_campaign": begin fork watchdog(20000.0); join_none test_loopback_campaign(); end
       default: check(1'b0, {"known test name ", test_name});
