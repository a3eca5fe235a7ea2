// Register port, reg_clk side

module infl_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_t;

  logic  release_n;
  logic  port_rst_n;
  logic  acknowledge_sync;
  logic  start;
  port_t state;

  // synchronize the port reset release
  infl_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(1'b1),
    .q(release_n)
  );

  assign port_rst_n = release_n | test_mode;

  infl_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(port_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign start = (state == PORT_IDLE) && reg_req && !acknowledge_sync;

  // The core may still take the held fields under its synchronized request after reg_rst_n has cleared the
  // request, so the fields have no reset and load only at a start outside reset.
  always_ff @(posedge reg_clk) begin
    if (start && port_rst_n) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // hold the request until the core acknowledges, then wait for the handshake to close
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= acknowledge_data;
            state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!acknowledge_sync) begin
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

endmodule
