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

  localparam int TOKEN_DEPTH = 8;
  localparam int LOOK_DEPTH = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int ITEM_DEPTH = 8;
  localparam int TOKEN_POINTER_W = $clog2(TOKEN_DEPTH);
  localparam int QUEUE_POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int ITEM_POINTER_W = $clog2(ITEM_DEPTH);
  localparam int LOOK_POINTER_W = $clog2(LOOK_DEPTH);
  localparam logic [16:0] RING_BYTES = 17'(OUTPUT_BYTES);
  localparam logic [16:0] LAST_WINDOW_OFFSET = -17'sd4;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MOVE,
    ENGINE_TOKENS,
    ENGINE_WINDOW
  } engine_state_t;

  // byte slots of a half word
  typedef struct packed {
    logic [3:0]      mask;
    logic [3:0]      literal;
    logic [3:0][7:0] data;
    logic            new_valid;
    logic [1:0]      new_slot;
    logic            group_done;
    logic            flush;
    logic            jump;
  } item_t;

  engine_state_t state;
  logic          producing;
  logic [1:0]    source;
  logic [1:0]    target;
  logic [1:0]    window_source;
  logic [15:0]   end_pointer;
  logic [15:0]   tokens_left;
  logic [15:0]   window_total;
  logic [16:0]   window_offset;
  logic [13:0]   window_group;
  logic          window_first;
  logic [1:0]    group_slot;

  // token and input word reads
  logic [12:0]   read_word;
  logic [12:0]   read_words_left;
  logic [TOKEN_POINTER_W:0]   read_inflight;
  logic [63:0]   token_fifo [TOKEN_DEPTH];
  logic [TOKEN_POINTER_W-1:0] token_write;
  logic [TOKEN_POINTER_W-1:0] token_read;
  logic [TOKEN_POINTER_W:0]   token_count_held;
  logic          read_issue;
  logic          read_push;
  logic          read_pop;

  // predecessor word reads
  logic [12:0]   look_queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER_W-1:0] look_queue_write;
  logic [QUEUE_POINTER_W-1:0] look_queue_read;
  logic [QUEUE_POINTER_W:0]   look_queue_count;
  logic [LOOK_POINTER_W:0]   look_inflight;
  logic [63:0]   look_fifo [LOOK_DEPTH];
  logic [LOOK_POINTER_W-1:0] look_fifo_write;
  logic [LOOK_POINTER_W-1:0] look_fifo_read;
  logic [LOOK_POINTER_W:0]   look_fifo_count;
  logic          look_issue;
  logic          look_push;
  logic          look_pop;
  logic          look_enqueue;
  logic          last_look_valid;
  logic [12:0]   last_look_word;

  // half words of byte slots in order
  item_t         item_fifo [ITEM_DEPTH];
  logic [ITEM_POINTER_W-1:0] item_write;
  logic [ITEM_POINTER_W-1:0] item_read;
  logic [ITEM_POINTER_W:0]   item_count;
  logic          item_push;
  logic          item_pop;
  item_t         item_new;
  item_t         item_head;

  // producer view of the current group
  logic [63:0]      token_word;
  logic [3:0]       slot_active;
  logic [3:0]       slot_pending;
  logic [3:0][15:0] slot_address;
  logic [3:0]       slot_fresh;
  logic [4:0][12:0] chain_word;
  logic [4:0]       chain_valid;
  logic             first_found;
  logic [1:0]       first_slot;
  logic             second_found;
  logic [2:0]       group_end;
  logic [3:0]       slot_take;
  logic             group_last;
  logic             produce;

  // packer
  logic [13:0]   pack_group;
  logic [63:0]   pack_data;
  logic [7:0]    pack_mask;
  logic [63:0]   current_look;
  logic          write_valid;
  logic [12:0]   write_word;
  logic [7:0]    write_mask;
  logic [12:0]   move_word;
  logic [12:0]   move_words_left;
  logic          move_write;
  logic [3:0]    tag_count;

  assign token_word = token_fifo[token_read];

  // find the window byte of each slot
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [16:0] offset;
      logic [16:0] sum;
      if (state == ENGINE_TOKENS) begin
        slot_active[j] = (2'(j) >= group_slot) && (16'(j) < tokens_left);
        slot_pending[j] = token_word[16*j+15];
        offset = {2'b11, ~token_word[16*j +: 15]};
      end else begin
        slot_active[j] = (2'(j) >= group_slot);
        slot_pending[j] = 1'b1;
        offset = {window_offset[16:2], 2'(j)};
      end
      sum = {1'b0, end_pointer} + offset;
      slot_address[j] = sum[16] ? {2'(sum[15:14] + 2'b11), sum[13:0]} : sum[15:0];
    end
  end

  // mark slots whose predecessor word differs from the one before
  always_comb begin
    chain_word[0] = last_look_word;
    chain_valid[0] = last_look_valid;
    for (int j = 0; j < 4; j++) begin
      slot_fresh[j] = slot_active[j] && slot_pending[j]
                   && (!chain_valid[j] || (chain_word[j] != slot_address[j][15:3]));
      if (slot_active[j] && slot_pending[j]) begin
        chain_word[j + 1] = slot_address[j][15:3];
        chain_valid[j + 1] = 1'b1;
      end else begin
        chain_word[j + 1] = chain_word[j];
        chain_valid[j + 1] = chain_valid[j];
      end
    end
  end

  // A slot that needs a second new word goes into the next item, so the packer pops one word at most.
  always_comb begin
    first_found = 1'b0;
    first_slot = '0;
    second_found = 1'b0;
    group_end = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (slot_fresh[j]) begin
        second_found = first_found;
        group_end = 3'(first_slot);
        first_found = 1'b1;
        first_slot = 2'(j);
      end
    end
    if (!second_found) begin
      group_end = 3'd4;
    end
    for (int j = 0; j < 4; j++) begin
      slot_take[j] = slot_active[j] && (3'(j) < group_end);
    end
    group_last = (state == ENGINE_TOKENS) ? (tokens_left <= 16'd4) : (window_offset == LAST_WINDOW_OFFSET);
  end

  // build the item
  always_comb begin
    item_new.mask = slot_take;
    item_new.literal = ~slot_pending;
    for (int j = 0; j < 4; j++) begin
      item_new.data[j] = slot_pending[j] ? {5'd0, slot_address[j][2:0]} : token_word[16*j +: 8];
    end
    item_new.new_valid = first_found;
    item_new.new_slot = first_slot;
    item_new.group_done = !second_found;
    item_new.flush = !second_found && group_last;
    item_new.jump = window_first;
  end

  // produce one item a cycle while the queues have room
  assign produce = producing && (item_count < (ITEM_POINTER_W+1)'(ITEM_DEPTH))
                && (!first_found || (look_queue_count < (QUEUE_POINTER_W+1)'(QUEUE_DEPTH)))
                && ((state == ENGINE_WINDOW) || (token_count_held != '0));
  assign item_push = produce;
  assign look_enqueue = produce && first_found;

  // issue reads and writes, writes first
  assign move_write = (state == ENGINE_MOVE) && (token_count_held != '0);
  assign look_issue = !write_valid && !move_write && (look_queue_count != '0)
                   && ((look_inflight + look_fifo_count) < (LOOK_POINTER_W+1)'(LOOK_DEPTH));
  assign read_issue = !write_valid && !move_write && !look_issue && (read_words_left != '0)
                   && ((read_inflight + token_count_held) < (TOKEN_POINTER_W+1)'(TOKEN_DEPTH));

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
      bus.data = token_word;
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
  assign read_pop = move_write || (produce && (state == ENGINE_TOKENS) && !second_found);

  always_ff @(posedge clk) begin
    if (read_push) begin
      token_fifo[token_write] <= mw.data;
    end
    if (look_push) begin
      look_fifo[look_fifo_write] <= mw.data;
    end
    if (look_enqueue) begin
      look_queue[look_queue_write] <= slot_address[first_slot][15:3];
    end
    if (item_push) begin
      item_fifo[item_write] <= item_new;
    end
  end

  // consume items in order, popping a new predecessor word where one starts
  assign item_head = item_fifo[item_read];
  assign item_pop = (item_count != '0) && (!item_head.new_valid || (look_fifo_count != '0));
  assign look_pop = item_pop && item_head.new_valid;

  // place the slots in their half of the word being packed
  logic [13:0] item_group;
  logic [63:0] pack_next_data;
  logic [7:0]  pack_next_mask;

  always_comb begin
    item_group = item_head.jump ? window_group : pack_group;
    pack_next_data = pack_data;
    pack_next_mask = pack_mask;
    for (int j = 0; j < 4; j++) begin
      logic [63:0] look_word;
      logic [7:0]  value;
      look_word = (item_head.new_valid && (2'(j) >= item_head.new_slot)) ? look_fifo[look_fifo_read] : current_look;
      value = item_head.literal[j] ? item_head.data[j] : look_word[8*item_head.data[j][2:0] +: 8];
      if (item_head.mask[j]) begin
        // Write the byte through a mask rather than a variable part-select, which
        // Yosys turns into a select with a negative base.
        pack_next_data = (pack_next_data & ~(64'hff << (32*item_group[0] + 8*j))) | (64'(value) << (32*item_group[0] + 8*j));
        pack_next_mask = pack_next_mask | (8'd1 << (4*item_group[0] + j));
      end
    end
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
      window_total <= '0;
      window_offset <= '0;
      window_group <= '0;
      window_first <= 1'b0;
      group_slot <= '0;
      read_word <= '0;
      read_words_left <= '0;
      read_inflight <= '0;
      token_write <= '0;
      token_read <= '0;
      token_count_held <= '0;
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
      pack_group <= '0;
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
        tokens_left <= token_count;
        window_total <= window_count;
        window_offset <= (17'({1'b0, 16'(RING_BYTES) - window_count}) & 17'h1FFFC) - RING_BYTES;
        window_group <= 14'((16'(RING_BYTES) - window_count) >> 2);
        last_look_valid <= 1'b0;
        pack_group <= '0;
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
          window_first <= 1'b0;
          group_slot <= '0;
          read_word <= '0;
          read_words_left <= 13'((token_count + 16'd3) >> 2);
        end else if (window_count != 16'd0) begin
          state <= ENGINE_WINDOW;
          producing <= 1'b1;
          window_first <= 1'b1;
          group_slot <= 2'(-window_count);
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
      read_inflight <= read_inflight + (TOKEN_POINTER_W+1)'(read_issue) - (TOKEN_POINTER_W+1)'(read_push);
      token_count_held <= token_count_held + (TOKEN_POINTER_W+1)'(read_push) - (TOKEN_POINTER_W+1)'(read_pop);
      if (read_push) begin
        token_write <= token_write + 1'b1;
      end
      if (read_pop) begin
        token_read <= token_read + 1'b1;
      end
      look_inflight <= look_inflight + (LOOK_POINTER_W+1)'(look_issue) - (LOOK_POINTER_W+1)'(look_push);
      look_fifo_count <= look_fifo_count + (LOOK_POINTER_W+1)'(look_push) - (LOOK_POINTER_W+1)'(look_pop);
      look_queue_count <= look_queue_count + (QUEUE_POINTER_W+1)'(look_enqueue) - (QUEUE_POINTER_W+1)'(look_issue);
      if (look_push) begin
        look_fifo_write <= look_fifo_write + 1'b1;
      end
      if (look_pop) begin
        look_fifo_read <= look_fifo_read + 1'b1;
      end
      if (look_enqueue) begin
        look_queue_write <= look_queue_write + 1'b1;
      end
      if (look_issue) begin
        look_queue_read <= look_queue_read + 1'b1;
      end

      // move input words straight across
      if (move_write) begin
        move_word <= 13'(INPUT_BASE) + {2'd0, 11'(move_word[10:0] + 11'd1)};
        move_words_left <= move_words_left - 13'd1;
        if (move_words_left == 13'd1) begin
          state <= ENGINE_IDLE;
        end
      end

      // advance the producer by an item
      if (produce) begin
        window_first <= 1'b0;
        if (chain_valid[group_end]) begin
          last_look_valid <= 1'b1;
          last_look_word <= chain_word[group_end];
        end
        if (second_found) begin
          group_slot <= group_end[1:0];
        end else begin
          group_slot <= '0;
          if (state == ENGINE_TOKENS) begin
            tokens_left <= tokens_left - 16'd4;
            if (group_last) begin
              if (window_total != 16'd0) begin
                state <= ENGINE_WINDOW;
                window_first <= 1'b1;
                group_slot <= 2'(-window_total);
              end else begin
                producing <= 1'b0;
              end
            end
          end else begin
            window_offset <= window_offset + 17'd4;
            if (group_last) begin
              producing <= 1'b0;
            end
          end
        end
      end
      item_count <= item_count + (ITEM_POINTER_W+1)'(item_push) - (ITEM_POINTER_W+1)'(item_pop);
      if (item_push) begin
        item_write <= item_write + 1'b1;
      end

      // Write each word once its bytes are packed. Byte i of the result never lies above token i, so every token
      // word it overwrites has already been read.
      write_valid <= 1'b0;
      if (item_pop) begin
        item_read <= item_read + 1'b1;
        if (look_pop) begin
          current_look <= look_fifo[look_fifo_read];
        end
        pack_group <= item_head.group_done ? item_group + 14'd1 : item_group;
        if ((item_head.group_done && item_group[0]) || item_head.flush) begin
          write_valid <= 1'b1;
          write_word <= item_group[13:1];
          write_mask <= pack_next_mask;
          pack_mask <= '0;
        end else begin
          pack_mask <= pack_next_mask;
        end
        pack_data <= pack_next_data;
      end

      // finish once the last write has gone out
      if ((state == ENGINE_TOKENS || state == ENGINE_WINDOW) && !producing && (item_count == '0)
          && !write_valid && (look_inflight == '0) && (look_fifo_count == '0)) begin
        state <= ENGINE_IDLE;
      end
    end
  end

  assign busy = (state != ENGINE_IDLE) || start || write_valid;

endmodule
