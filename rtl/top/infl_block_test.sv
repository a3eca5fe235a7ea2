// Dynamic block header test

module infl_block_test (
  input  logic [73:0] header,
  output logic        pass
);

  logic [4:0]  literal_count;
  logic [4:0]  distance_count;
  logic [3:0]  length_count;
  logic [6:0]  term [20];
  logic [7:0]  pair_sum [10];
  logic [8:0]  quad_sum [5];
  logic [10:0] kraft_sum;

  assign literal_count = header[7:3];
  assign distance_count = header[12:8];
  assign length_count = header[16:13];

  // decode each code-length code length in use to 2^(7-len)
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      for (int k = 0; k < 7; k++) begin
        term[i][k] = (i < 19) && (i < 32'(length_count) + 4) && (header[17 + 3*(i % 19) +: 3] == 3'(7 - k));
      end
    end
  end

  // add the terms in a balanced tree
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      pair_sum[i] = {1'b0, term[2*i]} + {1'b0, term[2*i + 1]};
    end
    for (int i = 0; i < 5; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i + 1]};
    end
    kraft_sum = 11'(quad_sum[0]) + 11'(quad_sum[1]) + 11'(quad_sum[2]) + 11'(quad_sum[3]) + 11'(quad_sum[4]);
  end

  // BTYPE 2, HLIT and HDIST at most 29, complete code-length code
  assign pass = (header[2:1] == 2'b10)
              && (literal_count <= 5'd29)
              && (distance_count <= 5'd29)
              && (kraft_sum == 11'd128);

endmodule
