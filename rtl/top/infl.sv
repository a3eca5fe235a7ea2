// Onomichi-INFL top level

module infl
  import infl_pkg::*;
#(
  parameter int SCAN_OFFSETS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // resets
  logic       reset_done;
  logic       west_rst_n;
  logic       east_rst_n;
  logic [3:0] lane_rst_n;

  infl_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_done(reset_done),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n),
    .lane_rst_n(lane_rst_n)
  );

  // settings and status
  logic        enable;
  logic [11:0] chunk_min;
  logic [11:0] block_split;
  logic        stall_cycle;
  logic        abandoned;
  logic [3:0]  lane_busy;
  logic        member_closed;
  logic        member_failed;
  logic        merger_busy;
  logic [3:0]  bytes_out;

  // ingress
  logic        ingress_valid;
  logic        ingress_ready;
  logic [63:0] ingress_data;
  logic [7:0]  ingress_keep;
  logic        ingress_last;

  infl_ingress u_ingress (
    .clk(clk),
    .rst_n(west_rst_n),
    .reset_done(reset_done),
    .enable(enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .out_valid(ingress_valid),
    .out_ready(ingress_ready),
    .out_data(ingress_data),
    .out_keep(ingress_keep),
    .out_last(ingress_last),
    .stall_cycle(stall_cycle)
  );

  // scanner on its own clock gate
  logic        scanner_clk;
  logic        scanner_busy;
  logic        seek;
  logic        scanned_valid;
  logic        scanned_ready;
  logic [63:0] scanned_data;
  logic [7:0]  scanned_keep;
  logic        scanned_last;
  logic [7:0]  scanned_member_flags;
  logic        scanned_block_valid;
  logic [5:0]  scanned_block_bit;

  infl_clock_gate u_scanner_gate (
    .clk(clk),
    .enable(ingress_valid || scanner_busy),
    .test_enable(test_mode),
    .gated_clk(scanner_clk)
  );

  infl_scanner #(
    .SCAN_OFFSETS(SCAN_OFFSETS)
  ) u_scanner (
    .clk(scanner_clk),
    .rst_n(west_rst_n),
    .in_valid(ingress_valid),
    .in_ready(ingress_ready),
    .in_data(ingress_data),
    .in_keep(ingress_keep),
    .in_last(ingress_last),
    .seek(seek),
    .out_valid(scanned_valid),
    .out_ready(scanned_ready),
    .out_data(scanned_data),
    .out_keep(scanned_keep),
    .out_last(scanned_last),
    .out_member_flags(scanned_member_flags),
    .out_block_valid(scanned_block_valid),
    .out_block_bit(scanned_block_bit),
    .busy(scanner_busy)
  );

  // dispatcher
  logic                    dispatcher_busy;
  logic [3:0]              lane_free;
  logic                    resync;
  logic [2:0]              resync_chunk;
  logic                    assign_valid;
  logic [1:0]              assign_lane;
  logic [2:0]              assign_chunk;
  start_kind_t             assign_kind;
  logic [POS_W-1:0]        assign_pos;
  logic                    end_valid;
  logic [1:0]              end_lane;
  end_kind_t               end_kind;
  logic [POS_W-1:0]        end_pos;
  logic [WORD_INDEX_W-1:0] end_last_word;
  logic                    bc_valid;
  bc_t                     bc;
  logic                    bc_stall;

  infl_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(west_rst_n),
    .in_valid(scanned_valid),
    .in_ready(scanned_ready),
    .in_data(scanned_data),
    .in_keep(scanned_keep),
    .in_last(scanned_last),
    .in_member_flags(scanned_member_flags),
    .in_block_valid(scanned_block_valid),
    .in_block_bit(scanned_block_bit),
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
    .busy(dispatcher_busy)
  );

  // resolver, its engine on its own clock gate
  logic  engine_clk;
  logic  engine_enable;
  logic  me_valid;
  me_t   me;
  logic  mw_valid;
  mw_t   mw;
  logic  ev_valid;
  ev_t   ev;

  infl_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(test_mode),
    .gated_clk(engine_clk)
  );

  infl_resolver u_resolver (
    .clk(clk),
    .rst_n(west_rst_n),
    .engine_clk(engine_clk),
    .engine_enable(engine_enable),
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
    .lane_free(lane_free),
    .resync(resync),
    .resync_chunk(resync_chunk),
    .ev_valid(ev_valid),
    .ev(ev),
    .me_valid(me_valid),
    .me(me),
    .mw_valid(mw_valid),
    .mw(mw),
    .abandoned(abandoned),
    .lane_busy(lane_busy)
  );

  // lanes, chained west to east
  logic            ring_bc_valid [5];
  logic [BC_W-1:0] ring_bc [5];
  logic            ring_bc_stall [5];
  logic            ring_dr_valid [5];
  logic [DR_W-1:0] ring_dr [5];
  logic            ring_dr_stall [5];
  logic            ring_me_valid [5];
  logic [ME_W-1:0] ring_me [5];
  logic            ring_mw_valid [5];
  logic [MW_W-1:0] ring_mw [5];
  logic            ring_ev_valid [5];
  logic [EV_W-1:0] ring_ev [5];
  logic [1:0]      ring_index [5];
  logic            east_dr_stall;

  assign ring_index[0] = 2'd0;
  assign ring_dr_valid[0] = 1'b0;
  assign ring_dr[0] = '0;
  assign ring_bc_valid[0] = bc_valid;
  assign ring_bc[0] = bc;
  assign bc_stall = ring_bc_stall[0];
  assign ring_me_valid[0] = me_valid;
  assign ring_me[0] = me;
  assign mw_valid = ring_mw_valid[0];
  assign mw = ring_mw[0];
  assign ev_valid = ring_ev_valid[0];
  assign ev = ring_ev[0];

  assign ring_bc_stall[4] = 1'b0;
  assign ring_dr_stall[4] = east_dr_stall;
  assign ring_mw_valid[4] = 1'b0;
  assign ring_mw[4] = '0;
  assign ring_ev_valid[4] = 1'b0;
  assign ring_ev[4] = '0;

  infl_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(),
    .w_lane_index(ring_index[0]),
    .e_lane_index(ring_index[1]),
    .w_bc_valid(ring_bc_valid[0]),
    .w_bc(ring_bc[0]),
    .e_bc_valid(ring_bc_valid[1]),
    .e_bc(ring_bc[1]),
    .w_bc_stall(ring_bc_stall[0]),
    .e_bc_stall(ring_bc_stall[1]),
    .w_dr_valid(ring_dr_valid[0]),
    .w_dr(ring_dr[0]),
    .e_dr_valid(ring_dr_valid[1]),
    .e_dr(ring_dr[1]),
    .w_dr_stall(ring_dr_stall[0]),
    .e_dr_stall(ring_dr_stall[1]),
    .w_me_valid(ring_me_valid[0]),
    .w_me(ring_me[0]),
    .e_me_valid(ring_me_valid[1]),
    .e_me(ring_me[1]),
    .e_mw_valid(ring_mw_valid[1]),
    .e_mw(ring_mw[1]),
    .w_mw_valid(ring_mw_valid[0]),
    .w_mw(ring_mw[0]),
    .e_ev_valid(ring_ev_valid[1]),
    .e_ev(ring_ev[1]),
    .w_ev_valid(ring_ev_valid[0]),
    .w_ev(ring_ev[0])
  );

  infl_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(),
    .w_lane_index(ring_index[1]),
    .e_lane_index(ring_index[2]),
    .w_bc_valid(ring_bc_valid[1]),
    .w_bc(ring_bc[1]),
    .e_bc_valid(ring_bc_valid[2]),
    .e_bc(ring_bc[2]),
    .w_bc_stall(ring_bc_stall[1]),
    .e_bc_stall(ring_bc_stall[2]),
    .w_dr_valid(ring_dr_valid[1]),
    .w_dr(ring_dr[1]),
    .e_dr_valid(ring_dr_valid[2]),
    .e_dr(ring_dr[2]),
    .w_dr_stall(ring_dr_stall[1]),
    .e_dr_stall(ring_dr_stall[2]),
    .w_me_valid(ring_me_valid[1]),
    .w_me(ring_me[1]),
    .e_me_valid(ring_me_valid[2]),
    .e_me(ring_me[2]),
    .e_mw_valid(ring_mw_valid[2]),
    .e_mw(ring_mw[2]),
    .w_mw_valid(ring_mw_valid[1]),
    .w_mw(ring_mw[1]),
    .e_ev_valid(ring_ev_valid[2]),
    .e_ev(ring_ev[2]),
    .w_ev_valid(ring_ev_valid[1]),
    .w_ev(ring_ev[1])
  );

  infl_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(),
    .w_lane_index(ring_index[2]),
    .e_lane_index(ring_index[3]),
    .w_bc_valid(ring_bc_valid[2]),
    .w_bc(ring_bc[2]),
    .e_bc_valid(ring_bc_valid[3]),
    .e_bc(ring_bc[3]),
    .w_bc_stall(ring_bc_stall[2]),
    .e_bc_stall(ring_bc_stall[3]),
    .w_dr_valid(ring_dr_valid[2]),
    .w_dr(ring_dr[2]),
    .e_dr_valid(ring_dr_valid[3]),
    .e_dr(ring_dr[3]),
    .w_dr_stall(ring_dr_stall[2]),
    .e_dr_stall(ring_dr_stall[3]),
    .w_me_valid(ring_me_valid[2]),
    .w_me(ring_me[2]),
    .e_me_valid(ring_me_valid[3]),
    .e_me(ring_me[3]),
    .e_mw_valid(ring_mw_valid[3]),
    .e_mw(ring_mw[3]),
    .w_mw_valid(ring_mw_valid[2]),
    .w_mw(ring_mw[2]),
    .e_ev_valid(ring_ev_valid[3]),
    .e_ev(ring_ev[3]),
    .w_ev_valid(ring_ev_valid[2]),
    .w_ev(ring_ev[2])
  );

  infl_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(),
    .w_lane_index(ring_index[3]),
    .e_lane_index(ring_index[4]),
    .w_bc_valid(ring_bc_valid[3]),
    .w_bc(ring_bc[3]),
    .e_bc_valid(ring_bc_valid[4]),
    .e_bc(ring_bc[4]),
    .w_bc_stall(ring_bc_stall[3]),
    .e_bc_stall(ring_bc_stall[4]),
    .w_dr_valid(ring_dr_valid[3]),
    .w_dr(ring_dr[3]),
    .e_dr_valid(ring_dr_valid[4]),
    .e_dr(ring_dr[4]),
    .w_dr_stall(ring_dr_stall[3]),
    .e_dr_stall(ring_dr_stall[4]),
    .w_me_valid(ring_me_valid[3]),
    .w_me(ring_me[3]),
    .e_me_valid(ring_me_valid[4]),
    .e_me(ring_me[4]),
    .e_mw_valid(ring_mw_valid[4]),
    .e_mw(ring_mw[4]),
    .w_mw_valid(ring_mw_valid[3]),
    .w_mw(ring_mw[3]),
    .e_ev_valid(ring_ev_valid[4]),
    .e_ev(ring_ev[4]),
    .w_ev_valid(ring_ev_valid[3]),
    .w_ev(ring_ev[3])
  );

  // merger and combiner at the east end
  infl_merger u_merger (
    .clk(clk),
    .rst_n(east_rst_n),
    .dr_valid(ring_dr_valid[4]),
    .dr(dr_t'(ring_dr[4])),
    .dr_stall(east_dr_stall),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .member_closed(member_closed),
    .member_failed(member_failed),
    .bytes_out(bytes_out),
    .busy(merger_busy)
  );

  // carry the east counts west through two registers
  logic       closed_west [2];
  logic       failed_west [2];
  logic [3:0] bytes_west [2];
  logic       busy_west [2];

  always_ff @(posedge clk or negedge west_rst_n) begin
    if (!west_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        closed_west[i] <= 1'b0;
        failed_west[i] <= 1'b0;
        bytes_west[i] <= '0;
        busy_west[i] <= 1'b0;
      end
    end else begin
      closed_west[0] <= member_closed;
      failed_west[0] <= member_failed;
      bytes_west[0] <= bytes_out;
      closed_west[1] <= closed_west[0];
      failed_west[1] <= failed_west[0];
      bytes_west[1] <= bytes_west[0];
      busy_west[0] <= merger_busy;
      busy_west[1] <= busy_west[0];
    end
  end

  // register port
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  infl_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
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

  infl_reg_core u_reg_core (
    .clk(clk),
    .rst_n(west_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .enable(enable),
    .chunk_min(chunk_min),
    .block_split(block_split),
    .busy(dispatcher_busy || scanner_busy || ingress_valid || (lane_busy != 4'd0) || busy_west[1]),
    .lane_busy(lane_busy),
    .seeking(seek),
    .member_closed(closed_west[1]),
    .member_failed(failed_west[1]),
    .bytes_out(bytes_west[1]),
    .abandoned(abandoned),
    .stall_cycle(stall_cycle)
  );

endmodule
