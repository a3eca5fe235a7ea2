// Bit reader and input reader pair

module infl_reader_pair
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    decoder_enable,

  input  logic                    start,
  input  logic [POS_W-1:0]        start_pos,
  input  logic                    abort,
  input  logic                    flush,
  input  logic                    fetch,
  input  logic                    end_valid,
  input  logic [POS_W-1:0]        end_pos,
  input  logic                    skip_load,
  input  logic [3:0]              skip_width,
  input  logic [4:0]              take_width,
  input  logic                    hungry,

  output logic [15:0]             view,
  output logic [12:0]             window_low,
  output logic [6:0]              available,
  output logic                    skip_done,
  output logic                    drop_empty,
  output logic [POS_W-1:0]        position,
  output logic                    waiting_word,
  output logic                    exhausted,

  output logic                    word_valid,
  output logic                    busy,
  input  logic [WORD_INDEX_W-1:0] avail_index,
  input  logic                    input_ended,
  output logic                    need_input,

  output logic                    read_valid,
  output logic [STORE_ADDR_W-1:0] read_addr_used,
  input  logic                    read_grant,
  input  logic [3:0][63:0]        bank_data,

  output logic                    consumed_valid,
  output logic [WORD_INDEX_W-1:0] consumed_index,
  input  logic                    consumed_ack
);

  logic                    req_valid;
  logic [WORD_INDEX_W-1:0] req_index;
  logic                    req_ready;
  logic [63:0]             word_data;
  logic [STORE_ADDR_W-1:0] read_addr;

  // Model the decoder clock gate with a free enable, latched while the clock is low, because the
  // bit reader runs on the gated decoder clock and the input reader on the lane clock.
  logic enable_latched;
  logic decoder_clk;

  always_latch begin
    if (!clk) begin
      enable_latched = decoder_enable;
    end
  end

  assign decoder_clk = clk && enable_latched;

  infl_bit_reader u_bits (
    .clk(decoder_clk),
    .rst_n(rst_n),
    .start(start),
    .start_pos(start_pos),
    .abort(abort),
    .flush(flush),
    .fetch(fetch),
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

  infl_lane_input_reader u_input (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .req_valid(req_valid),
    .req_index(req_index),
    .req_ready(req_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .busy(busy),
    .avail_index(avail_index),
    .input_ended(input_ended),
    .need_input(need_input),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .bank_data(bank_data),
    .consumed_valid(consumed_valid),
    .consumed_index(consumed_index),
    .consumed_ack(consumed_ack)
  );

  // The store arbiter takes the address only with read_valid, so it is compared only then.
  assign read_addr_used = read_valid ? read_addr : '0;

endmodule
