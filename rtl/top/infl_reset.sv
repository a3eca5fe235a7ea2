// Core reset pipeline

module infl_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       reset_done,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic [3:0] lane_rst_n
);

  logic sync_n;
  logic stage_n;
  logic west_q;
  logic east_q;
  logic [3:0] lane_q;

  // synchronize release
  infl_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(sync_n)
  );

  // register the release twice, one copy for each destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 1'b0;
      west_q <= 1'b0;
      east_q <= 1'b0;
      lane_q <= '0;
    end else begin
      stage_n <= sync_n;
      west_q <= stage_n;
      east_q <= stage_n;
      lane_q <= {4{stage_n}};
    end
  end

  // hold internal resets inactive in test mode
  assign reset_done = west_q;
  assign west_rst_n = west_q | test_mode;
  assign east_rst_n = east_q | test_mode;
  assign lane_rst_n = lane_q | {4{test_mode}};

endmodule
