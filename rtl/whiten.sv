// ----------------------------------------------------------------------------
// whiten.sv  Per-RE whitening y~ = W y
// ----------------------------------------------------------------------------

module whiten #(
  parameter int K = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         re_valid,
  input  logic [127:0] re_data,
  input  logic         re_bank,
  input  logic [7:0]   re_bundle,
  input  logic         re_two_layers,
  input  logic [1:0]   re_modulation,
  input  logic [3:0]   re_llr_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         root_valid,
  output logic         root_first,
  output logic         root_alive,

  output logic [63:0]  out_ytilde,
  output logic [15:0]  out_r00,
  output logic [15:0]  out_r11,
  output logic [31:0]  out_r01,
  output logic [19:0]  out_inv_r00,
  output logic [19:0]  out_inv_r11,
  output logic         out_two_layers,
  output logic [1:0]   out_modulation,
  output logic [3:0]   out_llr_shift,
  output logic         out_bank,
  output logic [7:0]   out_bundle
);

  localparam logic [2:0] LAST = 3'(K - 1);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The store word is valid only in the re_valid cycle, so W, y and R are
  // copied here and the products run from the copy over four cycles.
  logic         capture_clk;
  logic [127:0] y;
  logic [255:0] w;
  logic [103:0] r_fields;
  logic [15:0]  re_fields;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (re_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    y         <= re_data;
    w         <= word[255:0];
    r_fields  <= word[359:256];
    re_fields <= {re_bank, re_bundle, re_two_layers, re_modulation, re_llr_shift};
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  // Phase 0..3 forms Re y~0, Im y~0, Re y~1, Im y~1
  logic [3:0] multiply_phase;
  logic [3:0] compress_phase;
  logic [3:0] sum_phase;
  logic [3:0] round_phase;
  logic       busy;
  logic       sequence_clk;

  assign busy = re_valid | (|multiply_phase) | (|compress_phase) | (|sum_phase) | (|round_phase);

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      multiply_phase <= '0;
      compress_phase <= '0;
      sum_phase      <= '0;
      round_phase    <= '0;
    end else begin
      multiply_phase <= {multiply_phase[2:0], re_valid};
      compress_phase <= multiply_phase;
      sum_phase      <= compress_phase;
      round_phase    <= sum_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // The operands of each phase are selected and registered one cycle ahead,
  // so no mux sits in front of the multipliers. The second term of a real part
  // is subtracted, so its W factor is negated here and needs 17 bits.
  logic [3:0]         operand_phase;
  logic               operand_clk;
  logic signed [15:0] factor_w   [4];
  logic signed [16:0] factor_wq  [4];
  logic signed [15:0] factor_y   [8];

  assign operand_phase = {multiply_phase[2:0], re_valid};

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((|operand_phase) | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_operand
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;
    logic               next_layer;
    logic               next_imaginary;

    // Phase 0 takes W and y straight from the inputs, later phases from the capture
    always_comb begin
      next_layer     = operand_phase[2] | operand_phase[3];
      next_imaginary = operand_phase[1] | operand_phase[3];
      if (re_valid) begin
        w_re = word[32*c +: 16];
        w_im = word[32*c + 16 +: 16];
        y_re = re_data[32*c +: 16];
        y_im = re_data[32*c + 16 +: 16];
      end else begin
        w_re = next_layer ? w[128 + 32*c +: 16] : w[32*c +: 16];
        w_im = next_layer ? w[128 + 32*c + 16 +: 16] : w[32*c + 16 +: 16];
        y_re = y[32*c +: 16];
        y_im = y[32*c + 16 +: 16];
      end
    end

    always_ff @(posedge operand_clk) begin
      factor_w[c]      <= w_re;
      factor_y[2*c]    <= next_imaginary ? y_im : y_re;
      factor_y[2*c+1]  <= next_imaginary ? y_re : y_im;
      factor_wq[c]     <= next_imaginary ? 17'(w_im) : -17'(w_im);
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Sums are reduced by rows of full adders to a sum and a carry word, and
  // only a later stage propagates carries. Unused inputs are zero.
  localparam int TERMS = 17;

  function automatic logic [69:0] carry_save(input logic [34:0] terms [TERMS]);
    logic [34:0] value [TERMS];
    logic [34:0] next  [TERMS];
    int          count;
    int          kept;
    value = terms;
    next  = terms;
    count = TERMS;
    for (int round = 0; round < 6; round++) begin
      kept = 0;
      for (int g = 0; g < TERMS / 3; g++) begin
        if (3 * g + 2 < count) begin
          next[kept]     = value[3*g] ^ value[3*g+1] ^ value[3*g+2];
          next[kept + 1] = ((value[3*g] & value[3*g+1]) | (value[3*g] & value[3*g+2]) |
                            (value[3*g+1] & value[3*g+2])) << 1;
          kept = kept + 2;
        end
      end
      for (int i = 0; i < TERMS; i++) begin
        if (i >= 3 * (count / 3) && i < count) begin
          next[kept] = value[i];
          kept = kept + 1;
        end
      end
      value = next;
      count = kept;
    end
    return {value[1], value[0]};
  endfunction

  // Real part: W_I y_I + (-W_Q) y_Q. Imaginary part: W_I y_Q + W_Q y_I.
  // Each product is eight radix-4 Booth rows of W, one per pair of y bits.
  // A negative digit takes the inverted row and a one at its weight, and
  // those ones form a ninth row.
  logic [34:0] product_sum   [8];
  logic [34:0] product_carry [8];

  for (genvar p = 0; p < 8; p++) begin : g_product
    logic [34:0] multiplicand;
    logic [16:0] multiplier;
    logic [34:0] row [TERMS];
    logic [34:0] negative;

    assign multiplicand = (p % 2 == 0) ? 35'(factor_w[p/2]) : 35'(factor_wq[p/2]);
    assign multiplier   = {factor_y[p], 1'b0};

    for (genvar k = 0; k < 8; k++) begin : g_digit
      logic [2:0]  digit;
      logic [34:0] magnitude;

      assign digit       = multiplier[2*k +: 3];
      assign magnitude   = (digit[0] ^ digit[1]) ? multiplicand :
                           (digit == 3'b011 || digit == 3'b100) ? multiplicand << 1 : 35'd0;
      assign row[k]      = (digit[2] ? ~magnitude : magnitude) << (2 * k);
      assign negative[2*k]   = digit[2];
      assign negative[2*k+1] = 1'b0;
    end

    assign negative[34:16] = '0;
    assign row[8]          = negative;

    for (genvar j = 9; j < TERMS; j++) begin : g_unused
      assign row[j] = 35'd0;
    end

    always_ff @(posedge sequence_clk)
      {product_carry[p], product_sum[p]} <= carry_save(row);
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  // The products and the rounding constant are reduced once more
  logic [34:0] terms [TERMS];
  logic [34:0] save_sum;
  logic [34:0] save_carry;

  for (genvar p = 0; p < 8; p++) begin : g_term
    assign terms[2*p]   = product_sum[p];
    assign terms[2*p+1] = product_carry[p];
  end

  assign terms[16] = 35'd131072;

  always_ff @(posedge sequence_clk)
    {save_carry, save_sum} <= carry_save(terms);

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  logic signed [34:0] total;

  always_ff @(posedge sequence_clk)
    total <= save_sum + save_carry;

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  logic signed [16:0] rounded;
  logic signed [15:0] result;

  assign rounded = 17'(total >>> 18);
  assign result  = (rounded > 17'sd32767) ? 16'sh7FFF : (rounded < -17'sd32768) ? 16'sh8000 : rounded[15:0];

  for (genvar p = 0; p < 4; p++) begin : g_ytilde
    always_ff @(posedge sequence_clk)
      if (round_phase[p])
        out_ytilde[16*p +: 16] <= result;
  end

  // --------------------------------------------------------------------------
  // Context
  // --------------------------------------------------------------------------

  // Copied in the last product cycle, while the capture still holds this RE.
  // Level 1 takes the copy four cycles later with the root, and at K = 4 the
  // next RE copies at the end of that cycle, so the sum path may not grow.
  always_ff @(posedge sequence_clk) begin
    if (multiply_phase[3]) begin
      {out_inv_r11, out_inv_r00, out_r01, out_r11, out_r00} <= r_fields;
      {out_bank, out_bundle, out_two_layers, out_modulation, out_llr_shift} <= re_fields;
    end
  end

  // --------------------------------------------------------------------------
  // Root parents
  // --------------------------------------------------------------------------

  // The root goes first and the other K-1 parents of level 1 are invalid
  logic [2:0] root_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_valid <= 1'b0;
      root_first <= 1'b0;
      root_count <= '0;
    end else if (round_phase[3]) begin
      root_valid <= 1'b1;
      root_first <= 1'b1;
      root_count <= '0;
    end else begin
      root_first <= 1'b0;
      if (root_valid) begin
        root_valid <= root_count != LAST;
        root_count <= root_count + 3'd1;
      end
    end
  end

  assign root_alive = root_first;

endmodule
