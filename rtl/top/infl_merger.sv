// Output merger

module infl_merger
  import infl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dr_valid,
  input  dr_t         dr,
  output logic        dr_stall,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        member_closed,
  output logic        member_failed,
  output logic [3:0]  bytes_out,
  output logic        busy
);

  // Up to 14 beats can arrive after the count passes the stall level (one register here, one per lane back west,
  // the resolver's output register and eight ring stops east), so 16 entries allow a level of one.
  localparam int DEPTH = 16;
  localparam int STALL_LEVEL = 1;

  typedef enum logic [1:0] {
    MERGE_RUN,
    MERGE_WAIT,
    MERGE_CLOSE
  } merge_t;

  // drain beats without the member end flag, which the merger does not use
  typedef struct packed {
    dr_kind_t    kind;
    logic [3:0]  count;
    logic [63:0] data;
    logic        error;
    logic        member_first;
  } beat_t;

  // drain beat buffer, sized for the stall round trip
  beat_t       fifo [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        push;
  logic        pop;
  beat_t       head;
  logic        head_valid;

  merge_t      state;
  logic        close_fail;
  logic [63:0] carry;
  logic [2:0]  carry_count;
  logic        pending_valid;
  logic [63:0] pending;
  logic        out_free;
  logic        take_data;

  logic [63:0]  incoming;
  logic [127:0] combined;
  logic [3:0]   total;

  logic [3:0]  bytes_out_next;
  logic        segment_valid;
  logic        segment_ready;
  logic        trailer_valid;
  logic        result_valid;
  logic        result_fail;

  assign head = fifo[read_pointer];
  assign head_valid = (count != 5'd0);
  assign push = dr_valid;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  // pack the incoming bytes behind the carried ones
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      incoming[8*b +: 8] = (4'(b) < head.count) ? head.data[8*b +: 8] : 8'h00;
    end
    combined = {64'd0, carry} | ({64'd0, incoming} << {carry_count, 3'd0});
    total = {1'b0, carry_count} + head.count;
  end

  assign take_data = (state == MERGE_RUN) && head_valid && (head.kind == DR_DATA) && (!pending_valid || out_free);
  assign segment_valid = (state == MERGE_RUN) && head_valid && (head.kind == DR_SEGMENT) && !head.error;
  assign trailer_valid = head_valid && (head.kind == DR_TRAILER);

  always_comb begin
    pop = 1'b0;
    if (state == MERGE_RUN && head_valid) begin
      case (head.kind)
        DR_DATA: pop = take_data;
        DR_SEGMENT: pop = head.error || segment_ready;
        DR_TRAILER: pop = 1'b0;
        default: pop = 1'b1;
      endcase
    end
    if (state == MERGE_WAIT) begin
      pop = result_valid;
    end
  end

  // fold segments and check trailers
  infl_crc_combiner u_combiner (
    .clk(clk),
    .rst_n(rst_n),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment_length(head.data[63:32]),
    .segment_crc(head.data[31:0]),
    .segment_first(head.member_first),
    .trailer_valid(trailer_valid),
    .trailer_isize(head.data[63:32]),
    .trailer_crc(head.data[31:0]),
    .result_valid(result_valid),
    .result_fail(result_fail)
  );

  // buffer the drain beats
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= '{kind: dr.kind, count: dr.count, data: dr.data, error: dr.error,
                              member_first: dr.member_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dr_stall <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
      dr_stall <= (count > 5'(STALL_LEVEL));
    end
  end

  // hold the last full beat of a member until more bytes or its end arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MERGE_RUN;
      close_fail <= 1'b0;
      carry <= '0;
      carry_count <= '0;
      pending_valid <= 1'b0;
      pending <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end

      case (state)
        MERGE_RUN: begin
          if (take_data) begin
            if (pending_valid) begin
              m_axis_tvalid <= 1'b1;
              m_axis_tdata <= pending;
              m_axis_tkeep <= 8'hFF;
              m_axis_tlast <= 1'b0;
              m_axis_tuser <= 1'b0;
            end
            if (total >= 4'd8) begin
              pending_valid <= 1'b1;
              pending <= combined[63:0];
              carry <= combined[127:64];
              carry_count <= 3'(total - 4'd8);
            end else begin
              pending_valid <= 1'b0;
              carry <= combined[63:0];
              carry_count <= 3'(total);
            end
          end else if (head_valid && (head.kind == DR_SEGMENT) && head.error) begin
            close_fail <= 1'b1;
            state <= MERGE_CLOSE;
          end else if (head_valid && (head.kind == DR_TRAILER)) begin
            state <= MERGE_WAIT;
          end
        end

        MERGE_WAIT: begin
          if (result_valid) begin
            close_fail <= result_fail;
            state <= MERGE_CLOSE;
          end
        end

        // flush the member with tlast on its final beat
        MERGE_CLOSE: begin
          if (out_free) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tuser <= close_fail;
            if (pending_valid) begin
              m_axis_tdata <= pending;
              m_axis_tkeep <= 8'hFF;
              pending_valid <= 1'b0;
              if (carry_count == 3'd0) begin
                m_axis_tlast <= 1'b1;
                state <= MERGE_RUN;
              end else begin
                m_axis_tlast <= 1'b0;
                m_axis_tuser <= 1'b0;
              end
            end else begin
              m_axis_tdata <= carry;
              m_axis_tkeep <= 8'((9'd1 << carry_count) - 9'd1);
              m_axis_tlast <= 1'b1;
              carry <= '0;
              carry_count <= '0;
              state <= MERGE_RUN;
            end
          end
        end

        default: begin
          state <= MERGE_RUN;
        end
      endcase
    end
  end

  // report output beats for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_closed <= 1'b0;
      member_failed <= 1'b0;
      bytes_out <= '0;
      busy <= 1'b0;
    end else begin
      member_closed <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      member_failed <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser;
      bytes_out <= (m_axis_tvalid && m_axis_tready) ? bytes_out_next : 4'd0;
      busy <= head_valid || pending_valid || (carry_count != 3'd0) || (state != MERGE_RUN) ||
              (m_axis_tvalid && !m_axis_tready);
    end
  end

  always_comb begin
    bytes_out_next = '0;
    for (int b = 0; b < 8; b++) begin
      bytes_out_next = bytes_out_next + 4'(m_axis_tkeep[b]);
    end
  end

endmodule
