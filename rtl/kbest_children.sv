// ----------------------------------------------------------------------------
// kbest_children.sv  Schnorr-Euchner child keys of one parent
// ----------------------------------------------------------------------------

module kbest_children #(
  parameter int LANES     = 6,
  parameter int TAG_WIDTH = 26
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_alive,
  input  logic                 in_single,
  input  logic        [3:0]    in_child,
  input  logic signed [21:0]   in_b,
  input  logic signed [15:0]   in_r,
  input  logic        [19:0]   in_rr,
  input  logic        [1:0]    in_modulation,
  input  logic        [19:0]   in_ped,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [LANES*21-1:0]  out_key,
  output logic signed [4:0]    out_x0,
  output logic                 out_up,
  output logic [LANES*5-1:0]   out_symbol
);

  localparam logic [19:0] PED_MAX     = 20'hFFFFF;
  localparam logic [20:0] INVALID_KEY = 21'h100000;

  // --------------------------------------------------------------------------
  // Child order
  // --------------------------------------------------------------------------

  // Symbol of child number k around x0, with points outside [-(P-1), P-1]
  // skipped. The distances to the range ends depend on the parent only, so
  // they are formed one stage ahead of the per-child step.
  function automatic logic [17:0] child_span(
    input logic signed [4:0] x0,
    input logic              up,
    input logic [1:0]        modulation
  );
    logic signed [5:0] half;
    logic signed [5:0] grid;
    logic signed [5:0] above;
    logic signed [5:0] below;
    logic signed [5:0] ahead;
    logic signed [5:0] behind;
    logic signed [5:0] nearest;
    half    = 6'sd1 <<< modulation;
    grid    = 6'(x0 >>> 1);
    above   = half - 6'sd1 - grid;
    below   = grid + half;
    ahead   = up ? above : below;
    behind  = up ? below : above;
    nearest = (ahead < behind) ? ahead : behind;
    return {ahead, behind, nearest};
  endfunction

  function automatic logic signed [4:0] span_symbol(
    input logic signed [4:0] x0,
    input logic              up,
    input logic [17:0]       span,
    input logic [3:0]        k
  );
    logic signed [5:0] ahead;
    logic signed [5:0] behind;
    logic signed [5:0] nearest;
    logic signed [5:0] number;
    logic signed [5:0] offset;
    logic signed [4:0] x;
    {ahead, behind, nearest} = span;
    number = 6'(k);
    if (number <= 2 * nearest)
      offset = number[0] ? (number + 6'sd1) >>> 1 : -(number >>> 1);
    else if (ahead < behind)
      offset = -(number - ahead);
    else
      offset = number - behind;
    x = up ? x0 + 5'(2 * offset) : x0 - 5'(2 * offset);
    return x;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  logic [6:1] stage_valid;
  logic       gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (|stage_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], in_valid};
  end

  // --------------------------------------------------------------------------
  // Stage 1: z = b * rr in carry-save form
  // --------------------------------------------------------------------------

  // Eleven radix-4 Booth rows of b, one per pair of rr bits, reduced by rows
  // of full adders to a sum and a carry word. A negative digit takes the
  // inverted row and a one at its weight, and those ones form a twelfth row.
  // The carries propagate in the next stage only.
  localparam int ROWS = 12;

  function automatic logic [85:0] carry_save(input logic [42:0] terms [ROWS]);
    logic [42:0] value [ROWS];
    logic [42:0] next  [ROWS];
    int          count;
    int          kept;
    value = terms;
    next  = terms;
    count = ROWS;
    for (int round = 0; round < 8; round++) begin
      kept = 0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < count) begin
          next[kept]     = value[3*g] ^ value[3*g+1] ^ value[3*g+2];
          next[kept + 1] = ((value[3*g] & value[3*g+1]) | (value[3*g] & value[3*g+2]) |
                            (value[3*g+1] & value[3*g+2])) << 1;
          kept = kept + 2;
        end
      end
      for (int i = 0; i < ROWS; i++) begin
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

  logic [42:0]           z_row [ROWS];
  logic [42:0]           z_sum_1;
  logic [42:0]           z_carry_1;
  logic signed [21:0]    b_1;
  logic signed [15:0]    r_1;
  logic [1:0]            modulation_1;
  logic [3:0]            child_1;
  logic                  single_1;
  logic                  alive_1;
  logic [19:0]           ped_1;
  logic [TAG_WIDTH-1:0]  tag_1;

  logic [42:0] multiplicand;
  logic [22:0] multiplier;
  logic [42:0] negative;

  assign multiplicand = 43'(in_b);
  assign multiplier   = {2'b00, in_rr, 1'b0};

  for (genvar k = 0; k < ROWS - 1; k++) begin : g_digit
    logic [2:0]  digit;
    logic [42:0] magnitude;

    assign digit           = multiplier[2*k +: 3];
    assign magnitude       = (digit[0] ^ digit[1]) ? multiplicand :
                             (digit == 3'b011 || digit == 3'b100) ? multiplicand << 1 : 43'd0;
    assign z_row[k]        = (digit[2] ? ~magnitude : magnitude) << (2 * k);
    assign negative[2*k]   = digit[2];
    assign negative[2*k+1] = 1'b0;
  end

  assign negative[42:22]  = '0;
  assign z_row[ROWS - 1]  = negative;

  always_ff @(posedge gated_clk)
    {z_carry_1, z_sum_1} <= carry_save(z_row);

  always_ff @(posedge gated_clk) begin
    b_1          <= in_b;
    r_1          <= in_r;
    modulation_1 <= in_modulation;
    child_1      <= in_child;
    single_1     <= in_single;
    alive_1      <= in_alive;
    ped_1        <= in_ped;
    tag_1        <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 2: z and odd multiples of r
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [42:0]   z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0]   z_grid_2;
  logic                 z_half_2;
  logic signed [19:0]   multiple_2 [8];
  logic signed [20:0]   negative_2 [8];
  logic signed [21:0]   b_2;
  logic [1:0]           modulation_2;
  logic [3:0]           child_2;
  logic                 single_2;
  logic                 alive_2;
  logic [19:0]          ped_2;
  logic [TAG_WIDTH-1:0] tag_2;

  assign z = z_sum_1 + z_carry_1;

  // multiple_2[i] = (2i + 1) r and negative_2[i] = -(2i + 1) r
  logic signed [19:0] r_wide;
  logic signed [20:0] r_long;

  assign r_wide = 20'(r_1);
  assign r_long = 21'(r_1);

  always_ff @(posedge gated_clk) begin
    multiple_2[0] <= r_wide;
    multiple_2[1] <= (r_wide <<< 1) + r_wide;
    multiple_2[2] <= (r_wide <<< 2) + r_wide;
    multiple_2[3] <= (r_wide <<< 3) - r_wide;
    multiple_2[4] <= (r_wide <<< 3) + r_wide;
    multiple_2[5] <= (r_wide <<< 3) + (r_wide <<< 1) + r_wide;
    multiple_2[6] <= (r_wide <<< 4) - (r_wide <<< 1) - r_wide;
    multiple_2[7] <= (r_wide <<< 4) - r_wide;
    negative_2[0] <= -r_long;
    negative_2[1] <= -((r_long <<< 1) + r_long);
    negative_2[2] <= -((r_long <<< 2) + r_long);
    negative_2[3] <= r_long - (r_long <<< 3);
    negative_2[4] <= -((r_long <<< 3) + r_long);
    negative_2[5] <= -((r_long <<< 3) + (r_long <<< 1) + r_long);
    negative_2[6] <= r_long + (r_long <<< 1) - (r_long <<< 4);
    negative_2[7] <= r_long - (r_long <<< 4);
  end

  always_ff @(posedge gated_clk) begin
    z_grid_2     <= z[42:21];
    z_half_2     <= z[20];
    b_2          <= b_1;
    modulation_2 <= modulation_1;
    child_2      <= child_1;
    single_2     <= single_1;
    alive_2      <= alive_1;
    ped_2        <= ped_1;
    tag_2        <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: first child, its span and every candidate residual
  // --------------------------------------------------------------------------

  logic signed [21:0] grid_high;
  logic signed [21:0] grid_low;
  logic signed [4:0]  x0_comb;
  logic               up_comb;

  assign grid_high = (22'sd1 <<< modulation_2) - 22'sd1;
  assign grid_low  = -(22'sd1 <<< modulation_2);

  always_comb begin
    if (single_2) begin
      x0_comb = 5'sd0;
      up_comb = 1'b1;
    end else if (z_grid_2 > grid_high) begin
      x0_comb = 5'(2 * grid_high + 1);
      up_comb = 1'b1;
    end else if (z_grid_2 < grid_low) begin
      x0_comb = 5'(2 * grid_low + 1);
      up_comb = 1'b0;
    end else begin
      x0_comb = 5'(2 * z_grid_2 + 1);
      up_comb = z_half_2;
    end
  end

  // The residual e = b - r x depends on the parent and x only, so it is
  // formed once for each of the 16 odd x and the lanes pick theirs in the
  // next stage. Candidate u is x = 2u + 1 with u read as a signed nibble.
  // The increment saturates once |e| reaches 4096, so only |e| below that
  // is kept. Both b - r x and r x - b are formed to get |e| without a
  // negation after the subtraction.
  logic [11:0]          candidate_3 [16];
  logic [15:0]          candidate_large_3;
  logic signed [4:0]    x0_3;
  logic                 up_3;
  logic [17:0]          span_3;
  logic [1:0]           modulation_3;
  logic [3:0]           child_3;
  logic                 single_3;
  logic                 alive_3;
  logic [19:0]          ped_3;
  logic [TAG_WIDTH-1:0] tag_3;

  for (genvar u = 0; u < 16; u++) begin : g_candidate
    logic signed [20:0] product;
    logic signed [22:0] error;
    logic [11:0]        negated;

    assign product = (u >= 8) ? negative_2[7 - (u % 8)] : 21'(multiple_2[u % 8]);
    assign error   = 23'(b_2) - 23'(product);
    assign negated = 12'(product) - 12'(b_2);

    always_ff @(posedge gated_clk) begin
      candidate_3[u]       <= error[22] ? negated : error[11:0];
      candidate_large_3[u] <= !((error[22:12] == 11'h000) || ((error[22:12] == 11'h7FF) && (error[11:0] != 12'h000)));
    end
  end

  always_ff @(posedge gated_clk) begin
    x0_3         <= x0_comb;
    up_3         <= up_comb;
    span_3       <= child_span(x0_comb, up_comb, modulation_2);
    modulation_3 <= modulation_2;
    child_3      <= child_2;
    single_3     <= single_2;
    alive_3      <= alive_2;
    ped_3        <= ped_2;
    tag_3        <= tag_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: child symbols and their residuals
  // --------------------------------------------------------------------------

  logic [11:0]          magnitude_4 [LANES];
  logic [LANES-1:0]     large_4;
  logic [LANES-1:0]     live_4;
  logic [LANES*5-1:0]   symbol_4;
  logic signed [4:0]    x0_4;
  logic                 up_4;
  logic                 single_4;
  logic [19:0]          ped_4;
  logic [TAG_WIDTH-1:0] tag_4;

  for (genvar k = 0; k < LANES; k++) begin : g_symbol
    logic [3:0]        number;
    logic signed [4:0] x;

    assign number = child_3 + 4'(k);
    assign x      = span_symbol(x0_3, up_3, span_3, number);

    always_ff @(posedge gated_clk) begin
      symbol_4[5*k +: 5] <= x;
      magnitude_4[k]     <= candidate_3[x[4:1]];
      large_4[k]         <= candidate_large_3[x[4:1]];
      live_4[k]          <= alive_3 && (single_3 ? (number == 4'd0) : (5'(number) < (5'd2 << modulation_3)));
    end
  end

  logic [LANES*5-1:0] symbol_5;

  always_ff @(posedge gated_clk) begin
    symbol_5   <= symbol_4;
    out_symbol <= symbol_5;
  end

  always_ff @(posedge gated_clk) begin
    x0_4     <= x0_3;
    up_4     <= up_3;
    single_4 <= single_3;
    ped_4    <= ped_3;
    tag_4    <= tag_3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: square
  // --------------------------------------------------------------------------

  // Squarer rows: bit i of a gives a_i 2^2i plus twice a_i a_j 2^(i+j) for j > i
  logic [23:0]          square_5 [LANES];
  logic [LANES-1:0]     large_5;
  logic [LANES-1:0]     live_5;
  logic signed [4:0]    x0_5;
  logic                 up_5;
  logic                 single_5;
  logic [19:0]          ped_5;
  logic [TAG_WIDTH-1:0] tag_5;

  for (genvar k = 0; k < LANES; k++) begin : g_square
    logic [23:0] row [12];
    logic [23:0] square;

    for (genvar i = 0; i < 12; i++) begin : g_row
      assign row[i] = magnitude_4[k][i] ? ((24'(magnitude_4[k] >> (i + 1)) << (2 * i + 2)) | (24'd1 << (2 * i))) : 24'd0;
    end

    always_comb begin
      square = 24'd8;
      for (int i = 0; i < 12; i++)
        square = square + row[i];
    end

    always_ff @(posedge gated_clk)
      square_5[k] <= square;
  end

  always_ff @(posedge gated_clk) begin
    large_5  <= large_4;
    live_5   <= live_4;
    x0_5     <= x0_4;
    up_5     <= up_4;
    single_5 <= single_4;
    ped_5    <= ped_4;
    tag_5    <= tag_4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: child keys
  // --------------------------------------------------------------------------

  // The square carries the rounding constant 8, so the key is (e * e + 8) >> 4
  for (genvar k = 0; k < LANES; k++) begin : g_key
    logic [20:0] sum;
    logic [20:0] key;

    assign sum = 21'(ped_5) + 21'(square_5[k][23:4]);

    always_comb begin
      if (!live_5[k])
        key = INVALID_KEY;
      else if (single_5)
        key = {1'b0, ped_5};
      else if (large_5[k] || sum[20])
        key = {1'b0, PED_MAX};
      else
        key = sum;
    end

    always_ff @(posedge gated_clk)
      out_key[21*k +: 21] <= key;
  end

  always_ff @(posedge gated_clk) begin
    out_x0  <= x0_5;
    out_up  <= up_5;
    out_tag <= tag_5;
  end

  assign out_valid = stage_valid[6];

endmodule
