// Decoder clock gate proof checks

// Hold the lane in reset until the first clock edge, so that both lanes start from their reset state.
module infl_reset_first (
  input  logic clk,
  input  logic rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule

// Compared nets for the registers that may differ while the decoder stands idle. With its gate held open,
// the mutant's decoder keeps stepping through idle cycles. The length store write registers and the code
// length counts then take their idle values, and the bit reader may fill its window and drop pending skip
// bits. Those registers are compared only where the decoder can read them again: the bit reader and
// skip_pending_q outside an idle spell (a restart loads them afresh), the write registers with a write, the
// code length counts with a count.
module infl_decoder_idle_watch (
  input  logic         idle,
  input  logic [2:0]   fifo_count,
  input  logic         enable_last,
  input  logic         pack_write,
  input  logic [8:0]   pack_address,
  input  logic [15:0]  pack_data,
  input  logic         count_bump,
  input  logic [3:0]   count_length,
  input  logic         count_distance,
  input  logic         skip_pending,
  input  logic [157:0] reader
);

  logic idle_spell;

  assign idle_spell = idle && (fifo_count == 3'd0) && !enable_last;

  (* keep *) logic [8:0]   watch_pack_address;
  (* keep *) logic [15:0]  watch_pack_data;
  (* keep *) logic [4:0]   watch_count;
  (* keep *) logic         watch_skip_pending;
  (* keep *) logic [157:0] watch_reader;

  assign watch_pack_address = pack_write ? pack_address : '0;
  assign watch_pack_data = pack_write ? pack_data : '0;
  assign watch_count = count_bump ? {count_length, count_distance} : '0;
  assign watch_skip_pending = idle_spell ? 1'b0 : skip_pending;
  assign watch_reader = idle_spell ? '0 : reader;

endmodule

// Invariants of the original lane that make the comparison inductive. They are proven with it.
module infl_decoder_gate_invariants (
  input  logic        gate_enable,
  input  logic        enable_last,
  input  logic        input_busy,
  input  logic [30:0] state,
  input  logic        literal_read,
  input  logic        literal_ready,
  input  logic        match_valid,
  input  logic        read_fire,
  input  logic        pack_write,
  input  logic        count_load_fixed,
  input  logic        count_bump,
  input  logic        count_compute,
  input  logic [15:0] out_bytes,
  input  logic        search,
  input  logic        boundary,
  input  logic        skip_to_block,
  input  logic [3:0]  header_index,
  input  logic [3:0]  step,
  input  logic        done,
  input  logic [3:0]  decode_state,
  input  logic [1:0]  current_kind,
  input  logic [4:0]  quiet_cycles
);

  // decoder one-hot positions
  localparam int S_IDLE = 0;
  localparam int S_SKIP = 1;
  localparam int S_MEMBER = 2;
  localparam int S_LITLEN = 22;
  localparam int S_LENGTH_WAIT = 23;
  localparam int S_ERROR = 30;

  // lane control codes
  localparam logic [3:0] DECODE_RESTART = 4'd8;
  localparam logic [1:0] START_BLOCK = 2'd1;

  always_comb begin
    // decoder sequence
    assert ((state != '0) && ((state & (state - 31'd1)) == '0));
    assert (out_bytes <= 16'd32768);
    if (search) begin
      assert ((state[S_SKIP] && !skip_to_block) || state[S_MEMBER]);
      assert (header_index <= 4'd3);
      assert (!boundary);
    end
    if (decode_state == DECODE_RESTART) begin
      assert (current_kind != START_BLOCK);
    end

    // symbol and table pipelines
    if (state[S_IDLE]) begin
      assert (!literal_read && !literal_ready && !match_valid && !read_fire && !pack_write);
      assert (!count_load_fixed && !count_bump && !count_compute);
    end
    if (literal_read) begin
      assert (state[S_LITLEN] || state[S_ERROR]);
    end
    if (literal_ready || match_valid) begin
      assert (state[S_LITLEN] || state[S_LENGTH_WAIT] || state[S_ERROR]);
    end

    // gate timing
    if ((step != 4'd0) || (quiet_cycles != 5'd0) || input_busy) begin
      assert (enable_last);
    end
    if (!gate_enable) begin
      assert ((step == 4'd0) && !done);
    end
  end

endmodule

bind infl_lane infl_reset_first u_reset_first (
  .clk(clk),
  .rst_n(rst_n)
);

bind infl_lane infl_decoder_gate_invariants u_invariants (
  .gate_enable(decoder_enable),
  .enable_last(decoder_enable_last),
  .input_busy(input_busy),
  .state(u_decoder.state_q),
  .literal_read(u_decoder.literal_read_q),
  .literal_ready(u_decoder.literal_ready_q),
  .match_valid(u_decoder.match_valid_q),
  .read_fire(u_decoder.read_fire_q),
  .pack_write(u_decoder.pack_write_q),
  .count_load_fixed(u_decoder.count_load_fixed_q),
  .count_bump(u_decoder.count_bump_q),
  .count_compute(u_decoder.count_compute_q),
  .out_bytes(u_decoder.out_bytes_q),
  .search(u_decoder.search_q),
  .boundary(u_decoder.boundary_q),
  .skip_to_block(u_decoder.skip_to_block_q),
  .header_index(u_decoder.header_index_q),
  .step(u_decoder.u_table_build.step_q),
  .done(u_decoder.u_table_build.done_q),
  .decode_state(u_control.decode_state),
  .current_kind(u_control.current_kind),
  .quiet_cycles(u_control.quiet_cycles)
);

`define INFL_IDLE_WATCH \
  .idle(u_decoder.state_q[0]), \
  .fifo_count(u_decoder.fifo_count_q), \
  .enable_last(decoder_enable_last), \
  .pack_write(u_decoder.pack_write_q), \
  .pack_address(u_decoder.pack_address_q), \
  .pack_data(u_decoder.pack_data_q), \
  .count_bump(u_decoder.count_bump_q), \
  .count_length(u_decoder.count_length_q), \
  .count_distance(u_decoder.count_distance_q), \
  .skip_pending(u_decoder.skip_pending_q), \
  .reader({u_decoder.u_bit_reader.read_ptr_q, u_decoder.u_bit_reader.queue_count_q, \
           u_decoder.u_bit_reader.half_q, u_decoder.u_bit_reader.window_q, \
           u_decoder.u_bit_reader.count_q, u_decoder.u_bit_reader.pos_q, \
           u_decoder.u_bit_reader.drop_view_q, u_decoder.u_bit_reader.drop_window_q, \
           u_decoder.u_bit_reader.skip_view_q, u_decoder.u_bit_reader.skip_window_q, \
           u_decoder.u_bit_reader.waiting_q, u_decoder.u_bit_reader.head_index_q})

bind infl_lane infl_decoder_idle_watch u_idle_watch (`INFL_IDLE_WATCH);
bind infl_lane_mutant infl_decoder_idle_watch u_idle_watch (`INFL_IDLE_WATCH);
