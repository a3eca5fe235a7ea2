// Input reader for decoder word requests

module infl_lane_input_reader
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  // decoder side
  input  logic                    req_valid,
  input  logic [WORD_INDEX_W-1:0] req_index,
  output logic                    req_ready,
  output logic                    word_valid,
  output logic [63:0]             word_data,
  output logic                    busy,

  // input held in the store
  input  logic [WORD_INDEX_W-1:0] avail_index,
  input  logic                    input_ended,
  output logic                    need_input,

  // store
  output logic                    read_valid,
  output logic [STORE_ADDR_W-1:0] read_addr,
  input  logic                    read_grant,
  input  logic [3:0][63:0]        bank_data,

  // every 256th word
  output logic                    consumed_valid,
  output logic [WORD_INDEX_W-1:0] consumed_index,
  input  logic                    consumed_ack
);

  logic [WORD_INDEX_W-1:0] head_index;
  logic                    head_valid;
  logic                    head_ready;
  logic                    queue_full;
  logic [1:0]              queue_count;
  logic [WORD_INDEX_W-1:0] gap;
  logic                    held;
  logic                    take;

  // queue two requests
  assign req_ready = !queue_full && !clear;
  assign take = req_valid && req_ready;

  infl_lane_fifo #(
    .WIDTH(WORD_INDEX_W),
    .DEPTH(2)
  ) u_requests (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(take),
    .push_data(req_index),
    .pop(read_grant),
    .head(head_index),
    .not_empty(head_valid),
    .full(queue_full),
    .count(queue_count)
  );

  // The index is compared by difference so the word counter may wrap.
  assign gap = avail_index - head_index;
  assign held = (gap != 0) && !gap[WORD_INDEX_W-1];
  assign read_valid = head_valid && held;
  assign read_addr = {2'b11, head_index[10:0]};
  assign need_input = head_valid && !held && input_ended;

  // wait two cycles for the bank
  logic [1:0] pipe_valid;
  logic [1:0] bank_first;
  logic [1:0] bank_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      bank_first <= '0;
      bank_second <= '0;
    end else if (clear) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], read_valid && read_grant};
      bank_first <= head_index[1:0];
      bank_second <= bank_first;
    end
  end

  assign word_valid = pipe_valid[1];
  assign word_data = bank_data[bank_second];
  assign busy = head_valid || (pipe_valid != 0);

  // report consumption
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed_valid <= 1'b0;
      consumed_index <= '0;
    end else begin
      if (read_valid && read_grant && (head_index[7:0] == 8'hFF)) begin
        consumed_valid <= 1'b1;
        consumed_index <= head_index;
      end else if (consumed_ack) begin
        consumed_valid <= 1'b0;
      end
    end
  end

endmodule
