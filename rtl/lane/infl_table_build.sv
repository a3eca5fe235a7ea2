// Code table build

module infl_table_build (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              clear,
  input  logic              load_fixed,

  input  logic              bump,
  input  logic [3:0]        bump_length,
  input  logic              bump_distance,
  input  logic              bump_nonliteral,
  output logic [8:0]        place_address,

  input  logic              code_length_place,
  input  logic [4:0]        code_length_symbol,

  input  logic              compute_start,
  output logic              compute_done,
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

  logic [15:1][8:0]  litlen_count_q;
  logic [15:1][4:0]  nonliteral_count_q;
  logic [15:1][8:0]  distance_count_q;
  logic [15:1][15:0] litlen_limit_q;
  logic [15:1][15:0] literal_limit_q;
  logic [15:1][8:0]  litlen_offset_q;
  logic [15:1][15:0] distance_limit_q;
  logic [15:1][8:0]  distance_offset_q;
  logic [18:0][4:0]  code_length_table_q;

  logic [3:0]  step_q;
  logic [16:0] litlen_code_q;
  logic [16:0] distance_code_q;
  logic [8:0]  litlen_base_q;
  logic [8:0]  distance_base_q;
  logic        litlen_over_q;
  logic        distance_over_q;
  logic        done_q;
  logic [16:0] litlen_last_q;
  logic [16:0] distance_last_q;
  logic [8:0]  litlen_total_q;
  logic [8:0]  distance_total_q;

  logic [8:0]  step_litlen_count;
  logic [4:0]  step_nonliteral_count;
  logic [8:0]  step_distance_count;
  logic [16:0] litlen_limit_next;
  logic [16:0] distance_limit_next;
  logic [16:0] step_capacity;
  logic [4:0]  bump_nonliteral_count;
  logic [8:0]  bump_count_next;
  logic [4:0]  bump_nonliteral_next;

  // read the counts of the current step
  always_comb begin
    step_litlen_count = 9'd0;
    step_nonliteral_count = 5'd0;
    step_distance_count = 9'd0;
    for (int l = 1; l <= 15; l++) begin
      if (step_q == 4'(l)) begin
        step_litlen_count = litlen_count_q[l];
        step_nonliteral_count = nonliteral_count_q[l];
        step_distance_count = distance_count_q[l];
      end
    end
  end

  assign litlen_limit_next = litlen_code_q + {8'd0, step_litlen_count};
  assign distance_limit_next = distance_code_q + {8'd0, step_distance_count};
  assign step_capacity = 17'd1 << step_q;

  // placement pointer of the bumped length
  always_comb begin
    place_address = 9'd0;
    bump_nonliteral_count = 5'd0;
    for (int l = 1; l <= 15; l++) begin
      if (bump_length == 4'(l)) begin
        place_address = bump_distance ? distance_count_q[l] : litlen_count_q[l];
        bump_nonliteral_count = nonliteral_count_q[l];
      end
    end
  end

  // one incrementer serves every length
  assign bump_count_next = place_address + 9'd1;
  assign bump_nonliteral_next = bump_nonliteral_count + 5'd1;

  // counts, then placement pointers
  for (genvar l = 1; l <= 15; l++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        litlen_count_q[l] <= 9'd0;
        nonliteral_count_q[l] <= 5'd0;
        distance_count_q[l] <= 9'd0;
      end else if (clear) begin
        litlen_count_q[l] <= 9'd0;
        nonliteral_count_q[l] <= 5'd0;
        distance_count_q[l] <= 9'd0;
      end else if (load_fixed) begin
        litlen_count_q[l] <= (l == 7) ? 9'd24 : (l == 8) ? 9'd152 : (l == 9) ? 9'd112 : 9'd0;
        nonliteral_count_q[l] <= (l == 7) ? 5'd24 : (l == 8) ? 5'd8 : 5'd0;
        distance_count_q[l] <= (l == 5) ? 9'd32 : 9'd0;
      end else if (step_q == 4'(l)) begin
        litlen_count_q[l] <= litlen_base_q;
        distance_count_q[l] <= distance_base_q;
      end else if (bump && (bump_length == 4'(l))) begin
        if (bump_distance) begin
          distance_count_q[l] <= bump_count_next;
        end else begin
          litlen_count_q[l] <= bump_count_next;
        end
        if (bump_nonliteral) begin
          nonliteral_count_q[l] <= bump_nonliteral_next;
        end
      end
    end

    // limits and offsets of this length
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        litlen_limit_q[l] <= 16'd0;
        literal_limit_q[l] <= 16'd0;
        litlen_offset_q[l] <= 9'd0;
        distance_limit_q[l] <= 16'd0;
        distance_offset_q[l] <= 9'd0;
      end else if (step_q == 4'(l)) begin
        litlen_limit_q[l] <= 16'(litlen_limit_next[l:0]);
        literal_limit_q[l] <= 16'(litlen_limit_next[l:0] - (l+1)'(step_nonliteral_count));
        litlen_offset_q[l] <= litlen_base_q - litlen_code_q[8:0];
        distance_limit_q[l] <= 16'(distance_limit_next[l:0]);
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
        if (place_address == 9'(i)) begin
          code_length_table_q[i] <= code_length_symbol;
        end
      end
    end
  end

  // walk the lengths from 1 to 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 4'd0;
      litlen_code_q <= 17'd0;
      distance_code_q <= 17'd0;
      litlen_base_q <= 9'd0;
      distance_base_q <= DISTANCE_BASE;
      litlen_over_q <= 1'b0;
      distance_over_q <= 1'b0;
      done_q <= 1'b0;
      litlen_last_q <= 17'd0;
      distance_last_q <= 17'd0;
      litlen_total_q <= 9'd0;
      distance_total_q <= 9'd0;
    end else begin
      done_q <= 1'b0;
      if (compute_start) begin
        step_q <= 4'd1;
        litlen_code_q <= 17'd0;
        distance_code_q <= 17'd0;
        litlen_base_q <= 9'd0;
        distance_base_q <= DISTANCE_BASE;
        litlen_over_q <= 1'b0;
        distance_over_q <= 1'b0;
      end else if (step_q != 4'd0) begin
        litlen_code_q <= {litlen_limit_next[15:0], 1'b0};
        distance_code_q <= {distance_limit_next[15:0], 1'b0};
        litlen_base_q <= litlen_base_q + step_litlen_count;
        distance_base_q <= distance_base_q + step_distance_count;
        if (litlen_limit_next > step_capacity) begin
          litlen_over_q <= 1'b1;
        end
        if (distance_limit_next > step_capacity) begin
          distance_over_q <= 1'b1;
        end
        if (step_q == 4'd15) begin
          step_q <= 4'd0;
          done_q <= 1'b1;
          litlen_last_q <= litlen_limit_next;
          distance_last_q <= distance_limit_next;
          litlen_total_q <= litlen_base_q + step_litlen_count;
          distance_total_q <= distance_base_q + step_distance_count - DISTANCE_BASE;
        end else begin
          step_q <= step_q + 4'd1;
        end
      end
    end
  end

  // completeness of both codes
  assign compute_done = done_q;
  assign litlen_complete = !litlen_over_q && (litlen_last_q == 17'h08000);
  assign litlen_single = !litlen_over_q && (litlen_last_q == 17'h04000) && (litlen_total_q == 9'd1);
  assign distance_complete = !distance_over_q && (distance_last_q == 17'h08000);
  assign distance_single = !distance_over_q && (distance_last_q == 17'h04000) && (distance_total_q == 9'd1);
  assign distance_empty = !distance_over_q && (distance_last_q == 17'd0);

  assign litlen_limit = litlen_limit_q;
  assign literal_limit = literal_limit_q;
  assign litlen_offset = litlen_offset_q;
  assign distance_limit = distance_limit_q;
  assign distance_offset = distance_offset_q;
  assign code_length_table = code_length_table_q;

endmodule
