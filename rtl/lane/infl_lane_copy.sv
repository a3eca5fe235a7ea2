// Copy engine with history buffer and write assembly

module infl_lane_copy
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // decoder commands
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [2:0]              cmd_kind,
  input  logic [7:0]              cmd_lit,
  input  logic [8:0]              cmd_len,
  input  logic [15:0]             cmd_dist,
  input  logic [POS_W-1:0]        cmd_pos,
  input  logic                    cmd_stop,
  input  logic [31:0]             cmd_crc,
  input  logic [31:0]             cmd_isize,
  input  logic [3:0]              cmd_code,
  input  logic                    stop_valid,
  input  logic [POS_W-1:0]        stop_pos,

  // control
  input  logic                    clear,
  input  logic                    clear_token_mode,
  input  logic                    hold,
  input  logic                    resume,
  input  logic [15:0]             resume_pos,
  output logic                    idle,
  output logic                    full,
  output logic                    token_mode,
  output logic [15:0]             position,
  output logic [15:0]             written_pos,
  output logic                    active,

  // block end, member end and error in output order
  output logic                    marker_valid,
  output logic [2:0]              marker_kind,
  output logic [POS_W-1:0]        marker_pos,
  output logic [31:0]             marker_crc,
  output logic [31:0]             marker_isize,
  output logic [3:0]              marker_code,
  output logic                    marker_stop_hit,
  output logic                    marker_passed,
  output logic [15:0]             marker_element,
  input  logic                    marker_pop,

  // ring space
  input  logic [15:0]             drain_pos,

  // store
  output logic                    write_valid,
  output logic [STORE_ADDR_W-1:0] write_addr,
  output logic [63:0]             write_data,
  output logic [7:0]              write_mask,
  input  logic                    write_grant,
  output logic                    read0_valid,
  output logic [STORE_ADDR_W-1:0] read0_addr,
  input  logic                    read0_grant,
  output logic                    read1_valid,
  output logic [STORE_ADDR_W-1:0] read1_addr,
  input  logic                    read1_grant,
  input  logic [3:0][63:0]        bank_data
);

  localparam int HISTORY = 32;
  localparam logic [16:0] RING = 17'(OUTPUT_BYTES);
  localparam logic [15:0] LAST_WORD = 16'(OUTPUT_WORDS - 1);
  localparam logic [15:0] TOKENS = 16'(TOKEN_LIMIT);

  typedef enum logic [2:0] {
    BEAT_LIT,
    BEAT_HISTORY,
    BEAT_STORE,
    BEAT_PENDING,
    BEAT_RELOAD,
    BEAT_MARKER
  } beat_kind_t;

  typedef struct packed {
    beat_kind_t kind;
    logic [2:0] count;
    logic [15:0] pos;
    logic [14:0] pending;
    logic [4:0] history_base;
    logic [3:0][1:0] history_lane;
    logic [7:0] lit;
    logic [12:0] word0;
    logic [12:0] word1;
    logic need1;
    logic [2:0] offset;
    logic [15:0] distance;
  } beat_t;

  typedef struct packed {
    beat_kind_t kind;
    logic [2:0] count;
    logic [15:0] pos;
    logic [14:0] pending;
    logic [4:0] history_base;
    logic [3:0][1:0] history_lane;
    logic [7:0] lit;
    logic [1:0] bank0;
    logic [2:0] offset;
  } late_beat_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] lit;
    logic [8:0] len;
    logic [15:0] distance;
  } command_t;

  typedef struct packed {
    logic [12:0] addr;
    logic [63:0] data;
    logic [7:0] mask;
  } write_t;

  function automatic logic [15:0] ring_add(input logic [15:0] a, input logic [15:0] b, input logic tokens);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (!tokens && sum >= RING) begin
      sum = sum - RING;
    end
    return sum[15:0];
  endfunction

  function automatic logic [15:0] ring_sub(input logic [15:0] a, input logic [15:0] b, input logic tokens);
    logic [16:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    if (!tokens && diff[16]) begin
      diff = diff + RING;
    end
    return diff[15:0];
  endfunction

  function automatic logic [12:0] word_of(input logic [15:0] pos, input logic tokens);
    return tokens ? pos[14:2] : pos[15:3];
  endfunction

  function automatic logic [12:0] next_word(input logic [12:0] word);
    return (word == LAST_WORD[12:0]) ? 13'd0 : word + 13'd1;
  endfunction

  // command queue
  command_t   fifo_in;
  command_t   fifo_head;
  logic       fifo_not_empty;
  logic       fifo_full;
  logic [2:0] fifo_count;
  logic       fifo_pop;
  logic       cmd_take;
  logic       marker_busy;
  logic       is_marker_cmd;

  assign cmd_ready = !fifo_full && !marker_busy;
  assign cmd_take = cmd_valid && cmd_ready;
  assign is_marker_cmd = (cmd_kind != CMD_LIT) && (cmd_kind != CMD_MATCH);
  assign fifo_in = '{kind: cmd_kind, lit: cmd_lit, len: cmd_len, distance: cmd_dist};

  infl_lane_fifo #(
    .WIDTH($bits(command_t)),
    .DEPTH(4)
  ) u_commands (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(cmd_take),
    .push_data(fifo_in),
    .pop(fifo_pop),
    .head(fifo_head),
    .not_empty(fifo_not_empty),
    .full(fifo_full),
    .count(fifo_count)
  );

  // hold marker payload, one marker in flight
  logic marker_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_busy <= 1'b0;
      marker_kind <= '0;
      marker_pos <= '0;
      marker_crc <= '0;
      marker_isize <= '0;
      marker_code <= '0;
      marker_stop_hit <= 1'b0;
      marker_passed <= 1'b0;
    end else if (clear) begin
      marker_busy <= 1'b0;
    end else if (cmd_take && is_marker_cmd) begin
      marker_busy <= 1'b1;
      marker_kind <= cmd_kind;
      marker_pos <= cmd_pos;
      marker_crc <= cmd_crc;
      marker_isize <= cmd_isize;
      marker_code <= cmd_code;
      marker_stop_hit <= (cmd_kind != CMD_ERROR) && cmd_stop;
      marker_passed <= (cmd_kind != CMD_ERROR) && stop_valid && (cmd_pos > stop_pos);
    end else if (marker_pop) begin
      marker_busy <= 1'b0;
    end
  end

  assign marker_valid = marker_done;

  // current command and beat generation
  logic             cur_valid;
  logic [2:0]       cur_kind;
  logic [7:0]       cur_lit;
  logic [8:0]       cur_rem;
  logic [15:0]      cur_dist;
  logic [3:0]       reload_left;
  logic [15:0]      e;
  beat_t            beat;
  logic             beat_ok;
  logic             beat_last;
  logic             s0_issue;
  logic             s1_accept;

  logic [2:0]       k_len;
  logic [15:0]      tokens_left;
  logic [16:0]      source_signed;
  logic [15:0]      source_ring;
  logic [15:0]      source;
  logic [15:0]      before_start;
  logic [2:0]       k_match;
  logic [15:0]      ring_used;
  logic             element_cmd;
  logic             ring_stall;

  assign element_cmd = cur_valid && ((cur_kind == CMD_LIT) || (cur_kind == CMD_MATCH));
  assign ring_used = ring_sub(e, drain_pos, 1'b0);
  assign ring_stall = !token_mode && (ring_used > 16'(OUTPUT_BYTES - 8));
  assign full = token_mode && element_cmd && (e == TOKENS);
  assign position = e;

  always_comb begin
    k_len = (cur_rem >= 9'd4) ? 3'd4 : cur_rem[2:0];
    tokens_left = TOKENS - e;
    if (token_mode && (tokens_left < 16'(k_len))) begin
      k_len = tokens_left[2:0];
    end
    source_signed = {1'b0, e} - {1'b0, cur_dist};
    source_ring = ring_sub(e, cur_dist, 1'b0);
    before_start = cur_dist - e;
    k_match = k_len;
    if (token_mode && source_signed[16] && (before_start < 16'(k_len))) begin
      k_match = before_start[2:0];
    end
  end

  // build the next beat
  always_comb begin
    beat = '0;
    beat.pos = e;
    beat.lit = cur_lit;
    beat.distance = cur_dist;
    beat_ok = 1'b0;
    beat_last = 1'b0;
    source = '0;
    if (reload_left != 0) begin
      beat.kind = BEAT_RELOAD;
      beat.count = 3'd4;
      beat.word0 = e[15:3];
      beat.word1 = next_word(e[15:3]);
      beat.offset = e[2:0];
      beat.need1 = (e[2:0] != 3'd0);
      beat_ok = 1'b1;
    end else if (cur_valid && !hold) begin
      case (cur_kind)
        CMD_LIT: begin
          beat.kind = BEAT_LIT;
          beat.count = 3'd1;
          beat_ok = !full && !ring_stall;
          beat_last = 1'b1;
        end
        CMD_MATCH: begin
          beat.count = k_match;
          beat_ok = !full && !ring_stall;
          beat_last = (cur_rem == 9'(k_match));
          source = token_mode ? source_signed[15:0] : source_ring;
          beat.word0 = word_of(source, token_mode);
          beat.word1 = next_word(beat.word0);
          beat.offset = token_mode ? {1'b0, source[1:0]} : source[2:0];
          beat.need1 = token_mode ? ({1'b0, source[1:0]} + k_match > 3'd4) : ({1'b0, source[2:0]} + {1'b0, k_match} > 4'd8);
          beat.pending = 15'(cur_dist - e - 16'd1);
          // A distance below four repeats the last elements, read from a window four back.
          beat.history_base = (cur_dist < 16'd4) ? (e[4:0] - 5'd4) : (e[4:0] - cur_dist[4:0]);
          for (int j = 0; j < 4; j++) begin
            if (cur_dist == 16'd1) begin
              beat.history_lane[j] = beat.history_base[1:0] + 2'd3;
            end else if (cur_dist == 16'd2) begin
              beat.history_lane[j] = beat.history_base[1:0] + 2'(j[0] ? 3 : 2);
            end else if (cur_dist == 16'd3) begin
              beat.history_lane[j] = beat.history_base[1:0] + 2'((j == 3) ? 1 : j + 1);
            end else begin
              beat.history_lane[j] = beat.history_base[1:0] + 2'(j);
            end
          end
          if (token_mode && source_signed[16]) begin
            beat.kind = BEAT_PENDING;
          end else if (cur_dist <= 16'(HISTORY)) begin
            beat.kind = BEAT_HISTORY;
          end else begin
            beat.kind = BEAT_STORE;
          end
        end
        default: begin
          beat.kind = BEAT_MARKER;
          beat_ok = 1'b1;
          beat_last = 1'b1;
        end
      endcase
    end
  end

  assign s0_issue = beat_ok && s1_accept;
  // Hold the queue in the RESUME cycle, whose branch below loads no command.
  assign fifo_pop = fifo_not_empty && !resume && (!cur_valid || (s0_issue && beat_last && (reload_left == 0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_kind <= '0;
      cur_lit <= '0;
      cur_rem <= '0;
      cur_dist <= '0;
      reload_left <= '0;
      e <= '0;
      token_mode <= 1'b0;
    end else if (clear) begin
      cur_valid <= 1'b0;
      reload_left <= '0;
      e <= '0;
      token_mode <= clear_token_mode;
    end else if (resume) begin
      reload_left <= 4'd8;
      e <= ring_sub(resume_pos, 16'(HISTORY), 1'b0);
      token_mode <= 1'b0;
    end else begin
      if (s0_issue && (reload_left != 0)) begin
        reload_left <= reload_left - 4'd1;
        e <= ring_add(e, 16'd4, 1'b0);
      end else if (s0_issue) begin
        if (beat.kind != BEAT_MARKER) begin
          e <= ring_add(e, 16'(beat.count), token_mode);
        end
        cur_rem <= cur_rem - 9'(beat.count);
      end
      if (fifo_pop) begin
        cur_valid <= 1'b1;
        cur_kind <= fifo_head.kind;
        cur_lit <= fifo_head.lit;
        cur_rem <= fifo_head.len;
        cur_dist <= fifo_head.distance;
      end else if (s0_issue && beat_last && (reload_left == 0)) begin
        cur_valid <= 1'b0;
      end
    end
  end

  // read request stage
  beat_t       s1;
  late_beat_t  s1_late;
  late_beat_t  s2;
  late_beat_t  s3;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s1_reads;
  logic        interlock_ok;
  logic        credit_ok;
  logic        s1_go;
  logic [15:0] unwritten;
  logic [2:0]  queue_count;

  assign unwritten = ring_sub(s1.pos, written_pos, token_mode);
  assign s1_late = '{kind: s1.kind, count: s1.count, pos: s1.pos, pending: s1.pending, history_base: s1.history_base,
                     history_lane: s1.history_lane, lit: s1.lit, bank0: s1.word0[1:0], offset: s1.offset};
  assign s1_reads = s1_valid && ((s1.kind == BEAT_STORE) || (s1.kind == BEAT_RELOAD));
  assign interlock_ok = (s1.kind == BEAT_RELOAD) || ({1'b0, unwritten} + 17'(s1.count) <= {1'b0, s1.distance});
  assign credit_ok = (3'(queue_count) + 3'(s2_valid) + 3'(s3_valid)) <= 3'd3;
  assign read0_valid = s1_reads && interlock_ok && credit_ok;
  assign read1_valid = read0_valid && s1.need1;
  assign read0_addr = s1.word0;
  assign read1_addr = s1.word1;
  assign s1_go = s1_valid && credit_ok && (!s1_reads || (interlock_ok && read0_grant && (!s1.need1 || read1_grant)));
  assign s1_accept = !s1_valid || s1_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (s0_issue) begin
        s1_valid <= 1'b1;
      end else if (s1_go) begin
        s1_valid <= 1'b0;
      end
      s2_valid <= s1_go;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
    end else begin
      if (s0_issue) begin
        s1 <= beat;
      end
      if (s1_go) begin
        s2 <= s1_late;
      end
      s3 <= s2;
    end
  end

  // produce elements
  logic [3:0][7:0][15:0]    history;
  logic [3:0][15:0]         history_read;
  logic [3:0][15:0]         history_write;
  logic [127:0]             window;
  logic [3:0][15:0]         value;
  logic [7:0][15:0]         token_lane;
  logic [7:0]               token_enable;
  logic [15:0][7:0]         byte_lane;
  logic [15:0]              byte_enable;
  logic [63:0]              first_data;
  logic [7:0]               first_mask;
  logic [63:0]              second_data;
  logic [7:0]               second_mask;
  logic                     word_complete;
  logic                     s3_elements;
  logic                     s3_writes;

  logic [12:0] asm_addr;
  logic [63:0] asm_data;
  logic [7:0]  asm_mask;

  // Word 6143 wraps to word 0, so the second word is always on the next bank.
  assign window = {bank_data[s3.bank0 + 2'd1], bank_data[s3.bank0]};
  assign s3_elements = s3_valid && (s3.kind != BEAT_MARKER);
  assign s3_writes = s3_elements && (s3.kind != BEAT_RELOAD);

  // read four history entries from the element position four back or more
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      history_read[r] = history[r][s3.history_base[4:2] + 3'(r < int'(s3.history_base[1:0]))];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (s3.kind)
        BEAT_LIT: value[j] = {8'h00, s3.lit};
        BEAT_HISTORY: value[j] = history_read[s3.history_lane[j]];
        BEAT_PENDING: value[j] = {1'b1, s3.pending - 15'(j)};
        default: begin
          if (token_mode) begin
            value[j] = window[16 * (s3.offset[1:0] + j) +: 16];
          end else begin
            value[j] = {8'h00, window[8 * (s3.offset + j) +: 8]};
          end
        end
      endcase
    end
  end

  // Entry r of row k holds the element at position 4k + r modulo 32.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      history_write[r] = value[2'(r) - s3.pos[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (s3_elements) begin
      for (int r = 0; r < 4; r++) begin
        if ((2'(r) - s3.pos[1:0]) < s3.count[1:0] || (s3.count == 3'd4)) begin
          history[r][s3.pos[4:2] + 3'(r < int'(s3.pos[1:0]))] <= history_write[r];
        end
      end
    end
  end

  // place elements in the assembly word
  always_comb begin
    token_lane = '0;
    token_enable = '0;
    byte_lane = '0;
    byte_enable = '0;
    for (int j = 0; j < 4; j++) begin
      if (j < int'(s3.count)) begin
        token_lane[3'(s3.pos[1:0] + j)] = value[j];
        token_enable[3'(s3.pos[1:0] + j)] = 1'b1;
        byte_lane[4'(s3.pos[2:0] + j)] = value[j][7:0];
        byte_enable[4'(s3.pos[2:0] + j)] = 1'b1;
      end
    end
    if (token_mode) begin
      word_complete = ({1'b0, s3.pos[1:0]} + s3.count) >= 3'd4;
      for (int t = 0; t < 4; t++) begin
        first_data[16 * t +: 16] = token_enable[t] ? token_lane[t] : asm_data[16 * t +: 16];
        first_mask[2 * t +: 2] = {2{token_enable[t]}} | asm_mask[2 * t +: 2];
        second_data[16 * t +: 16] = token_lane[t + 4];
        second_mask[2 * t +: 2] = {2{token_enable[t + 4]}};
      end
    end else begin
      word_complete = ({1'b0, s3.pos[2:0]} + {1'b0, s3.count}) >= 4'd8;
      for (int b = 0; b < 8; b++) begin
        first_data[8 * b +: 8] = byte_enable[b] ? byte_lane[b] : asm_data[8 * b +: 8];
        first_mask[b] = byte_enable[b] | asm_mask[b];
        second_data[8 * b +: 8] = byte_lane[b + 8];
        second_mask[b] = byte_enable[b + 8];
      end
    end
  end

  // write queue
  write_t queue_in;
  write_t queue_head;
  logic   queue_push;
  logic   queue_not_empty;
  logic   queue_full;
  logic   hold_flush;

  assign hold_flush = hold && !s1_valid && !s2_valid && !s3_valid && (asm_mask != 0) && !queue_full;

  always_comb begin
    queue_push = 1'b0;
    queue_in = '0;
    if (s3_writes && word_complete) begin
      queue_push = 1'b1;
      queue_in = '{addr: word_of(s3.pos, token_mode), data: first_data, mask: first_mask};
    end else if (s3_valid && (s3.kind == BEAT_MARKER) && (asm_mask != 0)) begin
      queue_push = 1'b1;
      queue_in = '{addr: asm_addr, data: asm_data, mask: asm_mask};
    end else if (hold_flush) begin
      queue_push = 1'b1;
      queue_in = '{addr: asm_addr, data: asm_data, mask: asm_mask};
    end
  end

  infl_lane_fifo #(
    .WIDTH($bits(write_t)),
    .DEPTH(4)
  ) u_writes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(queue_push),
    .push_data(queue_in),
    .pop(write_grant),
    .head(queue_head),
    .not_empty(queue_not_empty),
    .full(queue_full),
    .count(queue_count)
  );

  // The last element of a queued word is its highest mask bit, so the word gives its own end.
  logic [3:0]  queue_last;
  logic [16:0] queue_end;

  always_comb begin
    queue_last = '0;
    for (int b = 0; b < 8; b++) begin
      if (queue_head.mask[b]) begin
        queue_last = 4'(b);
      end
    end
    if (token_mode) begin
      queue_end = {2'b00, queue_head.addr, 2'b00} + 17'(queue_last[2:1]) + 17'd1;
    end else begin
      queue_end = {1'b0, queue_head.addr, 3'b000} + 17'(queue_last[2:0]) + 17'd1;
      if (queue_end == RING) begin
        queue_end = '0;
      end
    end
  end

  assign write_valid = queue_not_empty;
  assign write_addr = queue_head.addr;
  assign write_data = queue_head.data;
  assign write_mask = queue_head.mask;

  // track assembly word and written position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_addr <= '0;
      asm_data <= '0;
      asm_mask <= '0;
      written_pos <= '0;
      marker_done <= 1'b0;
      marker_element <= '0;
    end else if (clear) begin
      asm_addr <= '0;
      asm_mask <= '0;
      written_pos <= '0;
      marker_done <= 1'b0;
    end else if (resume) begin
      asm_addr <= resume_pos[15:3];
      asm_mask <= '0;
      written_pos <= resume_pos;
    end else begin
      if (s3_writes) begin
        if (word_complete) begin
          asm_addr <= next_word(word_of(s3.pos, token_mode));
          asm_data <= second_data;
          asm_mask <= second_mask;
        end else begin
          asm_addr <= word_of(s3.pos, token_mode);
          asm_data <= first_data;
          asm_mask <= first_mask;
        end
      end else if ((s3_valid && (s3.kind == BEAT_MARKER)) || hold_flush) begin
        asm_mask <= '0;
      end
      if (write_grant) begin
        written_pos <= queue_end[15:0];
      end
      if (s3_valid && (s3.kind == BEAT_MARKER)) begin
        marker_done <= 1'b1;
        marker_element <= s3.pos;
      end else if (marker_pop) begin
        marker_done <= 1'b0;
      end
    end
  end

  assign idle = !s1_valid && !s2_valid && !s3_valid && !queue_not_empty && (asm_mask == 0) && (reload_left == 0);

  assign active = clear || resume || cmd_valid || fifo_not_empty || cur_valid || marker_busy || (reload_left != 0) ||
                  s1_valid || s2_valid || s3_valid || queue_not_empty || (hold && (asm_mask != 0));

endmodule
