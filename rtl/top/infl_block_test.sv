// Dynamic block header test

module infl_block_test (
  input  logic [73:0] header,
  output logic        pass
);

  logic [4:0]  literal_count;
  logic [4:0]  distance_count;
  logic [3:0]  length_count;
  logic [10:0] kraft_sum;
  logic [2:0]  code_length;

  assign literal_count = header[7:3];
  assign distance_count = header[12:8];
  assign length_count = header[16:13];

  // add 2^(7-len) over the code-length code lengths in use
  always_comb begin
    kraft_sum = '0;
    for (int i = 0; i < 19; i++) begin
      code_length = header[17 + 3*i +: 3];
      if ((i < 32'(length_count) + 4) && (code_length != 3'd0)) begin
        kraft_sum = kraft_sum + (11'd1 << (3'd7 - code_length));
      end
    end
  end

  // BTYPE 2, HLIT and HDIST at most 29, complete code-length code
  assign pass = (header[2:1] == 2'b10)
              && (literal_count <= 5'd29)
              && (distance_count <= 5'd29)
              && (kraft_sum == 11'd128);

endmodule
