// Lane decoder front end

module infl_decoder
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start_valid,
  input  logic [1:0]              start_kind,
  input  logic [POS_W-1:0]        start_pos,
  input  logic                    abort,
  input  logic                    stop_valid,
  input  logic [POS_W-1:0]        stop_pos,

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
  output logic                    cmd_final,
  output logic [31:0]             cmd_crc,
  output logic [31:0]             cmd_isize,
  output logic [3:0]              cmd_code,

  output logic                    busy,
  output logic [POS_W-1:0]        pos,
  output logic                    waiting_word
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_SKIP,
    S_MEMBER,
    S_EXTRA_LENGTH,
    S_EXTRA,
    S_NAME,
    S_COMMENT,
    S_HEADER_CRC,
    S_BLOCK,
    S_STORED_ALIGN,
    S_STORED_LENGTH,
    S_STORED_CHECK,
    S_STORED_DATA,
    S_FIXED,
    S_DYNAMIC,
    S_CODE_LENGTHS,
    S_COMPUTE,
    S_CODE_PLACE,
    S_LENGTHS,
    S_PLACE_READ,
    S_PLACE_WAIT,
    S_PLACE,
    S_LITLEN,
    S_LENGTH_WAIT,
    S_DISTANCE,
    S_DISTANCE_WAIT,
    S_BLOCK_END,
    S_TRAILER_ALIGN,
    S_TRAILER,
    S_MEMBER_END,
    S_ERROR
  } state_t;

  localparam int FIFO_DEPTH = 4;
  localparam logic [8:0] LENGTH_STORE = 9'd320;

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
      return {ENTRY_CODE, 1'b0, code[10:8], 2'b00, code[7:0]};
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

  state_t            state_q;
  logic              strict_q;
  logic [4:0]        skip_q;
  logic              skip_to_block_q;
  logic [3:0]        header_index_q;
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
  logic [18:0][2:0]  code_length_q;
  logic [8:0]        symbol_q;
  logic [7:0]        run_q;
  logic [3:0]        run_value_q;
  logic [3:0]        previous_q;
  logic              previous_valid_q;
  logic [4:0]        code_symbol_q;
  logic              code_fresh_q;
  logic [15:0]       pack_q;
  logic [15:0]       entry_q;
  logic              read_fire_q;
  logic              literal_read_q;
  logic              literal_ready_q;
  logic              distance_pending_q;
  logic              match_valid_q;
  logic [8:0]        match_length_q;
  logic [15:0]       match_distance_q;
  logic [15:0]       out_bytes_q;
  logic [3:0]        error_code_q;
  logic [31:0]       crc_q;
  logic [31:0]       isize_q;
  logic [1:0]        trailer_index_q;

  // command queue
  logic [42:0]       fifo_q [FIFO_DEPTH];
  logic [1:0]        fifo_write_q;
  logic [1:0]        fifo_read_q;
  logic [2:0]        fifo_count_q;

  logic              start;
  logic              restart;

  logic [63:0]       window;
  logic [6:0]        window_count;
  logic [POS_W-1:0]  position;

  logic [4:0]        pre;
  logic              commit;
  logic              loop_enable;
  logic              use_distance;
  logic              hungry;
  logic [6:0]        available;
  logic [15:1]       length_fits;
  logic [14:0]       loop_bits;
  logic [15:1]       length_onehot;
  logic [8:0]        loop_index;
  logic              loop_literal;
  logic              loop_no_match;
  logic [15:1]       take_length;
  logic              fire;

  logic              sram_enable;
  logic              sram_write;
  logic [8:0]        sram_address;
  logic [15:0]       sram_write_data;
  logic [15:0]       sram_read_data;
  logic              read_fire;

  logic              table_clear;
  logic              load_fixed;
  logic              bump;
  logic [3:0]        bump_length;
  logic              bump_distance;
  logic              bump_nonliteral;
  logic [8:0]        place_address;
  logic              code_length_place;
  logic [4:0]        code_length_symbol;
  logic              compute_start;
  logic              compute_done;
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

  logic              error_now;
  logic [3:0]        error_code_now;
  logic              match_error;
  logic              at_stop;
  logic [2:0]        align;
  logic [7:0]        byte_value;
  logic [8:0]        total_symbols;
  logic              last_symbol;

  logic [4:0]        code_extra;
  logic [7:0]        run_total;
  logic [3:0]        run_value;
  logic              emit;
  logic [3:0]        emit_value;
  logic [7:0]        emit_left;
  logic              emit_write;
  logic [15:0]       emit_pack;

  logic [3:0]        place_length;
  logic              place_litlen;
  logic [8:0]        place_symbol;

  logic [4:0]        length_mask;
  logic [12:0]       distance_mask;
  logic [8:0]        length_value;
  logic [15:0]       distance_value;
  logic [16:0]       out_bytes_sum;
  logic [8:0]        out_bytes_add;

  assign start = start_valid;
  assign restart = start_valid || abort;

  infl_bit_reader u_bit_reader (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_pos(start_pos),
    .abort(abort),
    .fetch(state_q != S_IDLE),
    .take_count(pre),
    .take_length(take_length),
    .take_commit(commit),
    .hungry(hungry),
    .window(window),
    .window_count(window_count),
    .position(position),
    .waiting_word(waiting_word),
    .req_valid(req_valid),
    .req_index(req_index),
    .req_ready(req_ready),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // window after the fixed part of this step
  assign loop_bits = 15'(window[29:0] >> pre[3:0]);
  assign available = window_count - {2'b00, pre};

  always_comb begin
    for (int l = 1; l <= 15; l++) begin
      length_fits[l] = (window_count >= {2'b00, pre}) && (available >= 7'(l));
    end
  end

  infl_decode_loop u_decode_loop (
    .bits(loop_bits),
    .use_distance(use_distance),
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

  // decoded lengths only move the window when all their bits are present
  assign take_length = length_onehot & length_fits & {15{loop_enable}};
  assign fire = |take_length;

  infl_table_build u_table_build (
    .clk(clk),
    .rst_n(rst_n),
    .clear(table_clear),
    .load_fixed(load_fixed),
    .bump(bump),
    .bump_length(bump_length),
    .bump_distance(bump_distance),
    .bump_nonliteral(bump_nonliteral),
    .place_address(place_address),
    .code_length_place(code_length_place),
    .code_length_symbol(code_length_symbol),
    .compute_start(compute_start),
    .compute_done(compute_done),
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
  assign byte_value = window[7:0];
  assign total_symbols = litlen_symbols_q + {3'd0, distance_symbols_q};
  assign last_symbol = (symbol_q == total_symbols - 9'd1);
  assign at_stop = stop_valid && (position == stop_pos);
  assign loop_credit = ({1'b0, fifo_count_q} + 4'(literal_read_q) + 4'(literal_ready_q) + 4'(match_valid_q) + 4'(distance_pending_q)) < 4'(FIFO_DEPTH);
  assign push_room = (fifo_count_q < 3'(FIFO_DEPTH)) && !literal_ready_q && !match_valid_q;

  // code length symbol runs
  always_comb begin
    code_extra = 5'd0;
    run_total = 8'd1;
    run_value = code_symbol_q[3:0];
    case (code_symbol_q)
      5'd16: begin
        code_extra = 5'd2;
        run_total = 8'd3 + {6'd0, window[1:0]};
        run_value = previous_q;
      end
      5'd17: begin
        code_extra = 5'd3;
        run_total = 8'd3 + {5'd0, window[2:0]};
        run_value = 4'd0;
      end
      5'd18: begin
        code_extra = 5'd7;
        run_total = 8'd11 + {1'b0, window[6:0]};
        run_value = 4'd0;
      end
      default: begin
      end
    endcase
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

  // match fields
  assign length_mask = 5'(low_mask({1'b0, entry_q[12:10]}));
  assign distance_mask = low_mask(entry_q[12:9]);
  assign length_value = {1'b0, entry_q[7:0]} + 9'd3 + {4'd0, window[4:0] & length_mask};
  assign distance_value = distance_base(entry_q[4:0]) + {3'd0, window[12:0] & distance_mask};
  assign match_error = match_valid_q && strict_q && (match_distance_q > out_bytes_q);

  // step control
  always_comb begin
    pre = 5'd0;
    commit = 1'b0;
    loop_enable = 1'b0;
    use_distance = 1'b0;
    hungry = 1'b0;
    error_now = 1'b0;
    error_code_now = ERR_HEADER;
    fsm_push = 1'b0;
    fsm_push_kind = CMD_LIT;
    fsm_push_payload = 40'd0;
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = loop_index;
    sram_write_data = 16'd0;
    read_fire = 1'b0;
    table_clear = 1'b0;
    load_fixed = 1'b0;
    bump = 1'b0;
    bump_length = 4'd0;
    bump_distance = 1'b0;
    bump_nonliteral = 1'b0;
    code_length_place = 1'b0;
    code_length_symbol = symbol_q[4:0];
    compute_start = 1'b0;
    emit = 1'b0;
    emit_value = 4'd0;
    emit_left = 8'd0;
    emit_write = 1'b0;
    emit_pack = pack_q;

    case (state_q)
      S_SKIP: begin
        pre = skip_q;
        commit = window_count >= {2'b00, skip_q};
        hungry = !commit;
      end

      S_MEMBER, S_EXTRA, S_NAME, S_COMMENT: begin
        pre = 5'd8;
        commit = window_count >= 7'd8;
        hungry = !commit;
        if (commit && state_q == S_MEMBER) begin
          if ((header_index_q == 4'd0 && byte_value != 8'h1f) || (header_index_q == 4'd1 && byte_value != 8'h8b) || (header_index_q == 4'd2 && byte_value != 8'h08) || (header_index_q == 4'd3 && byte_value[7:5] != 3'd0)) begin
            error_now = 1'b1;
            error_code_now = ERR_HEADER;
          end
        end
      end

      S_EXTRA_LENGTH, S_HEADER_CRC, S_STORED_LENGTH, S_STORED_CHECK, S_TRAILER: begin
        pre = 5'd16;
        commit = window_count >= 7'd16;
        hungry = !commit;
        if (commit && state_q == S_STORED_CHECK && window[15:0] != ~field_q) begin
          error_now = 1'b1;
          error_code_now = ERR_STORED_LENGTH;
        end
      end

      S_BLOCK: begin
        pre = 5'd3;
        commit = window_count >= 7'd3;
        hungry = !commit;
        if (commit && window[2:1] == 2'b11) begin
          error_now = 1'b1;
          error_code_now = ERR_BTYPE;
        end
      end

      S_STORED_ALIGN: begin
        pre = {2'b00, align};
        commit = window_count >= {4'd0, align};
        hungry = !commit;
      end

      S_TRAILER_ALIGN: begin
        pre = {2'b00, align};
        commit = (window_count >= {4'd0, align}) && (fifo_count_q == 3'd0);
        hungry = !(window_count >= {4'd0, align});
      end

      S_STORED_DATA: begin
        pre = 5'd8;
        commit = (window_count >= 7'd8) && push_room;
        hungry = !(window_count >= 7'd8);
        fsm_push = commit;
        fsm_push_kind = CMD_LIT;
        fsm_push_payload = {32'd0, byte_value};
      end

      S_FIXED: begin
        load_fixed = !fixed_loaded_q;
        compute_start = !fixed_loaded_q;
      end

      S_DYNAMIC: begin
        pre = 5'd14;
        commit = window_count >= 7'd14;
        hungry = !commit;
        table_clear = commit;
        if (commit && (window[4:0] > 5'd29 || window[9:5] > 5'd29)) begin
          error_now = 1'b1;
          error_code_now = ERR_HEADER;
        end
      end

      S_CODE_LENGTHS: begin
        pre = 5'd3;
        commit = window_count >= 7'd3;
        hungry = !commit;
        bump = commit && (window[2:0] != 3'd0);
        bump_length = {1'b0, window[2:0]};
        compute_start = commit && (code_length_index_q == code_length_count_q - 5'd1);
      end

      S_COMPUTE: begin
        if (compute_done) begin
          if (compute_lengths_q) begin
            error_now = !litlen_complete;
          end else begin
            error_now = !(litlen_complete || litlen_single) || !(distance_complete || distance_single || distance_empty);
          end
          error_code_now = ERR_CODE;
        end
      end

      S_CODE_PLACE: begin
        bump = code_length_q[symbol_q[4:0]] != 3'd0;
        bump_length = {1'b0, code_length_q[symbol_q[4:0]]};
        code_length_place = bump;
        table_clear = symbol_q == 9'd18;
      end

      S_LENGTHS: begin
        if (code_fresh_q) begin
          pre = code_extra;
          commit = window_count >= {2'b00, code_extra};
          emit = commit;
          emit_value = run_value;
          emit_left = run_total - 8'd1;
          if (commit && code_symbol_q == 5'd16 && !previous_valid_q) begin
            error_now = 1'b1;
          end
          if (commit && ({1'b0, symbol_q} + {2'b00, run_total} > {1'b0, total_symbols})) begin
            error_now = 1'b1;
          end
        end else begin
          commit = 1'b1;
          emit = run_q != 8'd0;
          emit_value = run_value_q;
          emit_left = run_q - 8'd1;
        end
        error_code_now = ERR_CODE;
        if (emit && symbol_q == 9'd256 && emit_value == 4'd0) begin
          error_now = 1'b1;
        end
        hungry = code_fresh_q && !commit;

        // lengths go to the histogram and, four to a word, to the table store
        bump = emit && (emit_value != 4'd0) && !error_now;
        bump_length = emit_value;
        bump_distance = symbol_q >= litlen_symbols_q;
        bump_nonliteral = (symbol_q >= 9'd256) && (symbol_q < litlen_symbols_q);
        emit_pack = pack_q;
        emit_pack[4*symbol_q[1:0] +: 4] = emit_value;
        emit_write = emit && !error_now && ((symbol_q[1:0] == 2'd3) || last_symbol);
        sram_enable = emit_write;
        sram_write = emit_write;
        sram_address = LENGTH_STORE + {2'd0, symbol_q[8:2]};
        sram_write_data = emit_pack;

        // decode the next symbol once the run is out
        if (code_fresh_q) begin
          loop_enable = !error_now && commit && (emit_left == 8'd0) && !last_symbol;
        end else begin
          loop_enable = !error_now && (!emit || ((emit_left == 8'd0) && !last_symbol));
        end
        compute_start = emit && !error_now && emit_left == 8'd0 && last_symbol;
      end

      S_PLACE_READ: begin
        sram_enable = 1'b1;
        sram_address = LENGTH_STORE + {2'd0, symbol_q[8:2]};
        read_fire = 1'b1;
      end

      S_PLACE: begin
        bump = place_length != 4'd0;
        bump_length = place_length;
        bump_distance = !place_litlen;
        sram_enable = bump;
        sram_write = bump;
        sram_address = place_address;
        sram_write_data = place_litlen ? litlen_entry(place_symbol) : distance_entry(place_symbol[4:0]);
      end

      S_LITLEN: begin
        sram_enable = 1'b1;
        if (distance_pending_q) begin
          pre = {1'b0, entry_q[12:9]};
          commit = (window_count >= {3'd0, entry_q[12:9]}) && (entry_q[15:14] != ENTRY_INVALID);
          loop_enable = commit && loop_credit;
          hungry = !(window_count >= {3'd0, entry_q[12:9]});
          if (entry_q[15:14] == ENTRY_INVALID) begin
            error_now = 1'b1;
            error_code_now = ERR_SYMBOL;
          end
        end else begin
          loop_enable = loop_credit;
          commit = fire;
        end
        if (loop_enable && loop_no_match) begin
          error_now = 1'b1;
          error_code_now = ERR_SYMBOL;
        end
        read_fire = fire;
        if (loop_enable && !fire && !loop_no_match) begin
          hungry = 1'b1;
        end
      end

      S_DISTANCE: begin
        use_distance = 1'b1;
        sram_enable = 1'b1;
        if (entry_q[15:14] == ENTRY_CODE) begin
          pre = {2'b00, entry_q[12:10]};
          loop_enable = window_count >= {4'd0, entry_q[12:10]};
          commit = fire;
          read_fire = fire;
          if (loop_enable && loop_no_match) begin
            error_now = 1'b1;
            error_code_now = ERR_SYMBOL;
          end
          hungry = !fire && !loop_no_match;
        end else if (entry_q[15:14] != ENTRY_END) begin
          error_now = 1'b1;
          error_code_now = ERR_SYMBOL;
        end
      end

      S_BLOCK_END: begin
        fsm_push = push_room;
        fsm_push_kind = CMD_BLOCK_END;
        fsm_push_payload = {4'd0, final_q, position};
      end

      S_MEMBER_END: begin
        fsm_push = push_room;
        fsm_push_kind = CMD_MEMBER_END;
        fsm_push_payload = {5'd0, position};
      end

      S_ERROR: begin
        fsm_push = push_room && !literal_read_q;
        fsm_push_kind = CMD_ERROR;
        fsm_push_payload = {error_code_q, 1'b0, position};
      end

      default: begin
      end
    endcase

    // report a bad distance first, because its match is older than this step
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
      entry_q <= 16'd0;
      read_fire_q <= 1'b0;
      literal_read_q <= 1'b0;
      literal_ready_q <= 1'b0;
      match_valid_q <= 1'b0;
      match_distance_q <= 16'd0;
    end else if (restart) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
      out_bytes_q <= 16'd0;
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
      if (push && push_entry[42:40] == CMD_MEMBER_END) begin
        out_bytes_q <= 16'd0;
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
      literal_read_q <= fire && loop_literal && (state_q == S_LITLEN) && !match_error;
      literal_ready_q <= literal_read_q && !match_error;

      // match stage
      match_valid_q <= 1'b0;
      if (state_q == S_LITLEN && distance_pending_q && commit && !match_error) begin
        match_valid_q <= 1'b1;
        match_distance_q <= distance_value;
      end
    end
  end

  // decoder sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      strict_q <= 1'b0;
      skip_q <= 5'd0;
      skip_to_block_q <= 1'b0;
      header_index_q <= 4'd0;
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
      code_length_q <= '0;
      symbol_q <= 9'd0;
      run_q <= 8'd0;
      run_value_q <= 4'd0;
      previous_q <= 4'd0;
      previous_valid_q <= 1'b0;
      code_symbol_q <= 5'd0;
      code_fresh_q <= 1'b0;
      pack_q <= 16'd0;
      distance_pending_q <= 1'b0;
      match_length_q <= 9'd0;
      error_code_q <= 4'd0;
      crc_q <= 32'd0;
      isize_q <= 32'd0;
      trailer_index_q <= 2'd0;
    end else if (restart) begin
      state_q <= start ? S_SKIP : S_IDLE;
      strict_q <= start_kind != START_BLOCK;
      skip_q <= start_pos[4:0];
      skip_to_block_q <= start_kind == START_BLOCK;
      header_index_q <= 4'd0;
      distance_pending_q <= 1'b0;
    end else begin
      case (state_q)
        S_SKIP: begin
          if (commit) begin
            state_q <= skip_to_block_q ? S_BLOCK : S_MEMBER;
          end
        end

        S_MEMBER: begin
          if (commit) begin
            header_index_q <= header_index_q + 4'd1;
            if (header_index_q == 4'd3) begin
              flags_q <= byte_value[4:1];
            end
            if (header_index_q == 4'd9) begin
              state_q <= flags_q[2] ? S_EXTRA_LENGTH : flags_q[3] ? S_NAME : flags_q[4] ? S_COMMENT : flags_q[1] ? S_HEADER_CRC : S_BLOCK;
            end
          end
        end

        S_EXTRA_LENGTH: begin
          if (commit) begin
            field_q <= window[15:0];
            if (window[15:0] == 16'd0) begin
              state_q <= flags_q[3] ? S_NAME : flags_q[4] ? S_COMMENT : flags_q[1] ? S_HEADER_CRC : S_BLOCK;
            end else begin
              state_q <= S_EXTRA;
            end
          end
        end

        S_EXTRA: begin
          if (commit) begin
            field_q <= field_q - 16'd1;
            if (field_q == 16'd1) begin
              state_q <= flags_q[3] ? S_NAME : flags_q[4] ? S_COMMENT : flags_q[1] ? S_HEADER_CRC : S_BLOCK;
            end
          end
        end

        S_NAME: begin
          if (commit && byte_value == 8'd0) begin
            state_q <= flags_q[4] ? S_COMMENT : flags_q[1] ? S_HEADER_CRC : S_BLOCK;
          end
        end

        S_COMMENT: begin
          if (commit && byte_value == 8'd0) begin
            state_q <= flags_q[1] ? S_HEADER_CRC : S_BLOCK;
          end
        end

        S_HEADER_CRC: begin
          if (commit) begin
            state_q <= S_BLOCK;
          end
        end

        S_BLOCK: begin
          if (commit) begin
            final_q <= window[0];
            case (window[2:1])
              2'b00: state_q <= S_STORED_ALIGN;
              2'b01: state_q <= S_FIXED;
              default: state_q <= S_DYNAMIC;
            endcase
          end
        end

        S_STORED_ALIGN: begin
          if (commit) begin
            state_q <= S_STORED_LENGTH;
          end
        end

        S_STORED_LENGTH: begin
          if (commit) begin
            field_q <= window[15:0];
            state_q <= S_STORED_CHECK;
          end
        end

        S_STORED_CHECK: begin
          if (commit) begin
            state_q <= (field_q == 16'd0) ? S_BLOCK_END : S_STORED_DATA;
          end
        end

        S_STORED_DATA: begin
          if (commit) begin
            field_q <= field_q - 16'd1;
            if (field_q == 16'd1) begin
              state_q <= S_BLOCK_END;
            end
          end
        end

        S_FIXED: begin
          if (fixed_loaded_q) begin
            state_q <= S_LITLEN;
          end else begin
            fixed_q <= 1'b1;
            compute_lengths_q <= 1'b0;
            litlen_symbols_q <= 9'd288;
            distance_symbols_q <= 6'd32;
            state_q <= S_COMPUTE;
          end
        end

        S_DYNAMIC: begin
          if (commit) begin
            fixed_loaded_q <= 1'b0;
            fixed_q <= 1'b0;
            litlen_symbols_q <= 9'd257 + {4'd0, window[4:0]};
            distance_symbols_q <= 6'd1 + {1'b0, window[9:5]};
            code_length_count_q <= 5'd4 + {1'b0, window[13:10]};
            code_length_index_q <= 5'd0;
            code_length_q <= '0;
            state_q <= S_CODE_LENGTHS;
          end
        end

        S_CODE_LENGTHS: begin
          if (commit) begin
            for (int i = 0; i < 19; i++) begin
              if (code_length_order(code_length_index_q) == 5'(i)) begin
                code_length_q[i] <= window[2:0];
              end
            end
            code_length_index_q <= code_length_index_q + 5'd1;
            if (compute_start) begin
              compute_lengths_q <= 1'b1;
              state_q <= S_COMPUTE;
            end
          end
        end

        S_COMPUTE: begin
          if (compute_done) begin
            symbol_q <= 9'd0;
            if (compute_lengths_q) begin
              state_q <= S_CODE_PLACE;
            end else begin
              state_q <= fixed_q ? S_PLACE : S_PLACE_READ;
            end
          end
        end

        S_CODE_PLACE: begin
          symbol_q <= symbol_q + 9'd1;
          if (symbol_q == 9'd18) begin
            symbol_q <= 9'd0;
            run_q <= 8'd0;
            code_fresh_q <= 1'b0;
            previous_valid_q <= 1'b0;
            pack_q <= 16'd0;
            state_q <= S_LENGTHS;
          end
        end

        S_LENGTHS: begin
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
            code_symbol_q <= code_length_table[loop_index[4:0]];
            code_fresh_q <= 1'b1;
          end
          if (compute_start) begin
            compute_lengths_q <= 1'b0;
            state_q <= S_COMPUTE;
          end
        end

        S_PLACE_READ: begin
          state_q <= S_PLACE_WAIT;
        end

        S_PLACE_WAIT: begin
          state_q <= S_PLACE;
        end

        S_PLACE: begin
          symbol_q <= symbol_q + 9'd1;
          if (last_symbol) begin
            fixed_loaded_q <= fixed_q;
            state_q <= S_LITLEN;
          end else if (!fixed_q && symbol_q[1:0] == 2'd3) begin
            state_q <= S_PLACE_READ;
          end
        end

        S_LITLEN: begin
          if (commit && distance_pending_q) begin
            distance_pending_q <= 1'b0;
          end
          if (fire && !loop_literal) begin
            state_q <= S_LENGTH_WAIT;
          end
        end

        S_LENGTH_WAIT: begin
          state_q <= S_DISTANCE;
        end

        S_DISTANCE: begin
          if (entry_q[15:14] == ENTRY_END) begin
            state_q <= S_BLOCK_END;
          end else if (fire) begin
            match_length_q <= length_value;
            state_q <= S_DISTANCE_WAIT;
          end
        end

        S_DISTANCE_WAIT: begin
          distance_pending_q <= 1'b1;
          state_q <= S_LITLEN;
        end

        S_BLOCK_END: begin
          if (fsm_push) begin
            if (at_stop) begin
              state_q <= S_IDLE;
            end else if (final_q) begin
              state_q <= S_TRAILER_ALIGN;
            end else begin
              state_q <= S_BLOCK;
            end
          end
        end

        S_TRAILER_ALIGN: begin
          if (commit) begin
            trailer_index_q <= 2'd0;
            state_q <= S_TRAILER;
          end
        end

        S_TRAILER: begin
          if (commit) begin
            trailer_index_q <= trailer_index_q + 2'd1;
            case (trailer_index_q)
              2'd0: crc_q[15:0] <= window[15:0];
              2'd1: crc_q[31:16] <= window[15:0];
              2'd2: isize_q[15:0] <= window[15:0];
              default: isize_q[31:16] <= window[15:0];
            endcase
            if (trailer_index_q == 2'd3) begin
              state_q <= S_MEMBER_END;
            end
          end
        end

        S_MEMBER_END: begin
          if (fsm_push) begin
            header_index_q <= 4'd0;
            strict_q <= 1'b1;
            state_q <= at_stop ? S_IDLE : S_MEMBER;
          end
        end

        S_ERROR: begin
          if (fsm_push) begin
            state_q <= S_IDLE;
          end
        end

        default: begin
        end
      endcase

      // any error ends the run
      if (error_now && state_q != S_IDLE) begin
        state_q <= S_ERROR;
        error_code_q <= error_code_now;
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
  assign cmd_final = head[35];
  assign cmd_code = head[39:36];
  assign cmd_crc = crc_q;
  assign cmd_isize = isize_q;

  // status
  assign busy = (state_q != S_IDLE) || (fifo_count_q != 3'd0);
  assign pos = position;

endmodule
