// Onomichi-INFL top-level testbench

module infl_tb;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.3;
  localparam real RESET_MIN_NS = 160.0;
  localparam real SKEW_NS = 1.0;
  localparam int CORE_RELEASE_EDGES = 4;
  localparam int REG_RELEASE_EDGES = 2;
  // A resolution whose predecessor is lane 3 keeps the output quiet for about 34,000 cycles, because every read
  // crosses the whole ring, so the watchdog waits longer than that.
  localparam int STALL_LIMIT = 60000;
  localparam longint RUN_CYCLES = 2000000;
  localparam int REG_ACK_CYCLES = 16;
  localparam logic [31:0] FALSE_HEADER_STARTS = 32'd20;
  localparam logic [31:0] FALSE_HEADER_FIVE_STARTS = 32'd25;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CHUNK_MIN = 16'h0008;
  localparam logic [15:0] ADDR_BLOCK_SPLIT = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_MEMBERS = 16'h0020;
  localparam logic [15:0] ADDR_BYTES_OUT = 16'h0024;
  localparam logic [15:0] ADDR_FAILED = 16'h0028;
  localparam logic [15:0] ADDR_ABANDONED = 16'h002C;
  localparam logic [15:0] ADDR_STALLS = 16'h0030;
  localparam logic [31:0] ID_VALUE = 32'h494E464C;
  localparam logic [31:0] CHUNK_MIN_RESET = 32'd4096;
  localparam logic [31:0] BLOCK_SPLIT_RESET = 32'd12288;
  localparam logic [31:0] RACE_SPLIT = 32'd1024;
  localparam int RACE_COPIES = 20;
  localparam int RACE_DELAY_MAX = 4096;
  localparam int RACE_MEMBER = 0;
  localparam int RACE_BLOCK = 1;
  localparam int RACE_CONTINUATION = 2;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTY
  } ready_mode_t;

  // run settings
  real clk_period_ns = 11.76;
  string test_name = "";
  int unsigned seed = 0;
  int unsigned random_state = 32'h1234_5678;
  longint max_cycles = RUN_CYCLES;
  int stall_allowance = 0;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  infl dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stream source and expected output
  logic [75:0] source_queue[$];
  logic [79:0] expect_queue[$];
  int expect_stream[$];
  int expect_beat[$];
  string stream_names[$];
  int source_percent = 100;
  bit source_hold = 1'b0;
  bit source_offer_in_reset = 1'b0;
  int source_start_edge = CORE_RELEASE_EDGES;
  int pause_after_last = 0;
  int pause_left = 0;
  int source_gap = 0;
  int source_gap_spread = 0;
  int gap_left = 0;
  int delay_beat = -1;
  int delay_left = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_low_left = 0;

  // core-side state seen by the bench
  longint cycle = 0;
  realtime last_clk_rise = 0.0;
  realtime last_reg_rise = 0.0;
  int core_edges = 0;
  bit core_was_reset = 1'b0;
  longint in_beats = 0;
  longint out_beats = 0;
  longint out_bytes = 0;
  longint out_members = 0;
  longint out_failed = 0;
  longint stall_cycles = 0;
  longint first_in_cycle = -1;
  longint last_out_cycle = -1;
  longint idle_cycles = 0;
  longint first_accept_edge = -1;
  bit stalled_before = 1'b0;
  logic [63:0] held_tdata = '0;
  logic [7:0] held_tkeep = '0;
  logic held_tlast = 1'b0;
  logic held_tuser = 1'b0;

  // register-side state seen by the bench
  int reg_edges = 0;
  bit reg_was_reset = 1'b0;
  bit reg_pending = 1'b0;
  bit reg_prev_ack = 1'b0;
  longint reg_acks = 0;
  bit reg_late_ack = 1'b0;
  longint reg_ack_cycle = 0;
  longint reg_ack_stalls = 0;

  // set by the first failure, so that a run that goes on before $finish takes effect never ends in a pass
  bit bench_failed = 1'b0;

  // report and stop
  function automatic void fail(input string message);
    bench_failed = 1'b1;
    $display("BENCH FAIL %s: %s (time %0.3f ns, cycle %0d)", test_name, message, $realtime, cycle);
    $display("  input beats accepted %0d, output beats %0d, expected beats left %0d, source beats left %0d",
             in_beats, out_beats, expect_queue.size(), source_queue.size());
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int count_keep(input logic [7:0] keep);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += int'(keep[i]);
    end
    return total;
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8*i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  function automatic string beat_text(input logic [3:0] user, input logic [3:0] last, input logic [7:0] keep,
                                      input logic [63:0] data);
    return $sformatf("user %0d last %0d keep %02h data %016h", user, last, keep, data);
  endfunction

  // read one case file into the source or the expected queue
  task automatic load_case(input string name);
    int handle;
    int code;
    int beats;
    int stream;
    logic [75:0] in_word;
    logic [79:0] out_word;

    handle = $fopen({"tests/cases/", name, ".in.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open tests/cases/", name, ".in.hex"});
      return;
    end
    beats = 0;
    forever begin
      code = $fscanf(handle, "%h\n", in_word);
      if (code != 1) begin
        fail({"no closing line in tests/cases/", name, ".in.hex"});
        return;
      end
      if (in_word == '1) break;
      source_queue.push_back(in_word);
      beats++;
    end
    $fclose(handle);

    stream = stream_names.size();
    stream_names.push_back(name);
    handle = $fopen({"tests/cases/", name, ".out.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open tests/cases/", name, ".out.hex"});
      return;
    end
    beats = 0;
    forever begin
      code = $fscanf(handle, "%h\n", out_word);
      if (code != 1) begin
        fail({"no closing line in tests/cases/", name, ".out.hex"});
        return;
      end
      if (out_word == '1) break;
      expect_queue.push_back(out_word);
      expect_stream.push_back(stream);
      expect_beat.push_back(beats);
      beats++;
    end
    $fclose(handle);
    $display("[%s] case %s loaded: %0d expected output beats", test_name, name, beats);
  endtask

  task automatic drop_streams();
    source_queue.delete();
    expect_queue.delete();
    expect_stream.delete();
    expect_beat.delete();
  endtask

  // streams built by the bench
  typedef logic [7:0] byte_list_t[$];

  logic [63:0] build_bits = '0;
  int build_bit_count = 0;
  int built_beats = 0;

  function automatic logic [31:0] crc32(input byte_list_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void append_word(ref byte_list_t data, input logic [31:0] value, input int bytes);
    for (int i = 0; i < bytes; i++) data.push_back(value[8*i +: 8]);
  endfunction

  // printable text, which holds no member header
  function automatic byte_list_t text_bytes(input int length);
    byte_list_t text;
    for (int i = 0; i < length; i++) text.push_back(8'(32 + random_below(95)));
    return text;
  endfunction

  // gzip header with an optional extra field, name, comment and header CRC
  function automatic byte_list_t gzip_header(input logic [7:0] flags, input int extra_length);
    byte_list_t header;
    header = '{8'h1F, 8'h8B, 8'h08, flags, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hFF};
    if (flags[2]) begin
      append_word(header, 32'(extra_length), 2);
      for (int i = 0; i < extra_length; i++) header.push_back(8'(8'h41 + i));
    end
    if (flags[3]) header = {header, 8'h6E, 8'h2E, 8'h6C, 8'h6F, 8'h67, 8'h00};
    if (flags[4]) header = {header, 8'h63, 8'h00};
    if (flags[1]) append_word(header, crc32(header), 2);
    return header;
  endfunction

  function automatic byte_list_t gzip_trailer(input byte_list_t plain);
    byte_list_t trailer;
    append_word(trailer, crc32(plain), 4);
    append_word(trailer, 32'(plain.size()), 4);
    return trailer;
  endfunction

  // one final stored block of less than 64 KiB
  function automatic byte_list_t stored_member(input byte_list_t header, input byte_list_t plain);
    byte_list_t member;
    member = {header, 8'h01};
    append_word(member, {~16'(plain.size()), 16'(plain.size())}, 4);
    member = {member, plain, gzip_trailer(plain)};
    return member;
  endfunction

  // Deflate bits go out from bit 0 and Huffman codes from their top bit.
  function automatic void put_bits(ref byte_list_t data, input int value, input int count);
    for (int i = 0; i < count; i++) begin
      build_bits[build_bit_count] = 1'(value >> i);
      build_bit_count++;
      if (build_bit_count == 8) begin
        data.push_back(build_bits[7:0]);
        build_bit_count = 0;
      end
    end
  endfunction

  function automatic void put_code(ref byte_list_t data, input int code, input int length);
    for (int i = length - 1; i >= 0; i--) put_bits(data, code >> i, 1);
  endfunction

  function automatic void flush_bits(ref byte_list_t data);
    while (build_bit_count != 0) put_bits(data, 0, 1);
  endfunction

  // fixed Huffman literal/length symbol
  function automatic void put_fixed(ref byte_list_t data, input int symbol);
    if (symbol < 144) put_code(data, 'h30 + symbol, 8);
    else if (symbol < 256) put_code(data, 'h190 + symbol - 144, 9);
    else if (symbol < 280) put_code(data, symbol - 256, 7);
    else put_code(data, 'hC0 + symbol - 280, 8);
  endfunction

  // length and distance codes
  localparam int LENGTH_BASE[29] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83,
                                     99, 115, 131, 163, 195, 227, 258};
  localparam int LENGTH_EXTRA[29] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5,
                                      5, 0};
  localparam int DISTANCE_BASE[30] = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
                                       1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
  localparam int DISTANCE_EXTRA[30] = '{0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11,
                                        11, 12, 12, 13, 13};
  localparam int CODE_LENGTH_ORDER[19] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  typedef int int_list_t[$];

  // a literal (length 0, value the byte) or a match (value the distance)
  typedef struct packed {
    logic [8:0]  length;
    logic [15:0] value;
  } lz_t;

  typedef lz_t lz_list_t[$];

  function automatic int length_symbol(input int length);
    int symbol;
    symbol = 0;
    for (int i = 0; i < 29; i++) begin
      if (LENGTH_BASE[i] <= length) symbol = i;
    end
    return symbol;
  endfunction

  function automatic int distance_symbol(input int distance);
    int symbol;
    symbol = 0;
    for (int i = 0; i < 30; i++) begin
      if (DISTANCE_BASE[i] <= distance) symbol = i;
    end
    return symbol;
  endfunction

  // a complete prefix code over the used symbols, the most frequent ones a bit shorter than the rest
  function automatic int_list_t complete_lengths(input int_list_t counts);
    int_list_t lengths;
    int used;
    int bits;
    int best;
    used = 0;
    foreach (counts[i]) begin
      lengths.push_back(0);
      if (counts[i] != 0) used++;
    end
    if (used < 2) fail("bench error: a built code needs two symbols or more");
    bits = 1;
    while ((1 << bits) < used) bits++;
    foreach (counts[i]) begin
      if (counts[i] != 0) lengths[i] = bits;
    end
    repeat ((1 << bits) - used) begin
      best = -1;
      foreach (counts[i]) begin
        if (lengths[i] == bits && (best < 0 || counts[i] > counts[best])) best = i;
      end
      lengths[best] = bits - 1;
    end
    return lengths;
  endfunction

  function automatic int_list_t canonical_codes(input int_list_t lengths);
    int count[16];
    int next[16];
    int code;
    int_list_t codes;
    count = '{default: 0};
    foreach (lengths[i]) begin
      if (lengths[i] != 0) count[lengths[i]]++;
    end
    code = 0;
    next[0] = 0;
    for (int l = 1; l < 16; l++) begin
      code = (code + count[l - 1]) << 1;
      next[l] = code;
    end
    foreach (lengths[i]) begin
      codes.push_back(next[lengths[i]]);
      if (lengths[i] != 0) next[lengths[i]]++;
    end
    return codes;
  endfunction

  // code lengths as code length symbols: zero runs as 17 and 18, other runs as the value then 16
  function automatic void run_lengths(ref int_list_t symbols, ref int_list_t extras, input int_list_t lengths);
    int i;
    int run;
    int left;
    i = 0;
    while (i < lengths.size()) begin
      run = 1;
      while (i + run < lengths.size() && lengths[i + run] == lengths[i]) run++;
      if (lengths[i] == 0 && run >= 11) begin
        if (run > 138) run = 138;
        symbols.push_back(18);
        extras.push_back(run - 11);
      end else if (lengths[i] == 0 && run >= 3) begin
        if (run > 10) run = 10;
        symbols.push_back(17);
        extras.push_back(run - 3);
      end else if (lengths[i] != 0 && run >= 4) begin
        symbols.push_back(lengths[i]);
        extras.push_back(0);
        left = run - 1;
        while (left >= 3) begin
          symbols.push_back(16);
          extras.push_back(((left > 6) ? 6 : left) - 3);
          left -= (left > 6) ? 6 : left;
        end
        run -= left;
      end else begin
        run = 1;
        symbols.push_back(lengths[i]);
        extras.push_back(0);
      end
      i += run;
    end
  endfunction

  // one dynamic Huffman block, its codes built from the items it carries
  function automatic void put_dynamic(ref byte_list_t data, input lz_list_t items, input bit final_block);
    int_list_t litlen_count;
    int_list_t distance_count;
    int_list_t litlen_length;
    int_list_t distance_length;
    int_list_t litlen_code;
    int_list_t distance_code;
    int_list_t litlen_part;
    int_list_t distance_part;
    int_list_t symbols;
    int_list_t extras;
    int_list_t clen_count;
    int_list_t clen_length;
    int_list_t clen_code;
    int litlen_total;
    int distance_total;
    int clen_total;
    int used;
    int symbol;
    int distance;

    // count the symbols, with at least two distance codes
    for (int i = 0; i < 286; i++) litlen_count.push_back(0);
    for (int i = 0; i < 30; i++) distance_count.push_back(0);
    for (int i = 0; i < 19; i++) clen_count.push_back(0);
    foreach (items[i]) begin
      if (items[i].length == 0) begin
        symbol = int'(items[i].value[7:0]);
      end else begin
        symbol = 257 + length_symbol(int'(items[i].length));
        distance = distance_symbol(int'(items[i].value));
        distance_count[distance] = distance_count[distance] + 1;
      end
      litlen_count[symbol] = litlen_count[symbol] + 1;
    end
    litlen_count[256] = litlen_count[256] + 1;
    used = 0;
    foreach (distance_count[i]) used += int'(distance_count[i] != 0);
    for (int i = 0; i < 30 && used < 2; i++) begin
      if (distance_count[i] == 0) begin
        distance_count[i] = 1;
        used++;
      end
    end

    // both codes and the code length code
    litlen_length = complete_lengths(litlen_count);
    distance_length = complete_lengths(distance_count);
    litlen_code = canonical_codes(litlen_length);
    distance_code = canonical_codes(distance_length);
    litlen_total = 257;
    foreach (litlen_length[i]) begin
      if (litlen_length[i] != 0 && i >= litlen_total) litlen_total = i + 1;
    end
    distance_total = 1;
    foreach (distance_length[i]) begin
      if (distance_length[i] != 0 && i >= distance_total) distance_total = i + 1;
    end
    for (int i = 0; i < litlen_total; i++) litlen_part.push_back(litlen_length[i]);
    for (int i = 0; i < distance_total; i++) distance_part.push_back(distance_length[i]);
    run_lengths(symbols, extras, litlen_part);
    run_lengths(symbols, extras, distance_part);
    foreach (symbols[i]) begin
      symbol = symbols[i];
      clen_count[symbol] = clen_count[symbol] + 1;
    end
    clen_length = complete_lengths(clen_count);
    clen_code = canonical_codes(clen_length);
    clen_total = 4;
    for (int i = 0; i < 19; i++) begin
      if (clen_length[CODE_LENGTH_ORDER[i]] != 0 && i >= clen_total) clen_total = i + 1;
    end

    // header
    put_bits(data, int'(final_block), 1);
    put_bits(data, 2, 2);
    put_bits(data, litlen_total - 257, 5);
    put_bits(data, distance_total - 1, 5);
    put_bits(data, clen_total - 4, 4);
    for (int i = 0; i < clen_total; i++) put_bits(data, clen_length[CODE_LENGTH_ORDER[i]], 3);
    foreach (symbols[i]) begin
      put_code(data, clen_code[symbols[i]], clen_length[symbols[i]]);
      if (symbols[i] == 16) put_bits(data, extras[i], 2);
      if (symbols[i] == 17) put_bits(data, extras[i], 3);
      if (symbols[i] == 18) put_bits(data, extras[i], 7);
    end

    // data and end of block
    foreach (items[i]) begin
      if (items[i].length == 0) begin
        symbol = int'(items[i].value[7:0]);
        put_code(data, litlen_code[symbol], litlen_length[symbol]);
      end else begin
        symbol = length_symbol(int'(items[i].length));
        put_code(data, litlen_code[257 + symbol], litlen_length[257 + symbol]);
        put_bits(data, int'(items[i].length) - LENGTH_BASE[symbol], LENGTH_EXTRA[symbol]);
        symbol = distance_symbol(int'(items[i].value));
        put_code(data, distance_code[symbol], distance_length[symbol]);
        put_bits(data, int'(items[i].value) - DISTANCE_BASE[symbol], DISTANCE_EXTRA[symbol]);
      end
    end
    put_code(data, litlen_code[256], litlen_length[256]);
    if (final_block) flush_bits(data);
  endfunction

  // add a literal or a match to a block and its text, a byte at a time so that a match may overlap itself
  function automatic void add_literal(ref lz_list_t items, ref byte_list_t plain, input logic [7:0] value);
    items.push_back('{length: 9'd0, value: 16'(value)});
    plain.push_back(value);
  endfunction

  function automatic void add_match(ref lz_list_t items, ref byte_list_t plain, input int length, input int distance);
    int from;
    items.push_back('{length: 9'(length), value: 16'(distance)});
    from = plain.size() - distance;
    for (int i = 0; i < length; i++) plain.push_back(plain[from + i]);
  endfunction

  // true when the bytes hold a member header anywhere but at their start
  function automatic bit holds_false_header(input byte_list_t data);
    for (int p = 1; p + 4 <= data.size(); p++) begin
      if (data[p] == 8'h1F && data[p + 1] == 8'h8B && data[p + 2] == 8'h08 && data[p + 3][7:5] == 3'd0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // offer bytes as one stream, with tlast on its last beat
  task automatic push_stream(input byte_list_t data);
    logic [75:0] word;
    for (int i = 0; i < data.size(); i += 8) begin
      word = '0;
      for (int b = 0; b < 8 && i + b < data.size(); b++) begin
        word[8*b +: 8] = data[i + b];
        word[64 + b] = 1'b1;
      end
      word[72] = (i + 8 >= data.size());
      source_queue.push_back(word);
    end
  endtask

  task automatic name_stream(input string name);
    stream_names.push_back(name);
    built_beats = 0;
  endtask

  // expected beats of one member, a single empty beat when nothing is decoded
  task automatic expect_member(input byte_list_t plain, input bit failed);
    logic [79:0] word;
    int i;
    i = 0;
    do begin
      word = '0;
      for (int b = 0; b < 8 && i + b < plain.size(); b++) begin
        word[8*b +: 8] = plain[i + b];
        word[64 + b] = 1'b1;
      end
      i += 8;
      if (i >= plain.size()) word[79:72] = {3'd0, failed, 4'd1};
      expect_queue.push_back(word);
      expect_stream.push_back(stream_names.size() - 1);
      expect_beat.push_back(built_beats);
      built_beats++;
    end while (i < plain.size());
  endtask

  task automatic clear_totals();
    in_beats = 0;
    out_beats = 0;
    out_bytes = 0;
    out_members = 0;
    out_failed = 0;
    stall_cycles = 0;
    first_in_cycle = -1;
    last_out_cycle = -1;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // check asynchronous reset assertion at the ports
  // The start-up assignment of the reset pins at time 0 is not an assertion and is skipped.
  always @(negedge rst_n) begin
    if ($realtime > 1.0) begin
      #(0.5);
      if (!rst_n && s_axis_tready !== 1'b0) fail("s_axis_tready not low after rst_n asserted");
      if (!rst_n && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low after rst_n asserted");
    end
  end

  always @(negedge reg_rst_n) begin
    if ($realtime > 1.0) begin
      #(0.5);
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack not low after reg_rst_n asserted");
    end
  end

  // true when a release at this time would meet a rising edge of either clock
  function automatic bit near_edge(input realtime moment);
    real clk_phase;
    real reg_phase;
    clk_phase = (moment - last_clk_rise) - clk_period_ns * $floor((moment - last_clk_rise) / clk_period_ns);
    reg_phase = (moment - last_reg_rise) - REG_PERIOD_NS * $floor((moment - last_reg_rise) / REG_PERIOD_NS);
    return clk_phase < 1.5 || clk_phase > clk_period_ns - 1.5 || reg_phase < 1.5 || reg_phase > REG_PERIOD_NS - 1.5;
  endfunction

  // delay a reset so that its releases, offset from now, stay clear of the clock edges
  task automatic clear_of_edges(input real first_release_ns, input real second_release_ns);
    while (near_edge($realtime + first_release_ns) || near_edge($realtime + second_release_ns)) #(0.7);
  endtask

  // core clock: sample at the edge, check, then drive after the skew
  initial begin
    bit s_fire;
    bit m_fire;
    logic [79:0] expected;
    int stream;
    int beat;

    forever begin
      @(posedge clk);
      cycle++;
      last_clk_rise = $realtime;

      // tready stays low in reset and up to the stated edge
      if (core_was_reset && !rst_n && s_axis_tready !== 1'b0) fail("s_axis_tready high while rst_n is low");
      if (core_was_reset && !rst_n && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while rst_n is low");
      if (!rst_n) begin
        core_edges = 0;
        core_was_reset = 1'b1;
        stalled_before = 1'b0;
      end else begin
        core_edges++;
      end
      if (core_was_reset && rst_n && core_edges <= CORE_RELEASE_EDGES && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high at edge %0d after rst_n rose", core_edges));

      // no unknown output after reset
      if (core_was_reset && rst_n && core_edges > CORE_RELEASE_EDGES) begin
        if ($isunknown({m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, s_axis_tready}))
          fail("unknown value on m_axis or s_axis_tready after reset");
      end

      s_fire = core_was_reset && rst_n && s_axis_tvalid && s_axis_tready;
      m_fire = core_was_reset && rst_n && m_axis_tvalid && m_axis_tready;

      // output held while valid and not ready
      if (rst_n && stalled_before) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid dropped without tready at output beat %0d", out_beats));
        if (m_axis_tdata !== held_tdata || m_axis_tkeep !== held_tkeep || m_axis_tlast !== held_tlast ||
            m_axis_tuser !== held_tuser)
          fail($sformatf("m_axis beat %0d changed while tready was low: was %s, now %s", out_beats,
                         beat_text(4'(held_tuser), 4'(held_tlast), held_tkeep, held_tdata),
                         beat_text(4'(m_axis_tuser), 4'(m_axis_tlast), m_axis_tkeep, m_axis_tdata)));
      end
      stalled_before = core_was_reset && rst_n && m_axis_tvalid && !m_axis_tready;
      held_tdata = m_axis_tdata;
      held_tkeep = m_axis_tkeep;
      held_tlast = m_axis_tlast;
      held_tuser = m_axis_tuser;

      // count input stalls as STALLS does
      if (core_was_reset && rst_n && core_edges > CORE_RELEASE_EDGES && s_axis_tvalid && !s_axis_tready)
        stall_cycles++;

      // take an input beat
      if (s_fire) begin
        if (source_queue.size() == 0) fail("input beat accepted with nothing offered");
        void'(source_queue.pop_front());
        in_beats++;
        if (first_in_cycle < 0) first_in_cycle = cycle;
        if (first_accept_edge < 0) first_accept_edge = core_edges;
        if (s_axis_tlast) pause_left = pause_after_last;
        gap_left = source_gap;
        if (source_gap_spread > 0) gap_left += random_below(source_gap_spread + 1);
        if (delay_beat >= 0 && in_beats == longint'(delay_beat) + 1)
          $display("[%s] held beat %0d taken at cycle %0d", test_name, delay_beat, cycle);
      end else begin
        if (pause_left > 0) pause_left--;
        if (gap_left > 0) gap_left--;
      end

      // hold back one beat, counted from the last clear of the totals
      if (!s_fire && delay_left > 0 && in_beats == longint'(delay_beat)) delay_left--;

      // check an output beat
      if (m_fire) begin
        if (expect_queue.size() == 0)
          fail($sformatf("unexpected output beat %0d: %s", out_beats,
                         beat_text(4'(m_axis_tuser), 4'(m_axis_tlast), m_axis_tkeep, m_axis_tdata)));
        expected = expect_queue.pop_front();
        stream = expect_stream.pop_front();
        beat = expect_beat.pop_front();
        if (m_axis_tkeep !== expected[71:64] || m_axis_tlast !== expected[72] || m_axis_tuser !== expected[76] ||
            ((m_axis_tdata ^ expected[63:0]) & keep_mask(expected[71:64])) !== 64'd0) begin
          $display("  expected %s", beat_text(expected[79:76], expected[75:72], expected[71:64], expected[63:0]));
          $display("  seen     %s", beat_text(4'(m_axis_tuser), 4'(m_axis_tlast), m_axis_tkeep, m_axis_tdata));
          for (int i = 0; i < 2 && i < expect_queue.size(); i++) begin
            $display("  next expected %s", beat_text(expect_queue[i][79:76], expect_queue[i][75:72],
                                                      expect_queue[i][71:64], expect_queue[i][63:0]));
          end
          fail($sformatf("output beat %0d of case %s (beat %0d of the run) differs", beat, stream_names[stream],
                         out_beats));
        end
        out_beats++;
        out_bytes += count_keep(m_axis_tkeep);
        if (m_axis_tlast) out_members++;
        if (m_axis_tlast && delay_beat >= 0)
          $display("[%s] member %0d closed at cycle %0d, tuser %0d", test_name, out_members - 1, cycle, m_axis_tuser);
        if (m_axis_tuser) out_failed++;
        last_out_cycle = cycle;
      end

      // watch for a stopped stream
      if (s_fire || m_fire || !rst_n) begin
        idle_cycles = 0;
      end else if ((source_queue.size() != 0 || expect_queue.size() != 0) && m_axis_tready) begin
        idle_cycles++;
        if (idle_cycles > STALL_LIMIT) fail($sformatf("no transfer for %0d cycles", STALL_LIMIT));
      end
      if (cycle > max_cycles) fail($sformatf("run passed its limit of %0d cycles", max_cycles));

      #(SKEW_NS);

      // drive the source
      if (s_fire || !s_axis_tvalid || !rst_n) begin
        if (source_queue.size() != 0 && !source_hold && pause_left == 0 && gap_left == 0 && core_was_reset &&
            !(delay_left > 0 && in_beats == longint'(delay_beat)) &&
            ((rst_n && core_edges >= source_start_edge) || source_offer_in_reset) && chance(source_percent)) begin
          s_axis_tvalid = 1'b1;
          {s_axis_tlast, s_axis_tkeep, s_axis_tdata} = {source_queue[0][72], source_queue[0][71:0]};
        end else begin
          s_axis_tvalid = 1'b0;
        end
      end

      // drive the sink
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = chance(ready_percent);
        default: begin
          if (ready_low_left > 0) begin
            ready_low_left--;
            m_axis_tready = 1'b0;
          end else if (random_below(1000) < 2) begin
            ready_low_left = 200 + random_below(3000);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = chance(ready_percent);
          end
        end
      endcase
    end
  end

  // register clock: check the acknowledge
  initial begin
    forever begin
      @(posedge reg_clk);
      last_reg_rise = $realtime;
      if (reg_was_reset) begin
        if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
        if (!reg_rst_n && reg_ack) fail("reg_ack high while reg_rst_n is low");
      end
      if (!reg_rst_n) begin
        reg_edges = 0;
        reg_was_reset = 1'b1;
      end else begin
        reg_edges++;
      end
      if (reg_was_reset && reg_rst_n) begin
        if (reg_edges <= REG_RELEASE_EDGES && reg_ack)
          fail($sformatf("reg_ack high at edge %0d after reg_rst_n rose", reg_edges));
        if (reg_ack && !reg_req && !reg_late_ack) fail("reg_ack without reg_req");
        if (reg_ack && !reg_pending && !reg_late_ack) fail("reg_ack with no access outstanding");
        if (reg_ack && reg_prev_ack) fail("reg_ack longer than one cycle");
        if (reg_ack && $isunknown(reg_rdata) && !reg_we) fail("reg_rdata unknown at reg_ack");
        if (reg_ack) begin
          reg_acks++;
          reg_ack_cycle = cycle;
          reg_ack_stalls = stall_cycles;
        end
      end
      reg_prev_ack = reg_ack;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
    #(SKEW_NS);
  endtask

  // one register access; an assertion of reg_rst_n abandons it
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit acked);
    acked = 1'b0;
    result = '0;

    // present the request at once after a release, else just after an edge
    if (!(reg_was_reset && reg_rst_n && reg_edges == 0)) begin
      @(posedge reg_clk);
      #(SKEW_NS);
    end
    while (!reg_rst_n) begin
      @(posedge reg_clk);
      #(SKEW_NS);
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'(next_random());
    reg_pending = 1'b1;
    reg_req = 1'b1;
    wait_reg_ack(write, address, result, acked);
    if (!acked) return;
    #(SKEW_NS);
    reg_req = 1'b0;
    reg_pending = 1'b0;
    reg_we = 1'b0;
  endtask

  // wait for reg_ack, counting cycles only while both domains may serve the access
  task automatic wait_reg_ack(input bit write, input logic [15:0] address, output logic [31:0] result,
                              output bit acked);
    int waited;
    acked = 1'b0;
    result = '0;
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_pending = 1'b0;
        return;
      end
      if (reg_ack) begin
        result = reg_rdata;
        acked = 1'b1;
        return;
      end
      if (rst_n && core_edges >= CORE_RELEASE_EDGES && reg_edges > REG_RELEASE_EDGES) begin
        waited++;
      end else begin
        waited = 0;
      end
      if (waited > REG_ACK_CYCLES)
        fail($sformatf("no reg_ack within %0d cycles of reg_clk for an access (write %0d) to 0x%04h",
                       REG_ACK_CYCLES, write, address));
    end
  endtask

  // reads one after another with reg_req kept high between them
  task automatic reg_read_chain(input logic [15:0] addresses[5], input logic [31:0] expected[5], input string what);
    logic [31:0] value;
    bit acked;
    @(posedge reg_clk);
    #(SKEW_NS);
    reg_we = 1'b0;
    reg_pending = 1'b1;
    reg_req = 1'b1;
    foreach (addresses[i]) begin
      reg_addr = addresses[i];
      wait_reg_ack(1'b0, addresses[i], value, acked);
      if (!acked) fail({what, ": chained read abandoned"});
      if (value !== expected[i])
        fail($sformatf("%s: chained read %0d of 0x%04h gave 0x%08h, expected 0x%08h", what, i, addresses[i], value,
                       expected[i]));
      #(SKEW_NS);
    end
    reg_req = 1'b0;
    reg_pending = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    bit acked;
    reg_access(1'b0, address, '0, result, acked);
    if (!acked) fail($sformatf("read of 0x%04h abandoned", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    reg_access(1'b1, address, data, ignored, acked);
    if (!acked) fail($sformatf("write of 0x%04h abandoned", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // power-up: both resets for a while, released apart from the clock edges
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(200.0);
    clear_of_edges(0.0, clk_period_ns / 4.0);
    reg_rst_n = 1'b1;
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    core_cycles(CORE_RELEASE_EDGES + 4);
  endtask

  // assert rst_n for a length in ns, released clear of the clock edges
  task automatic core_reset(input real length_ns);
    clear_of_edges(length_ns, length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input real length_ns);
    clear_of_edges(length_ns, length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // assert both resets, the second after a gap, and release them in either order
  task automatic both_resets(input bit core_first, input real gap_ns, input real length_ns, input real tail_ns);
    clear_of_edges(length_ns, length_ns + tail_ns);
    if (core_first) rst_n = 1'b0;
    else reg_rst_n = 1'b0;
    #(gap_ns);
    if (core_first) reg_rst_n = 1'b0;
    else rst_n = 1'b0;
    #(length_ns - gap_ns);
    if (core_first) rst_n = 1'b1;
    else reg_rst_n = 1'b1;
    #(tail_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_streams(input string what);
    longint next_report;
    next_report = out_beats + 4096;
    while (source_queue.size() != 0 || expect_queue.size() != 0) begin
      @(posedge clk);
      if (out_beats >= next_report) begin
        $display("[%s] %s: %0d input beats in, %0d output beats out, %0d beats to go", test_name, what, in_beats,
                 out_beats, expect_queue.size());
        next_report = out_beats + 4096;
      end
    end
    #(SKEW_NS);
    $display("[%s] %s: done at cycle %0d, %0d input beats, %0d output beats, %0d members (%0d failed)", test_name,
             what, cycle, in_beats, out_beats, out_members, out_failed);
  endtask

  // counters agree with the bench once the core is quiet
  task automatic check_counters(input string what);
    logic [31:0] value;
    core_cycles(200);
    reg_expect(ADDR_MEMBERS, 32'(out_members), {what, ": MEMBERS"});
    reg_expect(ADDR_BYTES_OUT, 32'(out_bytes), {what, ": BYTES_OUT"});
    reg_expect(ADDR_FAILED, 32'(out_failed), {what, ": FAILED"});
    reg_read(ADDR_STALLS, value);
    if (value < 32'(stall_cycles) || value > 32'(stall_cycles + stall_allowance))
      fail($sformatf("%s: STALLS reads %0d, the bench counted %0d", what, value, stall_cycles));
    reg_expect(ADDR_STATUS, 32'd0, {what, ": STATUS when idle"});
    $display("[%s] %s: counters agree (members %0d, bytes %0d, failed %0d, stalls %0d)", test_name, what,
             out_members, out_bytes, out_failed, value);
  endtask

  // one case through the block with the current source and sink settings
  task automatic run_case(input string name);
    load_case(name);
    wait_streams(name);
  endtask

  // sustained workload and large member with the figures
  task automatic test_throughput(input string name, input string figure);
    longint cycles;
    real rate;
    logic [31:0] abandoned;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    load_case(name);
    if (name == "large") begin
      logic [31:0] status;
      logic [31:0] seen;
      seen = '0;
      fork
        wait_streams(name);
        while (expect_queue.size() > 0) begin
          reg_read(ADDR_STATUS, status);
          seen |= status;
        end
      join
      $display("[%s] STATUS bits seen while decoding: 0x%03h", test_name, seen);
      if (seen[0] !== 1'b1 || seen[5:4] !== 2'b11 || seen[8] !== 1'b1)
        fail($sformatf("STATUS never showed busy, lanes 0 and 1 busy and seeking together (bits seen 0x%03h)", seen));
    end else begin
      wait_streams(name);
    end
    cycles = last_out_cycle - first_in_cycle + 1;
    rate = real'(out_bytes) / real'(cycles);
    $display("FIGURE %s %0.3f", figure, rate);
    if (name == "workload") $display("FIGURE cycles %0d", cycles);
    reg_read(ADDR_ABANDONED, abandoned);
    $display("[%s] %0d output bytes in %0d cycles from the first input beat, %0d candidates abandoned", test_name,
             out_bytes, cycles, abandoned);
    check_counters(name);

    // the large member again in chunks of 1 KiB, which end at the first block candidate
    if (name == "large") begin
      reg_write(ADDR_CHUNK_MIN, 32'd1024);
      reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
      run_case(name);
      check_counters("large in 1 KiB chunks");
    end
  endtask

  // one case with random ready and input gaps
  task automatic test_case_random(input string name);
    ready_mode = READY_RANDOM;
    ready_percent = 60 + random_below(40);
    source_percent = 70 + random_below(31);
    $display("[%s] m_axis_tready high %0d%%, s_axis_tvalid offered %0d%%", test_name, ready_percent,
             source_percent);
    power_up();
    run_case(name);
    check_counters(name);
  endtask

  // load a case and give chosen members a first block of the reserved type, so that each fails with no byte out
  task automatic load_case_broken(input string name, input int broken[$]);
    int first_beat;
    int first_expect;
    int starts[$];
    int member;
    int position;
    bit found;
    bit hit;
    logic [75:0] word;
    logic [79:0] beats[$];
    int beat_streams[$];
    int beat_numbers[$];
    logic [7:0] header[9] = '{8'h1F, 8'h8B, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

    first_beat = source_queue.size();
    first_expect = expect_queue.size();
    load_case(name);

    // find the member headers
    for (int p = 8 * first_beat; p + 10 <= 8 * source_queue.size(); p++) begin
      found = 1'b1;
      for (int i = 0; i < 9 && found; i++) found = (source_queue[(p + i) / 8][8 * ((p + i) % 8) +: 8] == header[i]);
      if (found) starts.push_back(p);
    end
    member = 0;
    for (int i = first_expect; i < expect_queue.size(); i++) member += int'(expect_queue[i][72]);
    if (starts.size() != member)
      fail($sformatf("case %s: %0d plain member headers for %0d members", name, starts.size(), member));

    // set BTYPE of each chosen member's first block to 3
    foreach (broken[k]) begin
      position = starts[broken[k]] + 10;
      word = source_queue[position / 8];
      word[8 * (position % 8) + 1 +: 2] = 2'b11;
      source_queue[position / 8] = word;
    end

    // expect one empty failed beat in place of each chosen member
    member = 0;
    for (int i = first_expect; i < expect_queue.size(); i++) begin
      hit = 1'b0;
      foreach (broken[k]) hit |= (broken[k] == member);
      if (!hit) begin
        beats.push_back(expect_queue[i]);
        beat_streams.push_back(expect_stream[i]);
        beat_numbers.push_back(expect_beat[i]);
      end else if (expect_queue[i][72]) begin
        beats.push_back({4'h1, 4'h1, 72'd0});
        beat_streams.push_back(expect_stream[i]);
        beat_numbers.push_back(expect_beat[i]);
      end
      member += int'(expect_queue[i][72]);
    end
    while (expect_queue.size() > first_expect) begin
      void'(expect_queue.pop_back());
      void'(expect_stream.pop_back());
      void'(expect_beat.pop_back());
    end
    foreach (beats[i]) begin
      expect_queue.push_back(beats[i]);
      expect_stream.push_back(beat_streams[i]);
      expect_beat.push_back(beat_numbers[i]);
    end
    $display("[%s] case %s: %0d of %0d members broken at their first block", test_name, name, broken.size(),
             starts.size());
  endtask

  // members with each mix of optional header fields
  task automatic load_header_fields();
    byte_list_t stream;
    byte_list_t plain;
    logic [7:0] flags[13] = '{8'h04, 8'h04, 8'h14, 8'h06, 8'h0C, 8'h04, 8'h06, 8'h10, 8'h02, 8'h0A, 8'h14, 8'h0C,
                               8'h12};
    int extra[13] = '{0, 2, 4, 0, 0, 3, 3, 0, 0, 0, 0, 5, 0};

    name_stream("built header fields");
    foreach (flags[i]) begin
      plain = text_bytes((i == 5) ? 0 : 5 + random_below(60));
      stream = {stream, stored_member(gzip_header(flags[i], extra[i]), plain)};
      expect_member(plain, 1'b0);
    end
    push_stream(stream);
    $display("[%s] %0d members with header fields loaded", test_name, $size(flags));
  endtask

  // a member that fails at its block header or at a code
  function automatic byte_list_t failing_member(input int kind);
    byte_list_t body;
    case (kind)
      0: body = '{8'hF5, 8'h00, 8'h00};
      1: body = '{8'h05, 8'h1F, 8'h00};
      default: begin
        put_bits(body, 1, 1);
        put_bits(body, 1, 2);
        put_fixed(body, 'h78);
        put_fixed(body, (kind == 2) ? 286 : 257);
        if (kind == 3) put_code(body, 30, 5);
        put_bits(body, 0, 16);
        flush_bits(body);
      end
    endcase
    append_word(body, 32'd0, 4);
    append_word(body, 32'd0, 4);
    return {gzip_header(8'h00, 0), body};
  endfunction

  // HLIT of 30, HDIST of 31, length symbol 286 and distance symbol 30, each followed by a good member
  task automatic load_failing_members();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t none;
    byte_list_t literal = '{8'h78};

    name_stream("built failing members");
    for (int kind = 0; kind < 4; kind++) begin
      stream = {stream, failing_member(kind)};
      expect_member((kind < 2) ? none : literal, 1'b1);
      plain = text_bytes(24 + random_below(40));
      stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
      expect_member(plain, 1'b0);
    end
    push_stream(stream);
    $display("[%s] 4 failing members loaded, each followed by a good one", test_name);
  endtask

  // streams that end inside a member header, past CHUNK_MIN and in their first word
  task automatic load_cut_headers();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t none;
    byte_list_t header;

    name_stream("built header cut by tlast");
    header = '{8'h1F, 8'h8B, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    plain = text_bytes(4201);
    stream = {stored_member(gzip_header(8'h00, 0), plain), header};
    expect_member(plain, 1'b0);
    expect_member(none, 1'b1);
    push_stream(stream);
    push_stream(header);
    expect_member(none, 1'b1);
    $display("[%s] member headers cut by tlast loaded", test_name);
  endtask

  // Hold the output for the given cycles, then wait for the streams loaded and check the counters
  task automatic wait_held_output(input string what, input int hold_cycles);
    ready_mode = READY_BURSTY;
    ready_percent = 100;
    ready_low_left = hold_cycles;
    fork
      wait_streams(what);
      begin
        while (ready_low_left > 0) @(posedge clk);
        ready_mode = READY_ALWAYS;
      end
    join
    check_counters(what);
  endtask

  // Three members fill three lanes while the output is held, and the member in the fourth lane fails at its
  // second stored block. Its chunk is cut at 16 KiB while no lane is free for the next, and the fourth lane's
  // search after the error goes on through the input that the resolver moves in from the continuation, to the
  // next member header in the same stream or after tlast. A short first block fails before the fourth lane is
  // confirmed instead, and the lane before it meets the error.
  task automatic run_failure_without_free_lane(input bit same_stream, input int first_length, input int hold_cycles);
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t first;
    byte_list_t second;
    string what;

    what = $sformatf("failure %0d bytes in with no free lane, next member ", first_length);
    what = {what, same_stream ? "in the stream" : "after tlast"};
    name_stream(what);
    for (int i = 0; i < 3; i++) begin
      plain = text_bytes(5000);
      stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
      expect_member(plain, 1'b0);
    end

    // NLEN of the second block equals LEN instead of its complement
    first = text_bytes(first_length);
    second = text_bytes(20000 - first_length);
    stream = {stream, gzip_header(8'h00, 0), 8'h00};
    append_word(stream, {~16'(first_length), 16'(first_length)}, 4);
    stream = {stream, first, 8'h01};
    append_word(stream, {16'(20000 - first_length), 16'(20000 - first_length)}, 4);
    stream = {stream, second, gzip_trailer({first, second})};
    expect_member(first, 1'b1);
    if (!same_stream) begin
      push_stream(stream);
      stream.delete();
    end
    plain = text_bytes(3000);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    push_stream(stream);

    wait_held_output(what, hold_cycles);
  endtask

  // Three members fill three lanes while the output is held, and the member in the fourth lane fails at its
  // second stored block. A dynamic block header in the failed member's data ends its chunk past BLOCK_SPLIT at a
  // block candidate while no lane is free for the next chunk. The resynchronization then finds that split still
  // untaken, so the dispatcher drops it and looks for the next member header, which follows the failed member.
  task automatic run_drop_without_free_lane(input int first_length, input int candidate_offset, input int hold_cycles);
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t first;
    byte_list_t second;
    byte_list_t header;
    byte_list_t member;
    int candidate;
    string what;

    what = $sformatf("failure %0d bytes in, split at byte %0d with no free lane", first_length, candidate_offset);
    name_stream(what);
    for (int i = 0; i < 3; i++) begin
      plain = text_bytes(5000);
      stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
      expect_member(plain, 1'b0);
    end

    // NLEN of the second block equals LEN instead of its complement
    first = text_bytes(first_length);
    second = text_bytes(20000 - first_length);
    put_bad_dynamic(header);
    foreach (header[i]) second[candidate_offset - first_length - 20 + i] = header[i];
    member = {gzip_header(8'h00, 0), 8'h00};
    append_word(member, {~16'(first_length), 16'(first_length)}, 4);
    member = {member, first, 8'h01};
    append_word(member, {16'(20000 - first_length), 16'(20000 - first_length)}, 4);
    member = {member, second, gzip_trailer({first, second})};
    candidate = first_block_candidate(member, 8 * 12288, 8 * 16384);
    if (candidate < 0 || candidate > 8 * candidate_offset)
      fail($sformatf("%s: no block candidate from byte 12288 to %0d", what, candidate_offset));
    $display("[%s] %s: first candidate past BLOCK_SPLIT at bit %0d of the failed member", test_name, what, candidate);
    stream = {stream, member};
    expect_member(first, 1'b1);
    plain = text_bytes(3000);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    plain = text_bytes(700);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    push_stream(stream);

    wait_held_output(what, hold_cycles);
  endtask

  task automatic test_resync_at_drop();
    source_percent = 100;
    power_up();
    run_drop_without_free_lane(6000, 12500, 20000);
    run_drop_without_free_lane(8000, 15000, 20000);
    run_drop_without_free_lane(11000, 12400, 20000);
  endtask

  // With both settings at 16,376, a stream of one member in each of lanes 0 and 1 keeps them while the output is
  // held. The third stream's member fails at its first block, and a dynamic block header at byte 16,376 starts
  // chunk 3 in lane 3. That header gives literal 0 the one-bit code 0, so the zero bytes after it decode without
  // end and lane 3 holds its start. Chunk 3 is cut 2,048 words later with no lane free for the continuation, whose
  // first word starts the next member. Lane 2's search ends at lane 3's start, the resynchronization finds the cut
  // untaken, and the dispatcher drops it. A member in the first word after the cut, at its first or last byte, must
  // decode, and so must the one after it.
  task automatic run_drop_at_cut(input int next_offset);
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t none;
    byte_list_t zeros;
    lz_list_t items;
    logic [63:0] next_first;
    logic [63:0] after_first;
    string what;

    for (int i = 0; i < 2; i++) begin
      name_stream($sformatf("held stream %0d", i));
      plain = text_bytes(5000);
      push_stream(stored_member(gzip_header(8'h00, 0), plain));
      expect_member(plain, 1'b0);
    end

    what = $sformatf("member at byte %0d after a dropped cut at byte 32760", next_offset);
    name_stream(what);
    stream = {gzip_header(8'h00, 0), 8'h07};
    while (stream.size() < 16376) stream.push_back(8'h00);
    for (int i = 0; i < 30000; i++) add_literal(items, zeros, 8'h00);
    put_dynamic(stream, items, 1'b0);
    flush_bits(stream);
    if (!block_candidate(stream, 8 * 16376)) fail($sformatf("%s: no block candidate at byte 16376", what));
    if (stream.size() > next_offset) fail($sformatf("%s: lane 3's block runs past byte 32760", what));
    while (stream.size() < next_offset) stream.push_back(8'h00);
    expect_member(none, 1'b1);
    plain = text_bytes(200);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    plain = text_bytes(300);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    push_stream(stream);
    for (int i = 0; i < 8; i++) begin
      next_first[8 * i +: 8] = stream[next_offset + 15 + i];
      after_first[8 * i +: 8] = stream[next_offset + 238 + i];
    end
    $display("[%s] %s: %0d bytes, first beats of the two members after it %016h and %016h", test_name, what,
             stream.size(), next_first, after_first);

    wait_held_output(what, 40000);
  endtask

  task automatic test_drop_at_cut();
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    run_drop_at_cut(32768);
    run_drop_at_cut(32760);
    run_drop_at_cut(32767);
  endtask

  // Members of two dynamic blocks each, one to a chunk at a CHUNK_MIN of 1 KiB, so that every lane builds codes
  // whose code length code has 2-bit codes and repeat codes. The first block keeps to distances 1 to 4, which
  // gives a distance code of 2-bit codes.
  task automatic load_dynamic_members(input int count);
    byte_list_t stream;
    byte_list_t member;
    byte_list_t plain;
    lz_list_t items;
    int reach;

    name_stream("built dynamic members");
    for (int m = 0; m < count; m++) begin
      do begin
        member = gzip_header(8'h00, 0);
        plain.delete();
        for (int b = 0; b < 2; b++) begin
          items.delete();
          for (int i = 0; i < 700; i++) begin
            reach = (b == 0) ? 4 : ((plain.size() < 2000) ? plain.size() : 2000);
            if (plain.size() > 4 && chance(10)) add_match(items, plain, 3 + random_below(30), 1 + random_below(reach));
            else add_literal(items, plain, 8'(32 + random_below(95)));
          end
          put_dynamic(member, items, b == 1);
        end
        member = {member, gzip_trailer(plain)};
      end while (holds_false_header(member));
      stream = {stream, member};
      expect_member(plain, 1'b0);
    end
    push_stream(stream);
    $display("[%s] %0d members of dynamic blocks loaded, %0d bytes", test_name, count, stream.size());
  endtask

  // One member whose later blocks copy, at distances up to 24, matches that reach 24 KiB or more back. A chunk
  // that starts at one of these blocks holds pending tokens with bit 14 of the distance set, and its lane copies
  // them through the history buffer. The text repeats every 3001 bytes, so a pending distance 16 KiB off finds
  // another byte.
  task automatic load_far_copies(input int blocks);
    byte_list_t member;
    byte_list_t plain;
    lz_list_t items;
    int far_length;
    int far_reach;

    name_stream("built far copies");
    do begin
      member = gzip_header(8'h00, 0);
      plain.delete();
      items.delete();
      for (int i = 0; i < 3001; i++) add_literal(items, plain, 8'(32 + random_below(95)));
      while (plain.size() < 30000) add_match(items, plain, 258, 3001);
      put_dynamic(member, items, 1'b0);
      for (int b = 1; b <= blocks; b++) begin
        items.delete();
        for (int i = 0; i < 60; i++) begin
          repeat (1 + random_below(6)) add_literal(items, plain, 8'(32 + random_below(95)));
          far_length = 4 + random_below(21);
          far_reach = (plain.size() < 32768) ? plain.size() : 32768;
          add_match(items, plain, far_length, 24000 + random_below(far_reach - 24000 + 1));
          add_match(items, plain, 3 + random_below(38), 1 + random_below(far_length));
        end
        put_dynamic(member, items, b == blocks);
      end
      member = {member, gzip_trailer(plain)};
    end while (holds_false_header(member));
    push_stream(member);
    expect_member(plain, 1'b0);
    $display("[%s] member of %0d blocks with far copies loaded, %0d bytes in, %0d out", test_name, blocks + 1,
             member.size(), plain.size());
  endtask

  // Five members of one dynamic block each, one to a chunk at a CHUNK_MIN of 1 KiB, with the input slow. The third
  // fails at its block header, so its lane abandons the start at once and then waits for the rest of its chunk.
  // The second ends in long matches, so its lane reaches the failed member's header while that chunk still comes.
  task automatic run_failure_behind_long_copies();
    byte_list_t stream;
    byte_list_t member;
    byte_list_t plain;
    byte_list_t none;
    lz_list_t items;

    name_stream("built failed member behind long copies");
    for (int m = 0; m < 5; m++) begin
      do begin
        member = gzip_header(8'h00, 0);
        plain.delete();
        items.delete();
        for (int i = 0; i < 1500; i++) add_literal(items, plain, 8'(32 + random_below(95)));
        if (m == 1) begin
          repeat (40) add_match(items, plain, 258, 1 + random_below(1000));
        end
        put_dynamic(member, items, 1'b1);
        member = {member, gzip_trailer(plain)};
      end while (holds_false_header(member));

      // set the type of the third member's block to the reserved value
      if (m == 2) begin
        member[10][2:1] = 2'b11;
        expect_member(none, 1'b1);
      end else begin
        expect_member(plain, 1'b0);
      end
      stream = {stream, member};
    end
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    source_percent = 4;
    push_stream(stream);
    wait_streams("failed member behind long copies");
    check_counters("failed member behind long copies");
  endtask

  // more member headers ahead of a failed member than the candidate list holds, all in the first chunk
  task automatic load_full_candidate_list();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t none;

    name_stream("built failed member after nine");
    for (int i = 0; i < 9; i++) begin
      plain = text_bytes(16 + random_below(40));
      stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
      expect_member(plain, 1'b0);
    end
    stream = {stream, failing_member(0)};
    expect_member(none, 1'b1);
    plain = text_bytes(40);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    push_stream(stream);
    $display("[%s] nine members, a failed one and a good one loaded in one chunk", test_name);
  endtask

  // Three short streams after a reset put the first chunk of the fourth in lane 3, which takes the most words
  // after its stall rises. That member holds sixteen false headers, one at the start of each word in a row,
  // and fails at its next block, so the lane lists seventeen headers when it passes the first. It must go on
  // at the seventeenth, the member after the failure.
  task automatic run_failure_after_dense_headers();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t data;

    core_reset(RESET_MIN_NS);
    clear_totals();
    ready_mode = READY_ALWAYS;
    source_percent = 100;

    // give lanes 0 to 2 one short stream each
    name_stream("built short streams for lanes 0 to 2");
    for (int i = 0; i < 3; i++) begin
      plain = text_bytes(16 + random_below(32));
      push_stream(stored_member(gzip_header(8'h00, 0), plain));
      expect_member(plain, 1'b0);
    end

    // The member's data begins 15 bytes into the stream, so the false headers start on a word boundary after
    // 601 bytes of text.
    name_stream("built failed member after dense headers");
    data = text_bytes(601);
    for (int i = 0; i < 16; i++) data = {data, 8'h1F, 8'h8B, 8'h08, 8'h00, text_bytes(4)};
    stream = {gzip_header(8'h00, 0), 8'h00};
    append_word(stream, {~16'(data.size()), 16'(data.size())}, 4);
    stream = {stream, data, 8'h07};
    expect_member(data, 1'b1);
    plain = text_bytes(40);
    stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
    expect_member(plain, 1'b0);
    push_stream(stream);
    $display("[%s] failed member after sixteen false headers loaded for lane 3", test_name);
    wait_streams("failed member after dense headers");
    check_counters("failed member after dense headers");
    reg_expect(ADDR_ABANDONED, 32'd0, "ABANDONED after first chunks only");
  endtask

  // errors as a case, then with the input held after each tlast, bench-built errors and broken members
  task automatic test_errors();
    int broken[$] = '{0, 3, 7};

    ready_mode = READY_RANDOM;
    ready_percent = 60 + random_below(40);
    source_percent = 70 + random_below(31);
    $display("[%s] m_axis_tready high %0d%%, s_axis_tvalid offered %0d%%", test_name, ready_percent,
             source_percent);
    power_up();
    run_case("errors");
    check_counters("errors");

    // Hold the input after each tlast, so that a failed last member finds no later chunk.
    pause_after_last = 3000;
    run_case("errors");
    check_counters("errors with a pause after tlast");

    load_header_fields();
    load_failing_members();
    load_cut_headers();
    wait_streams("built members");
    check_counters("built members");
    pause_after_last = 0;

    load_case_broken("workload", broken);
    wait_streams("workload with broken members");
    check_counters("workload with broken members");
    run_failure_without_free_lane(1'b1, 6000, 12000);
    run_failure_without_free_lane(1'b0, 6000, 12000);
    run_failure_without_free_lane(1'b1, 2000, 8000);
    run_failure_without_free_lane(1'b1, 2000, 12000);

    // Decoding must go on at the next member header after a failed member, however many headers came before it.
    load_full_candidate_list();
    wait_streams("failed member after nine");
    check_counters("failed member after nine");

    run_failure_behind_long_copies();

    // A member that fails while its later chunks are still being cut, with the next member starting the
    // next stream (the lane's capture must free those chunks as they are assigned), as in test_large_error
    // but without a new power-up, so that the counters keep their totals
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    run_case("large_error_end");
    check_counters("large_error_end in 1 KiB chunks");
  endtask

  // stored blocks as a case, then in chunks cut at 16 KiB
  task automatic test_stored_long();
    test_case_random("stored_long");

    // Block candidates count only in the last word of a full chunk, so most chunks are cut there.
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    run_case("stored_long");
    check_counters("stored_long in cut chunks");
  endtask

  // false member headers, then false block candidates
  task automatic test_false_candidates();
    logic [31:0] abandoned;

    ready_mode = READY_RANDOM;
    ready_percent = 60 + random_below(40);
    source_percent = 70 + random_below(31);
    $display("[%s] m_axis_tready high %0d%%, s_axis_tvalid offered %0d%%", test_name, ready_percent,
             source_percent);
    power_up();
    run_case("false_headers");
    check_counters("false_headers");

    // Each of five chunks starts at a false header and lists three more ahead of the real one, all four
    // fail before confirmation, and a header with reserved flag bits set starts no chunk.
    reg_read(ADDR_ABANDONED, abandoned);
    if (abandoned !== FALSE_HEADER_STARTS)
      fail($sformatf("false_headers: ABANDONED reads %0d, expected %0d", abandoned, FALSE_HEADER_STARTS));
    $display("[%s] false_headers: %0d starts abandoned", test_name, abandoned);

    run_case("false_candidates");
    check_counters("false_candidates");

    // A CHUNK_MIN of 1 KiB once left a lane waiting for ever on this case.
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    run_case("false_headers");
    check_counters("false_headers with CHUNK_MIN 1024");

    run_failure_after_dense_headers();
  endtask

  // Each of five chunks starts at a false header and lists four more ahead of the real one, which is then the
  // fifth entry of the candidate list. Every lane must abandon each false start once and start at the real one.
  task automatic test_false_headers_five();
    logic [31:0] abandoned;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    run_case("false_headers_five");
    check_counters("false_headers_five");
    reg_read(ADDR_ABANDONED, abandoned);
    if (abandoned !== FALSE_HEADER_FIVE_STARTS)
      fail($sformatf("false_headers_five: ABANDONED reads %0d, expected %0d", abandoned, FALSE_HEADER_FIVE_STARTS));
    $display("[%s] false_headers_five: %0d starts abandoned", test_name, abandoned);
  endtask

  // the blocks case, then dynamic members in every lane with input slow enough that the decoders wait for words
  task automatic test_blocks();
    logic [31:0] abandoned;
    logic [31:0] abandoned_before;

    test_case_random("blocks");
    reg_read(ADDR_ABANDONED, abandoned_before);
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    source_percent = 4;
    load_dynamic_members(8);
    wait_streams("dynamic members");
    check_counters("dynamic members");

    // Every start is a true member header, so a start that fails shows a fault in a lane.
    reg_read(ADDR_ABANDONED, abandoned);
    if (abandoned !== abandoned_before)
      fail($sformatf("dynamic members: %0d starts abandoned at true member headers", abandoned - abandoned_before));
    $display("[%s] dynamic members: no start abandoned", test_name);
  endtask

  // the resolve_short case, then far copies in chunks of 1 KiB
  task automatic test_resolve_short();
    test_case_random("resolve_short");

    // Run the case again. Its block start then falls to lane 0, which ended its last chunk at a stop and
    // resumes behind lane 3 in the middle of a block.
    run_case("resolve_short");
    check_counters("resolve_short again");
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    load_far_copies(16);
    wait_streams("far copies");
    check_counters("far copies in 1 KiB chunks");
  endtask

  // long tready low periods and random ready
  task automatic test_backpressure();
    ready_mode = READY_BURSTY;
    ready_percent = 50;
    source_percent = 100;
    power_up();
    load_case("blocks");
    load_case("small");
    wait_streams("blocks and small queued together");
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    run_case("false_candidates");
    check_counters("backpressure");
  endtask

  // rst_n for a length, then the first beat in the first cycle allowed and a full stream
  task automatic restart_after_core_reset(input real length_ns, input int access);
    logic [31:0] value;
    logic [31:0] setting;
    bit acked;

    setting = 32'(1024 + 8 * random_below(1900));
    if (access != 0) reg_write(ADDR_CHUNK_MIN, setting);
    source_hold = 1'b1;
    clear_of_edges(length_ns, length_ns);
    fork
      begin
        rst_n = 1'b0;
        #(0.1);
        drop_streams();
        clear_totals();
        first_accept_edge = -1;
        source_percent = 100;
        load_case("small");
        source_hold = 1'b0;
        #(length_ns - 0.1);
        rst_n = 1'b1;
      end
      begin

        // an access that starts in reset is held and sees the reset values
        if (access != 0) begin
          #(30.0);
          reg_access(access == 2, ADDR_CHUNK_MIN, setting, value, acked);
          if (!acked) fail("access started during rst_n was not acknowledged");
          if (access == 1 && value !== CHUNK_MIN_RESET)
            fail($sformatf("CHUNK_MIN read during rst_n gave %0d, not the reset value", value));
          reg_read(ADDR_CHUNK_MIN, value);
          if (value !== (access == 2 ? setting : CHUNK_MIN_RESET))
            fail($sformatf("CHUNK_MIN reads %0d after an access during rst_n", value));
          $display("[%s] %s during rst_n held and completed", test_name, access == 2 ? "write" : "read");
        end
      end
    join
    while (first_accept_edge < 0) @(posedge clk);
    #(SKEW_NS);
    $display("[%s] first beat after rst_n offered after edge %0d, taken at edge %0d", test_name,
             CORE_RELEASE_EDGES, first_accept_edge);
    wait_streams("small after rst_n");
    check_counters("small after rst_n");
  endtask

  // Lane 3 abandons a member start that fails at its first block and, with its chunk still open, waits for a
  // candidate while the resolver waits for its report. rst_n then meets that state, and three short streams
  // give lane 3 the fourth chunk as early as the ports allow.
  task automatic reset_with_lane_waiting();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t member;
    byte_list_t none;
    logic [75:0] word;
    logic [31:0] abandoned;
    int sent;

    // keep the assertion as well as the release clear of the clock edges
    core_cycles(1);
    while (near_edge($realtime) || near_edge($realtime + RESET_MIN_NS)) #(0.7);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    drop_streams();
    clear_totals();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    reg_write(ADDR_CHUNK_MIN, 32'd1024);

    // three members of one chunk each, then a member whose stored block has the reserved type
    name_stream("built members ahead of a start abandoned in lane 3");
    for (int i = 0; i < 3; i++) begin
      plain = text_bytes(1100);
      stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
      expect_member(plain, 1'b0);
    end
    member = stored_member(gzip_header(8'h00, 0), text_bytes(1100));
    member[10][2:1] = 2'b11;
    stream = {stream, member};
    expect_member(none, 1'b1);

    // offer the stream up to a few words into the failed member, with no tlast, so its chunk stays open
    sent = (stream.size() - member.size() + 40) / 8;
    for (int i = 0; i < sent; i++) begin
      word = '0;
      for (int b = 0; b < 8; b++) word[8*b +: 8] = stream[8*i + b];
      word[71:64] = 8'hFF;
      source_queue.push_back(word);
    end
    wait_streams("members ahead of a start abandoned in lane 3");
    core_cycles(300);
    reg_read(ADDR_ABANDONED, abandoned);
    if (abandoned !== 32'd1)
      fail($sformatf("ABANDONED reads %0d with the start of the failed member abandoned once", abandoned));
    $display("[%s] lane 3 abandoned its start and waits with its chunk open", test_name);

    // reset in that state, with the next streams offered from the first edge allowed
    core_cycles(1);
    while (near_edge($realtime) || near_edge($realtime + RESET_MIN_NS)) #(0.7);
    rst_n = 1'b0;
    #(0.1);
    drop_streams();
    clear_totals();
    name_stream("built short streams after a reset with lane 3 waiting");
    for (int i = 0; i < 4; i++) begin
      plain = text_bytes(16 + random_below(32));
      push_stream(stored_member(gzip_header(8'h00, 0), plain));
      expect_member(plain, 1'b0);
    end
    #(RESET_MIN_NS - 0.1);
    rst_n = 1'b1;
    wait_streams("short streams after a reset with lane 3 waiting");
    check_counters("short streams after a reset with lane 3 waiting");
    reg_expect(ADDR_ABANDONED, 32'd0, "ABANDONED after a reset with lane 3 waiting");
    reg_expect(ADDR_CHUNK_MIN, CHUNK_MIN_RESET, "CHUNK_MIN after a reset with lane 3 waiting");
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    source_percent = 90;
    power_up();

    // reset while input and output both move
    load_case("blocks");
    while (out_beats < 40) @(posedge clk);
    #(random_below(int'(clk_period_ns * 10.0)) * 0.1);
    $display("[%s] rst_n asserted with %0d input and %0d output beats done", test_name, in_beats, out_beats);
    restart_after_core_reset(300.0, 1);

    // reset with output held back by tready low
    ready_mode = READY_RANDOM;
    source_percent = 90;
    load_case("blocks");
    while (out_beats < 20) @(posedge clk);
    ready_mode = READY_BURSTY;
    ready_low_left = 1000;
    core_cycles(200);
    $display("[%s] rst_n asserted while output is held", test_name);
    restart_after_core_reset(RESET_MIN_NS + 40.0, 2);

    // reset while only input moves
    ready_mode = READY_RANDOM;
    source_percent = 90;
    load_case("blocks");
    while (in_beats < 30) @(posedge clk);
    #(3.3);
    $display("[%s] rst_n asserted during input", test_name);
    restart_after_core_reset(RESET_MIN_NS, 0);

    reset_with_lane_waiting();
  endtask

  // reg_rst_n alone in mid-traffic and mid-access
  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] previous_setting;
    logic [31:0] written;
    bit acked;

    ready_mode = READY_RANDOM;
    ready_percent = 75;
    source_percent = 90;
    power_up();
    load_case("blocks");

    for (int round = 0; round < 6; round++) begin
      int delay;
      bit write;

      // pick the access and the moment of the reset
      while (out_beats < (round + 1) * 8 && expect_queue.size() > 0) @(posedge reg_clk);
      write = 1'(round % 2);
      delay = random_below(12);
      reg_read(ADDR_CHUNK_MIN, previous_setting);
      written = 32'(1024 + 8 * random_below(1000));
      $display("[%s] reg_rst_n during a %s, %0d cycles into the access", test_name, write ? "write" : "read", delay);
      fork
        reg_access(write, write ? ADDR_CHUNK_MIN : ADDR_BYTES_OUT, written, value, acked);
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge reg_clk);
          #(random_below(400) * 0.1);
          reg_reset(RESET_MIN_NS + random_below(80));
        end
      join
      if (acked) $display("[%s] the access finished before reg_rst_n", test_name);

      // access in the first cycle allowed after release
      reg_read(ADDR_ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after reg_rst_n", value));
      reg_read(ADDR_CHUNK_MIN, value);
      if (write && value !== previous_setting && value !== written)
        fail($sformatf("CHUNK_MIN reads %0d after a write of %0d cut by reg_rst_n (was %0d)", value, written,
                       previous_setting));
      if (!write && value !== previous_setting) fail($sformatf("CHUNK_MIN changed to %0d by reg_rst_n", value));
    end

    wait_streams("blocks");
    check_counters("blocks under reg_rst_n");
  endtask

  function automatic string reset_name(input int kind);
    string name;
    if (kind == 0) name = "rst_n";
    else if (kind == 1) name = "reg_rst_n";
    else name = "both resets";
    return name;
  endfunction

  // reset pulses of the stated minimum length around one access
  task automatic reset_during_access(input int kind, input real delay_ns, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit acked;
    string where;

    where = reset_name(kind);
    where = $sformatf("%s %0.1f ns after reg_req rose, during a %s", where, delay_ns, write ? "write" : "read.");
    old_value = 32'(1024 + 8 * random_below(1900));
    new_value = 32'(1024 + 8 * random_below(1900));
    reg_write(ADDR_CHUNK_MIN, old_value);
    fork
      reg_access(write, ADDR_CHUNK_MIN, new_value, value, acked);
      begin
        @(posedge reg_req);
        #(delay_ns);
        case (kind)
          0: core_reset(RESET_MIN_NS);
          1: reg_reset(RESET_MIN_NS);
          default: both_resets(1'(random_below(2)), random_below(60) * 1.0, RESET_MIN_NS, random_below(60) * 1.0);
        endcase
      end
    join

    // outcome of the access that met the reset
    if (kind == 0 && !acked) fail({"access lost its reg_ack: ", where});
    if (kind == 0 && !write && value !== old_value && value !== CHUNK_MIN_RESET)
      fail($sformatf("CHUNK_MIN read returned %0d, not %0d or the reset value: %s", value, old_value, where));

    // next access and the setting left behind
    reg_read(ADDR_CHUNK_MIN, value);
    if (kind == 1) begin
      if (write && value !== old_value && value !== new_value)
        fail($sformatf("CHUNK_MIN %0d after a write of %0d (was %0d): %s", value, new_value, old_value, where));
      if (!write && value !== old_value) fail($sformatf("CHUNK_MIN %0d, was %0d: %s", value, old_value, where));
    end else begin
      if (write && value !== CHUNK_MIN_RESET && value !== new_value)
        fail($sformatf("CHUNK_MIN %0d after a write of %0d: %s", value, new_value, where));
      if (!write && value !== CHUNK_MIN_RESET) fail($sformatf("CHUNK_MIN %0d, not the reset value: %s", value, where));
    end
    reg_expect(ADDR_ID, ID_VALUE, {"ID after ", where});
  endtask

  // resets at their minimum length
  task automatic test_reset_min();
    logic [31:0] value;
    real access_ns;
    realtime started;
    int steps;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    source_percent = 100;

    // both together from the power-up state, a beat offered throughout
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    source_offer_in_reset = 1'b1;

    // STALLS may or may not count a beat offered at the edges before s_axis_tready may rise
    stall_allowance = CORE_RELEASE_EDGES;
    load_case("small");
    #(100.0 + random_below(200) * 0.1);
    clear_of_edges(RESET_MIN_NS, RESET_MIN_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_streams("small after both resets together");
    check_counters("small after both resets together");
    source_offer_in_reset = 1'b0;
    stall_allowance = 0;

    // rst_n alone in mid-traffic
    load_case("small");
    while (out_beats < 10) @(posedge clk);
    #(random_below(100) * 0.1);
    restart_after_core_reset(RESET_MIN_NS, 0);

    // both in mid-traffic, in either order
    for (int order = 0; order < 2; order++) begin
      load_case("small");
      while (in_beats < 6) @(posedge clk);
      #(random_below(100) * 0.1);
      source_hold = 1'b1;
      both_resets(1'(order), 25.0 + random_below(30), RESET_MIN_NS, 10.0 + random_below(50));
      drop_streams();
      clear_totals();
      source_hold = 1'b0;
      reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
      run_case("small");
      check_counters("small after both resets");
    end

    // reg_rst_n alone
    reg_reset(RESET_MIN_NS);
    reg_expect(ADDR_CHUNK_MIN, CHUNK_MIN_RESET, "CHUNK_MIN after reg_rst_n alone");

    // measure one access, then a reset in each core cycle of it
    reg_cycles(1);
    started = $realtime;
    reg_read(ADDR_CHUNK_MIN, value);
    access_ns = $realtime - started + REG_PERIOD_NS;
    steps = int'($ceil(access_ns / clk_period_ns));
    $display("[%s] one access takes %0.1f ns; sweeping each reset over %0d core cycles of it", test_name, access_ns,
             steps);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        reset_during_access(kind, step * clk_period_ns, 1'b1);
        reset_during_access(kind, (step + 0.5) * clk_period_ns, 1'b0);
      end
      $display("[%s] %s over every cycle of an access: done", test_name, reset_name(kind));
    end

    // the core still decodes after the sweep
    core_reset(RESET_MIN_NS);
    clear_totals();
    run_case("small");
    check_counters("small after the sweep");
  endtask

  // A STATUS read that meets the first beat of a stream in an idle block shows busy. The request crosses to clk
  // through two flops, so the read samples no earlier than the state after the second clk edge that follows the
  // reg_clk edge starting the access. A beat taken at that edge is held in the block when the read samples.
  task automatic status_at_first_beat();
    logic [31:0] value;
    longint offer_cycle;
    longint taken_cycle;
    longint taken_before;
    byte_list_t plain;

    name_stream("built member for a STATUS read");
    plain = text_bytes(40);
    source_hold = 1'b1;
    source_percent = 100;
    push_stream(stored_member(gzip_header(8'h00, 0), plain));
    expect_member(plain, 1'b0);
    taken_before = in_beats;
    fork
      reg_read(ADDR_STATUS, value);

      // offer the first beat just after the first clk edge of the access
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        @(posedge clk);
        #(SKEW_NS / 2.0);
        offer_cycle = cycle;
        source_hold = 1'b0;
      end
      begin
        wait (in_beats > taken_before);
        taken_cycle = cycle;
      end
    join
    if (taken_cycle != offer_cycle + 1)
      fail($sformatf("bench error: first beat taken at cycle %0d, offered for cycle %0d", taken_cycle,
                     offer_cycle + 1));
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h not busy with the first beat taken at the second clk edge of the read", value));
    wait_streams("member for a STATUS read");
  endtask

  // register values, access rules and accesses that meet core activity
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] previous;
    longint bytes_before_clear;
    longint bytes_after_clear;
    longint bytes_before_read;
    longint start_beats;
    int accepted_after;
    logic [15:0] unused_addresses[11] = '{16'h0001, 16'h0002, 16'h0007, 16'h0014, 16'h0018, 16'h001C, 16'h0034,
                                          16'h0100, 16'h1008, 16'h8000, 16'hFFFC};
    logic [15:0] chain_addresses[5] = '{ADDR_ID, ADDR_CTRL, ADDR_CHUNK_MIN, ADDR_ID, ADDR_BLOCK_SPLIT};
    logic [31:0] chain_values[5];

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    source_percent = 100;
    power_up();

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID reset value");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
    reg_expect(ADDR_CHUNK_MIN, CHUNK_MIN_RESET, "CHUNK_MIN reset value");
    reg_expect(ADDR_BLOCK_SPLIT, BLOCK_SPLIT_RESET, "BLOCK_SPLIT reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_MEMBERS, 32'h0, "MEMBERS reset value");
    reg_expect(ADDR_BYTES_OUT, 32'h0, "BYTES_OUT reset value");
    reg_expect(ADDR_FAILED, 32'h0, "FAILED reset value");
    reg_expect(ADDR_ABANDONED, 32'h0, "ABANDONED reset value");
    reg_expect(ADDR_STALLS, 32'h0, "STALLS reset value");
    foreach (unused_addresses[i]) reg_expect(unused_addresses[i], 32'h0, "unused address");
    $display("[%s] reset values checked", test_name);

    // read-only registers and unused addresses ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_MEMBERS, 32'h1234);
    reg_write(ADDR_BYTES_OUT, 32'h1234);
    reg_write(ADDR_FAILED, 32'h1234);
    reg_write(ADDR_ABANDONED, 32'h1234);
    reg_write(ADDR_STALLS, 32'h1234);
    foreach (unused_addresses[i]) reg_write(unused_addresses[i], 32'hA5A5_A5A5);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(ADDR_MEMBERS, 32'h0, "MEMBERS after a write");
    reg_expect(ADDR_BYTES_OUT, 32'h0, "BYTES_OUT after a write");
    reg_expect(ADDR_FAILED, 32'h0, "FAILED after a write");
    reg_expect(ADDR_ABANDONED, 32'h0, "ABANDONED after a write");
    reg_expect(ADDR_STALLS, 32'h0, "STALLS after a write");
    foreach (unused_addresses[i]) reg_expect(unused_addresses[i], 32'h0, "unused address after a write");
    $display("[%s] read-only registers and unused addresses checked", test_name);

    // settings: encoding and clamp
    reg_write(ADDR_CHUNK_MIN, 32'd8192);
    reg_expect(ADDR_CHUNK_MIN, 32'd8192, "CHUNK_MIN written 8192");
    reg_write(ADDR_CHUNK_MIN, 32'd1000);
    reg_expect(ADDR_CHUNK_MIN, 32'd1024, "CHUNK_MIN written 1000");
    reg_write(ADDR_CHUNK_MIN, 32'd0);
    reg_expect(ADDR_CHUNK_MIN, 32'd1024, "CHUNK_MIN written 0");
    reg_write(ADDR_CHUNK_MIN, 32'd2047);
    reg_expect(ADDR_CHUNK_MIN, 32'd2040, "CHUNK_MIN written 2047");
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_expect(ADDR_CHUNK_MIN, 32'd16376, "CHUNK_MIN written 16376");
    reg_write(ADDR_CHUNK_MIN, 32'd20000);
    reg_expect(ADDR_CHUNK_MIN, 32'd16376, "CHUNK_MIN written 20000");
    reg_write(ADDR_CHUNK_MIN, 32'h8000_0000);
    reg_expect(ADDR_CHUNK_MIN, 32'd16376, "CHUNK_MIN written 0x80000000");
    reg_write(ADDR_CHUNK_MIN, 32'd5003);
    reg_expect(ADDR_CHUNK_MIN, 32'd5000, "CHUNK_MIN written 5003");
    reg_write(ADDR_BLOCK_SPLIT, 32'd2048);
    reg_expect(ADDR_BLOCK_SPLIT, 32'd2048, "BLOCK_SPLIT written 2048");
    reg_write(ADDR_BLOCK_SPLIT, 32'd8);
    reg_expect(ADDR_BLOCK_SPLIT, 32'd1024, "BLOCK_SPLIT written 8");
    reg_write(ADDR_BLOCK_SPLIT, 32'd16383);
    reg_expect(ADDR_BLOCK_SPLIT, 32'd16376, "BLOCK_SPLIT written 16383");
    reg_write(ADDR_BLOCK_SPLIT, 32'hFFFF_FFFF);
    reg_expect(ADDR_BLOCK_SPLIT, 32'd16376, "BLOCK_SPLIT written 0xFFFFFFFF");
    reg_write(ADDR_BLOCK_SPLIT, 32'h0001_2000);
    reg_expect(ADDR_BLOCK_SPLIT, 32'd16376, "BLOCK_SPLIT written 0x12000");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written 0");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL written with other bits set");
    $display("[%s] settings checked", test_name);

    // reads back to back with reg_req kept high
    chain_values = '{ID_VALUE, 32'h1, 32'd5000, ID_VALUE, 32'd16376};
    reg_read_chain(chain_addresses, chain_values, "back-to-back reads");
    $display("[%s] back-to-back accesses checked", test_name);

    // busy from the edge at which the block takes a beat
    for (int round = 0; round < 3; round++) status_at_first_beat();
    $display("[%s] STATUS busy at the first beat of a stream checked", test_name);

    // counters read while counting lie between the counts at request and acknowledge
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    load_case("false_candidates");
    previous = 0;
    while (expect_queue.size() > 40) begin
      bytes_before_read = out_bytes;
      reg_read(ADDR_BYTES_OUT, value);
      if (value < 32'(bytes_before_read) || value > 32'(out_bytes))
        fail($sformatf("BYTES_OUT read %0d while counting, outside %0d..%0d", value, bytes_before_read, out_bytes));
      if (value < previous) fail("BYTES_OUT went down");
      previous = value;
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1 && expect_queue.size() > 40)
        fail($sformatf("STATUS 0x%08h not busy in mid-stream", value));

      // move CHUNK_MIN while chunks are open
      reg_write(ADDR_CHUNK_MIN, 32'(1024 + 8 * random_below(1900)));
    end
    wait_streams("false_candidates with CHUNK_MIN moving");
    check_counters("false_candidates");

    // clear counters in mid-stream
    load_case("small");
    start_beats = out_beats;
    while (out_beats < start_beats + 10 && expect_queue.size() > 0) @(posedge clk);
    bytes_before_clear = out_bytes;
    reg_write(ADDR_CTRL, 32'h3);
    bytes_after_clear = out_bytes;
    bytes_before_read = out_bytes;
    reg_read(ADDR_BYTES_OUT, value);
    if (value > 32'(out_bytes - bytes_before_clear) || value < 32'(bytes_before_read - bytes_after_clear))
      fail($sformatf("BYTES_OUT %0d just after a clear, outside %0d..%0d", value,
                     bytes_before_read - bytes_after_clear, out_bytes - bytes_before_clear));
    reg_expect(ADDR_CTRL, 32'h1, "CTRL bit 1 reads 0");
    wait_streams("small with counters cleared");
    bytes_before_read = out_bytes;
    reg_read(ADDR_BYTES_OUT, value);
    if (value > 32'(out_bytes - bytes_before_clear) || value < 32'(bytes_before_read - bytes_after_clear))
      fail($sformatf("BYTES_OUT %0d at the end after a clear, outside %0d..%0d", value,
                     bytes_before_read - bytes_after_clear, out_bytes - bytes_before_clear));
    $display("[%s] clear in mid-stream checked", test_name);

    // enable low holds the input after the current beat
    core_cycles(100);
    clear_totals();
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_CHUNK_MIN, CHUNK_MIN_RESET);
    reg_write(ADDR_BLOCK_SPLIT, BLOCK_SPLIT_RESET);
    source_percent = 100;
    load_case("blocks");
    while (in_beats < 20) @(posedge clk);
    reg_write(ADDR_CTRL, 32'h0);
    accepted_after = int'(in_beats);
    core_cycles(600);
    if (in_beats != accepted_after)
      fail($sformatf("%0d input beats taken after the reg_ack of a write clearing CTRL enable",
                     in_beats - accepted_after));
    reg_read(ADDR_STALLS, value);
    if (value < 32'd590) fail($sformatf("STALLS reads %0d after the input was held for 600 cycles", value));
    reg_write(ADDR_CTRL, 32'h1);
    wait_streams("blocks after enable");
    check_counters("blocks after enable");
  endtask

  // Lane 0 decodes a member of 96 KiB that cannot end while the output is held, so lane 1 captures its chunk of
  // fourteen members long before it is confirmed and lists only eight of their headers. A member past the eighth
  // fails after the confirmation, and every member behind it must still come out.
  task automatic test_header_drop();
    int headers[$];
    int chunk_start[3];
    int listed;
    int failed_member;
    int member;
    longint first_bytes;
    logic [7:0] data[4];
    logic [31:0] status;

    ready_mode = READY_BURSTY;
    ready_percent = 100;
    ready_low_left = 1 << 30;
    source_percent = 100;
    power_up();
    load_case("header_drop");

    // find the member headers and the chunks that the default CHUNK_MIN gives
    for (int p = 0; p + 4 <= 8 * source_queue.size(); p++) begin
      for (int i = 0; i < 4; i++) data[i] = source_queue[(p + i) / 8][8 * ((p + i) % 8) +: 8];
      if (data[0] == 8'h1F && data[1] == 8'h8B && data[2] == 8'h08 && data[3][7:5] == 3'd0) headers.push_back(p);
    end
    chunk_start[0] = 0;
    for (int c = 1; c < 3; c++) begin
      chunk_start[c] = -1;
      foreach (headers[i]) begin
        if (chunk_start[c] < 0 && headers[i] / 8 >= chunk_start[c - 1] / 8 + int'(CHUNK_MIN_RESET) / 8)
          chunk_start[c] = headers[i];
      end
    end
    listed = 0;
    foreach (headers[i]) listed += int'(headers[i] > chunk_start[1] && headers[i] < chunk_start[2]);

    // the failed member and the bytes of member 0
    first_bytes = 0;
    member = 0;
    failed_member = -1;
    foreach (expect_queue[i]) begin
      if (member == 0) first_bytes += count_keep(expect_queue[i][71:64]);
      if (expect_queue[i][76]) failed_member = member;
      member += int'(expect_queue[i][72]);
    end
    if (chunk_start[1] != headers[1] || first_bytes <= 2 * 32768 || listed <= 8 || failed_member < 0 ||
        failed_member - 1 <= 8 || headers[failed_member] >= chunk_start[2])
      fail("bench error: header_drop does not give a lane 1 with more than eight headers ahead of a failed member");
    $display("[%s] member 0 gives %0d bytes; lane 1's chunk holds %0d member headers after its start", test_name,
             first_bytes, listed);
    $display("[%s] member %0d, the %0dth header after that start, fails", test_name, failed_member, failed_member - 1);

    // Lane 0 holds at most 48 KiB undrained, so member 0 cannot end, and lane 1 cannot be confirmed, until the
    // output moves.
    while (source_queue.size() != 0) @(posedge clk);
    core_cycles(2000);
    reg_read(ADDR_STATUS, status);
    if (out_beats != 0 || status[6:4] !== 3'b111)
      fail($sformatf("chunks 0 to 2 not all held with the output stopped (STATUS 0x%08h, %0d beats out)", status,
                     out_beats));
    $display("[%s] cycle %0d: stream taken, lanes 0 to 2 busy, no output, so lane 1's list is full unconfirmed",
             test_name, cycle);

    ready_low_left = 0;
    ready_mode = READY_ALWAYS;
    wait_streams("header_drop");
    check_counters("header_drop");
    reg_expect(ADDR_ABANDONED, 32'd0, "ABANDONED after header_drop");
  endtask

  // bits of a byte list from a bit position, zero past its end
  function automatic int list_bits(input byte_list_t data, input int position, input int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++) begin
      if ((position + i) / 8 < data.size()) value |= int'(data[(position + i) / 8][(position + i) % 8]) << i;
    end
    return value;
  endfunction

  // the scanner's block test: BTYPE 2, HLIT and HDIST at most 29, a complete code-length code
  function automatic bit block_candidate(input byte_list_t data, input int position);
    int kraft;
    int length;
    if (list_bits(data, position + 1, 2) != 2 || list_bits(data, position + 3, 5) > 29 ||
        list_bits(data, position + 8, 5) > 29)
      return 1'b0;
    kraft = 0;
    for (int i = 0; i < list_bits(data, position + 13, 4) + 4; i++) begin
      length = list_bits(data, position + 17 + 3 * i, 3);
      if (length != 0) kraft += 1 << (7 - length);
    end
    return kraft == 128;
  endfunction

  // first block candidate from one bit position up to another, or -1
  function automatic int first_block_candidate(input byte_list_t data, input int from, input int to);
    for (int p = from; p < to; p++) begin
      if (block_candidate(data, p)) return p;
    end
    return -1;
  endfunction

  // A dynamic block of literals, then long matches at distance 1, which keep the copy engine busy for about 65
  // cycles each after the decoder has read them.
  function automatic void put_slow_block(ref byte_list_t data, ref byte_list_t plain, input int literals,
                                        input bit final_block);
    lz_list_t items;
    for (int i = 0; i < literals; i++) add_literal(items, plain, 8'(32 + random_below(95)));
    repeat (RACE_COPIES) add_match(items, plain, 258, 1);
    put_dynamic(data, items, final_block);
  endfunction

  // A dynamic block header that passes the scanner's test but gives 257 literal/length codes of 8 bits, which
  // over-subscribe the code. The code-length code has the symbols 1 and 8, a bit each.
  function automatic void put_bad_dynamic(ref byte_list_t data);
    put_bits(data, 0, 1);
    put_bits(data, 2, 2);
    put_bits(data, 0, 5);
    put_bits(data, 0, 5);
    put_bits(data, 14, 4);
    for (int i = 0; i < 18; i++) put_bits(data, (CODE_LENGTH_ORDER[i] == 1 || CODE_LENGTH_ORDER[i] == 8) ? 1 : 0, 3);
    repeat (257) put_code(data, 1, 1);
    put_code(data, 0, 1);
    flush_bits(data);
  endfunction

  // race stream, its members and the beat that the bench holds back
  byte_list_t race_stream;
  byte_list_t race_plain[4];
  bit race_failed[4];
  int race_beat;
  logic [31:0] race_block_split;

  // short streams ahead of the race stream, one lane each
  byte_list_t race_lead_plain[3];
  int race_leads = 0;
  int race_lead_beats = 0;

  // Lane 0's member, which ends in long copies and fills chunk 0 past CHUNK_MIN
  task automatic build_slow_member();
    byte_list_t member;
    byte_list_t plain;
    int literals;

    literals = 1100;
    do begin
      plain.delete();
      member = gzip_header(8'h00, 0);
      put_slow_block(member, plain, literals, 1'b1);
      member = {member, gzip_trailer(plain)};
      literals += 8;
    end while (member.size() < int'(RACE_SPLIT) + 8 || holds_false_header(member));
    race_plain[0] = plain;
    race_stream = member;
  endtask

  // Chunk 0 is one member in lane 0 that ends in long copies, and chunk 1 in lane 1 starts at a member header
  // whose first block has the reserved type. The member header has an extra field, so the block lies four words
  // past the split word, and the bench holds that word back.
  task automatic build_member_race();
    int start;

    build_slow_member();
    start = race_stream.size();
    race_stream = {race_stream, gzip_header(8'h04, 24), 8'h07};
    race_beat = (race_stream.size() - 1) / 8;
    race_stream = {race_stream, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    race_plain[1].delete();
    race_plain[2] = text_bytes(40);
    race_stream = {race_stream, stored_member(gzip_header(8'h00, 0), race_plain[2])};
    race_failed = '{1'b0, 1'b1, 1'b0, 1'b0};
    $display("[%s] member start at byte %0d, its first block in beat %0d", test_name, start, race_beat);
  endtask

  // Chunk 0 is the first block of a member, in lane 0, ending in long copies. Chunk 1 in lane 1 starts at the
  // member's second block, the first block candidate past BLOCK_SPLIT, whose codes are over-subscribed, and
  // holds the next member. The bench holds back the word that ends that block's code lengths.
  task automatic build_block_race();
    byte_list_t member;
    byte_list_t plain;
    int literals;
    int block_at;
    int scan_from;
    int attempts;
    bit clean;

    // Grow the first block until the second starts past BLOCK_SPLIT, then draw new text until the scanner
    // finds no other block candidate from where it starts seeking.
    literals = 1000;
    attempts = 0;
    scan_from = 64 * (int'(RACE_SPLIT) / 8 - 4);
    do begin
      plain.delete();
      member = gzip_header(8'h00, 0);
      put_slow_block(member, plain, literals, 1'b0);
      block_at = 8 * member.size() + build_bit_count;
      put_bad_dynamic(member);
      race_beat = (block_at + 17 + 18 * 3 + 258 - 1) / 64;
      race_plain[1] = text_bytes(40);
      race_stream = {member, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                     stored_member(gzip_header(8'h00, 0), race_plain[1])};
      clean = 1'b0;
      if (block_at < 8 * int'(RACE_SPLIT) + 64) begin
        literals += 4;
      end else begin
        clean = !holds_false_header(member) &&
                first_block_candidate(race_stream, scan_from, block_at + 1) == block_at &&
                first_block_candidate(race_stream, block_at + 1, 8 * race_stream.size()) < 0;
        attempts++;
        if (attempts > 200) begin
          fail("bench error: no text gave a single block candidate past BLOCK_SPLIT");
          return;
        end
      end
    end while (!clean);
    race_plain[0] = plain;
    race_plain[2].delete();
    race_failed = '{1'b1, 1'b0, 1'b0, 1'b0};
    $display("[%s] block start at bit %0d, the only block candidate from bit %0d on; its codes end in beat %0d",
             test_name, block_at, scan_from, race_beat);
  endtask

  // Chunk 0 is one member in lane 0 that ends in long copies. Chunk 1 in lane 1 starts at a member header with
  // an extra field of about 1 KiB, which ends with the bytes of a member header at the start of a word. The held
  // beat holds that header, the first block of the member, which has the reserved type, and the next member's
  // header three bytes later. Lane 1 lists only the first header of a word, so after both abandons it holds no
  // candidate and reports CONTINUATION, while a confirmed lane searches from the failed block and finds the next
  // member. The false header's own first block is that member's second MTIME byte, again the reserved type.
  // Chunk 2 starts at the member after it, so lane 1 must report its STOP there.
  task automatic build_continuation_race();
    byte_list_t header;
    byte_list_t next_member;
    int start;
    int extra_length;

    build_slow_member();

    // failed member and its extra field, which ends four bytes into the held beat
    start = race_stream.size();
    race_beat = start / 8 + int'(RACE_SPLIT) / 8 - 4;
    extra_length = 8 * race_beat + 4 - (start + 12);
    header = '{8'h1F, 8'h8B, 8'h08, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hFF};
    append_word(header, 32'(extra_length), 2);
    repeat (extra_length - 4) header.push_back(8'h00);
    header = {header, 8'h1F, 8'h8B, 8'h08, 8'h00, 8'h07};
    race_stream = {race_stream, header};
    race_plain[1].delete();

    // the member that the search finds, then the first member of chunk 2
    do begin
      race_plain[2] = text_bytes(40);
      header = gzip_header(8'h00, 0);
      header[5] = 8'h07;
      next_member = stored_member(header, race_plain[2]);
    end while (holds_false_header(next_member));
    race_stream = {race_stream, next_member};
    do begin
      race_plain[3] = text_bytes(40);
      next_member = stored_member(gzip_header(8'h00, 0), race_plain[3]);
    end while (holds_false_header(next_member));
    if (race_stream.size() / 8 < start / 8 + int'(RACE_SPLIT) / 8)
      fail("bench error: the continuation race puts chunk 2's member inside CHUNK_MIN");
    race_stream = {race_stream, next_member};
    race_failed = '{1'b0, 1'b1, 1'b0, 1'b0};
    $display("[%s] member start at byte %0d, its failed block and the next member in beat %0d, chunk 2 at byte %0d",
             test_name, start, race_beat, race_stream.size() - next_member.size());
  endtask

  // one race stream after a core reset, with the chosen beat held back for a number of cycles
  task automatic race_once(input int delay, input int members, output int abandons);
    logic [31:0] value;

    // Keep the assertion clear of a clock edge too, because the previous run ends on a register-port edge.
    clear_of_edges(0.0, RESET_MIN_NS);
    core_reset(RESET_MIN_NS);
    clear_totals();
    reg_write(ADDR_CHUNK_MIN, RACE_SPLIT);
    reg_write(ADDR_BLOCK_SPLIT, race_block_split);
    delay_beat = race_lead_beats + race_beat;
    delay_left = delay;
    for (int i = 0; i < race_leads; i++) begin
      name_stream($sformatf("short stream %0d ahead of the race", i));
      push_stream(stored_member(gzip_header(8'h00, 0), race_lead_plain[i]));
      expect_member(race_lead_plain[i], 1'b0);
    end
    name_stream($sformatf("race with beat %0d held %0d cycles", race_beat, delay));
    push_stream(race_stream);
    for (int m = 0; m < members; m++) expect_member(race_plain[m], race_failed[m]);
    while (source_queue.size() != 0 || expect_queue.size() != 0) @(posedge clk);
    #(SKEW_NS);
    reg_read(ADDR_ABANDONED, value);
    abandons = int'(value);
    $display("[%s] beat %0d held %0d cycles: %0d abandoned starts", test_name, race_beat, delay, abandons);
  endtask

  // Sweep the held beat's delay. With no delay the second chunk's lane abandons at least as many starts as the
  // threshold, long before the first chunk's lane stops, and with the longest it fails after its confirmation. A
  // search finds the delay at which the count falls below the threshold, and every delay from eight below it to
  // eight above is run, one cycle apart, so that the failure meets the command or event under test on its way in
  // some run. With leading streams the race runs in lanes 3 and 0 instead of lanes 0 and 1.
  task automatic run_abandon_race(input int kind, input int threshold, input string message, input int leads = 0);
    byte_list_t lead;
    int abandons;
    int low;
    int high;
    int middle;
    int members;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    race_block_split = RACE_SPLIT;
    power_up();

    // give lanes 0 to 2 a short stream each, so that the race falls to lanes 3 and 0
    race_leads = leads;
    race_lead_beats = 0;
    for (int i = 0; i < leads; i++) begin
      race_lead_plain[i] = text_bytes(16 + random_below(32));
      lead = stored_member(gzip_header(8'h00, 0), race_lead_plain[i]);
      race_lead_beats += (lead.size() + 7) / 8;
    end
    case (kind)
      RACE_BLOCK: begin
        build_block_race();
        members = 2;
      end
      RACE_CONTINUATION: begin
        build_continuation_race();
        race_block_split = BLOCK_SPLIT_RESET;
        members = 4;
      end
      default: begin
        build_member_race();
        members = 3;
      end
    endcase

    low = 0;
    high = RACE_DELAY_MAX;
    race_once(low, members, abandons);
    if (abandons < threshold)
      fail($sformatf("bench error: the second chunk's lane abandons %0d starts with no delay, fewer than %0d",
                     abandons, threshold));
    race_once(high, members, abandons);
    if (abandons != 0)
      fail($sformatf("bench error: the second chunk's lane abandons its start with a delay of %0d cycles", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_once(middle, members, abandons);
      if (abandons >= threshold) low = middle;
      else high = middle;
    end
    $display("[%s] ABANDONED reaches %0d with delays up to %0d cycles and stays below from %0d: %s", test_name,
             threshold, low, high, message);
    for (int delay = low - 8; delay <= high + 8; delay++) begin
      if (delay >= 0) race_once(delay, members, abandons);
    end
    $display("[%s] every delay from %0d to %0d run, each failed member closed in place", test_name, low - 8,
             high + 8);
    delay_beat = -1;
    check_counters("last race stream");
  endtask

  // Dynamic blocks whose code lengths hold many repeat codes, one member to a chunk of 1 KiB in each lane, with a
  // word every 200 cycles, so that a lane waits for every word of a dynamic header. Some of those waits fall
  // between a repeat code and its extra bits, and the lane must keep the code it has read while it waits.
  task automatic test_code_length_stall();
    logic [31:0] abandoned;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    source_gap = 200;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    run_case("code_length_stall");
    check_counters("code_length_stall with the input slow");

    // Every start is a true member header, so a start that fails shows a fault in a lane.
    reg_read(ADDR_ABANDONED, abandoned);
    if (abandoned !== 32'd0)
      fail($sformatf("code_length_stall: %0d starts abandoned at true member headers", abandoned));
    $display("[%s] code_length_stall: no start abandoned", test_name);
  endtask

  // a member that fails early while its later chunks are still being cut
  // Lanes that hold the failed member's later chunks are freed, one of them while it still captures, and
  // every chunk cut from the rest of the member is freed as soon as it is assigned. Their words and END still
  // reach those lanes, which must ignore them and take their next ASSIGN. In large_error the next member
  // follows in the same stream, and in large_error_end it starts the next stream.
  task automatic test_large_error(input string name);
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    run_case(name);
    check_counters({name, " in 1 KiB chunks"});
  endtask

  // STATUS polled through the end of short streams
  bit status_polling = 1'b0;
  longint status_reads = 0;
  longint status_reads_held = 0;
  longint status_end_cycle = -1;
  bit status_idle_seen = 1'b0;
  logic [3:0] status_lanes_seen = '0;
  longint status_held_acks[$];

  // Read STATUS back to back with reg_req kept high, from just after a reg_clk edge. Bit 0 must read 1 when the
  // stream's first beat was taken two cycles before the access started and a beat of its output is still to come
  // at reg_ack.
  task automatic poll_status();
    logic [31:0] value;
    bit acked;
    bit held;
    longint start_cycle;

    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_pending = 1'b1;
    reg_req = 1'b1;
    start_cycle = cycle;
    while (status_polling) begin
      wait_reg_ack(1'b0, ADDR_STATUS, value, acked);
      if (!acked) fail("STATUS poll abandoned");
      status_reads++;
      held = first_in_cycle >= 0 && first_in_cycle + 2 <= start_cycle && expect_queue.size() != 0;
      if (held) begin
        status_reads_held++;
        status_lanes_seen |= value[7:4];
        status_held_acks.push_back(cycle);
        if (value[0] !== 1'b1)
          fail($sformatf("STATUS 0x%08h reads idle with %0d output beats to come, first input beat at cycle %0d, %s",
                         value, expect_queue.size(), first_in_cycle,
                         $sformatf("access after cycle %0d, m_axis_tvalid %0d", start_cycle, m_axis_tvalid)));
      end
      if (status_end_cycle >= 0 && start_cycle > status_end_cycle + 4 && value == 32'd0) status_idle_seen = 1'b1;
      start_cycle = cycle;
      #(SKEW_NS);
    end
    reg_req = 1'b0;
    reg_pending = 1'b0;
  endtask

  // one short stream: 0 an empty member, 1 text then an empty member, 2 two empty members, 3 a member that fails
  // with no byte out, 4 text alone, 5 text past CHUNK_MIN then an empty member in the next chunk
  task automatic load_status_stream(input int pattern);
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t none;

    name_stream($sformatf("built stream of pattern %0d for STATUS polls", pattern));
    case (pattern)
      0: begin
        stream = stored_member(gzip_header(8'h00, 0), none);
        expect_member(none, 1'b0);
      end
      1, 5: begin
        plain = text_bytes((pattern == 5) ? 1100 : 8 + random_below(60));
        stream = {stored_member(gzip_header(8'h00, 0), plain), stored_member(gzip_header(8'h00, 0), none)};
        expect_member(plain, 1'b0);
        expect_member(none, 1'b0);
      end
      2: begin
        stream = {stored_member(gzip_header(8'h00, 0), none), stored_member(gzip_header(8'h00, 0), none)};
        expect_member(none, 1'b0);
        expect_member(none, 1'b0);
      end
      3: begin
        stream = failing_member(0);
        expect_member(none, 1'b1);
      end
      default: begin
        plain = text_bytes(8 + random_below(60));
        stream = stored_member(gzip_header(8'h00, 0), plain);
        expect_member(plain, 1'b0);
      end
    endcase
    push_stream(stream);
  endtask

  // lanes of the streams so far, and the streams whose last lane showed busy
  int status_next_lane = 0;
  int status_streams = 0;
  int status_near_end = 0;
  int status_lanes_shown = 0;

  // One stream with STATUS polled from a reg_clk edge until an idle read after its last beat. The stream is
  // offered a number of clk cycles after the first poll starts. The output is ready always (mode 0), at random
  // (mode 1), or held from the first input beat until 250 cycles after the last (mode 2), which lets the lanes
  // finish while the last beat waits at the port.
  task automatic status_stream(input int pattern, input int mode, input int delay);
    int chunks;
    int last_lane;
    logic [3:0] used;

    // lanes that the stream takes in turn
    chunks = (pattern == 5) ? 2 : 1;
    used = '0;
    for (int c = 0; c < chunks; c++) used[(status_next_lane + c) % 4] = 1'b1;
    last_lane = (status_next_lane + chunks - 1) % 4;
    status_next_lane = (status_next_lane + chunks) % 4;

    // start the polls, then the stream
    ready_mode = (mode == 1) ? READY_RANDOM : READY_ALWAYS;
    ready_percent = 50;
    if (mode == 2) begin
      ready_mode = READY_BURSTY;
      ready_percent = 100;
      ready_low_left = 1 << 30;
    end
    first_in_cycle = -1;
    status_end_cycle = -1;
    status_idle_seen = 1'b0;
    status_lanes_seen = '0;
    status_held_acks.delete();
    source_hold = 1'b1;
    load_status_stream(pattern);
    reg_cycles(6);
    status_polling = 1'b1;
    fork
      poll_status();
    join_none
    #(delay * clk_period_ns);
    source_hold = 1'b0;
    if (mode == 2) begin
      while (source_queue.size() != 0) @(posedge clk);
      core_cycles(250);
      ready_low_left = 0;
      ready_mode = READY_ALWAYS;
    end
    while (expect_queue.size() != 0) @(posedge clk);

    // wait for an idle read that started after the last beat, then stop the polls
    status_end_cycle = last_out_cycle;
    while (!status_idle_seen) @(posedge clk);
    status_polling = 1'b0;
    while (reg_pending) @(posedge reg_clk);
    foreach (status_held_acks[i]) status_near_end += int'(status_held_acks[i] + 40 >= last_out_cycle);
    if ((status_lanes_seen & ~used) != 4'd0)
      fail($sformatf("STATUS showed lanes %04b busy for a stream in lanes %04b", status_lanes_seen, used));
    status_lanes_shown += int'(status_lanes_seen[last_lane]);
    status_streams++;
  endtask

  // Short streams end one after another in every lane, most with an empty last member, while STATUS is polled as
  // fast as the port allows. A read samples about one clk cycle in 25. The streams with the output held are
  // therefore offered at every delay from 0 to 31 cycles after the polls start, and together their reads sample
  // every cycle around the moment at which the last lane lets go.
  task automatic test_status_end();
    int sweep_patterns[3] = '{0, 1, 3};

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);

    // every pattern in every lane, at random delays, with each output mode
    for (int mode = 0; mode < 3; mode++) begin
      for (int s = 0; s < 24; s++) status_stream(s % 6, mode, random_below(32));
    end
    $display("[%s] random delays: %0d streams, %0d STATUS reads, %0d of them while output was held", test_name,
             status_streams, status_reads, status_reads_held);

    // every delay, with the output held, for the patterns that end in an empty member in one lane
    for (int delay = 0; delay < 32; delay++) begin
      for (int s = 0; s < 12; s++) status_stream(sweep_patterns[s % 3], 2, delay);
      if (delay % 8 == 7)
        $display("[%s] delays up to %0d with the output held: %0d streams, %0d STATUS reads, %0d while output was held",
                 test_name, delay, status_streams, status_reads, status_reads_held);
    end

    $display("[%s] %0d STATUS reads acknowledged in the 40 cycles before a stream's last beat", test_name,
             status_near_end);
    $display("[%s] the lane of the last member showed busy in %0d of %0d streams", test_name, status_lanes_shown,
             status_streams);
    if (status_lanes_shown < status_streams / 2) fail("STATUS polls missed the lane of the last member in most streams");
    check_counters("streams ending in an empty member");
  endtask

  // set a byte of the queued input and clear its tkeep bit
  task automatic clear_keep(input int first_beat, input int position, input logic [7:0] value);
    logic [75:0] word;
    word = source_queue[first_beat + position / 8];
    if (word[72]) fail("bench error: a tkeep bit cleared on a tlast beat");
    word[8 * (position % 8) +: 8] = value;
    word[64 + position % 8] = 1'b0;
    source_queue[first_beat + position / 8] = word;
  endtask

  // Beats without tlast with some tkeep bits clear. The bytes under them become zero bytes of the stream, in
  // member data and in a member header alike.
  task automatic test_keep_partial();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t zeroed;
    byte_list_t none;
    byte_list_t header;
    int first_beat;
    int cleared[3] = '{40, 41, 45};

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    source_percent = 100;
    power_up();

    // stored data with three bytes cleared, trailer of the original text: zero bytes out, then the CRC fails
    for (int variant = 0; variant < 2; variant++) begin
      name_stream(variant == 0 ? "cleared data bytes, original trailer" : "cleared data bytes, trailer of the zeros");
      plain = text_bytes(60);
      zeroed = plain;
      foreach (cleared[i]) zeroed[cleared[i] - 15] = 8'h00;
      header = gzip_header(8'h00, 0);
      stream = {header, 8'h01};
      append_word(stream, {~16'(plain.size()), 16'(plain.size())}, 4);
      stream = {stream, plain, gzip_trailer(variant == 0 ? plain : zeroed)};
      first_beat = source_queue.size();
      push_stream(stream);
      foreach (cleared[i]) clear_keep(first_beat, cleared[i], stream[cleared[i]]);
      expect_member(zeroed, variant == 0);
    end

    // the flag byte of the second member's header cleared over 0xE0, which a header may not hold
    for (int variant = 0; variant < 2; variant++) begin
      name_stream(variant == 0 ? "cleared header flag byte after a member" :
                                 "cleared header flag byte after a failed member");
      if (variant == 0) begin
        plain = text_bytes(30);
        stream = stored_member(gzip_header(8'h00, 0), plain);
        expect_member(plain, 1'b0);
      end else begin
        stream = failing_member(0);
        expect_member(none, 1'b1);
      end
      first_beat = source_queue.size();
      plain = text_bytes(20);
      zeroed = stored_member(gzip_header(8'h00, 0), plain);
      expect_member(plain, 1'b0);
      header = stream;
      stream = {stream, zeroed};
      plain = text_bytes(20);
      stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
      expect_member(plain, 1'b0);
      push_stream(stream);
      clear_keep(first_beat, header.size() + 3, 8'hE0);
    end

    wait_streams("partial tkeep");
    check_counters("partial tkeep");
  endtask

  // CTRL written with the clear bit, input disabled and a beat offered, so that STALLS counts every cycle, and
  // reg_req kept high for a number of reg_clk edges past the one at which reg_ack is seen
  task automatic held_clear(input int extra_edges);
    logic [31:0] value;
    bit acked;
    longint acks_before;
    longint stalls_request;
    longint stalls_resample;
    longint stalls_last_ack;
    longint stalls_before_read;
    longint lower;
    longint upper;
    int repeats;

    acks_before = reg_acks;
    @(posedge reg_clk);
    #(SKEW_NS);
    stalls_request = stall_cycles;
    reg_we = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h2;
    reg_pending = 1'b1;
    reg_req = 1'b1;
    wait_reg_ack(1'b1, ADDR_CTRL, value, acked);
    if (!acked) fail("held CTRL write abandoned");

    // keep the request, then drop it; an access that started meanwhile is acknowledged later
    reg_late_ack = 1'b1;
    stalls_resample = -1;
    for (int edge_count = 1; edge_count <= extra_edges; edge_count++) begin
      @(posedge reg_clk);
      if (edge_count == 3) stalls_resample = stall_cycles;
    end
    #(SKEW_NS);
    reg_req = 1'b0;
    reg_pending = 1'b0;
    reg_cycles(12);
    reg_late_ack = 1'b0;
    repeats = int'(reg_acks - acks_before) - 1;
    stalls_last_ack = reg_ack_stalls;

    // the port samples reg_req again at the 3rd or 4th edge after reg_ack
    if ((extra_edges <= 2 && repeats != 0) || (extra_edges >= 4 && repeats != 1) || repeats < 0 || repeats > 1)
      fail($sformatf("reg_req held %0d edges past reg_ack gave %0d repeated accesses", extra_edges, repeats));

    // STALLS counts from the last clear
    stalls_before_read = stall_cycles;
    reg_read(ADDR_STALLS, value);
    lower = stalls_before_read - 2 - stalls_last_ack - 3;
    upper = stall_cycles - ((repeats == 1) ? stalls_resample : stalls_request);
    if (longint'(value) < lower || longint'(value) > upper)
      fail($sformatf("STALLS reads %0d after %0d clears, expected %0d to %0d", value, repeats + 1, lower, upper));
    $display("[%s] reg_req held %0d edges past reg_ack: %0d repeated access, STALLS %0d (%0d to %0d)", test_name,
             extra_edges, repeats, value, lower, upper);
  endtask

  // register accesses held past reg_ack
  task automatic test_reg_held();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CTRL, 32'h0);
    load_case("small");
    core_cycles(20);
    for (int round = 0; round < 4; round++) begin
      for (int extra_edges = 0; extra_edges <= 6; extra_edges++) held_clear(extra_edges);
    end

    // the input again, then the counters from a clear while idle
    reg_write(ADDR_CTRL, 32'h1);
    wait_streams("small after the held clears");
    clear_totals();
    reg_write(ADDR_CTRL, 32'h3);
    run_case("small");
    check_counters("small after the held clears");
  endtask

  // one member of printable text in a single dynamic block
  function automatic byte_list_t text_member(input int length, output byte_list_t plain);
    byte_list_t member;
    lz_list_t items;

    do begin
      member = gzip_header(8'h00, 0);
      plain.delete();
      items.delete();
      for (int i = 0; i < length; i++) add_literal(items, plain, 8'(32 + random_below(95)));
      put_dynamic(member, items, 1'b1);
      member = {member, gzip_trailer(plain)};
    end while (holds_false_header(member));
    return member;
  endfunction

  // the same, added to a stream and to the expected output
  task automatic add_text_member(ref byte_list_t stream, input int length);
    byte_list_t plain;
    stream = {stream, text_member(length, plain)};
    expect_member(plain, 1'b0);
  endtask

  // Three streams of one member take lanes 0 to 2 after a reset, and a stream whose only member fails takes
  // lane 3, so that the next stream's first chunk waits for a free lane when lane 3 reports its final error.
  // The failed member is an empty fixed block cut one byte short of its trailer, or with block type 3.
  task automatic stream_after_failed_lane(input bit cut, input int members);
    byte_list_t stream;
    byte_list_t failed;
    byte_list_t none;
    string what;

    what = $sformatf("stream of %0d members after a %s in lane 3", members,
                     cut ? "member cut by tlast" : "block of type 3");
    core_reset(RESET_MIN_NS);
    clear_totals();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    name_stream(what);
    for (int i = 0; i < 3; i++) begin
      stream.delete();
      add_text_member(stream, 50);
      push_stream(stream);
    end

    // header, empty fixed block and a trailer for no data
    failed = {gzip_header(8'h00, 0), 8'h03, 8'h00};
    append_word(failed, 32'd0, 4);
    append_word(failed, 32'd0, 4);
    if (cut) void'(failed.pop_back());
    else failed[10] = 8'h07;
    push_stream(failed);
    expect_member(none, 1'b1);

    stream.delete();
    for (int i = 0; i < members; i++) add_text_member(stream, 300);
    push_stream(stream);
    $display("[%s] %s loaded", test_name, what);
    wait_streams(what);
    check_counters(what);
  endtask

  // A stream after one whose last member fails in its lane comes out whole.
  task automatic test_stream_after_failure();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    for (int members = 1; members <= 2; members++) begin
      stream_after_failed_lane(1'b1, members);
      stream_after_failed_lane(1'b0, members);
    end
  endtask

  // A copy from before the member's first byte ends the member there, in a chunk that starts at a block and in
  // one that starts at the member's header.
  task automatic test_distance_before_member();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd8192);
    run_case("distance_before_member");
    check_counters("distance_before_member, chunk at the dynamic block");
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    run_case("distance_before_member");
    check_counters("distance_before_member, chunk at the member header");
  endtask

  // The second member of resume_first_literal is decoded while its lane is halted and resolved, and its header's
  // extra field puts its first literal into the copy engine's command queue one cycle before RESUME. Each byte
  // added to or taken from the field moves that literal by one cycle, so the case runs once for every length
  // within RESUME_SWEEP bytes of its own, each after a reset.
  localparam int RESUME_SWEEP = 24;

  task automatic test_resume_first_literal();
    byte_list_t stream;
    byte_list_t changed;
    logic [79:0] expected[$];
    int expected_streams[$];
    int expected_beats[$];
    int header_at;
    int extra;
    string what;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    load_case("resume_first_literal");
    foreach (source_queue[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (source_queue[i][64 + b]) stream.push_back(source_queue[i][8*b +: 8]);
      end
    end
    expected = expect_queue;
    expected_streams = expect_stream;
    expected_beats = expect_beat;
    drop_streams();

    // the member header with an extra field
    header_at = -1;
    for (int p = 1; p + 12 <= stream.size(); p++) begin
      if (stream[p] == 8'h1F && stream[p + 1] == 8'h8B && stream[p + 2] == 8'h08 && stream[p + 3] == 8'h04)
        header_at = p;
    end
    if (header_at < 0) begin
      fail("bench error: resume_first_literal holds no member header with an extra field");
      return;
    end
    extra = int'({stream[header_at + 11], stream[header_at + 10]});

    for (int delta = -RESUME_SWEEP; delta <= RESUME_SWEEP; delta++) begin
      changed = stream[0:header_at + 9];
      append_word(changed, 32'(extra + delta), 2);
      repeat (extra + delta) changed.push_back(8'h41);
      changed = {changed, stream[header_at + 12 + extra:$]};
      core_reset(RESET_MIN_NS);
      clear_totals();
      reg_write(ADDR_CHUNK_MIN, 32'd1024);
      reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
      push_stream(changed);
      expect_queue = expected;
      expect_stream = expected_streams;
      expect_beat = expected_beats;
      what = $sformatf("resume_first_literal with an extra field of %0d bytes", extra + delta);
      wait_streams(what);
      check_counters(what);
    end
  endtask

  // A member header inside a member that fails after it starts a chunk. The lane before it closes the failed
  // member, and decoding goes on at the next member header, not at the one inside the failed member.
  task automatic test_false_header_in_failure();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    run_case("false_header_in_failure");
    check_counters("false_header_in_failure");
  endtask

  // resolver stops inside or past a successor's chunk

  // Lane 1 stops at member 3's header, where lane 2, not yet confirmed, abandons member 3 at its far distance
  // and reports its chunk as a continuation. Member 3 must fail with the bytes before its error, and every member
  // after it must decode.
  task automatic test_stop_in_successor();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd2048);
    run_case("stop_in_successor_a");
    check_counters("stop_in_successor_a");
  endtask

  // Lane 0 decodes member 0 through the moved input of the next chunk and stops at the chunk's end, member 1's
  // header, while the word that holds that header has not been moved. The members must come out as they are.
  task automatic test_stop_after_start();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    run_case("stop_after_start");
    check_counters("stop_after_start");
  endtask

  // The block test at one bit of a stream, as block_candidate, with the bytes taken by reference because the
  // chunk searches below call it at every bit of long streams.
  function automatic bit block_test_at(const ref byte_list_t data, input int position);
    logic [87:0] bits;
    int kraft;
    for (int i = 0; i < 11; i++) bits[8 * i +: 8] = (position / 8 + i < data.size()) ? data[position / 8 + i] : 8'h00;
    bits = bits >> (position % 8);
    if (bits[2:1] != 2'd2 || bits[7:3] > 5'd29 || bits[12:8] > 5'd29) return 1'b0;
    kraft = 0;
    for (int i = 0; i < int'(bits[16:13]) + 4; i++) begin
      if (bits[17 + 3 * i +: 3] != 3'd0) kraft += 1 << (7 - int'(bits[17 + 3 * i +: 3]));
    end
    return kraft == 128;
  endfunction

  // Where the next chunk starts, in bits, for a chunk that starts at a bit of a stream, with CHUNK_MIN at 1 KiB:
  // a member header 1 KiB or more from the start, else the first block candidate of a word if it lies
  // BLOCK_SPLIT bytes or more from the start. -1 when the chunk ends with the stream.
  function automatic int next_chunk_start(const ref byte_list_t data, input int from, input int block_split = 1024);
    int first;
    int candidate;
    first = from + 8 * 1024 - 64;
    for (int word = first / 64; 64 * word < 8 * data.size(); word++) begin
      for (int b = 0; b < 8 && 8 * word + b + 4 <= data.size(); b++) begin
        candidate = 8 * (8 * word + b);
        if (candidate - from >= 8192 && data[8 * word + b] == 8'h1F && data[8 * word + b + 1] == 8'h8B &&
            data[8 * word + b + 2] == 8'h08 && data[8 * word + b + 3][7:5] == 3'd0)
          return candidate;
      end
      if (64 * word + 64 - from >= 8 * block_split) begin
        candidate = -1;
        for (int p = 64 * word; p < 64 * word + 64 && candidate < 0; p++) begin
          if (block_test_at(data, p)) candidate = p;
        end
        if (candidate >= 0 && candidate - from >= 8 * block_split) return candidate;
      end
    end
    return -1;
  endfunction

  function automatic byte_list_t random_bytes(input int length);
    byte_list_t data;
    for (int i = 0; i < length; i++) data.push_back(8'(random_below(256)));
    return data;
  endfunction

  // a dynamic block of text literals only
  function automatic void put_text_block(ref byte_list_t data, ref byte_list_t plain, input int literals,
                                         input bit final_block);
    lz_list_t items;
    for (int i = 0; i < literals; i++) add_literal(items, plain, 8'(32 + random_below(95)));
    put_dynamic(data, items, final_block);
  endfunction

  // Three members, two of random bytes in stored blocks and one of text in a dynamic block, whose header is the
  // first split past 1 KiB, so that the stream's last chunk starts there. The header starts a word, so the
  // word before it ends the second member and reaches its lane ahead of the chunk's end.
  task automatic load_last_member_chunk();
    byte_list_t stream;
    byte_list_t first;
    byte_list_t second;
    byte_list_t plain;
    byte_list_t last;
    int split;
    int attempts;

    attempts = 0;
    do begin
      attempts++;
      if (attempts > 200) begin
        fail("bench error: no member sizes put the last chunk at the third member header");
        return;
      end
      first = random_bytes(300 + random_below(201));
      second = random_bytes(700 + random_below(201));
      while ((first.size() + second.size() + 46) % 8 != 0) second.push_back(8'(random_below(256)));
      stream = {stored_member(gzip_header(8'h00, 0), first), stored_member(gzip_header(8'h00, 0), second)};
      plain.delete();
      last = gzip_header(8'h00, 0);
      put_text_block(last, plain, 50 + random_below(451), 1'b1);
      last = {last, gzip_trailer(plain)};
      split = 8 * stream.size();
      stream = {stream, last};
    end while (holds_false_header(last) || next_chunk_start(stream, 0) != split ||
               next_chunk_start(stream, split) >= 0);
    name_stream($sformatf("last chunk at the member header at byte %0d", split / 8));
    expect_member(first, 1'b0);
    expect_member(second, 1'b0);
    expect_member(plain, 1'b0);
    push_stream(stream);
    $display("[%s] stream of %0d bytes loaded after %0d draws, its last chunk at the member header at byte %0d",
             test_name, stream.size(), attempts, split / 8);
  endtask

  // One member whose second and final block is the first split past 1 KiB. Its first block ends in long copies,
  // so the lane of the last chunk decodes the short final block to the member's end at the stream's end long
  // before the lane before it reaches the block.
  task automatic load_last_block_chunk();
    byte_list_t member;
    byte_list_t plain;
    int literals;
    int block_at;
    int attempts;

    literals = 1000;
    attempts = 0;
    forever begin
      plain.delete();
      member = gzip_header(8'h00, 0);
      put_slow_block(member, plain, literals, 1'b0);
      block_at = 8 * member.size() + build_bit_count;
      put_text_block(member, plain, 100 + random_below(100), 1'b1);
      member = {member, gzip_trailer(plain)};
      if (block_at < 8 * 1024 + 64) begin
        literals += 4;
      end else begin
        if (!holds_false_header(member) && next_chunk_start(member, 0) == block_at &&
            next_chunk_start(member, block_at) < 0)
          break;
        attempts++;
        if (attempts > 200) begin
          fail("bench error: no text put the last chunk at the final block");
          return;
        end
      end
    end
    name_stream($sformatf("last chunk at the final block at byte %0d bit %0d", block_at / 8, block_at % 8));
    expect_member(plain, 1'b0);
    push_stream(member);
    $display("[%s] member of %0d bytes loaded, its last chunk at the final block at byte %0d bit %0d", test_name,
             member.size(), block_at / 8, block_at % 8);
  endtask

  // A member end at the stream's end that is no lane's stop: stored members whose last chunk starts at a false
  // candidate just before the trailer, then streams whose last chunk starts at a true member header or block
  // with the input slow, so that the stop reaches the lane after its decoder has passed the member end
  task automatic test_stream_end_member();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    run_case("late_candidate");
    check_counters("late_candidate in 1 KiB chunks");

    source_gap = 100;
    for (int i = 0; i < 3; i++) load_last_member_chunk();
    wait_streams("last chunks at a member header, a beat every 100 cycles");
    check_counters("last chunks at a member header");
    source_gap = 0;

    for (int i = 0; i < 2; i++) load_last_block_chunk();
    wait_streams("last chunks at a final block");
    check_counters("last chunks at a final block");
  endtask

  // A stream that ends exactly at the end of a non-final block, stored, fixed or dynamic, then a stream of
  // one good member. Last, such a stream with none behind it, which must still close its member.
  task automatic test_block_end_cut();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t next;
    lz_list_t items;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();

    // stored block of 100 bytes
    name_stream("stream cut after a stored block");
    plain = text_bytes(100);
    stream = {gzip_header(8'h00, 0), 8'h00};
    append_word(stream, {~16'd100, 16'd100}, 4);
    stream = {stream, plain};
    expect_member(plain, 1'b1);
    push_stream(stream);

    // fixed block of six 9-bit and some 8-bit literals, which ends on a byte boundary
    name_stream("stream cut after a fixed block");
    next = text_bytes(50 + random_below(251));
    push_stream(stored_member(gzip_header(8'h00, 0), next));
    expect_member(next, 1'b0);
    name_stream("stream cut after a fixed block");
    plain.delete();
    for (int i = 0; i < 6; i++) plain.push_back(8'(8'h90 + random_below(112)));
    plain = {plain, text_bytes(40 + random_below(40))};
    stream = gzip_header(8'h00, 0);
    put_bits(stream, 0, 1);
    put_bits(stream, 1, 2);
    foreach (plain[i]) put_fixed(stream, int'(plain[i]));
    put_fixed(stream, 256);
    if (build_bit_count != 0) fail("bench error: the fixed block does not end on a byte boundary");
    expect_member(plain, 1'b1);
    push_stream(stream);

    // dynamic block, drawn until its end-of-block code ends on a byte boundary
    name_stream("stream cut after a dynamic block");
    next = text_bytes(50 + random_below(251));
    push_stream(stored_member(gzip_header(8'h00, 0), next));
    expect_member(next, 1'b0);
    name_stream("stream cut after a dynamic block");
    do begin
      build_bit_count = 0;
      plain.delete();
      stream = gzip_header(8'h00, 0);
      items.delete();
      for (int i = 0; i < 200; i++) begin
        if (plain.size() > 8 && chance(10)) add_match(items, plain, 3 + random_below(20), 1 + random_below(8));
        else add_literal(items, plain, 8'(32 + random_below(95)));
      end
      put_dynamic(stream, items, 1'b0);
    end while (build_bit_count != 0 || holds_false_header(stream));
    expect_member(plain, 1'b1);
    push_stream(stream);
    name_stream("good member after a cut stream");
    next = text_bytes(50 + random_below(251));
    push_stream(stored_member(gzip_header(8'h00, 0), next));
    expect_member(next, 1'b0);
    wait_streams("streams cut at block ends");
    check_counters("streams cut at block ends");

    // the same stored block cut with no stream behind it
    name_stream("last stream cut after a stored block");
    plain = text_bytes(100);
    stream = {gzip_header(8'h00, 0), 8'h00};
    append_word(stream, {~16'd100, 16'd100}, 4);
    stream = {stream, plain};
    expect_member(plain, 1'b1);
    push_stream(stream);
    wait_streams("last stream cut at a block end");
    check_counters("last stream cut at a block end");
  endtask

  // One dynamic block with every code length given: 286 literal/length codes and 31 or 32 distance codes
  function automatic byte_list_t wide_distance_member(input int distance_codes, output byte_list_t plain);
    byte_list_t member;
    int_list_t litlen_length;
    int_list_t distance_length;
    int_list_t litlen_code;
    int_list_t distance_code;
    int_list_t symbols;
    int_list_t extras;
    int_list_t clen_count;
    int_list_t clen_length;
    int_list_t clen_code;
    int clen_total;
    int symbol;

    // 226 codes of 8 bits and 60 of 9, then 2 + 27 + 2 distance codes of 4, 5 and 6 bits, or 32 of 5
    for (int i = 0; i < 286; i++) litlen_length.push_back((i >= 196 && i < 256) ? 9 : 8);
    for (int i = 0; i < distance_codes; i++) begin
      if (distance_codes == 32) distance_length.push_back(5);
      else distance_length.push_back((i < 2) ? 4 : (i < 29) ? 5 : 6);
    end
    litlen_code = canonical_codes(litlen_length);
    distance_code = canonical_codes(distance_length);
    run_lengths(symbols, extras, litlen_length);
    run_lengths(symbols, extras, distance_length);
    for (int i = 0; i < 19; i++) clen_count.push_back(0);
    foreach (symbols[i]) begin
      symbol = symbols[i];
      clen_count[symbol] = clen_count[symbol] + 1;
    end
    clen_length = complete_lengths(clen_count);
    clen_code = canonical_codes(clen_length);
    clen_total = 4;
    for (int i = 0; i < 19; i++) begin
      if (clen_length[CODE_LENGTH_ORDER[i]] != 0 && i >= clen_total) clen_total = i + 1;
    end

    // header with HLIT 29 and HDIST 30 or 31
    member = gzip_header(8'h00, 0);
    put_bits(member, 1, 1);
    put_bits(member, 2, 2);
    put_bits(member, 29, 5);
    put_bits(member, distance_codes - 1, 5);
    put_bits(member, clen_total - 4, 4);
    for (int i = 0; i < clen_total; i++) put_bits(member, clen_length[CODE_LENGTH_ORDER[i]], 3);
    foreach (symbols[i]) begin
      put_code(member, clen_code[symbols[i]], clen_length[symbols[i]]);
      if (symbols[i] == 16) put_bits(member, extras[i], 2);
      if (symbols[i] == 17) put_bits(member, extras[i], 3);
      if (symbols[i] == 18) put_bits(member, extras[i], 7);
    end

    // 100 literals, a copy of 3 bytes at distance 1 and the end of block
    plain = text_bytes(100);
    foreach (plain[i]) put_code(member, litlen_code[plain[i]], litlen_length[plain[i]]);
    put_code(member, litlen_code[257], litlen_length[257]);
    put_code(member, distance_code[0], distance_length[0]);
    put_code(member, litlen_code[256], litlen_length[256]);
    flush_bits(member);
    repeat (3) plain.push_back(plain[99]);
    return {member, gzip_trailer(plain)};
  endfunction

  // A block that declares 31 or 32 distance codes and uses neither code 30 nor 31, between good members: in
  // the first chunk of a stream, then at a member header that starts a chunk in the next lane
  task automatic test_distance_codes();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t wide;
    byte_list_t both;
    string where;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) reg_write(ADDR_CHUNK_MIN, 32'd1024);
      for (int codes = 31; codes <= 32; codes++) begin
        where = (round == 1) ? "a chunk of its own" : "the first chunk";
        name_stream($sformatf("%0d distance codes in %s", codes, where));
        plain = text_bytes((round == 1) ? 1100 : 40);
        stream = stored_member(gzip_header(8'h00, 0), plain);
        expect_member(plain, 1'b0);
        wide = wide_distance_member(codes, plain);
        both = {stream, wide};
        if (round == 1 && next_chunk_start(both, 0, int'(BLOCK_SPLIT_RESET)) != 8 * stream.size())
          fail("bench error: the member with wide distance codes does not start a chunk");
        stream = {stream, wide};
        expect_member(plain, 1'b0);
        plain = text_bytes(40);
        stream = {stream, stored_member(gzip_header(8'h00, 0), plain)};
        expect_member(plain, 1'b0);
        push_stream(stream);
      end
      wait_streams("members with 31 and 32 distance codes");
      check_counters("members with 31 and 32 distance codes");
    end
  endtask

  // bytes after a trailer that begin no valid member header, each followed at once by a good member
  task automatic test_trailing_garbage();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    run_case("trailing_garbage");
    check_counters("trailing_garbage");
  endtask

  // a block candidate at the trailer of a member whose final block ends on a byte boundary
  task automatic test_trailer_candidate();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    run_case("trailer_candidate");
    check_counters("trailer_candidate in 1 KiB chunks");

    // With a beat every 100 cycles the lane waits at the word that ends the final block, and the chunk's end
    // reaches it first.
    source_gap = 100;
    run_case("trailer_candidate");
    check_counters("trailer_candidate with a beat every 100 cycles");
  endtask

  // One member of three blocks: text, stored text that ends at a word end 1 KiB or more into the member, and a
  // final text block, which is the first split past 1 KiB and starts the member's last chunk at byte 0 of a word.
  task automatic load_block_start_member();
    byte_list_t member;
    byte_list_t plain;
    byte_list_t stored;
    int split;
    int attempts;

    attempts = 0;
    do begin
      attempts++;
      if (attempts > 200) begin
        fail("bench error: no text put the last chunk at the word after the stored block");
        return;
      end
      plain.delete();
      build_bit_count = 0;
      member = gzip_header(8'h00, 0);
      put_text_block(member, plain, 200 + random_below(200), 1'b0);

      // stored block up to the chosen word end
      put_bits(member, 0, 3);
      flush_bits(member);
      split = 8 * (128 + random_below(4));
      stored = text_bytes(split - member.size() - 4);
      append_word(member, {~16'(stored.size()), 16'(stored.size())}, 4);
      member = {member, stored};
      plain = {plain, stored};

      put_text_block(member, plain, 150 + random_below(150), 1'b1);
      member = {member, gzip_trailer(plain)};
    end while (holds_false_header(member) || next_chunk_start(member, 0) != 8 * split ||
               next_chunk_start(member, 8 * split) >= 0);
    name_stream($sformatf("last chunk at the final block at byte %0d", split));
    expect_member(plain, 1'b0);
    push_stream(member);
    $display("[%s] member of %0d bytes loaded after %0d draws, its last chunk at the final block at byte %0d",
             test_name, member.size(), attempts, split);
  endtask

  // With a beat every 100 cycles, the lane before the last chunk decodes the stored block to its end and waits
  // there for the next word, which belongs to the next chunk, until the chunk's end arrives with its stop. The
  // lane must stop at the block end, so both chunks stay in their own lanes. The output is held until STATUS has
  // shown that, because a lane that passes the stop and decodes on through the moved input gives the same bytes.
  task automatic test_block_start_slow();
    logic [31:0] value;
    logic [3:0] used;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    source_gap = 100;
    for (int i = 0; i < 3; i++) begin
      ready_mode = READY_BURSTY;
      ready_low_left = 1 << 30;
      load_block_start_member();
      while (source_queue.size() != 0) @(posedge clk);
      core_cycles(3000);

      // lanes of the member's two chunks, in round-robin order
      used = '0;
      used[(2 * i) % 4] = 1'b1;
      used[(2 * i + 1) % 4] = 1'b1;
      reg_read(ADDR_STATUS, value);
      if (value[7:4] != used)
        fail($sformatf("member %0d: STATUS 0x%08h shows lanes %04b holding chunks with the output held, not %04b", i,
                       value, value[7:4], used));
      $display("[%s] member %0d: STATUS 0x%08h with the output held, lanes %04b", test_name, i, value, value[7:4]);

      ready_low_left = 0;
      ready_mode = READY_ALWAYS;
      wait_streams($sformatf("member %0d with its last chunk at a block, a beat every 100 cycles", i));
    end
    check_counters("last chunks at a block after a stored block");
  endtask

  // zero bytes in one stored block, added to a member and to its text
  function automatic void put_stored_zeros(ref byte_list_t data, ref byte_list_t plain, input int length,
                                           input bit final_block);
    data.push_back(8'(final_block));
    append_word(data, {~16'(length), 16'(length)}, 4);
    repeat (length) begin
      data.push_back(8'h00);
      plain.push_back(8'h00);
    end
  endfunction

  // A member whose first stored block of zero bytes ends at a multiple of 16 KiB, then a final stored block and a
  // text member, then a stream of one text member. Zero bytes start no member header or block candidate, so
  // every chunk of the first member is cut at 16 KiB, and a continuation starts at the block end. With both
  // settings at 1 KiB the final block is long enough that the text member starts a chunk of its own, and the
  // stream is drawn again until no block candidate in the trailer splits the continuation first.
  task automatic load_block_end_at_cut(input int block_end, input bit member_chunk);
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t text;
    byte_list_t member;
    byte_list_t next;
    int member_at;

    do begin
      plain.delete();
      stream = gzip_header(8'h00, 0);
      put_stored_zeros(stream, plain, block_end - stream.size() - 5, 1'b0);
      put_stored_zeros(stream, plain, member_chunk ? 1100 + random_below(300) : 100 + random_below(300), 1'b1);
      stream = {stream, gzip_trailer(plain)};
      member_at = stream.size();
      member = text_member(300, text);
      stream = {stream, member};
    end while (member_chunk && (next_chunk_start(stream, 8 * block_end) != 8 * member_at ||
                                next_chunk_start(stream, 8 * member_at) >= 0));
    name_stream($sformatf("block end at the cut at byte %0d", block_end));
    expect_member(plain, 1'b0);
    expect_member(text, 1'b0);
    push_stream(stream);

    name_stream($sformatf("stream after a block end at the cut at byte %0d", block_end));
    add_text_member(next, 600);
    push_stream(next);
    $display("[%s] %0d bytes with a block end at the cut at byte %0d and a member at byte %0d loaded, then %0d bytes",
             test_name, stream.size(), block_end, member_at, next.size());
  endtask

  // A non-final block end where a continuation is cut at 16 KiB is no lane's stop, because only another
  // continuation follows it. The lane of the first chunk must decode on through the moved input to the member's
  // end. The block ends at byte 32,768 with both settings at 16,376, at byte 49,152 with a beat every 2 to 9
  // cycles, and at byte 32,768 again with both settings at 1 KiB, where the next member starts a chunk.
  task automatic test_continuation_block_end();
    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    load_block_end_at_cut(32768, 1'b0);
    wait_streams("block end at the second cut");
    check_counters("block end at the second cut");

    source_gap = 1;
    source_gap_spread = 7;
    load_block_end_at_cut(49152, 1'b0);
    wait_streams("block end at the third cut, a beat every 2 to 9 cycles");
    check_counters("block end at the third cut");
    source_gap = 0;
    source_gap_spread = 0;

    reg_write(ADDR_CHUNK_MIN, 32'd1024);
    reg_write(ADDR_BLOCK_SPLIT, 32'd1024);
    load_block_end_at_cut(32768, 1'b1);
    wait_streams("block end at the second cut in 1 KiB settings");
    check_counters("block end at the second cut in 1 KiB settings");
  endtask

  // A stored member of zero bytes whose trailer ends at byte 32,767, so that the next member's header starts the
  // continuation after the second cut, which no lane decodes. The lane of the first chunk must decode on into
  // that continuation's moved input and give both members, and then the next stream's member.
  task automatic test_continuation_member_header();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t next;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    name_stream("member header at the cut at byte 32768");
    repeat (32768 - 23) plain.push_back(8'h00);
    stream = stored_member(gzip_header(8'h00, 0), plain);
    expect_member(plain, 1'b0);
    add_text_member(stream, 1500);
    push_stream(stream);
    name_stream("stream after a member header at a cut");
    add_text_member(next, 700);
    push_stream(next);
    $display("[%s] %0d bytes with a member header at byte 32768 loaded, then a stream of %0d bytes", test_name,
             stream.size(), next.size());
    wait_streams("member header at the second cut");
    check_counters("member header at the second cut");
  endtask

  // A member fails at a block of type 3 early in chunk 0, and zero bytes run on through two chunks cut at 16 KiB
  // to two good members in chunk 2, a continuation, then a stream of one member. The search for the next member
  // header must pass the end of chunk 1, which is no lane's stop, and go on at the first of them.
  task automatic test_continuation_search();
    byte_list_t stream;
    byte_list_t plain;
    byte_list_t next;
    int error_at;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    name_stream("member error with the next member header past two cuts");
    add_text_member(stream, 500);

    // stored block of 100 zero bytes, then block type 3 and zero bytes up to the next member
    stream = {stream, gzip_header(8'h00, 0)};
    put_stored_zeros(stream, plain, 100, 1'b0);
    expect_member(plain, 1'b1);
    error_at = stream.size();
    stream.push_back(8'h06);
    while (stream.size() < 39457) stream.push_back(8'h00);

    add_text_member(stream, 1200);
    add_text_member(stream, 1400);
    push_stream(stream);
    name_stream("stream after a member error with the next member header past two cuts");
    add_text_member(next, 700);
    push_stream(next);
    $display("[%s] %0d bytes with a member error at byte %0d loaded, then a stream of %0d bytes", test_name,
             stream.size(), error_at, next.size());
    wait_streams("member error with the next member header past two cuts");
    check_counters("member error with the next member header past two cuts");
  endtask

  // A member that fails where a byte begins: at a stored block whose NLEN has one bit flipped (kind 0), or at a
  // block of type 3 in the last three bits of a byte, after a fixed block (kind 1). The text is what the member
  // gives before its error.
  function automatic byte_list_t failure_at_byte(input int kind, output byte_list_t plain);
    byte_list_t member;
    int length;

    member = gzip_header(8'h00, 0);
    plain = '{};
    if (kind == 0) begin
      length = 1 + random_below(60000);
      member.push_back(8'(random_below(2)));
      append_word(member, {~16'(length) ^ (16'd1 << random_below(16)), 16'(length)}, 4);
    end else begin
      // Three 9-bit literals put the end of the block five bits into a byte.
      put_bits(member, 0, 1);
      put_bits(member, 1, 2);
      plain = text_bytes(20 + random_below(40));
      repeat (3) plain.push_back(8'(144 + random_below(112)));
      foreach (plain[i]) put_fixed(member, int'(plain[i]));
      put_fixed(member, 256);
      put_bits(member, random_below(2), 1);
      put_bits(member, 3, 2);
      if (build_bit_count != 0) fail("bench error: the block of type 3 does not end on a byte boundary");
    end
    return member;
  endfunction

  // After a member error whose position is the first bit of a byte, the next member's header starts at that very
  // byte, which the search must test. Each kind of failure runs with that byte at every byte of a word, in a
  // stream of its own after a good member, and both members after the failure must decode.
  task automatic test_header_at_error();
    byte_list_t stream;
    byte_list_t failed;
    byte_list_t plain;
    byte_list_t lost;
    string what;
    int length;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) what = "a flipped NLEN bit";
      else what = "a block of type 3";
      for (int offset = 0; offset < 8; offset++) begin
        name_stream($sformatf("member header at %s, at byte %0d of a word", what, offset));
        do failed = failure_at_byte(kind, lost); while (holds_false_header(failed));

        // stored text, its length chosen so that the member after the failure starts at the offset
        length = 50 + random_below(243);
        while ((length + 23 + failed.size()) % 8 != offset) length++;
        plain = text_bytes(length);
        stream = stored_member(gzip_header(8'h00, 0), plain);
        expect_member(plain, 1'b0);

        stream = {stream, failed};
        expect_member(lost, 1'b1);
        add_text_member(stream, 100 + random_below(200));
        add_text_member(stream, 100 + random_below(200));
        push_stream(stream);
      end
      $display("[%s] 8 streams loaded, each with a member header at %s", test_name, what);
      wait_streams({"member headers at ", what});
      check_counters({"member headers at ", what});
    end
  endtask

  // A fixed block that fails at a match of distance code 29 beyond every byte decoded, its extra bits ending on
  // the last bit of a byte, after an optional non-final stored block of zero bytes. The match length is 3
  // (code 257) after four 9-bit literals, or 258 (code 285, a bit longer) after three, so that the bits before
  // the literals a to z come to a whole number of bytes. The text is what the member gives before its error.
  function automatic byte_list_t distance_failure(input int zeros, input int literals, input bit long_length,
                                                  output byte_list_t plain);
    byte_list_t member;
    logic [7:0] value;

    member = gzip_header(8'h00, 0);
    plain = '{};
    if (zeros > 0) put_stored_zeros(member, plain, zeros, 1'b0);
    put_bits(member, 1, 1);
    put_bits(member, 1, 2);
    repeat (long_length ? 3 : 4) begin
      value = 8'(144 + random_below(112));
      plain.push_back(value);
      put_fixed(member, int'(value));
    end
    repeat (literals) begin
      value = 8'(8'h61 + random_below(26));
      plain.push_back(value);
      put_fixed(member, int'(value));
    end
    put_fixed(member, long_length ? 285 : 257);
    put_code(member, 29, 5);
    put_bits(member, random_below(8192), 13);
    if (build_bit_count != 0) fail("bench error: the extra bits of the far distance do not end on a byte boundary");
    return member;
  endfunction

  // A good member, a member that fails at a distance that reaches before its first byte, with the next member's
  // header at the byte after the distance's extra bits, then a second good member. The literal count puts that
  // header at the given byte of a word. With zeros above 0 the failing member starts with a stored block of that
  // many zero bytes, long enough that a MEMBER chunk starts at that header.
  task automatic load_distance_failure(input int offset, input int zeros, input int chunk_min);
    byte_list_t first;
    byte_list_t failed;
    byte_list_t lost;
    byte_list_t stream;
    bit long_length;
    int literals;
    int header_at;

    name_stream($sformatf("member header after a far distance, at byte %0d of a word, %0d zero bytes", offset,
                          zeros));
    add_text_member(first, 50 + random_below(251));
    long_length = chance(50);
    literals = random_below(61);
    do begin
      failed = distance_failure(zeros, literals, long_length, lost);
      literals = (literals + 1) % 61;
    end while ((first.size() + failed.size()) % 8 != offset || holds_false_header({failed, 8'h1F}));
    header_at = first.size() + failed.size();
    if (zeros > 0 && header_at < chunk_min)
      fail($sformatf("bench error: the member header at byte %0d starts no chunk with CHUNK_MIN at %0d", header_at,
                     chunk_min));

    stream = {first, failed};
    expect_member(lost, 1'b1);
    add_text_member(stream, 100 + random_below(201));
    add_text_member(stream, 100 + random_below(201));
    push_stream(stream);
    $display("[%s] %0d bytes loaded, failing member at byte %0d with %0d literals, next member at byte %0d",
             test_name, stream.size(), first.size(), lost.size() - zeros, header_at);
  endtask

  // The search after a distance that reaches before the member's first byte must start at the byte after the
  // distance's extra bits, where the next member's header starts. It runs in one chunk with both settings at
  // 16,376, then with a stored block of zero bytes ahead of the failure and CHUNK_MIN at 1,024 to 4,096, so that
  // a MEMBER chunk starts at that header. Each runs with the header at every byte of a word.
  task automatic test_distance_error_header();
    int chunk_min;

    ready_mode = READY_ALWAYS;
    source_percent = 100;
    power_up();
    reg_write(ADDR_CHUNK_MIN, 32'd16376);
    reg_write(ADDR_BLOCK_SPLIT, 32'd16376);
    for (int offset = 0; offset < 8; offset++) load_distance_failure(offset, 0, 16376);
    wait_streams("member headers after a far distance");
    check_counters("member headers after a far distance");

    // Change CHUNK_MIN only between streams, because a write applies from the next input word.
    for (int offset = 0; offset < 8; offset++) begin
      chunk_min = 1024 + random_below(3073);
      reg_write(ADDR_CHUNK_MIN, 32'(chunk_min));
      load_distance_failure(offset, chunk_min + 100 + random_below(300), chunk_min);
      wait_streams($sformatf("member chunk after a far distance, CHUNK_MIN %0d", chunk_min));
    end
    check_counters("member chunks after a far distance");
  endtask

  // bench state back to where a run starts, for the next test of the same run
  task automatic restart_bench();
    drop_streams();
    stream_names.delete();
    clear_totals();
    source_percent = 100;
    source_hold = 1'b0;
    source_offer_in_reset = 1'b0;
    source_start_edge = CORE_RELEASE_EDGES;
    pause_after_last = 0;
    pause_left = 0;
    source_gap = 0;
    source_gap_spread = 0;
    gap_left = 0;
    delay_beat = -1;
    delay_left = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_low_left = 0;
    stall_allowance = 0;
    first_accept_edge = -1;
    idle_cycles = 0;
    max_cycles = cycle + RUN_CYCLES;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_throughput("workload", "out_bytes_per_cycle");
      "large": test_throughput("large", "large_out_bytes_per_cycle");
      "blocks": test_blocks();
      "false_candidates": test_false_candidates();
      "errors": test_errors();
      "stored_long": test_stored_long();
      "resolve_short": test_resolve_short();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "registers": test_registers();
      "header_drop": test_header_drop();
      "confirm_abandon": run_abandon_race(RACE_MEMBER, 1, "CONFIRM crosses the abandon in the runs around the turn");
      "confirm_abandon_wrap":
        run_abandon_race(RACE_MEMBER, 1, "CONFIRM crosses lane 0's abandon in the runs around the turn", 3);
      "halt_abandon": run_abandon_race(RACE_BLOCK, 1, "HALT crosses the abandon in the runs around the turn");
      "continuation_confirm":
        run_abandon_race(RACE_CONTINUATION, 2, "CONFIRM crosses the CONTINUATION in the runs around the turn");
      "large_error": test_large_error("large_error");
      "large_error_end": test_large_error("large_error_end");
      "code_length_stall": test_code_length_stall();
      "false_headers_five": test_false_headers_five();
      "status_end": test_status_end();
      "keep_partial": test_keep_partial();
      "reg_held": test_reg_held();
      "trailing_garbage": test_trailing_garbage();
      "stream_end_member": test_stream_end_member();
      "block_end_cut": test_block_end_cut();
      "trailer_candidate": test_trailer_candidate();
      "block_start_slow": test_block_start_slow();
      "distance_codes": test_distance_codes();
      "stream_after_failure": test_stream_after_failure();
      "distance_before_member": test_distance_before_member();
      "resume_first_literal": test_resume_first_literal();
      "false_header_in_failure": test_false_header_in_failure();
      "stop_in_successor": test_stop_in_successor();
      "stop_after_start": test_stop_after_start();
      "continuation_block_end": test_continuation_block_end();
      "continuation_member_header": test_continuation_member_header();
      "continuation_search": test_continuation_search();
      "header_at_error": test_header_at_error();
      "resync_at_drop": test_resync_at_drop();
      "drop_at_cut": test_drop_at_cut();
      "distance_error_header": test_distance_error_header();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // run selection
  // A run may name several tests, separated by commas (+test=errors,header_drop). Each test after the first
  // starts from a power-up with the bench's state cleared and takes the seed of its own name, so it runs as it
  // would alone.
  initial begin
    string run_tests;
    string tests[$];
    int from;
    longint acks_before;

    if (!$value$plusargs("test=%s", run_tests)) run_tests = "workload";
    from = 0;
    for (int i = 0; i <= run_tests.len(); i++) begin
      if (i == run_tests.len() || run_tests[i] == ",") begin
        tests.push_back(run_tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    #(0.1);

    foreach (tests[t]) begin
      test_name = tests[t];
      if (t > 0) restart_bench();
      if ($value$plusargs("seed=%d", seed)) begin
        random_state = seed;
      end else begin
        random_state = 32'h1234_5678;
        foreach (test_name[i]) random_state = random_state * 31 + test_name[i];
      end
      if (random_state == 0) random_state = 1;
      $display("[%s] start, clk period %0.2f ns, seed %0d", test_name, clk_period_ns, random_state);
      acks_before = reg_acks;
      run_test(test_name);
      $display("[%s] %0d register accesses acknowledged", test_name, reg_acks - acks_before);
    end

    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
