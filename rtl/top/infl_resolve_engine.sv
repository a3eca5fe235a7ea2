// Resolver copy engine

module infl_resolve_engine
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic                    start_move,
  input  logic [1:0]              source_lane,
  input  logic [1:0]              target_lane,
  input  logic [1:0]              window_lane,
  input  logic [WORD_INDEX_W-1:0] move_first,
  input  logic [WORD_INDEX_W-1:0] move_last,
  input  logic [15:0]             token_count,
  input  logic [15:0]             window_end,
  input  logic [15:0]             window_count,
  output logic                    busy,

  output logic                    bus_valid,
  output me_t                     bus,

  input  logic                    mw_valid,
  input  mw_t                     mw
);

  localparam int FIFO_DEPTH = 6;
  localparam int ITEM_DEPTH = 16;
  localparam logic [16:0] RING_BYTES = 17'(OUTPUT_BYTES);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MOVE,
    ENGINE_TOKENS,
    ENGINE_WINDOW
  } engine_state_t;

  engine_state_t state;
  logic          producing;
  logic [1:0]    source;
  logic [1:0]    target;
  logic [1:0]    window_source;
  logic [15:0]   end_pointer;
  logic [15:0]   tokens_left;
  logic [15:0]   window_left;
  logic [15:0]   window_total;
  logic [1:0]    token_slot;

  // source word reads
  logic [12:0]   read_word;
  logic [12:0]   read_words_left;
  logic [3:0]    read_inflight;
  logic [63:0]   read_fifo [FIFO_DEPTH];
  logic [2:0]    read_fifo_write;
  logic [2:0]    read_fifo_read;
  logic [3:0]    read_fifo_count;
  logic          read_issue;
  logic          read_push;
  logic          read_pop;

  // window word reads
  logic [12:0]   look_queue [FIFO_DEPTH];
  logic [2:0]    look_queue_write;
  logic [2:0]    look_queue_read;
  logic [3:0]    look_queue_count;
  logic [3:0]    look_inflight;
  logic [63:0]   look_fifo [FIFO_DEPTH];
  logic [2:0]    look_fifo_write;
  logic [2:0]    look_fifo_read;
  logic [3:0]    look_fifo_count;
  logic          look_issue;
  logic          look_push;
  logic          look_pop;
  logic          look_enqueue;
  logic          last_look_valid;
  logic [12:0]   last_look_word;

  // byte items in order
  logic [7:0]    item_byte [ITEM_DEPTH];
  logic          item_literal [ITEM_DEPTH];
  logic          item_new_word [ITEM_DEPTH];
  logic          item_first [ITEM_DEPTH];
  logic          item_last [ITEM_DEPTH];
  logic [3:0]    item_write;
  logic [3:0]    item_read;
  logic [4:0]    item_count;
  logic          item_push;
  logic          item_pop;

  // producer view of the next item
  logic [15:0]   token;
  logic          token_literal;
  logic [15:0]   distance;
  logic [16:0]   look_address_raw;
  logic [15:0]   look_address;
  logic          look_needed;
  logic          produce;
  logic          produce_first;
  logic          produce_last;
  logic [3:0]    tag_count;

  // packer
  logic [15:0]   write_address;
  logic [63:0]   pack_data;
  logic [7:0]    pack_mask;
  logic [63:0]   current_look;
  logic [7:0]    item_value;
  logic          write_valid;
  logic [12:0]   write_word;
  logic [7:0]    write_mask;
  logic [12:0]   move_word;
  logic [12:0]   move_words_left;
  logic          move_write;

  assign token = read_fifo[read_fifo_read][16*token_slot +: 16];
  assign token_literal = (state == ENGINE_TOKENS) && !token[15];
  assign distance = (state == ENGINE_TOKENS) ? ({1'b0, token[14:0]} + 16'd1) : window_left;

  // find the window byte a pending token or window position refers to
  always_comb begin
    look_address_raw = {1'b0, end_pointer} - {1'b0, distance};
    if (look_address_raw[16]) begin
      look_address_raw = look_address_raw + RING_BYTES;
    end
    look_address = look_address_raw[15:0];
    look_needed = !token_literal && !(last_look_valid && (last_look_word == look_address[15:3]));
  end

  // produce one byte item a cycle while the queues have room
  always_comb begin
    produce = 1'b0;
    produce_first = 1'b0;
    produce_last = 1'b0;
    if (producing && (item_count < 5'(ITEM_DEPTH)) && (!look_needed || (look_queue_count < 4'(FIFO_DEPTH)))) begin
      if (state == ENGINE_TOKENS) begin
        produce = (read_fifo_count != 4'd0);
        produce_last = (tokens_left == 16'd1);
      end else if (state == ENGINE_WINDOW) begin
        produce = 1'b1;
        produce_first = (window_left == window_total);
        produce_last = (window_left == 16'd1);
      end
    end
  end

  assign item_push = produce;
  assign look_enqueue = produce && look_needed;

  // issue reads and writes, writes first
  assign read_issue = !write_valid && !move_write && !look_issue && (read_words_left != '0)
                   && ((read_inflight + read_fifo_count) < 4'(FIFO_DEPTH));
  assign look_issue = !write_valid && !move_write && (look_queue_count != 4'd0)
                   && ((look_inflight + look_fifo_count) < 4'(FIFO_DEPTH));
  assign move_write = (state == ENGINE_MOVE) && (read_fifo_count != 4'd0);

  always_comb begin
    bus = '0;
    bus_valid = 1'b0;
    bus.tag = tag_count;
    if (write_valid) begin
      bus_valid = 1'b1;
      bus.lane = target;
      bus.op = ME_WRITE;
      bus.addr = write_word;
      bus.data = pack_data;
      bus.mask = write_mask;
    end else if (move_write) begin
      bus_valid = 1'b1;
      bus.lane = target;
      bus.op = ME_WRITE;
      bus.addr = move_word;
      bus.data = read_fifo[read_fifo_read];
      bus.mask = 8'hFF;
    end else if (look_issue) begin
      bus_valid = 1'b1;
      bus.lane = window_source;
      bus.op = ME_READ;
      bus.addr = look_queue[look_queue_read];
    end else if (read_issue) begin
      bus_valid = 1'b1;
      bus.lane = source;
      bus.op = ME_READ;
      bus.addr = read_word;
    end
  end

  // route read responses by lane
  assign read_push = mw_valid && (mw.lane == source) && (state != ENGINE_IDLE);
  assign look_push = mw_valid && (mw.lane == window_source) && (mw.lane != source) && (state != ENGINE_IDLE);
  assign read_pop = move_write || (produce && (state == ENGINE_TOKENS) && ((token_slot == 2'd3) || produce_last));

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_fifo[read_fifo_write] <= mw.data;
    end
    if (look_push) begin
      look_fifo[look_fifo_write] <= mw.data;
    end
    if (look_enqueue) begin
      look_queue[look_queue_write] <= look_address[15:3];
    end
    if (item_push) begin
      item_byte[item_write] <= token_literal ? token[7:0] : {5'd0, look_address[2:0]};
      item_literal[item_write] <= token_literal;
      item_new_word[item_write] <= look_needed;
      item_first[item_write] <= produce_first;
      item_last[item_write] <= produce_last;
    end
  end

  // consume items in order
  assign item_pop = (item_count != 5'd0)
                 && (item_literal[item_read] || !item_new_word[item_read] || (look_fifo_count != 4'd0));
  assign look_pop = item_pop && !item_literal[item_read] && item_new_word[item_read];

  always_comb begin
    if (item_literal[item_read]) begin
      item_value = item_byte[item_read];
    end else if (item_new_word[item_read]) begin
      item_value = look_fifo[look_fifo_read][8*item_byte[item_read][2:0] +: 8];
    end else begin
      item_value = current_look[8*item_byte[item_read][2:0] +: 8];
    end
  end

  // Place the next byte in the word being packed. A finished word is written from pack_data in the next cycle,
  // before any later byte reaches it.
  logic [15:0] pack_address;
  logic [63:0] pack_next_data;
  logic [7:0]  pack_next_mask;

  always_comb begin
    pack_address = item_first[item_read] ? 16'(RING_BYTES - 17'(window_total)) : write_address;
    pack_next_data = pack_data;
    pack_next_mask = item_first[item_read] ? 8'd0 : pack_mask;
    pack_next_data[8*pack_address[2:0] +: 8] = item_value;
    pack_next_mask[pack_address[2:0]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      producing <= 1'b0;
      source <= '0;
      target <= '0;
      window_source <= '0;
      end_pointer <= '0;
      tokens_left <= '0;
      window_left <= '0;
      window_total <= '0;
      token_slot <= '0;
      read_word <= '0;
      read_words_left <= '0;
      read_inflight <= '0;
      read_fifo_write <= '0;
      read_fifo_read <= '0;
      read_fifo_count <= '0;
      look_queue_write <= '0;
      look_queue_read <= '0;
      look_queue_count <= '0;
      look_inflight <= '0;
      look_fifo_write <= '0;
      look_fifo_read <= '0;
      look_fifo_count <= '0;
      last_look_valid <= 1'b0;
      last_look_word <= '0;
      item_write <= '0;
      item_read <= '0;
      item_count <= '0;
      tag_count <= '0;
      write_address <= '0;
      pack_data <= '0;
      pack_mask <= '0;
      current_look <= '0;
      write_valid <= 1'b0;
      write_word <= '0;
      write_mask <= '0;
      move_word <= '0;
      move_words_left <= '0;
    end else begin
      // start a move or a resolution
      if (start) begin
        source <= source_lane;
        target <= target_lane;
        window_source <= window_lane;
        end_pointer <= window_end;
        window_left <= window_count;
        window_total <= window_count;
        tokens_left <= token_count;
        token_slot <= '0;
        last_look_valid <= 1'b0;
        write_address <= '0;
        pack_mask <= '0;
        if (start_move) begin
          state <= ENGINE_MOVE;
          producing <= 1'b0;
          read_word <= 13'(INPUT_BASE) + {2'd0, move_first[10:0]};
          read_words_left <= 13'(move_last - move_first) + 13'd1;
          move_word <= 13'(INPUT_BASE) + {2'd0, move_first[10:0]};
          move_words_left <= 13'(move_last - move_first) + 13'd1;
        end else if (token_count != 16'd0) begin
          state <= ENGINE_TOKENS;
          producing <= 1'b1;
          read_word <= '0;
          read_words_left <= 13'((token_count + 16'd3) >> 2);
        end else if (window_count != 16'd0) begin
          state <= ENGINE_WINDOW;
          producing <= 1'b1;
          read_words_left <= '0;
        end
      end

      // count tags and reads in flight
      if (bus_valid) begin
        tag_count <= tag_count + 4'd1;
      end
      if (read_issue) begin
        read_words_left <= read_words_left - 13'd1;
        if (state == ENGINE_MOVE) begin
          read_word <= 13'(INPUT_BASE) + {2'd0, 11'(read_word[10:0] + 11'd1)};
        end else begin
          read_word <= read_word + 13'd1;
        end
      end
      read_inflight <= read_inflight + 4'(read_issue) - 4'(read_push);
      read_fifo_count <= read_fifo_count + 4'(read_push) - 4'(read_pop);
      if (read_push) begin
        read_fifo_write <= (read_fifo_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_fifo_write + 3'd1;
      end
      if (read_pop) begin
        read_fifo_read <= (read_fifo_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_fifo_read + 3'd1;
      end
      look_inflight <= look_inflight + 4'(look_issue) - 4'(look_push);
      look_fifo_count <= look_fifo_count + 4'(look_push) - 4'(look_pop);
      look_queue_count <= look_queue_count + 4'(look_enqueue) - 4'(look_issue);
      if (look_push) begin
        look_fifo_write <= (look_fifo_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : look_fifo_write + 3'd1;
      end
      if (look_pop) begin
        look_fifo_read <= (look_fifo_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : look_fifo_read + 3'd1;
      end
      if (look_enqueue) begin
        look_queue_write <= (look_queue_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : look_queue_write + 3'd1;
        last_look_valid <= 1'b1;
        last_look_word <= look_address[15:3];
      end
      if (look_issue) begin
        look_queue_read <= (look_queue_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : look_queue_read + 3'd1;
      end

      // move input words straight across
      if (move_write) begin
        move_word <= 13'(INPUT_BASE) + {2'd0, 11'(move_word[10:0] + 11'd1)};
        move_words_left <= move_words_left - 13'd1;
        if (move_words_left == 13'd1) begin
          state <= ENGINE_IDLE;
        end
      end

      // advance the producer
      if (produce) begin
        if (state == ENGINE_TOKENS) begin
          token_slot <= token_slot + 2'd1;
          tokens_left <= tokens_left - 16'd1;
          if (produce_last) begin
            token_slot <= '0;
            if (window_left != 16'd0) begin
              state <= ENGINE_WINDOW;
            end else begin
              producing <= 1'b0;
            end
          end
        end else begin
          window_left <= window_left - 16'd1;
          if (produce_last) begin
            producing <= 1'b0;
          end
        end
      end
      item_count <= item_count + 5'(item_push) - 5'(item_pop);
      if (item_push) begin
        item_write <= item_write + 4'd1;
      end

      // pack bytes into store words and write them
      write_valid <= 1'b0;
      if (item_pop) begin
        item_read <= item_read + 4'd1;
        if (look_pop) begin
          current_look <= look_fifo[look_fifo_read];
        end
        if ((pack_address[2:0] == 3'd7) || item_last[item_read]) begin
          write_valid <= 1'b1;
          write_word <= pack_address[15:3];
          write_mask <= pack_next_mask;
          pack_mask <= '0;
        end else begin
          pack_mask <= pack_next_mask;
        end
        pack_data <= pack_next_data;
        write_address <= pack_address + 16'd1;
      end

      // finish once the last write has gone out
      if ((state == ENGINE_TOKENS || state == ENGINE_WINDOW) && !producing && (item_count == 5'd0)
          && !item_push && !write_valid && (look_inflight == 4'd0) && (look_fifo_count == 4'd0)) begin
        state <= ENGINE_IDLE;
      end
    end
  end

  assign busy = (state != ENGINE_IDLE) || start || write_valid;

endmodule
