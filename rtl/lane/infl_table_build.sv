// Code table build

module infl_table_build (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              clear,
  input  logic              load_fixed,

  input  logic              bump,
  input  logic              bump_place,
  input  logic [3:0]        bump_length,
  input  logic              bump_distance,
  input  logic              bump_literal,
  output logic [8:0]        place_address,

  input  logic              code_length_place,
  input  logic [4:0]        code_length_symbol,

  input  logic              compute_start,
  output logic              compute_done,
  output logic              compute_busy,
  output logic              litlen_complete,
  output logic              litlen_single,
  output logic              distance_complete,
  output logic              distance_single,
  output logic              distance_empty,

  output logic [15:1][15:0] litlen_limit,
  output logic [15:1][15:0] literal_limit,
  output logic [15:1][8:0]  litlen_offset,
  output logic [15:1][15:0] distance_limit,
  output logic [15:1][8:0]  distance_offset,
  output logic [18:0][4:0]  code_length_table
);

  localparam logic [8:0] DISTANCE_BASE = 9'd288;

  // The loop tables hold the counts while lengths arrive, so no separate count registers exist. Until
  // the compute step, literal_limit counts literal/length codes and litlen_limit counts distance codes
  // (or code length codes). The compute step then loads every limit with the first code of its length,
  // and each placed symbol advances its limit by one, so a limit ends at first code plus count. Literals
  // are placed before the other symbols, so literal_limit follows litlen_limit until symbol 256.
  logic [15:1][15:0] litlen_limit_q;
  logic [15:1][15:0] literal_limit_q;
  logic [15:1][8:0]  litlen_offset_q;
  logic [15:1][15:0] distance_limit_q;
  logic [15:1][8:0]  distance_offset_q;
  logic [18:0][4:0]  code_length_table_q;

  logic [3:0]  step_q;
  logic [15:0] litlen_code_q;
  logic [15:0] distance_code_q;
  logic [8:0]  litlen_base_q;
  logic [8:0]  distance_base_q;
  logic        litlen_over_q;
  logic        distance_over_q;
  logic        done_q;
  logic        litlen_full_q;
  logic        litlen_half_q;
  logic        litlen_one_q;
  logic        distance_full_q;
  logic        distance_half_q;
  logic        distance_one_q;
  logic        distance_none_q;

  logic [3:0]  read_length;
  logic [15:0] literal_read;
  logic [15:0] litlen_read;
  logic [15:0] distance_read;
  logic [8:0]  litlen_offset_read;
  logic [8:0]  distance_offset_read;
  logic [15:0] bump_operand;
  logic [15:0] bump_value;
  logic        bump_full;
  logic        count_litlen;
  logic        count_distance;
  logic        place_litlen;
  logic        place_distance;
  logic [16:0] litlen_end;
  logic [16:0] distance_end;
  logic [8:0]  litlen_total;
  logic [8:0]  distance_total;
  logic [16:0] step_capacity;
  logic [15:0] limit_write;
  logic [15:0] distance_write;

  // read one length of every table, the compute step first
  assign read_length = (step_q != 4'd0) ? step_q : bump_length;

  always_comb begin
    literal_read = 16'd0;
    litlen_read = 16'd0;
    distance_read = 16'd0;
    litlen_offset_read = 9'd0;
    distance_offset_read = 9'd0;
    for (int l = 1; l <= 15; l++) begin
      if (read_length == 4'(l)) begin
        literal_read = literal_limit_q[l];
        litlen_read = litlen_limit_q[l];
        distance_read = distance_limit_q[l];
        litlen_offset_read = litlen_offset_q[l];
        distance_offset_read = distance_offset_q[l];
      end
    end
  end

  // one incrementer serves counting and placement
  assign count_litlen = bump && !bump_place && !bump_distance;
  assign count_distance = bump && !bump_place && bump_distance;
  assign place_litlen = bump && bump_place && !bump_distance;
  assign place_distance = bump && bump_place && bump_distance;

  always_comb begin
    bump_operand = litlen_read;
    if (count_litlen) begin
      bump_operand = literal_read;
    end
    if (place_distance) begin
      bump_operand = distance_read;
    end
  end

  assign bump_value = bump_operand + 16'd1;
  assign bump_full = bump_operand[bump_length];
  assign place_address = (bump_distance ? distance_offset_read : litlen_offset_read) + bump_operand[8:0];

  // step sums of both codes
  assign litlen_end = {1'b0, litlen_code_q} + {1'b0, literal_read};
  assign distance_end = {1'b0, distance_code_q} + {1'b0, litlen_read};
  assign litlen_total = litlen_base_q + literal_read[8:0];
  assign distance_total = distance_base_q + litlen_read[8:0];
  assign step_capacity = 17'd1 << step_q;

  // shared write values, zero to clear
  always_comb begin
    limit_write = bump_value;
    distance_write = bump_value;
    if (step_q != 4'd0) begin
      limit_write = litlen_code_q;
      distance_write = distance_code_q;
    end
    if (clear || load_fixed) begin
      limit_write = 16'd0;
    end
  end

  for (genvar l = 1; l <= 15; l++) begin : g_length
    logic step_here;
    logic bump_here;

    assign step_here = step_q == 4'(l);
    assign bump_here = bump_length == 4'(l);

    // counts, first codes, then limits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        literal_limit_q[l] <= 16'd0;
      end else if (load_fixed && (l == 7 || l == 8 || l == 9)) begin
        literal_limit_q[l] <= (l == 7) ? 16'd24 : (l == 8) ? 16'd152 : 16'd112;
      end else if (clear || load_fixed || step_here || ((count_litlen || bump_literal) && bump_here)) begin
        literal_limit_q[l] <= 16'(limit_write[l:0]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        litlen_limit_q[l] <= 16'd0;
      end else if (load_fixed && l == 5) begin
        litlen_limit_q[l] <= 16'd32;
      end else if (clear || load_fixed || step_here || ((count_distance || place_litlen) && bump_here)) begin
        litlen_limit_q[l] <= 16'(limit_write[l:0]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        distance_limit_q[l] <= 16'd0;
      end else if (step_here || (place_distance && bump_here)) begin
        distance_limit_q[l] <= 16'(distance_write[l:0]);
      end
    end

    // index offsets of this length
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        litlen_offset_q[l] <= 9'd0;
        distance_offset_q[l] <= 9'd0;
      end else if (step_here) begin
        litlen_offset_q[l] <= litlen_base_q - litlen_code_q[8:0];
        distance_offset_q[l] <= distance_base_q - distance_code_q[8:0];
      end
    end
  end

  // code length code symbols in code order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length_table_q <= '0;
    end else if (code_length_place) begin
      for (int i = 0; i < 19; i++) begin
        if (place_address[4:0] == 5'(i)) begin
          code_length_table_q[i] <= code_length_symbol;
        end
      end
    end
  end

  // count overflow marks an over-subscribed code before the counts wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      litlen_over_q <= 1'b0;
      distance_over_q <= 1'b0;
    end else if (clear || load_fixed) begin
      litlen_over_q <= 1'b0;
      distance_over_q <= 1'b0;
    end else begin
      if ((count_litlen && bump_full) || (step_q != 4'd0 && litlen_end > step_capacity)) begin
        litlen_over_q <= 1'b1;
      end
      if ((count_distance && bump_full) || (step_q != 4'd0 && distance_end > step_capacity)) begin
        distance_over_q <= 1'b1;
      end
    end
  end

  // walk the lengths from 1 to 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 4'd0;
      litlen_code_q <= 16'd0;
      distance_code_q <= 16'd0;
      litlen_base_q <= 9'd0;
      distance_base_q <= DISTANCE_BASE;
      done_q <= 1'b0;
      litlen_full_q <= 1'b0;
      litlen_half_q <= 1'b0;
      litlen_one_q <= 1'b0;
      distance_full_q <= 1'b0;
      distance_half_q <= 1'b0;
      distance_one_q <= 1'b0;
      distance_none_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (compute_start) begin
        step_q <= 4'd1;
        litlen_code_q <= 16'd0;
        distance_code_q <= 16'd0;
        litlen_base_q <= 9'd0;
        distance_base_q <= DISTANCE_BASE;
      end else if (clear) begin
        // a new table ends a walk that an abandoned block left unfinished
        step_q <= 4'd0;
      end else if (step_q != 4'd0) begin
        litlen_code_q <= {litlen_end[14:0], 1'b0};
        distance_code_q <= {distance_end[14:0], 1'b0};
        litlen_base_q <= litlen_total;
        distance_base_q <= distance_total;
        if (step_q == 4'd15) begin
          step_q <= 4'd0;
          done_q <= 1'b1;
          litlen_full_q <= litlen_end == 17'h08000;
          litlen_half_q <= litlen_end == 17'h04000;
          litlen_one_q <= litlen_total == 9'd1;
          distance_full_q <= distance_end == 17'h08000;
          distance_half_q <= distance_end == 17'h04000;
          distance_one_q <= distance_total == DISTANCE_BASE + 9'd1;
          distance_none_q <= distance_end == 17'd0;
        end else begin
          step_q <= step_q + 4'd1;
        end
      end
    end
  end

  // completeness of both codes
  assign compute_done = done_q;
  // The walk runs on its own once started, so the decoder's clock gate must stay open until it ends.
  assign compute_busy = step_q != 4'd0;
  assign litlen_complete = !litlen_over_q && litlen_full_q;
  assign litlen_single = !litlen_over_q && litlen_half_q && litlen_one_q;
  assign distance_complete = !distance_over_q && distance_full_q;
  assign distance_single = !distance_over_q && distance_half_q && distance_one_q;
  assign distance_empty = !distance_over_q && distance_none_q;

  assign litlen_limit = litlen_limit_q;
  assign literal_limit = literal_limit_q;
  assign litlen_offset = litlen_offset_q;
  assign distance_limit = distance_limit_q;
  assign distance_offset = distance_offset_q;
  assign code_length_table = code_length_table_q;

endmodule
