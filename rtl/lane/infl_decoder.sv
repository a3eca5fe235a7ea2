// Lane decoder front end

module infl_decoder
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start_valid,
  input  logic [1:0]              start_kind,
  input  logic [POS_W-1:0]        start_pos,
  input  logic                    start_search,
  input  logic                    abort,
  input  logic                    req_flush,
  input  logic                    stop_valid,
  input  logic [POS_W-1:0]        stop_pos,
  input  logic                    end_valid,
  input  logic [POS_W-1:0]        end_pos,
  input  logic                    prior_load,
  input  logic                    prior_valid,
  input  logic [15:0]             prior_bytes,
  output logic                    prior_exceeded,

  output logic                    req_valid,
  output logic [WORD_INDEX_W-1:0] req_index,
  input  logic                    req_ready,
  input  logic                    word_valid,
  input  logic [63:0]             word_data,

  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic [2:0]              cmd_kind,
  output logic [7:0]              cmd_lit,
  output logic [8:0]              cmd_len,
  output logic [15:0]             cmd_dist,
  output logic [POS_W-1:0]        cmd_pos,
  output logic                    cmd_stop,
  output logic [31:0]             cmd_crc,
  output logic [31:0]             cmd_isize,
  output logic [3:0]              cmd_code,

  output logic                    busy,
  output logic                    table_busy,
  output logic                    searching,
  output logic [POS_W-1:0]        pos,
  output logic                    waiting_word
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [8:0] LENGTH_STORE = 9'd320;
  localparam logic [8:0] CODE_STORE = 9'd448;

  // table store entry kinds
  localparam logic [1:0] ENTRY_LITERAL = 2'b00;
  localparam logic [1:0] ENTRY_END = 2'b01;
  localparam logic [1:0] ENTRY_CODE = 2'b10;
  localparam logic [1:0] ENTRY_INVALID = 2'b11;

  // length symbol 257 + i: extra bits and base length less 3
  function automatic logic [10:0] length_code(input logic [4:0] i);
    logic [2:0] extra;
    logic [7:0] base;
    case (i)
      5'd0: begin extra = 3'd0; base = 8'd0; end
      5'd1: begin extra = 3'd0; base = 8'd1; end
      5'd2: begin extra = 3'd0; base = 8'd2; end
      5'd3: begin extra = 3'd0; base = 8'd3; end
      5'd4: begin extra = 3'd0; base = 8'd4; end
      5'd5: begin extra = 3'd0; base = 8'd5; end
      5'd6: begin extra = 3'd0; base = 8'd6; end
      5'd7: begin extra = 3'd0; base = 8'd7; end
      5'd8: begin extra = 3'd1; base = 8'd8; end
      5'd9: begin extra = 3'd1; base = 8'd10; end
      5'd10: begin extra = 3'd1; base = 8'd12; end
      5'd11: begin extra = 3'd1; base = 8'd14; end
      5'd12: begin extra = 3'd2; base = 8'd16; end
      5'd13: begin extra = 3'd2; base = 8'd20; end
      5'd14: begin extra = 3'd2; base = 8'd24; end
      5'd15: begin extra = 3'd2; base = 8'd28; end
      5'd16: begin extra = 3'd3; base = 8'd32; end
      5'd17: begin extra = 3'd3; base = 8'd40; end
      5'd18: begin extra = 3'd3; base = 8'd48; end
      5'd19: begin extra = 3'd3; base = 8'd56; end
      5'd20: begin extra = 3'd4; base = 8'd64; end
      5'd21: begin extra = 3'd4; base = 8'd80; end
      5'd22: begin extra = 3'd4; base = 8'd96; end
      5'd23: begin extra = 3'd4; base = 8'd112; end
      5'd24: begin extra = 3'd5; base = 8'd128; end
      5'd25: begin extra = 3'd5; base = 8'd160; end
      5'd26: begin extra = 3'd5; base = 8'd192; end
      5'd27: begin extra = 3'd5; base = 8'd224; end
      default: begin extra = 3'd0; base = 8'd255; end
    endcase
    return {extra, base};
  endfunction

  // table store entry of a literal/length symbol
  function automatic logic [15:0] litlen_entry(input logic [8:0] symbol);
    logic [10:0] code;
    code = length_code(5'(symbol - 9'd257));
    if (symbol < 9'd256) begin
      return {ENTRY_LITERAL, 6'd0, symbol[7:0]};
    end else if (symbol == 9'd256) begin
      return {ENTRY_END, 14'd0};
    end else if (symbol < 9'd286) begin
      return {ENTRY_CODE, 2'b00, code[10:8], 1'b0, code[7:0]};
    end else begin
      return {ENTRY_INVALID, 14'd0};
    end
  endfunction

  // table store entry of a distance symbol
  function automatic logic [15:0] distance_entry(input logic [4:0] symbol);
    logic [3:0] extra;
    extra = (symbol < 5'd4) ? 4'd0 : 4'(symbol[4:1] - 4'd1);
    if (symbol < 5'd30) begin
      return {ENTRY_CODE, 1'b0, extra, 4'd0, symbol};
    end else begin
      return {ENTRY_INVALID, 14'd0};
    end
  endfunction

  // base distance of a distance symbol
  function automatic logic [15:0] distance_base(input logic [4:0] symbol);
    logic [3:0] extra;
    extra = 4'(symbol[4:1] - 4'd1);
    if (symbol < 5'd4) begin
      return 16'(symbol) + 16'd1;
    end else begin
      return (16'({1'b1, symbol[0]}) << extra) + 16'd1;
    end
  endfunction

  // code length code order
  function automatic logic [4:0] code_length_order(input logic [4:0] i);
    case (i)
      5'd0: return 5'd16;
      5'd1: return 5'd17;
      5'd2: return 5'd18;
      5'd3: return 5'd0;
      5'd4: return 5'd8;
      5'd5: return 5'd7;
      5'd6: return 5'd9;
      5'd7: return 5'd6;
      5'd8: return 5'd10;
      5'd9: return 5'd5;
      5'd10: return 5'd11;
      5'd11: return 5'd4;
      5'd12: return 5'd12;
      5'd13: return 5'd3;
      5'd14: return 5'd13;
      5'd15: return 5'd2;
      5'd16: return 5'd14;
      5'd17: return 5'd1;
      default: return 5'd15;
    endcase
  endfunction

  // place of a code length code symbol in the header
  function automatic logic [4:0] code_length_position(input logic [4:0] symbol);
    case (symbol)
      5'd0: return 5'd3;
      5'd1: return 5'd17;
      5'd2: return 5'd15;
      5'd3: return 5'd13;
      5'd4: return 5'd11;
      5'd5: return 5'd9;
      5'd6: return 5'd7;
      5'd7: return 5'd5;
      5'd8: return 5'd4;
      5'd9: return 5'd6;
      5'd10: return 5'd8;
      5'd11: return 5'd10;
      5'd12: return 5'd12;
      5'd13: return 5'd14;
      5'd14: return 5'd16;
      5'd15: return 5'd18;
      5'd16: return 5'd0;
      5'd17: return 5'd1;
      default: return 5'd2;
    endcase
  endfunction

  // fixed code lengths, literal/length symbols then distance symbols
  function automatic logic [3:0] fixed_length(input logic [8:0] symbol);
    if (symbol < 9'd144) begin
      return 4'd8;
    end else if (symbol < 9'd256) begin
      return 4'd9;
    end else if (symbol < 9'd280) begin
      return 4'd7;
    end else if (symbol < 9'd288) begin
      return 4'd8;
    end else begin
      return 4'd5;
    end
  endfunction

  function automatic logic [12:0] low_mask(input logic [3:0] width);
    return 13'((14'd1 << width) - 14'd1);
  endfunction

  // one-hot state positions
  localparam int S_IDLE = 0;
  localparam int S_SKIP = 1;
  localparam int S_MEMBER = 2;
  localparam int S_EXTRA_LENGTH = 3;
  localparam int S_EXTRA = 4;
  localparam int S_NAME = 5;
  localparam int S_COMMENT = 6;
  localparam int S_HEADER_CRC = 7;
  localparam int S_BLOCK = 8;
  localparam int S_STORED_ALIGN = 9;
  localparam int S_STORED_LENGTH = 10;
  localparam int S_STORED_CHECK = 11;
  localparam int S_STORED_DATA = 12;
  localparam int S_FIXED = 13;
  localparam int S_DYNAMIC = 14;
  localparam int S_CODE_LENGTHS = 15;
  localparam int S_COMPUTE = 16;
  localparam int S_CODE_PLACE = 17;
  localparam int S_LENGTHS = 18;
  localparam int S_PLACE_READ = 19;
  localparam int S_PLACE_WAIT = 20;
  localparam int S_PLACE = 21;
  localparam int S_LITLEN = 22;
  localparam int S_LENGTH_WAIT = 23;
  localparam int S_DISTANCE = 24;
  localparam int S_DISTANCE_WAIT = 25;
  localparam int S_BLOCK_END = 26;
  localparam int S_TRAILER_ALIGN = 27;
  localparam int S_TRAILER = 28;
  localparam int S_MEMBER_END = 29;
  localparam int S_ERROR = 30;
  localparam int STATES = 31;

  function automatic logic [STATES-1:0] state_bit(input int index);
    return STATES'(1) << index;
  endfunction

  logic [STATES-1:0] state_q;
  logic [STATES-1:0] state_next;
  logic              strict_q;
  logic [5:0]        skip_q;
  logic              skip_to_block_q;
  logic [3:0]        header_index_q;
  logic              search_q;
  logic [4:1]        flags_q;
  logic [15:0]       field_q;
  logic              final_q;
  logic              fixed_loaded_q;
  logic              fixed_q;
  logic              compute_lengths_q;
  logic [8:0]        litlen_symbols_q;
  logic [5:0]        distance_symbols_q;
  logic [4:0]        code_length_count_q;
  logic [4:0]        code_length_index_q;
  logic [8:0]        symbol_q;
  logic [7:0]        run_q;
  logic [3:0]        run_value_q;
  logic [3:0]        previous_q;
  logic              previous_valid_q;
  logic [4:0]        code_index_q;
  logic              code_fresh_q;
  logic [15:0]       pack_q;
  logic [15:0]       entry_q;
  logic              read_fire_q;
  logic              literal_read_q;
  logic              literal_ready_q;
  logic              skip_pending_q;
  logic              distance_pending_q;
  logic              match_valid_q;
  logic [8:0]        match_length_q;
  logic [15:0]       match_distance_q;
  logic [POS_W-1:0]  match_position_q;
  logic [15:0]       out_bytes_q;
  logic [15:0]       reach_q;
  logic [3:0]        error_code_q;
  logic [31:0]       crc_q;
  logic [31:0]       isize_q;
  logic [1:0]        trailer_index_q;
  logic              header_failed_q;
  logic              boundary_q;
  logic              member_stop_q;
  logic              block_stop_q;

  // command queue
  logic [42:0]       fifo_q [FIFO_DEPTH];
  logic [1:0]        fifo_write_q;
  logic [1:0]        fifo_read_q;
  logic [2:0]        fifo_count_q;

  logic              start;
  logic              restart;

  logic [15:0]       view;
  logic [12:0]       window_low;
  logic [6:0]        available;
  logic              skip_done;
  logic              drop_empty;
  logic [POS_W-1:0]  position;
  logic              skip_load;
  logic [3:0]        skip_width;
  logic [4:0]        take_width;

  logic [4:0]        field_width;
  logic              field_ready;
  logic              take;
  logic              loop_enable;
  logic              hungry;
  logic              exhausted;
  logic [15:1]       length_fits;
  logic [15:1]       length_onehot;
  logic [8:0]        loop_index;
  logic              loop_literal;
  logic              loop_no_match;
  logic [15:1]       take_length;
  logic [3:0]        code_width;
  logic              fire;

  logic              sram_enable;
  logic              sram_write;
  logic [8:0]        sram_address;
  logic [15:0]       sram_write_data;
  logic [15:0]       sram_read_data;
  logic              read_fire;

  logic              count_load_fixed;
  logic              count_bump;
  logic [3:0]        count_length;
  logic              count_distance;
  logic              count_compute;
  logic              count_load_fixed_q;
  logic              count_bump_q;
  logic [3:0]        count_length_q;
  logic              count_distance_q;
  logic              count_compute_q;
  logic              pack_write_q;
  logic [8:0]        pack_address_q;
  logic [15:0]       pack_data_q;
  logic              table_clear;
  logic              load_fixed;
  logic              bump;
  logic              bump_place;
  logic [3:0]        bump_length;
  logic              bump_distance;
  logic              bump_literal;
  logic [8:0]        place_address;
  logic              code_length_place;
  logic              compute_start;
  logic              compute_done;
  logic              compute_busy;
  logic              litlen_complete;
  logic              litlen_single;
  logic              distance_complete;
  logic              distance_single;
  logic              distance_empty;
  logic [15:1][15:0] litlen_limit;
  logic [15:1][15:0] literal_limit;
  logic [15:1][8:0]  litlen_offset;
  logic [15:1][15:0] distance_limit;
  logic [15:1][8:0]  distance_offset;
  logic [18:0][4:0]  code_length_table;

  logic              fsm_push;
  logic [2:0]        fsm_push_kind;
  logic [39:0]       fsm_push_payload;
  logic              push;
  logic [42:0]       push_entry;
  logic              pop;
  logic              push_room;
  logic              loop_credit;

  logic              header_error;
  logic              lengths_error;
  logic              decode_error;
  logic              error_now;
  logic [3:0]        error_code_now;
  logic              match_error;
  logic              at_stop;
  logic              at_stream_end;
  logic              block_stop;
  logic              member_stop;
  logic              wait_stop;
  logic              wait_stop_now;
  logic              header_hungry;
  logic [POS_W-1:0]  error_position;
  logic              before_stop;
  logic              stop_in_failure;
  logic              search_next_byte;
  logic              search_end;
  logic [3:0]        search_index;
  logic [2:0]        align;
  logic [7:0]        byte_value;
  logic [8:0]        total_symbols;
  logic              last_symbol;
  logic              entry_code;
  logic              entry_end;
  logic              entry_invalid;

  logic [4:0]        code_symbol;
  logic [4:0]        code_extra;
  logic [7:0]        run_total;
  logic [3:0]        run_value;
  logic              emit;
  logic [3:0]        emit_value;
  logic [7:0]        emit_left;
  logic              emit_write;
  logic [15:0]       emit_pack;

  logic [4:0]        code_place_symbol;
  logic [2:0]        code_place_length;
  logic [3:0]        place_length;
  logic              place_litlen;
  logic [8:0]        place_symbol;

  logic [4:0]        length_mask;
  logic [12:0]       distance_mask;
  logic [8:0]        length_value;
  logic [15:0]       distance_value;
  logic [16:0]       out_bytes_sum;
  logic [17:0]       out_bytes_prior;
  logic [8:0]        out_bytes_add;
  logic              prior_apply;
  logic              match_before;
  logic [15:0]       match_reach;
  logic [15:0]       reach_next;

  assign start = start_valid;
  assign restart = start_valid || abort || req_flush;

  // skip the extra bits of the entry being read ahead of the next code
  assign skip_load = state_q[S_LENGTH_WAIT] || state_q[S_DISTANCE_WAIT];
  assign skip_width = sram_read_data[12:9];

  infl_bit_reader u_bit_reader (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_pos(start_pos),
    .abort(abort),
    .flush(req_flush),
    .fetch(!state_q[S_IDLE]),
    .end_valid(end_valid),
    .end_pos(end_pos),
    .skip_load(skip_load),
    .skip_width(skip_width),
    .take_width(take_width),
    .hungry(hungry),
    .view(view),
    .window_low(window_low),
    .available(available),
    .skip_done(skip_done),
    .drop_empty(drop_empty),
    .position(position),
    .waiting_word(waiting_word),
    .exhausted(exhausted),
    .req_valid(req_valid),
    .req_index(req_index),
    .req_ready(req_ready),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // The code length code is decoded through the distance tables, because the literal/length tables
  // hold the counts of both codes while the lengths arrive.
  infl_decode_loop u_decode_loop (
    .bits(view[14:0]),
    .use_distance(state_q[S_DISTANCE] || state_q[S_LENGTHS]),
    .litlen_limit(litlen_limit),
    .literal_limit(literal_limit),
    .litlen_offset(litlen_offset),
    .distance_limit(distance_limit),
    .distance_offset(distance_offset),
    .length_onehot(length_onehot),
    .index(loop_index),
    .literal(loop_literal),
    .no_match(loop_no_match)
  );

  // a code is taken only when all its bits are present
  always_comb begin
    for (int l = 1; l <= 15; l++) begin
      length_fits[l] = available >= 7'(l);
    end
  end

  assign take_length = length_onehot & length_fits & {15{loop_enable}};
  assign fire = |take_length;

  always_comb begin
    code_width = 4'd0;
    for (int l = 1; l <= 15; l++) begin
      code_width = code_width | (4'(l) & {4{take_length[l]}});
    end
  end

  // the code or the field read now is dropped at the next edge
  assign take_width = {1'b0, code_width} | (take ? field_width : 5'd0);

  infl_table_build u_table_build (
    .clk(clk),
    .rst_n(rst_n),
    .clear(table_clear),
    .load_fixed(load_fixed),
    .bump(bump),
    .bump_place(bump_place),
    .bump_length(bump_length),
    .bump_distance(bump_distance),
    .bump_literal(bump_literal),
    .place_address(place_address),
    .code_length_place(code_length_place),
    .code_length_symbol(code_place_symbol),
    .compute_start(compute_start),
    .compute_done(compute_done),
    .compute_busy(compute_busy),
    .litlen_complete(litlen_complete),
    .litlen_single(litlen_single),
    .distance_complete(distance_complete),
    .distance_single(distance_single),
    .distance_empty(distance_empty),
    .litlen_limit(litlen_limit),
    .literal_limit(literal_limit),
    .litlen_offset(litlen_offset),
    .distance_limit(distance_limit),
    .distance_offset(distance_offset),
    .code_length_table(code_length_table)
  );

  infl_sram_512x16 u_table_store (
    .clk(clk),
    .enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // shared step values
  assign align = 3'(-position[2:0]);
  assign byte_value = view[7:0];
  assign total_symbols = litlen_symbols_q + {3'd0, distance_symbols_q};
  assign last_symbol = (symbol_q == total_symbols - 9'd1);
  assign at_stop = stop_valid && (position == stop_pos);
  assign at_stream_end = end_valid && (position == end_pos);
  assign before_stop = !stop_valid || (position < stop_pos) || stop_in_failure;
  assign loop_credit = ({1'b0, fifo_count_q} + 4'(literal_read_q) + 4'(literal_ready_q) + 4'(match_valid_q) + 4'(distance_pending_q)) < 4'(FIFO_DEPTH);
  assign push_room = (fifo_count_q < 3'(FIFO_DEPTH)) && !literal_ready_q && !match_valid_q;
  assign entry_code = entry_q[15:14] == ENTRY_CODE;
  assign entry_end = entry_q[15:14] == ENTRY_END;
  assign entry_invalid = entry_q[15:14] == ENTRY_INVALID;

  // field width of each header state
  always_comb begin
    field_width = 5'd0;
    if (state_q[S_SKIP]) begin
      field_width = (skip_q[5:4] != 2'd0) ? 5'd16 : {1'b0, skip_q[3:0]};
    end
    if (state_q[S_MEMBER] || state_q[S_EXTRA] || state_q[S_NAME] || state_q[S_COMMENT] || state_q[S_STORED_DATA]) begin
      field_width = 5'd8;
    end
    if (state_q[S_EXTRA_LENGTH] || state_q[S_HEADER_CRC] || state_q[S_STORED_LENGTH] || state_q[S_STORED_CHECK] || state_q[S_TRAILER]) begin
      field_width = 5'd16;
    end
    if (state_q[S_BLOCK] || state_q[S_CODE_LENGTHS]) begin
      field_width = 5'd3;
    end
    if (state_q[S_STORED_ALIGN] || state_q[S_TRAILER_ALIGN]) begin
      field_width = {2'b00, align};
    end
    if (state_q[S_DYNAMIC]) begin
      field_width = 5'd14;
    end
    if (state_q[S_LENGTHS] && code_fresh_q) begin
      field_width = code_extra;
    end
  end

  assign field_ready = available >= {2'b00, field_width};

  // take the field when its bits are present and its consumer has room
  always_comb begin
    take = 1'b0;
    if (state_q[S_SKIP] || state_q[S_MEMBER] || state_q[S_EXTRA_LENGTH] || state_q[S_EXTRA] || state_q[S_NAME] || state_q[S_COMMENT] || state_q[S_HEADER_CRC] || state_q[S_BLOCK] || state_q[S_STORED_ALIGN] || state_q[S_STORED_LENGTH] || state_q[S_STORED_CHECK] || state_q[S_DYNAMIC] || state_q[S_CODE_LENGTHS] || state_q[S_TRAILER]) begin
      take = field_ready;
    end
    if (state_q[S_STORED_DATA]) begin
      take = field_ready && push_room;
    end
    if (state_q[S_TRAILER_ALIGN]) begin
      take = field_ready && (fifo_count_q == 3'd0);
    end
    if (state_q[S_LENGTHS] && code_fresh_q) begin
      take = field_ready;
    end

    // hold at a boundary whose stop is being taken
    if (wait_stop) begin
      take = 1'b0;
    end
  end

  // header and stored block checks
  always_comb begin
    header_error = 1'b0;
    if (take && state_q[S_MEMBER] && !search_q) begin
      if ((header_index_q == 4'd0 && byte_value != 8'h1f) || (header_index_q == 4'd1 && byte_value != 8'h8b) || (header_index_q == 4'd2 && byte_value != 8'h08) || (header_index_q == 4'd3 && byte_value[7:5] != 3'd0)) begin
        header_error = 1'b1;
      end
    end
    if (take && state_q[S_DYNAMIC] && (view[4:0] > 5'd29)) begin
      header_error = 1'b1;
    end
  end

  // Search for 1F 8B 08 and a flag byte with its reserved bits clear, one byte a cycle. A byte that breaks a
  // partial match starts a new one only if it is 1F, because 1F occurs nowhere else in the first three bytes.
  always_comb begin
    search_index = ((byte_value == 8'h1f) && before_stop) ? 4'd1 : 4'd0;
    if ((header_index_q == 4'd1) && (byte_value == 8'h8b)) begin
      search_index = 4'd2;
    end
    if ((header_index_q == 4'd2) && (byte_value == 8'h08)) begin
      search_index = 4'd3;
    end
    if ((header_index_q == 4'd3) && (byte_value[7:5] == 3'd0)) begin
      search_index = 4'd4;
    end
  end

  // A search starts at the first byte that begins at or after the error position, and after a member header that does
  // not parse at the byte after that header's first byte, so that it also finds a header that overlaps the failed
  // one. header_failed_q keeps the kind of the last error until the restart.
  assign search_next_byte = header_failed_q || (start_pos[2:0] != 3'd0);

  // A search passes a stop at or before the error position, because that start lies inside the failed member. It
  // then waits for the input that the resolver moves in from that start's chunk.
  assign stop_in_failure = search_q && (stop_pos <= start_pos);

  // A header may start only before the stop, and the stream may end first.
  assign search_end = search_q && ((state_q[S_MEMBER] && (header_index_q == 4'd0) && !before_stop) || (hungry && exhausted));

  // code length symbol runs
  assign code_symbol = code_length_table[code_index_q];

  always_comb begin
    code_extra = 5'd0;
    run_total = 8'd1;
    run_value = code_symbol[3:0];
    case (code_symbol)
      5'd16: begin
        code_extra = 5'd2;
        run_total = 8'd3 + {6'd0, view[1:0]};
        run_value = previous_q;
      end
      5'd17: begin
        code_extra = 5'd3;
        run_total = 8'd3 + {5'd0, view[2:0]};
        run_value = 4'd0;
      end
      5'd18: begin
        code_extra = 5'd7;
        run_total = 8'd11 + {1'b0, view[6:0]};
        run_value = 4'd0;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    lengths_error = 1'b0;
    if (code_fresh_q) begin
      emit = take;
      emit_value = run_value;
      emit_left = run_total - 8'd1;
      if (take && code_symbol == 5'd16 && !previous_valid_q) begin
        lengths_error = 1'b1;
      end
      if (take && ({1'b0, symbol_q} + {2'b00, run_total} > {1'b0, total_symbols})) begin
        lengths_error = 1'b1;
      end
    end else begin
      emit = run_q != 8'd0;
      emit_value = run_value_q;
      emit_left = run_q - 8'd1;
    end
    if (emit && symbol_q == 9'd256 && emit_value == 4'd0) begin
      lengths_error = 1'b1;
    end
    lengths_error = lengths_error && state_q[S_LENGTHS];
    emit = emit && state_q[S_LENGTHS];
  end

  // lengths go four to a word into the table store
  // The nibble is merged by mask and shift, because Yosys reads a part-select store with a variable base as a
  // negative shift that simulates as zero in its netlist.
  always_comb begin
    emit_pack = (pack_q & ~(16'hf << 4*symbol_q[1:0])) | (16'(emit_value) << 4*symbol_q[1:0]);
    emit_write = emit && !lengths_error && ((symbol_q[1:0] == 2'd3) || last_symbol);
  end

  // The length store write goes out a cycle late, so the code length decode stays off the SRAM
  // pins. Nothing else uses the port until the table is computed. Code length code lengths take
  // the same path, one to a word by symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_write_q <= 1'b0;
      pack_address_q <= 9'd0;
      pack_data_q <= 16'd0;
    end else if (state_q[S_CODE_LENGTHS]) begin
      pack_write_q <= take && !restart;
      pack_address_q <= CODE_STORE + {4'd0, code_length_order(code_length_index_q)};
      pack_data_q <= {13'd0, view[2:0]};
    end else begin
      pack_write_q <= emit_write && !restart;
      pack_address_q <= LENGTH_STORE + {2'd0, symbol_q[8:2]};
      pack_data_q <= emit_pack;
    end
  end

  // Code length code lengths come back two cycles after their read, and a length the header
  // did not give is zero.
  always_comb begin
    code_place_symbol = symbol_q[4:0] - 5'd2;
    code_place_length = entry_q[2:0];
    if (symbol_q < 9'd2 || code_length_position(code_place_symbol) >= code_length_count_q) begin
      code_place_length = 3'd0;
    end
  end

  // placement source
  always_comb begin
    place_litlen = symbol_q < litlen_symbols_q;
    place_symbol = place_litlen ? symbol_q : symbol_q - litlen_symbols_q;
    if (fixed_q) begin
      place_length = fixed_length(symbol_q);
    end else begin
      place_length = entry_q[4*symbol_q[1:0] +: 4];
    end
  end

  // code length counts, registered on their way to the table build
  always_comb begin
    count_load_fixed = 1'b0;
    count_bump = 1'b0;
    count_length = 4'd0;
    count_distance = 1'b0;
    count_compute = 1'b0;
    if (state_q[S_FIXED]) begin
      count_load_fixed = !fixed_loaded_q;
      count_compute = !fixed_loaded_q;
    end
    if (state_q[S_CODE_LENGTHS]) begin
      count_bump = take && (view[2:0] != 3'd0);
      count_length = {1'b0, view[2:0]};
      count_distance = 1'b1;
      count_compute = take && (code_length_index_q == code_length_count_q - 5'd1);
    end
    if (state_q[S_LENGTHS]) begin
      count_bump = emit && (emit_value != 4'd0) && !lengths_error;
      count_length = emit_value;
      count_distance = symbol_q >= litlen_symbols_q;
      count_compute = emit && !lengths_error && emit_left == 8'd0 && last_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_load_fixed_q <= 1'b0;
      count_bump_q <= 1'b0;
      count_length_q <= 4'd0;
      count_distance_q <= 1'b0;
      count_compute_q <= 1'b0;
    end else begin
      count_load_fixed_q <= count_load_fixed && !restart;
      count_bump_q <= count_bump && !restart;
      count_length_q <= count_length;
      count_distance_q <= count_distance;
      count_compute_q <= count_compute && !restart;
    end
  end

  // table build control
  always_comb begin
    table_clear = 1'b0;
    load_fixed = count_load_fixed_q;
    bump = count_bump_q;
    bump_place = 1'b0;
    bump_length = count_length_q;
    bump_distance = count_distance_q;
    bump_literal = 1'b0;
    code_length_place = 1'b0;
    compute_start = count_compute_q;
    if (state_q[S_DYNAMIC]) begin
      table_clear = take;
    end
    if (state_q[S_CODE_PLACE]) begin
      bump = code_place_length != 3'd0;
      bump_place = 1'b1;
      bump_length = {1'b0, code_place_length};
      bump_distance = 1'b1;
      code_length_place = bump;
    end
    if (state_q[S_PLACE]) begin
      bump = place_length != 4'd0;
      bump_place = 1'b1;
      bump_length = place_length;
      bump_distance = !place_litlen;
      bump_literal = bump && place_litlen && !symbol_q[8];
    end
  end

  // decode enable, from registers only
  always_comb begin
    loop_enable = 1'b0;
    if (state_q[S_LENGTHS]) begin
      if (code_fresh_q) begin
        loop_enable = !lengths_error && take && (emit_left == 8'd0) && !last_symbol;
      end else begin
        loop_enable = !lengths_error && (!emit || ((emit_left == 8'd0) && !last_symbol));
      end
    end
    if (state_q[S_LITLEN]) begin
      loop_enable = loop_credit && skip_done && !(distance_pending_q && entry_invalid);
    end
    if (state_q[S_DISTANCE]) begin
      loop_enable = entry_code;
    end
  end

  // decode errors and waits
  always_comb begin
    decode_error = 1'b0;
    hungry = 1'b0;
    if (state_q[S_LITLEN] && distance_pending_q && entry_invalid) begin
      decode_error = 1'b1;
    end
    if (state_q[S_DISTANCE] && !entry_code && !entry_end) begin
      decode_error = 1'b1;
    end
    if (loop_enable && loop_no_match && (state_q[S_LITLEN] || state_q[S_DISTANCE])) begin
      decode_error = 1'b1;
    end
    if (field_width != 5'd0 && !field_ready) begin
      hungry = 1'b1;
    end
    if (!skip_done) begin
      hungry = 1'b1;
    end
    if (loop_enable && !fire && !loop_no_match) begin
      hungry = 1'b1;
    end
  end

  // table store port
  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = loop_index;
    sram_write_data = pack_data_q;
    read_fire = 1'b0;
    if (pack_write_q) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = pack_address_q;
      sram_write_data = pack_data_q;
    end
    if (state_q[S_CODE_PLACE] && symbol_q < 9'd19) begin
      sram_enable = 1'b1;
      sram_address = CODE_STORE + symbol_q;
      read_fire = 1'b1;
    end
    if (state_q[S_PLACE_READ]) begin
      sram_enable = 1'b1;
      sram_address = LENGTH_STORE + {2'd0, symbol_q[8:2]};
      read_fire = 1'b1;
    end
    if (state_q[S_PLACE]) begin
      sram_enable = bump;
      sram_write = bump;
      sram_address = place_address;
      sram_write_data = place_litlen ? litlen_entry(place_symbol) : distance_entry(place_symbol[4:0]);
    end
    if (state_q[S_LITLEN] || state_q[S_DISTANCE]) begin
      sram_enable = 1'b1;
      read_fire = fire;
    end
  end

  // match fields
  assign length_mask = 5'(low_mask(entry_q[12:9]));
  assign distance_mask = low_mask(entry_q[12:9]);
  assign length_value = {1'b0, entry_q[7:0]} + 9'd3 + {4'd0, window_low[4:0] & length_mask};
  assign distance_value = distance_base(entry_q[4:0]) + {3'd0, window_low[12:0] & distance_mask};
  assign match_before = match_valid_q && (match_distance_q > out_bytes_q);
  assign match_error = match_before && strict_q;

  // Until a block start learns the member's bytes before it, keep the furthest reach before the start. An idle
  // decoder takes the count only at its next start, because its clock gate may be shut in the HALT cycle.
  assign match_reach = match_distance_q - out_bytes_q;
  assign reach_next = (match_before && !strict_q && (match_reach > reach_q)) ? match_reach : reach_q;
  assign prior_exceeded = (reach_q > prior_bytes) || (match_before && !strict_q && (match_reach > prior_bytes));
  assign prior_apply = prior_load && !strict_q && busy;

  // A successor starts only at a block end that a block follows, or at a member end. After the stream's end
  // no chunk starts at a block, and a member end there ends the lane's work.
  assign block_stop = at_stop && !final_q && !at_stream_end;
  assign member_stop = at_stop || at_stream_end;

  // The stop can move onto a block or member end that the decoder has already left. Take it there while the
  // decoder still waits for the next header.
  // The wait is judged on the header field alone: hungry also holds the decode loop's miss, which cannot occur in
  // these states. The stop goes out in the cycle after the waiting position meets it, from registered decisions,
  // to keep the bit reader's position off the command push. The decoder still stands at the boundary then, and
  // the truncation error is held off from the cycle in which the position meets the stop.
  assign header_hungry = (field_width != 5'd0 && !field_ready) || !skip_done;
  assign wait_stop_now = boundary_q && header_hungry &&
                         (state_q[S_MEMBER] ? member_stop : (state_q[S_BLOCK] && block_stop));
  assign wait_stop = boundary_q && (state_q[S_MEMBER] ? member_stop_q : (state_q[S_BLOCK] && block_stop_q));

  // A member header that does not parse fails at its first byte, so that the search covers a header overlapping it.
  // A distance is judged a cycle after its extra bits, when the next code may already be read, so its error
  // takes the position kept with the match.
  always_comb begin
    error_position = position;
    if (header_failed_q) begin
      error_position = position - POS_W'({header_index_q, 3'b000});
    end else if (error_code_q == ERR_DISTANCE) begin
      error_position = match_position_q;
    end
  end

  // commands from the sequence
  always_comb begin
    fsm_push = 1'b0;
    fsm_push_kind = CMD_LIT;
    fsm_push_payload = {32'd0, byte_value};
    if (state_q[S_STORED_DATA]) begin
      fsm_push = take;
    end
    if (state_q[S_BLOCK_END]) begin
      fsm_push = push_room && drop_empty;
      fsm_push_kind = CMD_BLOCK_END;
      fsm_push_payload = {4'd0, block_stop, position};
    end
    if (state_q[S_MEMBER_END]) begin
      fsm_push = push_room && drop_empty;
      fsm_push_kind = CMD_MEMBER_END;
      fsm_push_payload = {4'd0, member_stop, position};
    end

    // A stop taken while waiting goes out as an empty block end. After a member end it carries code 1, so that
    // the lane reports a member stop without closing the member twice.
    if (wait_stop) begin
      fsm_push = push_room && drop_empty;
      fsm_push_kind = CMD_BLOCK_END;
      fsm_push_payload = {3'd0, state_q[S_MEMBER], 1'b1, position};
    end
    if (state_q[S_ERROR]) begin
      fsm_push = push_room && !literal_read_q && drop_empty;
      fsm_push_kind = CMD_ERROR;
      fsm_push_payload = {error_code_q, 1'b0, error_position};
    end
  end

  // pick the error to report; a bad distance comes first, because its match is older than this step
  always_comb begin
    error_now = 1'b0;
    error_code_now = ERR_HEADER;
    if (header_error) begin
      error_now = 1'b1;
    end
    if (take && state_q[S_STORED_CHECK] && view != ~field_q) begin
      error_now = 1'b1;
      error_code_now = ERR_STORED_LENGTH;
    end
    if (take && state_q[S_BLOCK] && view[2:1] == 2'b11) begin
      error_now = 1'b1;
      error_code_now = ERR_BTYPE;
    end
    if (state_q[S_COMPUTE] && compute_done) begin
      error_code_now = ERR_CODE;
      if (compute_lengths_q) begin
        error_now = !distance_complete;
      end else begin
        error_now = !(litlen_complete || litlen_single) || !(distance_complete || distance_single || distance_empty);
      end
    end
    if (lengths_error) begin
      error_now = 1'b1;
      error_code_now = ERR_CODE;
    end
    if (hungry && exhausted && !state_q[S_ERROR] && !search_q && !wait_stop_now && !wait_stop) begin
      error_now = 1'b1;
      error_code_now = ERR_TRUNCATED;
    end
    if (decode_error) begin
      error_now = 1'b1;
      error_code_now = ERR_SYMBOL;
    end
    if (match_error) begin
      error_now = 1'b1;
      error_code_now = ERR_DISTANCE;
    end
  end

  // command queue writes
  always_comb begin
    push = 1'b0;
    push_entry = 43'd0;
    if (literal_ready_q) begin
      push = 1'b1;
      push_entry = {CMD_LIT, 32'd0, entry_q[7:0]};
    end else if (match_valid_q) begin
      push = !match_error;
      push_entry = {CMD_MATCH, 15'd0, match_distance_q, match_length_q};
    end else if (fsm_push) begin
      push = 1'b1;
      push_entry = {fsm_push_kind, fsm_push_payload};
    end
  end

  assign pop = cmd_valid && cmd_ready;

  // bytes since the start, saturating at the window size
  always_comb begin
    out_bytes_add = 9'd0;
    if (push && push_entry[42:40] == CMD_LIT) begin
      out_bytes_add = 9'd1;
    end else if (push && push_entry[42:40] == CMD_MATCH) begin
      out_bytes_add = match_length_q;
    end
    out_bytes_sum = {1'b0, out_bytes_q} + {8'd0, out_bytes_add};
    out_bytes_prior = {1'b0, out_bytes_sum} + {2'd0, prior_bytes};
  end

  // command queue storage
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[fifo_write_q] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
      out_bytes_q <= 16'd0;
      reach_q <= 16'd0;
      entry_q <= 16'd0;
      read_fire_q <= 1'b0;
      literal_read_q <= 1'b0;
      literal_ready_q <= 1'b0;
      match_valid_q <= 1'b0;
      match_distance_q <= 16'd0;
      match_position_q <= '0;
    end else if (restart) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
      out_bytes_q <= (prior_valid && (start_kind == START_BLOCK)) ? (prior_bytes[15] ? 16'd32768 : prior_bytes) : 16'd0;
      reach_q <= 16'd0;
      read_fire_q <= 1'b0;
      literal_read_q <= 1'b0;
      literal_ready_q <= 1'b0;
      match_valid_q <= 1'b0;
    end else begin
      if (push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 3'(push) - 3'(pop);
      reach_q <= reach_next;
      if (push && push_entry[42:40] == CMD_MEMBER_END) begin
        out_bytes_q <= 16'd0;
      end else if (prior_apply && (out_bytes_prior > 18'd32768)) begin
        out_bytes_q <= 16'd32768;
      end else if (prior_apply) begin
        out_bytes_q <= out_bytes_prior[15:0];
      end else if (out_bytes_sum > 17'd32768) begin
        out_bytes_q <= 16'd32768;
      end else begin
        out_bytes_q <= out_bytes_sum[15:0];
      end

      // symbol lookup pipeline
      read_fire_q <= read_fire;
      if (read_fire_q) begin
        entry_q <= sram_read_data;
      end
      literal_read_q <= fire && loop_literal && state_q[S_LITLEN] && !match_error;
      literal_ready_q <= literal_read_q && !match_error;

      // match stage
      match_valid_q <= 1'b0;
      if (state_q[S_LITLEN] && distance_pending_q && skip_done && !entry_invalid && !match_error) begin
        match_valid_q <= 1'b1;
        match_distance_q <= distance_value;
        match_position_q <= position;
      end
    end
  end

  // next state
  always_comb begin
    state_next = state_q;
    if (state_q[S_SKIP] && take && (skip_q[5:4] == 2'd0)) begin
      state_next = skip_to_block_q ? state_bit(S_BLOCK) : state_bit(S_MEMBER);
    end
    if (state_q[S_MEMBER] && take && header_index_q == 4'd9) begin
      state_next = flags_q[2] ? state_bit(S_EXTRA_LENGTH) : flags_q[3] ? state_bit(S_NAME) : flags_q[4] ? state_bit(S_COMMENT) : flags_q[1] ? state_bit(S_HEADER_CRC) : state_bit(S_BLOCK);
    end
    if (state_q[S_EXTRA_LENGTH] && take) begin
      if (view == 16'd0) begin
        state_next = flags_q[3] ? state_bit(S_NAME) : flags_q[4] ? state_bit(S_COMMENT) : flags_q[1] ? state_bit(S_HEADER_CRC) : state_bit(S_BLOCK);
      end else begin
        state_next = state_bit(S_EXTRA);
      end
    end
    if (state_q[S_EXTRA] && take && field_q == 16'd1) begin
      state_next = flags_q[3] ? state_bit(S_NAME) : flags_q[4] ? state_bit(S_COMMENT) : flags_q[1] ? state_bit(S_HEADER_CRC) : state_bit(S_BLOCK);
    end
    if (state_q[S_NAME] && take && byte_value == 8'd0) begin
      state_next = flags_q[4] ? state_bit(S_COMMENT) : flags_q[1] ? state_bit(S_HEADER_CRC) : state_bit(S_BLOCK);
    end
    if (state_q[S_COMMENT] && take && byte_value == 8'd0) begin
      state_next = flags_q[1] ? state_bit(S_HEADER_CRC) : state_bit(S_BLOCK);
    end
    if (state_q[S_HEADER_CRC] && take) begin
      state_next = state_bit(S_BLOCK);
    end
    if (state_q[S_BLOCK] && take) begin
      case (view[2:1])
        2'b00: state_next = state_bit(S_STORED_ALIGN);
        2'b01: state_next = state_bit(S_FIXED);
        default: state_next = state_bit(S_DYNAMIC);
      endcase
    end
    if (state_q[S_STORED_ALIGN] && take) begin
      state_next = state_bit(S_STORED_LENGTH);
    end
    if (state_q[S_STORED_LENGTH] && take) begin
      state_next = state_bit(S_STORED_CHECK);
    end
    if (state_q[S_STORED_CHECK] && take) begin
      state_next = (field_q == 16'd0) ? state_bit(S_BLOCK_END) : state_bit(S_STORED_DATA);
    end
    if (state_q[S_STORED_DATA] && take && field_q == 16'd1) begin
      state_next = state_bit(S_BLOCK_END);
    end
    if (state_q[S_FIXED]) begin
      state_next = fixed_loaded_q ? state_bit(S_LITLEN) : state_bit(S_COMPUTE);
    end
    if (state_q[S_DYNAMIC] && take) begin
      state_next = state_bit(S_CODE_LENGTHS);
    end
    if (state_q[S_CODE_LENGTHS] && count_compute) begin
      state_next = state_bit(S_COMPUTE);
    end
    if (state_q[S_COMPUTE] && compute_done) begin
      if (compute_lengths_q) begin
        state_next = state_bit(S_CODE_PLACE);
      end else begin
        state_next = fixed_q ? state_bit(S_PLACE) : state_bit(S_PLACE_READ);
      end
    end
    if (state_q[S_CODE_PLACE] && symbol_q == 9'd20) begin
      state_next = state_bit(S_LENGTHS);
    end
    if (state_q[S_LENGTHS] && count_compute) begin
      state_next = state_bit(S_COMPUTE);
    end
    if (state_q[S_PLACE_READ]) begin
      state_next = state_bit(S_PLACE_WAIT);
    end
    if (state_q[S_PLACE_WAIT]) begin
      state_next = state_bit(S_PLACE);
    end
    if (state_q[S_PLACE]) begin
      if (last_symbol) begin
        state_next = state_bit(S_LITLEN);
      end else if (!fixed_q && symbol_q[1:0] == 2'd3) begin
        state_next = state_bit(S_PLACE_READ);
      end
    end
    if (state_q[S_LITLEN] && fire && !loop_literal) begin
      state_next = state_bit(S_LENGTH_WAIT);
    end
    if (state_q[S_LENGTH_WAIT]) begin
      state_next = state_bit(S_DISTANCE);
    end
    if (state_q[S_DISTANCE]) begin
      if (entry_end) begin
        state_next = state_bit(S_BLOCK_END);
      end else if (fire) begin
        state_next = state_bit(S_DISTANCE_WAIT);
      end
    end
    if (state_q[S_DISTANCE_WAIT]) begin
      state_next = state_bit(S_LITLEN);
    end
    if (state_q[S_BLOCK_END] && fsm_push) begin
      state_next = block_stop ? state_bit(S_IDLE) : final_q ? state_bit(S_TRAILER_ALIGN) : state_bit(S_BLOCK);
    end
    if (state_q[S_TRAILER_ALIGN] && take) begin
      state_next = state_bit(S_TRAILER);
    end
    if (state_q[S_TRAILER] && take && trailer_index_q == 2'd3) begin
      state_next = state_bit(S_MEMBER_END);
    end
    if (state_q[S_MEMBER_END] && fsm_push) begin
      state_next = member_stop ? state_bit(S_IDLE) : state_bit(S_MEMBER);
    end
    if (wait_stop && fsm_push) begin
      state_next = state_bit(S_IDLE);
    end
    if (state_q[S_ERROR] && fsm_push) begin
      state_next = state_bit(S_IDLE);
    end

    // any error ends the run
    if (error_now && !state_q[S_IDLE]) begin
      state_next = state_bit(S_ERROR);
    end
    if (search_end) begin
      state_next = state_bit(S_IDLE);
    end
  end

  // decoder sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= state_bit(S_IDLE);
      strict_q <= 1'b0;
      skip_q <= 6'd0;
      skip_to_block_q <= 1'b0;
      header_index_q <= 4'd0;
      search_q <= 1'b0;
      flags_q <= 4'd0;
      field_q <= 16'd0;
      final_q <= 1'b0;
      fixed_loaded_q <= 1'b0;
      fixed_q <= 1'b0;
      compute_lengths_q <= 1'b0;
      litlen_symbols_q <= 9'd0;
      distance_symbols_q <= 6'd0;
      code_length_count_q <= 5'd0;
      code_length_index_q <= 5'd0;
      symbol_q <= 9'd0;
      run_q <= 8'd0;
      run_value_q <= 4'd0;
      previous_q <= 4'd0;
      previous_valid_q <= 1'b0;
      code_index_q <= 5'd0;
      code_fresh_q <= 1'b0;
      pack_q <= 16'd0;
      skip_pending_q <= 1'b0;
      distance_pending_q <= 1'b0;
      match_length_q <= 9'd0;
      error_code_q <= 4'd0;
      crc_q <= 32'd0;
      isize_q <= 32'd0;
      trailer_index_q <= 2'd0;
      header_failed_q <= 1'b0;
      boundary_q <= 1'b0;
      member_stop_q <= 1'b0;
      block_stop_q <= 1'b0;
    end else if (restart) begin
      state_q <= start ? state_bit(S_SKIP) : state_bit(S_IDLE);
      strict_q <= (start_kind != START_BLOCK) || prior_valid;
      skip_q <= start_search ? {{1'b0, start_pos[4:3]} + {2'd0, search_next_byte}, 3'd0} : {1'b0, start_pos[4:0]};
      skip_to_block_q <= start_kind == START_BLOCK;
      header_index_q <= 4'd0;
      search_q <= start && start_search;
      skip_pending_q <= 1'b0;
      distance_pending_q <= 1'b0;
      header_failed_q <= 1'b0;
      boundary_q <= 1'b0;
      member_stop_q <= 1'b0;
      block_stop_q <= 1'b0;
    end else begin
      state_q <= state_next;

      // no bit read since the last block or member end
      if (state_q[S_BLOCK_END] || state_q[S_MEMBER_END]) begin
        boundary_q <= 1'b1;
      end else if (take) begin
        boundary_q <= 1'b0;
      end
      if (!state_q[S_IDLE]) begin
        member_stop_q <= boundary_q && header_hungry && member_stop;
        block_stop_q <= boundary_q && header_hungry && block_stop;
      end

      // check every later distance once the member's bytes before the start are known
      if (prior_apply) begin
        strict_q <= 1'b1;
      end

      // header fields
      if (state_q[S_SKIP] && take) begin
        skip_q <= skip_q - {1'b0, field_width};
      end
      if (state_q[S_MEMBER] && take) begin
        header_index_q <= search_q ? search_index : header_index_q + 4'd1;
        if (header_index_q == 4'd3) begin
          flags_q <= byte_value[4:1];
        end
      end

      // a search ends at a whole header test or with no header before the stop
      if ((state_q[S_MEMBER] && take && (search_index == 4'd4)) || search_end) begin
        search_q <= 1'b0;
      end
      if ((state_q[S_EXTRA_LENGTH] || state_q[S_STORED_LENGTH]) && take) begin
        field_q <= view;
      end
      if ((state_q[S_EXTRA] || state_q[S_STORED_DATA]) && take) begin
        field_q <= field_q - 16'd1;
      end
      if (state_q[S_BLOCK] && take) begin
        final_q <= view[0];
      end

      // block header
      if (state_q[S_FIXED] && !fixed_loaded_q) begin
        fixed_q <= 1'b1;
        compute_lengths_q <= 1'b0;
        litlen_symbols_q <= 9'd288;
        distance_symbols_q <= 6'd32;
      end
      if (state_q[S_DYNAMIC] && take) begin
        fixed_loaded_q <= 1'b0;
        fixed_q <= 1'b0;
        litlen_symbols_q <= 9'd257 + {4'd0, view[4:0]};
        distance_symbols_q <= 6'd1 + {1'b0, view[9:5]};
        code_length_count_q <= 5'd4 + {1'b0, view[13:10]};
        code_length_index_q <= 5'd0;
        end
      if (state_q[S_CODE_LENGTHS] && take) begin
        code_length_index_q <= code_length_index_q + 5'd1;
        if (count_compute) begin
          compute_lengths_q <= 1'b1;
        end
      end
      if (state_q[S_COMPUTE] && compute_done) begin
        symbol_q <= 9'd0;
      end

      // code length code into the flop table
      if (state_q[S_CODE_PLACE]) begin
        symbol_q <= symbol_q + 9'd1;
        if (symbol_q == 9'd20) begin
          symbol_q <= 9'd0;
          run_q <= 8'd0;
          code_fresh_q <= 1'b0;
          previous_valid_q <= 1'b0;
          pack_q <= 16'd0;
        end
      end

      // code lengths of both codes
      if (state_q[S_LENGTHS]) begin
        if (emit) begin
          symbol_q <= symbol_q + 9'd1;
          previous_q <= emit_value;
          previous_valid_q <= 1'b1;
          pack_q <= emit_write ? 16'd0 : emit_pack;
          run_q <= emit_left;
          run_value_q <= emit_value;
          code_fresh_q <= 1'b0;
        end
        if (fire) begin
          code_index_q <= loop_index[4:0];
          code_fresh_q <= 1'b1;
        end
        if (count_compute) begin
          compute_lengths_q <= 1'b0;
        end
      end

      // symbol placement
      if (state_q[S_PLACE]) begin
        symbol_q <= symbol_q + 9'd1;
        if (last_symbol) begin
          fixed_loaded_q <= fixed_q;
        end
      end

      // extra bits ahead of the distance code and of the next symbol
      if (state_q[S_LENGTH_WAIT] || state_q[S_DISTANCE_WAIT]) begin
        skip_pending_q <= 1'b1;
      end else if (skip_done) begin
        skip_pending_q <= 1'b0;
      end
      if (state_q[S_DISTANCE] && skip_pending_q && skip_done) begin
        match_length_q <= length_value;
      end
      if (state_q[S_DISTANCE_WAIT]) begin
        distance_pending_q <= 1'b1;
      end else if (state_q[S_LITLEN] && skip_done) begin
        distance_pending_q <= 1'b0;
      end

      // trailer
      if (state_q[S_TRAILER_ALIGN] && take) begin
        trailer_index_q <= 2'd0;
      end
      if (state_q[S_TRAILER] && take) begin
        trailer_index_q <= trailer_index_q + 2'd1;
        case (trailer_index_q)
          2'd0: crc_q[15:0] <= view;
          2'd1: crc_q[31:16] <= view;
          2'd2: isize_q[15:0] <= view;
          default: isize_q[31:16] <= view;
        endcase
      end
      if (state_q[S_MEMBER_END] && fsm_push) begin
        header_index_q <= 4'd0;
        strict_q <= 1'b1;
      end

      // any error ends the run
      if (error_now && !state_q[S_IDLE]) begin
        error_code_q <= error_code_now;
        header_failed_q <= state_q[S_MEMBER];
        skip_pending_q <= 1'b0;
        distance_pending_q <= 1'b0;
      end
    end
  end

  // command outputs
  logic [42:0] head;

  assign head = fifo_q[fifo_read_q];
  assign cmd_valid = fifo_count_q != 3'd0;
  assign cmd_kind = head[42:40];
  assign cmd_lit = head[7:0];
  assign cmd_len = head[8:0];
  assign cmd_dist = head[24:9];
  assign cmd_pos = head[POS_W-1:0];
  assign cmd_stop = head[35];
  assign cmd_code = head[39:36];
  assign cmd_crc = crc_q;
  assign cmd_isize = isize_q;

  // status
  assign busy = !state_q[S_IDLE] || (fifo_count_q != 3'd0);
  assign table_busy = compute_busy;
  assign searching = search_q;
  assign pos = position;

endmodule
