// Chunk dispatcher

module infl_dispatcher
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [63:0]             in_data,
  input  logic [7:0]              in_keep,
  input  logic                    in_last,
  input  logic [7:0]              in_member_flags,
  input  logic                    in_block_valid,
  input  logic [5:0]              in_block_bit,
  output logic                    seek,

  input  logic [11:0]             chunk_min,
  input  logic [11:0]             block_split,

  input  logic [3:0]              lane_free,
  input  logic                    resync,
  input  logic [2:0]              resync_chunk,

  output logic                    assign_valid,
  output logic [1:0]              assign_lane,
  output logic [2:0]              assign_chunk,
  output start_kind_t             assign_kind,
  output logic [POS_W-1:0]        assign_pos,
  output logic                    end_valid,
  output logic [1:0]              end_lane,
  output end_kind_t               end_kind,
  output logic [POS_W-1:0]        end_pos,
  output logic [WORD_INDEX_W-1:0] end_last_word,

  output logic                    bc_valid,
  output bc_t                     bc,
  input  logic                    bc_stall,

  output logic                    busy
);

  typedef enum logic [2:0] {
    STEP_DECIDE,
    STEP_CUT,
    STEP_END,
    STEP_ASSIGN,
    STEP_WORD_NEW,
    STEP_END_STREAM,
    STEP_KILL
  } step_t;

  localparam logic [11:0] CHUNK_WORDS = 12'd2048;
  localparam logic [11:0] RETRY_WORDS = 12'd128;

  step_t                   step;
  logic [WORD_INDEX_W-1:0] index;
  logic                    open;
  logic                    hunting;
  logic [1:0]              lane;
  logic [1:0]              last_lane;
  logic [2:0]              chunk;
  logic [POS_W-1:0]        start_pos;
  logic [11:0]             chunk_words;
  logic                    block_start;
  logic                    kill_pending;
  logic [2:0]              kill_chunk;

  // plan for the word at the head, held while its steps run
  end_kind_t               plan_end_kind;
  logic [POS_W-1:0]        plan_end_pos;
  start_kind_t             plan_new_kind;
  logic [POS_W-1:0]        plan_new_pos;

  logic [POS_W-1:0]        word_pos;
  logic [18:0]             distance_mod;
  logic signed [19:0]      distance;
  logic signed [19:0]      member_need;
  logic signed [19:0]      block_offset;
  logic [7:0]              member_ok;
  logic                    member_split;
  logic [2:0]              member_byte;
  logic                    block_split_here;
  logic                    resync_flag;
  logic [2:0]              resync_byte;
  logic [3:0]              keep_count;
  logic                    free_found;
  logic [1:0]              free_lane;
  logic                    can_send;
  logic                    send;
  bc_t                     beat;
  logic [11:0]             split_min;
  logic                    kill_here;
  logic                    drop_split;
  start_kind_t             new_kind;
  logic [7:0]              old_member_flags;
  logic                    old_block_valid;

  assign word_pos = {index, 6'd0};
  assign can_send = !bc_stall;

  // bits from the chunk start to this word
  assign distance_mod = {index[12:0], 6'd0} - start_pos[18:0];
  assign distance = {distance_mod[18], distance_mod};
  assign member_need = 20'(signed'({2'b0, chunk_min, 6'd0})) - distance;
  assign block_offset = distance + 20'(signed'({14'd0, in_block_bit}));

  // find the first member header far enough into the chunk
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      member_ok[b] = in_member_flags[b]
                  && (20'(signed'(8 * b)) >= member_need)
                  && (20'(signed'(8 * b)) + distance > 20'sd0);
    end
    member_split = 1'b0;
    member_byte = '0;
    for (int b = 7; b >= 0; b--) begin
      if (member_ok[b]) begin
        member_split = 1'b1;
        member_byte = 3'(b);
      end
    end
    resync_flag = 1'b0;
    resync_byte = '0;
    for (int b = 7; b >= 0; b--) begin
      if (in_member_flags[b]) begin
        resync_flag = 1'b1;
        resync_byte = 3'(b);
      end
    end
  end

  // A member split in the chunk that a resynchronization kills is where decoding restarts, so it starts confirmed.
  assign kill_here = kill_pending && (kill_chunk == chunk);
  assign new_kind = kill_here ? START_FIRST : plan_new_kind;

  // Drop a block or continuation split in the killed chunk, which lies inside the failed member. A FIRST start
  // follows s_axis_tlast or a hunt, so it lies in no failed member and is assigned.
  assign drop_split = kill_here && ((plan_new_kind == START_BLOCK) || (plan_new_kind == START_CONTINUATION));

  // use CHUNK_MIN where BLOCK_SPLIT is below it
  assign split_min = (block_split < chunk_min) ? chunk_min : block_split;

  assign block_split_here = in_block_valid
                         && (block_offset >= 20'(signed'({2'b0, split_min, 6'd0})))
                         && (block_offset > 20'sd0);

  always_comb begin
    keep_count = '0;
    for (int b = 0; b < 8; b++) begin
      keep_count = keep_count + 4'(in_keep[b]);
    end
  end

  // pick the next free lane after the last one assigned
  always_comb begin
    free_found = 1'b0;
    free_lane = last_lane;
    for (int k = 4; k >= 1; k--) begin
      if (lane_free[2'(last_lane + 2'(k))]) begin
        free_found = 1'b1;
        free_lane = 2'(last_lane + 2'(k));
      end
    end
  end

  // The old chunk's copy of a split word carries no candidate at or after the split. A lane that has run out
  // of candidates would otherwise start at its own end before END reaches it.
  always_comb begin
    old_member_flags = in_member_flags;
    old_block_valid = in_block_valid;
    if (!in_last && member_split) begin
      for (int b = 0; b < 8; b++) begin
        if (3'(b) >= member_byte) begin
          old_member_flags[b] = 1'b0;
        end
      end
      if (in_block_bit >= {member_byte, 3'd0}) begin
        old_block_valid = 1'b0;
      end
    end else if (!in_last && block_split_here) begin
      for (int b = 0; b < 8; b++) begin
        if (6'(8 * b) >= in_block_bit) begin
          old_member_flags[b] = 1'b0;
        end
      end
      old_block_valid = 1'b0;
    end
  end

  // build the beat for the current step
  always_comb begin
    beat = '0;
    beat.chunk = chunk;
    beat.index = index;
    beat.member_flags = in_member_flags;
    beat.block_valid = in_block_valid;
    beat.block_bit = in_block_bit;
    beat.keep = in_keep;
    beat.last = in_last;
    beat.lane = lane;
    beat.kind = BC_WORD;
    beat.data = in_data;
    send = 1'b0;
    case (step)
      STEP_DECIDE: begin
        beat.member_flags = old_member_flags;
        beat.block_valid = old_block_valid;
        send = in_valid && open && !hunting && !kill_pending && (chunk_words != CHUNK_WORDS) && can_send;
      end
      STEP_CUT, STEP_KILL: begin
        beat.kind = BC_END;
        beat.data = {27'd0, END_CUT, word_pos};
        send = can_send;
      end
      STEP_END: begin
        beat.kind = BC_END;
        beat.data = {27'd0, plan_end_kind, plan_end_pos};
        send = can_send;
      end
      STEP_END_STREAM: begin
        beat.kind = BC_END;
        beat.data = {27'd0, END_STREAM, word_pos + POS_W'({keep_count, 3'd0})};
        send = can_send;
      end
      STEP_ASSIGN: begin
        beat.kind = BC_ASSIGN;
        beat.lane = free_lane;
        beat.chunk = chunk + 3'd1;
        beat.data = {27'd0, new_kind, plan_new_pos};
        send = can_send && free_found && !drop_split;
      end
      STEP_WORD_NEW: begin
        send = can_send;
      end
      default: begin
        send = 1'b0;
      end
    endcase
  end

  // sequence the steps of each word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_DECIDE;
      index <= '0;
      open <= 1'b0;
      hunting <= 1'b0;
      lane <= '0;
      last_lane <= 2'd3;
      chunk <= 3'd7;
      start_pos <= '0;
      chunk_words <= '0;
      block_start <= 1'b0;
      kill_pending <= 1'b0;
      kill_chunk <= '0;
      plan_end_kind <= END_SPLIT;
      plan_end_pos <= '0;
      plan_new_kind <= START_FIRST;
      plan_new_pos <= '0;
    end else begin
      if (resync) begin
        kill_pending <= 1'b1;
        kill_chunk <= resync_chunk;
      end
      case (step)
        STEP_DECIDE: begin
          if (in_valid) begin
            if (kill_pending) begin
              kill_pending <= 1'b0;
              if (open && (kill_chunk == chunk)) begin
                step <= STEP_KILL;
              end
            end else if (hunting) begin
              if (resync_flag) begin
                hunting <= 1'b0;
                plan_new_kind <= START_FIRST;
                plan_new_pos <= word_pos + POS_W'({resync_byte, 3'd0});
                step <= STEP_ASSIGN;
              end else begin
                if (in_last) begin
                  hunting <= 1'b0;
                end
                index <= index + 1'b1;
              end
            end else if (!open) begin
              plan_new_kind <= START_FIRST;
              plan_new_pos <= word_pos;
              step <= STEP_ASSIGN;
            end else if (chunk_words == CHUNK_WORDS) begin
              plan_new_kind <= START_CONTINUATION;
              plan_new_pos <= word_pos;
              step <= STEP_CUT;
            end else if (can_send) begin
              chunk_words <= chunk_words + 12'd1;
              if (in_last) begin
                plan_end_kind <= END_STREAM;
                plan_end_pos <= word_pos + POS_W'({keep_count, 3'd0});
                step <= STEP_END;
              end else if (member_split) begin
                plan_end_kind <= END_SPLIT;
                plan_end_pos <= word_pos + POS_W'({member_byte, 3'd0});
                plan_new_kind <= START_MEMBER;
                plan_new_pos <= word_pos + POS_W'({member_byte, 3'd0});
                step <= STEP_END;
              end else if (block_split_here) begin
                plan_end_kind <= END_SPLIT;
                plan_end_pos <= word_pos + POS_W'(in_block_bit);
                plan_new_kind <= START_BLOCK;
                plan_new_pos <= word_pos + POS_W'(in_block_bit);
                step <= STEP_END;
              end else begin
                index <= index + 1'b1;
              end
            end
          end
        end
        STEP_KILL: begin
          if (send) begin
            open <= 1'b0;
            hunting <= 1'b1;
            step <= STEP_DECIDE;
          end
        end
        STEP_CUT: begin
          if (send) begin
            open <= 1'b0;
            step <= STEP_ASSIGN;
          end
        end
        STEP_END: begin
          if (send) begin
            open <= 1'b0;
            if (plan_end_kind == END_STREAM) begin
              index <= index + 1'b1;
              step <= STEP_DECIDE;
            end else begin
              step <= STEP_ASSIGN;
            end
          end
        end
        STEP_ASSIGN: begin
          if (drop_split) begin
            // Drop a split inside the failed member and hunt for the next header. A continuation's first word lies
            // wholly after the cut, so the hunt tests it. A block split's word holds no member flag at or after the
            // candidate, since a header there would have been a member split, which STEP_DECIDE takes first; that
            // word goes and the hunt starts at the next.
            kill_pending <= 1'b0;
            hunting <= 1'b1;
            if (plan_new_kind == START_BLOCK) begin
              index <= index + 1'b1;
            end
            step <= STEP_DECIDE;
          end else if (send) begin
            if (kill_here) begin
              kill_pending <= 1'b0;
            end
            open <= 1'b1;
            lane <= free_lane;
            last_lane <= free_lane;
            chunk <= chunk + 3'd1;
            start_pos <= plan_new_pos;
            chunk_words <= 12'd1;
            block_start <= (plan_new_kind == START_BLOCK);
            step <= STEP_WORD_NEW;
          end
        end
        STEP_WORD_NEW: begin
          if (send) begin
            if (in_last) begin
              step <= STEP_END_STREAM;
            end else begin
              index <= index + 1'b1;
              step <= STEP_DECIDE;
            end
          end
        end
        STEP_END_STREAM: begin
          if (send) begin
            open <= 1'b0;
            index <= index + 1'b1;
            step <= STEP_DECIDE;
          end
        end
        default: begin
          step <= STEP_DECIDE;
        end
      endcase
    end
  end

  // pop the head word once its last beat is out
  always_comb begin
    in_ready = 1'b0;
    case (step)
      STEP_DECIDE: begin
        in_ready = in_valid && !kill_pending && ((hunting && !resync_flag)
                || (open && !hunting && (chunk_words != CHUNK_WORDS) && can_send && !in_last && !member_split && !block_split_here));
      end
      STEP_END: begin
        in_ready = send && (plan_end_kind == END_STREAM);
      end
      STEP_ASSIGN: begin
        in_ready = drop_split && (plan_new_kind == START_BLOCK);
      end
      STEP_WORD_NEW: begin
        in_ready = send && !in_last;
      end
      STEP_END_STREAM: begin
        in_ready = send;
      end
      default: begin
        in_ready = 1'b0;
      end
    endcase
  end

  // register the broadcast beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc <= '0;
    end else begin
      bc_valid <= send;
      if (send) begin
        bc <= beat;
      end
    end
  end

  // tell the resolver about assigns and ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_valid <= 1'b0;
      assign_lane <= '0;
      assign_chunk <= '0;
      assign_kind <= START_FIRST;
      assign_pos <= '0;
      end_valid <= 1'b0;
      end_lane <= '0;
      end_kind <= END_SPLIT;
      end_pos <= '0;
      end_last_word <= '0;
    end else begin
      assign_valid <= send && (step == STEP_ASSIGN);
      if (send && (step == STEP_ASSIGN)) begin
        assign_lane <= free_lane;
        assign_chunk <= chunk + 3'd1;
        assign_kind <= new_kind;
        assign_pos <= plan_new_pos;
      end
      end_valid <= send && ((step == STEP_CUT) || (step == STEP_KILL) || (step == STEP_END) || (step == STEP_END_STREAM));
      if (send && ((step == STEP_CUT) || (step == STEP_KILL))) begin
        end_lane <= lane;
        end_kind <= END_CUT;
        end_pos <= word_pos;
        end_last_word <= index - 1'b1;
      end else if (send && (step == STEP_END)) begin
        end_lane <= lane;
        end_kind <= plan_end_kind;
        end_pos <= plan_end_pos;
        end_last_word <= index;
      end else if (send && (step == STEP_END_STREAM)) begin
        end_lane <= lane;
        end_kind <= END_STREAM;
        end_pos <= word_pos + POS_W'({keep_count, 3'd0});
        end_last_word <= index;
      end
    end
  end

  // Scanning also covers the first KiB of a chunk that starts at a block candidate, so its lane has later candidates to retry.
  assign seek = open && !hunting && (((chunk_words + 12'd4) >= split_min) || (block_start && (chunk_words < RETRY_WORDS)));
  assign busy = open || hunting || (step != STEP_DECIDE) || in_valid;

endmodule
