// Unit solver: Wiener and self-guided fits, predicted errors and the unit's record.
module sru_solver
  import sru_pkg::*;
#(
  parameter int CANDIDATES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         solve_ready,
  output logic         solve_take,
  output logic         solve_done,
  input  logic         solve_chroma,
  input  logic [CANDIDATES-1:0][3:0] solve_set,
  input  logic [7:0]   solve_unit_col,
  input  logic [7:0]   solve_unit_row,
  output logic         word_want,
  output logic [1:0]   word_index,
  input  logic         word_held,
  input  logic [solver_word_bits(CANDIDATES)-1:0] word_data,

  input  logic         record_room,
  output logic         record_load,
  output logic [255:0] record
);

  localparam int LANES = 7;
  localparam int WORD_LANES = solver_word_bits(CANDIDATES) / STAT_BITS;
  localparam int NORM_BITS = 18;
  localparam int MASK_BITS = STAT_BITS - 1 - (NORM_BITS - 1);
  localparam int HALF_BITS = 9;
  localparam int HIGH_BITS = STAT_BITS + HALF_BITS - 1;
  localparam int LOW_BITS = STAT_BITS + HALF_BITS;
  localparam int TRUNC_BITS = 15;

  // Widths from the bounds: a determinant of 18-bit values stays below 2^53.4 (Hadamard), the
  // scaled gains and X below 2^53, and the division remainder below 16 D.
  localparam int PRODUCT_BITS = 54;
  localparam int ACC_BITS = 59;
  localparam int D_BITS = 54;
  localparam int REMAINDER_BITS = 58;
  localparam logic [3:0] DIVIDE_LAST = 4'd10;

  // MICROCODE
  typedef enum logic [3:0] {
    OP_IDLE,
    OP_NOP,
    OP_MUL,
    OP_SCAN,
    OP_LOAD_CACHE,
    OP_STORE_D,
    OP_CLAMP_D,
    OP_ADD_D,
    OP_TRUNC,
    OP_DIVIDE,
    OP_LOOP,
    OP_JUMP,
    OP_IF_CHROMA,
    OP_RECORD,
    OP_NEXT,
    OP_LOAD_ERR0
  } op_e;

  typedef enum logic [1:0] {
    A_NORM,
    A_RAW,
    A_CHAIN,
    A_SMALL
  } a_source_e;

  typedef enum logic [1:0] {
    B_NORM,
    B_CHAIN,
    B_SMALL
  } b_source_e;

  typedef enum logic [2:0] {
    ACC_NONE,
    ACC_ADD,
    ACC_SUB,
    ACC_SET,
    ACC_SET_NEG
  } acc_e;

  typedef struct packed {
    op_e        op;
    a_source_e  a_source;
    logic [3:0] a_arg;
    b_source_e  b_source;
    logic [3:0] b_arg;
    acc_e       acc;
    logic [2:0] shift;      // {by 8, by 0 to 3}
  } step_t;

  typedef struct packed {
    acc_e       acc;
    logic [2:0] shift;
  } issue_t;

  // Sums by role. A to S follow the Wiener system of the current direction: matrix
  // [[A B C] [B D E] [C E F]], right-hand side [P R S].
  localparam logic [3:0] SYM_A = 4'd0;
  localparam logic [3:0] SYM_B = 4'd1;
  localparam logic [3:0] SYM_C = 4'd2;
  localparam logic [3:0] SYM_D = 4'd3;
  localparam logic [3:0] SYM_E = 4'd4;
  localparam logic [3:0] SYM_F = 4'd5;
  localparam logic [3:0] SYM_P = 4'd6;
  localparam logic [3:0] SYM_R = 4'd7;
  localparam logic [3:0] SYM_S = 4'd8;
  localparam logic [3:0] SYM_H00 = 4'd9;
  localparam logic [3:0] SYM_H01 = 4'd10;
  localparam logic [3:0] SYM_H11 = 4'd11;
  localparam logic [3:0] SYM_C0 = 4'd12;
  localparam logic [3:0] SYM_C1 = 4'd13;
  localparam logic [3:0] SYM_ERR0 = 4'd14;

  localparam logic [3:0] SMALL_TAP_A = 4'd0;
  localparam logic [3:0] SMALL_TAP_B = 4'd1;
  localparam logic [3:0] SMALL_TAP_C = 4'd2;
  localparam logic [3:0] SMALL_K0 = 4'd3;
  localparam logic [3:0] SMALL_K1 = 4'd4;
  localparam logic [3:0] SMALL_ONE = 4'd5;

  localparam logic [3:0] SCAN_MATRIX = 4'd0;
  localparam logic [3:0] SCAN_CACHE = 4'd1;
  localparam logic [3:0] SCAN_CANDIDATE = 4'd2;
  localparam logic [3:0] SCAN_SECOND_H = 4'd3;
  localparam logic [3:0] SCAN_SECOND_C = 4'd4;

  localparam logic [3:0] OK_NONE = 4'd0;
  localparam logic [3:0] OK_WIENER = 4'd1;
  localparam logic [3:0] OK_CANDIDATE = 4'd2;

  localparam logic [3:0] DEST_TAP_A = 4'd0;
  localparam logic [3:0] DEST_TAP_B = 4'd1;
  localparam logic [3:0] DEST_TAP_C = 4'd2;
  localparam logic [3:0] DEST_WEIGHT_0 = 4'd3;
  localparam logic [3:0] DEST_WEIGHT_1 = 4'd4;

  localparam logic [6:0] PC_IDLE = 7'd0;
  localparam logic [6:0] PC_LUMA = 7'd2;
  localparam logic [6:0] PC_CHROMA = 7'd61;
  localparam logic [6:0] PC_CANDIDATE = 7'd76;
  localparam logic [6:0] PC_GAIN = 7'd88;
  localparam logic [6:0] PC_ERROR = 7'd108;
  localparam logic [6:0] PC_SECOND = 7'd121;

  function automatic step_t control(input op_e op, input logic [7:0] arg);
    control = '0;
    control.op = op;
    control.a_arg = arg[7:4];
    control.b_arg = arg[3:0];
  endfunction

  function automatic step_t multiply(
    input a_source_e  a_source,
    input logic [3:0] a_arg,
    input b_source_e  b_source,
    input logic [3:0] b_arg,
    input acc_e       acc,
    input int         shift
  );
    multiply.op = OP_MUL;
    multiply.a_source = a_source;
    multiply.a_arg = a_arg;
    multiply.b_source = b_source;
    multiply.b_arg = b_arg;
    multiply.acc = acc;
    multiply.shift = {shift >= 8, 2'(shift % 8)};
  endfunction

  // Product of two normalized sums.
  function automatic step_t pair(input logic [3:0] x, input logic [3:0] y, input acc_e acc);
    pair = multiply(A_NORM, x, B_NORM, y, acc, 0);
  endfunction

  // The product two steps back times a normalized sum.
  function automatic step_t chain(input logic [3:0] z, input acc_e acc, input int shift);
    chain = multiply(A_CHAIN, 4'd0, B_NORM, z, acc, shift);
  endfunction

  // Product of two small values, for the next weigh step.
  function automatic step_t coefficient(input logic [3:0] i, input logic [3:0] j);
    coefficient = multiply(A_SMALL, i, B_SMALL, j, ACC_NONE, 0);
  endfunction

  // A raw sum times the coefficient two steps back.
  function automatic step_t weigh(input logic [3:0] sum, input acc_e acc, input int shift);
    weigh = multiply(A_RAW, sum, B_CHAIN, 4'd0, acc, shift);
  endfunction

  // A raw sum times a small value.
  function automatic step_t scale(input logic [3:0] sum, input logic [3:0] factor, input acc_e acc,
                                  input int shift);
    scale = multiply(A_RAW, sum, B_SMALL, factor, acc, shift);
  endfunction

  function automatic step_t microcode(input logic [6:0] pc);
    case (pc)
      7'd0:   microcode = control(OP_IDLE, 8'd0);
      7'd1:   microcode = control(OP_IF_CHROMA, {1'b0, PC_CHROMA});

      // LUMA: normalize, then D = ADF + 2BCE - AEE - BBF - CCD
      7'd2:   microcode = control(OP_SCAN, {SCAN_MATRIX, 4'd0});
      7'd3:   microcode = control(OP_SCAN, {SCAN_CACHE, 4'd0});
      7'd4:   microcode = control(OP_LOAD_CACHE, {4'd0, SYM_F});
      7'd5:   microcode = control(OP_LOAD_CACHE, {4'd0, SYM_P});
      7'd6:   microcode = control(OP_LOAD_CACHE, {4'd0, SYM_R});
      7'd7:   microcode = control(OP_LOAD_CACHE, {4'd0, SYM_S});
      7'd8:   microcode = pair(SYM_A, SYM_D, ACC_NONE);
      7'd9:   microcode = pair(SYM_B, SYM_C, ACC_NONE);
      7'd10:  microcode = chain(SYM_F, ACC_SET, 0);
      7'd11:  microcode = chain(SYM_E, ACC_ADD, 1);
      7'd12:  microcode = pair(SYM_A, SYM_E, ACC_NONE);
      7'd13:  microcode = pair(SYM_B, SYM_B, ACC_NONE);
      7'd14:  microcode = chain(SYM_E, ACC_SUB, 0);
      7'd15:  microcode = chain(SYM_F, ACC_SUB, 0);
      7'd16:  microcode = pair(SYM_C, SYM_C, ACC_NONE);
      7'd17:  microcode = control(OP_NOP, 8'd0);
      7'd18:  microcode = chain(SYM_D, ACC_SUB, 0);
      7'd19:  microcode = control(OP_STORE_D, {OK_WIENER, 4'd0});

      // LUMA: NA = PDF - PEE - BRF + BES + CRE - CDS
      7'd20:  microcode = pair(SYM_P, SYM_D, ACC_NONE);
      7'd21:  microcode = pair(SYM_P, SYM_E, ACC_NONE);
      7'd22:  microcode = chain(SYM_F, ACC_SET, 0);
      7'd23:  microcode = chain(SYM_E, ACC_SUB, 0);
      7'd24:  microcode = pair(SYM_B, SYM_F, ACC_NONE);
      7'd25:  microcode = pair(SYM_B, SYM_E, ACC_NONE);
      7'd26:  microcode = chain(SYM_R, ACC_SUB, 0);
      7'd27:  microcode = chain(SYM_S, ACC_ADD, 0);
      7'd28:  microcode = pair(SYM_C, SYM_E, ACC_NONE);
      7'd29:  microcode = pair(SYM_C, SYM_D, ACC_NONE);
      7'd30:  microcode = chain(SYM_R, ACC_ADD, 0);
      7'd31:  microcode = chain(SYM_S, ACC_SUB, 0);
      7'd32:  microcode = control(OP_DIVIDE, {DEST_TAP_A, 4'd0});

      // LUMA: NB = AFR - AES - PBF + PCE + CBS - CCR
      7'd33:  microcode = pair(SYM_A, SYM_F, ACC_NONE);
      7'd34:  microcode = pair(SYM_A, SYM_E, ACC_NONE);
      7'd35:  microcode = chain(SYM_R, ACC_SET, 0);
      7'd36:  microcode = chain(SYM_S, ACC_SUB, 0);
      7'd37:  microcode = pair(SYM_P, SYM_B, ACC_NONE);
      7'd38:  microcode = pair(SYM_P, SYM_C, ACC_NONE);
      7'd39:  microcode = chain(SYM_F, ACC_SUB, 0);
      7'd40:  microcode = chain(SYM_E, ACC_ADD, 0);
      7'd41:  microcode = pair(SYM_C, SYM_B, ACC_NONE);
      7'd42:  microcode = pair(SYM_C, SYM_C, ACC_NONE);
      7'd43:  microcode = chain(SYM_S, ACC_ADD, 0);
      7'd44:  microcode = chain(SYM_R, ACC_SUB, 0);
      7'd45:  microcode = control(OP_DIVIDE, {DEST_TAP_B, 4'd0});

      // LUMA: NC = ADS - AER - BBS + BCR + PBE - PCD
      7'd46:  microcode = pair(SYM_A, SYM_D, ACC_NONE);
      7'd47:  microcode = pair(SYM_A, SYM_E, ACC_NONE);
      7'd48:  microcode = chain(SYM_S, ACC_SET, 0);
      7'd49:  microcode = chain(SYM_R, ACC_SUB, 0);
      7'd50:  microcode = pair(SYM_B, SYM_B, ACC_NONE);
      7'd51:  microcode = pair(SYM_B, SYM_C, ACC_NONE);
      7'd52:  microcode = chain(SYM_S, ACC_SUB, 0);
      7'd53:  microcode = chain(SYM_R, ACC_ADD, 0);
      7'd54:  microcode = pair(SYM_P, SYM_B, ACC_NONE);
      7'd55:  microcode = pair(SYM_P, SYM_C, ACC_NONE);
      7'd56:  microcode = chain(SYM_E, ACC_ADD, 0);
      7'd57:  microcode = chain(SYM_D, ACC_SUB, 0);
      7'd58:  microcode = control(OP_DIVIDE, {DEST_TAP_C, 4'd0});
      7'd59:  microcode = control(OP_LOOP, {1'b0, PC_LUMA});
      7'd60:  microcode = control(OP_JUMP, {1'b0, PC_CANDIDATE});

      // CHROMA: D = DF - EE, NB = RF - ES, NC = DS - RE
      7'd61:  microcode = control(OP_SCAN, {SCAN_MATRIX, 4'd0});
      7'd62:  microcode = control(OP_SCAN, {SCAN_CACHE, 4'd0});
      7'd63:  microcode = control(OP_LOAD_CACHE, {4'd0, SYM_F});
      7'd64:  microcode = control(OP_LOAD_CACHE, {4'd0, SYM_R});
      7'd65:  microcode = control(OP_LOAD_CACHE, {4'd0, SYM_S});
      7'd66:  microcode = pair(SYM_D, SYM_F, ACC_SET);
      7'd67:  microcode = pair(SYM_E, SYM_E, ACC_SUB);
      7'd68:  microcode = control(OP_STORE_D, {OK_WIENER, 4'd0});
      7'd69:  microcode = pair(SYM_R, SYM_F, ACC_SET);
      7'd70:  microcode = pair(SYM_E, SYM_S, ACC_SUB);
      7'd71:  microcode = control(OP_DIVIDE, {DEST_TAP_B, 4'd0});
      7'd72:  microcode = pair(SYM_D, SYM_S, ACC_SET);
      7'd73:  microcode = pair(SYM_R, SYM_E, ACC_SUB);
      7'd74:  microcode = control(OP_DIVIDE, {DEST_TAP_C, 4'd0});
      7'd75:  microcode = control(OP_LOOP, {1'b0, PC_CHROMA});

      // CANDIDATE: D = H00 H11 - H01 H01, then a0 and a1
      7'd76:  microcode = control(OP_SCAN, {SCAN_CANDIDATE, 4'd0});
      7'd77:  microcode = pair(SYM_H00, SYM_H11, ACC_SET);
      7'd78:  microcode = pair(SYM_H01, SYM_H01, ACC_SUB);
      7'd79:  microcode = control(OP_STORE_D, {OK_CANDIDATE, 4'd0});
      7'd80:  microcode = pair(SYM_H11, SYM_C0, ACC_SET);
      7'd81:  microcode = pair(SYM_H01, SYM_C1, ACC_SUB);
      7'd82:  microcode = control(OP_DIVIDE, {DEST_WEIGHT_0, 4'd0});
      7'd83:  microcode = pair(SYM_H00, SYM_C1, ACC_SET);
      7'd84:  microcode = pair(SYM_H01, SYM_C0, ACC_SUB);
      7'd85:  microcode = control(OP_DIVIDE, {DEST_WEIGHT_1, 4'd0});

      // WIENER ERROR: D = ERR0, then D = D - G for each direction, where
      // 32768 G = 512 (fA P + fB R + fC S) - 4 (fA fA A + fB fB D + fC fC F)
      //           - 8 (fA fB B + fA fC C + fB fC E)
      7'd86:  microcode = scale(SYM_ERR0, SMALL_ONE, ACC_SET, 0);
      7'd87:  microcode = control(OP_STORE_D, {OK_NONE, 4'd0});
      7'd88:  microcode = coefficient(SMALL_TAP_A, SMALL_TAP_A);
      7'd89:  microcode = coefficient(SMALL_TAP_A, SMALL_TAP_B);
      7'd90:  microcode = weigh(SYM_A, ACC_SET_NEG, 2);
      7'd91:  microcode = weigh(SYM_B, ACC_SUB, 3);
      7'd92:  microcode = coefficient(SMALL_TAP_A, SMALL_TAP_C);
      7'd93:  microcode = coefficient(SMALL_TAP_B, SMALL_TAP_B);
      7'd94:  microcode = weigh(SYM_C, ACC_SUB, 3);
      7'd95:  microcode = weigh(SYM_D, ACC_SUB, 2);
      7'd96:  microcode = coefficient(SMALL_TAP_B, SMALL_TAP_C);
      7'd97:  microcode = coefficient(SMALL_TAP_C, SMALL_TAP_C);
      7'd98:  microcode = weigh(SYM_E, ACC_SUB, 3);
      7'd99:  microcode = weigh(SYM_F, ACC_SUB, 2);
      7'd100: microcode = scale(SYM_P, SMALL_TAP_A, ACC_ADD, 9);
      7'd101: microcode = scale(SYM_R, SMALL_TAP_B, ACC_ADD, 9);
      7'd102: microcode = scale(SYM_S, SMALL_TAP_C, ACC_ADD, 9);
      7'd103: microcode = control(OP_TRUNC, 8'd0);
      7'd104: microcode = control(OP_ADD_D, 8'd0);
      7'd105: microcode = control(OP_STORE_D, {OK_NONE, 4'd0});
      7'd106: microcode = control(OP_LOOP, {1'b0, PC_GAIN});
      7'd107: microcode = control(OP_CLAMP_D, 8'd0);

      // CANDIDATE ERROR: ERR0 - X / 32768 with k0 = w0, k1 = 128 - w0 - w1 and
      // X = 256 (k0 C0 + k1 C1) - (k0 k0 H00 + 2 k0 k1 H01 + k1 k1 H11)
      7'd108: microcode = scale(SYM_C0, SMALL_K0, ACC_SET, 8);
      7'd109: microcode = scale(SYM_C1, SMALL_K1, ACC_ADD, 8);
      7'd110: microcode = coefficient(SMALL_K0, SMALL_K0);
      7'd111: microcode = coefficient(SMALL_K0, SMALL_K1);
      7'd112: microcode = weigh(SYM_H00, ACC_SUB, 0);
      7'd113: microcode = weigh(SYM_H01, ACC_SUB, 1);
      7'd114: microcode = coefficient(SMALL_K1, SMALL_K1);
      7'd115: microcode = control(OP_NOP, 8'd0);
      7'd116: microcode = weigh(SYM_H11, ACC_SUB, 0);
      7'd117: microcode = control(OP_TRUNC, 8'd0);
      7'd118: microcode = scale(SYM_ERR0, SMALL_ONE, ACC_ADD, 0);
      7'd119: microcode = control(OP_RECORD, 8'd0);
      default: microcode = control(OP_IDLE, 8'd0);
    endcase

    // TWO CANDIDATES
    // Both fits, the Wiener error, then candidate 1's error and candidate 0's. OP_NEXT jumps and
    // flips the candidate while the candidate equals its flag. Candidate 1 normalizes across words
    // 2 and 3 and keeps C0 and C1 in the cache, so that each of its products reads word 2.
    if (CANDIDATES > 1) begin
      case (pc)
        7'd86:  microcode = control(OP_NEXT, {1'b0, PC_SECOND});
        7'd87:  microcode = control(OP_LOAD_ERR0, 8'd0);
        7'd119: microcode = control(OP_NEXT, {1'b1, PC_ERROR});
        7'd120: microcode = control(OP_RECORD, 8'd0);
        7'd121: microcode = control(OP_SCAN, {SCAN_SECOND_H, 4'd0});
        7'd122: microcode = control(OP_SCAN, {SCAN_SECOND_C, 4'd0});
        7'd123: microcode = control(OP_LOAD_CACHE, {4'd0, SYM_C0});
        7'd124: microcode = control(OP_LOAD_CACHE, {4'd0, SYM_C1});
        7'd125: microcode = control(OP_JUMP, {1'b0, PC_CANDIDATE + 7'd1});
        default: begin
        end
      endcase
    end
  endfunction

  // SUM LOCATIONS
  // Horizontal system: A to P in word 0, R and S in word 1. Vertical system: A to E in word 1,
  // F to S in word 2. Sums outside the matrix word are normalized into the cache (F, P, R, S in
  // entries 0 to 3) so that every product reads a single memory word. Candidate 1 has H00 to H11
  // in word 2 and C0 and C1 in word 3, cached in entries 0 and 1. With two candidates ERR0 is
  // lane 7 of every word.
  typedef struct packed {
    logic [1:0] word;
    logic [2:0] lane;
    logic       cached;
    logic [1:0] entry;
    logic       free;      // held beside every word
  } place_t;

  function automatic place_t locate(input logic vertical, input logic second,
                                    input logic [3:0] sym);
    locate.entry = 2'(sym - SYM_F);
    locate.cached = 1'b0;
    locate.free = 1'b0;
    if (sym <= SYM_E) begin
      locate.word = vertical ? 2'd1 : 2'd0;
      locate.lane = vertical ? 3'(sym + 4'd2) : 3'(sym);
    end else if (sym <= SYM_S) begin
      if (vertical) begin
        locate.word = 2'd2;
        locate.lane = 3'(sym - SYM_F);
        locate.cached = 1'b1;
      end else if (sym <= SYM_P) begin
        locate.word = 2'd0;
        locate.lane = 3'(sym);
      end else begin
        locate.word = 2'd1;
        locate.lane = 3'(sym - SYM_R);
        locate.cached = 1'b1;
      end
    end else if (sym <= SYM_C1) begin
      locate.word = 2'd3;
      locate.lane = 3'(sym - SYM_H00);
      if (second && sym <= SYM_H11) begin
        locate.word = 2'd2;
        locate.lane = 3'(sym - SYM_H00 + 4'd4);
      end else if (second) begin
        locate.lane = 3'(sym - SYM_C0 + 4'd5);
        locate.cached = 1'b1;
        locate.entry = 2'(sym - SYM_C0);
      end
    end else if (CANDIDATES > 1) begin
      locate.word = 2'd2;
      locate.lane = 3'd7;
      locate.free = 1'b1;
    end else begin
      locate.word = 2'd2;
      locate.lane = 3'd4;
    end
  endfunction

  function automatic logic [STAT_BITS-1:0] lane_of(
    input logic [solver_word_bits(CANDIDATES)-1:0] data,
    input logic [2:0]                              lane
  );
    lane_of = '0;
    for (int index = 0; index < WORD_LANES; index++) begin
      if (lane == 3'(index)) begin
        lane_of = data[STAT_BITS*index +: STAT_BITS];
      end
    end
  endfunction

  function automatic logic [LANES-1:0] scan_lanes(input logic [3:0] kind, input logic vertical,
                                                  input logic chroma);
    if (kind == SCAN_MATRIX) begin
      if (chroma) begin
        scan_lanes = vertical ? 7'b1100000 : 7'b0111000;
      end else begin
        scan_lanes = vertical ? 7'b1111100 : 7'b1111111;
      end
    end else if (kind == SCAN_CACHE) begin
      if (chroma) begin
        scan_lanes = vertical ? 7'b0001101 : 7'b0000011;
      end else begin
        scan_lanes = vertical ? 7'b0001111 : 7'b0000011;
      end
    end else if (CANDIDATES > 1 && kind == SCAN_SECOND_H) begin
      scan_lanes = 7'b1110000;
    end else if (CANDIDATES > 1 && kind == SCAN_SECOND_C) begin
      scan_lanes = 7'b1100000;
    end else begin
      scan_lanes = 7'b0011111;
    end
  endfunction

  function automatic logic [1:0] scan_word(input logic [3:0] kind, input logic vertical);
    if (kind == SCAN_MATRIX) begin
      scan_word = vertical ? 2'd1 : 2'd0;
    end else if (kind == SCAN_CACHE) begin
      scan_word = vertical ? 2'd2 : 2'd1;
    end else if (CANDIDATES > 1 && kind == SCAN_SECOND_H) begin
      scan_word = 2'd2;
    end else begin
      scan_word = 2'd3;
    end
  endfunction

  // STATE
  logic [6:0] pc_q;
  step_t step_q;
  logic vertical_q;
  logic signed [STAT_BITS-1:0] operand_a_q;
  logic signed [NORM_BITS-1:0] operand_b_q;
  logic signed [HIGH_BITS-1:0] high_q;
  logic signed [LOW_BITS-1:0] low_q;
  issue_t [1:0] issue_q;
  logic signed [ACC_BITS-1:0] acc_q;
  logic signed [D_BITS-1:0] d_q;
  logic signed [NORM_BITS-1:0] cache_q [4];
  logic [MASK_BITS-1:0] mask_q;
  logic [REMAINDER_BITS-1:0] remainder_q;
  logic [9:0] quotient_q;
  logic negative_q;
  logic [2:0] divide_dest_q;
  logic divide_vertical_q;
  logic divide_second;
  logic [3:0] divide_count_q;
  logic divide_busy_q;
  logic signed [4:0] wh_a_q;
  logic signed [5:0] wh_b_q;
  logic signed [6:0] wh_c_q;
  logic signed [4:0] wv_a_q;
  logic signed [5:0] wv_b_q;
  logic signed [6:0] wv_c_q;
  logic wh_ok_q;
  logic wv_ok_q;
  logic s_ok_q;
  logic signed [7:0] w0_q;
  logic signed [7:0] w1_q;
  logic second_q;                          // candidate 1 is being fitted or weighed
  logic divide_second_q;
  logic s1_ok_q;
  logic signed [7:0] s1_w0_q;
  logic signed [7:0] s1_w1_q;
  logic [STAT_BITS-1:0] errs1_q;           // candidate 1's predicted error

  // CONTROL
  place_t place_a;
  place_t place_b;
  logic needs_word;
  logic [1:0] needed_word;
  logic reads_acc;
  logic interlock;
  logic advance;
  logic execute;
  logic step_end;
  logic is_mul;
  logic op_next;
  logic op_load_err0;
  logic next_taken;
  logic second;
  logic [3:0] set;
  logic ok_selected;
  logic signed [7:0] w0_selected;
  logic signed [7:0] w1_selected;
  logic [6:0] pc_next;

  assign second = (CANDIDATES > 1) & second_q;
  assign set = solve_set[second];
  assign ok_selected = second ? s1_ok_q : s_ok_q;
  assign w0_selected = second ? s1_w0_q : w0_q;
  assign w1_selected = second ? s1_w1_q : w1_q;
  assign place_a = locate(vertical_q, second, step_q.a_arg);
  assign place_b = locate(vertical_q, second, step_q.b_arg);
  assign is_mul = (step_q.op == OP_MUL);
  assign op_next = (CANDIDATES > 1) && (step_q.op == OP_NEXT);
  assign op_load_err0 = (CANDIDATES > 1) && (step_q.op == OP_LOAD_ERR0);
  assign next_taken = op_next & (second == step_q.a_arg[3]);

  always_comb begin
    needs_word = 1'b0;
    needed_word = 2'd0;
    case (step_q.op)
      OP_MUL: begin
        if (step_q.a_source == A_RAW || (step_q.a_source == A_NORM && !place_a.cached)) begin
          needs_word = ~place_a.free;
          needed_word = place_a.word;
        end else if (step_q.b_source == B_NORM && !place_b.cached) begin
          needs_word = 1'b1;
          needed_word = place_b.word;
        end
      end
      OP_SCAN: begin
        needs_word = 1'b1;
        needed_word = scan_word(step_q.a_arg, vertical_q);
      end
      OP_LOAD_CACHE: begin
        needs_word = place_b.cached;
        needed_word = place_b.word;
      end
      OP_RECORD: begin
        needs_word = (CANDIDATES == 1);
        needed_word = 2'd2;
      end
      default: begin
        needs_word = 1'b0;
      end
    endcase
  end

  // Steps that read the accumulator wait until the products in flight have landed in it, and
  // steps that use D or the fitted values wait for the divider.
  logic uses_divider;

  always_comb begin
    case (step_q.op)
      OP_STORE_D, OP_CLAMP_D, OP_ADD_D, OP_TRUNC, OP_DIVIDE, OP_RECORD: reads_acc = 1'b1;
      default: reads_acc = 1'b0;
    endcase
    case (step_q.op)
      OP_STORE_D, OP_CLAMP_D, OP_DIVIDE, OP_RECORD: uses_divider = 1'b1;
      OP_MUL: uses_divider = (step_q.a_source == A_SMALL) | (step_q.b_source == B_SMALL);
      default: uses_divider = 1'b0;
    endcase
    if (op_next) begin
      reads_acc = 1'b1;
    end
    if (op_load_err0) begin
      uses_divider = 1'b1;
    end
  end

  assign interlock = (reads_acc & ((issue_q[0].acc != ACC_NONE) | (issue_q[1].acc != ACC_NONE)))
                     | (uses_divider & divide_busy_q);
  assign advance = ~(needs_word & ~word_held) & ~((step_q.op == OP_RECORD) & ~record_room);
  assign execute = advance & ~interlock;
  assign solve_take = execute & (step_q.op == OP_IDLE) & solve_ready;
  assign step_end = execute & ((step_q.op != OP_IDLE) | solve_ready);

  always_comb begin
    pc_next = pc_q + 7'd1;
    case (step_q.op)
      OP_IF_CHROMA: begin
        if (solve_chroma) begin
          pc_next = {step_q.a_arg[2:0], step_q.b_arg};
        end
      end
      OP_JUMP: begin
        pc_next = {step_q.a_arg[2:0], step_q.b_arg};
      end
      OP_LOOP: begin
        if (!vertical_q) begin
          pc_next = {step_q.a_arg[2:0], step_q.b_arg};
        end
      end
      OP_RECORD: begin
        pc_next = PC_IDLE;
      end
      default: begin
        pc_next = pc_q + 7'd1;
      end
    endcase
    if (next_taken) begin
      pc_next = {step_q.a_arg[2:0], step_q.b_arg};
    end
  end

  assign word_want = needs_word;
  assign word_index = needed_word;

  // OPERANDS
  // Normalization shift: the smallest k that brings every scanned sum into 18 bits.
  logic [4:0] norm_shift;

  always_comb begin
    norm_shift = 5'd0;
    for (int bit_index = 0; bit_index < MASK_BITS; bit_index++) begin
      if (mask_q[bit_index]) begin
        norm_shift = 5'(bit_index + 1);
      end
    end
  end

  // One-pass parameter sets fit a single weight. The normalized sums of the missing pass read as
  // a unit variance with no correlations, which reduces the two-weight solve to the one-weight fit.
  logic pass0_off;
  logic pass1_off;

  assign pass0_off = (set >= 4'd10) && (set <= 4'd13);
  assign pass1_off = (set >= 4'd14);

  function automatic logic signed [NORM_BITS-1:0] normalize(
    input logic [STAT_BITS-1:0] sum,
    input logic [4:0]           shift,
    input logic [3:0]           sym,
    input logic                 no_pass0,
    input logic                 no_pass1
  );
    normalize = NORM_BITS'($signed(sum) >>> shift);
    if (no_pass0) begin
      if (sym == SYM_H00) begin
        normalize = 18'sd1;
      end
      if (sym == SYM_H01 || sym == SYM_C0) begin
        normalize = 18'sd0;
      end
    end
    if (no_pass1) begin
      if (sym == SYM_H11) begin
        normalize = 18'sd1;
      end
      if (sym == SYM_H01 || sym == SYM_C1) begin
        normalize = 18'sd0;
      end
    end
  endfunction

  logic [STAT_BITS-1:0] lane_a;
  logic [STAT_BITS-1:0] lane_b;
  logic [STAT_BITS-1:0] err0;
  logic signed [NORM_BITS-1:0] norm_a;
  logic signed [NORM_BITS-1:0] norm_b;

  assign lane_a = lane_of(word_data, place_a.lane);
  assign lane_b = lane_of(word_data, place_b.lane);
  assign norm_a = normalize(lane_a, norm_shift, step_q.a_arg, pass0_off, pass1_off);
  assign norm_b = normalize(lane_b, norm_shift, step_q.b_arg, pass0_off, pass1_off);

  // Small values: taps of the current direction, the candidate's k0 and k1, and 1.
  logic signed [9:0] k1;
  logic signed [NORM_BITS-1:0] small_a;
  logic signed [NORM_BITS-1:0] small_b;

  assign k1 = ok_selected ? (10'sd128 - 10'(w0_selected) - 10'(w1_selected)) : 10'sd0;

  function automatic logic signed [NORM_BITS-1:0] small_value(
    input logic [3:0]        index,
    input logic              vertical,
    input logic signed [4:0] wh_a,
    input logic signed [5:0] wh_b,
    input logic signed [6:0] wh_c,
    input logic signed [4:0] wv_a,
    input logic signed [5:0] wv_b,
    input logic signed [6:0] wv_c,
    input logic signed [7:0] k0_value,
    input logic signed [9:0] k1_value
  );
    case (index)
      SMALL_TAP_A: small_value = vertical ? NORM_BITS'(wv_a) : NORM_BITS'(wh_a);
      SMALL_TAP_B: small_value = vertical ? NORM_BITS'(wv_b) : NORM_BITS'(wh_b);
      SMALL_TAP_C: small_value = vertical ? NORM_BITS'(wv_c) : NORM_BITS'(wh_c);
      SMALL_K0: small_value = NORM_BITS'(k0_value);
      SMALL_K1: small_value = NORM_BITS'(k1_value);
      default: small_value = 18'sd1;
    endcase
  endfunction

  assign small_a = small_value(step_q.a_arg, vertical_q, wh_a_q, wh_b_q, wh_c_q, wv_a_q, wv_b_q,
                               wv_c_q, w0_selected, k1);
  assign small_b = small_value(step_q.b_arg, vertical_q, wh_a_q, wh_b_q, wh_c_q, wv_a_q, wv_b_q,
                               wv_c_q, w0_selected, k1);

  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [STAT_BITS-1:0] value_a;
  logic signed [NORM_BITS-1:0] value_b;

  always_comb begin
    case (step_q.a_source)
      A_NORM: value_a = STAT_BITS'(place_a.cached ? cache_q[place_a.entry] : norm_a);
      A_RAW: value_a = $signed(lane_a);
      A_CHAIN: value_a = product[STAT_BITS-1:0];
      default: value_a = STAT_BITS'(small_a);
    endcase
    case (step_q.b_source)
      B_NORM: value_b = place_b.cached ? cache_q[place_b.entry] : norm_b;
      B_CHAIN: value_b = product[NORM_BITS-1:0];
      default: value_b = small_b;
    endcase
  end

  // MULTIPLIER
  // Operand B splits into a signed high half and an unsigned low half; the halves are multiplied
  // in one cycle and added in the next, where the accumulator takes the product.
  logic signed [HALF_BITS-1:0] operand_b_high;
  logic signed [HALF_BITS:0] operand_b_low;
  logic signed [HIGH_BITS-1:0] high;
  logic signed [LOW_BITS-1:0] low;

  assign operand_b_high = operand_b_q[NORM_BITS-1:HALF_BITS];
  assign operand_b_low = {1'b0, operand_b_q[HALF_BITS-1:0]};
  assign high = operand_a_q * operand_b_high;
  assign low = operand_a_q * operand_b_low;
  assign product = (PRODUCT_BITS'(high_q) <<< HALF_BITS) + PRODUCT_BITS'(low_q);

  // ACCUMULATOR
  // One adder serves the products, D, the truncation and the divider's start.
  // Truncation: -trunc(a / 2^15) = (~a + (a < 0 ? 1 : 2^15)) >>> 15.
  logic acc_negative;
  logic [3:0] shift_amount;
  logic signed [ACC_BITS-1:0] scaled;
  logic signed [ACC_BITS-1:0] addend_a;
  logic signed [ACC_BITS-1:0] addend_b;
  logic carry;
  logic signed [ACC_BITS-1:0] sum;
  logic signed [ACC_BITS-1:0] acc_next;
  logic acc_write;
  logic divide_start;

  assign acc_negative = acc_q[ACC_BITS-1];
  assign shift_amount = {issue_q[1].shift[2], 1'b0, issue_q[1].shift[1:0]};
  assign scaled = ACC_BITS'(product) <<< shift_amount;
  assign divide_start = execute & (step_q.op == OP_DIVIDE);

  always_comb begin
    addend_a = acc_q;
    addend_b = '0;
    carry = 1'b0;
    if (issue_q[1].acc != ACC_NONE) begin
      if (issue_q[1].acc == ACC_SET || issue_q[1].acc == ACC_SET_NEG) begin
        addend_a = '0;
      end
      if (issue_q[1].acc == ACC_SUB || issue_q[1].acc == ACC_SET_NEG) begin
        addend_b = ~scaled;
        carry = 1'b1;
      end else begin
        addend_b = scaled;
      end
    end else if (step_q.op == OP_ADD_D) begin
      addend_b = ACC_BITS'(d_q);
    end else if (step_q.op == OP_TRUNC) begin
      addend_a = ~acc_q;
      addend_b = acc_negative ? ACC_BITS'(1) : ACC_BITS'(1 << TRUNC_BITS);
    end else if (step_q.op == OP_DIVIDE) begin
      addend_a = acc_negative ? ~acc_q : acc_q;
      carry = acc_negative;
    end
  end

  assign sum = addend_a + addend_b + ACC_BITS'(carry);
  assign acc_next = ((step_q.op == OP_TRUNC) && (issue_q[1].acc == ACC_NONE)) ? (sum >>> TRUNC_BITS)
                                                                             : sum;
  assign acc_write = ((issue_q[1].acc != ACC_NONE) & advance)
                     | (execute & ((step_q.op == OP_ADD_D) | (step_q.op == OP_TRUNC)));

  // DIVIDER
  // Restoring division of the magnitude in the accumulator by D, beside the next products. The
  // remainder doubles each step against 8 D, so that the first quotient bit tests
  // 64 |N| >= 512 D and the remainder stays below 16 D. Weights divide 128 |N|, so their
  // remainder starts doubled.
  logic divide_store;
  logic [REMAINDER_BITS:0] divide_difference;
  logic divide_fits;

  assign divide_store = divide_busy_q & (divide_count_q == DIVIDE_LAST);
  assign divide_difference = {1'b0, remainder_q} - {2'b00, d_q, 3'b000};
  assign divide_fits = ~divide_difference[REMAINDER_BITS];

  // RESULTS
  function automatic logic signed [10:0] clamp(input logic signed [10:0] value,
                                               input logic signed [10:0] lower,
                                               input logic signed [10:0] upper);
    if (value < lower) begin
      clamp = lower;
    end else if (value > upper) begin
      clamp = upper;
    end else begin
      clamp = value;
    end
  endfunction

  // clamp(acc, 0, 2^35 - 1)
  logic [STAT_BITS-1:0] acc_error;

  always_comb begin
    if (acc_negative) begin
      acc_error = '0;
    end else if (|acc_q[ACC_BITS-2:STAT_BITS-1]) begin
      acc_error = {1'b0, {(STAT_BITS-1){1'b1}}};
    end else begin
      acc_error = {1'b0, acc_q[STAT_BITS-2:0]};
    end
  end

  logic [8:0] quotient;
  logic signed [10:0] fitted;
  logic acc_positive;
  logic direction_ok;

  assign quotient = quotient_q[9] ? 9'd511 : quotient_q[8:0];
  assign fitted = negative_q ? -11'(quotient) : 11'(quotient);
  assign acc_positive = ~acc_negative & (|acc_q);
  assign direction_ok = divide_vertical_q ? wv_ok_q : wh_ok_q;
  assign divide_second = (CANDIDATES > 1) & divide_second_q;

  // REGISTERS
  // The solver runs outside the stall, on gates of its own.
  logic gclk_step;
  logic gclk_operand;
  logic gclk_high;
  logic gclk_low;
  logic gclk_acc;
  logic gclk_d;
  logic [3:0] gclk_cache;
  logic gclk_scan;
  logic gclk_remainder;
  logic gclk_divider;
  logic gclk_result;
  logic d_write;
  logic [3:0] cache_write;
  logic result_write;

  assign d_write = execute & ((step_q.op == OP_STORE_D) | (step_q.op == OP_CLAMP_D) | op_load_err0);
  assign cache_write = (execute & (step_q.op == OP_LOAD_CACHE) & place_b.cached)
                       ? (4'd1 << place_b.entry) : 4'd0;
  assign result_write = solve_take | divide_store | (execute & (step_q.op == OP_STORE_D));

  sru_clock_gate u_gate_step (
    .clk     (clk),
    .en      (step_end | rst),
    .test_en (test_en),
    .gclk    (gclk_step)
  );

  sru_clock_gate u_gate_operand (
    .clk     (clk),
    .en      ((execute & is_mul) | rst),
    .test_en (test_en),
    .gclk    (gclk_operand)
  );

  sru_clock_gate u_gate_high (
    .clk     (clk),
    .en      (advance | rst),
    .test_en (test_en),
    .gclk    (gclk_high)
  );

  sru_clock_gate u_gate_low (
    .clk     (clk),
    .en      (advance | rst),
    .test_en (test_en),
    .gclk    (gclk_low)
  );

  sru_clock_gate u_gate_acc (
    .clk     (clk),
    .en      (acc_write | rst),
    .test_en (test_en),
    .gclk    (gclk_acc)
  );

  sru_clock_gate u_gate_d (
    .clk     (clk),
    .en      (d_write | rst),
    .test_en (test_en),
    .gclk    (gclk_d)
  );

  for (genvar entry = 0; entry < 4; entry++) begin : g_cache
    logic signed [NORM_BITS-1:0] entry_q;

    sru_clock_gate u_gate_cache (
      .clk     (clk),
      .en      (cache_write[entry] | rst),
      .test_en (test_en),
      .gclk    (gclk_cache[entry])
    );

    always_ff @(posedge gclk_cache[entry]) begin
      entry_q <= norm_b;
    end

    assign cache_q[entry] = entry_q;
  end

  sru_clock_gate u_gate_scan (
    .clk     (clk),
    .en      ((execute & (step_q.op == OP_SCAN)) | rst),
    .test_en (test_en),
    .gclk    (gclk_scan)
  );

  sru_clock_gate u_gate_remainder (
    .clk     (clk),
    .en      (divide_start | divide_busy_q | rst),
    .test_en (test_en),
    .gclk    (gclk_remainder)
  );

  sru_clock_gate u_gate_divider (
    .clk     (clk),
    .en      (divide_start | divide_busy_q | rst),
    .test_en (test_en),
    .gclk    (gclk_divider)
  );

  sru_clock_gate u_gate_result (
    .clk     (clk),
    .en      (result_write | rst),
    .test_en (test_en),
    .gclk    (gclk_result)
  );

  // SEQUENCER
  always_ff @(posedge gclk_step) begin
    if (rst) begin
      pc_q <= PC_IDLE;
      step_q <= microcode(PC_IDLE);
      vertical_q <= 1'b0;
    end else begin
      pc_q <= pc_next;
      step_q <= microcode(pc_next);
      if (step_q.op == OP_LOOP) begin
        vertical_q <= ~vertical_q;
      end
    end
  end

  // OPERANDS AND PARTIAL PRODUCTS
  always_ff @(posedge gclk_operand) begin
    operand_a_q <= value_a;
    operand_b_q <= value_b;
  end

  always_ff @(posedge gclk_high) begin
    high_q <= high;
    issue_q[1] <= issue_q[0];
    if (execute && is_mul) begin
      issue_q[0] <= {step_q.acc, step_q.shift};
    end else begin
      issue_q[0] <= {ACC_NONE, 3'd0};
    end
    if (rst) begin
      issue_q <= '0;
    end
  end

  always_ff @(posedge gclk_low) begin
    low_q <= low;
  end

  // ACCUMULATOR AND D
  always_ff @(posedge gclk_acc) begin
    acc_q <= acc_next;
  end

  always_ff @(posedge gclk_d) begin
    if (step_q.op == OP_CLAMP_D) begin
      d_q <= D_BITS'(acc_error);
    end else if (op_load_err0) begin
      d_q <= D_BITS'(err0);
    end else begin
      d_q <= acc_q[D_BITS-1:0];
    end
  end

  // NORMALIZATION
  // Each scanned sum contributes the bits above the 18-bit range, with its sign removed.
  logic [LANES-1:0] scanned;
  logic [MASK_BITS-1:0] scan_bits;

  assign scanned = scan_lanes(step_q.a_arg, vertical_q, solve_chroma);

  always_comb begin
    scan_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scanned[lane]) begin
        scan_bits = scan_bits | (word_data[STAT_BITS*lane+STAT_BITS-2 -: MASK_BITS]
                                 ^ {MASK_BITS{word_data[STAT_BITS*lane+STAT_BITS-1]}});
      end
    end
  end

  always_ff @(posedge gclk_scan) begin
    if (step_q.a_arg == SCAN_CACHE || (CANDIDATES > 1 && step_q.a_arg == SCAN_SECOND_C)) begin
      mask_q <= mask_q | scan_bits;
    end else begin
      mask_q <= scan_bits;
    end
  end

  // DIVISION
  always_ff @(posedge gclk_remainder) begin
    if (divide_start) begin
      if (step_q.a_arg == DEST_WEIGHT_0 || step_q.a_arg == DEST_WEIGHT_1) begin
        remainder_q <= REMAINDER_BITS'(sum) << 1;
      end else begin
        remainder_q <= REMAINDER_BITS'(sum);
      end
    end else if (divide_fits) begin
      remainder_q <= divide_difference[REMAINDER_BITS-1:0] << 1;
    end else begin
      remainder_q <= remainder_q << 1;
    end
  end

  always_ff @(posedge gclk_divider) begin
    if (rst) begin
      divide_busy_q <= 1'b0;
    end else if (divide_start) begin
      divide_busy_q <= 1'b1;
    end else if (divide_store) begin
      divide_busy_q <= 1'b0;
    end
    if (divide_start) begin
      negative_q <= acc_negative;
      divide_dest_q <= step_q.a_arg[2:0];
      divide_vertical_q <= vertical_q;
      divide_count_q <= 4'd0;
    end else begin
      divide_count_q <= divide_count_q + 4'd1;
    end
    if (!divide_store) begin
      quotient_q <= {quotient_q[8:0], divide_fits};
    end
  end

  // FITTED VALUES
  always_ff @(posedge gclk_result) begin
    if (solve_take) begin
      wh_a_q <= '0;
      wh_b_q <= '0;
      wh_c_q <= '0;
      wv_a_q <= '0;
      wv_b_q <= '0;
      wv_c_q <= '0;
      wh_ok_q <= 1'b0;
      wv_ok_q <= 1'b0;
      s_ok_q <= 1'b0;
      w0_q <= '0;
      w1_q <= '0;
    end
    if (execute && step_q.op == OP_STORE_D) begin
      if (step_q.a_arg == OK_WIENER && !vertical_q) begin
        wh_ok_q <= acc_positive;
      end
      if (step_q.a_arg == OK_WIENER && vertical_q) begin
        wv_ok_q <= acc_positive;
      end
      if (step_q.a_arg == OK_CANDIDATE && !second) begin
        s_ok_q <= acc_positive;
      end
    end
    if (divide_store) begin
      case ({1'b0, divide_dest_q})
        DEST_TAP_A: begin
          if (divide_vertical_q) begin
            wv_a_q <= direction_ok ? 5'(clamp(fitted, -5, 10)) : '0;
          end else begin
            wh_a_q <= direction_ok ? 5'(clamp(fitted, -5, 10)) : '0;
          end
        end
        DEST_TAP_B: begin
          if (divide_vertical_q) begin
            wv_b_q <= direction_ok ? 6'(clamp(fitted, -23, 8)) : '0;
          end else begin
            wh_b_q <= direction_ok ? 6'(clamp(fitted, -23, 8)) : '0;
          end
        end
        DEST_TAP_C: begin
          if (divide_vertical_q) begin
            wv_c_q <= direction_ok ? 7'(clamp(fitted, -17, 46)) : '0;
          end else begin
            wh_c_q <= direction_ok ? 7'(clamp(fitted, -17, 46)) : '0;
          end
        end
        DEST_WEIGHT_0: begin
          if (!divide_second) begin
            w0_q <= s_ok_q ? 8'(clamp(fitted, -96, 31)) : '0;
          end
        end
        default: begin
          if (!divide_second) begin
            w1_q <= s_ok_q ? 8'(clamp(11'sd128 - 11'(w0_q) - fitted, -32, 95)) : '0;
          end
        end
      endcase
    end
  end

  // CANDIDATE 1
  // Its weights, flag and predicted error load as candidate 0's do, while the candidate bit of the
  // sequencer or of the division in flight is set.
  if (CANDIDATES > 1) begin : g_second
    logic gclk_second;

    sru_clock_gate u_gate_second (
      .clk     (clk),
      .en      (result_write | (execute & op_next) | rst),
      .test_en (test_en),
      .gclk    (gclk_second)
    );

    always_ff @(posedge gclk_step) begin
      if (rst) begin
        second_q <= 1'b0;
      end else if (next_taken) begin
        second_q <= ~second_q;
      end
    end

    always_ff @(posedge gclk_divider) begin
      if (divide_start) begin
        divide_second_q <= second;
      end
    end

    always_ff @(posedge gclk_second) begin
      if (solve_take) begin
        s1_ok_q <= 1'b0;
        s1_w0_q <= '0;
        s1_w1_q <= '0;
      end
      if (execute && step_q.op == OP_STORE_D && step_q.a_arg == OK_CANDIDATE && second) begin
        s1_ok_q <= acc_positive;
      end
      if (divide_store && divide_second && {1'b0, divide_dest_q} == DEST_WEIGHT_0) begin
        s1_w0_q <= s1_ok_q ? 8'(clamp(fitted, -96, 31)) : '0;
      end
      if (divide_store && divide_second && {1'b0, divide_dest_q} == DEST_WEIGHT_1) begin
        s1_w1_q <= s1_ok_q ? 8'(clamp(11'sd128 - 11'(s1_w0_q) - fitted, -32, 95)) : '0;
      end
      if (next_taken && step_q.a_arg[3]) begin
        errs1_q <= acc_error;
      end
    end
  end else begin : g_one
    assign second_q = 1'b0;
    assign divide_second_q = 1'b0;
    assign s1_ok_q = 1'b0;
    assign s1_w0_q = '0;
    assign s1_w1_q = '0;
    assign errs1_q = '0;
  end

  // RECORD
  // With one candidate the candidate-1 fields are zero and ERRS1 is ERR0.
  logic [STAT_BITS-1:0] errs1;
  logic [3:0] s1_set;

  assign err0 = (CANDIDATES > 1) ? lane_of(word_data, 3'd7) : lane_of(word_data, 3'd4);
  assign errs1 = (CANDIDATES > 1) ? errs1_q : err0;
  assign s1_set = (CANDIDATES > 1) ? solve_set[CANDIDATES-1] : 4'd0;
  assign record_load = execute & (step_q.op == OP_RECORD);
  assign solve_done = record_load;

  assign record = {
    errs1,
    acc_error,              // ERRS0
    d_q[STAT_BITS-1:0],     // ERRW
    err0,
    s1_w1_q,
    s1_w0_q,
    w1_q,
    w0_q,
    8'(wv_c_q),
    8'(wv_b_q),
    8'(wv_a_q),
    8'(wh_c_q),
    8'(wh_b_q),
    8'(wh_a_q),
    s1_set,
    solve_set[0],
    3'd0,
    s1_ok_q,
    s_ok_q,
    wv_ok_q,
    wh_ok_q,
    solve_chroma,
    solve_unit_row,
    solve_unit_col
  };

endmodule
