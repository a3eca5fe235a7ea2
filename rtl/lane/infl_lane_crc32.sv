// Drain CRC32, up to eight bytes a cycle

module infl_lane_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic        update,
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] crc_bytes(input logic [31:0] state, input logic [63:0] bytes, input int n);
    logic [31:0] c;
    c = state;
    for (int i = 0; i < 8 * n; i++) begin
      c = (c >> 1) ^ ((c[0] ^ bytes[i]) ? POLY : 32'd0);
    end
    return c;
  endfunction

  logic [31:0] after_eight;
  logic [31:0] after_four;
  logic [31:0] after_two;
  logic [31:0] after_one;
  logic [63:0] rest_four;
  logic [63:0] rest_two;

  // Short beats are split into four, two and one byte steps so every count takes one cycle.
  always_comb begin
    after_eight = crc_bytes(crc, data, 8);
    after_four = count[2] ? crc_bytes(crc, data, 4) : crc;
    rest_four = count[2] ? (data >> 32) : data;
    after_two = count[1] ? crc_bytes(after_four, rest_four, 2) : after_four;
    rest_two = count[1] ? (rest_four >> 16) : rest_four;
    after_one = count[0] ? crc_bytes(after_two, rest_two, 1) : after_two;
  end

  // update state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (load) begin
      crc <= load_value;
    end else if (update) begin
      crc <= count[3] ? after_eight : after_one;
    end
  end

endmodule
