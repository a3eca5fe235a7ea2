// Lane control and events

module infl_lane_control
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // resolver commands for this lane
  input  logic                    op_valid,
  input  me_op_t                  op,
  input  logic [POS_W-1:0]        op_arg,
  input  logic [15:0]             op_bytes,

  // chunk commands and candidates
  input  logic                    assign_valid,
  input  start_kind_t             assign_kind,
  input  logic [POS_W-1:0]        assign_pos,
  input  logic                    end_valid,
  input  end_kind_t               end_kind,
  input  logic [POS_W-1:0]        end_pos,
  input  logic                    capture_pending,
  input  logic                    candidate_valid,
  input  start_kind_t             candidate_kind,
  input  logic [POS_W-1:0]        candidate_pos,
  output logic                    candidate_pop,
  output logic                    lane_free,
  output logic                    capturing,
  output logic                    input_ended,
  output logic                    input_more_valid,
  output logic [WORD_INDEX_W-1:0] input_more_index,

  // decoder
  output logic                    start_valid,
  output logic [1:0]              start_kind,
  output logic [POS_W-1:0]        start_pos,
  output logic                    start_search,
  output logic                    abort,
  output logic                    flush,
  output logic                    stop_valid,
  output logic [POS_W-1:0]        stop_pos,
  output logic                    prior_load,
  output logic                    prior_valid,
  output logic [15:0]             prior_bytes,
  input  logic                    prior_exceeded,
  input  logic                    stream_end_valid,
  input  logic [POS_W-1:0]        stream_end_pos,
  input  logic [POS_W-1:0]        decoder_pos,
  input  logic                    decoder_busy,
  input  logic                    decoder_searching,
  input  logic                    decoder_waiting,
  input  logic                    decoder_cmd_valid,

  // copy engine
  output logic                    clear,
  output logic                    clear_token_mode,
  output logic                    clear_first,
  output logic                    hold,
  output logic                    resume,
  output logic [15:0]             resume_pos,
  input  logic                    copy_idle,
  input  logic                    copy_full,
  input  logic                    copy_token_mode,
  input  logic [15:0]             copy_position,
  input  logic                    marker_valid,
  input  logic [2:0]              marker_kind,
  input  logic [POS_W-1:0]        marker_pos,
  input  logic [31:0]             marker_crc,
  input  logic [31:0]             marker_isize,
  input  logic [3:0]              marker_code,
  input  logic                    marker_stop_hit,
  input  logic                    marker_passed,
  input  logic [15:0]             marker_element,
  output logic                    marker_pop,

  // input reader
  input  logic                    need_input,
  input  logic                    consumed_valid,
  input  logic [WORD_INDEX_W-1:0] consumed_index,
  output logic                    consumed_ack,

  // capture stall episodes
  input  logic                    stall_valid,
  input  logic [31:0]             stall_count,
  output logic                    stall_ack,

  // drain
  output logic                    drain_go,
  input  logic [15:0]             drain_pos,
  input  logic                    drained,
  output logic                    boundary_push,
  output logic [15:0]             boundary_pos,
  output logic                    boundary_member_end,
  output logic                    boundary_last,
  output logic                    boundary_error,
  output logic [31:0]             boundary_crc,
  output logic [31:0]             boundary_isize,
  input  logic                    boundary_ready,

  // events
  output logic                    event_valid,
  output ev_code_t                event_code,
  output logic [63:0]             event_arg,
  input  logic                    event_ready
);

  typedef enum logic [1:0] {
    LANE_FREE,
    LANE_CAPTURING,
    LANE_HOLDING
  } lane_state_t;

  typedef enum logic [3:0] {
    DECODE_IDLE,
    DECODE_KILL,
    DECODE_START,
    DECODE_RUN,
    DECODE_SELECT,
    DECODE_WAIT,
    DECODE_STOPPED,
    DECODE_FAILED,
    DECODE_RESTART,
    DECODE_SEARCH
  } decode_state_t;

  localparam logic [POS_W-1:0] STOP_CLEAR = '1;
  localparam logic [16:0] RING = 17'(OUTPUT_BYTES);

  lane_state_t      lane_state;
  decode_state_t    decode_state;
  start_kind_t      current_kind;
  logic [POS_W-1:0] current_pos;
  logic             confirmed;
  logic             stop_set;
  logic [POS_W-1:0] stop_set_pos;
  logic             halting;
  logic             full_reported;
  logic             need_reported;
  logic             capture_reported;
  logic [15:0]      member_start;
  logic [63:0]      marker_arg;
  logic [38:0]      abandon_arg;
  logic [POS_W-1:0] need_arg;
  logic             prior_known;
  logic [15:0]      prior_held;
  logic             member_before;

  // The end of the stream stops the lane when no other stop is set.
  assign stop_valid = stop_set || stream_end_valid;
  assign stop_pos = stop_set ? stop_set_pos : stream_end_pos;

  assign lane_free = (lane_state == LANE_FREE);
  assign capturing = (lane_state == LANE_CAPTURING);
  assign input_ended = (lane_state == LANE_HOLDING);

  // pending events
  typedef enum int {
    P_FREED,
    P_ABANDON,
    P_START,
    P_CONFIRMED,
    P_CONTINUATION,
    P_STOP,
    P_PASSED,
    P_ERROR,
    P_FULL,
    P_NEED_INPUT,
    P_HALTED,
    P_DRAINED,
    P_CAPTURED,
    P_COUNT
  } pending_t;

  logic [P_COUNT-1:0] pending;
  logic [P_COUNT-1:0] pending_set;
  logic [P_COUNT-1:0] pending_sent;
  logic [P_COUNT-1:0] pending_drop;
  logic               marker_events;

  assign marker_events = pending[P_STOP] || pending[P_PASSED] || pending[P_ERROR] || pending[P_ABANDON];

  // count member bytes for the stop report
  logic [16:0] member_diff;
  logic [16:0] member_written;
  logic [15:0] member_bytes;
  logic [16:0] member_sum;
  logic [15:0] member_total;
  logic        member_long;
  logic        member_restart;

  always_comb begin
    member_diff = {1'b0, marker_element} - {1'b0, member_start};
    if (!copy_token_mode && member_diff[16]) begin
      member_diff = member_diff + RING;
    end
    member_written = {1'b0, copy_position} - {1'b0, member_start};
    if (!copy_token_mode && member_written[16]) begin
      member_written = member_written + RING;
    end
    member_bytes = (member_long || (member_diff[15:0] > 16'd32768)) ? 16'd32768 : member_diff[15:0];

    // add the member's bytes before a block start once HALT has given them
    member_sum = {1'b0, member_bytes} + {1'b0, prior_bytes};
    member_total = member_bytes;
    if (member_before && prior_valid) begin
      member_total = (member_sum > 17'd32768) ? 16'd32768 : member_sum[15:0];
    end
  end

  // The ring offset wraps at 48 KiB, so a member that has once been a window long stays saturated. Only the
  // first 64 bytes past the window set the flag, because the write position may trail the member start briefly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_long <= 1'b0;
    end else if (member_restart) begin
      member_long <= 1'b0;
    end else if (member_written[16:6] == 11'd512) begin
      member_long <= 1'b1;
    end
  end

  // A decoder fetches ahead, so a request past the captured input counts only after a quiet spell.
  logic [4:0] quiet_cycles;
  logic       starved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!decoder_busy || !decoder_waiting || decoder_cmd_valid) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != '1) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  assign starved = need_input && (quiet_cycles == '1);

  // decide actions
  logic take_marker;
  logic marker_needs_boundary;
  logic candidate_usable;
  logic search_done;
  logic found;
  logic search_end_push;
  logic error_hold;
  logic abandon;
  logic start_live;
  logic command_current;
  logic command_stale;
  logic command_again;
  logic answer_pending;

  assign candidate_usable = candidate_valid && (!stop_valid || (candidate_pos < stop_pos));

  // A member that fails in a confirmed lane is closed at once, and the decoder then searches the lane's input for
  // the next member header. A search that finds none before the stop ends the lane's output with an empty segment.
  assign search_done = (decode_state == DECODE_SEARCH) && !decoder_searching;
  assign found = decoder_busy;
  assign search_end_push = search_done && !found && boundary_ready && !pending[P_ERROR];
  assign marker_needs_boundary = ((marker_kind == CMD_BLOCK_END) && marker_stop_hit) ||
                                 (marker_kind == CMD_MEMBER_END) ||
                                 ((marker_kind == CMD_ERROR) && confirmed);
  assign member_restart = assign_valid || command_again ||
                          ((decode_state == DECODE_RUN) && take_marker &&
                           ((marker_kind == CMD_MEMBER_END) || (marker_kind == CMD_ERROR))) ||
                          (((decode_state == DECODE_SELECT) || (decode_state == DECODE_WAIT)) && candidate_usable);

  // A halted start is true, so an error found under HALT waits for RESUME and is then a member failure.
  assign error_hold = hold && (marker_kind == CMD_ERROR);
  assign take_marker = marker_valid && !marker_events && (!marker_needs_boundary || boundary_ready) &&
                       (decode_state == DECODE_RUN) && !error_hold && !(op_valid && (op == ME_FREE));
  assign marker_pop = take_marker;
  assign abandon = take_marker && (marker_kind == CMD_ERROR) && !confirmed;

  // CONFIRM and HALT name the start that the resolver has found true. If they cross the abandon of that start,
  // the lane decodes it again from its store as named, so the member there fails where it really fails.
  assign start_live = (decode_state != DECODE_IDLE) && (decode_state != DECODE_SELECT) && (decode_state != DECODE_WAIT);
  assign command_current = start_live && !abandon && (op_arg == current_pos);
  assign command_stale = op_valid && ((op == ME_CONFIRM) || (op == ME_HALT)) && !command_current;

  // HALT gives the member's bytes before the start. If a distance decoded before it reached further back, the
  // lane decodes the start again from its store with that count, so the member fails at that distance.
  assign prior_load = op_valid && (op == ME_HALT);
  assign prior_valid = prior_known || prior_load;
  assign prior_bytes = prior_load ? op_bytes : prior_held;
  assign command_again = command_stale || (prior_load && command_current && prior_exceeded);

  assign boundary_push = (take_marker && marker_needs_boundary) || search_end_push;
  assign boundary_pos = marker_element;
  assign boundary_member_end = !search_end_push && (marker_kind != CMD_BLOCK_END);
  assign boundary_last = search_end_push || marker_stop_hit;
  assign boundary_error = !search_end_push && (marker_kind == CMD_ERROR);
  assign boundary_crc = marker_crc;
  assign boundary_isize = marker_isize;

  assign input_more_valid = op_valid && (op == ME_INPUT_MORE);
  assign input_more_index = op_arg[WORD_INDEX_W-1:0];
  assign resume = op_valid && (op == ME_RESUME);
  assign resume_pos = op_arg[15:0];

  assign start_valid = (decode_state == DECODE_START) || (decode_state == DECODE_RESTART);
  assign start_search = (decode_state == DECODE_RESTART);
  assign start_kind = (current_kind == START_BLOCK) ? START_BLOCK : START_MEMBER;
  assign start_pos = current_pos;
  assign clear_token_mode = (current_kind == START_BLOCK);
  assign clear_first = (current_kind != START_BLOCK);

  always_comb begin
    clear = 1'b0;
    abort = 1'b0;
    flush = 1'b0;
    candidate_pop = 1'b0;
    pending_set = '0;
    pending_drop = '0;
    if (op_valid && (op == ME_FREE)) begin
      clear = 1'b1;
      abort = 1'b1;
      flush = 1'b1;
      pending_set[P_FREED] = 1'b1;
    end else begin
      if (assign_valid && (assign_kind == START_CONTINUATION)) begin
        pending_set[P_CONTINUATION] = 1'b1;
      end
      if (op_valid && (op == ME_CONFIRM) && command_current) begin
        pending_set[P_CONFIRMED] = 1'b1;
      end

      // drop the decoder reports of a run that is decoded again
      if (command_again) begin
        pending_drop[P_STOP] = 1'b1;
        pending_drop[P_PASSED] = 1'b1;
        pending_drop[P_NEED_INPUT] = 1'b1;
      end
      case (decode_state)
        DECODE_KILL: begin
          clear = 1'b1;
          abort = 1'b1;
          flush = 1'b1;
        end
        DECODE_START: begin
          clear = 1'b1;
          flush = 1'b1;
          pending_set[P_START] = 1'b1;
          pending_set[P_CONFIRMED] = answer_pending && confirmed;
        end
        DECODE_RESTART: begin
          flush = 1'b1;
        end
        DECODE_RUN: begin
          if (abandon) begin
            clear = 1'b1;
            abort = 1'b1;
            flush = 1'b1;
            pending_set[P_ABANDON] = 1'b1;
          end else if (take_marker && (marker_kind == CMD_ERROR)) begin
            pending_set[P_ERROR] = 1'b1;
          end else if (take_marker && marker_stop_hit) begin
            pending_set[P_STOP] = 1'b1;
          end else if (take_marker && marker_passed) begin
            pending_set[P_PASSED] = 1'b1;
          end
        end
        DECODE_SELECT, DECODE_WAIT: begin
          if (candidate_usable) begin
            candidate_pop = 1'b1;
          end else if (lane_state != LANE_CAPTURING) begin
            pending_set[P_CONTINUATION] = 1'b1;
          end
        end
        DECODE_SEARCH: begin
          if (search_end_push) begin
            pending_set[P_ERROR] = 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (copy_full && !full_reported) begin
        pending_set[P_FULL] = 1'b1;
      end
      if (starved && !need_reported) begin
        pending_set[P_NEED_INPUT] = 1'b1;
      end
      if (halting && copy_idle) begin
        pending_set[P_HALTED] = 1'b1;
      end
      if (drained) begin
        pending_set[P_DRAINED] = 1'b1;
      end
      if ((lane_state == LANE_HOLDING) && !capture_pending && !capture_reported) begin
        pending_set[P_CAPTURED] = 1'b1;
      end
    end
  end

  // lane and decode state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_state <= LANE_FREE;
      decode_state <= DECODE_IDLE;
      current_kind <= START_MEMBER;
      current_pos <= '0;
      confirmed <= 1'b0;
      hold <= 1'b0;
      halting <= 1'b0;
      drain_go <= 1'b0;
      stop_set <= 1'b0;
      stop_set_pos <= '0;
      full_reported <= 1'b0;
      need_reported <= 1'b0;
      capture_reported <= 1'b0;
      member_start <= '0;
      marker_arg <= '0;
      abandon_arg <= '0;
      need_arg <= '0;
      answer_pending <= 1'b0;
      prior_known <= 1'b0;
      prior_held <= '0;
      member_before <= 1'b0;
    end else if (op_valid && (op == ME_FREE)) begin
      lane_state <= LANE_FREE;
      decode_state <= DECODE_IDLE;
      confirmed <= 1'b0;
      hold <= 1'b0;
      halting <= 1'b0;
      drain_go <= 1'b0;
      stop_set <= 1'b0;
      full_reported <= 1'b0;
      need_reported <= 1'b0;
      capture_reported <= 1'b0;
      answer_pending <= 1'b0;
      prior_known <= 1'b0;
    end else begin
      // chunk commands
      if (assign_valid) begin
        lane_state <= LANE_CAPTURING;
        current_kind <= assign_kind;
        current_pos <= assign_pos;
        confirmed <= (assign_kind == START_FIRST);
        drain_go <= 1'b0;
        stop_set <= 1'b0;
        capture_reported <= 1'b0;
        member_start <= '0;
        prior_known <= 1'b0;
        decode_state <= (assign_kind == START_CONTINUATION) ? DECODE_IDLE : DECODE_KILL;
      end else if (end_valid) begin
        lane_state <= LANE_HOLDING;
        if (end_kind != END_CUT) begin
          stop_set <= 1'b1;
          stop_set_pos <= end_pos;
        end
      end

      // resolver commands
      if (op_valid) begin
        case (op)
          ME_CONFIRM: confirmed <= 1'b1;
          ME_RESUME: begin
            hold <= 1'b0;
            halting <= 1'b0;
            full_reported <= 1'b0;
          end
          ME_SET_STOP: begin
            stop_set <= (op_arg != STOP_CLEAR);
            stop_set_pos <= op_arg;
          end
          ME_INPUT_MORE: need_reported <= 1'b0;
          ME_DRAIN_GO: drain_go <= 1'b1;
          ME_HALT: begin
            prior_known <= 1'b1;
            prior_held <= op_bytes;
            if (command_current && !prior_exceeded) begin
              hold <= 1'b1;
              halting <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end

      if (pending_set[P_HALTED]) begin
        halting <= 1'b0;
      end
      if (pending_set[P_FULL]) begin
        full_reported <= 1'b1;
      end
      if (pending_set[P_CAPTURED]) begin
        capture_reported <= 1'b1;
      end
      if (pending_set[P_NEED_INPUT]) begin
        need_reported <= 1'b1;
        need_arg <= decoder_pos;
      end

      // decode sequence
      case (decode_state)
        DECODE_KILL: decode_state <= DECODE_START;
        DECODE_RESTART: decode_state <= DECODE_SEARCH;
        DECODE_SEARCH: begin
          if (search_done && found) begin
            decode_state <= DECODE_RUN;
          end
          if (search_end_push) begin
            marker_arg[39] <= 1'b0;
            decode_state <= DECODE_FAILED;
          end
        end
        DECODE_START: begin
          decode_state <= DECODE_RUN;
          member_before <= (current_kind == START_BLOCK);
          need_reported <= 1'b0;
          full_reported <= 1'b0;
          answer_pending <= 1'b0;
          if (answer_pending && !confirmed) begin
            hold <= 1'b1;
            halting <= 1'b1;
          end
        end
        DECODE_RUN: begin
          if (take_marker) begin
            marker_arg <= {29'd0, marker_pos};
            case (marker_kind)
              CMD_ERROR: begin
                if (confirmed) begin
                  member_before <= 1'b0;
                  marker_arg <= {24'd0, 1'b1, marker_code, marker_pos};
                  current_kind <= START_MEMBER;
                  current_pos <= marker_pos;
                  member_start <= marker_element;
                  decode_state <= DECODE_RESTART;
                end else begin
                  abandon_arg <= {marker_code, current_pos};
                  decode_state <= DECODE_SELECT;
                end
              end
              CMD_MEMBER_END: begin
                member_start <= marker_element;
                member_before <= 1'b0;
              end
              default: begin
              end
            endcase
            // A stop at a member end reports all ones for the byte count, which is never otherwise sent. Bit 0 of
            // the code marks a stop that the decoder took while it waited after a member end.
            if ((marker_kind != CMD_ERROR) && marker_stop_hit) begin
              marker_arg <= {((marker_kind == CMD_MEMBER_END) || marker_code[0]) ? 16'hFFFF : member_total,
                             marker_element, marker_pos[31:0]};
              decode_state <= DECODE_STOPPED;
            end
          end
        end
        DECODE_SELECT, DECODE_WAIT: begin
          if (candidate_usable) begin
            current_kind <= candidate_kind;
            current_pos <= candidate_pos;
            member_start <= '0;
            decode_state <= DECODE_KILL;
          end else if (lane_state == LANE_CAPTURING) begin
            decode_state <= DECODE_WAIT;
          end else begin
            decode_state <= DECODE_IDLE;
          end
        end
        default: begin
        end
      endcase

      // go back to a start that the resolver names, over any decode step above
      if (command_again) begin
        current_kind <= (op == ME_HALT) ? START_BLOCK : START_MEMBER;
        current_pos <= op_arg;
        member_start <= '0;
        answer_pending <= 1'b1;
        decode_state <= DECODE_KILL;
      end
    end
  end

  // pick one event a cycle
  always_comb begin
    event_valid = 1'b0;
    event_code = EV_FREED;
    event_arg = '0;
    pending_sent = '0;
    consumed_ack = 1'b0;
    stall_ack = 1'b0;
    if (pending[P_FREED]) begin
      event_valid = 1'b1;
      event_code = EV_FREED;
      pending_sent[P_FREED] = event_ready;
    end else if (pending[P_ABANDON]) begin
      event_valid = 1'b1;
      event_code = EV_ABANDON;
      event_arg = {25'd0, abandon_arg};
      pending_sent[P_ABANDON] = event_ready;
    end else if (pending[P_START]) begin
      event_valid = 1'b1;
      event_code = EV_START;
      event_arg = {27'd0, current_kind, current_pos};
      pending_sent[P_START] = event_ready;
    end else if (pending[P_CONFIRMED]) begin
      event_valid = 1'b1;
      event_code = EV_CONFIRMED;
      event_arg = {29'd0, current_pos};
      pending_sent[P_CONFIRMED] = event_ready;
    end else if (pending[P_CONTINUATION]) begin
      event_valid = 1'b1;
      event_code = EV_CONTINUATION;
      event_arg = {29'd0, current_pos};
      pending_sent[P_CONTINUATION] = event_ready;
    end else if (pending[P_STOP]) begin
      event_valid = 1'b1;
      event_code = EV_STOP;
      event_arg = marker_arg;
      pending_sent[P_STOP] = event_ready;
    end else if (pending[P_PASSED]) begin
      event_valid = 1'b1;
      event_code = EV_PASSED;
      event_arg = marker_arg;
      pending_sent[P_PASSED] = event_ready;
    end else if (pending[P_ERROR]) begin
      event_valid = 1'b1;
      event_code = EV_ERROR;
      event_arg = marker_arg;
      pending_sent[P_ERROR] = event_ready;
    end else if (pending[P_FULL]) begin
      event_valid = 1'b1;
      event_code = EV_FULL;
      event_arg = {48'd0, copy_position};
      pending_sent[P_FULL] = event_ready;
    end else if (pending[P_NEED_INPUT]) begin
      event_valid = 1'b1;
      event_code = EV_NEED_INPUT;
      event_arg = {29'd0, need_arg};
      pending_sent[P_NEED_INPUT] = event_ready;
    end else if (pending[P_HALTED]) begin
      event_valid = 1'b1;
      event_code = EV_HALTED;
      event_arg = {46'd0, member_before, copy_token_mode, copy_position};
      pending_sent[P_HALTED] = event_ready;
    end else if (pending[P_DRAINED]) begin
      event_valid = 1'b1;
      event_code = EV_DRAINED;
      event_arg = {48'd0, drain_pos};
      pending_sent[P_DRAINED] = event_ready;
    end else if (pending[P_CAPTURED]) begin
      event_valid = 1'b1;
      event_code = EV_CAPTURED;
      pending_sent[P_CAPTURED] = event_ready;
    end else if (consumed_valid) begin
      event_valid = 1'b1;
      event_code = EV_CONSUMED;
      event_arg = {35'd0, consumed_index};
      consumed_ack = event_ready;
    end else if (stall_valid) begin
      event_valid = 1'b1;
      event_code = EV_CAPTURE_STALL;
      event_arg = {32'd0, stall_count};
      stall_ack = event_ready;
    end
  end

  // A FREE drops every report still waiting except its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (op_valid && (op == ME_FREE)) begin
      pending <= '0;
      pending[P_FREED] <= 1'b1;
    end else begin
      pending <= ((pending & ~pending_sent) | pending_set) & ~pending_drop;
    end
  end

endmodule
