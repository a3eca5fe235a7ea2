// Four-state reset check of infl

`timescale 1ns/1ps

module infl_xcheck_tb;

  localparam real CLK_PERIOD_NS = 11.76;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.3;
  localparam real START_NS = 5.0;
  localparam real RESET_NS = 160.0;
  localparam real STAGGER_NS = 100.0;
  localparam integer STAGGER_REG_EDGES = 3;
  localparam integer CORE_RELEASE_EDGES = 4;
  localparam integer REG_RELEASE_EDGES = 2;
  localparam integer REG_ACK_CYCLES = 16;
  localparam integer IDLE_CYCLES = 400;
  localparam integer TAIL_CYCLES = 300;
  localparam integer STREAM_SLACK = 20000;
  localparam integer X_INPUT_CYCLE = 100;
  localparam integer X_INPUT_CYCLES = 3;
  localparam integer MAX_INPUT_BEATS = 16384;
  localparam integer MAX_OUTPUT_BEATS = 65536;
  localparam integer REPORT_LIMIT = 10;
  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CHUNK_MIN = 16'h0008;
  localparam [31:0] ID_VALUE = 32'h494E464C;
  localparam [31:0] CHUNK_MIN_LEAST = 32'd1024;

  // run options
  reg skip_reset;
  reg x_input;
  reg core_first;
  reg reg_first;
  reg have_case;
  reg [8*512-1:0] case_path;

  // ports
  reg clk;
  reg reg_clk;
  reg rst_n;
  reg reg_rst_n;
  reg [63:0] s_axis_tdata;
  reg [7:0] s_axis_tkeep;
  reg s_axis_tlast;
  reg s_axis_tvalid;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  reg m_axis_tready;
  reg reg_req;
  reg reg_we;
  reg [15:0] reg_addr;
  reg [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  reg scan_en;
  reg test_mode;
  reg [10:0] scan_in;
  wire [10:0] scan_out;

  infl dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  reg [75:0] input_beats [0:MAX_INPUT_BEATS-1];
  reg [79:0] output_beats [0:MAX_OUTPUT_BEATS-1];
  integer input_count;
  integer output_count;
  integer member_count;

  // check state
  reg checking;
  reg core_released;
  reg reg_released;
  reg released;
  reg streaming;
  integer core_cycle;
  integer reg_cycle;
  integer unknown_count;
  integer value_errors;
  integer core_samples;
  integer reg_samples;
  integer input_index;
  integer output_index;
  integer members_out;
  integer i;
  reg [31:0] read_data;

  // count and report a failure
  task report_unknown;
    input [8*24-1:0] name;
    input [63:0] value;
    input integer cycle;
    input released_here;
    begin
      if (unknown_count < REPORT_LIMIT) begin
        if (released_here) begin
          $display("xcheck: X on %0s (%h) at %0.2f ns, cycle %0d after its reset released", name, value, $realtime, cycle);
        end else begin
          $display("xcheck: X on %0s (%h) at %0.2f ns, before its reset released", name, value, $realtime);
        end
      end
      unknown_count = unknown_count + 1;
    end
  endtask

  task report_value;
    input [8*96-1:0] message;
    begin
      if (value_errors < REPORT_LIMIT) begin
        $display("xcheck: ERROR %0s at %0.2f ns", message, $realtime);
      end
      value_errors = value_errors + 1;
    end
  endtask

  // read the stream and the expected output, each closed by a line of F digits
  task load_case;
    integer handle;
    integer code;
    reg [75:0] input_word;
    reg [79:0] output_word;
    begin
      handle = $fopen({case_path, ".in.hex"}, "r");
      code = handle == 0 ? 0 : $fscanf(handle, "%h", input_word);
      while (code == 1 && input_word !== {76{1'b1}} && input_count < MAX_INPUT_BEATS) begin
        input_beats[input_count] = input_word;
        input_count = input_count + 1;
        code = $fscanf(handle, "%h", input_word);
      end
      if (handle != 0) $fclose(handle);
      if (code != 1 || input_word !== {76{1'b1}}) input_count = 0;

      handle = $fopen({case_path, ".out.hex"}, "r");
      code = handle == 0 ? 0 : $fscanf(handle, "%h", output_word);
      while (code == 1 && output_word !== {80{1'b1}} && output_count < MAX_OUTPUT_BEATS) begin
        output_beats[output_count] = output_word;
        if (output_word[75:72] == 4'd1) begin
          member_count = member_count + 1;
        end
        output_count = output_count + 1;
        code = $fscanf(handle, "%h", output_word);
      end
      if (handle != 0) $fclose(handle);
      if (code != 1 || output_word !== {80{1'b1}}) output_count = 0;
    end
  endtask

  // make one register access and wait for its reg_ack
  task reg_access;
    input write;
    input [15:0] address;
    input [31:0] data;
    integer cycles;
    reg acknowledged;
    begin
      @(posedge reg_clk);
      reg_we <= write;
      reg_addr <= address;
      reg_wdata <= data;
      reg_req <= 1'b1;
      acknowledged = 1'b0;
      cycles = 0;
      while (!acknowledged && cycles < REG_ACK_CYCLES + 1) begin
        @(posedge reg_clk);
        cycles = cycles + 1;
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
          read_data = reg_rdata;
          reg_req <= 1'b0;
        end
      end
      if (!acknowledged) begin
        report_value("no reg_ack within 16 reg_clk cycles");
        read_data = {32{1'bx}};
      end
    end
  endtask

  // check the clk outputs
  task sample_core;
    begin
      core_samples = core_samples + 1;
      if (^s_axis_tready === 1'bx) report_unknown("s_axis_tready", s_axis_tready, core_cycle, core_released);
      if (^m_axis_tvalid === 1'bx) report_unknown("m_axis_tvalid", m_axis_tvalid, core_cycle, core_released);
      if (^m_axis_tlast === 1'bx) report_unknown("m_axis_tlast", m_axis_tlast, core_cycle, core_released);
      if (^m_axis_tuser === 1'bx) report_unknown("m_axis_tuser", m_axis_tuser, core_cycle, core_released);
      if (^scan_out === 1'bx) report_unknown("scan_out", scan_out, core_cycle, core_released);
      if (m_axis_tvalid === 1'b1 && ^m_axis_tkeep === 1'bx) report_unknown("m_axis_tkeep", m_axis_tkeep, core_cycle, core_released);
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) report_unknown("m_axis_tdata", m_axis_tdata, core_cycle, core_released);
      if (rst_n === 1'b0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        report_value("s_axis_tready or m_axis_tvalid is not low in reset");
      end
    end
  endtask

  // check the reg_clk outputs
  task sample_reg;
    begin
      reg_samples = reg_samples + 1;
      if (^reg_ack === 1'bx) report_unknown("reg_ack", reg_ack, reg_cycle, reg_released);
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) report_unknown("reg_rdata", reg_rdata, reg_cycle, reg_released);
      if (reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
        report_value("reg_ack is not low in reset");
      end
    end
  endtask

  // read the run options and the case
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    x_input = $test$plusargs("x_input");
    core_first = $test$plusargs("core_first");
    reg_first = $test$plusargs("reg_first");
    have_case = $value$plusargs("case=%s", case_path);
    input_count = 0;
    output_count = 0;
    member_count = 0;
    if (have_case) begin
      load_case;
      if (input_count == 0 || output_count == 0) begin
        $display("xcheck: ERROR case %0s does not load (%0d input beats, %0d output beats)", case_path, input_count, output_count);
        $display("XCHECK FAIL case files");
        $finish;
      end
      $display("xcheck: case %0s, %0d input beats, %0d output beats, %0d members", case_path, input_count, output_count, member_count);
    end
  end

  // start every input unknown, as after power-up
  initial begin
    clk = 1'bx;
    reg_clk = 1'bx;
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    s_axis_tdata = {64{1'bx}};
    s_axis_tkeep = {8{1'bx}};
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'bx;
    m_axis_tready = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = {16{1'bx}};
    reg_wdata = {32{1'bx}};
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = {11{1'bx}};
    checking = 1'b0;
    core_released = 1'b0;
    reg_released = 1'b0;
    released = 1'b0;
    streaming = 1'b0;
    core_cycle = 0;
    reg_cycle = 0;
    unknown_count = 0;
    value_errors = 0;
    core_samples = 0;
    reg_samples = 0;
    input_index = 0;
    output_index = 0;
    members_out = 0;

    // assert both resets with idle inputs, unless the reset is skipped
    #(START_NS);
    rst_n = skip_reset;
    reg_rst_n = skip_reset;
    s_axis_tdata = 64'd0;
    s_axis_tkeep = 8'd0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 11'd0;
    clk = 1'b0;
    reg_clk = 1'b0;
    if (skip_reset) begin
      $display("xcheck: resets are not asserted in this run");
    end else begin
      $display("xcheck: both resets asserted at %0.2f ns", $realtime);
    end

    // check once before any clock edge, so only the asynchronous reset acts
    #1;
    checking = 1'b1;
    sample_core;
    sample_reg;
  end

  // run both clocks
  initial begin
    #(START_NS);
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(START_NS + REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Release each reset after its minimum length, or one of them later on
  // request. Both delays keep the release clear of either clock's edges.
  initial begin
    #(START_NS + RESET_NS + (reg_first ? STAGGER_NS : 0.0));
    rst_n = 1'b1;
    core_released = 1'b1;
    released = reg_released;
    if (!skip_reset) begin
      $display("xcheck: rst_n released at %0.2f ns", $realtime);
    end
  end

  initial begin
    #(START_NS + RESET_NS + (core_first ? STAGGER_NS : 0.0));
    reg_rst_n = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    reg_released = 1'b1;
    released = core_released;
    if (!skip_reset) begin
      $display("xcheck: reg_rst_n released at %0.2f ns, ID read waiting", $realtime);
    end
  end

  // check the release edges of the core
  initial begin : core_release
    integer edge_count;
    wait (core_released === 1'b1);

    // A register without reset must still be unknown here. Otherwise a tool
    // has initialised the registers and the check proves nothing.
    if (^dut.u_reg_core.acknowledge_data !== 1'bx) begin
      report_value("u_reg_core.acknowledge_data, which has no reset, is known at release");
    end

    for (edge_count = 1; edge_count <= CORE_RELEASE_EDGES + 1; edge_count = edge_count + 1) begin
      @(posedge clk);
      if (edge_count <= CORE_RELEASE_EDGES && s_axis_tready !== 1'b0) begin
        report_value("s_axis_tready is not low up to the 4th clk edge after release");
      end
      if (edge_count == CORE_RELEASE_EDGES + 1 && s_axis_tready !== 1'b1) begin
        report_value("s_axis_tready is not high at the 5th clk edge after release");
      end
    end
  end

  // Take the first access, which waits from the release of reg_rst_n. If the
  // core is released later, reg_ack may come 16 cycles after the core's 4th
  // edge, which is up to 3 reg_clk edges later.
  initial begin : first_read
    integer edge_count;
    integer edge_limit;
    reg acknowledged;
    wait (reg_released === 1'b1);
    acknowledged = 1'b0;
    edge_count = 0;
    edge_limit = REG_RELEASE_EDGES + 1 + REG_ACK_CYCLES + (reg_first ? STAGGER_REG_EDGES : 0);
    while (!acknowledged && edge_count < edge_limit) begin
      @(posedge reg_clk);
      edge_count = edge_count + 1;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        reg_req <= 1'b0;
        if (edge_count <= REG_RELEASE_EDGES + 1) begin
          report_value("reg_ack before the access could start");
        end
        if (reg_rdata !== ID_VALUE) begin
          report_value("ID read does not return 0x494E464C");
        end
        $display("xcheck: ID read 0x%h, reg_ack at reg_clk edge %0d after release", reg_rdata, edge_count);
      end
    end
    if (!acknowledged) begin
      report_value("no reg_ack for the first ID read");
    end
  end

  // sample the outputs in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      sample_core;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      sample_reg;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_released) begin
      reg_cycle = reg_cycle + 1;
    end
  end

  // drive the stream and compare what comes out
  always @(posedge clk) begin
    if (core_released) begin
      core_cycle = core_cycle + 1;
    end
    if (streaming) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        input_index = input_index + 1;
      end
      if (input_index < input_count) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tlast <= input_beats[input_index][72];
        s_axis_tkeep <= input_beats[input_index][71:64];
        s_axis_tdata <= input_beats[input_index][63:0];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast <= 1'b0;
        s_axis_tkeep <= 8'd0;
        s_axis_tdata <= 64'd0;
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (output_index >= output_count) begin
        report_value("output beat beyond the expected output");
      end else begin
        for (i = 0; i < 8; i = i + 1) begin
          if (output_beats[output_index][64 + i] && m_axis_tdata[8*i +: 8] !== output_beats[output_index][8*i +: 8]) begin
            report_value("output byte differs from the expected output");
          end
        end
        if (m_axis_tkeep !== output_beats[output_index][71:64]
            || m_axis_tlast !== output_beats[output_index][72]
            || m_axis_tuser !== output_beats[output_index][76]) begin
          report_value("output tkeep, tlast or tuser differs from the expected output");
        end
      end
      if (m_axis_tlast === 1'b1) begin
        members_out = members_out + 1;
      end
      output_index = output_index + 1;
    end
  end

  // force an unknown valid onto the input stream
  initial begin
    if (x_input) begin
      wait (released === 1'b1);
      repeat (X_INPUT_CYCLE) @(posedge clk);
      $display("xcheck: s_axis_tvalid driven unknown for %0d cycles", X_INPUT_CYCLES);
      s_axis_tvalid <= 1'bx;
      repeat (X_INPUT_CYCLES) @(posedge clk);
      s_axis_tvalid <= 1'b0;
    end
  end

  // idle, stream the case, idle again, then report
  initial begin
    wait (released === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles after release, %0d X seen", IDLE_CYCLES, unknown_count);
    if (have_case) begin
      reg_access(1'b1, ADDR_CHUNK_MIN, CHUNK_MIN_LEAST);
      reg_access(1'b0, ADDR_CHUNK_MIN, 32'd0);
      if (read_data !== CHUNK_MIN_LEAST) begin
        report_value("CHUNK_MIN does not read back 1024");
      end
      $display("xcheck: CHUNK_MIN set to %0d so that the case is shared among the lanes", read_data);
      streaming = 1'b1;
      // allow a byte a cycle, a quarter of the sustained rate
      while (members_out < member_count && core_cycle < IDLE_CYCLES + STREAM_SLACK + 8 * output_count) begin
        @(posedge clk);
      end
      streaming = 1'b0;
      if (members_out < member_count) begin
        report_value("stream time-out before every member came out");
      end
      $display("xcheck: stream done at cycle %0d, %0d of %0d input beats, %0d of %0d output beats, %0d members",
               core_cycle, input_index, input_count, output_index, output_count, members_out);
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk and %0d reg_clk samples, %0d X on outputs, %0d value errors",
             core_samples, reg_samples, unknown_count, value_errors);
    if (unknown_count == 0 && value_errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
