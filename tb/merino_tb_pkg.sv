package merino_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  import merino_pkg::*;

  // edges after slice 0 samples a wavefront
  localparam int SKEW = 3;
  localparam int CASC_IN_DELAY = 7;
  localparam int CASC_OUT_DELAY = 54;
  localparam int RESULT_DELAY = 58;
  localparam int ENTRY_GAP = 4;

  // a copy of CTRL that changes at edge c reaches wavefront c + 19, and its
  // CASC_EN reaches the cascade input of the same wavefront, sampled at c + 26
  localparam int CONTROL_DELAY = 19;
  localparam int CASC_EN_DELAY = CONTROL_DELAY;

  // a beat taken at edge p is seen by slice k from edge p + 17 - k
  localparam int WEIGHT_DELAY = 17;

  // edges after the first edge that samples rst_n high
  localparam int FIRST_BEAT = 3;
  localparam int FIRST_OPERAND_WAVE = 21;

  // the release path is 21 edges, so a wavefront sampled 64 edges after the
  // first low sample of rst_n is taken to be dropped, and one sampled 16
  // edges before it to be whole
  localparam int CUT_BEFORE = 16;
  localparam int CUT_AFTER = 64;

  // the weight depth that the interface fixes
  localparam int DEPTH = 8;

  // vectors of the special test that hold the sweeps' weights: bank 0 vector 5
  // is free of specials, and the vectors after it and those of bank 1 hold
  // one special weight each
  localparam int CLEAN_VECTOR = 5;
  localparam logic [7:0] SWEEP_WEIGHT = 8'h78;
  localparam logic [7:0] SWEEP_SMALL = 8'h01;

  localparam int RING = 128;
  localparam longint NEVER = 64'h0000_1000_0000_0000;
  localparam int SLICE_BEATS = PAIRS * WEIGHT_DEPTH;

  // registers
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4D41_1008;
  localparam logic [31:0] CTRL_BITS = 32'h0000_0033;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_CASC_EN = 32'h0000_0002;
  localparam logic [3:0] STATUS_REV = 4'd1;

  localparam int FLAG_COLLISION = 0;
  localparam int FLAG_RESTART = 1;
  localparam int FLAG_BANK = 2;

  typedef enum int {
    MODE_WHOLE,
    MODE_ABSENT
  } wave_mode_t;

  typedef enum int {
    BANK_RANDOM,
    BANK_FIXED,
    BANK_SCHEDULE
  } bank_policy_t;

  typedef enum int {
    WEIGHTS_SAFE,
    WEIGHTS_SPECIAL,
    WEIGHTS_REALISTIC,
    WEIGHTS_ANY
  } weight_style_t;

  typedef struct packed {
    logic [SLICES-1:0] valid;
    logic [SLICES*LANES*8-1:0] data;
    logic [SLICES*8-1:0] scale;
    logic [SLICES*WSEL_WIDTH-1:0] wsel;
    logic [SLICES-1:0] bank;
    logic [SLICES*2-1:0] tag;
    logic [SLICES-1:0] first;
    logic casc_valid;
    logic casc_first;
    logic [1:0] casc_tag;
    logic [31:0] casc_data;
  } wave_t;

  typedef enum int {
    DIRECTED_EMPTY,
    DIRECTED_CASE,
    DIRECTED_READBACK,
    DIRECTED_TAGGED,
    DIRECTED_SPECIAL_OPERAND,
    DIRECTED_SPECIAL_WEIGHT,
    DIRECTED_LEAD
  } directed_kind_t;

  // a wavefront that the generator builds when its turn comes
  typedef struct packed {
    directed_kind_t kind;
    int index;
    logic bank;
    logic [1:0] tag;
    logic first;
    logic cascade_only;
  } directed_t;

  typedef struct packed {
    logic idle;
    logic first;
    logic bank;
    logic [15:0] data;
  } beat_t;

  typedef struct packed {
    longint visible;
    int slice;
    logic bank;
    int vector;
    int pair;
    logic [15:0] data;
    int load;
  } write_t;

  typedef struct packed {
    logic [31:0] value;
    longint low;
    longint high;
  } change_t;

  typedef struct packed {
    longint asserted;
    longint released;
    longint cut_low;
    longint cut_high;
    logic [31:0] held;
  } core_reset_t;

  typedef struct packed {
    logic [2:0] flags;
    logic set;
    longint low_ps;
    longint high_ps;
  } flag_record_t;

  typedef struct packed {
    longint time_ps;
    logic level;
  } level_change_t;

  typedef struct packed {
    longint setup_ps;
    logic enabled;
    int watch;
  } status_read_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic [1:0] tag;
    logic [31:0] data;
  } sum_t;

  // a byte that is a number in E4M3 and E5M2 alike
  function automatic logic [7:0] safe_byte(input logic [7:0] value);
    if (value[6:2] == 5'h1F)
      return {value[7], 1'b0, value[5:0]};
    return value;
  endfunction

  // infinity or NaN encodings, which the other formats lack
  function automatic logic [7:0] special_byte(input logic [1:0] format, input logic [31:0] random);
    if (format == FORMAT_E4M3)
      return {random[0], 7'h7F};
    return {random[0], 5'h1F, random[2:1]};
  endfunction

  function automatic logic [31:0] special_fp32(input logic [31:0] random);
    case (random[3:0])
      4'd0: return 32'h7F80_0000;
      4'd1: return 32'hFF80_0000;
      4'd2: return 32'h7FC0_0000;
      4'd3: return 32'h7F80_0001;
      4'd4: return 32'hFFFF_FFFF;
      4'd5: return 32'h0000_0001;
      4'd6: return 32'h807F_FFFF;
      4'd7: return 32'h8000_0000;
      4'd8: return 32'h0000_0000;
      4'd9: return 32'h7F7F_FFFF;
      4'd10: return 32'hFF7F_FFFF;
      4'd11: return 32'h0080_0000;
      4'd12: return 32'h8080_0000;
      4'd13: return 32'h7F7F_FFFE;
      4'd14: return 32'h0040_0000;
      default: return 32'hFF7F_FFFF;
    endcase
  endfunction

  // the time in ps, since the real time in a ns unit may come back whole
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic int beat_index(input int slice, input int vector, input int pair);
    return slice * SLICE_BEATS + vector * PAIRS + pair;
  endfunction

endpackage
