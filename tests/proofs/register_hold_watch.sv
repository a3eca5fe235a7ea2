// Register request hold property

module infl_register_hold (
  input wire        clk,
  input wire        rst_n,
  input wire        reg_clk,
  input wire        reg_rst_n,
  input wire        reg_req,
  input wire        reg_we,
  input wire [15:0] reg_addr,
  input wire [31:0] reg_wdata
);

  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        request;
  wire        request_write;
  wire [15:0] request_address;
  wire [31:0] request_data;
  wire        acknowledge;
  wire [31:0] acknowledge_data;
  wire        enable;
  wire [11:0] chunk_min;
  wire [11:0] block_split;
  wire        request_sync;

  // functional mode, in which reg_rst_n resets the whole port
  infl_reg_port u_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  infl_reg_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .enable(enable),
    .chunk_min(chunk_min),
    .block_split(block_split),
    .busy(1'b0),
    .lane_busy(4'd0),
    .seeking(1'b0),
    .member_closed(1'b0),
    .member_failed(1'b0),
    .bytes_out(4'd0),
    .abandoned(1'b0),
    .stall_cycle(1'b0)
  );

  // Copy the core's request synchronizer, which takes the same clock, reset and input.
  infl_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // find the clock edges in each solver step
  reg       started = 1'b0;
  reg       clk_last = 1'b0;
  reg       reg_clk_last = 1'b0;
  reg [1:0] clk_edges = 2'd0;
  wire      clk_rise = clk && !clk_last;
  wire      reg_clk_rise = reg_clk && !reg_clk_last;

  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    reg_clk_last <= reg_clk;
    if (reg_clk_rise) begin
      clk_edges <= 2'd0;
    end else if (clk_rise && clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  // Start both domains in reset, and give clk three rising edges or more in every reg_clk period, since
  // 11.76 ns is under a third of 40 ns. Both resets, their lengths and the requester are free after the
  // first step.
  always @* begin
    if (!started) begin
      assume (!rst_n && !reg_rst_n);
    end
    if (reg_clk_rise) begin
      assume (clk_edges == 2'd3);
    end
  end

  // record the fields issued with each request
  reg        request_last = 1'b0;
  reg [48:0] issued = 49'd0;
  wire [48:0] held = {request_write, request_address, request_data};
  wire        issue = request && !request_last;

  always @($global_clock) begin
    request_last <= request;
    if (issue) begin
      issued <= held;
    end
  end

  // The core may sample the fields in any cycle of its access, so they must keep the issued values all that
  // time, whatever reg_rst_n does. A field that changes there can reach the core's capture edge half old and
  // half new, because each of its flops and decode paths has its own delay.
  always @* begin
    if (request_sync && !acknowledge && !issue) begin
      assert (held == issued);
    end
  end

endmodule
