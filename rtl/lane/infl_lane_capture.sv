// Broadcast capture and candidate list

module infl_lane_capture
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              lane_index,
  input  logic                    bc_valid,
  input  bc_t                     bc,
  input  logic                    lane_free,
  input  logic                    capturing,
  input  logic                    clear,

  // chunk commands
  output logic                    assign_valid,
  output start_kind_t             assign_kind,
  output logic [POS_W-1:0]        assign_pos,
  output logic                    end_valid,
  output end_kind_t               end_kind,
  output logic [POS_W-1:0]        end_pos,
  output logic                    almost_full,

  // store writes
  output logic                    write_valid,
  output logic [STORE_ADDR_W-1:0] write_addr,
  output logic [63:0]             write_data,
  input  logic                    write_grant,

  // input held in the store
  output logic [WORD_INDEX_W-1:0] avail_index,
  input  logic                    more_valid,
  input  logic [WORD_INDEX_W-1:0] more_index,

  // candidates after the chunk start, oldest first
  output logic                    candidate_valid,
  output start_kind_t             candidate_kind,
  output logic [POS_W-1:0]        candidate_pos,
  input  logic                    candidate_pop,

  // stall episodes
  output logic                    stall_event_valid,
  output logic [31:0]             stall_event_count,
  input  logic                    stall_event_ack
);

  localparam int DEPTH = 20;
  localparam int CANDIDATES = 8;

  logic   own;
  logic   take_word;
  logic [63:0] fifo_head;
  logic [10:0] write_slot;
  logic   fifo_not_empty;
  logic   fifo_full;
  logic [$clog2(DEPTH+1)-1:0] fifo_count;
  logic [POS_W-1:0] chunk_start;

  assign own = bc_valid && (bc.lane == lane_index);
  assign assign_valid = own && (bc.kind == BC_ASSIGN) && lane_free;
  assign assign_kind = start_kind_t'(bc.data[36:35]);
  assign assign_pos = bc.data[34:0];
  assign end_valid = own && (bc.kind == BC_END) && capturing;
  assign end_kind = end_kind_t'(bc.data[36:35]);
  assign end_pos = bc.data[34:0];
  assign take_word = own && (bc.kind == BC_WORD) && capturing;

  // queue captured words for the store
  infl_lane_fifo #(
    .WIDTH(64),
    .DEPTH(DEPTH)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(take_word),
    .push_data(bc.data),
    .pop(write_grant),
    .head(fifo_head),
    .not_empty(fifo_not_empty),
    .full(fifo_full),
    .count(fifo_count)
  );

  assign almost_full = (fifo_count > ($clog2(DEPTH+1))'(DEPTH - 16));
  assign write_valid = fifo_not_empty;
  assign write_addr = {2'b11, write_slot};
  assign write_data = fifo_head;

  // Words of a chunk arrive in order from the start word, so a counter gives each slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (assign_valid) begin
      write_slot <= assign_pos[16:6];
    end else if (write_grant) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  // count words held in the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail_index <= '0;
      chunk_start <= '0;
    end else if (assign_valid) begin
      avail_index <= assign_pos[POS_W-1:6];
      chunk_start <= assign_pos;
    end else if (more_valid && (more_index >= avail_index)) begin
      avail_index <= more_index + 1'b1;
    end else if (write_grant) begin
      avail_index <= avail_index + 1'b1;
    end
  end

  // find the candidates of a captured word
  logic             member_found;
  logic [2:0]       member_byte;
  logic [POS_W-1:0] member_pos;
  logic [POS_W-1:0] block_pos;
  logic             block_found;

  always_comb begin
    member_found = 1'b0;
    member_byte = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bc.member_flags[b] && ({bc.index, 3'(b), 3'b000} > chunk_start)) begin
        member_found = 1'b1;
        member_byte = 3'(b);
      end
    end
    member_pos = {bc.index, member_byte, 3'b000};
    block_pos = {bc.index, bc.block_bit};
    block_found = bc.block_valid && (block_pos > chunk_start);
  end

  // keep the list in stream order
  start_kind_t [CANDIDATES-1:0]             list_kind;
  logic [CANDIDATES-1:0][POS_W-1:0]         list_pos;
  logic [$clog2(CANDIDATES+1)-1:0]          list_count;
  start_kind_t [CANDIDATES-1:0]             next_kind;
  logic [CANDIDATES-1:0][POS_W-1:0]         next_pos;
  logic [$clog2(CANDIDATES+1)-1:0]          next_count;
  start_kind_t [1:0]                        new_kind;
  logic [1:0][POS_W-1:0]                    new_pos;
  logic [1:0]                               new_valid;

  always_comb begin
    new_valid = '0;
    new_kind = {START_MEMBER, START_MEMBER};
    new_pos = '0;
    if (take_word && member_found && block_found) begin
      new_valid = 2'b11;
      if (block_pos < member_pos) begin
        new_kind = {START_MEMBER, START_BLOCK};
        new_pos = {member_pos, block_pos};
      end else begin
        new_kind = {START_BLOCK, START_MEMBER};
        new_pos = {block_pos, member_pos};
      end
    end else if (take_word && member_found) begin
      new_valid = 2'b01;
      new_kind[0] = START_MEMBER;
      new_pos[0] = member_pos;
    end else if (take_word && block_found) begin
      new_valid = 2'b01;
      new_kind[0] = START_BLOCK;
      new_pos[0] = block_pos;
    end

    next_kind = list_kind;
    next_pos = list_pos;
    next_count = list_count;
    if (candidate_pop && (list_count != 0)) begin
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        next_kind[i] = list_kind[i + 1];
        next_pos[i] = list_pos[i + 1];
      end
      next_count = list_count - 1'b1;
    end
    for (int n = 0; n < 2; n++) begin
      if (new_valid[n] && (next_count < ($clog2(CANDIDATES+1))'(CANDIDATES))) begin
        next_kind[next_count[$clog2(CANDIDATES)-1:0]] = new_kind[n];
        next_pos[next_count[$clog2(CANDIDATES)-1:0]] = new_pos[n];
        next_count = next_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_kind <= {CANDIDATES{START_MEMBER}};
      list_pos <= '0;
      list_count <= '0;
    end else if (clear || assign_valid) begin
      list_count <= '0;
    end else begin
      list_kind <= next_kind;
      list_pos <= next_pos;
      list_count <= next_count;
    end
  end

  assign candidate_valid = (list_count != 0);
  assign candidate_kind = list_kind[0];
  assign candidate_pos = list_pos[0];

  // count each stall episode
  logic [31:0] stall_cycles;
  logic        stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
      stalled <= 1'b0;
      stall_event_valid <= 1'b0;
      stall_event_count <= '0;
    end else begin
      stalled <= almost_full;
      if (almost_full) begin
        stall_cycles <= (stall_cycles == '1) ? stall_cycles : stall_cycles + 1'b1;
      end else if (stalled && !stall_event_valid) begin
        stall_event_valid <= 1'b1;
        stall_event_count <= stall_cycles;
        stall_cycles <= '0;
      end
      if (stall_event_ack) begin
        stall_event_valid <= 1'b0;
      end
    end
  end

endmodule
