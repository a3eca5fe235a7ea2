// Decode lane partition

module infl_lane
  import infl_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [1:0]      scan_in,
  output logic [1:0]      scan_out,

  input  logic [1:0]      w_lane_index,
  output logic [1:0]      e_lane_index,

  input  logic            w_bc_valid,
  input  logic [BC_W-1:0] w_bc,
  output logic            e_bc_valid,
  output logic [BC_W-1:0] e_bc,
  output logic            w_bc_stall,
  input  logic            e_bc_stall,

  input  logic            w_dr_valid,
  input  logic [DR_W-1:0] w_dr,
  output logic            e_dr_valid,
  output logic [DR_W-1:0] e_dr,
  output logic            w_dr_stall,
  input  logic            e_dr_stall,

  input  logic            w_me_valid,
  input  logic [ME_W-1:0] w_me,
  output logic            e_me_valid,
  output logic [ME_W-1:0] e_me,

  input  logic            e_mw_valid,
  input  logic [MW_W-1:0] e_mw,
  output logic            w_mw_valid,
  output logic [MW_W-1:0] w_mw,

  input  logic            e_ev_valid,
  input  logic [EV_W-1:0] e_ev,
  output logic            w_ev_valid,
  output logic [EV_W-1:0] w_ev
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // ring stops
  logic [1:0] lane_index;
  logic       bc_valid;
  bc_t        bc;
  logic       dr_west_valid;
  dr_t        dr_west;
  logic       me_valid;
  me_t        me;
  logic       mw_east_valid;
  mw_t        mw_east;
  logic       ev_east_valid;
  ev_t        ev_east;
  logic       capture_almost_full;
  logic       own_dr_valid;
  dr_t        own_dr;
  logic       own_dr_take;
  logic       response_valid;
  mw_t        response;
  logic       response_take;
  logic       event_out_valid;
  ev_t        event_out;
  logic       event_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index <= '0;
      e_lane_index <= '0;
      bc_valid <= 1'b0;
      bc <= '0;
      e_bc_valid <= 1'b0;
      e_bc <= '0;
      w_bc_stall <= 1'b0;
      dr_west_valid <= 1'b0;
      dr_west <= '0;
      e_dr_valid <= 1'b0;
      e_dr <= '0;
      w_dr_stall <= 1'b0;
      me_valid <= 1'b0;
      me <= '0;
      e_me_valid <= 1'b0;
      e_me <= '0;
      mw_east_valid <= 1'b0;
      mw_east <= '0;
      w_mw_valid <= 1'b0;
      w_mw <= '0;
      ev_east_valid <= 1'b0;
      ev_east <= '0;
      w_ev_valid <= 1'b0;
      w_ev <= '0;
    end else begin
      lane_index <= w_lane_index;
      e_lane_index <= w_lane_index + 2'd1;

      bc_valid <= w_bc_valid;
      bc <= bc_t'(w_bc);
      e_bc_valid <= bc_valid;
      e_bc <= bc;
      w_bc_stall <= capture_almost_full || e_bc_stall;

      dr_west_valid <= w_dr_valid;
      dr_west <= dr_t'(w_dr);
      e_dr_valid <= dr_west_valid || own_dr_take;
      e_dr <= dr_west_valid ? dr_west : own_dr;
      w_dr_stall <= e_dr_stall;

      me_valid <= w_me_valid;
      me <= me_t'(w_me);
      e_me_valid <= me_valid;
      e_me <= me;

      mw_east_valid <= e_mw_valid;
      mw_east <= mw_t'(e_mw);
      w_mw_valid <= mw_east_valid || response_take;
      w_mw <= mw_east_valid ? mw_east : response;

      ev_east_valid <= e_ev_valid;
      ev_east <= ev_t'(e_ev);
      w_ev_valid <= ev_east_valid || event_take;
      w_ev <= ev_east_valid ? ev_east : event_out;
    end
  end

  // merge own traffic into empty slots
  assign own_dr_take = own_dr_valid && !dr_west_valid && !e_dr_stall;
  assign response_take = response_valid && !mw_east_valid;
  assign event_take = event_out_valid && !ev_east_valid;

  // resolver commands for this lane
  logic own_op;
  logic move_access;
  logic control_op;

  assign own_op = me_valid && (me.lane == lane_index);
  assign move_access = own_op && ((me.op == ME_READ) || (me.op == ME_WRITE));
  assign control_op = own_op && !move_access;

  // wiring between units
  logic                    assign_valid;
  start_kind_t             assign_kind;
  logic [POS_W-1:0]        assign_pos;
  logic                    end_valid;
  end_kind_t               end_kind;
  logic [POS_W-1:0]        end_pos;
  logic                    candidate_valid;
  start_kind_t             candidate_kind;
  logic [POS_W-1:0]        candidate_pos;
  logic                    candidate_pop;
  logic                    lane_free;
  logic                    capturing;
  logic                    input_ended;
  logic                    input_more_valid;
  logic [WORD_INDEX_W-1:0] input_more_index;
  logic [WORD_INDEX_W-1:0] avail_index;
  logic                    stream_end_valid;
  logic [POS_W-1:0]        stream_end_pos;
  logic                    stall_valid;
  logic [31:0]             stall_count;
  logic                    stall_ack;

  logic                    start_valid;
  logic [1:0]              start_kind;
  logic [POS_W-1:0]        start_pos;
  logic                    start_search;
  logic                    abort;
  logic                    flush;
  logic                    stop_valid;
  logic [POS_W-1:0]        stop_pos;
  logic                    prior_load;
  logic                    prior_valid;
  logic [15:0]             prior_bytes;
  logic                    prior_exceeded;
  logic                    req_valid;
  logic [WORD_INDEX_W-1:0] req_index;
  logic                    req_ready;
  logic                    word_valid;
  logic [63:0]             word_data;
  logic                    cmd_valid;
  logic                    cmd_ready;
  logic [2:0]              cmd_kind;
  logic [7:0]              cmd_lit;
  logic [8:0]              cmd_len;
  logic [15:0]             cmd_dist;
  logic [POS_W-1:0]        cmd_pos;
  logic                    cmd_stop;
  logic [31:0]             cmd_crc;
  logic [31:0]             cmd_isize;
  logic [3:0]              cmd_code;
  logic                    decoder_busy;
  logic                    decoder_table_busy;
  logic                    decoder_searching;
  logic [POS_W-1:0]        decoder_pos;
  logic                    decoder_waiting;

  logic                    clear;
  logic                    clear_token_mode;
  logic                    clear_first;
  logic                    hold;
  logic                    resume;
  logic [15:0]             resume_pos;
  logic                    copy_idle;
  logic                    copy_full;
  logic                    copy_token_mode;
  logic [15:0]             copy_position;
  logic [15:0]             written_pos;
  logic                    copy_active;
  logic                    marker_valid;
  logic [2:0]              marker_kind;
  logic [POS_W-1:0]        marker_pos;
  logic [31:0]             marker_crc;
  logic [31:0]             marker_isize;
  logic [3:0]              marker_code;
  logic                    marker_stop_hit;
  logic                    marker_passed;
  logic [15:0]             marker_element;
  logic                    marker_pop;

  logic                    need_input;
  logic                    input_busy;
  logic                    consumed_valid;
  logic [WORD_INDEX_W-1:0] consumed_index;
  logic                    consumed_ack;

  logic                    drain_go;
  logic [15:0]             drain_pos;
  logic                    drained;
  logic                    boundary_push;
  logic [15:0]             boundary_pos;
  logic                    boundary_member_end;
  logic                    boundary_last;
  logic                    boundary_error;
  logic [31:0]             boundary_crc;
  logic [31:0]             boundary_isize;
  logic                    boundary_ready;

  logic                    event_valid;
  ev_code_t                event_code;
  logic [63:0]             event_arg;
  logic                    event_ready;

  logic                    capture_write_valid;
  logic [STORE_ADDR_W-1:0] capture_write_addr;
  logic [63:0]             capture_write_data;
  logic                    capture_write_grant;
  logic                    copy_write_valid;
  logic [STORE_ADDR_W-1:0] copy_write_addr;
  logic [63:0]             copy_write_data;
  logic [7:0]              copy_write_mask;
  logic                    copy_write_grant;
  logic                    input_read_valid;
  logic [STORE_ADDR_W-1:0] input_read_addr;
  logic                    input_read_grant;
  logic                    copy_read0_valid;
  logic [STORE_ADDR_W-1:0] copy_read0_addr;
  logic                    copy_read0_grant;
  logic                    copy_read1_valid;
  logic [STORE_ADDR_W-1:0] copy_read1_addr;
  logic                    copy_read1_grant;
  logic                    drain_read_valid;
  logic [STORE_ADDR_W-1:0] drain_read_addr;
  logic                    drain_read_grant;
  logic [3:0][63:0]        bank_data;

  // capture
  infl_lane_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .lane_index(lane_index),
    .bc_valid(bc_valid),
    .bc(bc),
    .lane_free(lane_free),
    .capturing(capturing),
    .clear(control_op && (me.op == ME_FREE)),
    .assign_valid(assign_valid),
    .assign_kind(assign_kind),
    .assign_pos(assign_pos),
    .end_valid(end_valid),
    .end_kind(end_kind),
    .end_pos(end_pos),
    .almost_full(capture_almost_full),
    .write_valid(capture_write_valid),
    .write_addr(capture_write_addr),
    .write_data(capture_write_data),
    .write_grant(capture_write_grant),
    .avail_index(avail_index),
    .more_valid(input_more_valid),
    .more_index(input_more_index),
    .more_end(me.data[POS_W]),
    .more_end_pos(me.data[POS_W-1:0]),
    .stream_end_valid(stream_end_valid),
    .stream_end_pos(stream_end_pos),
    .candidate_valid(candidate_valid),
    .candidate_kind(candidate_kind),
    .candidate_pos(candidate_pos),
    .candidate_pop(candidate_pop),
    .stall_event_valid(stall_valid),
    .stall_event_count(stall_count),
    .stall_event_ack(stall_ack)
  );

  // control
  infl_lane_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(control_op),
    .op(me.op),
    .op_arg(me.arg),
    .op_bytes(me.data[15:0]),
    .assign_valid(assign_valid),
    .assign_kind(assign_kind),
    .assign_pos(assign_pos),
    .end_valid(end_valid),
    .end_kind(end_kind),
    .end_pos(end_pos),
    .capture_pending(capture_write_valid),
    .candidate_valid(candidate_valid),
    .candidate_kind(candidate_kind),
    .candidate_pos(candidate_pos),
    .candidate_pop(candidate_pop),
    .lane_free(lane_free),
    .capturing(capturing),
    .input_ended(input_ended),
    .input_more_valid(input_more_valid),
    .input_more_index(input_more_index),
    .start_valid(start_valid),
    .start_kind(start_kind),
    .start_pos(start_pos),
    .start_search(start_search),
    .abort(abort),
    .flush(flush),
    .stop_valid(stop_valid),
    .stop_pos(stop_pos),
    .prior_load(prior_load),
    .prior_valid(prior_valid),
    .prior_bytes(prior_bytes),
    .prior_exceeded(prior_exceeded),
    .stream_end_valid(stream_end_valid),
    .stream_end_pos(stream_end_pos),
    .decoder_pos(decoder_pos),
    .decoder_busy(decoder_busy),
    .decoder_searching(decoder_searching),
    .decoder_waiting(decoder_waiting),
    .decoder_cmd_valid(cmd_valid),
    .clear(clear),
    .clear_token_mode(clear_token_mode),
    .clear_first(clear_first),
    .hold(hold),
    .resume(resume),
    .resume_pos(resume_pos),
    .copy_idle(copy_idle),
    .copy_full(copy_full),
    .copy_token_mode(copy_token_mode),
    .copy_position(copy_position),
    .marker_valid(marker_valid),
    .marker_kind(marker_kind),
    .marker_pos(marker_pos),
    .marker_crc(marker_crc),
    .marker_isize(marker_isize),
    .marker_code(marker_code),
    .marker_stop_hit(marker_stop_hit),
    .marker_passed(marker_passed),
    .marker_element(marker_element),
    .marker_pop(marker_pop),
    .need_input(need_input),
    .consumed_valid(consumed_valid),
    .consumed_index(consumed_index),
    .consumed_ack(consumed_ack),
    .stall_valid(stall_valid),
    .stall_count(stall_count),
    .stall_ack(stall_ack),
    .drain_go(drain_go),
    .drain_pos(drain_pos),
    .drained(drained),
    .boundary_push(boundary_push),
    .boundary_pos(boundary_pos),
    .boundary_member_end(boundary_member_end),
    .boundary_last(boundary_last),
    .boundary_error(boundary_error),
    .boundary_crc(boundary_crc),
    .boundary_isize(boundary_isize),
    .boundary_ready(boundary_ready),
    .event_valid(event_valid),
    .event_code(event_code),
    .event_arg(event_arg),
    .event_ready(event_ready)
  );

  // decoder on its own clock gate
  logic decoder_clk;
  logic decoder_enable;
  logic decoder_activity;
  logic decoder_enable_last;

  // The code-table walk runs on its own for up to 15 cycles after the decoder has left it (a FREE may
  // come in the middle), so the gate stays open until the walk ends.
  assign decoder_activity = decoder_busy || decoder_table_busy || cmd_valid || start_valid || abort || flush || word_valid || input_busy;
  assign decoder_enable = decoder_activity || decoder_enable_last;

  // Keep the clock one cycle past the last activity so the decoder settles into idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_enable_last <= 1'b0;
    end else begin
      decoder_enable_last <= decoder_activity;
    end
  end

  infl_clock_gate u_decoder_gate (
    .clk(clk),
    .enable(decoder_enable),
    .test_enable(test_mode),
    .gated_clk(decoder_clk)
  );

  infl_decoder u_decoder (
    .clk(decoder_clk),
    .rst_n(rst_n),
    .start_valid(start_valid),
    .start_kind(start_kind),
    .start_pos(start_pos),
    .start_search(start_search),
    .abort(abort),
    .req_flush(flush),
    .stop_valid(stop_valid),
    .stop_pos(stop_pos),
    .end_valid(stream_end_valid),
    .end_pos(stream_end_pos),
    .prior_load(prior_load),
    .prior_valid(prior_valid),
    .prior_bytes(prior_bytes),
    .prior_exceeded(prior_exceeded),
    .req_valid(req_valid),
    .req_index(req_index),
    .req_ready(req_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_lit(cmd_lit),
    .cmd_len(cmd_len),
    .cmd_dist(cmd_dist),
    .cmd_pos(cmd_pos),
    .cmd_stop(cmd_stop),
    .cmd_crc(cmd_crc),
    .cmd_isize(cmd_isize),
    .cmd_code(cmd_code),
    .busy(decoder_busy),
    .table_busy(decoder_table_busy),
    .searching(decoder_searching),
    .pos(decoder_pos),
    .waiting_word(decoder_waiting)
  );

  // input reader
  infl_lane_input_reader u_input (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .req_valid(req_valid),
    .req_index(req_index),
    .req_ready(req_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .busy(input_busy),
    .avail_index(avail_index),
    .input_ended(input_ended),
    .need_input(need_input),
    .read_valid(input_read_valid),
    .read_addr(input_read_addr),
    .read_grant(input_read_grant),
    .bank_data(bank_data),
    .consumed_valid(consumed_valid),
    .consumed_index(consumed_index),
    .consumed_ack(consumed_ack)
  );

  // copy engine on its own clock gate
  logic copy_clk;

  infl_clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_active),
    .test_enable(test_mode),
    .gated_clk(copy_clk)
  );

  infl_lane_copy u_copy (
    .clk(copy_clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_lit(cmd_lit),
    .cmd_len(cmd_len),
    .cmd_dist(cmd_dist),
    .cmd_pos(cmd_pos),
    .cmd_stop(cmd_stop),
    .cmd_crc(cmd_crc),
    .cmd_isize(cmd_isize),
    .cmd_code(cmd_code),
    .stop_valid(stop_valid),
    .stop_pos(stop_pos),
    .clear(clear),
    .clear_token_mode(clear_token_mode),
    .hold(hold),
    .resume(resume),
    .resume_pos(resume_pos),
    .idle(copy_idle),
    .full(copy_full),
    .token_mode(copy_token_mode),
    .position(copy_position),
    .written_pos(written_pos),
    .active(copy_active),
    .marker_valid(marker_valid),
    .marker_kind(marker_kind),
    .marker_pos(marker_pos),
    .marker_crc(marker_crc),
    .marker_isize(marker_isize),
    .marker_code(marker_code),
    .marker_stop_hit(marker_stop_hit),
    .marker_passed(marker_passed),
    .marker_element(marker_element),
    .marker_pop(marker_pop),
    .drain_pos(drain_pos),
    .write_valid(copy_write_valid),
    .write_addr(copy_write_addr),
    .write_data(copy_write_data),
    .write_mask(copy_write_mask),
    .write_grant(copy_write_grant),
    .read0_valid(copy_read0_valid),
    .read0_addr(copy_read0_addr),
    .read0_grant(copy_read0_grant),
    .read1_valid(copy_read1_valid),
    .read1_addr(copy_read1_addr),
    .read1_grant(copy_read1_grant),
    .bank_data(bank_data)
  );

  // drain and CRC
  infl_lane_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .clear_first(clear_first),
    .go(drain_go),
    .token_mode(copy_token_mode),
    .written_pos(written_pos),
    .drain_pos(drain_pos),
    .boundary_push(boundary_push),
    .boundary_pos(boundary_pos),
    .boundary_member_end(boundary_member_end),
    .boundary_last(boundary_last),
    .boundary_error(boundary_error),
    .boundary_crc(boundary_crc),
    .boundary_isize(boundary_isize),
    .boundary_ready(boundary_ready),
    .read_valid(drain_read_valid),
    .read_addr(drain_read_addr),
    .read_grant(drain_read_grant),
    .bank_data(bank_data),
    .out_valid(own_dr_valid),
    .out(own_dr),
    .out_take(own_dr_take),
    .drained(drained)
  );

  // store
  infl_lane_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .move_valid(move_access),
    .move_write(me.op == ME_WRITE),
    .move_addr(me.addr),
    .move_data(me.data),
    .move_mask(me.mask),
    .capture_valid(capture_write_valid),
    .capture_addr(capture_write_addr),
    .capture_data(capture_write_data),
    .capture_grant(capture_write_grant),
    .copy_write_valid(copy_write_valid),
    .copy_write_addr(copy_write_addr),
    .copy_write_data(copy_write_data),
    .copy_write_mask(copy_write_mask),
    .copy_write_grant(copy_write_grant),
    .input_valid(input_read_valid),
    .input_addr(input_read_addr),
    .input_grant(input_read_grant),
    .copy_read0_valid(copy_read0_valid),
    .copy_read0_addr(copy_read0_addr),
    .copy_read0_grant(copy_read0_grant),
    .copy_read1_valid(copy_read1_valid),
    .copy_read1_addr(copy_read1_addr),
    .copy_read1_grant(copy_read1_grant),
    .drain_valid(drain_read_valid),
    .drain_addr(drain_read_addr),
    .drain_grant(drain_read_grant),
    .bank_data(bank_data)
  );

  // read responses to the resolver
  logic [1:0]      read_pipe_valid;
  logic [1:0][3:0] read_pipe_tag;
  logic [1:0][1:0] read_pipe_bank;
  logic [67:0]     response_in;
  logic [67:0]     response_head;
  logic            response_full;
  logic [3:0]      response_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_valid <= '0;
      read_pipe_tag <= '0;
      read_pipe_bank <= '0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[0], move_access && (me.op == ME_READ)};
      read_pipe_tag <= {read_pipe_tag[0], me.tag};
      read_pipe_bank <= {read_pipe_bank[0], me.addr[1:0]};
    end
  end

  // queue the tag and word, the lane number is added on the way out
  assign response_in = {read_pipe_tag[1], bank_data[read_pipe_bank[1]]};
  assign response = '{lane: lane_index, tag: response_head[67:64], data: response_head[63:0]};

  // The resolver keeps at most eight reads outstanding, so this queue never overflows.
  infl_lane_fifo #(
    .WIDTH(68),
    .DEPTH(8)
  ) u_responses (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(read_pipe_valid[1]),
    .push_data(response_in),
    .pop(response_take),
    .head(response_head),
    .not_empty(response_valid),
    .full(response_full),
    .count(response_count)
  );

  // events to the top
  logic [67:0] event_in;
  logic [67:0] event_head;
  logic        event_full;
  logic [2:0]  event_count;

  assign event_in = {event_code, event_arg};
  assign event_out = '{lane: lane_index, code: ev_code_t'(event_head[67:64]), arg: event_head[63:0]};
  assign event_ready = !event_full;

  infl_lane_fifo #(
    .WIDTH(68),
    .DEPTH(4)
  ) u_events (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(event_valid && event_ready),
    .push_data(event_in),
    .pop(event_take),
    .head(event_head),
    .not_empty(event_out_valid),
    .full(event_full),
    .count(event_count)
  );

endmodule
