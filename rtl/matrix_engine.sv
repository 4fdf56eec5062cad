// ----------------------------------------------------------------------------
// matrix_engine.sv  Factorization engine for one bundle at a time
// ----------------------------------------------------------------------------

module matrix_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [383:0] cov_matrix,
  input  logic [223:0] cov_channel,
  input  logic         cov_bank,
  input  logic [7:0]   cov_bundle,
  input  logic         cov_two_layers,
  output logic         busy,
  output logic         result_valid,
  output logic         result_bank,
  output logic [7:0]   result_bundle,
  output logic [383:0] result_word,
  input  logic         release_word
);

  // --------------------------------------------------------------------------
  // Value identifiers
  // --------------------------------------------------------------------------

  // Lower-triangle values are indexed by pair p in the order (1,0) (2,0)
  // (2,1) (3,0) (3,1) (3,2), channel and G values by 4*layer + row.
  localparam logic [6:0] ID_ZERO   = 7'd0;
  localparam logic [6:0] ID_COFF   = 7'd1;
  localparam logic [6:0] ID_L      = 7'd7;
  localparam logic [6:0] ID_S21    = 7'd13;
  localparam logic [6:0] ID_S31    = 7'd14;
  localparam logic [6:0] ID_S32    = 7'd15;
  localparam logic [6:0] ID_INV    = 7'd16;
  localparam logic [6:0] ID_U      = 7'd20;
  localparam logic [6:0] ID_T      = 7'd26;
  localparam logic [6:0] ID_G      = 7'd32;
  localparam logic [6:0] ID_P0     = 7'd40;
  localparam logic [6:0] ID_P1     = 7'd44;
  localparam logic [6:0] ID_W0     = 7'd48;
  localparam logic [6:0] ID_TC     = 7'd52;
  localparam logic [6:0] ID_A00    = 7'd56;
  localparam logic [6:0] ID_INVR00 = 7'd57;
  localparam logic [6:0] ID_A01    = 7'd58;
  localparam logic [6:0] ID_R01    = 7'd59;
  localparam logic [6:0] ID_A11    = 7'd60;
  localparam logic [6:0] ID_DR     = 7'd61;
  localparam logic [6:0] ID_INVR11 = 7'd62;
  localparam logic [6:0] ID_H      = 7'd64;
  localparam logic [6:0] ID_CDIAG  = 7'd72;
  localparam logic [6:0] ID_D      = 7'd76;
  localparam logic [6:0] ID_R00    = 7'd80;
  localparam logic [6:0] ID_R11    = 7'd81;
  localparam logic [6:0] ID_W1     = 7'd82;
  localparam logic [6:0] ID_END    = 7'd127;

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0] result;
    logic [2:0] count;
    logic [6:0] x0;
    logic [6:0] y0;
    logic [6:0] x1;
    logic [6:0] y1;
    logic [6:0] x2;
    logic [6:0] y2;
    logic [6:0] x3;
    logic [6:0] y3;
  } step_t;

  function automatic step_t op(input logic [6:0] result, input logic [2:0] count,
                               input logic [6:0] x0, input logic [6:0] y0,
                               input logic [6:0] x1, input logic [6:0] y1,
                               input logic [6:0] x2, input logic [6:0] y2,
                               input logic [6:0] x3, input logic [6:0] y3);
    return '{result, count, x0, y0, x1, y1, x2, y2, x3, y3};
  endfunction

  // Each pivot op sits where its inputs have just been written, and
  // independent work fills the reciprocal square root wait behind it.
  // A result that reuses a slot (P over G, W0 over P0, t and W1 over P1)
  // must come after the last reader of the old value.
  function automatic step_t program_step(input logic [5:0] index);
    step_t entry;
    case (index)
      6'd0:    entry = op(ID_D + 0,   1, ID_ZERO,     ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd1:    entry = op(ID_L + 0,   1, ID_COFF + 0, ID_INV + 0, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd2:    entry = op(ID_L + 1,   1, ID_COFF + 1, ID_INV + 0, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd3:    entry = op(ID_L + 3,   1, ID_COFF + 3, ID_INV + 0, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd4:    entry = op(ID_D + 1,   1, ID_L + 0,    ID_L + 0,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd5:    entry = op(ID_S21,     1, ID_L + 1,    ID_L + 0,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd6:    entry = op(ID_S31,     1, ID_L + 3,    ID_L + 0,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd7:    entry = op(ID_U + 0,   1, ID_L + 0,    ID_INV + 0, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd8:    entry = op(ID_G + 0,   1, ID_H + 0,    ID_INV + 0, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd9:    entry = op(ID_G + 4,   1, ID_H + 4,    ID_INV + 0, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd10:   entry = op(ID_L + 2,   1, ID_S21,      ID_INV + 1, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd11:   entry = op(ID_L + 4,   1, ID_S31,      ID_INV + 1, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd12:   entry = op(ID_T + 0,   1, ID_U + 0,    ID_INV + 1, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd13:   entry = op(ID_D + 2,   2, ID_L + 1,    ID_L + 1,   ID_L + 2,  ID_L + 2,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd14:   entry = op(ID_S32,     2, ID_L + 3,    ID_L + 1,   ID_L + 4,  ID_L + 2,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd15:   entry = op(ID_U + 2,   1, ID_L + 2,    ID_INV + 1, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd16:   entry = op(ID_U + 1,   2, ID_L + 1,    ID_INV + 0, ID_L + 2,  ID_T + 0,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd17:   entry = op(ID_G + 1,   2, ID_H + 0,    ID_T + 0,   ID_H + 1,  ID_INV + 1, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd18:   entry = op(ID_L + 5,   1, ID_S32,      ID_INV + 2, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd19:   entry = op(ID_T + 2,   1, ID_U + 2,    ID_INV + 2, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd20:   entry = op(ID_T + 1,   1, ID_U + 1,    ID_INV + 2, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd21:   entry = op(ID_D + 3,   3, ID_L + 3,    ID_L + 3,   ID_L + 4,  ID_L + 4,   ID_L + 5,  ID_L + 5,   ID_ZERO,   ID_ZERO);
      6'd22:   entry = op(ID_G + 5,   2, ID_H + 4,    ID_T + 0,   ID_H + 5,  ID_INV + 1, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd23:   entry = op(ID_U + 5,   1, ID_L + 5,    ID_INV + 2, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd24:   entry = op(ID_U + 4,   2, ID_L + 4,    ID_INV + 1, ID_L + 5,  ID_T + 2,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd25:   entry = op(ID_U + 3,   3, ID_L + 3,    ID_INV + 0, ID_L + 4,  ID_T + 0,   ID_L + 5,  ID_T + 1,   ID_ZERO,   ID_ZERO);
      6'd26:   entry = op(ID_G + 2,   3, ID_H + 0,    ID_T + 1,   ID_H + 1,  ID_T + 2,   ID_H + 2,  ID_INV + 2, ID_ZERO,   ID_ZERO);
      6'd27:   entry = op(ID_T + 3,   1, ID_U + 3,    ID_INV + 3, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd28:   entry = op(ID_T + 4,   1, ID_U + 4,    ID_INV + 3, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd29:   entry = op(ID_T + 5,   1, ID_U + 5,    ID_INV + 3, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd30:   entry = op(ID_G + 6,   3, ID_H + 4,    ID_T + 1,   ID_H + 5,  ID_T + 2,   ID_H + 6,  ID_INV + 2, ID_ZERO,   ID_ZERO);
      6'd31:   entry = op(ID_G + 3,   4, ID_H + 0,    ID_T + 3,   ID_H + 1,  ID_T + 4,   ID_H + 2,  ID_T + 5,   ID_H + 3,  ID_INV + 3);
      6'd32:   entry = op(ID_G + 7,   4, ID_H + 4,    ID_T + 3,   ID_H + 5,  ID_T + 4,   ID_H + 6,  ID_T + 5,   ID_H + 7,  ID_INV + 3);
      6'd33:   entry = op(ID_A00,     4, ID_G + 0,    ID_G + 0,   ID_G + 1,  ID_G + 1,   ID_G + 2,  ID_G + 2,   ID_G + 3,  ID_G + 3);
      6'd34:   entry = op(ID_A01,     4, ID_G + 0,    ID_G + 4,   ID_G + 1,  ID_G + 5,   ID_G + 2,  ID_G + 6,   ID_G + 3,  ID_G + 7);
      6'd35:   entry = op(ID_A11,     4, ID_G + 4,    ID_G + 4,   ID_G + 5,  ID_G + 5,   ID_G + 6,  ID_G + 6,   ID_G + 7,  ID_G + 7);
      6'd36:   entry = op(ID_P0 + 0,  4, ID_G + 0,    ID_INV + 0, ID_G + 1,  ID_T + 0,   ID_G + 2,  ID_T + 1,   ID_G + 3,  ID_T + 3);
      6'd37:   entry = op(ID_R01,     1, ID_A01,      ID_INVR00,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd38:   entry = op(ID_R00,     1, ID_A00,      ID_INVR00,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd39:   entry = op(ID_W0 + 0,  1, ID_P0 + 0,   ID_INVR00,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd40:   entry = op(ID_DR,      1, ID_R01,      ID_R01,     ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd41:   entry = op(ID_P0 + 1,  3, ID_G + 1,    ID_INV + 1, ID_G + 2,  ID_T + 2,   ID_G + 3,  ID_T + 4,   ID_ZERO,   ID_ZERO);
      6'd42:   entry = op(ID_P0 + 2,  2, ID_G + 2,    ID_INV + 2, ID_G + 3,  ID_T + 5,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd43:   entry = op(ID_P0 + 3,  1, ID_G + 3,    ID_INV + 3, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd44:   entry = op(ID_W0 + 1,  1, ID_P0 + 1,   ID_INVR00,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd45:   entry = op(ID_W0 + 2,  1, ID_P0 + 2,   ID_INVR00,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd46:   entry = op(ID_W0 + 3,  1, ID_P0 + 3,   ID_INVR00,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd47:   entry = op(ID_P1 + 0,  4, ID_G + 4,    ID_INV + 0, ID_G + 5,  ID_T + 0,   ID_G + 6,  ID_T + 1,   ID_G + 7,  ID_T + 3);
      6'd48:   entry = op(ID_P1 + 1,  3, ID_G + 5,    ID_INV + 1, ID_G + 6,  ID_T + 2,   ID_G + 7,  ID_T + 4,   ID_ZERO,   ID_ZERO);
      6'd49:   entry = op(ID_P1 + 2,  2, ID_G + 6,    ID_INV + 2, ID_G + 7,  ID_T + 5,   ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd50:   entry = op(ID_P1 + 3,  1, ID_G + 7,    ID_INV + 3, ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd51:   entry = op(ID_TC + 0,  1, ID_R01,      ID_W0 + 0,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd52:   entry = op(ID_TC + 1,  1, ID_R01,      ID_W0 + 1,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd53:   entry = op(ID_TC + 2,  1, ID_R01,      ID_W0 + 2,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd54:   entry = op(ID_TC + 3,  1, ID_R01,      ID_W0 + 3,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd55:   entry = op(ID_R11,     1, ID_DR,       ID_INVR11,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd56:   entry = op(ID_W1 + 0,  1, ID_TC + 0,   ID_INVR11,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd57:   entry = op(ID_W1 + 1,  1, ID_TC + 1,   ID_INVR11,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd58:   entry = op(ID_W1 + 2,  1, ID_TC + 2,   ID_INVR11,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      6'd59:   entry = op(ID_W1 + 3,  1, ID_TC + 3,   ID_INVR11,  ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
      default: entry = op(ID_END,     1, ID_ZERO,     ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO,    ID_ZERO,   ID_ZERO);
    endcase
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Operation classes
  // --------------------------------------------------------------------------

  // Clamp width 0 selects the pivot clamp to [1, 2^24 - 1]. A value that
  // feeds a scaling (s, u, a01, P, t) is clamped a few bits above the point
  // where the scaled result saturates for any reciprocal of at least 128,
  // so the 30-bit clamp never changes a result.
  typedef struct packed {
    logic [4:0] shift;
    logic [5:0] clamp;
    logic       conj_x;
    logic       conj_y;
    logic       negate;
    logic       real_only;
    logic       scale;
    logic       layer1;
    logic [6:0] init;
  } class_t;

  function automatic class_t op_class(input logic [6:0] result);
    class_t c;
    c = '{shift: 5'd0, clamp: 6'd0, conj_x: 1'b0, conj_y: 1'b0, negate: 1'b0,
          real_only: 1'b0, scale: 1'b0, layer1: 1'b0, init: ID_ZERO};
    if (result >= ID_D && result < ID_D + 4) begin
      c.shift     = 5'd8;
      c.conj_y    = 1'b1;
      c.negate    = 1'b1;
      c.real_only = 1'b1;
      c.init      = ID_CDIAG + (result - ID_D);
    end else if (result >= ID_S21 && result <= ID_S32) begin
      c.shift  = 5'd8;
      c.clamp  = 6'd28;
      c.conj_y = 1'b1;
      c.negate = 1'b1;
      c.init   = (result == ID_S21) ? ID_COFF + 2 : (result == ID_S31) ? ID_COFF + 4 : ID_COFF + 5;
    end else if (result >= ID_L && result < ID_L + 6) begin
      c.shift = 5'd15;
      c.clamp = 6'd18;
      c.scale = 1'b1;
    end else if (result >= ID_U && result < ID_U + 6) begin
      c.shift = 5'd15;
      c.clamp = 6'd25;
    end else if (result >= ID_T && result < ID_T + 6) begin
      c.shift  = 5'd8;
      c.clamp  = 6'd22;
      c.negate = 1'b1;
      c.scale  = 1'b1;
    end else if (result >= ID_G && result < ID_G + 8) begin
      c.shift  = 5'd11;
      c.clamp  = 6'd20;
      c.layer1 = (result >= ID_G + 4);
    end else if (result == ID_A00) begin
      c.shift     = 5'd14;
      c.conj_x    = 1'b1;
      c.real_only = 1'b1;
    end else if (result == ID_A01) begin
      c.shift  = 5'd14;
      c.clamp  = 6'd29;
      c.conj_x = 1'b1;
      c.layer1 = 1'b1;
    end else if (result == ID_A11) begin
      c.shift     = 5'd14;
      c.clamp     = 6'd29;
      c.conj_x    = 1'b1;
      c.real_only = 1'b1;
      c.layer1    = 1'b1;
    end else if (result == ID_R00) begin
      c.shift = 5'd18;
      c.clamp = 6'd16;
      c.scale = 1'b1;
    end else if (result == ID_R01 || result == ID_R11) begin
      c.shift  = 5'd18;
      c.clamp  = 6'd16;
      c.scale  = 1'b1;
      c.layer1 = 1'b1;
    end else if (result == ID_DR) begin
      c.shift     = 5'd2;
      c.conj_y    = 1'b1;
      c.negate    = 1'b1;
      c.real_only = 1'b1;
      c.layer1    = 1'b1;
      c.init      = ID_A11;
    end else if (result >= ID_P0 && result < ID_P0 + 4) begin
      c.shift  = 5'd8;
      c.clamp  = 6'd30;
      c.conj_x = 1'b1;
    end else if (result >= ID_P1 && result < ID_P1 + 4) begin
      c.shift  = 5'd8;
      c.clamp  = 6'd32;
      c.conj_x = 1'b1;
      c.layer1 = 1'b1;
    end else if (result >= ID_W0 && result < ID_W0 + 4) begin
      c.shift = 5'd19;
      c.clamp = 6'd16;
      c.scale = 1'b1;
    end else if (result >= ID_TC && result < ID_TC + 4) begin
      c.shift  = 5'd1;
      c.clamp  = 6'd30;
      c.conj_x = 1'b1;
      c.negate = 1'b1;
      c.layer1 = 1'b1;
      c.init   = ID_P1 + (result - ID_TC);
    end else if (result >= ID_W1 && result < ID_W1 + 4) begin
      c.shift  = 5'd19;
      c.clamp  = 6'd16;
      c.scale  = 1'b1;
      c.layer1 = 1'b1;
    end
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  // Slots are reused: off holds C, s, then L; tri holds u, then T; gpw holds
  // G, P, then W0 (row 0) or t and W1 (row 1).
  logic signed [23:0] cdiag [4];
  logic signed [13:0] h_re [8];
  logic signed [13:0] h_im [8];
  logic signed [27:0] off_re [6];
  logic signed [27:0] off_im [6];
  logic signed [24:0] tri_re [6];
  logic signed [24:0] tri_im [6];
  logic signed [31:0] gpw_re [8];
  logic signed [31:0] gpw_im [8];
  logic [19:0]        inv [4];
  logic [23:0]        a00;
  logic [19:0]        inv_r00;
  logic signed [28:0] r01_re;
  logic signed [28:0] r01_im;
  logic signed [28:0] a11;
  logic [23:0]        dr;
  logic [19:0]        inv_r11;
  logic signed [15:0] r00;
  logic signed [15:0] r11;
  logic               two_layers;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SLOT_RE,
    SLOT_IM,
    SLOT_CR
  } slot_t;

  logic       running;
  logic       finished;
  logic       rsqrt_busy;
  logic [5:0] pc;
  logic [5:0] pc_next;
  logic [1:0] term;
  logic       half;
  step_t      row;
  logic [6:0] x_id;
  logic [6:0] y_id;
  logic       row_end;
  logic       row_skip;
  logic       term_real_y;
  logic       term_two_slots;
  logic       term_last;
  logic       slot_first;
  logic       slot_last;
  logic       operands_ready;
  logic       issue;
  logic       op_advance;
  slot_t      slot_kind;
  logic       fetch_clk;

  // Each stage decodes only the class fields it uses.
  /* verilator lint_off UNUSEDSIGNAL */
  class_t row_class;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scoreboard
  logic [127:0] written;
  logic [127:0] ready_mask;

  always_comb begin
    ready_mask          = written;
    ready_mask[ID_ZERO] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      ready_mask[ID_COFF + 7'(i)] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      ready_mask[ID_H + 7'(i)] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      ready_mask[ID_CDIAG + 7'(i)] = 1'b1;
    end
  end

  // Current term
  always_comb begin
    case (term)
      2'd0: begin
        x_id = row.x0;
        y_id = row.y0;
      end
      2'd1: begin
        x_id = row.x1;
        y_id = row.y1;
      end
      2'd2: begin
        x_id = row.x2;
        y_id = row.y2;
      end
      default: begin
        x_id = row.x3;
        y_id = row.y3;
      end
    endcase
  end

  // Slot type
  assign row_end        = (row.result == ID_END);
  assign row_skip       = row_class.layer1 & ~two_layers;
  assign term_real_y    = (y_id >= ID_INV) && (y_id < ID_INV + 4);
  assign term_two_slots = row_class.scale | ~(term_real_y | row_class.real_only);
  assign term_last      = (3'(term) == row.count - 3'd1);
  assign slot_first     = (term == 2'd0) & ~half;
  assign slot_last      = term_last & (half | ~term_two_slots);

  always_comb begin
    if (row_class.scale || term_real_y) begin
      slot_kind = SLOT_CR;
    end else if (half) begin
      slot_kind = SLOT_IM;
    end else begin
      slot_kind = SLOT_RE;
    end
  end

  // Issue check
  assign operands_ready = ready_mask[x_id] & ready_mask[y_id] & (~slot_first | ready_mask[row_class.init]);
  assign issue          = running & ~row_end & ~row_skip & operands_ready;
  assign op_advance     = running & ~row_end & (row_skip | (issue & slot_last));

  always_comb begin
    if (start) begin
      pc_next = 6'd0;
    end else if (op_advance) begin
      pc_next = pc + 6'd1;
    end else begin
      pc_next = pc;
    end
  end

  // The row after the current one is fetched ahead from the registered pc,
  // so an advance only moves it in and the ROM stays off the issue path.
  step_t  row_ahead;
  class_t class_ahead;
  step_t  step_after;

  assign step_after = program_step(pc + 6'd2);

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (start | op_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (start) begin
      row         <= program_step(6'd0);
      row_class   <= op_class(program_step(6'd0).result);
      row_ahead   <= program_step(6'd1);
      class_ahead <= op_class(program_step(6'd1).result);
    end else begin
      row         <= row_ahead;
      row_class   <= class_ahead;
      row_ahead   <= step_after;
      class_ahead <= op_class(step_after.result);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      pc      <= 6'd0;
      term    <= 2'd0;
      half    <= 1'b0;
    end else begin
      pc <= pc_next;
      if (start) begin
        running <= 1'b1;
        term    <= 2'd0;
        half    <= 1'b0;
      end else if (issue) begin
        if (term_two_slots && !half) begin
          half <= 1'b1;
        end else begin
          half <= 1'b0;
          if (term_last) begin
            term <= 2'd0;
          end else begin
            term <= term + 2'd1;
          end
        end
      end else if (finished) begin
        running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand read
  // --------------------------------------------------------------------------

  logic signed [29:0] x_re;
  logic signed [29:0] x_im;
  logic signed [21:0] y_re;
  logic signed [21:0] y_im;

  always_comb begin
    x_re = 30'sd0;
    x_im = 30'sd0;
    case (x_id) inside
      [ID_COFF : ID_COFF + 5]: begin
        x_re = 30'(off_re[3'(x_id - ID_COFF)]);
        x_im = 30'(off_im[3'(x_id - ID_COFF)]);
      end
      [ID_L : ID_L + 5]: begin
        x_re = 30'(off_re[3'(x_id - ID_L)]);
        x_im = 30'(off_im[3'(x_id - ID_L)]);
      end
      ID_S21: begin
        x_re = 30'(off_re[2]);
        x_im = 30'(off_im[2]);
      end
      ID_S31: begin
        x_re = 30'(off_re[4]);
        x_im = 30'(off_im[4]);
      end
      ID_S32: begin
        x_re = 30'(off_re[5]);
        x_im = 30'(off_im[5]);
      end
      [ID_U : ID_U + 5]: begin
        x_re = 30'(tri_re[3'(x_id - ID_U)]);
        x_im = 30'(tri_im[3'(x_id - ID_U)]);
      end
      [ID_G : ID_G + 7]: begin
        x_re = 30'(gpw_re[x_id[2:0]]);
        x_im = 30'(gpw_im[x_id[2:0]]);
      end
      [ID_P0 : ID_P0 + 3]: begin
        x_re = 30'(gpw_re[{1'b0, x_id[1:0]}]);
        x_im = 30'(gpw_im[{1'b0, x_id[1:0]}]);
      end
      [ID_TC : ID_TC + 3]: begin
        x_re = 30'(gpw_re[{1'b1, x_id[1:0]}]);
        x_im = 30'(gpw_im[{1'b1, x_id[1:0]}]);
      end
      ID_A00: x_re = {6'd0, a00};
      ID_A01, ID_R01: begin
        x_re = 30'(r01_re);
        x_im = 30'(r01_im);
      end
      ID_DR: x_re = {6'd0, dr};
      [ID_H : ID_H + 7]: begin
        x_re = 30'(h_re[x_id[2:0]]);
        x_im = 30'(h_im[x_id[2:0]]);
      end
      default: ;
    endcase
  end

  always_comb begin
    y_re = 22'sd0;
    y_im = 22'sd0;
    case (y_id) inside
      [ID_L : ID_L + 5]: begin
        y_re = 22'(off_re[3'(y_id - ID_L)]);
        y_im = 22'(off_im[3'(y_id - ID_L)]);
      end
      [ID_INV : ID_INV + 3]: y_re = {2'b00, inv[y_id[1:0]]};
      [ID_T : ID_T + 5]: begin
        y_re = 22'(tri_re[3'(y_id - ID_T)]);
        y_im = 22'(tri_im[3'(y_id - ID_T)]);
      end
      [ID_G : ID_G + 7]: begin
        y_re = 22'(gpw_re[y_id[2:0]]);
        y_im = 22'(gpw_im[y_id[2:0]]);
      end
      [ID_W0 : ID_W0 + 3]: begin
        y_re = 22'(gpw_re[{1'b0, y_id[1:0]}]);
        y_im = 22'(gpw_im[{1'b0, y_id[1:0]}]);
      end
      ID_R01: begin
        y_re = 22'(r01_re);
        y_im = 22'(r01_im);
      end
      ID_INVR00: y_re = {2'b00, inv_r00};
      ID_INVR11: y_re = {2'b00, inv_r11};
      default: ;
    endcase
  end

  // Scaling inputs of up to 30 bits pass the 20-bit multiplier port in two
  // slots, bits 14:0 first and bits 29:15 second.
  logic signed [19:0] x_re_part;
  logic signed [19:0] x_im_part;

  always_comb begin
    if (!row_class.scale) begin
      x_re_part = x_re[19:0];
      x_im_part = x_im[19:0];
    end else if (!half) begin
      x_re_part = {5'd0, x_re[14:0]};
      x_im_part = {5'd0, x_im[14:0]};
    end else begin
      x_re_part = 20'(signed'(x_re[29:15]));
      x_im_part = 20'(signed'(x_im[29:15]));
    end
  end

  // Conjugation and the op sign become product signs (sx, sy conjugate flags):
  //   RE  re += x.re*y.re - sx*sy * x.im*y.im
  //   IM  im += sy * x.re*y.im + sx * x.im*y.re
  //   CR  re += x.re*y.re, im += sx * x.im*y.re
  logic minus_first;
  logic minus_second;

  always_comb begin
    case (slot_kind)
      SLOT_RE: begin
        minus_first  = row_class.negate;
        minus_second = row_class.negate ^ ~(row_class.conj_x ^ row_class.conj_y);
      end
      SLOT_IM: begin
        minus_first  = row_class.negate ^ row_class.conj_y;
        minus_second = row_class.negate ^ row_class.conj_x;
      end
      default: begin
        minus_first  = row_class.negate;
        minus_second = row_class.negate ^ row_class.conj_x;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  logic               pipe_clk;
  logic               pipe_active;
  logic               read_valid;
  logic               read_first;
  logic               read_last;
  logic               read_high;
  slot_t              read_kind;
  logic [6:0]         read_result;
  logic signed [19:0] factor_a [2];
  logic signed [21:0] factor_b [2];
  logic [1:0]         read_minus;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Operand stage
  always_ff @(posedge pipe_clk) begin
    factor_a[0]   <= x_re_part;
    factor_a[1]   <= x_im_part;
    factor_b[0]   <= (slot_kind == SLOT_IM) ? y_im : y_re;
    factor_b[1]   <= (slot_kind == SLOT_RE) ? y_im : y_re;
    read_minus    <= {minus_second, minus_first};
    read_first    <= slot_first;
    read_last     <= slot_last;
    read_high     <= row_class.scale & half;
    read_kind     <= slot_kind;
    read_result   <= row.result;
  end

  // Partial products. Each product leaves this stage in carry-save form,
  // the sum of its 20 shifted and gated rows reduced by full-adder rows.
  // The sign row of the first factor enters inverted, with its +1 placed in
  // the free low bit of the carry word.
  function automatic logic [103:0] compress(input logic [51:0] a, input logic [51:0] b,
                                            input logic [51:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [103:0] multiply(input logic signed [19:0] a, input logic signed [21:0] b);
    logic [51:0]  row [20];
    logic [51:0]  level [36];
    logic [103:0] pair;
    for (int k = 0; k < 19; k++) begin
      row[k] = a[k] ? 52'(b) << k : 52'd0;
    end
    row[19] = a[19] ? ~(52'(b) << 19) : 52'd0;

    pair = compress(row[0], row[1], row[2]);
    level[0] = pair[103:52];
    level[1] = pair[51:0];
    pair = compress(row[3], row[4], row[5]);
    level[2] = pair[103:52];
    level[3] = pair[51:0];
    pair = compress(row[6], row[7], row[8]);
    level[4] = pair[103:52];
    level[5] = pair[51:0];
    pair = compress(row[9], row[10], row[11]);
    level[6] = pair[103:52];
    level[7] = pair[51:0];
    pair = compress(row[12], row[13], row[14]);
    level[8] = pair[103:52];
    level[9] = pair[51:0];
    pair = compress(row[15], row[16], row[17]);
    level[10] = pair[103:52];
    level[11] = pair[51:0];

    pair = compress(level[0], level[1], level[2]);
    level[12] = pair[103:52];
    level[13] = pair[51:0];
    pair = compress(level[3], level[4], level[5]);
    level[14] = pair[103:52];
    level[15] = pair[51:0];
    pair = compress(level[6], level[7], level[8]);
    level[16] = pair[103:52];
    level[17] = pair[51:0];
    pair = compress(level[9], level[10], level[11]);
    level[18] = pair[103:52];
    level[19] = pair[51:0];

    pair = compress(level[12], level[13], level[14]);
    level[20] = pair[103:52];
    level[21] = pair[51:0];
    pair = compress(level[15], level[16], level[17]);
    level[22] = pair[103:52];
    level[23] = pair[51:0];
    pair = compress(level[18], level[19], row[18]);
    level[24] = pair[103:52];
    level[25] = pair[51:0];

    pair = compress(level[20], level[21], level[22]);
    level[26] = pair[103:52];
    level[27] = pair[51:0];
    pair = compress(level[23], level[24], level[25]);
    level[28] = pair[103:52];
    level[29] = pair[51:0];

    pair = compress(level[26], level[27], level[28]);
    level[30] = pair[103:52];
    level[31] = pair[51:0];

    pair = compress(level[30], level[31], level[29]);
    level[32] = pair[103:52];
    level[33] = pair[51:0];

    pair = compress(level[32], level[33], row[19]);
    level[34] = pair[103:52];
    level[35] = pair[51:0];

    return {level[34], level[35] | 52'(a[19])};
  endfunction

  logic [51:0]        partial_sum [2];
  logic [51:0]        partial_carry [2];
  logic [1:0]         partial_minus;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               partial_high;
  slot_t              partial_kind;
  logic [6:0]         partial_result;
  logic signed [51:0] partial_init_re;
  logic signed [51:0] partial_init_im;

  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 2; m++) begin
      {partial_sum[m], partial_carry[m]} <= multiply(factor_a[m], factor_b[m]);
    end
    partial_minus  <= read_minus;
    partial_first  <= read_first;
    partial_last   <= read_last;
    partial_high   <= read_high;
    partial_kind   <= read_kind;
    partial_result <= read_result;
  end

  // Initial values carry the rounding constant in their low bits, which are
  // zero after the shift, so it is ORed in rather than added. They are read
  // while the first slot is in the partial stage, which is safe because the
  // issue check already found the source written.
  class_t             read_class;
  logic signed [51:0] init_re;
  logic signed [51:0] init_im;
  logic signed [51:0] round_bit;

  assign read_class = op_class(read_result);

  always_comb begin
    round_bit = 52'sd1 <<< (read_class.shift - 5'd1);
    init_re   = 52'sd0;
    init_im   = 52'sd0;
    case (read_class.init)
      ID_CDIAG + 0: init_re = 52'(cdiag[0]) <<< 8;
      ID_CDIAG + 1: init_re = 52'(cdiag[1]) <<< 8;
      ID_CDIAG + 2: init_re = 52'(cdiag[2]) <<< 8;
      ID_CDIAG + 3: init_re = 52'(cdiag[3]) <<< 8;
      ID_COFF + 2: begin
        init_re = 52'(off_re[2]) <<< 8;
        init_im = 52'(off_im[2]) <<< 8;
      end
      ID_COFF + 4: begin
        init_re = 52'(off_re[4]) <<< 8;
        init_im = 52'(off_im[4]) <<< 8;
      end
      ID_COFF + 5: begin
        init_re = 52'(off_re[5]) <<< 8;
        init_im = 52'(off_im[5]) <<< 8;
      end
      ID_P1 + 0, ID_P1 + 1, ID_P1 + 2, ID_P1 + 3: begin
        init_re = 52'(gpw_re[{1'b1, read_class.init[1:0]}]) <<< 1;
        init_im = 52'(gpw_im[{1'b1, read_class.init[1:0]}]) <<< 1;
      end
      ID_A11: init_re = 52'(a11) <<< 2;
      default: ;
    endcase
    init_re = init_re | round_bit;
    init_im = init_im | round_bit;
  end

  always_ff @(posedge pipe_clk) begin
    partial_init_re <= init_re;
    partial_init_im <= init_im;
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------

  // The sums stay in carry-save form (sum and carry words) through the
  // slots of an op, so the loop holds only full-adder rows. Products move
  // up by 15 for the second half of a scaling. RE adds both products to
  // re, IM both to im, CR one each. A negated product enters as its two
  // inverted words plus 2.
  function automatic logic [103:0] compress_all(input logic [51:0] term [7]);
    logic [51:0] level [5];
    logic [103:0] pair;
    pair     = compress(term[0], term[1], term[2]);
    level[0] = pair[103:52];
    level[1] = pair[51:0];
    pair     = compress(term[3], term[4], term[5]);
    level[2] = pair[103:52];
    level[3] = pair[51:0];
    level[4] = term[6];

    pair     = compress(level[0], level[1], level[2]);
    level[0] = pair[103:52];
    level[1] = pair[51:0];
    level[2] = level[4];

    pair     = compress(level[0], level[1], level[2]);
    level[0] = pair[103:52];
    level[1] = pair[51:0];

    return compress(level[0], level[1], level[3]);
  endfunction

  logic [51:0]        product_term [2][2];
  logic [51:0]        re_term [7];
  logic [51:0]        im_term [7];
  logic [1:0]         re_negated;
  logic [1:0]         im_negated;
  logic [51:0]        carry_re_sum;
  logic [51:0]        carry_re_carry;
  logic [51:0]        carry_im_sum;
  logic [51:0]        carry_im_carry;
  logic [103:0]       next_re;
  logic [103:0]       next_im;
  logic               sum_valid;
  logic [6:0]         sum_result;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      product_term[m][0] = partial_high ? partial_sum[m] << 15 : partial_sum[m];
      product_term[m][1] = partial_high ? partial_carry[m] << 15 : partial_carry[m];
      for (int w = 0; w < 2; w++) begin
        product_term[m][w] = partial_minus[m] ? ~product_term[m][w] : product_term[m][w];
      end
    end
    for (int w = 0; w < 2; w++) begin
      re_term[2 + w] = (partial_kind != SLOT_IM) ? product_term[0][w] : 52'd0;
      re_term[4 + w] = (partial_kind == SLOT_RE) ? product_term[1][w] : 52'd0;
      im_term[2 + w] = (partial_kind == SLOT_IM) ? product_term[0][w] : 52'd0;
      im_term[4 + w] = (partial_kind != SLOT_RE) ? product_term[1][w] : 52'd0;
    end
    re_negated = {partial_minus[1] & (partial_kind == SLOT_RE), partial_minus[0] & (partial_kind != SLOT_IM)};
    im_negated = {partial_minus[1] & (partial_kind != SLOT_RE), partial_minus[0] & (partial_kind == SLOT_IM)};
    re_term[0] = partial_first ? partial_init_re : carry_re_sum;
    re_term[1] = partial_first ? 52'd0 : carry_re_carry;
    re_term[6] = {49'd0, &re_negated, ^re_negated, 1'b0};
    im_term[0] = partial_first ? partial_init_im : carry_im_sum;
    im_term[1] = partial_first ? 52'd0 : carry_im_carry;
    im_term[6] = {49'd0, &im_negated, ^im_negated, 1'b0};
  end

  assign next_re = compress_all(re_term);
  assign next_im = compress_all(im_term);

  always_ff @(posedge pipe_clk) begin
    if (partial_valid) begin
      {carry_re_sum, carry_re_carry} <= next_re;
      {carry_im_sum, carry_im_carry} <= next_im;
    end
    sum_result <= partial_result;
  end

  // --------------------------------------------------------------------------
  // Carry resolve stage
  // --------------------------------------------------------------------------

  // The sum and carry words are added in three slices. The upper slices are
  // formed for both carry inputs (carry select), and the clamp stage picks
  // them with the registered slice carries.
  class_t             sum_class;
  logic [18:0]        low_re;
  logic [18:0]        low_im;
  logic [17:0]        middle_re [2];
  logic [17:0]        middle_im [2];
  logic [16:0]        high_re [2];
  logic [16:0]        high_im [2];
  logic               acc_done;
  logic [6:0]         acc_result;
  logic [4:0]         acc_shift;

  assign sum_class = op_class(sum_result);

  always_ff @(posedge pipe_clk) begin
    low_re <= 19'(carry_re_sum[17:0]) + 19'(carry_re_carry[17:0]);
    low_im <= 19'(carry_im_sum[17:0]) + 19'(carry_im_carry[17:0]);
    for (int c = 0; c < 2; c++) begin
      middle_re[c] <= 18'(carry_re_sum[34:18]) + 18'(carry_re_carry[34:18]) + 18'(c);
      middle_im[c] <= 18'(carry_im_sum[34:18]) + 18'(carry_im_carry[34:18]) + 18'(c);
      high_re[c]   <= carry_re_sum[51:35] + carry_re_carry[51:35] + 17'(c);
      high_im[c]   <= carry_im_sum[51:35] + carry_im_carry[51:35] + 17'(c);
    end
    acc_result <= sum_result;
    acc_shift  <= sum_class.shift;
  end

  logic signed [51:0] acc_re;
  logic signed [51:0] acc_im;
  logic [17:0]        middle_re_pick;
  logic [17:0]        middle_im_pick;

  assign middle_re_pick = low_re[18] ? middle_re[1] : middle_re[0];
  assign middle_im_pick = low_im[18] ? middle_im[1] : middle_im[0];
  assign acc_re = {middle_re_pick[17] ? high_re[1] : high_re[0], middle_re_pick[16:0], low_re[17:0]};
  assign acc_im = {middle_im_pick[17] ? high_im[1] : high_im[0], middle_im_pick[16:0], low_im[17:0]};

  logic [51:0]        acc_over_mask;
  logic [51:0]        acc_under_mask;
  logic               acc_floor_one;
  logic signed [31:0] acc_upper;
  logic signed [31:0] acc_lower;
  logic [5:0]         over_bit;
  logic [5:0]         under_bit;

  // Clamp limits of the next stage. For integers M, (a >>> s) > M - 1 holds
  // exactly when a >= M 2^s and (a >>> s) < M when a < M 2^s, so the clamp
  // tests look at the accumulator bits at and above a fixed position while
  // the shift runs beside them. Clamp 0 means the range [1, 2^24 - 1].
  always_comb begin
    if (sum_class.clamp == 6'd0) begin
      over_bit  = 6'd24 + 6'(sum_class.shift);
      under_bit = 6'(sum_class.shift);
    end else begin
      over_bit  = sum_class.clamp - 6'd1 + 6'(sum_class.shift);
      under_bit = over_bit;
    end
  end

  always_ff @(posedge pipe_clk) begin
    acc_over_mask  <= ~52'd0 << over_bit;
    acc_under_mask <= ~52'd0 << under_bit;
    acc_floor_one  <= sum_class.clamp == 6'd0;
    if (sum_class.clamp == 6'd0) begin
      acc_upper <= 32'sd16777215;
      acc_lower <= 32'sd1;
    end else begin
      acc_upper <= 32'((64'sd1 <<< (sum_class.clamp - 6'd1)) - 64'sd1);
      acc_lower <= 32'(-(64'sd1 <<< (sum_class.clamp - 6'd1)));
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_valid    <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      read_valid    <= issue;
      partial_valid <= read_valid;
      sum_valid     <= partial_valid & partial_last;
      acc_done      <= sum_valid;
    end
  end

  assign pipe_active = issue | read_valid | partial_valid | sum_valid | acc_done;
  assign finished    = row_end & ~read_valid & ~partial_valid & ~sum_valid & ~acc_done & ~rsqrt_busy;

  // --------------------------------------------------------------------------
  // Round and clamp stage
  // --------------------------------------------------------------------------

  logic signed [31:0] value_re;
  logic signed [31:0] value_im;

  function automatic logic signed [31:0] clamp(input logic signed [51:0] value,
                                               input logic [4:0]         shift,
                                               input logic [51:0]        over_mask,
                                               input logic [51:0]        under_mask,
                                               input logic               floor_one,
                                               input logic signed [31:0] low,
                                               input logic signed [31:0] high);
    logic signed [31:0] shifted;
    logic               over;
    logic               under;
    shifted = 32'(value >>> shift);
    over    = !value[51] && (|(value & over_mask));
    if (floor_one)
      under = value[51] || !(|(value & under_mask));
    else
      under = value[51] && !(&(value | ~under_mask));
    if (over) begin
      return high;
    end else if (under) begin
      return low;
    end
    return shifted;
  endfunction

  assign value_re = clamp(acc_re, acc_shift, acc_over_mask, acc_under_mask, acc_floor_one, acc_lower, acc_upper);
  assign value_im = clamp(acc_im, acc_shift, acc_over_mask, acc_under_mask, acc_floor_one, acc_lower, acc_upper);

  // --------------------------------------------------------------------------
  // Write back
  // --------------------------------------------------------------------------

  logic        write_off;
  logic        write_tri;
  logic        write_gpw;
  logic        write_misc;
  logic [2:0]  off_index;
  logic [2:0]  tri_index;
  logic [2:0]  gpw_index;
  logic        rsqrt_start;
  logic        rsqrt_done;
  logic [19:0] rsqrt_result;
  logic [6:0]  rsqrt_target;

  always_comb begin
    write_off  = 1'b0;
    write_tri  = 1'b0;
    write_gpw  = 1'b0;
    write_misc = 1'b0;
    off_index  = 3'd0;
    tri_index  = 3'd0;
    gpw_index  = 3'd0;
    if (acc_done) begin
      case (acc_result) inside
        [ID_L : ID_L + 5]: begin
          write_off = 1'b1;
          off_index = 3'(acc_result - ID_L);
        end
        ID_S21: begin
          write_off = 1'b1;
          off_index = 3'd2;
        end
        ID_S31: begin
          write_off = 1'b1;
          off_index = 3'd4;
        end
        ID_S32: begin
          write_off = 1'b1;
          off_index = 3'd5;
        end
        [ID_U : ID_U + 5]: begin
          write_tri = 1'b1;
          tri_index = 3'(acc_result - ID_U);
        end
        [ID_T : ID_T + 5]: begin
          write_tri = 1'b1;
          tri_index = 3'(acc_result - ID_T);
        end
        [ID_G : ID_G + 7]: begin
          write_gpw = 1'b1;
          gpw_index = acc_result[2:0];
        end
        [ID_P0 : ID_P0 + 3], [ID_W0 : ID_W0 + 3]: begin
          write_gpw = 1'b1;
          gpw_index = {1'b0, acc_result[1:0]};
        end
        [ID_P1 : ID_P1 + 3], [ID_TC : ID_TC + 3]: begin
          write_gpw = 1'b1;
          gpw_index = {1'b1, acc_result[1:0]};
        end
        [ID_W1 : ID_W1 + 3]: begin
          write_gpw = 1'b1;
          gpw_index = {1'b1, 2'(acc_result - ID_W1)};
        end
        default: write_misc = 1'b1;
      endcase
    end
  end

  logic load_clk;
  logic off_clk;
  logic file_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  clock_gate u_off_gate (
    .clk         (clk),
    .enable      (start | write_off | reset),
    .test_enable (scan_en),
    .gated_clk   (off_clk)
  );

  clock_gate u_file_gate (
    .clk         (clk),
    .enable      (write_tri | write_gpw | write_misc | rsqrt_done | reset),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  // Bundle inputs
  always_ff @(posedge load_clk) begin
    for (int j = 0; j < 4; j++) begin
      cdiag[j] <= cov_matrix[24*j +: 24];
    end
    for (int n = 0; n < 8; n++) begin
      h_re[n] <= cov_channel[28*n +: 14];
      h_im[n] <= cov_channel[28*n+14 +: 14];
    end
    two_layers    <= cov_two_layers;
    result_bank   <= cov_bank;
    result_bundle <= cov_bundle;
  end

  // Off-diagonal inputs come from cov_matrix values 4, 6, 10, 8, 12, 14
  // (real parts) in pair order.
  localparam int COV_POSITION [6] = '{4, 6, 10, 8, 12, 14};

  always_ff @(posedge off_clk) begin
    for (int p = 0; p < 6; p++) begin
      if (start) begin
        off_re[p] <= 28'(signed'(cov_matrix[24*COV_POSITION[p] +: 24]));
        off_im[p] <= 28'(signed'(cov_matrix[24*COV_POSITION[p]+24 +: 24]));
      end else if (write_off && off_index == 3'(p)) begin
        off_re[p] <= value_re[27:0];
        off_im[p] <= value_im[27:0];
      end
    end
  end

  always_ff @(posedge file_clk) begin
    for (int p = 0; p < 6; p++) begin
      if (write_tri && tri_index == 3'(p)) begin
        tri_re[p] <= value_re[24:0];
        tri_im[p] <= value_im[24:0];
      end
    end
  end

  always_ff @(posedge file_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (write_gpw && gpw_index == 3'(n)) begin
        gpw_re[n] <= value_re;
        gpw_im[n] <= value_im;
      end
    end
  end

  always_ff @(posedge file_clk) begin
    if (write_misc) begin
      case (acc_result)
        ID_A00: a00 <= value_re[23:0];
        ID_A01, ID_R01: begin
          r01_re <= value_re[28:0];
          r01_im <= value_im[28:0];
        end
        ID_A11: a11 <= value_re[28:0];
        ID_DR:  dr <= value_re[23:0];
        ID_R00: r00 <= value_re[15:0];
        ID_R11: r11 <= value_re[15:0];
        default: ;
      endcase
    end
    if (rsqrt_done) begin
      case (rsqrt_target)
        ID_INV + 0: inv[0] <= rsqrt_result;
        ID_INV + 1: inv[1] <= rsqrt_result;
        ID_INV + 2: inv[2] <= rsqrt_result;
        ID_INV + 3: inv[3] <= rsqrt_result;
        ID_INVR00:  inv_r00 <= rsqrt_result;
        default:    inv_r11 <= rsqrt_result;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal square root
  // --------------------------------------------------------------------------

  // A pivot (d, a00 or the second R pivot) starts the unit as it is written.
  assign rsqrt_start = acc_done & ((acc_result >= ID_D && acc_result < ID_D + 4) | (acc_result == ID_A00) | (acc_result == ID_DR));

  always_ff @(posedge clk) begin
    if (reset) begin
      rsqrt_busy   <= 1'b0;
      rsqrt_target <= ID_ZERO;
    end else if (rsqrt_start) begin
      rsqrt_busy <= 1'b1;
      if (acc_result == ID_A00) begin
        rsqrt_target <= ID_INVR00;
      end else if (acc_result == ID_DR) begin
        rsqrt_target <= ID_INVR11;
      end else begin
        rsqrt_target <= ID_INV + (acc_result - ID_D);
      end
    end else if (rsqrt_done) begin
      rsqrt_busy <= 1'b0;
    end
  end

  rsqrt_unit u_rsqrt (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (rsqrt_start),
    .operand (value_re[23:0]),
    .done    (rsqrt_done),
    .result  (rsqrt_result)
  );

  // Ready marks
  always_ff @(posedge clk) begin
    if (reset || start) begin
      written <= '0;
    end else begin
      if (acc_done) begin
        written[acc_result] <= 1'b1;
      end
      if (rsqrt_done) begin
        written[rsqrt_target] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      result_valid <= 1'b0;
    end else if (start) begin
      busy         <= 1'b1;
      result_valid <= 1'b0;
    end else if (release_word) begin
      busy         <= 1'b0;
      result_valid <= 1'b0;
    end else if (running && finished) begin
      result_valid <= 1'b1;
    end
  end

  // One-layer words carry zeros for W row 1, r11, r01 and the second
  // reciprocal, whose slots hold stale values.
  always_comb begin
    result_word = '0;
    for (int c = 0; c < 4; c++) begin
      result_word[32*c +: 16]    = gpw_re[c][15:0];
      result_word[32*c+16 +: 16] = gpw_im[c][15:0];
    end
    result_word[256 +: 16] = r00;
    result_word[320 +: 20] = inv_r00;
    result_word[360]       = two_layers;
    if (two_layers) begin
      for (int c = 0; c < 4; c++) begin
        result_word[128+32*c +: 16]    = gpw_re[4+c][15:0];
        result_word[128+32*c+16 +: 16] = gpw_im[4+c][15:0];
      end
      result_word[272 +: 16] = r11;
      result_word[288 +: 16] = r01_re[15:0];
      result_word[304 +: 16] = r01_im[15:0];
      result_word[340 +: 20] = inv_r11;
    end
  end

endmodule
