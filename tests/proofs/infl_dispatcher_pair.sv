// Dispatcher with its resynchronization source

module infl_dispatcher_pair
  import infl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [63:0]             in_data,
  input  logic [7:0]              in_keep,
  input  logic                    in_last,
  input  logic [7:0]              in_member_flags,
  input  logic                    in_block_valid,
  input  logic [5:0]              in_block_bit,
  output logic                    seek,

  input  logic [11:0]             chunk_min,
  input  logic [11:0]             block_split,

  input  logic [3:0]              lane_free,
  input  logic                    resync_wanted,

  output logic                    assign_valid,
  output logic [1:0]              assign_lane,
  output logic [2:0]              assign_chunk,
  output start_kind_t             assign_kind,
  output logic [POS_W-1:0]        assign_pos,
  output logic                    end_valid,
  output logic [1:0]              end_lane,
  output end_kind_t               end_kind,
  output logic [POS_W-1:0]        end_pos,
  output logic [WORD_INDEX_W-1:0] end_last_word,

  output logic                    bc_valid,
  output bc_t                     bc_used,
  input  logic                    bc_stall,

  output logic                    busy
);

  bc_t        bc;
  logic       started = 1'b0;
  logic       resync;
  logic [2:0] resync_chunk;
  logic [2:0] newest_chunk;
  logic       assigned;

  // hold the pair in reset until the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The resolver's resynchronization, with every condition on the chunk table left free. It is sent only
  // after a chunk has been assigned (a member can fail only in an assigned lane) and never in a cycle with
  // an ASSIGN from the dispatcher, and it names the newest chunk assigned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b0;
      resync_chunk <= '0;
      newest_chunk <= '0;
      assigned <= 1'b0;
    end else begin
      resync <= 1'b0;
      if (resync_wanted && assigned && !assign_valid) begin
        resync <= 1'b1;
        resync_chunk <= newest_chunk;
      end
      if (assign_valid) begin
        newest_chunk <= assign_chunk;
        assigned <= 1'b1;
      end
    end
  end

  infl_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_member_flags(in_member_flags),
    .in_block_valid(in_block_valid),
    .in_block_bit(in_block_bit),
    .seek(seek),
    .chunk_min(chunk_min),
    .block_split(block_split),
    .lane_free(lane_free),
    .resync(resync),
    .resync_chunk(resync_chunk),
    .assign_valid(assign_valid),
    .assign_lane(assign_lane),
    .assign_chunk(assign_chunk),
    .assign_kind(assign_kind),
    .assign_pos(assign_pos),
    .end_valid(end_valid),
    .end_lane(end_lane),
    .end_kind(end_kind),
    .end_pos(end_pos),
    .end_last_word(end_last_word),
    .bc_valid(bc_valid),
    .bc(bc),
    .bc_stall(bc_stall),
    .busy(busy)
  );

  // Every lane takes the broadcast beat only with bc_valid, so the beat is compared only then.
  assign bc_used = bc_valid ? bc : '0;

endmodule
