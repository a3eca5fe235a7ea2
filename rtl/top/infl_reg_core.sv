// Settings and counters, clk side

module infl_reg_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,

  output logic        enable,
  output logic [11:0] chunk_min,
  output logic [11:0] block_split,

  input  logic        busy,
  input  logic [3:0]  lane_busy,
  input  logic        seeking,

  input  logic        member_closed,
  input  logic        member_failed,
  input  logic [3:0]  bytes_out,
  input  logic        abandoned,
  input  logic        stall_cycle
);

  localparam logic [31:0] ID_VALUE = 32'h494E464C;
  localparam logic [11:0] SIZE_LOW = 12'd128;
  localparam logic [11:0] SIZE_HIGH = 12'd2047;

  logic        request_sync;
  logic        access;
  logic        clear;
  logic [11:0] size_value;
  logic [31:0] members;
  logic [31:0] bytes_total;
  logic [31:0] failed;
  logic [31:0] abandoned_total;
  logic [31:0] stalls;
  logic [31:0] read_value;

  infl_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  assign access = request_sync && !acknowledge;

  // clamp a size setting to 1024..16376 bytes
  always_comb begin
    if (request_data < {17'd0, SIZE_LOW, 3'd0}) begin
      size_value = SIZE_LOW;
    end else if (request_data > {17'd0, SIZE_HIGH, 3'd0}) begin
      size_value = SIZE_HIGH;
    end else begin
      size_value = request_data[14:3];
    end
  end

  always_comb begin
    case (request_address)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = {31'd0, enable};
      16'h0008: read_value = {17'd0, chunk_min, 3'd0};
      16'h000C: read_value = {17'd0, block_split, 3'd0};
      16'h0010: read_value = {23'd0, seeking, lane_busy, 3'd0, busy};
      16'h0020: read_value = members;
      16'h0024: read_value = bytes_total;
      16'h0028: read_value = failed;
      16'h002C: read_value = abandoned_total;
      16'h0030: read_value = stalls;
      default: read_value = '0;
    endcase
  end

  assign clear = access && request_write && (request_address == 16'h0004) && request_data[1];

  // serve one access per request and hold the answer until the request drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      enable <= 1'b1;
      chunk_min <= 12'd512;
      block_split <= 12'd1536;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
        if (request_write) begin
          case (request_address)
            16'h0004: enable <= request_data[0];
            16'h0008: chunk_min <= size_value;
            16'h000C: block_split <= size_value;
            default: begin
            end
          endcase
        end
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the read data through a core reset, because the port may still take it while the reset clears acknowledge.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_data <= read_value;
    end
  end

  // count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      members <= '0;
      bytes_total <= '0;
      failed <= '0;
      abandoned_total <= '0;
      stalls <= '0;
    end else if (clear) begin
      members <= '0;
      bytes_total <= '0;
      failed <= '0;
      abandoned_total <= '0;
      stalls <= '0;
    end else begin
      members <= members + 32'(member_closed);
      bytes_total <= bytes_total + 32'(bytes_out);
      failed <= failed + 32'(member_failed);
      abandoned_total <= abandoned_total + 32'(abandoned);
      stalls <= stalls + 32'(stall_cycle);
    end
  end

endmodule
