--- a/tb/vouvray_fec_tb.sv
+++ b/tb/vouvray_fec_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [15:0] ADDR_DECODE_CYCLES_MAX   = 16'h0054;
   localparam logic [15:0] ADDR_CODEWORD_CYCLES_MAX = 16'h0058;
 
-  localparam logic [31:0] ID_VALUE = 32'h5646_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5646_0101;
 
   localparam int STATUS_RX_IN_FRAME    = 0;
   localparam int STATUS_RX_STALE       = 1;
@@ -40,6 +40,8 @@
   localparam int IRQ_TRIPLET_SUPPRESSED = 4;
   localparam int IRQ_B1_ERROR           = 5;
   localparam int IRQ_B2_ERROR           = 6;
+  localparam int IRQ_FRAME_REGAINED     = 7;
+  localparam logic [31:0] IRQ_ALL       = 32'hFF;
 
   localparam real RX_PERIOD_NS = 3.215;
   localparam real LATENCY_NS = 24576 * RX_PERIOD_NS;
@@ -229,6 +231,27 @@
     #(duration);
   endtask
 
+  // REGISTER CLOCK EDGES
+  // The design's outputs change after the edge count has moved on, so an
+  // edge logged for reg_ack or reg_irq is the edge that drove it.
+  int  reg_edge = 0;
+  int  ack_edge = -1;
+  int  irq_rise_edge = -1;
+  int  irq_fall_edge = -1;
+  int  irq_rises = 0;
+  int  irq_falls = 0;
+  real irq_rise_time = 0.0;
+
+  // Returns just after reg_clk edge target, so that a request raised then
+  // starts at the next edge and is acknowledged at target + 2.
+  task automatic wait_reg_edge(int target);
+    #0.1;
+    while (reg_edge < target) begin
+      @(posedge reg_clk);
+      #0.1;
+    end
+  endtask
+
   // REGISTER ACCESS
   task automatic register_read(logic [15:0] address, output logic [31:0] value);
     u_host.read(address, value);
@@ -964,7 +987,7 @@
     set_threshold(failed_at_threshold);
     decode_triplet(FIRST_ID, 1);
     wait_output(FIRST_ID, TRIPLET_WORDS - 2000);
