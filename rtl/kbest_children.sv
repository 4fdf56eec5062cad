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

  // Symbol of child number k around x0, with points outside [-(P-1), P-1] skipped
  function automatic logic signed [4:0] child_symbol(
    input logic signed [4:0] x0,
    input logic              up,
    input logic [1:0]        modulation,
    input logic [3:0]        k
  );
    logic signed [5:0] half;
    logic signed [5:0] grid;
    logic signed [5:0] above;
    logic signed [5:0] below;
    logic signed [5:0] ahead;
    logic signed [5:0] behind;
    logic signed [5:0] nearest;
    logic signed [5:0] number;
    logic signed [5:0] offset;
    logic signed [4:0] x;
    half    = 6'sd1 <<< modulation;
    grid    = 6'(x0 >>> 1);
    above   = half - 6'sd1 - grid;
    below   = grid + half;
    ahead   = up ? above : below;
    behind  = up ? below : above;
    nearest = (ahead < behind) ? ahead : behind;
    number  = 6'(k);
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
  // Stage 1: partial products of z = b * rr
  // --------------------------------------------------------------------------

  logic signed [32:0]    z_low_1;
  logic signed [32:0]    z_high_1;
  logic signed [21:0]    b_1;
  logic signed [15:0]    r_1;
  logic [1:0]            modulation_1;
  logic [3:0]            child_1;
  logic                  single_1;
  logic                  alive_1;
  logic [19:0]           ped_1;
  logic [TAG_WIDTH-1:0]  tag_1;

  always_ff @(posedge gated_clk) begin
    z_low_1      <= in_b * $signed({1'b0, in_rr[9:0]});
    z_high_1     <= in_b * $signed({1'b0, in_rr[19:10]});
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
  // Stage 2: first child x0 and direction
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [42:0] z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] z_grid;
  logic signed [21:0] grid_high;
  logic signed [21:0] grid_low;
  logic signed [4:0]  x0_comb;
  logic               up_comb;

  assign z         = 43'(z_low_1) + (43'(z_high_1) <<< 10);
  assign z_grid    = z[42:21];
  assign grid_high = (22'sd1 <<< modulation_1) - 22'sd1;
  assign grid_low  = -(22'sd1 <<< modulation_1);

  always_comb begin
    if (single_1) begin
      x0_comb = 5'sd0;
      up_comb = 1'b1;
    end else if (z_grid > grid_high) begin
      x0_comb = 5'(2 * grid_high + 1);
      up_comb = 1'b1;
    end else if (z_grid < grid_low) begin
      x0_comb = 5'(2 * grid_low + 1);
      up_comb = 1'b0;
    end else begin
      x0_comb = 5'(2 * z_grid + 1);
      up_comb = z[20];
    end
  end

  logic signed [4:0]    x0_2;
  logic                 up_2;
  logic signed [21:0]   b_2;
  logic signed [15:0]   r_2;
  logic [1:0]           modulation_2;
  logic [3:0]           child_2;
  logic                 single_2;
  logic                 alive_2;
  logic [19:0]          ped_2;
  logic [TAG_WIDTH-1:0] tag_2;

  always_ff @(posedge gated_clk) begin
    x0_2         <= x0_comb;
    up_2         <= up_comb;
    b_2          <= b_1;
    r_2          <= r_1;
    modulation_2 <= modulation_1;
    child_2      <= child_1;
    single_2     <= single_1;
    alive_2      <= alive_1;
    ped_2        <= ped_1;
    tag_2        <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: child symbols and odd multiples of r
  // --------------------------------------------------------------------------

  logic signed [4:0]    x_3      [LANES];
  logic [LANES-1:0]     live_3;
  logic signed [19:0]   multiple_3 [8];
  logic signed [4:0]    x0_3;
  logic                 up_3;
  logic signed [21:0]   b_3;
  logic                 single_3;
  logic [19:0]          ped_3;
  logic [TAG_WIDTH-1:0] tag_3;

  for (genvar k = 0; k < LANES; k++) begin : g_symbol
    logic [3:0] number;

    assign number = child_2 + 4'(k);

    always_ff @(posedge gated_clk) begin
      x_3[k]    <= child_symbol(x0_2, up_2, modulation_2, number);
      live_3[k] <= alive_2 && (single_2 ? (number == 4'd0) : (5'(number) < (5'd2 << modulation_2)));
    end
  end

  // multiple_3[i] = (2i + 1) r and negative_3[i] = -(2i + 1) r
  logic signed [19:0] r_wide;
  logic signed [20:0] r_long;
  logic signed [20:0] negative_3 [8];

  assign r_wide = 20'(r_2);
  assign r_long = 21'(r_2);

  always_ff @(posedge gated_clk) begin
    multiple_3[0] <= r_wide;
    multiple_3[1] <= (r_wide <<< 1) + r_wide;
    multiple_3[2] <= (r_wide <<< 2) + r_wide;
    multiple_3[3] <= (r_wide <<< 3) - r_wide;
    multiple_3[4] <= (r_wide <<< 3) + r_wide;
    multiple_3[5] <= (r_wide <<< 3) + (r_wide <<< 1) + r_wide;
    multiple_3[6] <= (r_wide <<< 4) - (r_wide <<< 1) - r_wide;
    multiple_3[7] <= (r_wide <<< 4) - r_wide;
    negative_3[0] <= -r_long;
    negative_3[1] <= -((r_long <<< 1) + r_long);
    negative_3[2] <= -((r_long <<< 2) + r_long);
    negative_3[3] <= r_long - (r_long <<< 3);
    negative_3[4] <= -((r_long <<< 3) + r_long);
    negative_3[5] <= -((r_long <<< 3) + (r_long <<< 1) + r_long);
    negative_3[6] <= r_long + (r_long <<< 1) - (r_long <<< 4);
    negative_3[7] <= r_long - (r_long <<< 4);
  end

  always_ff @(posedge gated_clk) begin
    x0_3     <= x0_2;
    up_3     <= up_2;
    b_3      <= b_2;
    single_3 <= single_2;
    ped_3    <= ped_2;
    tag_3    <= tag_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: residual e = b - r * x
  // --------------------------------------------------------------------------

  // The increment saturates once |e| reaches 4096, so only |e| below that is
  // kept and sat18 never has to be formed. Both b - r x and r x - b are formed
  // to get |e| without a negation after the subtraction. The negative
  // multiples come from stage 3, so r x is a plain select here.
  logic [11:0]          magnitude_4 [LANES];
  logic [LANES-1:0]     large_4;
  logic [LANES-1:0]     live_4;
  logic signed [4:0]    x0_4;
  logic                 up_4;
  logic                 single_4;
  logic [19:0]          ped_4;
  logic [TAG_WIDTH-1:0] tag_4;

  for (genvar k = 0; k < LANES; k++) begin : g_error
    logic [2:0]         odd;
    logic signed [20:0] product;
    logic signed [22:0] error;
    logic [11:0]        negated;

    // For odd x, (|x| - 1) / 2 is x[3:1] when x > 0 and ~x[3:1] when x < 0
    assign odd      = x_3[k][4] ? ~x_3[k][3:1] : x_3[k][3:1];
    assign product  = x_3[k][4] ? negative_3[odd] : 21'(multiple_3[odd]);
    assign error    = 23'(b_3) - 23'(product);
    assign negated  = 12'(product) - 12'(b_3);

    always_ff @(posedge gated_clk) begin
      magnitude_4[k] <= error[22] ? negated : error[11:0];
      large_4[k]     <= (error >= 23'sd4096) || (error <= -23'sd4096);
    end
  end

  logic [LANES*5-1:0] symbol_4;
  logic [LANES*5-1:0] symbol_5;

  for (genvar k = 0; k < LANES; k++) begin : g_symbol_4
    always_ff @(posedge gated_clk)
      symbol_4[5*k +: 5] <= x_3[k];
  end

  always_ff @(posedge gated_clk) begin
    symbol_5   <= symbol_4;
    out_symbol <= symbol_5;
  end

  always_ff @(posedge gated_clk) begin
    live_4   <= live_3;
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
      square = '0;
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

  // (e * e + 8) >> 4 is the square's bits [23:4] plus its bit 3 as carry in
  for (genvar k = 0; k < LANES; k++) begin : g_key
    logic [20:0] sum;
    logic [20:0] key;

    assign sum = 21'(ped_5) + 21'(square_5[k][23:4]) + 21'(square_5[k][3]);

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
