// Member CRC32 combiner

module infl_crc_combiner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        segment_valid,
  output logic        segment_ready,
  input  logic [31:0] segment_length,
  input  logic [31:0] segment_crc,
  input  logic        segment_first,

  input  logic        trailer_valid,
  input  logic [31:0] trailer_isize,
  input  logic [31:0] trailer_crc,

  output logic        result_valid,
  output logic        result_fail
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  typedef enum logic [1:0] {
    FOLD_IDLE,
    FOLD_SCAN,
    FOLD_MULTIPLY
  } fold_t;

  fold_t       state;
  logic [31:0] accumulator;
  logic [31:0] total;
  logic [31:0] length_left;
  logic [31:0] pending_crc;
  logic [4:0]  power;
  logic [2:0]  digit;
  logic [31:0] shifted;
  logic [31:0] power_constant;
  logic [3:0]  factor;
  logic [31:0] product_next;
  logic [31:0] shifted_next;

  // x^(2^(power+3)) mod P, reflected
  always_comb begin
    case (power)
      5'd0: power_constant = 32'h00800000;
      5'd1: power_constant = 32'h00008000;
      5'd2: power_constant = 32'hEDB88320;
      5'd3: power_constant = 32'hB1E6B092;
      5'd4: power_constant = 32'hA06A2517;
      5'd5: power_constant = 32'hED627DAE;
      5'd6: power_constant = 32'h88D14467;
      5'd7: power_constant = 32'hD7BBFE6A;
      5'd8: power_constant = 32'hEC447F11;
      5'd9: power_constant = 32'h8E7EA170;
      5'd10: power_constant = 32'h6427800E;
      5'd11: power_constant = 32'h4D47BAE0;
      5'd12: power_constant = 32'h09FE548F;
      5'd13: power_constant = 32'h83852D0F;
      5'd14: power_constant = 32'h30362F1A;
      5'd15: power_constant = 32'h7B5A9CC3;
      5'd16: power_constant = 32'h31FEC169;
      5'd17: power_constant = 32'h9FEC022A;
      5'd18: power_constant = 32'h6C8DEDC4;
      5'd19: power_constant = 32'h15D6874D;
      5'd20: power_constant = 32'h5FDE7A4E;
      5'd21: power_constant = 32'hBAD90E37;
      5'd22: power_constant = 32'h2E4E5EEF;
      5'd23: power_constant = 32'h4EABA214;
      5'd24: power_constant = 32'hA8A472C0;
      5'd25: power_constant = 32'h429A969E;
      5'd26: power_constant = 32'h148D302A;
      5'd27: power_constant = 32'hC40BA6D0;
      5'd28: power_constant = 32'hC4E22C3C;
      5'd29: power_constant = 32'h40000000;
      5'd30: power_constant = 32'h20000000;
      default: power_constant = 32'h08000000;
    endcase
  end

  // multiply by four bits of the constant each cycle, lowest power first
  assign factor = power_constant[31 - 4*digit -: 4];

  always_comb begin
    product_next = accumulator;
    shifted_next = shifted;
    for (int j = 0; j < 4; j++) begin
      if (factor[3 - j]) begin
        product_next = product_next ^ shifted_next;
      end
      shifted_next = shifted_next[0] ? ((shifted_next >> 1) ^ POLY) : (shifted_next >> 1);
    end
  end

  assign segment_ready = (state == FOLD_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FOLD_IDLE;
      accumulator <= '0;
      total <= '0;
      length_left <= '0;
      pending_crc <= '0;
      power <= '0;
      digit <= '0;
      shifted <= '0;
      result_valid <= 1'b0;
      result_fail <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        FOLD_IDLE: begin
          if (segment_valid) begin
            total <= segment_first ? segment_length : (total + segment_length);
            if (segment_first) begin
              accumulator <= segment_crc;
            end else if (segment_length == 32'd0) begin
              accumulator <= accumulator ^ segment_crc;
            end else begin
              length_left <= segment_length;
              pending_crc <= segment_crc;
              power <= '0;
              state <= FOLD_SCAN;
            end
          end
        end

        // walk the length bits, multiplying for each set bit
        FOLD_SCAN: begin
          if (length_left == 32'd0) begin
            accumulator <= accumulator ^ pending_crc;
            state <= FOLD_IDLE;
          end else if (length_left[0]) begin
            accumulator <= '0;
            shifted <= accumulator;
            digit <= '0;
            state <= FOLD_MULTIPLY;
          end else begin
            length_left <= length_left >> 1;
            power <= power + 5'd1;
          end
        end

        // the product builds up in the accumulator while the old value shifts
        FOLD_MULTIPLY: begin
          accumulator <= product_next;
          shifted <= shifted_next;
          digit <= digit + 3'd1;
          if (digit == 3'd7) begin
            length_left <= length_left >> 1;
            power <= power + 5'd1;
            state <= FOLD_SCAN;
          end
        end

        default: begin
          state <= FOLD_IDLE;
        end
      endcase

      // Compare while the trailer waits at the head of the merger buffer. The merger drops the trailer in the
      // cycle of the result, so the result is not repeated in that cycle.
      if (trailer_valid && (state == FOLD_IDLE) && !result_valid) begin
        result_valid <= 1'b1;
        result_fail <= (trailer_isize != total) || (trailer_crc != ~accumulator);
      end
    end
  end

endmodule