-    register_write(ADDR_IRQ_STATUS, 32'h7F);
+    register_write(ADDR_IRQ_STATUS, IRQ_ALL);
     wait_output(FIRST_ID + 1, TRIPLET_WORDS + 2000);
     take_snapshot(counters);
     register_read(ADDR_IRQ_STATUS, value);
@@ -1069,7 +1092,7 @@
     logic [31:0] value;
     u_line.byte_offset = 1;
     start_traffic(1'b0, 1'b0);
-    register_write(ADDR_IRQ_STATUS, 32'h7F);
+    register_write(ADDR_IRQ_STATUS, IRQ_ALL);
     wait_rx(FIRST_ID - 1, 200);
     for (int k = 1; k < 3; k++) plant_two_symbols(FIRST_ID, k);
     arm_receive_fec();
@@ -1123,7 +1146,7 @@
     registers[0]  = '{ADDR_ID, ID_VALUE, 32'h0, "ID"};
     registers[1]  = '{ADDR_CONTROL, 32'h0, 32'h3, "CONTROL"};
     registers[2]  = '{ADDR_THRESHOLD, 32'd96, 32'hFF, "THRESHOLD"};
-    registers[3]  = '{ADDR_IRQ_ENABLE, 32'h0, 32'h7F, "IRQ_ENABLE"};
+    registers[3]  = '{ADDR_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE"};
     registers[4]  = '{ADDR_CORRECTED_SYMBOLS, 32'h0, 32'h0, "CORRECTED_SYMBOLS"};
     registers[5]  = '{ADDR_CORRECTED_CODEWORDS, 32'h0, 32'h0, "CORRECTED_CODEWORDS"};
     registers[6]  = '{ADDR_FAILED_CODEWORDS, 32'h0, 32'h0, "FAILED_CODEWORDS"};
@@ -1363,7 +1386,7 @@
     set_control(1'b1, 1'b0);
     wait_rx(FIRST_ID, TRIPLET_WORDS + 6000);
     set_control(1'b1, 1'b1);
-    register_write(ADDR_IRQ_STATUS, 32'h7F);
+    register_write(ADDR_IRQ_STATUS, IRQ_ALL);
 
     // a pause of 10 word times with the FIFO full
     wait_loop_frame(FIRST_ID, 2*TRIPLET_WORDS + 5000);
@@ -1468,7 +1491,7 @@
 
     // reg_reset_n alone: an access raised in the first cycle after it
     wait_rx(FIRST_ID, 3000);
-    register_write(ADDR_IRQ_ENABLE, 32'h7F);
+    register_write(ADDR_IRQ_ENABLE, IRQ_ALL);
     @(posedge reg_clk);
     reg_reset_n = 1'b0;
     u_host.judge = 1'b0;
@@ -1546,7 +1569,7 @@
     int expected_b1;
     int expected_b2;
     start_traffic(1'b1, 1'b0);
-    register_write(ADDR_IRQ_STATUS, 32'h7F);
+    register_write(ADDR_IRQ_STATUS, IRQ_ALL);
     wait_rx(FIRST_ID, 200);
     plant_line_bits(FIRST_ID + 1, expected_b1, expected_b2);
     wait_rx(FIRST_ID + 1, 100);
@@ -1572,6 +1595,341 @@
     check(value[IRQ_OUT_OF_FRAME], "OUT_OF_FRAME raised");
   endtask
 
+
+  // FRAME_REGAINED on a generated line with FEC off: the first alignment
+  // with the bit masked, each reset alone, a loss and regain of frame in
+  // mid-traffic, the regain after rx_reset_n, and a loss and regain that
+  // fall between two receive answers.
+  //
+  // Rounds are 4 reg_clk cycles, so the bench takes the edge of the
+  // receive answer from reg_irq at the loss of frame and places its
+  // accesses on that phase from then on. A clearing write acknowledged on
+  // every answer edge up to the regain then meets the answer that sets the
+  // bit, whatever the receive pipeline's delay.
+  localparam logic [31:0] REGAINED = 32'h1 << IRQ_FRAME_REGAINED;
+
+  int answer_phase = 0;                       // receive answer edges, modulo 4
+
+  // Eight framing bytes with one mask, so that B1 is unchanged.
+  function automatic void plant_bad_framing(int id);
+    for (int p = 188; p < 196; p++) add_byte_error(id, p, 8'h81);
+  endfunction
+
+  function automatic int next_answer_edge(int target);
+    while (target % 4 != answer_phase) target++;
+    return target;
+  endfunction
+
+  function automatic bit line_past(int id, int word);
+    return u_line.frame_id > id || (u_line.frame_id == id && u_line.word_index >= word);
+  endfunction
+
+  task automatic read_regain_state(output logic [31:0] status, output logic [31:0] irq_status);
+    register_read(ADDR_STATUS, status);
+    register_read(ADDR_IRQ_STATUS, irq_status);
+  endtask
+
+  task automatic check_regain_bit(bit expected, string label);
+    logic [31:0] value;
+    register_read(ADDR_IRQ_STATUS, value);
+    check(value[IRQ_FRAME_REGAINED] == expected,
+          $sformatf("%s: FRAME_REGAINED %0d (IRQ_STATUS %08h)", label, expected, value));
+  endtask
+
+  // The answer that sets the bit must fall after the second framing
+  // pattern reaches rx_data. Its delay through the receive pipeline is not
+  // given at the ports, so the upper bound of 1 us is loose.
+  function automatic void check_regain_time(int id, string label);
+    real set_time;
+    real pattern_time;
+    set_time = irq_rise_time - 10.0;
+    pattern_time = stamp_time[slot_of(id)][48];
+    check(set_time > pattern_time && set_time < pattern_time + 1000.0,
+          $sformatf("%s: FRAME_REGAINED set %0.1f ns after the framing pattern of frame %0d was sampled", label,
+                    set_time - pattern_time, id));
+  endfunction
+
+  // STATUS read on every receive answer edge until reg_irq has risen, and
+  // once more. A read returns the state after the edge at which it starts,
+  // so RX_IN_FRAME must read 1 from the edge that sets FRAME_REGAINED (the
+  // edge before reg_irq) on, and 0 before it.
+  task automatic check_regain_edge(string label, int until_id, int until_word);
+    logic [31:0] value;
+    int start_edge [$];
+    bit in_frame [$];
+    int rises;
+    int target;
+    int set_edge;
+    int wrong;
+    bit exact;
+    rises = irq_rises;
+    target = next_answer_edge(reg_edge + 3);
+    do begin
+      wait_reg_edge(target - 1);
+      register_read(ADDR_STATUS, value);
+      in_frame.push_back(value[STATUS_RX_IN_FRAME]);
+      start_edge.push_back(ack_edge - 1);
+      target += 4;
+    end while (irq_rises == rises && !line_past(until_id, until_word));
+    wait_reg_edge(target - 1);
+    register_read(ADDR_STATUS, value);
+    in_frame.push_back(value[STATUS_RX_IN_FRAME]);
+    start_edge.push_back(ack_edge - 1);
+    check(irq_rises == rises + 1, $sformatf("%s: reg_irq rises once with FRAME_REGAINED enabled", label));
+    set_edge = irq_rise_edge - 1;
+    wrong = 0;
+    exact = 1'b0;
+    foreach (start_edge[i]) begin
+      if (in_frame[i] != (start_edge[i] >= set_edge)) begin
+        wrong++;
+        $display("[%0t] %s: STATUS read at edge %0d shows RX_IN_FRAME %0d, FRAME_REGAINED set at edge %0d", $time, label,
+                 start_edge[i], in_frame[i], set_edge);
+      end
+      if (start_edge[i] == set_edge) exact = 1'b1;
+    end
+    check(wrong == 0 && start_edge.size() > 2,
+          $sformatf("%s: RX_IN_FRAME reads 1 from the edge that sets FRAME_REGAINED on, 0 before (%0d reads, %0d wrong)",
+                    label, start_edge.size(), wrong));
+    check(exact, $sformatf("%s: a STATUS read starting at the edge that sets FRAME_REGAINED already shows RX_IN_FRAME 1", label));
+  endtask
+
+  task automatic test_frame_regained();
+    logic [31:0] value;
+    logic [31:0] status;
+    int rises;
+    int falls;
+    int target;
+    int set_edge;
+    int hold_edge;
+    int release_edge;
+    int bad_first;
+    int regain_id;
+    int lost_first;
+    int taken_edge;
+    int clear_edge;
+    int train_acks [$];
+    u_line.far_end_fec = 3'b000;              // FEC stays off, so the far end sends no parity
+    start_traffic(1'b0, 1'b0);
+    register_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~REGAINED);
+    rises = irq_rises;
+
+    // first alignment, bit 7 masked
+    wait_rx(FIRST_ID - 1, 20000);
+    read_regain_state(status, value);
+    check(!status[STATUS_RX_IN_FRAME] && !status[STATUS_RX_STALE] && !value[IRQ_FRAME_REGAINED],
+          $sformatf("before alignment: RX_IN_FRAME 0 and FRAME_REGAINED 0 (STATUS %08h, IRQ_STATUS %08h)", status, value));
+    wait_rx(FIRST_ID, 400);
+    read_regain_state(status, value);
+    check(status[STATUS_RX_IN_FRAME], $sformatf("first alignment: RX_IN_FRAME 1 (STATUS %08h)", status));
+    check(value == REGAINED, $sformatf("first alignment: FRAME_REGAINED set, no other event (IRQ_STATUS %08h)", value));
+    check(irq_rises == rises && reg_irq === 1'b0, "IRQ_ENABLE bit 7 clear: reg_irq stays low");
+
+    // enable, write of 0, ID
+    register_write(ADDR_IRQ_ENABLE, IRQ_ALL);
+    #0.1;
+    check(irq_rises == rises + 1 && irq_rise_edge == ack_edge + 1,
+          $sformatf("IRQ_ENABLE bit 7 written 1 with FRAME_REGAINED set: reg_irq rises one edge after the acknowledge (edges %0d, %0d)",
+                    ack_edge, irq_rise_edge));
+    register_write(ADDR_IRQ_STATUS, IRQ_ALL & ~REGAINED);
+    register_read(ADDR_IRQ_STATUS, value);
+    check(value == REGAINED && reg_irq === 1'b1, $sformatf("a write of 0 to bit 7 leaves FRAME_REGAINED set (IRQ_STATUS %08h)", value));
+    register_read(ADDR_ID, value);
+    check(value == ID_VALUE && value[31:16] == 16'h5646 && value[15:8] == 8'h01 && value[7:0] == 8'h01,
+          $sformatf("ID reads release 1.1, DEVICE 0x5646, MAJOR 1, MINOR 1 (read %08h)", value));
+
+    // core_reset_n and tx_reset_n alone with the bit set
+    u_sink.lenient = 1'b1;
+    falls = irq_falls;
+    core_reset_n = 1'b0;
+    wait_ns(300.0);
+    core_reset_n = 1'b1;
+    rx_fec_setting = 1'b0;
+    tx_fec_setting = 1'b0;
+    wait_ns(1500.0);
+    check_regain_bit(1'b1, "core_reset_n alone, bit set");
+    tx_reset_n = 1'b0;
+    wait_ns(300.0);
+    tx_reset_n = 1'b1;
+    wait_ns(1500.0);
+    check_regain_bit(1'b1, "tx_reset_n alone, bit set");
+    check(irq_falls == falls && reg_irq === 1'b1, "core_reset_n and tx_reset_n alone: reg_irq stays high");
+
+    // reg_reset_n alone with the bit set, the line in frame
+    @(posedge reg_clk);
+    #1.0;
+    reg_reset_n = 1'b0;
+    u_host.judge = 1'b0;
+    hold_edge = reg_edge;
+    wait_ns(300.0);
+    check(reg_irq === 1'b0 && irq_fall_edge == hold_edge + 3,
+          $sformatf("reg_reset_n: reg_irq low from the third edge that samples the pin low (edge %0d)",
+                    irq_fall_edge - hold_edge));
+    @(posedge reg_clk);
+    #1.0;
+    reg_reset_n = 1'b1;
+    release_edge = reg_edge;
+    u_host.judge = 1'b1;
+    rises = irq_rises;
+    u_host.read(ADDR_IRQ_STATUS, value);
+    check(ack_edge == release_edge + 4,
+          $sformatf("reg_reset_n: a read raised in the first cycle after it is acknowledged at the third edge after the first high sample (edge %0d)",
+                    ack_edge - release_edge - 1));
+    check(value == 32'h0, $sformatf("reg_reset_n: that read returns IRQ_STATUS 0, FRAME_REGAINED cleared (read %08h)", value));
+    register_read(ADDR_IRQ_ENABLE, value);
+    check(value == 32'h0, $sformatf("reg_reset_n: IRQ_ENABLE back to 0, bit 7 included (read %08h)", value));
+    register_write(ADDR_IRQ_ENABLE, REGAINED);
+    wait_ns(2000.0);
+    read_regain_state(status, value);
+    check(status[STATUS_RX_IN_FRAME] && !status[STATUS_RX_STALE],
+          $sformatf("reg_reset_n: receive copy refreshed, RX_IN_FRAME 1 (STATUS %08h)", status));
+    check(!value[IRQ_FRAME_REGAINED] && irq_rises == rises,
+          $sformatf("reg_reset_n alone: no FRAME_REGAINED from the first receive answer (IRQ_STATUS %08h)", value));
+    register_read(ADDR_ID, value);
+    check(value == ID_VALUE, $sformatf("reg_reset_n: ID unchanged (read %08h)", value));
+
+    // core_reset_n and tx_reset_n alone with the bit clear
+    core_reset_n = 1'b0;
+    wait_ns(300.0);
+    core_reset_n = 1'b1;
+    wait_ns(1500.0);
+    check_regain_bit(1'b0, "core_reset_n alone, bit clear");
+    tx_reset_n = 1'b0;
+    wait_ns(300.0);
+    tx_reset_n = 1'b1;
+    wait_ns(1500.0);
+    check_regain_bit(1'b0, "tx_reset_n alone, bit clear");
+    check(irq_rises == rises, "core_reset_n and tx_reset_n alone: no regain reported");
+
+    // loss of frame in mid-traffic, with the answer edge taken from reg_irq
+    bad_first = u_line.frame_id + 1;
+    for (int id = bad_first; id < bad_first + 4; id++) plant_bad_framing(id);
+    register_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_OUT_OF_FRAME);
+    rises = irq_rises;
+    wait_rx(bad_first + 3, 400);
+    check(irq_rises == rises + 1, "four bad framing patterns: reg_irq rises with OUT_OF_FRAME");
+    answer_phase = (irq_rise_edge - 1) % 4;
+    read_regain_state(status, value);
+    check(!status[STATUS_RX_IN_FRAME] && value[IRQ_OUT_OF_FRAME] && !value[IRQ_FRAME_REGAINED],
+          $sformatf("loss of frame: RX_IN_FRAME 0, OUT_OF_FRAME set, FRAME_REGAINED clear (STATUS %08h, IRQ_STATUS %08h)",
+                    status, value));
+    register_write(ADDR_IRQ_ENABLE, REGAINED);
+    register_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_OUT_OF_FRAME);
+    wait_rx(bad_first + 4, 1000);
+    read_regain_state(status, value);
+    check(!status[STATUS_RX_IN_FRAME] && !value[IRQ_FRAME_REGAINED] && reg_irq === 1'b0,
+          $sformatf("one good framing pattern: still out of frame, FRAME_REGAINED clear (STATUS %08h, IRQ_STATUS %08h)",
+                    status, value));
+
+    // regain in mid-traffic, a clearing write acknowledged on every answer edge
+    regain_id = bad_first + 5;
+    wait_rx(regain_id - 1, FRAME_WORDS - 300);
+    rises = irq_rises;
+    target = next_answer_edge(reg_edge + 3);
+    while (irq_rises == rises && !line_past(regain_id, 1500)) begin
+      wait_reg_edge(target - 2);
+      register_write(ADDR_IRQ_STATUS, REGAINED);
+      train_acks.push_back(ack_edge);
+      target += 4;
+    end
+    #0.1;
+    set_edge = irq_rise_edge - 1;
+    check(irq_rises == rises + 1, $sformatf("regain in mid-traffic: reg_irq rises with FRAME_REGAINED (%0d clearing writes)",
+                                           train_acks.size()));
+    check(train_acks.size() > 0 && train_acks[$] == set_edge,
+          $sformatf("set and clear in one cycle: the last clearing write is acknowledged at the edge that sets the bit (edges %0d, %0d)",
+                    train_acks.size() > 0 ? train_acks[$] : -1, set_edge));
+    register_read(ADDR_IRQ_STATUS, value);
+    check(value[IRQ_FRAME_REGAINED] && reg_irq === 1'b1,
+          $sformatf("set and clear in one cycle: the event wins, FRAME_REGAINED stays 1 (IRQ_STATUS %08h)", value));
+    check_regain_time(regain_id, "regain in mid-traffic");
+    check_in_frame(1'b1, "regain in mid-traffic");
+
+    // clear by writing 1
+    register_write(ADDR_IRQ_STATUS, REGAINED);
+    target = ack_edge;
+    register_read(ADDR_IRQ_STATUS, value);
+    check(!value[IRQ_FRAME_REGAINED] && irq_fall_edge == target + 1 && reg_irq === 1'b0,
+          $sformatf("a write of 1 clears FRAME_REGAINED and reg_irq falls one edge later (IRQ_STATUS %08h)", value));
+
+    // rx_reset_n alone. The words that it cuts shift those that follow, so
+    // pp_rx is judged only up to the reset.
+    check(u_sink.words_checked > 3 * FRAME_WORDS, $sformatf("pp_rx traffic flowed (%0d words)", u_sink.words_checked));
+    check_receive("frame_regained");
+    wait_rx(regain_id, FRAME_WORDS - 3000);
+    triplet_expect[slot_of(regain_id)][2] = EXPECT_IGNORE;
+    for (int k = 0; k < 3; k++) begin
+      u_line.forced_expect[4*(regain_id + 1) + k] = EXPECT_IGNORE;
+      u_line.forced_expect[4*(regain_id + 2) + k] = EXPECT_IGNORE;
+    end
+    u_sink.latency_check = 1'b0;
+    rises = irq_rises;
+    rx_reset_n = 1'b0;
+    wait_ns(300.0);
+    read_regain_state(status, value);
+    check(status[STATUS_RX_STALE] && status[STATUS_RX_IN_FRAME] && !value[IRQ_FRAME_REGAINED],
+          $sformatf("rx_reset_n held: RX_STALE 1, RX_IN_FRAME keeps 1, FRAME_REGAINED clear (STATUS %08h, IRQ_STATUS %08h)",
+                    status, value));
+    wait_ns(500.0);
+    @(posedge rx_clk);
+    rx_reset_n = 1'b1;
+    wait_ns(1000.0);
+    read_regain_state(status, value);
+    check(!status[STATUS_RX_STALE] && !status[STATUS_RX_IN_FRAME] && !value[IRQ_FRAME_REGAINED],
+          $sformatf("rx_reset_n released: RX_IN_FRAME 0, FRAME_REGAINED clear (STATUS %08h, IRQ_STATUS %08h)", status, value));
+    wait_rx(regain_id + 1, 1000);
+    read_regain_state(status, value);
+    check(!status[STATUS_RX_IN_FRAME] && !value[IRQ_FRAME_REGAINED],
+          $sformatf("rx_reset_n, one framing pattern: still out of frame, FRAME_REGAINED clear (STATUS %08h, IRQ_STATUS %08h)",
+                    status, value));
+    check(irq_rises == rises, "rx_reset_n: reg_irq low until the line is in frame again");
+    wait_rx(regain_id + 1, FRAME_WORDS - 300);
+    check_regain_edge("rx_reset_n", regain_id + 2, 1500);
+    check_regain_bit(1'b1, "rx_reset_n: set once the line is in frame again");
+    check_regain_time(regain_id + 2, "rx_reset_n");
+
+    // loss and regain of frame with reg_reset_n held across both
+    // Hold reg_reset_n rather than stop reg_clk, which would need a gate
+    // in the clock generator that every run shares.
+    lost_first = u_line.frame_id + 1;
+    for (int id = lost_first; id < lost_first + 4; id++) plant_bad_framing(id);
+    @(posedge reg_clk);
+    #1.0;
+    reg_reset_n = 1'b0;
+    u_host.judge = 1'b0;
+    wait_rx(lost_first + 5, 400);
+    @(posedge reg_clk);
+    #1.0;
+    reg_reset_n = 1'b1;
+    release_edge = reg_edge;
+    u_host.judge = 1'b1;
+    rises = irq_rises;
+
+    // IRQ_STATUS read back to back from release
+    // The enable write is taken at the edge the block leaves reset, with
+    // IRQ_STATUS still 0. The reads that follow start every fourth edge, one
+    // round apart, so at most one receive answer falls between two of them,
+    // and the first round's answer comes no later than 8 edges after it.
+    u_host.write(ADDR_IRQ_ENABLE, REGAINED);
+    taken_edge = ack_edge - 1;
+    clear_edge = taken_edge;
+    register_read(ADDR_IRQ_STATUS, value);
+    while (!value[IRQ_OUT_OF_FRAME] && !value[IRQ_FRAME_REGAINED] && ack_edge < release_edge + 40) begin
+      clear_edge = ack_edge - 1;
+      register_read(ADDR_IRQ_STATUS, value);
+    end
+    set_edge = irq_rise_edge - 1;
+    check(value[IRQ_OUT_OF_FRAME] && value[IRQ_FRAME_REGAINED] && ack_edge - 1 - clear_edge <= 4
+          && ack_edge - 1 <= taken_edge + 8,
+          $sformatf("reg_reset_n across a loss and a regain: the first receive answer sets OUT_OF_FRAME and FRAME_REGAINED at the same edge (IRQ_STATUS %08h, edges %0d, %0d)",
+                    value, clear_edge - release_edge, ack_edge - 1 - release_edge));
+    check(irq_rises == rises + 1 && set_edge > clear_edge && set_edge < ack_edge,
+          $sformatf("reg_reset_n across a loss and a regain: reg_irq rises once, in the round that sets FRAME_REGAINED (%0d rises, edge %0d)",
+                    irq_rises - rises, irq_rise_edge - release_edge));
+    read_regain_state(status, value);
+    check(status[STATUS_RX_IN_FRAME] && !status[STATUS_RX_STALE],
+          $sformatf("reg_reset_n across a loss and a regain: RX_IN_FRAME 1 and RX_STALE 0 after that answer (STATUS %08h)", status));
+  endtask
+
   `include "cross_check_runs.svh"
 
   initial begin
@@ -1590,6 +1948,7 @@
       "line_checks":   begin fork watchdog(1500.0); join_none test_line_checks(); end
       "backpressure":  begin fork watchdog(900.0); join_none test_backpressure(); end
       "registers":     begin fork watchdog(400.0); join_none test_registers(); end
+      "frame_regained": begin fork watchdog(2000.0); join_none test_frame_regained(); end
       "golden":        begin fork watchdog(1800.0); join_none test_golden(); end
       "loopback_campaign": begin fork watchdog(20000.0); join_none test_loopback_campaign(); end
       default: check(1'b0, {"known test name ", test_name});
@@ -1597,4 +1956,22 @@
     finish_run();
   end
 
+  // REGISTER CLOCK EDGE LOG
+  // Kept after the run's process: a static process declared ahead of it
+  // changes the seed of every run's random stimulus.
+  always @(posedge reg_clk) reg_edge++;
+
+  always @(posedge reg_ack) ack_edge = reg_edge;
+
+  always @(posedge reg_irq) begin
+    irq_rise_edge = reg_edge;
+    irq_rise_time = $realtime;
+    irq_rises++;
+  end
+
+  always @(negedge reg_irq) begin
+    irq_fall_edge = reg_edge;
+    irq_falls++;
+  end
+
 endmodule
