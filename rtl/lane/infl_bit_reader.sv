// Decoder bit reader

module infl_bit_reader
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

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

  output logic                    req_valid,
  output logic [WORD_INDEX_W-1:0] req_index,
  input  logic                    req_ready,
  input  logic                    word_valid,
  input  logic [63:0]             word_data
);

  localparam int DEPTH = 2;

  logic                    running_q;
  logic [WORD_INDEX_W-1:0] index_q;
  logic [2:0]              pending_q;
  logic [2:0]              discard_q;
  logic [63:0]             queue_q [DEPTH];
  logic                    write_ptr_q;
  logic                    read_ptr_q;
  logic [1:0]              queue_count_q;
  logic                    half_q;
  logic [63:0]             window_q;
  logic [6:0]              count_q;
  logic [POS_W-1:0]        pos_q;
  logic                    waiting_q;
  logic [WORD_INDEX_W-1:0] head_index_q;

  // The decode view and the window update each get their own copy of the drop and skip widths,
  // so the loop's copies drive only the 16-bit view.
  (* keep *) logic [4:0]   drop_view_q;
  (* keep *) logic [4:0]   drop_window_q;
  (* keep *) logic [3:0]   skip_view_q;
  (* keep *) logic [3:0]   skip_window_q;

  logic                    request;
  logic                    arrive_live;
  logic                    arrive_dropped;
  logic                    fill;
  logic                    pop;
  logic [31:0]             fill_half;
  logic [63:0]             filled;
  logic [4:0]              shift_view;
  logic [4:0]              shift_window;
  logic [31:0]             view_source;
  logic [7:0]              remain;
  logic [2:0]              pending_after;
  logic [2:0]              discard_after;
  logic [POS_W-1:0]        request_left;
  logic [POS_W-1:0]        fill_left;
  logic [POS_W-1:0]        half_left;
  logic [5:0]              fill_bits;
  logic [31:0]             fill_mask;

  // Bits past the end of the stream are never fetched or counted, so a member cut by tlast runs dry.
  assign request_left = end_pos - {index_q, 6'd0};
  assign fill_left = end_pos - {head_index_q, half_q, 5'd0};
  assign exhausted = end_valid && (fill_left[POS_W-1] || (fill_left == '0));

  always_comb begin
    half_left = fill_left;
    if (!end_valid || (half_left[POS_W-1:5] != '0)) begin
      half_left = POS_W'(32);
    end
    if (exhausted) begin
      half_left = '0;
    end
    fill_bits = half_left[5:0];
    fill_mask = fill_bits[5] ? 32'hFFFFFFFF : ((32'd1 << fill_bits[4:0]) - 32'd1);
  end

  // request words while credit remains
  assign req_valid = running_q && fetch && ({1'b0, queue_count_q} + pending_q < 3'(DEPTH))
                  && !(end_valid && (request_left[POS_W-1] || (request_left == '0)));
  assign req_index = index_q;
  assign request = req_valid && req_ready;

  // drop words that belong to a run before the last start
  assign arrive_dropped = word_valid && (discard_q != 3'd0);
  assign arrive_live = word_valid && (discard_q == 3'd0);

  // drop the last field, then the skipped extra bits
  assign shift_view = drop_view_q | {1'b0, skip_view_q};
  assign shift_window = drop_window_q | {1'b0, skip_window_q};

  // decode view, fed only by the window register
  assign view_source = window_q[31:0];
  assign view = 16'(view_source >> shift_view);
  assign window_low = window_q[12:0];

  // bits left once the skip is taken; extra bits may still be missing
  assign remain = {1'b0, count_q} - {3'b000, shift_window};
  assign skip_done = !remain[7];
  assign available = remain[7] ? 7'd0 : remain[6:0];
  assign drop_empty = drop_window_q == 5'd0;

  // append a half word when the window runs low
  assign fill = (count_q <= 7'd32) && (queue_count_q != 2'd0);
  assign pop = fill && half_q;
  assign fill_half = (half_q ? queue_q[read_ptr_q][63:32] : queue_q[read_ptr_q][31:0]) & fill_mask;
  assign filled = fill ? (window_q | ({32'd0, fill_half} << count_q[5:0])) : window_q;

  assign position = pos_q + POS_W'(drop_window_q);

  assign pending_after = pending_q + 3'(request) - 3'(arrive_live);
  assign discard_after = discard_q - 3'(arrive_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      index_q <= '0;
      pending_q <= 3'd0;
      discard_q <= 3'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      queue_count_q <= 2'd0;
      half_q <= 1'b0;
      window_q <= 64'd0;
      count_q <= 7'd0;
      drop_view_q <= 5'd0;
      drop_window_q <= 5'd0;
      skip_view_q <= 4'd0;
      skip_window_q <= 4'd0;
      pos_q <= '0;
      waiting_q <= 1'b0;
      head_index_q <= '0;
    end else if (start || abort || flush) begin
      running_q <= start;
      index_q <= start_pos[POS_W-1:6];
      pending_q <= 3'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      queue_count_q <= 2'd0;
      half_q <= start_pos[5];
      window_q <= 64'd0;
      count_q <= 7'd0;
      drop_view_q <= 5'd0;
      drop_window_q <= 5'd0;
      skip_view_q <= 4'd0;
      skip_window_q <= 4'd0;
      pos_q <= {start_pos[POS_W-1:5], 5'd0};
      waiting_q <= 1'b0;
      head_index_q <= start_pos[POS_W-1:6];

      // a flush forgets the words still owed, a start or abort waits for them
      if (flush) begin
        discard_q <= 3'd0;
      end else begin
        discard_q <= discard_after + pending_after;
      end
    end else begin
      if (request) begin
        index_q <= index_q + 1'b1;
      end
      pending_q <= pending_after;
      discard_q <= discard_after;

      // word queue
      if (arrive_live) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= !read_ptr_q;
        head_index_q <= head_index_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 2'(arrive_live) - 2'(pop);
      if (fill) begin
        half_q <= ~half_q;
      end

      // bit window, which drops only when the skipped bits are all present
      if (skip_done) begin
        window_q <= filled >> shift_window;
        count_q <= remain[6:0] + (fill ? {1'b0, fill_bits} : 7'd0);
        pos_q <= pos_q + POS_W'(shift_window);
      end else begin
        window_q <= filled;
        count_q <= count_q + (fill ? {1'b0, fill_bits} : 7'd0);
      end
      drop_view_q <= take_width;
      drop_window_q <= take_width;

      // extra bits to skip, straight from the table store word
      if (skip_load) begin
        skip_view_q <= skip_width;
        skip_window_q <= skip_width;
      end else if (skip_done) begin
        skip_view_q <= 4'd0;
        skip_window_q <= 4'd0;
      end

      waiting_q <= hungry && (queue_count_q == 2'd0);
    end
  end

  // word queue storage
  always_ff @(posedge clk) begin
    if (arrive_live) begin
      queue_q[write_ptr_q] <= word_data;
    end
  end

  assign waiting_word = waiting_q;

endmodule
