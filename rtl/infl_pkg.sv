// Onomichi-INFL shared types

package infl_pkg;

  // stream positions
  localparam int WORD_INDEX_W = 29;
  localparam int POS_W = 35;

  // lane store map
  localparam int STORE_ADDR_W = 13;
  localparam int OUTPUT_WORDS = 6144;
  localparam int OUTPUT_BYTES = 49152;
  localparam int INPUT_BASE = 6144;
  localparam int INPUT_WORDS = 2048;
  localparam int TOKEN_LIMIT = 24576;
  localparam int WINDOW_BYTES = 32768;

  // broadcast bus
  typedef enum logic [1:0] {
    BC_WORD = 2'd0,
    BC_ASSIGN = 2'd1,
    BC_END = 2'd2
  } bc_kind_t;

  typedef enum logic [1:0] {
    START_MEMBER = 2'd0,
    START_BLOCK = 2'd1,
    START_CONTINUATION = 2'd2,
    START_FIRST = 2'd3
  } start_kind_t;

  typedef enum logic [1:0] {
    END_SPLIT = 2'd0,
    END_CUT = 2'd1,
    END_STREAM = 2'd2
  } end_kind_t;

  typedef struct packed {
    bc_kind_t kind;
    logic [1:0] lane;
    logic [2:0] chunk;
    logic [63:0] data;
    logic [7:0] keep;
    logic [WORD_INDEX_W-1:0] index;
    logic [7:0] member_flags;
    logic block_valid;
    logic [5:0] block_bit;
    logic last;
  } bc_t;

  localparam int BC_W = $bits(bc_t);

  // drain bus
  typedef enum logic [1:0] {
    DR_DATA = 2'd0,
    DR_SEGMENT = 2'd1,
    DR_TRAILER = 2'd2
  } dr_kind_t;

  typedef struct packed {
    dr_kind_t kind;
    logic [3:0] count;
    logic [63:0] data;
    logic member_end;
    logic error;
    logic member_first;
  } dr_t;

  localparam int DR_W = $bits(dr_t);

  // move east bus
  typedef enum logic [3:0] {
    ME_READ = 4'd0,
    ME_WRITE = 4'd1,
    ME_CONFIRM = 4'd2,
    ME_RESUME = 4'd3,
    ME_SET_STOP = 4'd4,
    ME_INPUT_MORE = 4'd5,
    ME_DRAIN_GO = 4'd6,
    ME_FREE = 4'd7,
    ME_HALT = 4'd8
  } me_op_t;

  typedef struct packed {
    logic [1:0] lane;
    me_op_t op;
    logic [3:0] tag;
    logic [STORE_ADDR_W-1:0] addr;
    logic [63:0] data;
    logic [7:0] mask;
    logic [POS_W-1:0] arg;
  } me_t;

  localparam int ME_W = $bits(me_t);

  // move west bus
  typedef struct packed {
    logic [1:0] lane;
    logic [3:0] tag;
    logic [63:0] data;
  } mw_t;

  localparam int MW_W = $bits(mw_t);

  // event bus
  typedef enum logic [3:0] {
    EV_START = 4'd0,
    EV_CONTINUATION = 4'd1,
    EV_ABANDON = 4'd2,
    EV_STOP = 4'd3,
    EV_NEED_INPUT = 4'd4,
    EV_PASSED = 4'd5,
    EV_FULL = 4'd6,
    EV_ERROR = 4'd7,
    EV_CONSUMED = 4'd8,
    EV_DRAINED = 4'd9,
    EV_CAPTURE_STALL = 4'd10,
    EV_HALTED = 4'd11,
    EV_FREED = 4'd12,
    EV_CAPTURED = 4'd13,
    EV_CONFIRMED = 4'd14
  } ev_code_t;

  typedef struct packed {
    logic [1:0] lane;
    ev_code_t code;
    logic [63:0] arg;
  } ev_t;

  localparam int EV_W = $bits(ev_t);

  // decoder commands
  typedef enum logic [2:0] {
    CMD_LIT = 3'd0,
    CMD_MATCH = 3'd1,
    CMD_BLOCK_END = 3'd2,
    CMD_MEMBER_END = 3'd3,
    CMD_ERROR = 3'd4
  } cmd_kind_t;

  typedef enum logic [3:0] {
    ERR_HEADER = 4'd0,
    ERR_CODE = 4'd1,
    ERR_SYMBOL = 4'd2,
    ERR_DISTANCE = 4'd3,
    ERR_STORED_LENGTH = 4'd4,
    ERR_TRUNCATED = 4'd5,
    ERR_BTYPE = 4'd6
  } err_code_t;

endpackage
