  // PP_RX PROBE
  // Follows the pp_rx stream on its own, frame number from word 97, and
  // hands every later byte to the run that needs it.
  typedef enum int {PROBE_OFF, PROBE_GOLDEN, PROBE_CAMPAIGN} probe_mode_t;

  probe_mode_t probe_mode = PROBE_OFF;
  int          probe_word = -1;
  int          probe_id = -1;

  // GOLDEN CODEWORDS
  // The reference model's cases, read from the generated file. Tributaries 0
  // to 3 of triplet 2 are the only codewords without a byte taken as zero
  // or a framing byte, so each frame carries four cases there.
  localparam int GOLDEN_MAX = 64;
  localparam int GOLDEN_TRIPLET = 2;
  localparam int GOLDEN_PER_FRAME = 4;
  localparam int GOLDEN_KEYWORDS = 11;

  int         golden_count = 0;
  string      golden_name [GOLDEN_MAX];
  symbol_t    golden_data [GOLDEN_MAX][DATA_SYMBOLS];
  parity_t    golden_parity [GOLDEN_MAX];
  symbol_t    golden_error [GOLDEN_MAX][CODE_SYMBOLS];
  syndromes_t golden_syndromes [GOLDEN_MAX];
  int         golden_length [GOLDEN_MAX];
  symbol_t    golden_corrected [GOLDEN_MAX][CODE_SYMBOLS];
  int         golden_failed [GOLDEN_MAX];
  int         golden_symbols [GOLDEN_MAX];
  logic [7:0] golden_bytes [GOLDEN_MAX][CODEWORD_BYTES];
  parity_t    golden_parity_in [GOLDEN_MAX];
  logic [7:0] golden_masks [GOLDEN_MAX][CODEWORD_BYTES];
  int         golden_output_seen [GOLDEN_MAX];
  int         golden_output_wrong [GOLDEN_MAX];
  int         golden_parse_errors = 0;
  int         golden_misplaced = 0;

  function automatic void golden_parse_error(string path, int line_number, string what);
    golden_parse_errors++;
    if (golden_parse_errors <= 5) $display("golden: %s line %0d: %s", path, line_number, what);
  endfunction

  // Blanks are compared by code, because one simulator reads the string
  // "\r" as a plain r.
  function automatic void split_words(string line, ref string words[$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Hex word of up to nine digits to a value, or -1 for any other word.
  function automatic longint hex_value(string word);
    longint value;
    byte c;
    if (word.len() == 0 || word.len() > 9) return -1;
    value = 0;
    for (int i = 0; i < word.len(); i++) begin
      c = word[i];
      if (c >= "0" && c <= "9") value = value * 16 + longint'(c - "0");
      else if (c >= "a" && c <= "f") value = value * 16 + longint'(c - "a") + 10;
      else if (c >= "A" && c <= "F") value = value * 16 + longint'(c - "A") + 10;
      else return -1;
    end
    return value;
  endfunction

  // Values of one keyword line, which must hold exactly count hex words, each
  // below limit.
  function automatic bit line_values(string path, int line_number, string words[$], int count, longint limit,
                                     ref longint values[$]);
    longint value;
    values.delete();
    if (words.size() != count + 1) begin
      golden_parse_error(path, line_number, $sformatf("%s has %0d values, expected %0d", words[0], words.size() - 1, count));
      return 1'b0;
    end
    for (int i = 1; i <= count; i++) begin
      value = hex_value(words[i]);
      if (value < 0 || value >= limit) begin
        golden_parse_error(path, line_number, $sformatf("%s value %0d '%s' is not a hex word below %0h", words[0], i,
                                                        words[i], limit));
        return 1'b0;
      end
      values.push_back(value);
    end
    return 1'b1;
  endfunction

  // One whole line. The standard leaves open how much of a long line one
  // $fgets reads into a string, so pieces are joined up to the newline.
  // Returns 0 at the end of the file.
  function automatic bit read_line(int fd, output string line);
    string piece;
    line = "";
    while ($fgets(piece, fd) != 0) begin
      line = {line, piece};
      if (piece.len() > 0 && piece[piece.len() - 1] == 8'd10) break;
    end
    return line.len() > 0;
  endfunction

  task automatic golden_read(string path);
    int fd;
    int line_number;
    int index;
    string line;
    string words[$];
    longint values[$];
    bit seen [string];
    fd = $fopen(path, "r");
    check(fd != 0, {"golden: ", path, " opened"});
    if (fd == 0) return;
    golden_count = 0;
    index = -1;
    line_number = 0;
    while (read_line(fd, line)) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0 || words[0].substr(0, 0) == "#") continue;
      if (words[0] == "case") begin
        if (index >= 0) golden_parse_error(path, line_number, "case before the previous one ended");
        if (golden_count == GOLDEN_MAX) begin
          golden_parse_error(path, line_number, "more cases than the bench holds");
          break;
        end
        if (words.size() != 3 || words[1].atoi() != golden_count)
          golden_parse_error(path, line_number, $sformatf("expected 'case %0d NAME'", golden_count));
        index = golden_count;
        golden_name[index] = (words.size() > 2) ? words[2] : "";
        seen.delete();
        continue;
      end
      if (index < 0) begin
        golden_parse_error(path, line_number, {"'", words[0], "' outside a case"});
        continue;
      end
      if (seen.exists(words[0])) golden_parse_error(path, line_number, {"second '", words[0], "' line"});
      seen[words[0]] = 1'b1;
      case (words[0])
        "data": if (line_values(path, line_number, words, DATA_SYMBOLS, 512, values))
          for (int s = 0; s < DATA_SYMBOLS; s++) golden_data[index][s] = symbol_t'(values[s]);
        "parity": if (line_values(path, line_number, words, 4, 512, values))
          golden_parity[index] = {symbol_t'(values[0]), symbol_t'(values[1]), symbol_t'(values[2]), symbol_t'(values[3])};
        "error": if (line_values(path, line_number, words, CODE_SYMBOLS, 512, values))
          for (int s = 0; s < CODE_SYMBOLS; s++) golden_error[index][s] = symbol_t'(values[s]);
        "syndromes": if (line_values(path, line_number, words, 4, 512, values))
          golden_syndromes[index] = {symbol_t'(values[0]), symbol_t'(values[1]), symbol_t'(values[2]), symbol_t'(values[3])};
        "length": if (line_values(path, line_number, words, 1, 5, values)) golden_length[index] = int'(values[0]);
        "corrected": if (line_values(path, line_number, words, CODE_SYMBOLS, 512, values))
          for (int s = 0; s < CODE_SYMBOLS; s++) golden_corrected[index][s] = symbol_t'(values[s]);
        "failed": if (line_values(path, line_number, words, 1, 2, values)) golden_failed[index] = int'(values[0]);
        "symbols": if (line_values(path, line_number, words, 1, 3, values)) golden_symbols[index] = int'(values[0]);
        "bytes": if (line_values(path, line_number, words, CODEWORD_BYTES, 256, values))
          for (int n = 0; n < CODEWORD_BYTES; n++) golden_bytes[index][n] = 8'(values[n]);
        "parity_in": if (line_values(path, line_number, words, 1, 64'h10_0000_0000, values))
          golden_parity_in[index] = parity_t'(values[0]);
        "masks": if (line_values(path, line_number, words, CODEWORD_BYTES, 256, values))
          for (int n = 0; n < CODEWORD_BYTES; n++) golden_masks[index][n] = 8'(values[n]);
        "end": begin
          if (seen.size() != GOLDEN_KEYWORDS + 1)
            golden_parse_error(path, line_number, $sformatf("case %0d has %0d of its %0d lines", index, seen.size() - 1,
                                                            GOLDEN_KEYWORDS));
          golden_count++;
          index = -1;
        end
        default: golden_parse_error(path, line_number, {"unknown keyword '", words[0], "'"});
      endcase
    end
    $fclose(fd);
    if (index >= 0) golden_parse_error(path, line_number, "file ends inside a case");
    check(golden_parse_errors == 0 && golden_count > 0,
          $sformatf("golden: %0d cases read, every line parsed (%0d errors)", golden_count, golden_parse_errors));
  endtask

  // Case c in tributary t of triplet 2 of frame id, once the line model has
  // built that frame. The clean codeword goes into the frame, its parity into
  // the builder's pending parity for the next frame, and the B1 and B2 that
  // the builder carries forward follow the changed bytes. The case's error
  // pattern is planted as line errors.
  function automatic void golden_place(int id, int t, int c);
    int slot;
    int p;
    int lane;
    logic [7:0] value;
    data_bits_t data;
    logic [71:0] group;
    if (u_line.built_id != id) golden_misplaced++;
    slot = slot_of(id);
    for (int s = 0; s < DATA_SYMBOLS; s++) data[DATA_BITS - 1 - 9*s -: 9] = golden_data[c][s];
    for (int n = 0; n < CODEWORD_BYTES; n++) begin
      p = codeword_position(GOLDEN_TRIPLET, t, n);
      value = data[DATA_BITS - 1 - 8*n -: 8];
      builder_b1[0] ^= clean_store[slot][p] ^ value;
      builder_b2[0][(p % ROW_BYTES) % TRIBUTARIES] ^= clean_store[slot][p] ^ value;
      clean_store[slot][p] = value;
    end

    // group 0 of lane t, upper half
    lane = t % 4;
    for (int b = 0; b < 9; b++) group[71 - 8*b -: 8] = builder_pending_parity[0][4*b + lane];
    group[71:36] = golden_parity[c];
    for (int b = 0; b < 9; b++) builder_pending_parity[0][4*b + lane] = group[71 - 8*b -: 8];

    for (int s = 0; s < CODE_SYMBOLS; s++)
      if (golden_error[c][s] != 0) add_symbol_error(id, GOLDEN_TRIPLET, t, CODE_SYMBOLS - 1 - s, golden_error[c][s]);
  endfunction

  // Everything that the bench's own reference and the design give for case c
  // against the file.
  function automatic void golden_judge_case(int c);
    int id;
    int t;
    int slot;
    data_bits_t received;
    parity_t parity_in;
    decode_t result;
    string label;
    int expected_count;
    int expected_position [2];
    symbol_t expected_value [2];
    symbol_t received_symbol;
    bit same;
    id = FIRST_ID + c / GOLDEN_PER_FRAME;
    t = c % GOLDEN_PER_FRAME;
    slot = slot_of(id);
    label = $sformatf("golden case %0d %s (frame %0d tributary %0d)", c, golden_name[c], id, t);

    check(encode(clean_data(slot, GOLDEN_TRIPLET, t)) == golden_parity[c], {label, ": bench encoder gives the file's parity"});
    received = received_data(slot, GOLDEN_TRIPLET, t);
    parity_in = group_parity(received_group(slot, slot_of(id + 1), GOLDEN_TRIPLET, t), t);
    same = parity_in == golden_parity_in[c];
    for (int n = 0; n < CODEWORD_BYTES; n++) if (received[DATA_BITS - 1 - 8*n -: 8] != golden_bytes[c][n]) same = 1'b0;
    check(same, {label, ": line carries the file's received bytes and parity"});
    check(syndromes(received, parity_in) == golden_syndromes[c], {label, ": bench syndromes equal the file's"});

    // positions and values that the file's decoder corrected
    expected_count = 0;
    for (int s = 0; s < CODE_SYMBOLS; s++) begin
      received_symbol = (s < DATA_SYMBOLS) ? golden_data[c][s] : golden_parity[c][35 - 9*(s - DATA_SYMBOLS) -: 9];
      received_symbol ^= golden_error[c][s];
      if (golden_corrected[c][s] != received_symbol) begin
        if (expected_count < 2) begin
          expected_position[expected_count] = CODE_SYMBOLS - 1 - s;
          expected_value[expected_count] = golden_corrected[c][s] ^ received_symbol;
        end
        expected_count++;
      end
    end
    result = triplet_results[slot][GOLDEN_TRIPLET][t];
    same = triplet_decoded[slot][GOLDEN_TRIPLET] && int'(result.failed) == golden_failed[c]
           && int'(result.length) == golden_length[c] && int'(result.count) == golden_symbols[c]
           && expected_count == golden_symbols[c];
    // the file lists positions in line order, the bench's search from position 0 up
    if (same && expected_count >= 1)
      same = int'(result.position_0) == expected_position[expected_count - 1] && result.value_0 == expected_value[expected_count - 1];
    if (same && expected_count == 2)
      same = int'(result.position_1) == expected_position[0] && result.value_1 == expected_value[0];
    check(same, $sformatf("%s: bench decoder agrees with the file (failed %0d, length %0d, %0d symbols; file %0d, %0d, %0d)",
                          label, result.failed, result.length, result.count, golden_failed[c], golden_length[c],
                          golden_symbols[c]));

    check(golden_output_seen[c] == CODEWORD_BYTES && golden_output_wrong[c] == 0,
          $sformatf("%s: design output equals the file's bytes with its masks (%0d of %0d bytes seen, %0d wrong)", label,
                    golden_output_seen[c], CODEWORD_BYTES, golden_output_wrong[c]));
  endfunction

  // Counters of one frame's triplet 2 against the file's cases in it, and
  // against the bench's reference over the same window.
  task automatic golden_count_frame(int n, counters_t counters, real from_ns, real to_ns, ref counters_t total);
    int symbols;
    int codewords;
    int failed;
    int last;
    symbols = 0;
    codewords = 0;
    failed = 0;
    last = GOLDEN_PER_FRAME*n + GOLDEN_PER_FRAME - 1;
    if (last >= golden_count) last = golden_count - 1;
    for (int c = GOLDEN_PER_FRAME*n; c <= last; c++) begin
      failed += golden_failed[c];
      symbols += golden_symbols[c];
      if (golden_failed[c] == 0 && golden_symbols[c] > 0) codewords++;
    end
    check(counters.corrected_symbols == symbols && counters.corrected_codewords == codewords
          && counters.failed_codewords == failed && counters.suppressed_triplets == 0,
          $sformatf("golden frame %0d, cases %0d to %0d: counters as the file gives (%0d symbols, %0d codewords, %0d failed, %0d suppressed; file %0d, %0d, %0d)",
                    FIRST_ID + n, GOLDEN_PER_FRAME*n, last, counters.corrected_symbols, counters.corrected_codewords,
                    counters.failed_codewords, counters.suppressed_triplets, symbols, codewords, failed));
    check_decoder_counters(counters, from_ns, to_ns, $sformatf("golden frame %0d", FIRST_ID + n));
    total.corrected_symbols += counters.corrected_symbols;
    total.corrected_codewords += counters.corrected_codewords;
    total.failed_codewords += counters.failed_codewords;
    total.suppressed_triplets += counters.suppressed_triplets;
  endtask

  task automatic test_golden();
    string path;
    counters_t counters;
    counters_t total;
    real window_start;
    int frames;
    int file_symbols;
    int file_codewords;
    int file_failed;
    if (!$value$plusargs("golden=%s", path)) path = "tests/cases/golden_codewords.txt";
    golden_read(path);
    if (golden_count == 0 || golden_parse_errors > 0) return;
    frames = (golden_count + GOLDEN_PER_FRAME - 1) / GOLDEN_PER_FRAME;
    correctable_only = 1'b0;
    start_traffic(1'b0, 1'b0);
    probe_mode = PROBE_GOLDEN;
    total = '{default: 0};
    fork
      // frame FIRST_ID + n is built while frame FIRST_ID + n - 1 goes out
      begin
        for (int n = 0; n < frames; n++) begin
          wait_rx(FIRST_ID + n - 1, 200);
          for (int t = 0; t < GOLDEN_PER_FRAME; t++)
            if (GOLDEN_PER_FRAME*n + t < golden_count) golden_place(FIRST_ID + n, t, GOLDEN_PER_FRAME*n + t);
          if (n == 1 || frames == 1) arm_receive_fec();
        end
      end

      // a snapshot 6,000 words into each read-out of triplet 2
      begin
        wait_output(FIRST_ID, 6000);
        take_snapshot(counters);
        window_start = $realtime;
        for (int n = 0; n < frames; n++) begin
          wait_output(FIRST_ID + n, GOLDEN_TRIPLET*TRIPLET_WORDS + 6000);
          take_snapshot(counters);
          golden_count_frame(n, counters, window_start, $realtime, total);
          window_start = $realtime;
        end
      end
    join
    wait_output(FIRST_ID + frames - 1, FRAME_WORDS - 1);
    check(golden_misplaced == 0, $sformatf("golden: every case placed in a frame just built (%0d not)", golden_misplaced));

    file_symbols = 0;
    file_codewords = 0;
    file_failed = 0;
    for (int c = 0; c < golden_count; c++) begin
      golden_judge_case(c);
      file_failed += golden_failed[c];
      file_symbols += golden_symbols[c];
      if (golden_failed[c] == 0 && golden_symbols[c] > 0) file_codewords++;
    end
    check_equal(total.corrected_symbols, file_symbols, "golden: CORRECTED_SYMBOLS against the file");
    check_equal(total.corrected_codewords, file_codewords, "golden: CORRECTED_CODEWORDS against the file");
    check_equal(total.failed_codewords, file_failed, "golden: FAILED_CODEWORDS against the file");
    check_equal(total.suppressed_triplets, 0, "golden: SUPPRESSED_TRIPLETS");
    check_receive("golden");
    check_latency("golden");
  endtask

  function automatic void golden_probe_byte(int id, int p, logic [7:0] value);
    int c;
    int t;
    int column;
    int n;
    column = p % ROW_BYTES;
    if (p / TRIPLET_BYTES != GOLDEN_TRIPLET || column % TRIBUTARIES >= GOLDEN_PER_FRAME) return;
    t = column % TRIBUTARIES;
    c = GOLDEN_PER_FRAME * (id - FIRST_ID) + t;
    if (id < FIRST_ID || c >= golden_count) return;
    n = 90 * ((p - GOLDEN_TRIPLET*TRIPLET_BYTES) / ROW_BYTES) + column / TRIBUTARIES;
    golden_output_seen[c]++;
    if (value != (golden_bytes[c][n] ^ golden_masks[c][n])) begin
      golden_output_wrong[c]++;
      if (golden_output_wrong[c] <= 2)
        $display("[%0t] golden case %0d byte %0d is %02h, file gives %02h with mask %02h", $time, c, n, value,
                 golden_bytes[c][n], golden_masks[c][n]);
    end
  endfunction

  always @(posedge core_clk) begin
    if (probe_mode != PROBE_OFF && pp_rx_valid === 1'b1 && pp_rx_ready === 1'b1) begin
      if (pp_rx_frame === 1'b1) begin
        probe_word = 0;
        probe_id = -1;
      end else if (probe_word >= 0) begin
        probe_word++;
      end
      if (probe_word == 97) probe_id = int'(pp_rx_data);
      if (probe_word >= 98 && probe_word < FRAME_WORDS && probe_id >= 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (probe_mode == PROBE_GOLDEN) golden_probe_byte(probe_id, 4*probe_word + lane, pp_rx_data[31 - 8*lane -: 8]);
          else campaign_probe_byte(probe_id, 4*probe_word + lane, pp_rx_data[31 - 8*lane -: 8]);
        end
        if (probe_mode == PROBE_CAMPAIGN && probe_word % TRIPLET_WORDS == TRIPLET_WORDS - 1)
          campaign_triplet_read(probe_id, probe_word / TRIPLET_WORDS);
      end
    end
  end

  // LOOPBACK CAMPAIGN
  // Encoder to decoder through the transmitter, with patterns of one and two
  // symbol errors planted until every pair of positions has occurred in some
  // codeword, and every position alone in every slice with both of its
  // correction banks, which alternate by triplet. A position is planted
  // only where all its bytes are plain data. Positions that are plain only
  // in local index 0 (the hard ones) go to tributaries 0 to 3 first, and
  // those tributaries limit the length. Codewords left over once their lists
  // are done carry random patterns.
  localparam int CAMPAIGN_MAX_FRAMES = 140;
  localparam int PAIR_COUNT = CODE_SYMBOLS * (CODE_SYMBOLS - 1) / 2;

  bit      pair_seen [CODE_SYMBOLS][CODE_SYMBOLS];
  int      pairs_seen = 0;
  bit      single_seen [4][2][CODE_SYMBOLS];   // slice, bank, position
  int      singles_seen [4][2];
  bit      position_seen [4][CODE_SYMBOLS];
  bit      hard_position [CODE_SYMBOLS];
  int      hard_pairs [$];
  int      easy_pairs [$];
  int      hard_first = 0;
  int      easy_first = 0;

  int      planted_count [SLOTS][3][TRIBUTARIES];
  int      planted_position [SLOTS][3][TRIBUTARIES][2];
  symbol_t planted_value [SLOTS][3][TRIBUTARIES][2];
  bit      output_wrong [SLOTS][3][TRIBUTARIES];
  bit      triplet_live [SLOTS][3];          // planted, not yet judged on read-out
  bit      triplet_counted_live [SLOTS][3];  // planted, counters not yet compared

  int      patterns_planted = 0;
  int      pattern_kinds [6];                // single data, single parity, data pair, data and parity, parity pair, random
  int      patterns_judged = 0;
  int      patterns_missed = 0;
  int      parity_only_patterns = 0;
  int      triplets_planted = 0;
  int      triplets_read = 0;
  int      triplets_counted = 0;
  int      triplet_counter_misses = 0;
  int      clean_codewords_changed = 0;
  int      bench_disagreements = 0;

  function automatic void campaign_tables();
    bit plain_elsewhere;
    for (int m = 0; m < CODE_SYMBOLS; m++) begin
      plain_elsewhere = 1'b0;
      for (int k = 0; k < 3; k++)
        for (int t = 4; t < TRIBUTARIES; t++)
          if (symbol_plain(k, t, m)) plain_elsewhere = 1'b1;
      hard_position[m] = !plain_elsewhere;
    end
    for (int a = 0; a < CODE_SYMBOLS; a++)
      for (int b = a + 1; b < CODE_SYMBOLS; b++) begin
        if (hard_position[a] || hard_position[b]) hard_pairs.push_back(256*a + b);
        else easy_pairs.push_back(256*a + b);
      end
    for (int j = 0; j < 4; j++) begin
      singles_seen[j][0] = 0;
      singles_seen[j][1] = 0;
    end
    for (int i = 0; i < 6; i++) pattern_kinds[i] = 0;
  endfunction

  function automatic bit campaign_done();
    if (pairs_seen < PAIR_COUNT) return 1'b0;
    for (int j = 0; j < 4; j++) if (singles_seen[j][0] < CODE_SYMBOLS || singles_seen[j][1] < CODE_SYMBOLS) return 1'b0;
    return 1'b1;
  endfunction

  // First unseen pair of the list that tributary t of triplet k can carry,
  // or -1.
  function automatic int next_pair(ref int pairs[$], ref int first, input int k, input int t);
    int a;
    int b;
    while (first < pairs.size() && pair_seen[pairs[first] / 256][pairs[first] % 256]) first++;
    for (int i = first; i < pairs.size(); i++) begin
      a = pairs[i] / 256;
      b = pairs[i] % 256;
      if (!pair_seen[a][b] && symbol_plain(k, t, a) && symbol_plain(k, t, b)) return pairs[i];
    end
    return -1;
  endfunction

  function automatic int bank_of(int id, int k);
    return (3*id + k) % 2;
  endfunction

  function automatic void plant_pattern(int id, int k, int t, int count, int position_0, int position_1, bit random_kind);
    int slot;
    int kind;
    int bank;
    symbol_t value;
    slot = slot_of(id);
    bank = bank_of(id, k);
    planted_count[slot][k][t] = count;
    planted_position[slot][k][t][0] = position_0;
    planted_position[slot][k][t][1] = position_1;
    for (int e = 0; e < count; e++) begin
      value = random_symbol();
      planted_value[slot][k][t][e] = value;
      add_symbol_error(id, k, t, (e == 0) ? position_0 : position_1, value);
      position_seen[t % 4][(e == 0) ? position_0 : position_1] = 1'b1;
    end
    if (count == 2 && !pair_seen[position_0][position_1]) begin
      pair_seen[position_0][position_1] = 1'b1;
      pairs_seen++;
    end
    if (count == 1 && !single_seen[t % 4][bank][position_0]) begin
      single_seen[t % 4][bank][position_0] = 1'b1;
      singles_seen[t % 4][bank]++;
    end
    if (random_kind) kind = 5;
    else if (count == 1) kind = (position_0 < 4) ? 1 : 0;
    else kind = 2 + (position_0 < 4) + (position_1 < 4);
    pattern_kinds[kind]++;
    if (position_0 < 4 && (count == 1 || position_1 < 4)) parity_only_patterns++;
    patterns_planted++;
  endfunction

  function automatic void campaign_plant_triplet(int id, int k);
    int slot;
    int single;
    int pair;
    int a;
    int b;
    int bank;
    bit hard;
    slot = slot_of(id);
    bank = bank_of(id, k);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      planted_count[slot][k][t] = 0;
      output_wrong[slot][k][t] = 1'b0;
    end
    triplet_live[slot][k] = 1'b0;
    triplet_counted_live[slot][k] = 1'b0;
    if (campaign_done()) return;
    triplet_live[slot][k] = 1'b1;
    triplet_counted_live[slot][k] = 1'b1;
    triplets_planted++;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      hard = t < 4;

      // a position alone in this slice
      single = -1;
      for (int m = 0; m < CODE_SYMBOLS && single < 0; m++)
        if (!single_seen[t % 4][bank][m] && hard_position[m] == hard && symbol_plain(k, t, m)) single = m;
      if (single >= 0) begin
        plant_pattern(id, k, t, 1, single, 0, 1'b0);
        continue;
      end

      pair = hard ? next_pair(hard_pairs, hard_first, k, t) : -1;
      if (pair < 0) pair = next_pair(easy_pairs, easy_first, k, t);
      if (pair >= 0) begin
        plant_pattern(id, k, t, 2, pair / 256, pair % 256, 1'b0);
        continue;
      end

      // random pattern of one or two symbols
      a = (($urandom_range(4) == 0) ? int'($urandom_range(3)) : random_plain_position(k, t));
      if ($urandom_range(1) == 0) begin
        plant_pattern(id, k, t, 1, a, 0, 1'b1);
      end else begin
        do b = ($urandom_range(4) == 0) ? int'($urandom_range(3)) : random_plain_position(k, t); while (b == a);
        plant_pattern(id, k, t, 2, (a < b) ? a : b, (a < b) ? b : a, 1'b1);
      end
    end
  endfunction

  function automatic string pattern_text(int slot, int k, int t);
    string text;
    text = "";
    for (int e = 0; e < planted_count[slot][k][t]; e++)
      text = {text, $sformatf(" m=%0d e=%03h", planted_position[slot][k][t][e], planted_value[slot][k][t][e])};
    return text;
  endfunction

  // A flagged codeword is wrong when a plain data byte leaves other than the
  // far end sent it, or a byte taken as zero leaves other than received.
  function automatic void campaign_probe_byte(int id, int p, logic [7:0] value);
    int slot;
    int k;
    logic [7:0] expected;
    slot = slot_of(id);
    k = p / TRIPLET_BYTES;
    if (clean_owner[slot] != id || !triplet_live[slot][k] || byte_kind[p] == KIND_FRAMING) return;
    expected = zero_in_codeword(p) ? received_byte(slot, p) : clean_store[slot][p];
    if (value != expected) output_wrong[slot][k][(p % ROW_BYTES) % TRIBUTARIES] = 1'b1;
  endfunction

  // Each pattern of a triplet whose read-out has ended, judged by its bytes;
  // one in parity alone changes no byte and is judged by the triplet's
  // counters instead.
  function automatic void campaign_triplet_read(int id, int k);
    int slot;
    decode_t result;
    bit agrees;
    slot = slot_of(id);
    if (clean_owner[slot] != id || !triplet_live[slot][k]) return;
    triplet_live[slot][k] = 1'b0;
    triplets_read++;
    if (triplet_expect[slot][k] != EXPECT_ON) begin
      bench_disagreements++;
      $display("campaign: frame %0d triplet %0d was planted but not flagged", id, k);
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      result = triplet_results[slot][k][t];
      agrees = !result.failed && int'(result.count) == planted_count[slot][k][t];
      if (agrees && planted_count[slot][k][t] > 0) begin
        agrees = int'(result.position_0) == planted_position[slot][k][t][0]
                 && result.value_0 == planted_value[slot][k][t][0];
        if (planted_count[slot][k][t] == 2)
          agrees = agrees && int'(result.position_1) == planted_position[slot][k][t][1]
                   && result.value_1 == planted_value[slot][k][t][1];
      end
      if (!agrees) begin
        bench_disagreements++;
        if (bench_disagreements <= 5)
          $display("campaign: bench decoder disagrees with the plant, frame %0d triplet %0d tributary %0d:%s", id, k, t,
                   pattern_text(slot, k, t));
      end
      if (planted_count[slot][k][t] == 0) begin
        if (output_wrong[slot][k][t]) begin
          clean_codewords_changed++;
          $display("MISS frame %0d triplet %0d tributary %0d (slice %0d): clean codeword changed on read-out", id, k, t,
                   t % 4);
        end
        continue;
      end
      patterns_judged++;
      if (output_wrong[slot][k][t]) begin
        patterns_missed++;
        $display("MISS frame %0d triplet %0d tributary %0d (slice %0d):%s not corrected on read-out", id, k, t, t % 4,
                 pattern_text(slot, k, t));
      end
    end
  endfunction

  // Counters of one triplet, from a snapshot 6,000 words into its read-out
  // to the next; the window holds exactly one decode and one read-out start.
  task automatic campaign_count_triplet(int id, int k);
    counters_t counters;
    int slot;
    int symbols;
    int codewords;
    wait_output(id, k*TRIPLET_WORDS + 6000);
    take_snapshot(counters);
    slot = slot_of(id);
    if (!triplet_counted_live[slot][k]) return;
    triplet_counted_live[slot][k] = 1'b0;
    symbols = 0;
    codewords = 0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      symbols += planted_count[slot][k][t];
      if (planted_count[slot][k][t] > 0) codewords++;
    end
    triplets_counted++;
    if (counters.corrected_symbols != symbols || counters.corrected_codewords != codewords
        || counters.failed_codewords != 0 || counters.suppressed_triplets != 0) begin
      triplet_counter_misses++;
      $display("MISS frame %0d triplet %0d counters: %0d symbols, %0d codewords, %0d failed, %0d suppressed; planted %0d symbols in %0d codewords",
               id, k, counters.corrected_symbols, counters.corrected_codewords, counters.failed_codewords,
               counters.suppressed_triplets, symbols, codewords);
    end
  endtask

  task automatic test_loopback_campaign();
    counters_t counters;
    int frames;
    int last_triplet;                         // 3 id + k of the last planted triplet
    bit planting_ended;
    int unbuilt;
    real start_time;
    campaign_tables();
    start_traffic(1'b1, 1'b0);
    probe_mode = PROBE_CAMPAIGN;
    wait_rx(FIRST_ID, 200);
    start_time = $realtime;
    last_triplet = 3*FIRST_ID + 1;
    planting_ended = 1'b0;
    unbuilt = 0;
    fork
      // Triplets 1 and 2 of each frame and triplet 0 of the next are
      // planted before any of them goes out.
      begin
        for (int id = FIRST_ID; id < FIRST_ID + CAMPAIGN_MAX_FRAMES && !campaign_done(); id++) begin
          if (id > FIRST_ID) wait_rx(id, 200);
          if (u_source.built_id < id + 1) unbuilt++;
          for (int n = 1; n <= 3; n++) begin
            if (!campaign_done()) last_triplet = 3*id + n;
            campaign_plant_triplet(id + n / 3, n % 3);
          end
          if (id == FIRST_ID) arm_receive_fec();
        end
        planting_ended = 1'b1;
      end

      // counters of every planted triplet, in read-out order
      begin
        wait_output(FIRST_ID, 6000);
        take_snapshot(counters);
        for (int n = 3*FIRST_ID + 1; !planting_ended || n <= last_triplet; n++) campaign_count_triplet(n / 3, n % 3);
      end
    join
    wait_output(last_triplet / 3, (last_triplet % 3 + 1)*TRIPLET_WORDS - 1);
    repeat (2) @(posedge core_clk);
    frames = last_triplet / 3 - FIRST_ID + 1;

    $display("CAMPAIGN length: %0d frames, %0d triplets planted, %0d patterns, %0.1f us simulated (%0.1f us from the first plant)",
             frames, triplets_planted, patterns_planted, $realtime / 1000.0, ($realtime - start_time) / 1000.0);
    $display("CAMPAIGN patterns: %0d single data, %0d single parity, %0d data pairs, %0d data and parity pairs, %0d parity pairs, %0d random",
             pattern_kinds[0], pattern_kinds[1], pattern_kinds[2], pattern_kinds[3], pattern_kinds[4], pattern_kinds[5]);
    $display("CAMPAIGN pairs of positions: %0d of %0d", pairs_seen, PAIR_COUNT);
    for (int j = 0; j < 4; j++) begin
      int any;
      any = 0;
      for (int m = 0; m < CODE_SYMBOLS; m++) any += int'(position_seen[j][m]);
      $display("CAMPAIGN slice %0d: %0d and %0d of %0d positions alone in the two banks, %0d of %0d in any pattern", j,
               singles_seen[j][0], singles_seen[j][1], CODE_SYMBOLS, any, CODE_SYMBOLS);
    end
    $display("CAMPAIGN judged: %0d patterns on read-out (%0d in parity alone, which only the counters show), %0d missed",
             patterns_judged, parity_only_patterns, patterns_missed);
    $display("CAMPAIGN triplets: %0d read out, %0d counted, %0d with counters other than planted, %0d clean codewords changed",
             triplets_read, triplets_counted, triplet_counter_misses, clean_codewords_changed);

    check(unbuilt == 0, $sformatf("campaign: every frame built before its errors were planted (%0d not)", unbuilt));
    check(campaign_done(), "campaign: every pair of positions, and every position alone in both banks of every slice, planted");
    check(triplets_read == triplets_planted && triplets_counted == triplets_planted,
          $sformatf("campaign: every planted triplet read out and counted (%0d read, %0d counted, %0d planted)",
                    triplets_read, triplets_counted, triplets_planted));
    check(patterns_judged == patterns_planted, $sformatf("campaign: every pattern judged (%0d of %0d)", patterns_judged,
                                                         patterns_planted));
    check(patterns_missed == 0 && clean_codewords_changed == 0,
          $sformatf("campaign: every pattern corrected on read-out (%0d missed, %0d clean codewords changed)",
                    patterns_missed, clean_codewords_changed));
    check(triplet_counter_misses == 0, $sformatf("campaign: counters of every triplet as planted (%0d differ)",
                                                 triplet_counter_misses));
    check(bench_disagreements == 0, $sformatf("campaign: bench decoder finds exactly the planted patterns (%0d differ)",
                                              bench_disagreements));
    check_receive("campaign");
    check_latency("campaign");
    check_transmit("campaign", u_line.monitor_id - 8, u_line.monitor_id - 2);
  endtask
