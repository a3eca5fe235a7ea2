// Broadcast capture and candidate list

module infl_lane_capture
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              lane_index,
  input  logic                    bc_valid,
  input  bc_t                     bc,
  input  logic                    lane_free,
  input  logic                    capturing,
  input  logic                    clear,

  // chunk commands
  output logic                    assign_valid,
  output start_kind_t             assign_kind,
  output logic [POS_W-1:0]        assign_pos,
  output logic                    end_valid,
  output end_kind_t               end_kind,
  output logic [POS_W-1:0]        end_pos,
  output logic                    almost_full,

  // store writes
  output logic                    write_valid,
  output logic [STORE_ADDR_W-1:0] write_addr,
  output logic [63:0]             write_data,
  input  logic                    write_grant,

  // input held in the store
  output logic [WORD_INDEX_W-1:0] avail_index,
  input  logic                    more_valid,
  input  logic [WORD_INDEX_W-1:0] more_index,
  input  logic                    more_end,
  input  logic [POS_W-1:0]        more_end_pos,
  output logic                    stream_end_valid,
  output logic [POS_W-1:0]        stream_end_pos,

  // candidates after the chunk start, oldest first
  output logic                    candidate_valid,
  output start_kind_t             candidate_kind,
  output logic [POS_W-1:0]        candidate_pos,
  input  logic                    candidate_pop,

  // stall episodes
  output logic                    stall_event_valid,
  output logic [31:0]             stall_event_count,
  input  logic                    stall_event_ack
);

  // Lane 3 takes up to 12 more words after its stall source rises, because the stall passes
  // four registers to the dispatcher and eight beats sit in the dispatcher register and the
  // seven ring stops before this capture. Words wait here only while the move bus holds the bank.
  localparam int DEPTH = 12;
  localparam int ENTRIES = 8;

  logic        own;
  logic        take_word;
  logic [63:0] fifo_head;
  logic [10:0] write_slot;
  logic        fifo_not_empty;
  logic        fifo_full;
  logic [$clog2(DEPTH+1)-1:0] fifo_count;
  logic        fifo_push;
  logic        first_word;
  logic [5:0]  start_bit;

  assign own = bc_valid && (bc.lane == lane_index);
  assign assign_valid = own && (bc.kind == BC_ASSIGN) && lane_free;
  assign assign_kind = start_kind_t'(bc.data[36:35]);
  assign assign_pos = bc.data[34:0];
  assign end_valid = own && (bc.kind == BC_END) && capturing;
  assign end_kind = end_kind_t'(bc.data[36:35]);
  assign end_pos = bc.data[34:0];
  assign take_word = own && (bc.kind == BC_WORD) && capturing;

  // write a word straight through, queue it only while the bank is taken
  assign write_valid = fifo_not_empty || take_word;
  assign write_addr = {2'b11, write_slot};
  assign write_data = fifo_not_empty ? fifo_head : bc.data;
  assign fifo_push = take_word && (fifo_not_empty || !write_grant);

  infl_lane_fifo #(
    .WIDTH(64),
    .DEPTH(DEPTH)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(fifo_push),
    .push_data(bc.data),
    .pop(write_grant && fifo_not_empty),
    .head(fifo_head),
    .not_empty(fifo_not_empty),
    .full(fifo_full),
    .count(fifo_count)
  );

  // Raise the stall as soon as one word waits, so only the round trip can fill the queue.
  assign almost_full = fifo_not_empty || fifo_push;

  // Words of a chunk arrive in order from the start word, so a counter gives each slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (assign_valid) begin
      write_slot <= assign_pos[16:6];
    end else if (write_grant) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  // note where the stream ends
  logic [3:0]              keep_count;
  logic                    last_hold;
  logic [WORD_INDEX_W-1:0] last_index;
  logic                    last_hold_next;
  logic [WORD_INDEX_W-1:0] last_index_next;

  always_comb begin
    keep_count = '0;
    for (int b = 0; b < 8; b++) begin
      keep_count = keep_count + 4'(bc.keep[b]);
    end
  end

  always_comb begin
    last_hold_next = last_hold;
    last_index_next = last_index;
    if (clear || assign_valid) begin
      last_hold_next = 1'b0;
    end else begin
      if (take_word && bc.last) begin
        last_hold_next = 1'b1;
        last_index_next = bc.index;
      end
      if (end_valid) begin
        last_hold_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_end_valid <= 1'b0;
      stream_end_pos <= '0;
      last_hold <= 1'b0;
      last_index <= '0;
    end else begin
      last_hold <= last_hold_next;
      last_index <= last_index_next;
      if (clear || assign_valid) begin
        stream_end_valid <= 1'b0;
      end else if (take_word && bc.last) begin
        stream_end_valid <= 1'b1;
        stream_end_pos <= {bc.index, 6'd0} + POS_W'({keep_count, 3'd0});
      end else if (more_valid && more_end) begin
        stream_end_valid <= 1'b1;
        stream_end_pos <= more_end_pos;
      end
    end
  end

  // count words held in the store
  logic [WORD_INDEX_W-1:0] written_index;
  logic [WORD_INDEX_W-1:0] written_next;
  logic                    written_at_last;

  // Compare each choice of the next count with the last word ahead of the grant, so only the final select waits for the bank.
  always_comb begin
    written_next = written_index;
    written_at_last = (written_index == last_index_next + 1'b1);
    if (assign_valid) begin
      written_next = assign_pos[POS_W-1:6];
      written_at_last = 1'b0;
    end else if (more_valid && (more_index >= written_index)) begin
      written_next = more_index + 1'b1;
      written_at_last = (more_index == last_index_next);
    end else if (write_grant) begin
      written_next = written_index + 1'b1;
      written_at_last = (written_index == last_index_next);
    end
  end

  // The last word of a stream is read only once its END is in, so the stop is known before the decoder can reach it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_index <= '0;
      avail_index <= '0;
    end else begin
      written_index <= written_next;
      avail_index <= (last_hold_next && written_at_last) ? last_index_next : written_next;
    end
  end

  // The first word of a chunk holds its start, and every later word lies after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= 1'b0;
      start_bit <= '0;
    end else if (assign_valid) begin
      first_word <= 1'b1;
      start_bit <= assign_pos[5:0];
    end else if (take_word) begin
      first_word <= 1'b0;
    end
  end

  // find the candidates of a captured word
  logic             member_found;
  logic [2:0]       member_byte;
  logic [5:0]       member_bit;
  logic             block_found;
  logic             block_first;

  always_comb begin
    member_found = 1'b0;
    member_byte = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bc.member_flags[b] && (!first_word || ({3'(b), 3'b000} > start_bit))) begin
        member_found = 1'b1;
        member_byte = 3'(b);
      end
    end
    member_bit = {member_byte, 3'b000};
    block_found = bc.block_valid && (!first_word || (bc.block_bit > start_bit));
    block_first = (bc.block_bit < member_bit);
  end

  // keep the list in stream order
  localparam int COUNT_W = $clog2(ENTRIES+1);

  logic [ENTRIES-1:0]            list_block;
  logic [ENTRIES-1:0][POS_W-1:0] list_pos;
  logic [COUNT_W-1:0]            list_count;
  logic [COUNT_W-1:0]            kept_count;
  logic [1:0]                    new_block;
  logic [1:0][5:0]               new_bit;
  logic [1:0]                    new_valid;
  logic [1:0]                    new_fits;

  // order the two candidates of a word
  always_comb begin
    new_valid = '0;
    new_block = 2'b00;
    new_bit = {bc.block_bit, member_bit};
    if (take_word && member_found && block_found) begin
      new_valid = 2'b11;
      if (block_first) begin
        new_block = 2'b01;
        new_bit = {member_bit, bc.block_bit};
      end else begin
        new_block = 2'b10;
      end
    end else if (take_word && member_found) begin
      new_valid = 2'b01;
    end else if (take_word && block_found) begin
      new_valid = 2'b01;
      new_block[0] = 1'b1;
      new_bit[0] = bc.block_bit;
    end
    kept_count = list_count - COUNT_W'(candidate_pop && (list_count != 0));
    new_fits[0] = new_valid[0] && (kept_count < COUNT_W'(ENTRIES));
    new_fits[1] = new_valid[1] && (kept_count < COUNT_W'(ENTRIES - 1));
  end

  // Write the new candidates at and above the kept count. Entries past the count are never read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_block <= '0;
      list_pos <= '0;
      list_count <= '0;
    end else if (clear || assign_valid) begin
      list_count <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (COUNT_W'(i) < kept_count) begin
          if (candidate_pop && (i < ENTRIES - 1)) begin
            list_block[i] <= list_block[(i < ENTRIES - 1) ? i + 1 : i];
            list_pos[i] <= list_pos[(i < ENTRIES - 1) ? i + 1 : i];
          end
        end else if (COUNT_W'(i) == kept_count) begin
          list_block[i] <= new_block[0];
          list_pos[i] <= {bc.index, new_bit[0]};
        end else begin
          list_block[i] <= new_block[1];
          list_pos[i] <= {bc.index, new_bit[1]};
        end
      end
      list_count <= kept_count + COUNT_W'(new_fits[0]) + COUNT_W'(new_fits[1]);
    end
  end

  assign candidate_valid = (list_count != 0);
  assign candidate_kind = list_block[0] ? START_BLOCK : START_MEMBER;
  assign candidate_pos = list_pos[0];

  // count each stall episode
  logic [31:0] stall_cycles;
  logic        stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
      stalled <= 1'b0;
      stall_event_valid <= 1'b0;
      stall_event_count <= '0;
    end else begin
      stalled <= almost_full;
      if (almost_full) begin
        stall_cycles <= (stall_cycles == '1) ? stall_cycles : stall_cycles + 1'b1;
      end else if (stalled && !stall_event_valid) begin
        stall_event_valid <= 1'b1;
        stall_event_count <= stall_cycles;
        stall_cycles <= '0;
      end
      if (stall_event_ack) begin
        stall_event_valid <= 1'b0;
      end
    end
  end

endmodule
