// Chunk table and resolver control

module infl_resolver
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    engine_clk,
  output logic                    engine_enable,

  input  logic                    assign_valid,
  input  logic [1:0]              assign_lane,
  input  logic [2:0]              assign_chunk,
  input  start_kind_t             assign_kind,
  input  logic [POS_W-1:0]        assign_pos,
  input  logic                    end_valid,
  input  logic [1:0]              end_lane,
  input  end_kind_t               end_kind,
  input  logic [POS_W-1:0]        end_pos,
  input  logic [WORD_INDEX_W-1:0] end_last_word,

  output logic [3:0]              lane_free,
  output logic                    resync,
  output logic [2:0]              resync_chunk,

  input  logic                    ev_valid,
  input  ev_t                     ev,
  output logic                    me_valid,
  output me_t                     me,
  input  logic                    mw_valid,
  input  mw_t                     mw,

  output logic                    abandoned,
  output logic [3:0]              lane_busy
);

  localparam logic [POS_W-1:0] STOP_CLEAR = '1;
  localparam logic [15:0] WINDOW = 16'(WINDOW_BYTES);

  typedef enum logic [3:0] {
    CONTROL_PICK,
    CONTROL_LOAD,
    CONTROL_EVALUATE,
    CONTROL_ERROR,
    CONTROL_MOVE,
    CONTROL_INPUT_MORE,
    CONTROL_HALT_WAIT,
    CONTROL_CONFIRM,
    CONTROL_RESOLVE,
    CONTROL_RESUME
  } control_t;

  // chunk table, one entry for each lane
  logic                    entry_valid [4];
  logic                    entry_freeing [4];
  start_kind_t             entry_kind [4];
  logic [POS_W-1:0]        entry_start [4];
  logic [WORD_INDEX_W-1:0] entry_first_word [4];
  logic                    entry_ended [4];
  end_kind_t               entry_end_kind [4];
  logic [POS_W-1:0]        entry_end_pos [4];
  logic [WORD_INDEX_W-1:0] entry_last_word [4];
  logic [WORD_INDEX_W-1:0] entry_input_high [4];
  logic                    entry_confirmed [4];
  logic                    entry_resolved [4];
  logic                    entry_stopped [4];
  logic [31:0]             entry_stop_pos [4];
  logic                    entry_stop_member [4];
  logic [15:0]             entry_end_pointer [4];
  logic [15:0]             entry_bytes [4];
  logic                    entry_member_before [4];
  logic                    entry_need_input [4];
  logic                    entry_captured [4];
  logic [WORD_INDEX_W-1:0] entry_need_word [4];
  logic                    entry_continuation [4];
  logic                    entry_stop_dirty [4];
  logic                    entry_error [4];
  logic                    entry_failed [4];
  logic                    entry_halted [4];
  logic [15:0]             entry_tokens [4];
  logic                    entry_drain_go [4];
  logic                    entry_drained [4];
  logic                    entry_confirming [4];
  logic                    entry_kill [4];
  logic [POS_W-1:0]        entry_reached [4];
  logic                    entry_abandoned [4];
  logic                    entry_searching [4];

  // lanes in stream order
  logic [1:0]              order [4];
  logic [2:0]              order_count;
  logic                    remove;
  logic [1:0]              remove_index;
  logic                    recovering;
  logic [2:0]              newest_chunk;
  logic [1:0]              settle;

  control_t                control;
  logic [1:0]              pair;
  logic [1:0]              x;
  logic [1:0]              y;
  logic                    has_y;
  logic [WORD_INDEX_W-1:0] move_from;
  logic [WORD_INDEX_W-1:0] move_to;
  logic [WORD_INDEX_W-1:0] moved_from;
  logic [WORD_INDEX_W-1:0] moved_to;
  logic                    load_stale;
  logic                    pair_move_ready;
  logic                    pair_input_covered;
  logic                    pair_stop_met;
  logic                    pair_stop_before;
  logic                    pair_stop_borrow;
  logic                    pair_stop_inside;
  logic                    pair_stop_after;
  logic                    pair_stop_held;
  logic                    pair_passed;
  logic                    start_after_error;

  logic                    op_valid;
  me_t                     op;
  logic                    engine_start;
  logic                    engine_start_move;
  logic                    engine_busy;
  logic                    engine_bus_valid;
  me_t                     engine_bus;
  logic [15:0]             window_count;
  logic [15:0]             window_held;
  logic [15:0]             x_bytes;

  // event arguments
  logic [POS_W-1:0]        ev_pos;
  start_kind_t             ev_kind;
  logic [15:0]             ev_pointer;
  logic [15:0]             ev_bytes;
  logic [15:0]             ev_tokens;
  logic [1:0]              ev_index;
  logic                    ev_has_pred;
  logic [1:0]              ev_pred;
  logic                    ev_live;
  logic                    ev_named;
  logic                    halt_job;
  logic                    continuation_arriving;

  assign ev_pos = ev.arg[POS_W-1:0];
  assign ev_kind = start_kind_t'(ev.arg[36:35]);
  assign ev_pointer = ev.arg[47:32];
  assign ev_bytes = ev.arg[63:48];
  assign ev_tokens = ev.arg[15:0];

  // locate the event's lane in stream order
  always_comb begin
    ev_index = '0;
    for (int k = 0; k < 4; k++) begin
      if ((3'(k) < order_count) && (order[k] == ev.lane)) begin
        ev_index = 2'(k);
      end
    end
    ev_has_pred = (ev_index != 2'd0);
    ev_pred = order[2'(ev_index - 2'd1)];
    ev_live = ev_valid && entry_valid[ev.lane] && !entry_freeing[ev.lane];
    continuation_arriving = ev_valid && (ev.code == EV_CONTINUATION);

    // lanes named in CONFIRM or HALT
    halt_job = (control == CONTROL_HALT_WAIT) || (control == CONTROL_CONFIRM) || (control == CONTROL_RESOLVE)
            || (control == CONTROL_RESUME);
    ev_named = entry_confirming[ev.lane] || entry_confirmed[ev.lane] || (halt_job && (y == ev.lane));
  end

  // pair under evaluation
  logic                    move_ready;
  logic [WORD_INDEX_W-1:0] move_limit;
  logic [WORD_INDEX_W-1:0] move_batch;
  logic [WORD_INDEX_W-1:0] move_end;
  logic                    limit_first;
  logic                    batch_first;
  logic [POS_W-1:0]        stop_value;
  logic [16:0]             bytes_sum;
  logic [32:0]             stop_offset;
  logic [31:0]             input_offset;
  logic [15:0]             resume_bytes;

  always_comb begin
    x_bytes = (entry_bytes[x] > WINDOW) ? WINDOW : entry_bytes[x];
    bytes_sum = {1'b0, x_bytes} + {1'b0, entry_tokens[y]};
    resume_bytes = (bytes_sum > {1'b0, WINDOW}) ? WINDOW : bytes_sum[15:0];
    if (entry_tokens[y] >= WINDOW) begin
      window_count = '0;
    end else if ((WINDOW - entry_tokens[y]) < x_bytes) begin
      window_count = WINDOW - entry_tokens[y];
    end else begin
      window_count = x_bytes;
    end

    // Take the least of the three bounds with compares side by side, so no compare waits for another.
    move_from = entry_input_high[x] + 1'b1;
    move_limit = (entry_confirmed[x] ? entry_need_word[x] : entry_first_word[x]) + WORD_INDEX_W'(2040);
    move_batch = entry_input_high[x] + WORD_INDEX_W'(256);
    move_end = entry_last_word[y];
    limit_first = (move_limit < move_end);
    batch_first = limit_first ? (move_batch < move_limit) : (move_batch < move_end);
    if (batch_first) begin
      move_to = move_batch;
    end else if (limit_first) begin
      move_to = move_limit;
    end else begin
      move_to = move_end;
    end
    move_ready = has_y && entry_need_input[x] && !entry_continuation[x] && entry_ended[x] && !entry_failed[x]
              && (entry_end_kind[x] != END_STREAM) && entry_captured[y]
              && (move_from <= move_end) && (move_from <= move_limit) && (move_from <= move_batch);

    if (entry_ended[x] && (entry_end_kind[x] == END_STREAM)) begin
      stop_value = entry_end_pos[x];
    end else if (has_y) begin
      if (entry_continuation[y]) begin
        // A continuation cut at its length limit is followed only by another continuation, so no lane stops there.
        stop_value = (entry_ended[y] && (entry_end_kind[y] != END_CUT)) ? entry_end_pos[y] : STOP_CLEAR;
      end else begin
        stop_value = entry_start[y];
      end
    end else if (entry_ended[x] && (entry_end_kind[x] != END_CUT)) begin
      stop_value = entry_end_pos[x];
    end else begin
      stop_value = STOP_CLEAR;
    end

    // Place the 32-bit stop against the successor's start and input by the sign of the difference.
    stop_offset = {1'b0, entry_stop_pos[x]} - {1'b0, entry_start[y][31:0]};
    input_offset = entry_stop_pos[x] - {entry_first_word[y][25:0], 6'd0};

    // A start at or before the error position lies inside the failed member.
    start_after_error = (entry_start[y] > entry_reached[x]);
  end

  // A stop after the successor's start passes it. One before it, inside its input, is a start that it has left.
  assign pair_stop_after = !pair_stop_met && !pair_stop_before;
  assign pair_stop_held = pair_stop_inside && !pair_stop_after && entry_abandoned[y];

  // engine on its own gated clock
  infl_resolve_engine u_engine (
    .clk(engine_clk),
    .rst_n(rst_n),
    .start(engine_start),
    .start_move(engine_start_move),
    .source_lane(y),
    .target_lane(engine_start_move ? x : y),
    .window_lane(x),
    .move_first(moved_from),
    .move_last(moved_to),
    .token_count(entry_tokens[y]),
    .window_end(entry_end_pointer[x]),
    .window_count(window_held),
    .busy(engine_busy),
    .bus_valid(engine_bus_valid),
    .bus(engine_bus),
    .mw_valid(mw_valid),
    .mw(mw)
  );

  assign engine_enable = engine_start || engine_busy;

  // build a control message
  function automatic me_t message(input logic [1:0] lane, input me_op_t code, input logic [POS_W-1:0] argument);
    me_t m;
    m = '0;
    m.lane = lane;
    m.op = code;
    m.arg = argument;
    return m;
  endfunction

  // evaluate one pair of neighbouring chunks at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_PICK;
      pair <= '0;
      x <= '0;
      y <= '0;
      has_y <= 1'b0;
      op_valid <= 1'b0;
      op <= '0;
      engine_start <= 1'b0;
      engine_start_move <= 1'b0;
      remove <= 1'b0;
      remove_index <= '0;
      resync <= 1'b0;
      resync_chunk <= '0;
      recovering <= 1'b0;
      newest_chunk <= '0;
      settle <= '0;
      moved_from <= '0;
      moved_to <= '0;
      load_stale <= 1'b0;
      pair_move_ready <= 1'b0;
      pair_input_covered <= 1'b0;
      pair_stop_met <= 1'b0;
      pair_stop_before <= 1'b0;
      pair_stop_borrow <= 1'b0;
      pair_stop_inside <= 1'b0;
      pair_passed <= 1'b0;
      window_held <= '0;
    end else begin
      op_valid <= 1'b0;
      engine_start <= 1'b0;
      remove <= 1'b0;
      resync <= 1'b0;
      if (assign_valid && recovering && ((assign_kind == START_MEMBER) || (assign_kind == START_FIRST))) begin
        recovering <= 1'b0;
      end
      if (assign_valid) begin
        newest_chunk <= assign_chunk;
      end

      case (control)
        CONTROL_PICK: begin
          if (!remove) begin
            if (3'(pair) >= order_count) begin
              pair <= '0;
            end else begin
              x <= order[pair];
              y <= order[2'(pair + 2'd1)];
              has_y <= (3'(pair) + 3'd1) < order_count;
              control <= CONTROL_LOAD;
            end
          end
        end

        // Register the wide compares of the pair a cycle ahead. A table change in that cycle makes them stale.
        CONTROL_LOAD: begin
          moved_from <= move_from;
          moved_to <= move_to;
          pair_move_ready <= move_ready;
          pair_input_covered <= (entry_input_high[x] >= entry_last_word[y]);
          pair_stop_met <= (entry_stop_pos[x] == entry_start[y][31:0]);
          pair_stop_before <= stop_offset[31];
          pair_stop_borrow <= stop_offset[31] && !stop_offset[32];
          pair_stop_inside <= !input_offset[31];
          pair_passed <= (entry_reached[x] > entry_start[y]);
          load_stale <= assign_valid || end_valid || ev_valid;
          control <= CONTROL_EVALUATE;
        end

        CONTROL_EVALUATE: begin
          control <= CONTROL_PICK;
          pair <= pair + 2'd1;
          // A CONTINUATION that arrives now would cross a CONFIRM or HALT sent now, so it enters the table first.
          if (assign_valid || end_valid || load_stale || continuation_arriving) begin
            // look again once the table has settled
            pair <= pair;
          end else if (entry_kill[x]) begin
            op_valid <= 1'b1;
            op <= message(x, ME_FREE, '0);
            remove <= 1'b1;
            remove_index <= pair;
            pair <= pair;
          end else if (entry_error[x]) begin
            control <= CONTROL_ERROR;
            pair <= pair;
          end else if ((pair == 2'd0) && entry_confirmed[x] && entry_resolved[x] && !entry_drain_go[x]) begin
            op_valid <= 1'b1;
            op <= message(x, ME_DRAIN_GO, '0);
          end else if (entry_stop_dirty[x]) begin
            op_valid <= 1'b1;
            op <= message(x, ME_SET_STOP, stop_value);
          end else if (has_y && entry_confirmed[x] && !entry_failed[x] && !entry_confirmed[y] && !entry_continuation[y]
                       && (pair_passed || (entry_stopped[x] && pair_stop_after))) begin
            // drop the passed start in the table and send the new stop on the next visit
          end else if (pair_move_ready) begin
            engine_start <= 1'b1;
            engine_start_move <= 1'b1;
            control <= CONTROL_MOVE;
            pair <= pair;
          end else if (has_y && entry_continuation[y] && entry_ended[y] && !entry_confirmed[y] && !entry_continuation[x]
                       && (entry_stopped[x] ? !pair_stop_held
                                            : (pair_input_covered && (entry_need_input[x] || entry_failed[x])))) begin
            // Free a continuation only once its predecessor can no longer stop inside it. A stop decided before the
            // stop moved reaches the table late, and the lane that holds that input must decode on from it.
            op_valid <= 1'b1;
            op <= message(y, ME_FREE, '0);
            remove <= 1'b1;
            remove_index <= 2'(pair + 2'd1);
            pair <= pair;
          end else if (has_y && entry_confirmed[x] && entry_resolved[x] && entry_stopped[x] && !entry_failed[x]
                       && !entry_confirmed[y] && !entry_confirming[y] && entry_abandoned[y] && pair_stop_before
                       && pair_stop_inside) begin
            // The successor has left the start where this lane stopped. Point it back there in the table, so that
            // the next visit sends it the command that makes it decode that start again.
          end else if (has_y && entry_confirmed[x] && entry_resolved[x] && entry_stopped[x] && !entry_failed[x]
                       && !entry_confirmed[y] && !entry_confirming[y] && (!entry_continuation[y] || entry_abandoned[y])
                       && pair_stop_met) begin
            // Send the command now, so that it names the start that this lane stopped at.
            op_valid <= 1'b1;
            if (entry_kind[y] == START_BLOCK) begin
              op <= message(y, ME_HALT, entry_start[y]);
              op.data <= 64'(x_bytes);
              control <= CONTROL_HALT_WAIT;
              pair <= pair;
            end else begin
              op <= message(y, ME_CONFIRM, entry_start[y]);
            end
          end else if ((pair == 2'd0) && entry_drain_go[x] && entry_drained[x]
                       && (has_y ? (entry_confirmed[y] && entry_resolved[y])
                                 : (entry_ended[x] && ((entry_end_kind[x] == END_STREAM) || entry_failed[x])))) begin
            op_valid <= 1'b1;
            op <= message(x, ME_FREE, '0);
            remove <= 1'b1;
            remove_index <= '0;
          end
        end

        // Free later parts of a failed member up to the next member start, which is confirmed once its lane
        // answers.
        CONTROL_ERROR: begin
          if (!remove && !assign_valid && !continuation_arriving) begin
            if (!has_y) begin
              if ((3'(pair) + 3'd1) < order_count) begin
                y <= order[2'(pair + 2'd1)];
                has_y <= 1'b1;
                settle <= '0;
              end else if (settle == 2'd0) begin
                // Name the newest chunk assigned, because the open chunk may be one that was just freed.
                resync <= 1'b1;
                resync_chunk <= newest_chunk;
                recovering <= 1'b1;
                settle <= 2'd3;
              end else if (settle != 2'd1) begin
                // An ASSIGN sent as the resynchronization left reaches the table two cycles later. Wait for it,
                // so that its chunk is confirmed or freed here.
                settle <= settle - 2'd1;
              end else begin
                settle <= '0;
                control <= CONTROL_PICK;
              end
            end else if (entry_confirming[y]) begin
              // wait for the lane to answer the confirmation
            end else if (entry_confirmed[y]) begin
              control <= CONTROL_PICK;
            end else if (!entry_continuation[y] && (entry_kind[y] == START_MEMBER) && start_after_error) begin
              op_valid <= 1'b1;
              op <= message(y, ME_CONFIRM, entry_start[y]);
            end else if (entry_searching[y]) begin
              // wait for the lane to report its next start or that it has none
            end else begin
              op_valid <= 1'b1;
              op <= message(y, ME_FREE, '0);
              remove <= 1'b1;
              remove_index <= 2'(pair + 2'd1);
              has_y <= 1'b0;
            end
          end
        end

        // The batch that reaches the stream's last word also tells where the stream ends.
        CONTROL_MOVE: begin
          if (!engine_start && !engine_busy) begin
            op_valid <= 1'b1;
            op <= message(x, ME_INPUT_MORE, POS_W'(moved_to));
            if (entry_ended[y] && (entry_end_kind[y] == END_STREAM) && (moved_to == entry_last_word[y])) begin
              op.data[POS_W:0] <= {1'b1, entry_end_pos[y]};
            end
            control <= CONTROL_PICK;
          end
        end

        CONTROL_HALT_WAIT: begin
          if (entry_halted[y]) begin
            op_valid <= 1'b1;
            op <= message(y, ME_CONFIRM, entry_start[y]);
            control <= CONTROL_CONFIRM;
          end
        end

        // start the engine a cycle after the confirm so the message keeps its slot
        CONTROL_CONFIRM: begin
          window_held <= window_count;
          engine_start <= 1'b1;
          engine_start_move <= 1'b0;
          control <= CONTROL_RESOLVE;
        end

        CONTROL_RESOLVE: begin
          if (!engine_start && !engine_busy) begin
            control <= CONTROL_RESUME;
          end
        end

        CONTROL_RESUME: begin
          op_valid <= 1'b1;
          op <= message(y, ME_RESUME, POS_W'(entry_tokens[y]));
          control <= CONTROL_PICK;
        end

        default: begin
          control <= CONTROL_PICK;
        end
      endcase
    end
  end

  // send engine traffic or a control message
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_valid <= 1'b0;
      me <= '0;
    end else begin
      me_valid <= engine_bus_valid || op_valid;
      if (engine_bus_valid) begin
        me <= engine_bus;
      end else if (op_valid) begin
        me <= op;
      end
    end
  end

  // drop a removed lane and append an assigned one
  logic [1:0] order_next [4];
  logic [2:0] order_count_next;

  always_comb begin
    order_next = order;
    order_count_next = order_count;
    if (remove) begin
      for (int k = 0; k < 3; k++) begin
        if (k >= 32'(remove_index)) begin
          order_next[k] = order[k + 1];
        end
      end
      order_count_next = order_count - 3'd1;
    end
    if (assign_valid) begin
      order_next[2'(order_count_next)] = assign_lane;
      order_count_next = order_count_next + 3'd1;
    end
  end

  // keep the stream order list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        order[k] <= '0;
      end
      order_count <= '0;
    end else begin
      order <= order_next;
      order_count <= order_count_next;
    end
  end

  // update the table from the dispatcher, the control and the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        entry_valid[k] <= 1'b0;
        entry_freeing[k] <= 1'b0;
        entry_kind[k] <= START_FIRST;
        entry_start[k] <= '0;
        entry_first_word[k] <= '0;
        entry_ended[k] <= 1'b0;
        entry_end_kind[k] <= END_SPLIT;
        entry_end_pos[k] <= '0;
        entry_last_word[k] <= '0;
        entry_input_high[k] <= '0;
        entry_confirmed[k] <= 1'b0;
        entry_resolved[k] <= 1'b0;
        entry_stopped[k] <= 1'b0;
        entry_stop_pos[k] <= '0;
        entry_stop_member[k] <= 1'b0;
        entry_end_pointer[k] <= '0;
        entry_bytes[k] <= '0;
        entry_member_before[k] <= 1'b0;
        entry_need_input[k] <= 1'b0;
        entry_captured[k] <= 1'b0;
        entry_need_word[k] <= '0;
        entry_continuation[k] <= 1'b0;
        entry_stop_dirty[k] <= 1'b0;
        entry_error[k] <= 1'b0;
        entry_failed[k] <= 1'b0;
        entry_halted[k] <= 1'b0;
        entry_tokens[k] <= '0;
        entry_drain_go[k] <= 1'b0;
        entry_drained[k] <= 1'b0;
        entry_confirming[k] <= 1'b0;
        entry_kill[k] <= 1'b0;
        entry_reached[k] <= '0;
        entry_abandoned[k] <= 1'b0;
        entry_searching[k] <= 1'b0;
      end
      abandoned <= 1'b0;
    end else begin
      abandoned <= 1'b0;

      // new chunk from the dispatcher
      if (assign_valid) begin
        entry_valid[assign_lane] <= 1'b1;
        entry_freeing[assign_lane] <= 1'b0;
        entry_kind[assign_lane] <= assign_kind;
        entry_start[assign_lane] <= assign_pos;
        entry_first_word[assign_lane] <= assign_pos[POS_W-1:6];
        entry_ended[assign_lane] <= 1'b0;
        entry_input_high[assign_lane] <= assign_pos[POS_W-1:6];
        entry_confirmed[assign_lane] <= (assign_kind == START_FIRST);
        entry_resolved[assign_lane] <= (assign_kind == START_FIRST);
        entry_confirming[assign_lane] <= 1'b0;
        entry_kill[assign_lane] <= recovering && ((assign_kind == START_BLOCK) || (assign_kind == START_CONTINUATION));
        entry_stopped[assign_lane] <= 1'b0;
        entry_bytes[assign_lane] <= '0;
        entry_member_before[assign_lane] <= 1'b0;
        entry_need_input[assign_lane] <= 1'b0;
        entry_captured[assign_lane] <= 1'b0;
        entry_continuation[assign_lane] <= (assign_kind == START_CONTINUATION);
        entry_stop_dirty[assign_lane] <= 1'b0;
        entry_error[assign_lane] <= 1'b0;
        entry_failed[assign_lane] <= 1'b0;
        entry_halted[assign_lane] <= 1'b0;
        entry_tokens[assign_lane] <= '0;
        entry_drain_go[assign_lane] <= 1'b0;
        entry_drained[assign_lane] <= 1'b0;
        entry_reached[assign_lane] <= '0;
        entry_abandoned[assign_lane] <= 1'b0;
        entry_searching[assign_lane] <= 1'b0;
        if ((order_count != 3'd0) && (assign_kind == START_CONTINUATION)) begin
          entry_stop_dirty[order[2'(order_count - 3'd1)]] <= 1'b1;
        end
      end

      // chunk end from the dispatcher
      if (end_valid) begin
        entry_ended[end_lane] <= 1'b1;
        entry_end_kind[end_lane] <= end_kind;
        entry_end_pos[end_lane] <= end_pos;
        entry_last_word[end_lane] <= end_last_word;
        if (entry_input_high[end_lane] < end_last_word) begin
          entry_input_high[end_lane] <= end_last_word;
        end
        if (entry_continuation[end_lane] && (order[0] != end_lane)) begin
          for (int k = 1; k < 4; k++) begin
            if ((3'(k) < order_count) && (order[k] == end_lane)) begin
              entry_stop_dirty[order[k - 1]] <= 1'b1;
            end
          end
        end
      end

      // control actions
      if (control == CONTROL_EVALUATE && !assign_valid && !end_valid && !load_stale && !continuation_arriving) begin
        if (entry_kill[x]) begin
          entry_kill[x] <= 1'b0;
          entry_freeing[x] <= 1'b1;
        end else if (entry_error[x]) begin
          entry_error[x] <= 1'b0;
          entry_failed[x] <= 1'b1;
        end else if ((pair == 2'd0) && entry_confirmed[x] && entry_resolved[x] && !entry_drain_go[x]) begin
          entry_drain_go[x] <= 1'b1;
        end else if (entry_stop_dirty[x]) begin
          entry_stop_dirty[x] <= 1'b0;
        end else if (has_y && entry_confirmed[x] && !entry_failed[x] && !entry_confirmed[y] && !entry_continuation[y]
                     && (pair_passed || (entry_stopped[x] && pair_stop_after))) begin
          entry_continuation[y] <= 1'b1;
          entry_stop_dirty[x] <= 1'b1;
        end else if (pair_move_ready) begin
          entry_need_input[x] <= 1'b0;
        end else if (has_y && entry_continuation[y] && entry_ended[y] && !entry_confirmed[y] && !entry_continuation[x]
                     && (entry_stopped[x] ? !pair_stop_held
                                          : (pair_input_covered && (entry_need_input[x] || entry_failed[x])))) begin
          entry_freeing[y] <= 1'b1;
          entry_end_kind[x] <= entry_end_kind[y];
          entry_end_pos[x] <= entry_end_pos[y];
          entry_last_word[x] <= entry_last_word[y];
          entry_stop_dirty[x] <= 1'b1;
        end else if (has_y && entry_confirmed[x] && entry_resolved[x] && entry_stopped[x] && !entry_failed[x]
                     && !entry_confirmed[y] && !entry_confirming[y] && entry_abandoned[y] && pair_stop_before
                     && pair_stop_inside) begin
          entry_start[y] <= {entry_start[y][POS_W-1:32] - 3'(pair_stop_borrow), entry_stop_pos[x]};
          entry_kind[y] <= entry_stop_member[x] ? START_MEMBER : START_BLOCK;
        end else if (has_y && entry_confirmed[x] && entry_resolved[x] && entry_stopped[x] && !entry_failed[x]
                     && !entry_confirmed[y] && !entry_confirming[y] && (!entry_continuation[y] || entry_abandoned[y])
                     && pair_stop_met) begin
          entry_continuation[y] <= 1'b0;
          entry_confirming[y] <= (entry_kind[y] != START_BLOCK);
        end else if ((pair == 2'd0) && entry_drain_go[x] && entry_drained[x]
                     && (has_y ? (entry_confirmed[y] && entry_resolved[y])
                               : (entry_ended[x] && ((entry_end_kind[x] == END_STREAM) || entry_failed[x])))) begin
          entry_freeing[x] <= 1'b1;
        end
      end
      if (control == CONTROL_ERROR && !remove && !assign_valid && !continuation_arriving && has_y
          && !entry_confirming[y] && !entry_confirmed[y]) begin
        if (!entry_continuation[y] && (entry_kind[y] == START_MEMBER) && start_after_error) begin
          entry_confirming[y] <= 1'b1;
        end else if (!entry_searching[y]) begin
          entry_freeing[y] <= 1'b1;
        end
      end
      if (control == CONTROL_MOVE && !engine_start && !engine_busy) begin
        entry_input_high[x] <= moved_to;
      end
      if (control == CONTROL_RESUME) begin
        entry_confirmed[y] <= 1'b1;
        entry_resolved[y] <= 1'b1;
        // A STOP sent before HALT counts the member's bytes from the lane's start only.
        if (entry_stopped[y]) begin
          entry_end_pointer[y] <= entry_tokens[y];
          if (entry_member_before[y]) begin
            entry_bytes[y] <= resume_bytes;
          end
        end
      end

      // lane events
      if (ev_valid && entry_valid[ev.lane]) begin
        if (ev.code == EV_FREED) begin
          entry_valid[ev.lane] <= 1'b0;
          entry_freeing[ev.lane] <= 1'b0;
        end
      end
      if (ev_live) begin
        case (ev.code)
          EV_START: begin
            entry_searching[ev.lane] <= 1'b0;
            entry_need_input[ev.lane] <= 1'b0;
            entry_start[ev.lane] <= ev_pos;
            entry_kind[ev.lane] <= ev_kind;
            entry_stopped[ev.lane] <= 1'b0;
            entry_halted[ev.lane] <= 1'b0;
            entry_reached[ev.lane] <= '0;
            if (ev_has_pred) begin
              entry_stop_dirty[ev_pred] <= 1'b1;
            end
          end
          // A lane named in CONFIRM or HALT goes back to its start and never ends a search after that, so a
          // CONTINUATION from it crossed the command and is dropped.
          EV_CONTINUATION: begin
            if (!ev_named) begin
              entry_searching[ev.lane] <= 1'b0;
              entry_continuation[ev.lane] <= 1'b1;
              if (ev_has_pred) begin
                entry_stop_dirty[ev_pred] <= 1'b1;
              end
            end
          end
          EV_ABANDON: begin
            abandoned <= 1'b1;
            entry_abandoned[ev.lane] <= 1'b1;
            entry_searching[ev.lane] <= 1'b1;
          end
          EV_CONFIRMED: begin
            if (entry_confirming[ev.lane]) begin
              entry_confirming[ev.lane] <= 1'b0;
              entry_confirmed[ev.lane] <= 1'b1;
              entry_resolved[ev.lane] <= 1'b1;
            end
          end
          // A lane whose own start has been dropped goes on decoding, and its decoder reports are ignored.
          EV_STOP: begin
            if (!entry_continuation[ev.lane]) begin
              entry_stopped[ev.lane] <= 1'b1;
              entry_stop_pos[ev.lane] <= ev_pos[31:0];
              entry_stop_member[ev.lane] <= (ev_bytes == 16'hFFFF);
              entry_end_pointer[ev.lane] <= ev_pointer;
              entry_bytes[ev.lane] <= ev_bytes;
            end
          end
          // Keep the last position that a lane reports. Beyond the successor's start it drops that start, but
          // only once the lane is confirmed, because a lane on a false start proves nothing.
          EV_NEED_INPUT: begin
            if (!entry_continuation[ev.lane]) begin
              entry_need_input[ev.lane] <= 1'b1;
              entry_need_word[ev.lane] <= ev_pos[POS_W-1:6];
              if (!entry_error[ev.lane] && !entry_failed[ev.lane]) begin
                entry_reached[ev.lane] <= ev_pos;
              end
            end
          end
          EV_PASSED: begin
            if (!entry_continuation[ev.lane] && !entry_error[ev.lane] && !entry_failed[ev.lane]) begin
              entry_reached[ev.lane] <= ev_pos;
            end
          end
          // Keep the error position of the final report, because a NEED_INPUT queued behind it is older.
          EV_ERROR: begin
            if (!ev.arg[39] && entry_confirmed[ev.lane]) begin
              entry_error[ev.lane] <= 1'b1;
              entry_reached[ev.lane] <= ev_pos;
            end
          end
          EV_DRAINED: begin
            entry_drained[ev.lane] <= 1'b1;
          end
          EV_CAPTURED: begin
            entry_captured[ev.lane] <= 1'b1;
          end
          EV_HALTED: begin
            entry_halted[ev.lane] <= 1'b1;
            entry_tokens[ev.lane] <= ev_tokens;
            entry_member_before[ev.lane] <= ev.arg[17];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_free[k] = !entry_valid[k];
      lane_busy[k] = entry_valid[k];
    end
  end

endmodule
