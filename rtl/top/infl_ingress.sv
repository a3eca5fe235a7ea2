// Input stream FIFO

module infl_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_done,
  input  logic        enable,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,

  output logic        stall_cycle
);

  localparam int DEPTH = 4;

  logic [63:0] fifo_data [DEPTH];
  logic [7:0]  fifo_keep [DEPTH];
  logic        fifo_last [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        ready_q;
  logic        push;
  logic        pop;

  // Ready resets high and is qualified by the last reset stage, so the first beat is taken one edge after release.
  assign s_axis_tready = ready_q & reset_done;
  assign push = s_axis_tvalid & s_axis_tready;
  assign pop = out_valid & out_ready;
  assign out_valid = (count != 3'd0);
  assign out_data = fifo_data[read_pointer];
  assign out_keep = fifo_keep[read_pointer];
  assign out_last = fifo_last[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // store accepted beats
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= s_axis_tdata;
      fifo_keep[write_pointer] <= s_axis_tkeep;
      fifo_last[write_pointer] <= s_axis_tlast;
    end
  end

  // move pointers and the registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b1;
      stall_cycle <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      ready_q <= enable & (count_next < 3'(DEPTH));
      stall_cycle <= s_axis_tvalid & ~s_axis_tready;
    end
  end

endmodule
