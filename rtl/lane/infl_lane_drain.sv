// Drain of resolved bytes with segment and trailer beats

module infl_lane_drain
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    clear_first,
  input  logic                    go,
  input  logic                    token_mode,
  input  logic [15:0]             written_pos,
  output logic [15:0]             drain_pos,

  // segment ends in output order
  input  logic                    boundary_push,
  input  logic [15:0]             boundary_pos,
  input  logic                    boundary_member_end,
  input  logic                    boundary_last,
  input  logic                    boundary_error,
  input  logic [31:0]             boundary_crc,
  input  logic [31:0]             boundary_isize,
  output logic                    boundary_ready,

  // store
  output logic                    read_valid,
  output logic [STORE_ADDR_W-1:0] read_addr,
  input  logic                    read_grant,
  input  logic [3:0][63:0]        bank_data,

  // drain bus
  output logic                    out_valid,
  output dr_t                     out,
  input  logic                    out_take,
  output logic                    drained
);

  localparam logic [16:0] RING = 17'(OUTPUT_BYTES);

  typedef struct packed {
    logic [15:0] pos;
    logic member_end;
    logic last;
    logic error;
    logic [31:0] crc;
    logic [31:0] isize;
  } boundary_t;

  typedef struct packed {
    dr_t beat;
    logic final_beat;
  } out_entry_t;

  function automatic logic [15:0] ring_sub(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    if (diff[16]) begin
      diff = diff + RING;
    end
    return diff[15:0];
  endfunction

  function automatic logic [15:0] ring_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= RING) begin
      sum = sum - RING;
    end
    return sum[15:0];
  endfunction

  // boundary queue
  boundary_t boundary_in;
  boundary_t boundary;
  logic      boundary_valid;
  logic      boundary_full;
  logic      boundary_pop;
  logic [1:0] boundary_count;

  assign boundary_in = '{pos: boundary_pos, member_end: boundary_member_end, last: boundary_last,
                         error: boundary_error, crc: boundary_crc, isize: boundary_isize};
  assign boundary_ready = !boundary_full;

  infl_lane_fifo #(
    .WIDTH($bits(boundary_t)),
    .DEPTH(2)
  ) u_boundaries (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(boundary_push),
    .push_data(boundary_in),
    .pop(boundary_pop),
    .head(boundary),
    .not_empty(boundary_valid),
    .full(boundary_full),
    .count(boundary_count)
  );

  // choose the next read
  logic [15:0] available;
  logic [15:0] to_boundary;
  logic [15:0] limit;
  logic [3:0]  room;
  logic [3:0]  count;
  logic        done;
  logic        trailer_phase;
  logic [1:0]  pipe_valid;
  logic [1:0][1:0] pipe_bank;
  logic [1:0][2:0] pipe_offset;
  logic [1:0][3:0] pipe_count;
  logic        credit_ok;
  logic        at_boundary;
  logic        running;

  out_entry_t  out_in;
  out_entry_t  out_head;
  logic        out_push;
  logic        out_not_empty;
  logic        out_full;
  logic [2:0]  out_count;

  assign running = go && !token_mode && !done;
  assign available = ring_sub(written_pos, drain_pos);
  assign to_boundary = boundary_valid ? ring_sub(boundary.pos, drain_pos) : 16'hFFFF;
  assign limit = (available < to_boundary) ? available : to_boundary;
  assign room = 4'd8 - {1'b0, drain_pos[2:0]};
  assign count = (limit < 16'(room)) ? limit[3:0] : room;
  assign credit_ok = ({1'b0, out_count} + 4'(pipe_valid[0]) + 4'(pipe_valid[1])) < 4'd4;
  assign at_boundary = boundary_valid && (to_boundary == 0) && (pipe_valid == 0);

  // Only the first beat of a segment and the beat that meets its end may be short.
  assign read_valid = running && (limit != 0) && ((count == room) || (16'(count) == to_boundary)) && credit_ok;
  assign read_addr = drain_pos[15:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pos <= '0;
      pipe_valid <= '0;
      pipe_bank <= '0;
      pipe_offset <= '0;
      pipe_count <= '0;
    end else if (clear) begin
      drain_pos <= '0;
      pipe_valid <= '0;
    end else begin
      if (read_valid && read_grant) begin
        drain_pos <= ring_add(drain_pos, 16'(count));
      end
      pipe_valid <= {pipe_valid[0], read_valid && read_grant};
      pipe_bank <= {pipe_bank[0], drain_pos[4:3]};
      pipe_offset <= {pipe_offset[0], drain_pos[2:0]};
      pipe_count <= {pipe_count[0], count};
    end
  end

  // queue beats for the bus
  always_comb begin
    out_push = 1'b0;
    out_in = '0;
    boundary_pop = 1'b0;
    if (pipe_valid[1]) begin
      out_push = 1'b1;
      out_in.beat.kind = DR_DATA;
      out_in.beat.count = pipe_count[1];
      out_in.beat.data = bank_data[pipe_bank[1]] >> (8 * pipe_offset[1]);
    end else if (running && at_boundary && !out_full) begin
      out_push = 1'b1;
      if (!trailer_phase) begin
        out_in.beat.kind = DR_SEGMENT;
        out_in.beat.member_end = boundary.member_end;
        out_in.beat.error = boundary.error;
        out_in.final_beat = boundary.last && (!boundary.member_end || boundary.error);
        boundary_pop = !boundary.member_end || boundary.error;
      end else begin
        out_in.beat.kind = DR_TRAILER;
        out_in.beat.data = {boundary.isize, boundary.crc};
        out_in.beat.member_end = 1'b1;
        out_in.final_beat = boundary.last;
        boundary_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_phase <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      trailer_phase <= 1'b0;
      done <= 1'b0;
    end else if (out_push && !pipe_valid[1]) begin
      trailer_phase <= !boundary_pop;
      if (boundary_pop && boundary.last) begin
        done <= 1'b1;
      end
    end
  end

  infl_lane_fifo #(
    .WIDTH($bits(out_entry_t)),
    .DEPTH(4)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(out_push),
    .push_data(out_in),
    .pop(out_take),
    .head(out_head),
    .not_empty(out_not_empty),
    .full(out_full),
    .count(out_count)
  );

  // hash and count bytes as they leave
  logic [31:0] crc;
  logic [31:0] segment_length;
  logic        segment_first;
  logic        leaving;
  logic        crc_load;
  logic [31:0] crc_load_value;

  assign leaving = out_take && out_not_empty;
  assign crc_load = clear || (leaving && (out_head.beat.kind == DR_SEGMENT));
  assign crc_load_value = clear ? (clear_first ? 32'hFFFFFFFF : 32'd0) :
                          (out_head.beat.member_end ? 32'hFFFFFFFF : 32'd0);

  infl_lane_crc32 u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .load(crc_load),
    .load_value(crc_load_value),
    .update(leaving && (out_head.beat.kind == DR_DATA)),
    .data(out_head.beat.data),
    .count(out_head.beat.count),
    .crc(crc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_length <= '0;
      segment_first <= 1'b0;
    end else if (clear) begin
      segment_length <= '0;
      segment_first <= clear_first;
    end else if (leaving && (out_head.beat.kind == DR_DATA)) begin
      segment_length <= segment_length + 32'(out_head.beat.count);
    end else if (leaving && (out_head.beat.kind == DR_SEGMENT)) begin
      segment_length <= '0;
      segment_first <= out_head.beat.member_end;
    end
  end

  always_comb begin
    out = out_head.beat;
    if (out_head.beat.kind == DR_SEGMENT) begin
      out.data = {segment_length, crc};
      out.member_first = segment_first;
    end
  end

  assign out_valid = out_not_empty;
  assign drained = leaving && out_head.final_beat;

endmodule
