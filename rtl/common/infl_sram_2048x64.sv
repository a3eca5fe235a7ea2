// Store bank SRAM wrapper

module infl_sram_2048x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_mask,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  // expand byte mask to bit mask
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{byte_mask[i]}};
    end
  end

  // A_REN is low during a write so the output register keeps the last read word.
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write_enable),
    .A_REN(~write_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(11'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
