// Decoder bit reader

module infl_bit_reader
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [POS_W-1:0]        start_pos,
  input  logic                    abort,
  input  logic                    fetch,

  input  logic [4:0]              take_count,
  input  logic [15:1]             take_length,
  input  logic                    take_commit,
  input  logic                    hungry,

  output logic [63:0]             window,
  output logic [6:0]              window_count,
  output logic [POS_W-1:0]        position,
  output logic                    waiting_word,

  output logic                    req_valid,
  output logic [WORD_INDEX_W-1:0] req_index,
  input  logic                    req_ready,
  input  logic                    word_valid,
  input  logic [63:0]             word_data
);

  localparam int DEPTH = 4;

  logic                    running_q;
  logic [WORD_INDEX_W-1:0] index_q;
  logic [2:0]              pending_q;
  logic [2:0]              discard_q;
  logic [63:0]             fifo_q [DEPTH];
  logic [1:0]              write_ptr_q;
  logic [1:0]              read_ptr_q;
  logic [2:0]              fifo_count_q;
  logic                    half_q;
  logic [63:0]             window_q;
  logic [6:0]              count_q;
  logic [5:0]              pos_low_q;
  logic [WORD_INDEX_W-1:0] pos_high_q;
  logic                    carry_q;
  logic                    waiting_q;

  logic                    request;
  logic                    arrive_live;
  logic                    arrive_dropped;
  logic                    fill;
  logic                    pop;
  logic [31:0]             fill_half;
  logic [63:0]             filled;
  logic [63:0]             pre_shifted;
  logic [63:0]             shifted;
  logic [3:0]              length;
  logic [4:0]              taken_count;
  logic [3:0]              taken_length;
  logic [6:0]              position_sum;
  logic [2:0]              pending_after;
  logic [2:0]              discard_after;

  // request words while credit remains
  assign req_valid = running_q && fetch && ({1'b0, fifo_count_q} + {1'b0, pending_q} < 4'(DEPTH));
  assign req_index = index_q;
  assign request = req_valid && req_ready;

  // drop words that belong to a run before the last start
  assign arrive_dropped = word_valid && (discard_q != 3'd0);
  assign arrive_live = word_valid && (discard_q == 3'd0);

  // append a half word when the window runs low
  assign fill = (count_q <= 7'd32) && (fifo_count_q != 3'd0);
  assign pop = fill && half_q;
  assign fill_half = half_q ? fifo_q[read_ptr_q][63:32] : fifo_q[read_ptr_q][31:0];
  assign filled = fill ? (window_q | ({32'd0, fill_half} << count_q[5:0])) : window_q;

  // shift out the fixed part, then the decoded code length
  assign pre_shifted = filled >> take_count;

  always_comb begin
    length = 4'd0;
    for (int i = 1; i <= 15; i++) begin
      length = length | (4'(i) & {4{take_length[i]}});
    end
  end

  assign shifted = pre_shifted >> length;

  // commit arrives late, so it selects between the shifted and the held window
  assign taken_count = take_commit ? take_count : 5'd0;
  assign taken_length = take_commit ? length : 4'd0;

  // keep the word part of the position one carry behind the bit part
  assign position_sum = {1'b0, pos_low_q} + {2'b00, taken_count} + {3'b000, taken_length};
  assign position = {pos_high_q + WORD_INDEX_W'(carry_q), pos_low_q};

  assign pending_after = pending_q + 3'(request) - 3'(arrive_live);
  assign discard_after = discard_q - 3'(arrive_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      index_q <= '0;
      pending_q <= 3'd0;
      discard_q <= 3'd0;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      fifo_count_q <= 3'd0;
      half_q <= 1'b0;
      window_q <= 64'd0;
      count_q <= 7'd0;
      pos_low_q <= 6'd0;
      pos_high_q <= '0;
      carry_q <= 1'b0;
      waiting_q <= 1'b0;
    end else if (start || abort) begin
      running_q <= start;
      index_q <= start_pos[POS_W-1:6];
      pending_q <= 3'd0;
      discard_q <= discard_after + pending_after;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      fifo_count_q <= 3'd0;
      half_q <= start_pos[5];
      window_q <= 64'd0;
      count_q <= 7'd0;
      pos_low_q <= {start_pos[5], 5'd0};
      pos_high_q <= start_pos[POS_W-1:6];
      carry_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (request) begin
        index_q <= index_q + 1'b1;
      end
      pending_q <= pending_after;
      discard_q <= discard_after;

      // word queue
      if (arrive_live) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + 3'(arrive_live) - 3'(pop);
      if (fill) begin
        half_q <= ~half_q;
      end

      // bit window
      window_q <= take_commit ? shifted : filled;
      count_q <= count_q + (fill ? 7'd32 : 7'd0) - {2'b00, taken_count} - {3'b000, taken_length};

      // stream position
      pos_low_q <= position_sum[5:0];
      carry_q <= position_sum[6];
      pos_high_q <= pos_high_q + WORD_INDEX_W'(carry_q);

      waiting_q <= hungry && (fifo_count_q == 3'd0);
    end
  end

  // word queue storage
  always_ff @(posedge clk) begin
    if (arrive_live) begin
      fifo_q[write_ptr_q] <= word_data;
    end
  end

  assign window = window_q;
  assign window_count = count_q;
  assign waiting_word = waiting_q;

endmodule
