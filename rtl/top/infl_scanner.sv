// Member and block header scanner

module infl_scanner #(
  parameter int SCAN_OFFSETS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,

  input  logic        seek,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic [7:0]  out_member_flags,
  output logic        out_block_valid,
  output logic [5:0]  out_block_bit,

  output logic        busy
);

  localparam int PHASES = (64 + SCAN_OFFSETS - 1) / SCAN_OFFSETS;
  localparam int SLICE_W = SCAN_OFFSETS + 73;
  localparam int PHASE_W = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int QUEUE_DEPTH = 4;

  // word window, slot 0 is the word under test
  logic        window_valid [3];
  logic [63:0] window_data [3];
  logic [7:0]  window_keep [3];
  logic        window_last [3];

  // output queue, the block result is filled in after the test pipeline
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [7:0]  queue_keep [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [7:0]  queue_member [QUEUE_DEPTH];
  logic        queue_block_valid [QUEUE_DEPTH];
  logic [5:0]  queue_block_bit [QUEUE_DEPTH];
  logic        queue_done [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  logic [PHASE_W-1:0] phase;
  logic               phase_seek;
  logic               word_seek;
  logic               context_ready;
  logic               issue;
  logic               last_phase;
  logic               head_pop;
  logic               queue_pop;
  logic [1:0]         entry;
  logic [1:0]         entry_q;

  logic [63:0]  next_data;
  logic [7:0]   next_keep;
  logic [63:0]  after_data;
  logic [191:0] stream_bits;
  logic [7:0]   byte_value [11];
  logic [10:0]  byte_ok;
  logic [7:0]   member_flags;
  logic [63:0]  masked_data;

  // test pipeline
  logic                    slice_valid;
  logic [SLICE_W-1:0]      slice_bits;
  logic                    slice_last;
  logic [5:0]              slice_base;
  logic [1:0]              slice_entry;
  logic [SCAN_OFFSETS-1:0] offset_pass;
  logic                    pass_valid;
  logic [SCAN_OFFSETS-1:0] pass_bits;
  logic                    pass_last;
  logic [5:0]              pass_base;
  logic [1:0]              pass_entry;
  logic                    found;
  logic [5:0]              found_bit;
  logic                    phase_found;
  logic [5:0]              phase_bit;

  // zero the bytes that the stream does not hold
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      masked_data[8*b +: 8] = in_keep[b] ? in_data[8*b +: 8] : 8'h00;
    end
  end

  // view the two following words, empty past a tlast
  always_comb begin
    next_data = '0;
    next_keep = '0;
    after_data = '0;
    if (window_valid[1] && !window_last[0]) begin
      next_data = window_data[1];
      next_keep = window_keep[1];
      if (window_valid[2] && !window_last[1]) begin
        after_data = window_data[2];
      end
    end
  end

  assign stream_bits = {after_data, next_data, window_data[0]};

  // test the eight byte offsets for a member header
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_value[b] = window_data[0][8*b +: 8];
      byte_ok[b] = window_keep[0][b];
    end
    for (int b = 0; b < 3; b++) begin
      byte_value[8 + b] = next_data[8*b +: 8];
      byte_ok[8 + b] = next_keep[b];
    end
    for (int b = 0; b < 8; b++) begin
      member_flags[b] = byte_ok[b] && byte_ok[b + 1] && byte_ok[b + 2] && byte_ok[b + 3]
                     && (byte_value[b] == 8'h1F)
                     && (byte_value[b + 1] == 8'h8B)
                     && (byte_value[b + 2] == 8'h08)
                     && (byte_value[b + 3][7:5] == 3'd0);
    end
  end

  // decide whether the head word can move on
  assign word_seek = (phase == '0) ? seek : phase_seek;
  always_comb begin
    if (!window_valid[0]) begin
      context_ready = 1'b0;
    end else if (window_last[0]) begin
      context_ready = 1'b1;
    end else if (!word_seek) begin
      context_ready = window_valid[1];
    end else begin
      context_ready = window_valid[1] && (window_last[1] || window_valid[2]);
    end
  end

  assign issue = context_ready && ((phase != '0) || (queue_count < 3'(QUEUE_DEPTH)));
  assign last_phase = !word_seek || (32'(phase) == PHASES - 1);
  assign head_pop = issue && last_phase;
  assign entry = (phase == '0) ? queue_write : entry_q;

  // accept a word into the window when a slot is free after this cycle
  always_comb begin
    in_ready = !window_valid[2] || head_pop;
  end

  // shift the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        window_valid[i] <= 1'b0;
        window_data[i] <= '0;
        window_keep[i] <= '0;
        window_last[i] <= 1'b0;
      end
    end else begin
      if (head_pop) begin
        for (int i = 0; i < 2; i++) begin
          window_valid[i] <= window_valid[i + 1];
          window_data[i] <= window_data[i + 1];
          window_keep[i] <= window_keep[i + 1];
          window_last[i] <= window_last[i + 1];
        end
        window_valid[2] <= 1'b0;
      end
      if (in_valid && in_ready) begin
        if (head_pop) begin
          if (!window_valid[1]) begin
            window_valid[0] <= 1'b1;
            window_data[0] <= masked_data;
            window_keep[0] <= in_keep;
            window_last[0] <= in_last;
          end else if (!window_valid[2]) begin
            window_valid[1] <= 1'b1;
            window_data[1] <= masked_data;
            window_keep[1] <= in_keep;
            window_last[1] <= in_last;
          end else begin
            window_valid[2] <= 1'b1;
            window_data[2] <= masked_data;
            window_keep[2] <= in_keep;
            window_last[2] <= in_last;
          end
        end else begin
          if (!window_valid[0]) begin
            window_valid[0] <= 1'b1;
            window_data[0] <= masked_data;
            window_keep[0] <= in_keep;
            window_last[0] <= in_last;
          end else if (!window_valid[1]) begin
            window_valid[1] <= 1'b1;
            window_data[1] <= masked_data;
            window_keep[1] <= in_keep;
            window_last[1] <= in_last;
          end else begin
            window_valid[2] <= 1'b1;
            window_data[2] <= masked_data;
            window_keep[2] <= in_keep;
            window_last[2] <= in_last;
          end
        end
      end
    end
  end

  // step through the phases of a word under test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_seek <= 1'b0;
      entry_q <= '0;
    end else if (issue) begin
      if (last_phase) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
      if (phase == '0) begin
        phase_seek <= seek;
        entry_q <= queue_write;
      end
    end
  end

  // register the slice of stream bits for this phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_bits <= '0;
      slice_last <= 1'b0;
      slice_base <= '0;
      slice_entry <= '0;
    end else begin
      slice_valid <= issue && word_seek;
      if (issue && word_seek) begin
        slice_bits <= stream_bits[32'(phase) * SCAN_OFFSETS +: SLICE_W];
        slice_last <= last_phase;
        slice_base <= 6'(32'(phase) * SCAN_OFFSETS);
        slice_entry <= entry;
      end
    end
  end

  // test each offset of the slice
  for (genvar j = 0; j < SCAN_OFFSETS; j++) begin : g_offset
    logic header_pass;

    infl_block_test u_test (
      .header(slice_bits[j +: 74]),
      .pass(header_pass)
    );

    assign offset_pass[j] = header_pass && ((32'(slice_base) + j) < 64);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_bits <= '0;
      pass_last <= 1'b0;
      pass_base <= '0;
      pass_entry <= '0;
    end else begin
      pass_valid <= slice_valid;
      if (slice_valid) begin
        pass_bits <= offset_pass;
        pass_last <= slice_last;
        pass_base <= slice_base;
        pass_entry <= slice_entry;
      end
    end
  end

  // keep the first passing offset of the word
  always_comb begin
    phase_found = 1'b0;
    phase_bit = '0;
    for (int j = SCAN_OFFSETS - 1; j >= 0; j--) begin
      if (pass_bits[j]) begin
        phase_found = 1'b1;
        phase_bit = 6'(32'(pass_base) + j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_bit <= '0;
    end else if (pass_valid) begin
      if (pass_last) begin
        found <= 1'b0;
      end else if (!found && phase_found) begin
        found <= 1'b1;
        found_bit <= phase_bit;
      end
    end
  end

  // queue the words in order and fill in the block results
  assign queue_pop = out_valid && out_ready;
  assign out_valid = (queue_count != 3'd0) && queue_done[queue_read];
  assign out_data = queue_data[queue_read];
  assign out_keep = queue_keep[queue_read];
  assign out_last = queue_last[queue_read];
  assign out_member_flags = queue_member[queue_read];
  assign out_block_valid = queue_block_valid[queue_read];
  assign out_block_bit = queue_block_bit[queue_read];

  always_ff @(posedge clk) begin
    if (issue && (phase == '0)) begin
      queue_data[queue_write] <= window_data[0];
      queue_keep[queue_write] <= window_keep[0];
      queue_last[queue_write] <= window_last[0];
      queue_member[queue_write] <= member_flags;
    end
    if (issue && (phase == '0)) begin
      queue_block_valid[queue_write] <= 1'b0;
      queue_block_bit[queue_write] <= '0;
    end
    if (pass_valid && pass_last) begin
      queue_block_valid[pass_entry] <= found || phase_found;
      queue_block_bit[pass_entry] <= found ? found_bit : phase_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_done[i] <= 1'b0;
      end
    end else begin
      if (issue && (phase == '0)) begin
        queue_write <= queue_write + 2'd1;
        queue_done[queue_write] <= !word_seek;
      end
      if (pass_valid && pass_last) begin
        queue_done[pass_entry] <= 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if ((issue && (phase == '0)) && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !(issue && (phase == '0))) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  assign busy = window_valid[0] || (queue_count != 3'd0) || slice_valid || pass_valid;

endmodule
