// Canonical Huffman code compare

module infl_decode_loop (
  input  logic [14:0]      bits,
  input  logic             use_distance,
  input  logic [15:1][15:0] litlen_limit,
  input  logic [15:1][15:0] literal_limit,
  input  logic [15:1][8:0]  litlen_offset,
  input  logic [15:1][15:0] distance_limit,
  input  logic [15:1][8:0]  distance_offset,
  output logic [15:1]      length_onehot,
  output logic [8:0]       index,
  output logic             literal,
  output logic             no_match
);

  logic [14:0] code;
  logic [15:0] below;
  logic [15:1] literal_below;
  logic [15:1][8:0] candidate;

  // put the first stream bit at the code MSB
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      code[14 - i] = bits[i];
    end
  end

  // compare every code length in parallel
  assign below[0] = 1'b0;

  for (genvar l = 1; l <= 15; l++) begin : g_length
    logic [l-1:0] prefix;
    logic [l:0]   limit;
    logic [8:0]   offset;

    assign prefix = code[14 -: l];
    assign limit = use_distance ? distance_limit[l][l:0] : litlen_limit[l][l:0];
    assign offset = use_distance ? distance_offset[l] : litlen_offset[l];
    assign below[l] = {1'b0, prefix} < limit;
    assign literal_below[l] = {1'b0, prefix} < literal_limit[l][l:0];
    assign candidate[l] = offset + 9'(prefix);
  end

  // pick the shortest length that holds the code
  assign length_onehot = below[15:1] & ~below[14:0];
  assign no_match = ~below[15];

  always_comb begin
    index = 9'd0;
    literal = 1'b0;
    for (int l = 1; l <= 15; l++) begin
      index = index | (candidate[l] & {9{length_onehot[l]}});
      literal = literal | (literal_below[l] & length_onehot[l]);
    end
    literal = literal & ~use_distance;
  end

endmodule
