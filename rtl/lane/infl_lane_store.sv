// Lane store, four interleaved banks

module infl_lane_store
  import infl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // move bus access, never refused
  input  logic                          move_valid,
  input  logic                          move_write,
  input  logic [STORE_ADDR_W-1:0]       move_addr,
  input  logic [63:0]                   move_data,
  input  logic [7:0]                    move_mask,

  // capture writes
  input  logic                          capture_valid,
  input  logic [STORE_ADDR_W-1:0]       capture_addr,
  input  logic [63:0]                   capture_data,
  output logic                          capture_grant,

  // copy engine writes
  input  logic                          copy_write_valid,
  input  logic [STORE_ADDR_W-1:0]       copy_write_addr,
  input  logic [63:0]                   copy_write_data,
  input  logic [7:0]                    copy_write_mask,
  output logic                          copy_write_grant,

  // input reader
  input  logic                          input_valid,
  input  logic [STORE_ADDR_W-1:0]       input_addr,
  output logic                          input_grant,

  // copy engine reads, two neighbouring words
  input  logic                          copy_read0_valid,
  input  logic [STORE_ADDR_W-1:0]       copy_read0_addr,
  output logic                          copy_read0_grant,
  input  logic                          copy_read1_valid,
  input  logic [STORE_ADDR_W-1:0]       copy_read1_addr,
  output logic                          copy_read1_grant,

  // drain reads
  input  logic                          drain_valid,
  input  logic [STORE_ADDR_W-1:0]       drain_addr,
  output logic                          drain_grant,

  // read data, two cycles after the grant
  output logic [3:0][63:0]              bank_data
);

  localparam int SOURCES = 7;

  logic [SOURCES-1:0]                   source_valid;
  logic [SOURCES-1:0][STORE_ADDR_W-1:0] source_addr;
  logic [SOURCES-1:0]                   source_write;
  logic [3:0][SOURCES-1:0]              bank_grant;
  logic [SOURCES-1:0]                   grant;

  logic [3:0]                           sram_enable;
  logic [3:0]                           sram_write;
  logic [3:0][10:0]                     sram_addr;
  logic [3:0][63:0]                     sram_wdata;
  logic [3:0][7:0]                      sram_mask;
  logic [3:0][63:0]                     sram_rdata;
  logic [3:0]                           read_issued;

  // list sources in priority order
  assign source_valid = {drain_valid, copy_read1_valid, copy_read0_valid, input_valid,
                         copy_write_valid, capture_valid, move_valid};
  assign source_addr = {drain_addr, copy_read1_addr, copy_read0_addr, input_addr,
                        copy_write_addr, capture_addr, move_addr};
  assign source_write = {4'b0000, 1'b1, 1'b1, move_write};

  // arbitrate each bank, lowest source first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_grant[b] = '0;
      for (int s = SOURCES - 1; s >= 0; s--) begin
        if (source_valid[s] && (source_addr[s][1:0] == 2'(b))) begin
          bank_grant[b] = '0;
          bank_grant[b][s] = 1'b1;
        end
      end
    end
    grant = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];
  end

  assign capture_grant = grant[1];
  assign copy_write_grant = grant[2];
  assign input_grant = grant[3];
  assign copy_read0_grant = grant[4];
  assign copy_read1_grant = grant[5];
  assign drain_grant = grant[6];

  // steer the winner to each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sram_enable[b] = |bank_grant[b];
      sram_write[b] = |(bank_grant[b] & source_write);
      sram_addr[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (bank_grant[b][s]) begin
          sram_addr[b] = source_addr[s][12:2];
        end
      end
      if (bank_grant[b][0]) begin
        sram_wdata[b] = move_data;
        sram_mask[b] = move_mask;
      end else if (bank_grant[b][1]) begin
        sram_wdata[b] = capture_data;
        sram_mask[b] = 8'hFF;
      end else begin
        sram_wdata[b] = copy_write_data;
        sram_mask[b] = copy_write_mask;
      end
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    infl_sram_2048x64 u_sram (
      .clk(clk),
      .enable(sram_enable[b]),
      .write_enable(sram_write[b]),
      .address(sram_addr[b]),
      .write_data(sram_wdata[b]),
      .byte_mask(sram_mask[b]),
      .read_data(sram_rdata[b])
    );
  end

  // The read takes most of the cycle, so the macro output goes straight into a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= sram_enable & ~sram_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_issued[b]) begin
          bank_data[b] <= sram_rdata[b];
        end
      end
    end
  end

endmodule
